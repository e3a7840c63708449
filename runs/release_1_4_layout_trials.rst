Release 1.4, layout trials for power
====================================

These trials measure the clock trees and repeaters of both levels before
release 1.4's netlists exist. Every trial lays out release 1.3's function:
the tile from release 1.3's tile netlist and the top from release 1.3's top
netlist against release 1.3's tile views. Floorplan, scan, power grid,
first placement and chain stitching come from the scripts of release 1.0
and are shared by every trial of a level. Figures are at 6 threads or fewer
in a build folder of the working copy, so they repeat only at the same
thread count.

The power figures are estimates by ``flow/release_1_4/common/power.tcl`` at
the typical corner, with the workload activity of
``flow/release_1_4/common/activity.tcl`` set the same way for every trial.
The clock runs at its own rate, and each gated branch follows its gate's
enable. Estimates behind the clock tree use the placement's wires, and
estimates of a routed trial use a global route of its database. They
compare trials with each other and are not sign-off's figure. On release
1.3's own final layouts they read 6.69 mW for the tile and 23.65 mW for the
top, 17% and 14% over sign-off's 5.70 and 20.81 mW (run ``router_28``).

Tile clock tree
---------------

Release 1.3's tree (``clock_tree_bounded 20``, buffers BUFx4 to BUFx24,
root BUFx24) put a BUFx24 at the root of almost every branch behind a clock
gate, 110 of them, and 122 BUFx12f in the inner levels. About 7,200 of the
8,108 registers (FIFO entries, output queue words and route table rows) sit
behind gates that open in 3% of cycles or less at the workload, so the
power goes into the levels above the gates, the leaves of the free
registers and those of the spine, input and payload registers, whose gates
open in 70% of cycles.

Each line is one tree built on the same placed tile, reported by the tree
builder (insertion and skew over the registers, gates left out) and
estimated on the placement before any repair. The clock power counts the
buffers and the 108 gates.

=================================================  =======  =============  ======  =========
Tree                                               Buffers  Insertion ps   Skew    Clock mW
=================================================  =======  =============  ======  =========
release 1.3: BUFx4 to BUFx24, root BUFx24          632      209.7-227.2    17.5    1.383
same, leaf slew 60 ps                              465      208.3-226.1    17.8    1.182
BUFx4, BUFx6f, BUFx8, root BUFx12f                 758      194.9-210.6    15.7    1.027
same, leaf slew 60 ps                              977      204.9-218.8    13.9    1.196
same, leaf slew 50 ps                              964      222.4-237.3    14.9    1.167
same, clusters of 30 within 25 um                  1088     203.9-217.9    14.0    1.084
same, leaves BUFx8                                 1096     216.9-230.0    13.0    1.388
same, skew bound 40 ps                             773      190.2-208.6    18.4    1.012
BUFx4, BUFx6f, BUFx8, root BUFx8                   777      212.8-227.1    14.3    1.121
BUFx4, BUFx6f, BUFx8, root BUFx6f                  977      219.7-233.1    13.5    1.161
BUFx4, BUFx6f, BUFx8, root BUFx4                   1059     264.2-274.5    10.3    1.371
BUFx4, BUFx6f, root BUFx8, leaf slew 60 ps         871      221.8-238.9    17.2    1.070
=================================================  =======  =============  ======  =========

The leaves aim at a slew of 37.8 ps at the registers, which the builder
takes from the libraries, and drive 11 to 20 registers each. A longer slew
aim, smaller clusters or stronger leaves gave more cells or no gain, since
the leaves are bound by slew with any of these buffers, and a weaker root
made the builder add levels. Release 1.4 keeps the skew bound of 20 ps,
which the top's budget for the tile clock pins counts on, and takes BUFx4,
BUFx6f and BUFx8 with BUFx12f roots. With the stage's repairs behind the
tree, the clock network (buffers and gates) reads 1.022 mW against 1.375
mW, 0.35 mW less in each tile and 2.8 mW over eight tiles, at 15 ps less
insertion.

Routed tile
-----------

The tile was then routed and finished with release 1.3's stages behind each
tree, once with release 1.4's downsizing stage between tree and routing.
Power is estimated on a global route of the routed database. Setup and hold
are those of the finished tile on the flow's extraction, at SS and FF.

====================================  =========  =========  ========  =======
Tile                                  Clock mW   Tile mW    Setup     Hold FF
====================================  =========  =========  ========  =======
release 1.3's tree                    1.383      6.580      -11.9     -0.7
release 1.4's tree                    1.028      6.195      -20.2     -1.5
release 1.4's tree, downsized         1.028      6.169      -19.9     -0.9
====================================  =========  =========  ========  =======

