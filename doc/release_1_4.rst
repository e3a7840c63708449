Essexite-RTR release 1.4
========================

Release 1.4 is the router of commit ``0271701``. It takes the router's power
at the link-rate workload from release 1.3's 66.38 mW to 54.57 mW by
sign-off's power check, 17.8% less, with the function unchanged in every
cycle and the abstract of both levels kept. It is a new base-layer build of
both levels on release 1.3's floorplans. It was built from a clean clone of
that commit into an empty build folder with one command::

    make signoff SIGNOFF_FLAGS=--record HANDOFF_RUN_port_tile=port_tile_29 HANDOFF_RUN_router=router_35

That run rebuilt releases 1.0 to 1.3 from ``rtl_1_0/``, the patches in
``eco/`` and the earlier releases' scripts, checked release 1.3 against the
sums of run ``router_28`` (26 files equal: netlists, final DEFs and tile
views), synthesized release 1.4 from ``rtl/``, laid out both levels with the
stages of ``flow/release_1_4/``, ran sign-off on the tile and then on the
router, the project's own checks and the hand-off views. Its sign-off runs
are ``port_tile_29`` and ``router_35``. Nothing was run by hand in its build
folder until the run had ended. Later commits change documents, run records,
pictures and the run table, and add trial stages that no release reads
(``make port_tile_link_pads-finish``, run ``port_tile_31``; the clock tree
trials of run ``port_tile_33``).

A first build of release 1.4, commit ``8bb8cd6`` (runs ``port_tile_22`` and
``router_31``), missed both floors of the flat check inside each tile. The
release adds a stage for the paths inside the tile (section Paths inside
the tile), which takes the flat setup from +22.0 ps to +51.2 ps and
leaves every other layout as the first build had it. The flat hold floor is
still missed (section What is open). Between the two builds the floorplan
check's chain trace was raised from 16 to 32 buffers, since it had stopped
on an 18-buffer scan link of the first build.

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

Paths inside the tile
---------------------

The flat check of the first build put every path under its setup floor
between the route unit's RC1 registers ``weight_q``, which release 1.4 put
behind a gate and clocks about 70 ps after the VC allocation registers, and
those registers (``va_pointer``, ``out_port_q``, ``out_vc_q``,
``va_request_q``). Moving RC1's clock could not give both sides 40 ps,
since RC1's own input paths had +57.1 ps flat. Every path under its hold
floor was a scan chain link, a register's ``QN`` straight into the next
register's ``SI``.

The tile's stage ``inside`` (``flow/release_1_4/port_tile/inside.tcl``)
runs on the routed tile with its spares, ahead of the fill. It repairs the
paths between the tile's own registers and clock gates to 38 ps in the
flow's extraction, which read the worst of them 10.9 ps under flat timing,
with the port paths left out of that call and the loop's inputs and cells
held. It may only take cells to SLVT in their own footprint: 14 cells
changed, the fill stage then gave four fill cells beside them the same
threshold, no cell or wire moved, and no clock pin changed. This is setup
repair toward the fastest threshold, not the swap back to a slower
threshold that release 1.4 leaves out.

In the trials, every change that added cells to the tile also moved the
tile's port budgets. Sign-off counts them from the register whose clock
arrival lies nearest the mean, and registers within 0.005 ps of the mean
differ by up to 3 ps in their late arrival at SS. Trials that padded the
chain links and routed the pads, even with every other net held, moved that
register, and the tile's loop paths, unchanged, then read up to 1.3 ps less
setup and 1.2 ps less hold, under the tile's floors. The run record *Tile,
release 1.4's paths inside it against the flat floors* gives the trials.

The top is synthesized and laid out against the views of the tile before
this stage, which are the first build's views byte for byte, and signed
off against the final tile's views. These differ in the minimum period
(989.0 ps to 961.1 ps at SS) and by 0.01 ps at most on any arc. The top's
layout is the first build's byte for byte.

Power
-----

The figures by class and unit come from ``make power-breakdown`` on the
final layouts of the first build's runs ``port_tile_22`` and ``router_31``,
against the same breakdown of release 1.3. The release's top is that
build's byte for byte, and its tile differs by the 14 threshold swaps of
section Paths inside the tile, which sign-off reads as 0.0002 mW more a
tile. It reads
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

