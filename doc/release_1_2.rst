Essexite-RTR release 1.2
========================

Release 1.2 is the router of commit ``626aaaf``. It adds spare
cells to both levels of release 1.1, so that a later fix can be made in
metal alone, and changes no function. It was built from a clean clone of
that commit into an empty build folder with one command::

    make signoff SIGNOFF_FLAGS=--record HANDOFF_RUN_port_tile=port_tile_18 HANDOFF_RUN_router=router_26

That run rebuilt release 1.0 of both levels from ``rtl/`` and the release
1.0 scripts, release 1.1's ECO stages on them, and release 1.2's spare
stages on those, wrote the tile's views and both GDS files, ran sign-off on
the tile and then on the router, the project's own checks and the bump
check, and wrote the hand-off views. Its sign-off runs are ``port_tile_18``
and ``router_26``. Nothing was run by hand in its build folder until the
run had ended. Later commits change documents, run records and the run
table only.

``make release_1_0`` and ``make release_1_1`` still build the earlier
releases, into folders of their own. In the release 1.2 build, the
synthesis netlists, final DEFs and tile views of both earlier releases came
out byte for byte as in their own release builds.

The spares
----------

A spare group holds a scan flop, a tie-low cell, two inverters, NAND2,
NOR2, AOI21, OAI21, XOR2, an AND2 of larger drive, a hold delay cell, a
buffer for long nets, and an LVT NAND2 and buffer. Every data input is on
the group's tie cell, every output is open, and each spare register is
clocked from an ungated leaf of the tree near it, on no scan chain. Every
spare is named ``spare_gGG_PP`` by group and position (*Essexite-RTR plan*,
section Spare cells), so that a script of a later release finds it by
query.

=====  ==========================================  =====  =========  =========
Level  Groups                                      Cells  Registers  Area
=====  ==========================================  =====  =========  =========
tile   12, by the output unit's level and credit   168    12         15.39 um2
       logic, the input unit's flush and VC
       control, and the route unit's control
top    8 port groups beside each tile's            433    17         35.06 um2
       ``tx_ready`` and ``rx_ready`` buffers, 6
       hold groups by the chain starts and the
       port counters, 14 by the configuration
       decoder and the allocators
=====  ==========================================  =====  =========  =========

The tile's utilization rises from 52.81% to 52.98%, as the plan predicted,
within the floorplan's band of 51 to 53%. The top's spares take 0.90% of
its own cell area. The plan shows that release 1.1's change could have been
made from the tile's first five groups and the top's port and hold groups,
and that the fix of the lost configuration response fits in the groups by
the decoder and the switch allocator.

.. image:: images/router_spares.png
   :width: 100%

Figures
-------

=====================================  ==============  ==============
Figure at sign-off                     Release 1.1     Release 1.2
=====================================  ==============  ==============
tile setup at SS (loop inputs)         +6.3 ps         +5.8 ps
tile hold, worst corner                +1.4 ps (TT)    +1.9 ps (FF)
top setup at SS                        +12.3 ps        +11.6 ps
top hold at FF                         +9.5 ps         +8.4 ps
flat setup at SS                       +46.0 ps        +43.9 ps
flat hold at FF                        +5.1 ps         +5.1 ps
clock insertion at SS, TT, FF          520.6, 393.6,   525.2, 397.6,
                                       324.2 ps        324.3 ps
clock skew at SS                       54.3 ps         58.9 ps
tile placed cells, area                26,717,         26,885,
                                       4,635.2 um2     4,650.5 um2
top placed cells, area                 33,537,         33,970,
                                       3,909.6 um2     3,944.6 um2
SLVT share, tile and top               3.78%, 10.22%   3.74%, 10.09%
power at the workload, tile and top    5.678, 66.20    5.697, 66.39
                                       mW              mW
IR drop at 1.25 times, VDD / VSS       2.054% /        2.062% /
                                       2.084%          2.092%
=====================================  ==============  ==============

The tile's hold step gave back half a picosecond of hold, not the 1.4 ps
needed for release 1.0's 2.8 ps. The worst hold paths run from the loop
inputs (``va_gnt[3]`` and ``sa_gnt``) through the same cells as those
registers' setup paths, and every slower choice that fits in place takes
the loop inputs' setup under the stage's aim (run record *Tile, spare cells
of release 1.2*). The clock figures grew because the latest register at SS
is now a spare, 23 um from the register of its leaf (run record *Router,
spare cells of release 1.2*).

Sign-off
--------

The tile passes sign-off (``SIGNOFF PASS``). The router ends ``SIGNOFF
OPEN`` with only the throughput goal open, at 741,856 ppm against 780,000,
so the design is not signed off. Both frozen checks compare with release
1.1's routed DEFs and keep logic, placement, clock tree, ports, pins, pin
order and outline, with the spares listed under ``except``. The project's
own checks pass on both levels: flat timing in both modes at SS and FF,
clock insertion and skew at three corners, the SLVT share, both floorplans
(the spares' scan enables included), the IR drop of both rails, scan shift
through all 36 chains with the spares left out, the four-state reset and
the bump feed points.

Hand-off views
--------------

``make handoff`` writes the same 42 files as in release 1.1. Against
release 1.1's hand-off they change as follows.

=====================================  ==========================================
View                                   Change
=====================================  ==========================================
LEF of both levels                     none
GDS and netlist of both levels         the spares, their tie and clock wires,
                                       and the tile's resized cells
Liberty of both levels                 new timing, by a picosecond or so
SPEF of both levels                    the spares' pins and the rerouted nets
SDC of both levels by mode and corner  the reference register of the port
                                       budgets, which sign-off picks near the
                                       mean clock arrival
SDC of both levels, grid report and    none
grid description
IR maps                                the new power
=====================================  ==========================================

What is open
------------

The README lists the open sign-off item with its figure, and
*Essexite-RTR plan*, section Known weaknesses, lists the weaknesses and
the surviving mutants. In short:

* Throughput is 741,856 ppm against 780,000 after four attempts, and stays
  on the pending list with its cause.
* The tile's hold margin is 1.9 ps, under release 1.0's 2.8 ps.
* The top's port groups and the hold groups by the port counters hold no
  register, and the fix of the configuration response, worked in the plan,
  is not made.
