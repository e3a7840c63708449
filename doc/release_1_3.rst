Essexite-RTR release 1.3
========================

Release 1.3 is the router of commit ``52a2663``. It keeps a configuration
response across a dip of the host's level, so that each read gets exactly
one response on a host link of zero delay, and it makes that change at the
top in metal alone, from the spare cells that release 1.2 placed. The tile
is release 1.2's. It was built from a clean clone of that commit into an
empty build folder with one command::

    make signoff SIGNOFF_FLAGS=--record HANDOFF_RUN_port_tile=port_tile_19 HANDOFF_RUN_router=router_28

That run rebuilt releases 1.0, 1.1 and 1.2 of both levels from ``rtl/``,
the patches in ``eco/`` and the earlier releases' scripts, synthesized
release 1.3's top from its patched RTL copy, ran the metal-only stage on
release 1.2's routed top, wrote both GDS files, ran sign-off on the tile
and then on the router, the project's own checks, the mask comparison, the
bump check and the hand-off views. Its sign-off runs are ``port_tile_19``
and ``router_28`` (run record *Router, metal-only change of release 1.3*).
Nothing was run by hand in its build folder until the run had ended. Later
commits change documents, run records, pictures and the run table only.

``make release_1_0``, ``make release_1_1`` and ``make release_1_2`` still
build the earlier releases, into folders of their own. In the release 1.3 build, the
synthesis netlists, final DEFs and tile views of the three earlier releases
came out byte for byte as in release 1.2's build, and release 1.2's top GDS
as rebuilt has every layer equal to that build's.

The change
----------

A read now holds back every later command until its response has left
tile 0 with the host's level high. After its grant the decoder waits in a
new state, ``LEAVE_WAIT``, for the cycles in which a fall of ``tx_ready[0]``
loses the response, and asks for output 0 again after such a fall. The
response's switch request also needs tile 0's credit level and
``rx_ready[0]`` of the cycle before, so that it wins no earlier than any
flit after a dip and never leaves while a flush of input 0 holds port 0's
own level low. *Essexite-RTR interface*, section Configuration, gives the
outcome for a fall in each cycle around the response on host links of zero
and one cycle. The RTL change is ``eco/router_1_3.patch``, applied to the
copy of ``rtl/`` after the tile's patch, and *Essexite-RTR plan*, section
Configuration response kept across a dip, describes it.

The response model (``make model``) checks the rule before the RTL, and
the testbench's response runs check it on the RTL: 530 dip cases, 79 reset
cases and the model's four extra cases pass on release 1.3, while release
1.2 loses the response in 232 cases at zero delay and sends it early in 32
(run record *Testbench, configuration response across host dips on release 1.2 and release 1.3*). The
testbench's fault patches apply to the patched copy unchanged, and ``make
bench-fault`` catches 24 of 24 on both releases. Coverage and mutants keep
release 1.2's figures, and the four-state reset check passes on the patched
RTL and on the final netlists.

The spares
----------

The stage ``flow/router/metal_eco.tcl`` wires 77 spares as
``flow/router/metal_eco_spares.tsv`` lists them (*Essexite-RTR plan*,
section Spare map). No cell is added, removed, moved or resized, fill
included. The used spare registers are stitched into scan chains 34 and
35 and take the names of the RTL registers that they hold, with the spare
name at the end.

=====================  ===========================================  =====
Groups                 Cells used                                   Count
=====================  ===========================================  =====
g14 to g22, by the     9 ``SDFHx1``, 9 ``INVx1``, 9 ``AOI21xp5``,   70
decoder and the        8 ``NAND2xp5``, 8 ``NOR2xp33``, 8
switch allocator       ``OAI21xp5``, 8 ``AND2x2``, 7 LVT
                       ``NAND2xp5``, 3 LVT ``BUFx2``, 1 ``BUFx4f``
g23, by the VC         ``NOR2xp33``, ``INVx1``, ``AND2x2``,          4
allocator              ``NAND2xp5``
g00, tile 0's port     ``HB1xp67``, ``BUFx4f``, LVT ``BUFx2``        3
group
=====================  ===========================================  =====

The spares left in each group are listed in the plan. Groups g01 to g13
and g24 to g27 are untouched, and g14 to g23 keep 56 cells between them,
among them 1 register, every ``XOR2xp5``, ``HB1xp67`` and all but one
``BUFx4f``.

.. image:: images/router_metal_eco.png
   :width: 100%

Masks
-----

``make check-masks`` compares release 1.2's and release 1.3's GDS layer by
layer (``scripts/mask_diff.py``). Of the 47 layers in the two files, only
these differ, so only these masks change.

=========  =========  ===================
Layer      Polygons   Area of the change
=========  =========  ===================
M2         582        4.357 um2
V1         465        0.151 um2
V2         889        0.288 um2
M3         616        7.629 um2
V3         483        0.209 um2
M4         320        7.327 um2
V4         181        0.104 um2
M5         130        4.328 um2
V5         81         0.062 um2
M6         62         11.513 um2
V6         44         0.045 um2
M7         66         7.243 um2
=========  =========  ===================

