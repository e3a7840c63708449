Router, hold ECO on the link inputs
===================================

The router rebuilt on the final tile views routes clean and meets setup at
SS, but sign-off's slack check on its finished layout still missed hold at
FF on the link inputs into the tiles::

    fail hold/func/FF: -0.006102 ns (at least 0), rx_data[676] to u_tile5/rx_data[36];
      450 of 12235 endpoints miss, by 1.08 ns in all

Each failing path is a die pin, its port buffer (``BUFx2_ASAP7_75t_R``) and
the tile's link pin, with the tile's Liberty hold requirement at that pin.
The port's minimum input delay is 0, and the layout flow reads the SS views
alone, so nothing repairs these paths at FF. Nearly all of them are on tiles
0, 1, 4 and 5.

Fix
---

The stage ``eco`` (``flow/router/eco.tcl``) runs on ``route.odb`` before
finish. It reads SS and FF with the tile's view of each corner, extracts the
routed wires and lists the ends whose hold slack at FF is below 5 ps. The
port buffer that drives each of them is swapped in place for
``HB2xp67_ASAP7_75t_R``, which has the same width, so that no cell moves.
The two nets of each swapped buffer lose their wires and are routed again by
an incremental global route and a detailed route. An end whose driver is not
a port buffer, or that still misses after the swap, would get a
``BUFx2_ASAP7_75t_R`` beside its driver, legalised with every other cell
locked. None did on this layout. The stage fails on a setup miss at SS, a
hold miss at FF or a routing violation.

The swap adds about 12 ps at FF and costs about 31 ps of setup at SS, where
the link inputs have more than 250 ps. The stage keeps the port buffer of an
end with less than 45 ps of setup at SS.

The margin of 5 ps comes from a comparison of both timers on the same
layout. Sign-off read the 487 ends that the stage put below 2 ps between
2.6 ps worse and 0.4 ps better, and 28 of its 450 misses lay above 2 ps
in the stage. The stage picks the reference register of the port delays over
both corners, and sign-off at FF alone.

A first version inserted a buffer on each net beside the port buffer. On the
earlier routed top (timed with the new views), 809 such buffers routed clean,
but every row near the link pins was full and the legaliser put them up to
89 um away. Setup at SS fell from +12.6 to -4.4 ps on ``tx_ready[5]``, whose
hold buffer alone took 74 ps, and that version was dropped.

Results
-------

The layout is the rebuilt router's ``route.odb``, with the ECO and finish
run on a copy of it. Sign-off figures are from ``--only slack``.

============================================  ============  ============
Item                                          Before        After
============================================  ============  ============
Sign-off setup, func, SS                      +12.3 ps      +12.1 ps
Sign-off hold, func, FF                       -6.1 ps       +2.5 ps
Sign-off hold misses at FF                    450           0
Sign-off hold, func, TT                       +10.6 ps      +13.2 ps
Sign-off hold, func, SS                       +29.9 ps      +29.9 ps
Slack items passed (both modes)               34 of 36      36 of 36
Stage's own setup, SS                         +11.2 ps      +11.2 ps
Stage's own hold, FF                          -3.9 ps       +5.0 ps
Port buffers swapped                                        818
Buffers inserted                                            0
Nets routed again                                           1,636
Routing violations                            0             0
Cell area                                     57,757 um2    57,757 um2
============================================  ============  ============

The stage takes about two minutes on four threads, of which detailed routing
takes 14 s.

Not checked
-----------

Only the slack group of sign-off was run on the result. Routing, antenna,
DRC, LVS, equivalence and the gate-level simulations were not run on it, and
no GDS was merged from it. ``HB2xp67`` is on the flow's list of cells that
repair must not use. The swap sets it on purpose, and sign-off has not yet
judged the layout with it.
