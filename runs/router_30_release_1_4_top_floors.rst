Router, release 1.4's top closed to its floors
==============================================

Release 1.4's top was built from ``rtl/`` with the stages of
``flow/release_1_4/router`` against the views of release 1.4's tile, and
judged by sign-off's slack and electrical checks (``--only
slack,electrical``), the flat check and the clock check. Run ``router_29``
is the build with the stages as they were, and run ``router_30`` the build
with the fixes below. Both used the same tile: main's tile scripts with the
tile's spare stage passed over (``TILE_1_4_SPARES_SCRIPT`` set to
``flow/release_1_4/common/pass_through.tcl``), because that stage stopped
at 54.3% utilization against its limit of 53.0%. The tile is still being
closed, so its views will change again.

Misses of ``router_29``
-----------------------

::

  setup/func/SS   0.003025 ns, u_tile4/credit_two[0] to u_tile3/credit_two_in[16]
  hold/func/FF    0.003346 ns, u_port_counters.g_port[5].g_counter[2].high[11]$_SDFF_PP0_/QN
                  to u_port_counters.g_port[7].g_counter[3].high[3]$_SDFF_PP0_/SI
  slew/func/SS    115 pins over; worst spine_repeater30103/A 0.3751 ns (at most 0.32)

The flat check read +11.0 ps of setup at SS (``credit_link_q`` of tile 4
into ``request_vc`` of tile 3) and +3.4 ps of hold at FF (the same scan
path between port counters), against its floors of +40 and +5.0 ps.

Causes and fixes
----------------

Slew. 108 of the 115 pins lie on the scan enable's buffer tree, where
BUFx2 cells drove 32 to 38 loads. The stitching stage had built that tree
from BUFx5, and the downsizing stage took it down, because the timer reads
no slew on a net under case analysis. The downsizing stage now keeps the
scan enable's tree. The other 7 pins are inputs of spine repeaters at the
far end of 120 to 200 um of M4 and M5: a column's repeater that the
legaliser had moved 21 um off its column, or a home repeater that also
drives the tile across the spine. A larger driver does not help there (a
BUFx24 in place of the BUFx8 still gave 355 ps), since the wire's own
resistance sets the slew. The hold ECO now splits a spine net with a BUFx6f
halfway to any load whose slew reads 290 ps or more in its session, which
reads these pins about 10% higher than sign-off (417 against 375 ps).

Setup. The credit levels between tiles and the allocator loop cross the
spine on M6. Sign-off's extraction gave some of these nets 25% to 39% more
capacitance than the flow's, so it read them up to 36.5 ps later than the
flow (``credit_one_in[19]`` of tile 3: 53.8 ps in the flow, 17.3 ps at
sign-off). Run ``router_29``'s repairs had built them from chains of BUFx3
at about 0.76 ps/um, and the flat check, which reads the credit levels
about 9 ps worse than the flow's session, asks 40 ps. The routing stage's
repairs now aim at 50 ps of setup, and the routed top reads 51.6 ps.

Hold. The port counters' scan paths run from one gated branch into
another, whose register is clocked about 50 ps later, and repair at global
routing left them 0.9 to 8 ps after detailed routing. The hold ECO had put
a buffer on ends under 4 ps beside the net's driver, and the legaliser had
moved 43 of 63 such buffers up to 85 um off. It now gives an end that a
register launches 12 ps, since sign-off reads these ends up to 2.8 ps worse
than the session, with an ``HB1xp67`` at the end's pin. An end that a port
launches keeps 2 ps, since sign-off reads those 6.3 to 10.7 ps better than
the session, which takes its reference register over both corners. Their
rows are full, so the hold buffer that drives such an end grows by one site
into a free site beside it. A link input whose hold buffer leaves it under
40 ps of setup gets its buffer back: with its hold buffer ``tx_ready`` into
tile 0 read 37.3 ps in the flat check, and 13.7 ps at sign-off.

