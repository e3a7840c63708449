Essexite-RTR release 1.4
========================

Release 1.4 is the router of commit ``8bb8cd6``. It takes the router's power
at the link-rate workload from release 1.3's 66.38 mW to 54.57 mW by
sign-off's power check, 17.8% less, with the function unchanged in every
cycle and the abstract of both levels kept. It is a new base-layer build of
both levels on release 1.3's floorplans. It was built from a clean clone of
that commit into an empty build folder with one command::

    make signoff SIGNOFF_FLAGS=--record HANDOFF_RUN_port_tile=port_tile_22 HANDOFF_RUN_router=router_31

That run rebuilt releases 1.0 to 1.3 from ``rtl_1_0/``, the patches in
``eco/`` and the earlier releases' scripts, checked release 1.3 against the
sums of run ``router_28`` (26 files equal: netlists, final DEFs and tile
views), synthesized release 1.4 from ``rtl/``, laid out both levels with the
stages of ``flow/release_1_4/``, ran sign-off on the tile and then on the
router, the project's own checks and the hand-off views. Its sign-off runs
are ``port_tile_22`` and ``router_31``. Nothing was run by hand in its build
folder until the run had ended. Later commits change documents, run records,
pictures and the run table, and one check script, the floorplan check's
chain trace (section Sign-off).

The change
----------

*Essexite-RTR plan*, section Power recovery, ranks the candidates by the
saving that the breakdown of release 1.3 gives each (run record *Power
breakdown of release 1.3 at the workload*). All of them were built.

In the RTL, which ``rtl/`` now holds without a patch, 25 clock gates were
added in each tile and 33 at the top.

* The route port and VC of each FIFO entry (120 registers a tile) are
  behind a gate per entry, enabled by the route write.
* The route unit's RC1 registers (69 a tile) are behind one gate enabled by
  a head, and the head fields that feed the table read, the hash and the
  legality logic are held at zero unless the IN register holds a head.
* Each virtual channel's six FIFO entries take a copy of the write data
  that switches only with that channel's flits.
* Each port counter counts in a low nibble and an upper part behind a gate
  of its own, enabled by the nibble's carry (896 registers at the top).
* The configuration decoder's ``value`` register is behind a gate open only
  in its two read states, and the decoder's command fields and leave
  counters got a reset.

Each new enable includes the reset, and every data register reads 0 after
a minimum reset (``make check-reset``, widened to every register). Where a
register no longer loads in a cycle in which release 1.3 loaded it, an
assertion in the RTL compares it with an ungated copy whenever it is read,
in every bench run.

In the layout, the tile's clock tree is built from ``BUFx4``, ``BUFx6f`` and
``BUFx8`` with ``BUFx12f`` roots, where release 1.3's put a ``BUFx24`` at the
root of nearly every gated branch, and the loop registers' leaves are sized
to the mean clock arrival. The top buffers each spine net once per tile
column on M2 to M5, with about 4,500 repeaters where timing-driven
placement and repair had put about 16,000. A downsizing stage at both levels
takes cells outside the cones of the loop ports and the link inputs a drive
down before the final repair. The trials are in the run records *Release
1.4, layout trials for power*, *Router, release 1.4's top closed to its
floors* and *Tile, release 1.4 closed on its own netlist*.

Power
-----

The figures by class and unit come from ``make power-breakdown`` on the
final layouts of runs ``port_tile_22`` and ``router_31`` (the same final
DEFs, by sha256), against the same breakdown of release 1.3. It reads
4.841 mW for the tile and 15.961 mW for the top's own cells, 54.687 mW for
the router, within 0.3% of sign-off's figures.

==================================  ===========  ===========  ===========  ===========
Class, mW                           Tile 1.3     Tile 1.4     Top 1.3      Top 1.4
==================================  ===========  ===========  ===========  ===========
clock tree buffers and inverters    0.592        0.448        0.338        0.372
clock gates                         0.046        0.058        0.022        0.035
registers' clock pins               1.197        1.010        1.003        0.632
registers' other internal power     1.062        0.774        0.060        0.064
combinational cells                 0.702        0.626        6.453        3.090
net switching, clock nets           0.642        0.593        0.560        0.501
net switching, data nets            1.434        1.310        12.399       11.231
leakage                             0.022        0.021        0.047        0.036
total                               5.697        4.841        20.882       15.961
==================================  ===========  ===========  ===========  ===========