By sign-off the tile takes 4.840 mW (run ``port_tile_29``, against 5.696
mW in run ``port_tile_19``) and the router 54.57 mW (run ``router_35``,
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
flat setup at SS                       +44.0 ps        +51.2 ps
flat hold at FF                        +5.1 ps         **+3.8 ps**
clock insertion at SS, TT, FF          525.4, 397.7,   580.1, 433.0,
                                       324.4 ps        349.1 ps
clock skew at SS                       59.0 ps         98.5 ps
SLVT share, tile and top               3.74%, 10.09%   3.01%, 11.18%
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
and its worst hold ends on a port counter's scan input. The worst flat
setup path runs from ``weight_q`` to the VC allocation registers inside a
tile, and the worst flat hold, in bold, misses release 1.4's floor on a scan
chain link inside each tile (section What is open). Every figure but the
flat setup and the tile's SLVT share is the first build's. The clock's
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

``make signoff`` ended with ``signoff: FAIL router-checks`` after 74
minutes: the flat check passes its setup floor (+51.2 ps at SS against 40)
and misses its hold floor (+3.8 ps at FF against 5.0) in both modes. Every
other own check passes: the clock at three corners, the SLVT share, both
floorplans (8,108 of 8,108 tile flops and 1,518 of 1,518 top flops on the
chains), the IR drop of both rails,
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
Liberty of both levels                 new timing from the new builds; the
                                       tile's paths inside it give a minimum
                                       period of 961.1 ps at SS
SDC by mode                            the reference register of the port
                                       budgets, picked near the new mean clock
                                       arrival
grid description                       the IR figures of release 1.4
IR maps                                the new power
=====================================  ==========================================

What is open
------------

* The flat check misses release 1.4's hold floor: +3.8 ps at FF against
  +5.0 ps, on scan chain links inside each tile, a FIFO entry register's
  ``QN`` straight into the next register's ``SI`` (for example
  ``u_tile1/u_input.g_vc[2].g_entry[1].data_q[55]`` to ``g_entry[2].data_q[57]``).
  These links pass the tile's own floor of 2.8 ps. Delay cells on them
  (228 and 229 pads in runs ``port_tile_26`` and ``port_tile_27``) move
  sign-off's reference register for the tile's port budgets, and the
  tile's loop paths, unchanged, then fell under the tile's floors (+4.4 and
  +4.6 ps of setup, +2.3 and +1.8 ps of hold at FF). After the release,
  the trial ``port_tile_31`` padded the links on the release's own tile
  with every other net's wires unchanged and met the flat floor (+5.1 ps),
  but sign-off's extraction still changed 321 of the tile's 1,130 clock
  nets by coupling, took other reference registers, and read the tile at
  +4.3 ps of setup and +1.8 ps of hold at FF. The loop ends leave too
  little room between setup and hold to pass the tile's floors under every
  register that sign-off may take (run record *Tile, chain-link pads
  against the reference registers of its budgets*). No cure that leaves
  the tile's wires as they are was found: the launching registers are RVT
  already, and capturing registers in LVT, whose ``SI`` needs less hold,
  launch their own links 6 to 7 ps sooner. Trial ``port_tile_33`` built
  the tile anew with a clock tree of larger buffers, whose registers near
  the mean spread half as far, and with the chain links padded: the loop
  stage then left the tile at +0.3 ps of hold at FF, and its links reached
  +4.9 ps in the tile alone. Under the 60 registers nearest the mean that
  sign-off may take, release 1.4's own tile passes its setup floor under 23
  and its hold floor under 20, so a tile built anew with these loop
  margins passes both about once in eight builds (run record *Tile, clock
  trees against the loop ends' windows*). The first build's flat setup miss is cured (section Paths inside
  the tile). Before it, clocking the RC1 gate from a level up had taken the
  tile under its floors (-4.2 ps of setup, -1.1 ps of hold at FF), and
  taking the gate out left it at -0.1 ps of setup.
* Throughput stays 741,856 ppm against 780,000 (the pending row).
* The tile's margins are thin, +0.7 ps of setup and +0.2 ps of hold over
  its floors. Builds that differed only in the balance stage's settings
  fell on either side of them (run record *Tile, release 1.4 closed on its
  own netlist*), and any change that moves a wire in the tile can move
  sign-off's reference register and the budgets: by up to 1.5 ps in the
  trials, and by up to 4.8 ps of late arrival at SS among the 200
  registers nearest the mean (run records *Tile, release 1.4's paths
  inside it against the flat floors* and *Tile, chain-link pads against
  the reference registers of its budgets*).
* The top's port groups hold no spare register. The nearest free leaf lies
  99 to 287 um from a port group, and a tap of their own cost about 0.25
  mW of clock power (run record *Router, release 1.4's top closed to its
  floors*).
* The clock skew at SS is 98.5 ps, 1.5 ps under the limit.

Every other weakness is listed in *Essexite-RTR plan*, section Known
weaknesses.