No trial meets the tile's floors. The stages of release 1.0 on release
1.3's tile netlist miss on the registered ``cfg_rdata`` and
``event_excess`` outputs, whose budget counts from the mean clock arrival,
and by up to 1.5 ps of hold at FF (``u_input.sa_pointer`` and
``u_input.draining_select_q``). These stages closed release 1.0's netlist
(+1.7 ps of setup and +2.3 ps of hold after the finishing stage in release
1.3's build), and release 1.3's tile took its function from release 1.1's
ECO on that layout, so they never closed this netlist. In both trees the
``cfg_rdata`` registers' leaf comes about 40 ps after the reference
register, which lies behind a gate (39.1 and 40.5 ps), and the rest of the
8 ps lies in the output path as repair left it. The tree is not the cause
of the miss, but release 1.4's routing stage needs a setup margin on these
outputs, or release 1.1's closure.

The tile's other buffers take little. Port buffers (1,641, BUFx2 on every
input and BUFx4 on every output) take 0.55 mW and repair's repeaters (about
1,700, mostly BUFx2 to BUFx4) 0.52 mW, nearly all of it the switching of
their wires, and hold buffers 0.04 to 0.07 mW. The downsizing stage took
1,061 cells outside the loop and link input cones a drive or more down and
saved 0.03 mW. The buffers that are many and large in the tile are those of
the clock tree.

Top clock tree
--------------

The top's tree is built by hand from the clock port to the tile clock pins:
a BUFx16f every 100 um of trunk, a BUFx24 root, BUFx16f branches and a
BUFx12f leaf for each column of two tiles, on M6 and M7 at twice the width
and spacing. The tile clock pins lie within 3 to 4 ps of each other at 293
to 297 ps of insertion behind the tree stage, which leaves about 300 ps
under the specification's 600 ps for the tile's own tree, which takes 195
to 211 ps in release 1.4. The builder's trees under the taps of the top's
registers take BUFx4 to BUFx12f with BUFx12f roots, and they were most of
the top's clock power (0.69 of 1.05 mW behind the tree). With BUFx4 to
BUFx8 and BUFx8 roots the builder made 252 buffers against 125, for 1.154
against 1.026 mW, so release 1.4 keeps the top's tree. Its only change is
the tap of the spare registers below.

Top repeaters
-------------

Release 1.3's top holds 17,796 repeaters, of which 11,745 buffer the
spine's broadcast nets, one from each tile's ``spine_out`` bit to the same
bit of the seven other tiles. By sign-off's instance power they take 16.3
of the top's 20.81 mW (5.6 internal, 10.6 switching). They do not come from
the placement stage's wire length limit alone: timing-driven global
placement and the chains' repair had put about 16,000 buffers on the spine
before ``repair_design -max_wire_length 80`` planned the other nets. Setup
repair then sized the design as a whole, 18,065 cells up at placement and
11,209 at global routing, under the layout tool's price of speed at the
top. After the tree, the spine's paths had 40 to 500 ps of slack, most over
100 ps.

Release 1.4's placement takes the spine's repeaters out and buffers each
spine net once per tile column: a repeater in the spine over its two tiles
drives their pins and the next column's repeater, so a broadcast passes at
most four repeaters and about 120 um of wire between two. The repeaters and
their nets are then kept as built.

======================================================  =========  =========  ======  ======  =========
Trial (top, from the same stitched database)            Repeaters  Top mW     Setup   Hold    Slew
======================================================  =========  =========  ======  ======  =========
release 1.3's scripts                                   18,554     27.02      +49.3   +33.4   1 pin
same, then cells downsized behind the tree              18,554     26.72      +46.1   +34.2
spine by column, BUFx4 and BUFx2, on any layer          5,722      19.10      -24.0   +1.8    1909 pins
spine by column, BUFx2 at the tiles' outputs, M2-M5     9,434      17.78      +17.4   +38.9   854 pins
spine by column, BUFx4 and BUFx2, M2-M5                 9,876      18.87      +3.5    +39.7   86 pins
spine by column, BUFx6f and BUFx2, M2-M5                11,323     19.72      +24.4   +36.8   47 pins
same, bands by driving tile, repeater at the mux        11,199     19.89      +38.5   +35.9   2 pins
======================================================  =========  =========  ======  ======  =========

Repeaters count every buffer of repair and of the spine. Power is that of
the top's own cells and wires at global routing. Setup and hold are the
routing stage's last figures at SS on the flow's extraction, and slew
counts the pins over the libraries' limit there.