=======================================  =========  =========  ============
Unit, mW                                 1.3        1.4        Change
=======================================  =========  =========  ============
tile: output queue and column            1.570      1.560      -0.010
tile: clock tree                         1.294      1.114      -0.180
tile: input control                      0.946      0.908      -0.038
tile: spine register                     0.489      0.479      -0.010
tile: the four VC FIFOs                  1.118      0.623      -0.495
tile: route unit and table               0.264      0.141      -0.123
top: spine nets and repeaters            16.652     12.251     -4.401
top: allocators                          1.503      1.349      -0.154
top: port buffers                        1.038      1.069      +0.031
top: clock tree                          0.931      0.919      -0.012
top: configuration decoder and counters  0.689      0.312      -0.377
=======================================  =========  =========  ============

Each candidate against its estimate, for the router (the tile's units
eight times):

================================================  =========  ==========
Candidate                                         Estimate   Measured
================================================  =========  ==========
spine buffered once per tile column               -6.0 mW    -4.40 mW
tile clock tree                                   -2.4 mW    -1.44 mW
route fields behind a gate per entry, and the     -1.6 mW    -3.96 mW
per-channel write data (the FIFO units)
RC1 registers behind a gate, head fields held     -1.2 mW    -0.98 mW
split port counters and the gated ``value``       -0.39 mW   -0.38 mW
downsizing (allocators, by placement too)         -0.3 mW    -0.15 mW
================================================  =========  ==========

The spine saved less than the trial's estimate because its wires stay. The
repeaters' internal power fell by more than half, but 970 mm of wire still
switches with every new flit. The tile's tree saved less because the
release 1.4 tile has 25 more gates and its hold pads and loop balance took
buffers back. The FIFO units saved far more than estimated, since the
write data reached the D pins of all 3,072 entry registers on every flit,
and the per-channel copies cut that to a quarter.

By sign-off the tile takes 4.840 mW (run ``port_tile_22``, against 5.696
mW in run ``port_tile_19``) and the router 54.57 mW (run ``router_31``,
against 66.38 mW in run ``router_28``), of which 38.72 mW is the eight tiles
and 15.85 mW the top's own cells and wires. The goal of 59.7 mW at most is
met with 5.1 mW to spare. The workload run and every other FIGURE line are
release 1.3's (741,856 and 749,700 ppm, 7 cycles, 24,511 cycles), and ``make
trace-compare`` finds each port's trace on all 24 bench runs equal to
release 1.3's.

Figures
-------

=====================================  ==============  ==============
Figure                                 Release 1.3     Release 1.4
=====================================  ==============  ==============
tile setup at SS                       +5.8 ps         +5.7 ps
tile hold at FF                        +1.9 ps         +3.0 ps
top setup at SS                        +11.4 ps        +41.2 ps
top hold at FF                         +8.3 ps         +8.4 ps
flat setup at SS                       +44.0 ps        **+22.0 ps**
flat hold at FF                        +5.1 ps         **+3.8 ps**
clock insertion at SS, TT, FF          525.4, 397.7,   580.1, 433.0,
                                       324.4 ps        349.1 ps
clock skew at SS                       59.0 ps         98.5 ps
SLVT share, tile and top               3.74%, 10.09%   2.96%, 11.18%
power at the workload, tile            5.696 mW        4.840 mW
power at the workload, router          66.38 mW        54.57 mW
IR drop at 1.25 times, VDD / VSS       2.062% /        1.821% /
                                       2.091%          1.826%
tile cells after synthesis, placed     20,607, 26,885  20,900, 27,145
tile utilization with the spares       52.98%          52.70%
top cells after synthesis, placed      12,688, 33,970  12,670, 27,453
coverage, router lines and branches    99.7%, 99.5%    99.7%, 99.6%
mutants, tile                          28/30, 19/20    29/30, 19/20
mutants, router                        27/30, 19/20    27/30, 19/20
=====================================  ==============  ==============