M1, V7 to V9, M8, M9 and every base layer are equal. The same comparison
of release 1.1's GDS against release 1.2's fails on 11 base layers (gate,
active, the threshold layers and others), where release 1.2 added cells
(``make mask-checks``, and a generated pair of small files in ``make
check-cases``).

Figures
-------

=====================================  ==============  ==============
Figure at sign-off                     Release 1.2     Release 1.3
=====================================  ==============  ==============
tile setup at SS (loop inputs)         +5.8 ps         +5.8 ps
tile hold at FF                        +1.9 ps         +1.9 ps
top setup at SS                        +11.6 ps        +11.4 ps
top hold at FF                         +8.4 ps         +8.3 ps
flat setup at SS                       +43.9 ps        +44.0 ps
flat hold at FF                        +5.1 ps         +5.1 ps
clock insertion at SS, TT, FF          525.2, 397.6,   525.4, 397.7,
                                       324.3 ps        324.4 ps
clock skew at SS                       58.9 ps         59.0 ps
top placed cells, area                 33,970,         33,970,
                                       3,944.6 um2     3,944.6 um2
top's synthesis, for equivalence       12,795 cells    12,688 cells
SLVT share, tile and top               3.74%, 10.09%   3.74%, 10.09%
power at the workload, tile and top    5.697, 66.39    5.696, 66.38
                                       mW              mW
IR drop at 1.25 times, VDD / VSS       2.062% /        2.062% /
                                       2.092%          2.091%
=====================================  ==============  ==============

Every figure moved by 0.2 ps or less. The worst setup path of the top is
still ``tx_ready[7]`` into tile 7. The path from ``tx_ready[0]`` into tile
0 lost 3.2 ps, to 13.0 ps at SS, from the delay cell of tile 0's port group
that now takes ``tx_ready[0]`` to the decoder. The new registers keep 139 to
407 ps of setup at SS and 41 to 71 ps of hold at FF, and the new chain
links 20 to 38 ps of hold in shift mode at FF (the stage's own timing). The
top's synthesis is release 1.3's RTL, against which ``equiv`` proves the
layout; the layout's cells are release 1.2's.

Sign-off
--------

The tile passes sign-off (``SIGNOFF PASS``). Its frozen table is release
1.2's, against release 1.1's routed tile, since its final layout is release
1.2's own and sign-off refuses a start that is the final layout itself. The
router ends ``SIGNOFF OPEN`` with only the throughput goal open, at 741,856
ppm against 780,000, so the design is not signed off. The router's frozen
check compares with release 1.2's routed DEF and keeps base layers,
placement, clock tree, ports, pins, pin order and outline, with the nine
renamed spare registers under ``except``. ``equiv`` proves the layout
against the synthesis of release 1.3's RTL and ``rtl`` against the patched
RTL copy, every register and tile input. The bench (with the response
runs), coverage (99.7% of lines and 99.5% of branches), mutants (27 of 30
and 19 of 20), DRC and LVS pass. The project's own checks pass: flat
timing in both modes at SS and FF, clock insertion and skew at three
corners, the SLVT share, both floorplans (the used spare registers on
chains 34 and 35, 1,518 of 1,518 top flops on chains), the IR drop of both
rails, scan shift through all 36 chains (66,382 flops), the four-state
reset on the RTL and on both netlists, the mask comparison and the bump
feed points. The scan shift and the floorplan check put the used spare
registers on their chains and leave the unused ones out. Both fail on a
used spare off its chain and on an unused one whose scan enable is not tied
low (``make check-cases``).

Hand-off views
--------------

``make handoff`` writes the same 42 files as in release 1.2. Against release
1.2's hand-off they change as follows.

=====================================  ==========================================
View                                   Change
=====================================  ==========================================
tile: every file                       none in content; the GDS has every layer
                                       equal, the SPEF differs in its date line
                                       only, and the IR maps read the same drops
router GDS                             metal and via layers M2 to M7, V1 to V6
router netlist and SPEF                the wired spares and their nets, and the
                                       renamed spare registers
router Liberty                         new timing from the new layout
router SDC by mode at SS and TT        the reference register of the port
                                       budgets, which sign-off picks near the
                                       mean clock arrival
LEF, SDC templates, grid reports       none
grid description                       the figures of release 1.3
IR maps                                the new power
=====================================  ==========================================

What is open
------------

The README lists the open sign-off item with its figure, and
*Essexite-RTR plan*, section Known weaknesses, lists the weaknesses and
the surviving mutants. In short:

* Throughput is 741,856 ppm against 780,000 after four attempts, and stays
  on the pending list with its cause.
* On a host link of one cycle, a fall of the host's level in the two cycles
  after the window loses the response, as the interface states.
* The tile's hold margin is 1.9 ps, under release 1.0's 2.8 ps.