Tile insertion. The top's tree assumed 210 ps of insertion inside the tile
(``flow/router/settings.tcl``, from release 1.0's tile). The clock tree
stage now reads it from the tile's slow view, as the clock path to the
tile's latest register at the slew of the tile clock pin: 210.2 ps at
40.7 ps of slew in this tile. The middle of the view's earliest and latest
register (191.0 ps) was tried first and took the link inputs from -11.1 to
-19.8 ps of hold at FF ahead of the ECO, because the link input registers
are among the tile's latest and the top's port budgets count from the
top's own registers. A tap now takes one more delay buffer while its
registers are at least half a buffer (13 ps) early, not 20 ps.

Port groups. Release 1.4's clock tree stage had made the port groups with
a register on a tap of its own. The nearest ungated leaf of the top's tree
lies 99 to 287 um from a group in this build, in the spine and by the west
edge, so no existing tap can give them a leaf at little cost. On the same
placement the clock tree estimate read 1.502 mW with the tap and 1.257 mW
without it, at TT (22 clock cells). The groups keep position 00 empty, as
in release 1.2.

Results
-------

============================================  ======================  ======================
Figure                                        ``router_29``           ``router_30``
============================================  ======================  ======================
setup at SS, sign-off                         +3.0 ps                 +42.3 ps
setup at TT / FF, sign-off                    +176.6 / +261.2 ps      +197.9 / +277.6 ps
hold at SS / TT, sign-off                     +29.6 / +14.8 ps        +38.3 / +21.5 ps
hold at FF, sign-off                          +3.3 ps                 +10.2 ps
slew, pins over at SS / TT / FF               115 / 3 / 2             0 / 0 / 0
capacitance, pins over                        0                       0
flat setup at SS                              +11.0 ps                +22.7 ps
flat setup at SS, not within one tile         +11.0 ps                +49.3 ps
flat hold at FF                               +3.4 ps                 +5.7 ps
flat hold at FF, not within one tile          +3.4 ps                 +9.4 ps
clock insertion at SS, flat                   553.8 ps                552.8 ps
clock skew at SS / TT / FF, flat              88.7 / 61.6 / 46.0 ps   71.7 / 48.5 / 39.0 ps
tile clock pins at SS                         within 7.8 ps           within 7.8 ps
top's SLVT share                              5.13%                   13.64%
top's cells (no fill or taps)                 26,393                  26,038
spine / other repeaters                       4,488 / 5,761           4,490 / 5,604
hold buffers / clock cells                    349 / 166               285 / 144
top's own cell area before spares             2,817.0 um2             2,898.8 um2
============================================  ======================  ======================

The worst setup at sign-off is ``u_tile4/credit_one[3]`` to
``u_tile3/credit_one_in[19]`` and the worst hold the port counters' scan
path into ``g_port[6].g_counter[3].high[23]``. The worst flat setup
(+22.7 ps, ``weight_q`` to ``va_pointer`` inside tile 5) and the worst flat
hold (+5.7 ps, a scan path inside tile 0) lie inside a tile, so the top
cannot raise them. Every flat path that does not start and end in one
tile has +49.3 ps of setup at SS and +9.4 ps of hold at FF, and no path
under +49.3 ps of setup passes a cell of the top. The setup repairs at 50 ps raised
the top's SLVT share from 5.1% to 13.6%, under the limit of 32%.

Power
-----

Sign-off's power check of ``router_30`` reads 15.84 mW at the workload
(TT, the whole workload run of 24,511 ns), with no power for the tiles:
the router's run did not take the tile's own run, which was an ``--only
power`` run (PARTIAL), and noted that the tiles' power was only what their
Liberty states. The tile's own run reads 4.856 mW for this tile without its
spares. Added by hand, the router takes 15.84 + 8 x 4.856 = 54.69 mW,
against 66.38 mW for release 1.3 (run ``router_28``) and the goal of
59.7 mW. The flow's estimate on a global route reads the top's own cells
and wires at 20.04 mW in ``router_29`` and 20.00 mW in ``router_30``: the
repairs at 50 ps cost about 0.2 mW in repeaters and logic, and the port
groups' registers and their tap about as much.

Not checked
-----------

IR drop, DRC, LVS, equivalence, the frozen check and the other sign-off
checks were not run on these layouts. The tile under both runs misses its
own floors and holds no spares, so the flat figures inside the tiles and
the router's power change with the next tile.