The tile's worst setup path runs from ``xb_vc[3]`` to ``credits_q[1][4]``
and its worst hold at FF from ``cfg_cmd_ready`` to ``rx_credit[0]``. The
top's worst setup path runs between the credit levels of tiles 4 and 3,
and its worst hold ends on a port counter's scan input. The flat figures
in bold miss release 1.4's floors (section What is open). The clock's
insertion and skew pass the specification's 600 ps and 100 ps with 19.9 ps
and 1.5 ps to spare at SS. The router's mutants count the bench of the
gated registers (``tests/bench/gated_state_tb.sv``), which catches the two
mutants of the new enables that the locked bench leaves (19 of 20 control
mutants with it, 17 of 20 without). The survivors are release 1.3's, listed
in *Essexite-RTR plan*, section Known weaknesses.

Sign-off
--------

The tile passes sign-off (``SIGNOFF PASS``, 28 checks). The router ends
``SIGNOFF OPEN`` with only the throughput goal open, at 741,856 ppm against
780,000, so the design is not signed off. Each level's frozen check compares
with release 1.3's final layout of that level and keeps ports, pins, pin
order and outline, and both pass. Logic, netlist, placement and clock tree
are left out, since release 1.4 builds them anew, and ``equiv`` and ``rtl``
prove both levels against release 1.4's RTL. The lock check passes with the
locked testbench.

``make signoff`` ended with ``signoff: FAIL router-checks``. The flat check
misses release 1.4's floors, and the floorplan check's chain trace stopped
on chain 13, whose link from ``scan_start[13]`` to its tile passes 18
buffers where the trace followed 16. The scan shift through all 36 chains
passed in the same run. A later commit lets the trace follow 32 buffers,
and the floorplan check then passes on the same layouts (1,518 of 1,518
flops on the chains). The other own checks pass: the clock at three
corners, the SLVT share, the tile's floorplan, the IR drop of both rails,
the scan shift, the four-state reset of every register on the RTL and both
netlists, from unknown and from random values, and in the same run the
mask comparison of releases 1.2 and 1.3, the bump feed points and the
hand-off views.

Hand-off views
--------------

``make handoff`` writes the same 42 files as in release 1.3. Against release
1.3's hand-off they change as follows.

=====================================  ==========================================
View                                   Change
=====================================  ==========================================
tile and router GDS                    every layer, from the new placement,
                                       tree and routing, on the same outlines
LEFs, SDC templates, grid reports      none (the abstract and the grid are kept)
netlists and SPEF                      the new builds
Liberty of both levels                 new timing from the new builds
SDC by mode                            the reference register of the port
                                       budgets, picked near the new mean clock
                                       arrival
grid description                       the IR figures of release 1.4
IR maps                                the new power
=====================================  ==========================================

What is open
------------

* The flat check misses both of release 1.4's floors. Its setup at SS is
  +22.0 ps against +40 ps on the path from the route unit's RC1 registers,
  now behind their gate, to the VC allocation registers (``weight_q`` to
  ``va_pointer``) inside each tile. Behind the gate those registers are
  clocked about 57 ps after the free leaves. Clocking the gate from a level
  up gained 42 ps there but took the RC1 paths into those registers from
  +42.3 to +4.3 ps, because the IN register that launches them is also
  behind a gate, and the tile then missed its own floors (-4.2 ps of setup,
  -1.1 ps of hold at FF). Taking the RC1 gate out again left the tile's
  closure at -0.1 ps of setup. Neither went into the release. Flat hold at
  FF is +3.8 ps against +5.0 ps, on a FIFO entry's data register inside each
  tile. The tile's own sign-off holds its floors, since it times these
  paths with the tile alone.
* Throughput stays 741,856 ppm against 780,000 (the pending row).
* The tile's margins are thin, +0.7 ps of setup and +0.2 ps of hold over
  its floors. Builds that differed only in the balance stage's settings
  fell on either side of them (run record *Tile, release 1.4 closed on its
  own netlist*).
* The top's port groups hold no spare register. The nearest free leaf lies
  99 to 287 um from a port group, and a tap of their own cost about 0.25
  mW of clock power (run record *Router, release 1.4's top closed to its
  floors*).
* The clock skew at SS is 98.5 ps, 1.5 ps under the limit.

Every other weakness is listed in *Essexite-RTR plan*, section Known
weaknesses.
