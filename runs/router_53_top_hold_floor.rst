Top, the hold floor at the link inputs
======================================

Release 1.6's first top (run ``router_50``) passed sign-off with hold
+4.7 ps at FF on the tile's views, under the top's own floor of +8.0 ps.
This record gives the cause, the three trial runs and the form that the
budget stage now takes. Each trial ran the budget stage and the stages
after it on the routed top of run ``router_50``, then sign-off's
``parasitics``, ``slack`` and ``electrical`` groups, ``make
check-tile-budgets`` and ``make check-flat-timing`` on the result with the
tile of run ``port_tile_40``.

Cause
-----

The 103 tile pins under 10 ps of top hold were all link inputs (94
``rx_data`` bits, 4 ``rx_valid`` and 5 ``tx_ready``), each driven by its
port buffer in the strip between the die edge and the tile, except one
``tx_ready`` driven by a repair buffer. The hold ECO had already put
``HB2xp67`` (RVT) in place of each port buffer. Against the tile's view
every one of them had at least 115 ps of setup at SS, but the tile's budget
on a link input (``-max`` 527 to 544 ps) leaves the top only about 20 ps
over the budget check's guard of 10 ps, and an RVT delay cell costs about
2 ps at SS for each ps that it adds at FF. A path of one cell has no early
branch of its own, so the only levers are the cell's delay at each corner
and the wire.

The worst path, as sign-off read it in ``router_50``::

    u_port_counters...high[2]/CLK (reference of the port delays)  264.7 ps
    rx_data[562] -> input26430 (HB2xp67_R) -> u_tile4/rx_data[50]  288.3 ps
    u_tile4/clk 203.2 + uncertainty 8.0 + view's hold time 72.4     283.7 ps
    slack                                                           +4.7 ps

Runs
----

=====================================  ==============  ==============  ==============
Figure                                 ``router_51``   ``router_52``   ``router_53``
=====================================  ==============  ==============  ==============
change at the pins short of hold       shorter port    ``HB3xp67``     ``HB3xp67``
                                       buffer and a    RVT, link       LVT
                                       delay cell at   inputs to
                                       the pin         their guard
top setup / hold, sign-off             +33.6 / +6.6    +33.9 / +8.3    +33.4 / +8.1
worst top hold end                     ``u_tile4``     ``u_tile2``     ``u_tile2``
                                       ``rx_data[50]`` ``tx_ready``    ``rx_valid``
tile budget check                      PASS            FAIL, 10        PASS
                                                       ``rx_data``
                                                       bits -max, to
                                                       -2.6 ps
flat setup at SS / hold at FF          +43.1 / +6.1    +43.1 / +6.1    +42.9 / +6.1
=====================================  ==============  ==============  ==============

``router_51``: the stage tried, for each pin, a longer delay cell in the
driver's place, and a delay cell at the pin behind the driver or behind a
shorter one, and kept the one with the most hold that left the budget its
setup aim of 6 ps. A delay cell at the pin first went 36 to 81 um from it,
since the rows beside the tile's edge are full, and the stage took them
back; joined to the port buffer's strip it stayed beside the pin. The best
pair, ``HB1xp67`` in the port buffer's place and ``HB1xp67`` at the pin,
gained 1.9 ps at sign-off on ``u_tile4/rx_data[50]`` (+6.6 ps), where the
stage's session read 10.0 ps: sign-off picked a reference register for the
port delays whose clock arrived about 6 ps later than in a session of the
stage's kind. ``u_tile0/tx_ready``, driven by a repair buffer
(``BUFx16f`` LVT) that also feeds the configuration decoder, stayed at
+7.8 ps.

``router_52``: the link inputs could take their budgets down to the guard
itself, the aim rose from 11 to 13 ps and a driver of another kind stepped
from LVT to RVT. ``HB3xp67`` (RVT) in the port buffer's place took every
``rx_data`` bit to 8.4 ps or more at sign-off, and ``rebuffer182`` in RVT
took ``u_tile0/tx_ready`` over the floor. The worst end, +8.3 ps at
``u_tile2/tx_ready``, was one that the stage left alone, since its session
read it at 13 ps or more. The budget check failed on ten ``rx_data`` bits of ``u_tile1`` and
``u_tile5``, whose latest arrival came to 536.6 ps against a budget of
544 ps and a guard of 10 ps.

``router_53`` is the committed form (commit ``73b93d2``, whose script
differs from the one that ran only in comments). The Liberty of the kit gives, at
light load and rise, ``HB2xp67`` RVT 20.2 ps at FF and 40.5 ps at SS,
``HB3xp67`` LVT 23.4 and 42.3 ps and ``HB4xp67`` LVT 30.6 and 54.8 ps, so
the LVT delay cells give more delay at FF for their delay at SS than the
RVT ones. The stage steps a driver one cell a round along that ladder,
routes and measures again, keeps each link input's setup aim of 6 ps, and
runs up to three rounds. It changed 114 ``HB2xp67`` RVT into ``HB3xp67``
LVT and ``rebuffer182`` from ``BUFx16f`` LVT to RVT. Sign-off reads hold
+8.1 ps at ``u_tile2/rx_valid`` and setup +33.4 ps; the budget check
passes on every tile pin in both modes (``rx_data`` latest 521.0 ps); the
flat check reads +42.9 ps setup at SS and +6.1 ps hold at FF, inside a
tile as before. The stage took 143 s.

What stays
----------

The stage's session reads the top's hold at these pins 3.4 to 4.7 ps
better than sign-off, so the floor rests on an aim of 13 ps there, and
sign-off's five worst ends stand 0.1 to 0.4 ps over the floor. The margin
is thin because the link inputs' budgets leave the top little setup to
trade at SS; more hold inside the tile's link inputs, or budgets derived
again from a new tile, would give room. Neither is part of this release.
