Essexite-RTR release 1.1
========================

Release 1.1 is the router of commit ``42270e4``. It changes the tile so
that a dip of any length in a partner's ready level is safe on a link of
zero delay, and makes that change as an ECO on the routed databases of
release 1.0. It was built from a clean clone of that commit into an empty
build folder with one command::

    make signoff SIGNOFF_FLAGS=--record HANDOFF_RUN_port_tile=port_tile_15 HANDOFF_RUN_router=router_24

That run rebuilt release 1.0 of both levels from ``rtl/`` and the release
1.0 scripts, applied the tile's ECO and the top's timing ECO, wrote the
tile's views and both GDS files, ran sign-off on the tile and then on the
router, the project's own checks and the bump check, and wrote the hand-off
views. Its sign-off runs are ``port_tile_15`` and ``router_24``. Nothing was
run by hand in its build folder until the run had ended. Later commits
change documents, run records and the run table only.

The change
----------

Release 1.0 read the partner's level ``tx_ready`` in two cycles and needed
every dip to last at least 3 cycles. Release 1.1 holds the output side's
level low for 3 cycles from each fall, drops a flit that the input took in
the cycle before its own level falls, and keeps the router's own level low
for at least 3 cycles, so that links of one cycle keep working
(*Essexite-RTR plan*, section Short level dips). The interface no longer
asks a partner on a link of zero delay to hold its level low for any time,
and the integration notes ask for 2L + 1 cycles on a link of L cycles, of
at most one cycle.

``rtl/`` stays as release 1.0 was built from it. The change is the patch
``eco/port_tile_1_1.patch``, which ``make eco-rtl`` applies to a copy in
the build folder, and which the testbench, synthesis and sign-off read. The
dip runs (``+test=link_dips``) fail on release 1.0 for dips of 1 and 2
cycles and on a link of one cycle, and pass on release 1.1. Every other run
gives release 1.0's figures (741,856 ppm on the workload, 749,700
saturated, head latency 7), except that the two ``reset_minimum`` runs take
44 cycles more.

``make release_1_0`` still builds release 1.0. In the release 1.1 build its
synthesis netlists, final DEFs and tile views came out byte for byte as in
the build of release 1.0.

The ECO
-------

=====================================  ================  ================
Figure at sign-off                     Release 1.0       Release 1.1
=====================================  ================  ================
tile setup at SS (loop inputs)         +1.3 ps           +6.3 ps
tile hold, worst corner                +2.8 ps           +1.4 ps
top setup at SS                        +44.3 ps          +12.3 ps
top hold at FF                         +2.7 ps           +9.5 ps
flat setup at SS                       +54.0 ps          +46.0 ps
flat hold at FF                        +0.8 ps           +5.1 ps
tile cells added, resized, moved       --                14, 22, 0
tile nets rerouted                     --                77
top cells added, resized, moved        --                35, 8, 0
top nets rerouted                      --                73
IR drop at 1.25 times, VDD / VSS       2.055% / 2.085%   2.054% / 2.084%
=====================================  ================  ================

Sign-off's frozen check compares each level with release 1.0's routed
database. The tile keeps its ports, pins, pin order, outline and placement,
and the top its logic, placement, ports, pins, pin order, outline and clock
tree. Run records *Tile, functional ECO of release 1.1* and *Router, timing
ECO against release 1.1's tile* give the stages and their figures.

Sign-off
--------

The tile passes sign-off (``SIGNOFF PASS``). The router ends ``SIGNOFF
OPEN`` with only the throughput goal open, at 741,856 ppm against 780,000,
so the design is not signed off. The project's own checks pass on both
levels: flat timing in both modes at SS and FF, clock insertion and skew at
three corners, the SLVT share, both floorplans, the IR drop of both rails,
scan shift through all 36 chains, the four-state reset and the bump feed
points.

Hand-off views
--------------

``make handoff`` writes the same 42 files as in release 1.0. Against
release 1.0's hand-off they change as follows.

=====================================  ==========================================
View                                   Change
=====================================  ==========================================
LEF of both levels                     none
GDS and netlist of both levels         the ECOs' cells and wires
Liberty of both levels                 new timing, above all at ``tx_ready`` of
                                       the tile and of the router
SPEF of both levels                    the rerouted nets
tile SDC by mode and corner            the reference register of the port
                                       budgets, which sign-off picks near the
                                       mean clock arrival
router SDC by mode and corner          none
grid report of both levels             none
IR maps                                the new power
=====================================  ==========================================

What is open
------------

The README lists the open sign-off item with its figure, and
*Essexite-RTR plan*, section Known weaknesses, lists the weaknesses and
the surviving mutants. In short:

* Throughput is 741,856 ppm against 780,000 after four attempts, and stays
  on the pending list with its cause.
* Links of more than one cycle of delay each way are not supported, and a
  configuration response that has won output 0 when the host's level falls
  is lost.
* The tile's hold margin fell from 2.8 to 1.4 ps to pay for the loop
  inputs' setup, and flat hold at FF closes by 5.1 ps inside a tile.