Left on any layer, the spine's 120 um segments went up to M6 and M7 (M6
from 196 to 240 mm, M7 from 96 to 171 mm, with the same 995 mm of wire),
where the clock's H-tree and the allocator loop and credit nets run. The
tile clock pins then arrived 130 ps later at global routing, and the loop
and credit nets missed. Kept on M2 to M5, the spine left them their layers.
Without a repeater at the driving tile's own column, each tile output drove
about 50 fF and 854 pins passed the slew limit. With BUFx4 in the rows the
paths from an end column to the far one missed the top's floor by up to 6.5
ps, and BUFx6f met it. The pins over the slew limit that remained all lay
on the 132 nets that the configuration decoder's response multiplexer
drives, whose OAI22x1 stood 150 um from the repeater that it drove. With a
repeater beside the multiplexer, and each driving tile's repeaters in a
band of one eighth of the spine's height, two pins remain over the limit by
up to 6%, both on multiplexer nets whose home repeater stood at the
multiplexer, with 181 um of wire to tile 0's pin. Release 1.4's placement
therefore puts the home repeater, a BUFx8, at its column and a second one
halfway to the multiplexer.

Against release 1.3's scripts the top's own power falls from 27.02 to 19.89
mW in this estimate (7.1 mW, 26%), the repeaters' internal power from 8.0
to 2.7 mW and their switching from 14.2 to 12.8 mW. The wire hardly changes
(970 against 995 mm), so most of the switching stays, but M6 and M7 carry
110 and 34 mm of it against 196 and 96 mm.

The downsizing stage alone took 11,009 cells outside the loop and link
input cones a drive or more down (about 1.2 mW at the placement), but the
repair at global routing sized 16,593 cells again and 0.3 mW of it was
left.


Release 1.4's stages end to end
-------------------------------

Both levels were then built with release 1.4's scripts of
``flow/release_1_4``, the tile from its netlist and the top from the
stitched database that every top trial shares. The tile repeats exactly at
3 threads from its netlist.

=========================  ========  ========  ==========  ===========  ===========
Level                      Before    After     Clock mW    Setup (SS)   Hold (FF)
=========================  ========  ========  ==========  ===========  ===========
tile, finished             6.580     6.156     1.026       -1.4         -0.9
top, hold ECO              27.02     20.14     1.327       +16.1        -1.2
=========================  ========  ========  ==========  ===========  ===========

Power is the estimate on a global route of the routed database, before the
spares and fill, against release 1.3's scripts on the same netlist. The
tile's clock tree and output registers are release 1.4's, its downsizing
stage took 1,061 cells down, and its spares stage placed the 12 groups with
the LVT XOR (utilization 51.8%). The tile has 703 SLVT cells of 26,265
(2.68%).

The top's power falls by 6.9 mW, 25%, with its spare registers' tap
included. Setup is the hold ECO's last figure on the flow's extraction,
with the routing stage at +16.1 ps of setup and +41.4 ps of hold at SS. Two
home repeaters of the spine, each a BUFx8 with 322 um of wire to its two
neighbours and its tile, leave two pins over the slew limit by 6% and 0.6%.
The top has 11.2% SLVT cells.

The tile misses its floors of +5.0 ps of setup and +2.8 ps of hold at FF.
Behind the tree, 15 registers of the configuration and event outputs took
LVT, which moved the finished tile's worst setup from -19.7 ps to the
allocator loop, ``u_input.sa_pointer`` at -1.4 ps. Hold at FF misses on the
same register's loop path from ``sa_gnt``, by 0.9 ps. The spares stage's
hold tuning, by drive alone, ends 0.5 ps better than none (-1.5 ps). The
tile still needs the loop closure that release 1.1's ECO gave release 1.3.

The top's hold ECO (``flow/router/eco.tcl``) fails on every rebuild here,
release 1.3's own scripts included. It inserts a hold buffer on each
``tx_ready`` end, which had about +49 ps of setup, and those ends then miss
setup by 54 to 69 ps. Release 1.4's copy
(``flow/release_1_4/router/eco.tcl``) also swaps the port buffers that
repair left as BUFx3, swaps back a hold buffer whose end falls under the
routing stage's setup margin (the ``tx_credit`` ends lost about 120 ps to
HB2xp67), and takes back an inserted buffer that the legaliser placed more
than 5 um from its driver (5 of 10 in the end-to-end build). Setup then
holds (+16.1 ps), but the ``tx_ready`` ends keep -1.2 ps of hold at FF,
under the top's floor of +8.0 ps.

The spare port groups of the top now hold a register at position 00. The
clock tree stage makes the groups, fixed in place, before the tree, and
their registers get a tap of their own (19 buffers and 1,862 um of clock
wire to the edge strips, insertion 181.9 to 183.3 ps, 131 ps of slew at the
registers). That costs about 0.27 mW of clock power, 1.331 against 1.061 mW
on the same placement without them. Without fixing the groups in place,
repair behind the tree split a group's tie and moved its register 84 um
away.
