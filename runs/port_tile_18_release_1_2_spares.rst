Tile, spare cells of release 1.2
================================

Release 1.2 adds spare cells to the routed tile of release 1.1 and changes
no function (*Essexite-RTR plan*, section Spare cells). ``make`` rebuilds
release 1.1's tile into ``build/flow/port_tile_1_1`` from release 1.0's,
and the stage ``flow/port_tile/spares.tcl`` places the spares on its final
database. ``flow/port_tile/eco_finish.tcl`` then fills the rows again
without padding. The figures are those of sign-off run ``port_tile_18`` in
the release 1.2 build. Runs ``port_tile_16`` and ``port_tile_17`` were
trial builds of the same stage in the working folder.

The stage
---------

The stage first predicts the utilization with the spares and stops above
53.0%. It then takes the fill out, makes the 12 groups of the plan, each at
the mean place of the start cells that its patterns match, and legalizes
them with every start cell locked. Every data input of a group goes onto
its ``TIELOx1``, outputs stay open, and each spare register's clock pin
joins an ungated leaf near it. Only the 12 tie nets and the 12 leaves that
took a register were routed again, then the nets of the cells that the hold
step below resized.

=============================  ==================================================
Cells added (168)              per group ``SDFHx1``, ``TIELOx1``, 2 ``INVx1``,
                               ``NAND2xp5``, ``NOR2xp33``, ``AOI21xp5``,
                               ``OAI21xp5``, ``XOR2xp5``, ``AND2x2``,
                               ``HB1xp67``, ``BUFx4f`` (RVT), ``NAND2xp5`` and
                               ``BUFx2`` (LVT)
Cells resized, in place        21
Cells removed or moved         none
Nets rerouted                  73 (sign-off)
Utilization (floorplan check)  52.98%, predicted 52.98% (release 1.1: 52.81%)
Groups                         3.8 to 6.4 um wide, 0.8 to 3.5 um high
Spare registers' leaves        0.3 to 3.9 um from the register that named them
=============================  ==================================================

.. image:: ../doc/images/port_tile_spares.png
   :width: 40%

The picture shows the 168 spares, highlighted, in a frame 8 um around them
(``make doc/images/port_tile_spares.png``). The groups lie over the control
logic in the middle of the tile, and g11 by the route unit's control lower
down. None lies over the FIFO entries, the output queue or the route table.

Hold margin
-----------

Release 1.1 gave the allocator loop inputs their setup with faster cells on
paths that also set the tile's hold, and its hold fell from 2.8 to 1.4 ps
at TT. This stage resizes cells in place on paths under either aim: 6.0 ps
of setup at SS, and 3.3 ps of hold at every corner, setup below its aim
weighing ten times as much as hold. The setup aim was 5.5 ps in run
``port_tile_16``, where sign-off read the loop inputs 0.6 ps worse than the
stage (5.0 ps against 5.6), so it was raised for run ``port_tile_17``.

=====================================  ================  ================  ================
Figure at sign-off                     ``port_tile_15``  ``port_tile_16``  ``port_tile_18``
=====================================  ================  ================  ================
setup aim of the stage                 (6.5 ps)          5.5 ps            6.0 ps
setup at SS (a loop input)             +6.3 ps           +5.0 ps           +5.8 ps
hold at SS                             +2.8 ps           +4.0 ps           +4.2 ps
hold at TT                             +1.4 ps           +2.2 ps           +2.1 ps
hold at FF                             +2.2 ps           +2.6 ps           +1.9 ps
cells resized by the stage             22                19                21
=====================================  ================  ================  ================

The worst hold is now +1.9 ps at FF, on ``va_gnt[3]`` into
``u_input.va_request_q[3]``, so the hold margin is back from 1.4 ps but not
to 2.8 ps. The path runs from the port through ``input3339``
(``BUFx4_ASAP7_75t_SL``, two loads), ``loop_hold4959`` (``BUFx2`` LVT, one
load) and the gate ``_30386_`` (``OAI32xp33`` LVT) to D. The same three
cells carry that register's setup path, which the stage read at 7.6 ps at SS
against 1.2 ps of hold at FF. The stage tried every other drive and
threshold voltage of each that fits in its place, and none raised hold
without taking the loop input's setup under the stage's 6.0 ps, so it left
them. The TT figure is set likewise by
``sa_gnt`` into ``u_input.request_port[2]``. A hold delay cell in front of
D would cost setup on the same path, and the plan asks for sizing within
the kept logic. Raising the tile's hold to 2.8 ps would therefore cost the
loop inputs part of their 5 ps of setup, or need a capture clock that
arrives earlier, which the kept clock tree forbids. A probe session on the
final tile, with the stage's extraction, measured the first choice:

======================================  ==============  ==============
``loop_hold4959`` on the path above     setup at SS     hold at FF
======================================  ==============  ==============
LVT, as built                           +7.6 ps         +1.2 ps
RVT                                     +0.4 ps         +3.0 ps
SLVT                                    +11.6 ps        +0.2 ps
======================================  ==============  ==============

RVT would raise this end's hold by 1.8 ps for 7.2 ps of setup. No run
judged a hold cell in front of D, since the probe left its cell unplaced.

Timing against release 1.1
--------------------------

=====================================  ================  ================
Figure                                 ``port_tile_15``  ``port_tile_18``
=====================================  ================  ================
setup at SS (loop input)               +6.3 ps           +5.8 ps
hold, worst corner                     +1.4 ps (TT)      +1.9 ps (FF)
placed cells                           26,717            26,885
cell area                              4,635.2 um2       4,650.5 um2
power at the workload                  5.678 mW          5.697 mW
leakage                                21.5 uW           21.6 uW
SLVT share (own check)                 3.78%             3.74%
=====================================  ================  ================

Setup and hold moved by under a picosecond but for the hold step's
intended trade, and the spares' clock pins moved no path by more. The SLVT
share falls because 168 cells join the count and none is SLVT.

Checks
------

Sign-off passes 29 checks and records the run's figures (``SIGNOFF
PASS``). The frozen check compares the tile with release 1.1's final DEF
and keeps logic, placement, clock tree, ports, pins, pin order and outline.
It allows the 12 spare registers under ``except = ["spare_g*"]`` (12
changes of logic and 12 of the clock tree), and counts 168 cells added, 21
resized, 0 moved and 0 removed. Equivalence with release 1.1's synthesis
and the RTL check prove all 8,108 registers, so the spares add none that
the function sees. The floorplan check finds 12 spare registers, checks
that each scan enable is driven by a tie-low cell, and reads 52.98%. The
scan shift leaves them out and shifts through all 36 chains. The
four-state reset check passes with their outputs open.
