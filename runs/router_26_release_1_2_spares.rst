Router, spare cells of release 1.2
==================================

Release 1.2 adds spare cells to the routed top of release 1.1, timed
against the views of the tile with its own spares (*Essexite-RTR plan*,
section Spare cells). ``make`` rebuilds release 1.1's top into
``build/flow/router_1_1``, and the stage ``flow/router/spares.tcl`` places
the spares on its final database. ``flow/router/finish.tcl`` then fills the
rows again. The figures are those of sign-off run ``router_26`` and of the
project's own checks in the release 1.2 build. Run ``router_25`` was a
trial build of the same stage in the working folder.

Placement
---------

The first form of the stage legalized the groups as the tile's stage does.
The legalizer put them far from their places (248 cells moved over 12 rows,
up to 91.8 um, and the port groups of tiles 1 to 3 and 5 to 7 in the spine,
a tile's height from their port buffers), and warned that no place was free
nearer. *Tools* quotes the warning. A probe with one buffer at tile 0's
port buffers went 66.8 um away, with the row there mostly free. The tiles
have no halo and the top no placement blockage, and why the legalizer
keeps out of those rows was not found. The stage now puts each group's cells side by
side in the free sites of the nearest row that holds them all, in the
row's orientation, and sign-off's placement check passes.

The same first form clocked the port groups' registers from leaves 110 to
290 um away, since the top's ungated leaves all lie in the spine and by the
west edge, and the counters' own leaves are gated. The port groups and the
hold groups by the port counters now hold no register (position 00
empty). The other 17 registers joined leaves 0.6 to 23 um from the
register that named the leaf.

=====  ========================  ==================================
Group  Kind                      Place (lower left, um)
=====  ========================  ==================================
g00    port, tile 0              (75.5, 3.0), beside ``input27922``
g01    port, tile 1              (195.8, 2.2)
g02    port, tile 2              (316.1, 2.7)
g03    port, tile 3              (436.4, 2.2)
g04    port, tile 4              (75.2, 230.9)
g05    port, tile 5              (195.6, 230.6)
g06    port, tile 6              (316.0, 230.6)
g07    port, tile 7              (436.6, 230.6)
g08    hold, ``scan_start``      (2.2, 89.4), west edge
g09    hold, ``scan_start``      (2.2, 118.5), west edge
g10    hold, ``scan_start``      (2.2, 144.2), west edge
g11    hold, port counters       (206.6, 94.8)
g12    hold, port counters       (186.0, 106.4)
g13    hold, port counters       (213.7, 119.9)
g14    configuration decoder     (243.1, 116.1)
...    decoder and allocators    g15 to g27 within 228 to 274 um in x,
                                 90 to 138 um in y
=====  ========================  ==================================

Every group lies in one row, 4.7 to 6.1 um wide. None lies in a channel
between tiles, which the stage checks.

.. image:: ../doc/images/router_spares.png
   :width: 80%

The picture shows the 433 spares, highlighted, over the whole die
(``make doc/images/router_spares.png``): the port groups by the link pins
at the south and north edges, the hold groups at the west edge and by the
counters, and the logic groups in the spine.

======================================  ===================================
Cells added (433)                       per group as in the plan, with 17
                                        ``SDFHx1``, 72 ``HB1xp67`` and 8
                                        ``HB2xp67`` (LVT)
Cells resized, moved, removed           none
Nets rerouted                           109 (sign-off)
Area of the spares                      35.06 um2, 0.90% of the top's own
                                        3,909.6 um2
======================================  ===================================

Timing against release 1.1
--------------------------

=====================================  ================  ================
Figure                                 ``router_24``     ``router_26``
=====================================  ================  ================
setup at SS, sign-off                  +12.3 ps          +11.6 ps
hold at FF, sign-off                   +9.5 ps           +8.4 ps
flat setup at SS                       +46.0 ps          +43.9 ps
flat hold at FF                        +5.1 ps           +5.1 ps
clock insertion at SS, flat            520.6 ps          525.2 ps
clock skew at SS, flat                 54.3 ps           58.9 ps
SLVT share of the top                  10.22%            10.09%
placed cells                           33,537            33,970
power at the workload                  66.20 mW          66.39 mW
IR drop at 1.25 times, VDD / VSS       2.054% / 2.084%   2.062% / 2.092%
=====================================  ================  ================

Setup and hold moved by 2.1 ps at most. The stage resized no top cell, so
the moves come from the tiles' new views and the rerouted tie and clock
nets. The clock figures moved most: the latest register at
SS is now a spare, ``spare_g26_00``, 23 um from the register of its leaf,
at 525.2 ps, so insertion and skew grew by 4.6 ps (limits 600 and 100 ps).
The clock figures include the spares, as the plan asks.

Checks
------

Sign-off passes every check but the throughput goal, which stays open on
the pending list at 741,856 ppm (``SIGNOFF OPEN``). The frozen check
compares the top with release 1.1's final DEF and keeps logic, placement,
clock tree, ports, pins, pin order and outline, with the 17 spare
registers allowed under ``except = ["spare_g*"]``. Equivalence and the RTL
check prove all 1,477 registers of the top and the 9,512 tile inputs. The
project's own checks pass: flat timing in both modes at SS and FF, the
clock at three corners, the SLVT share, both floorplans (17 spare
registers at the top and 12 in the tile, each with its scan enable on a
tie-low cell), the IR drop of both rails, scan shift through all 36 chains
with 17 and 8 x 12 spare registers left out, and the four-state reset.
