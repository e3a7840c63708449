Essexite-RTR plan
=================

Essexite-RTR is the eight-port fabric router of the training accelerator's
I/O die. It is built in ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V,
100 C) as eight identical hardened port tiles (``port_tile``, instances
``u_tile0`` to ``u_tile7``, tile k serving port k) under one top
(``router``). Port 0 is the host port and ports 1 to 7 are fabric ports.
Each tile holds one port's input unit, route unit and output unit. The top
holds the VC and switch allocators, the configuration decoder, the per-port
counters and the spine, which carries every input's flit to the seven other
tiles. What you see at the router's pins is specified in *Essexite-RTR
interface*, and this plan describes how the router is built to meet it.

Pipeline
--------

A flit passes seven stages, and each stage ends at a register edge. Edge En
is the rising edge that ends cycle n-1, counting from a flit on the ``rx``
pins in cycle 0.

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - Stage
     - Edge
     - Registered at the edge
   * - IN
     - E1
     - Link input register, from the ``rx`` pins while ``rx_ready`` is 1.
   * - RC1
     - E2
     - FIFO entry (data, head, tail). For a head, the table row of ``dest``,
       the flow-label hash ``x``, the hop count, the type and the arrival VC.
   * - RC2
     - E3
     - Route (output port, output VC, drop, configuration), written into the
       head's own FIFO entry.
   * - VA
     - E4
     - Output VC now owned by the input VC. The request (``va_req``) leaves
       the tile registers in cycle 3 and the grant returns in the same cycle.
   * - SA
     - E5
     - The tile's pick of one VC, as its switch request (``sa_req``,
       ``sa_port``, ``sa_vc``, ``sa_tail``).
   * - ST1
     - E6
     - In the input tile, the FIFO front into the spine register, the freed
       entry into the credit return register and the next pick. In the
       output tile, the column select and the credit counter. In the top,
       the output VC is freed by a granted tail.
   * - ST2
     - E7
     - Output register (``tx`` pins), through the 7:1 column of ``spine_in``.

An uncontended head flit on the ``rx`` pins in cycle 0 leaves on the ``tx``
pins in cycle 7, which is the latency limit, so no stage can be added. A
body flit of a packet that already owns its output VC skips RC2 and VA. It is
written into the FIFO at E2, its pick is registered at E3 and granted in
cycle 3, and it reaches the ``tx`` pins in cycle 5, so body latency is 5
cycles.

The route is stored with each head's FIFO entry rather than in one register
per VC, because later packets on a VC are routed while earlier ones still
wait. The switch allocator is separable and input-first. The tile picks one
of its VCs that owns an output VC, has a flit and sees a credit, and
registers that pick as its request. The top runs one round-robin arbiter per
output and sends the grant back within the cycle. The grant is used at the
next edge in the input tile, to read the FIFO and form the next pick, and in
the output tile, to load the column select and take the credit. This path,
from tile registers through the top into the registers of the same or
another tile, is the allocator loop, and it must close in one cycle.
Round-robin pointers move only on a grant. A VC with one credit left, or one
flit left, whose request is being granted is not picked again for the next
edge, so the pick depends on the grant.

Credit loop
~~~~~~~~~~~

The credit loop runs from the cycle in which a sender's switch allocation
takes a credit to the first cycle in which the returned credit can win
allocation again. On a link of zero length it is 8 cycles.

======  ==============================================  ==============================
Cycle   Sender                                          Receiver
======  ==============================================  ==============================
0       grant takes the credit
1       flit in the spine register
2       flit on ``tx``                                  flit on ``rx``
3                                                       link input register
4                                                       FIFO entry, pick
5                                                       grant, entry freed
6       pulse on ``tx_credit``                          pulse on ``rx_credit``
7       counter raised, credit seen by the pick
8       grant with the returned credit
======  ==============================================  ==============================

One VC therefore carries at most ``DEPTH``/8 flits a cycle, which is 0.75 at
``DEPTH`` 6. The workload spreads its packets over the four VCs, so a port
still reaches its rate. Each cycle of delay that a link adds in either
direction lengthens the loop by one cycle.

Partitions
----------

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Module
     - Level
     - Contents
   * - ``port_tile``
     - tile
     - One port, hardened once and placed eight times.
   * - ``input_unit``
     - tile
     - Link input register, four VC FIFOs in flops with the route of each
       head, VC state, the VC pick, the spine register, credit return and
       the configuration command (used in tile 0 only).
   * - ``route_unit``
     - tile
     - 64 x 28 route table, flow-label hash, legality and weighted pick.
   * - ``output_unit``
     - tile
     - Column select, 7:1 column, output register and the four credit
       counters of the ``tx`` link.
   * - ``vc_allocator``
     - top
     - One round-robin arbiter per output VC (8 ports x 4 VCs) over the
       eight tiles and, for output 0, the configuration response.
   * - ``switch_allocator``
     - top
     - One round-robin arbiter per output over the requesting tiles and,
       for output 0, the response.
   * - ``config_decoder``
     - top
     - Command decode, table writes to all tiles, table and counter reads,
       and the single-flit response.
   * - ``port_counters``
     - top
     - Four 32-bit counters per port.
   * - ``spine``
     - top
     - Broadcast of the eight spine words, the credit levels and the 2:1
       multiplexer that puts the response on tile 0's slot from tile 1.
   * - ``clock_gate``
     - both
     - Wrapper of the kit's integrated clock gate (``ICGx1``).

Tile ports
~~~~~~~~~~

The tile keeps the link names of the router's ports, one port wide. Every
tile output to the top comes from a tile register, through at most one AND
gate with another register's output. The top's answers (``va_gnt``,
``sa_gnt``, ``xb_*`` and ``cfg_cmd_ready``) are formed within the cycle from
top registers and tile outputs, and tile registers take them at the next
edge.

.. list-table::
   :header-rows: 1
   :widths: 16 30 6 8 40

   * - Group
     - Ports
     - Dir
     - Width
     - Use
   * - Clock and reset
     - ``clk``
     - in
     - 1
     - core clock
   * -
     - ``rst_n``
     - in
     - 1
     - reset from the top's first reset register
   * -
     - ``tile_id``
     - in
     - 3
     - port number, tied off by the top
   * - Link in
     - ``rx_valid``, ``rx_head``, ``rx_tail``, ``rx_vc``, ``rx_data``
     - in
     - 1, 1, 1, 2, 128
     - as at the router's pins, for this port
   * -
     - ``rx_credit``, ``rx_ready``
     - out
     - 4, 1
     -
   * - Link out
     - ``tx_valid``, ``tx_head``, ``tx_tail``, ``tx_vc``, ``tx_data``
     - out
     - 1, 1, 1, 2, 128
     - as at the router's pins, for this port
   * -
     - ``tx_credit``, ``tx_ready``
     - in
     - 4, 1
     -
   * - Spine
     - ``spine_out``
     - out
     - 132
     - this input's word {output VC, tail, head, data} from the spine
       register
   * -
     - ``spine_in``
     - in
     - 7 x 132
     - the other tiles' words. Slot j of tile k carries tile j for j < k
       and tile j+1 otherwise.
   * - VC allocation
     - ``va_req``, ``va_port``, ``va_vc``
     - out
     - 1, 3, 2
     - request for one output VC
   * -
     - ``va_release``, ``va_release_port``, ``va_release_vc``
     - out
     - 1, 3, 2
     - frees an output VC held by a flushed input
   * -
     - ``va_gnt``
     - in
     - 1
     - grant of the request
   * - Switch allocation
     - ``sa_req``, ``sa_port``, ``sa_vc``, ``sa_tail``
     - out
     - 1, 3, 2, 1
     - the registered pick
   * -
     - ``sa_gnt``
     - in
     - 1
     - grant of the pick
   * - Column and credits
     - ``xb_valid``, ``xb_sel``, ``xb_vc``
     - in
     - 1, 3, 2
     - column select and output VC for this tile's output
   * -
     - ``credit_one``, ``credit_two``
     - out
     - 4, 4
     - this output's credit counters at 1 or more, and at 2 or more
   * -
     - ``credit_one_in``, ``credit_two_in``
     - in
     - 32, 32
     - the same levels of all eight outputs
   * - Configuration
     - ``cfg_cmd_valid``, ``cfg_cmd_vc``, ``cfg_cmd_data``
     - out
     - 1, 2, 96
     - configuration head at a FIFO front (tile 0)
   * -
     - ``cfg_cmd_ready``
     - in
     - 1
     - command taken
   * -
     - ``cfg_wr``, ``cfg_index``, ``cfg_wdata``
     - in
     - 1, 6, 28
     - table write, the same in all tiles
   * -
     - ``cfg_rdata``
     - out
     - 28
     - table row at ``cfg_index``, registered
   * - Counter events
     - ``event_rx_flit``, ``event_tx_flit``, ``event_drop``
     - out
     - 1 each
     - one-cycle pulses
   * -
     - ``event_error``
     - out
     - 2
     - bit 0 a link error on ``rx``, bit 1 an excess credit on ``tx``
   * - Scan
     - ``scan_en``
     - in
     - 1
     - shift enable and clock gate test enable
   * -
     - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - chains 4k to 4k+3 of tile k

The link groups hold 276 pins and go on the outer long edge. The other
1,337 pins go on the inner long edge.

Floorplan
---------

Tile
~~~~

The tile is a 3:2 rectangle, long edge horizontal, sized so that its cells
and taps fill 52% of the core on the final layout. Its area follows from its
registers, which are scan flops of 0.3645 um2 each at full scan. The
register count below is planned from the pipeline at ``DEPTH`` 6.

======================================================  ===========  =====
Registers                                               Unit         Bits
======================================================  ===========  =====
link input register                                     input_unit   133
FIFO entries, 4 VCs x 6 entries x 130                   input_unit   3,120
route stored with each entry, 24 x 7                    input_unit   168
FIFO pointers, open packet, owned output VC, 4 x 16     input_unit   64
spine register                                          input_unit   132
switch and VC requests                                  input_unit   19
credit return, ready, events, configuration command     input_unit   109
RC1 stage                                               route_unit   46
route table, 64 x 28                                    route_unit   1,792
table read-back                                         route_unit   28
column select                                           output_unit  6
output register                                         output_unit  133
credit counters, credit levels, link state              output_unit  21
reset stage                                             port_tile    1
total                                                                5,772
======================================================  ===========  =====

The registers take 5,772 x 0.3645 = 2,100 um2. The logic (FIFO read
multiplexers, table read, the 7:1 column, the pick and the legality check)
is about 9,000 cells at an average near 0.07 um2, or 650 um2, and the 89
clock gates add 23 um2, so the tile holds about 2,800 um2 of cells after the
scan swap. The clock tree and timing repair are taken to add 10%, which is
corrected from the routed tile, so the core needs
2,800 x 1.10 / 0.52 = 5,900 um2 and about 6,000 um2 with the taps. A 3:2
rectangle of that area is sqrt(1.5 x 6,000) = 95 um wide and 63 um high.
The floorplan script does the same sum on the synthesized netlist and
rounds the height to whole rows of 0.27 um, with margins of 1.08 um at the
sides and 1.35 um at the long edges. The tile grows with the RTL. The latest
tile views at ``DEPTH`` 6 give a core of 98.28 x 64.26 um (6,315 um2) and a
tile of 100.44 x 66.96 um, and the sizes below that depend on the tile are
derived from these. The routed tile of run ``port_tile_07`` holds
3,263 um2 of cells at 52% utilization.

The datapath is bit-sliced into 132 bands, one for each bit of the spine
word (128 data bits, head, tail and the two VC bits). The pins of one bit of
``rx`` and ``tx`` on the outer edge, and of ``spine_out`` and the seven
``spine_in`` slots on the inner edge, share one band. Each bit's FIFO
entries, read multiplexer, spine register, column and output register then
lie on a straight line between the two edges. Band 0 is at the west end,
beside the route table and the header bits. A 20 um gap at the middle of
each long edge holds the control pins, so a band is
(100.44 - 2 - 20) / 132 = 0.59 um wide. That holds 8 M3 and 6 M5 pin sites
at every other track for the band's eight inner-edge pins.

The link pins are on the outer long edge (south in the tile's own
orientation) and the spine pins on the inner long edge (north). The
allocator, credit, configuration, event, scan and reset pins are in the
inner edge's middle gap, with ``clk`` at its centre, and the link control
pins are in the outer edge's gap. Pins are on M3 and M5. Tile signals are
routed on M2 to M6 and the tile's clock on M4 to M6.

Top
~~~

Tiles 0 to 3 are placed west to east in the south row in orientation R0, and
tiles 4 to 7 west to east in the north row in orientation MX, so every inner
edge faces the spine and each band lies at the same x in all eight tiles.
The top's own logic (allocators, configuration decoder, port counters, spine
multiplexer, reset stages and port buffers) is placed in the spine, in the
strips along the north and south die edges and in the west margin. The
floorplan script reads the tile's outline and pins from its abstract, so a
new tile changes the die without an edit.

=====================  ==========  ==============================================
Item                   um          Reason
=====================  ==========  ==============================================
south and north strip  5.40        port buffers, 20 rows
tile rows              66.96 each  from the tile's abstract
spine                  64.80       busiest cut, 240 rows
west margin            16.20       clock trunk and west pin buffers, wide enough
                                   that rows of at least 14 um, the shortest
                                   that get taps, stay beside the tiles at
                                   every height
channel                2.16        40 sites, free of rows
east margin            5.40        edge clearance
core margin            0.54        two rows inside the die
=====================  ==========  ==============================================

The die's width is the west margin, three tile pitches (tile and channel,
102.60 um), one tile and the east margin, 429.84 um, widened to 430.27 um
for the bump grid (see Power grid). Its height is the two strips, the two
tile rows and the spine, 209.52 um.

No signal crosses between two tiles of a row, because a tile has pins on its
long edges only. The channel only keeps the tiles' obstructions apart, so
that the router has clearance at each tile corner, and it is far under the
12 um limit. Rows are cut 0.54 um from each tile and pieces under 14 um are
removed, so no cell lands in a channel.

Each tile has 276 link pins on its outer edge. Every link port of the top is
placed on the die edge exactly over its tile pin, on the pin's layer, and
its buffer is kept in the strip between them. A ``BUFx2`` (0.087 um2) with
room for three hold buffers a port takes about 100 um2 of the 500 um2 of
strip in front of a tile. ``clk`` is on M7 on the south edge, 7.56 um from
the southwest corner. ``rst_n``, ``scan_en`` and the scan chains' pins are
spread over the west edge on M4, beside the spine.

The spine runs east to west between the rows. Its busiest cut is at the die
centre, between tiles 1 and 2 and between tiles 5 and 6.

=====================================================================  =====
Wires across the cut                                                   Count
=====================================================================  =====
spine words, four tiles each way, 8 x 132                              1,056
configuration response to tile 0                                       132
allocator, column, read-back and event wires of four tiles, 4 x 60     240
credit levels of all outputs                                           64
table write (``cfg_wr``, ``cfg_index``, ``cfg_wdata``)                 35
configuration command of tile 0                                        100
total                                                                  1,627
=====================================================================  =====

=======================  =============  ====================================
Layer                    Tracks per um  Usable
=======================  =============  ====================================
M4 (pitch 0.048 um)      20.8           70% after vias, 14.6
M6 (pitch 0.064 um)      15.6           70% after 7% for straps and vias, 10.2
=======================  =============  ====================================

M2 is left to pin access, and M8 and M9 carry only the supplies. The cut
needs 1,627 / 24.8 = 66 um by this count, which is within the accuracy of
the 70% estimate, so the spine starts at 64.8 um (240 rows) and is resized
from the congestion report of the top's global routing.

The cells of ``u_vc_allocator``, ``u_switch_allocator`` and
``u_config_decoder`` are fenced in an exclusive region at the die centre, in
the middle of the spine's height, sized for 55% density and clear of the
main run of spine words. The port counters stay outside it, since their
paths are not part of the allocator loop. Each tile's allocator pins lie in
the middle of its inner edge, about 32 um from the fence centre across the
spine and up to about 155 um along it. At 0.55 ps/um, 190 um is what the
loop's 100 ps each way allows, so the floorplan script stops if any tile's
allocator pins are farther from the fence centre. Each um of tile width
adds about 1.5 um to that distance. Top signals are routed on M2 to M7, and
M8 and M9 carry power only.

The fence holds 379 cells (111 um2) in 14.04 x 14.31 um. On tile views of
98.82 x 65.88 um the farthest tile allocator pin was 186.4 um from its
centre, and with the latest tile of 100.44 x 66.96 um it is 188.0 um (the
floorplan of run ``router_04``). The tile can therefore grow by about 1 um
in width before the fence must move off the centre or the spine must
narrow.

Timing budgets
--------------

Every path is timed at the slow corner (SS, 0.63 V, 100 C) and the fast
corner, with 30 ps setup uncertainty, 8 ps hold uncertainty and 5% OCV on
cells and nets, and the budgets below are at SS. Flops are LVT, and SLVT
cells are used only where a path needs them, at most 32% of the cells at
each level. Repeated wire on M6 and M7 is planned at 0.55 ps/um. OCV is
counted on the data path and on about 600 ps of unshared clock. That is
about 300 ps from the clock's root at the die centre to a register (100 ps
of H-tree and about 200 ps in the tile, from the first run of the top), once
for the launching and once for the capturing register.

Allocator loop
~~~~~~~~~~~~~~

=============================================  ====  =====
Part of the loop                               ps    Level
=============================================  ====  =====
clock to output and path to the tile pin       150   tile
wire to the allocators, up to 190 um           100   top
allocator, about ten gate levels               330   top
wire back                                      100   top
input path with the next pick, and setup       145   tile
setup uncertainty                              30    both
OCV, 5% of 825 ps of data and 600 ps of clock  70    both
skew between tile clock pins                   30    top
total                                          955
spare, kept by the top                         45
=============================================  ====  =====

The loop depends on the VC pick being in the tile, on an allocator of about
ten gate levels and on repeaters on M6 and M7. The tile's output share is
150 ps because the routed tile needs that much: 81 ps of clock to output of
an ``SDFHx1`` at SS, 35 ps for the buffer that sign-off asks for at every
switching pin, and up to 32 ps of the registers' spread around the mean
clock arrival that the budgets count from. The input share is 80 ps of
logic and 25 ps of setup, with 40 ps added because the next pick is formed
from the grant.

Spine (ST2)
~~~~~~~~~~~

A word crosses from tile 0 to tile 7 in the worst case, three tile pitches
(307.8 um) along the spine and 64.8 um across it, 373 um in all. The budget
allows 450 um, which covers 21% of detour around the fence.

=============================================  ====
Part of the path                               ps
=============================================  ====
clock to output and path to the pin            150
spine wire, 450 um                             250
7:1 column and its select                      110
setup                                          25
setup uncertainty                              30
OCV, 5% of 510 ps of data and 600 ps of clock  55
skew between tile clock pins                   30
total                                          650
=============================================  ====

ST2 leaves 350 ps.

Tile port budgets
~~~~~~~~~~~~~~~~~

Port delays count from the mean clock arrival at the registers, at both
levels, so the two levels add up without a clock latency term. The router's
link ports have 450 ps outside the die. The top adds its port buffer (25 ps)
and the short wire from the strip to the tile pin (15 ps), so the tile's
link ports carry 490 ps and the tile keeps 480 ps after uncertainty.

The tile's outputs keep the loop's 150 ps, so their output delay is
1000 - 30 - 150 = 820 ps. The grants keep 145 ps, so their input delay is
1000 - 30 - 145 = 825 ps. ``spine_in`` and the other inputs that leave a
register in the top or in another tile and cross at most the spine's length
get 500 ps. That leaves the tile 470 ps for the column and setup (135 ps
needed). On the top's side the 500 ps hold the launching tile's 150 ps, the
spine wire's 250 ps and the skew and OCV of ST2, with 15 ps to spare.

.. list-table::
   :header-rows: 1
   :widths: 58 14 14 14

   * - Tile pins
     - Input (ps)
     - Output (ps)
     - Tile's share (ps)
   * - ``rx_*``, ``tx_*``, and ``scan_en``, ``scan_in`` and ``scan_out``,
       which run from and to the router's own ports
     - 490
     - 490
     - 480
   * - ``va_gnt``, ``sa_gnt``, ``xb_*``, ``cfg_cmd_ready``
     - 825
     -
     - 145
   * - ``spine_in``, ``credit_one_in``, ``credit_two_in``, ``cfg_wr``,
       ``cfg_index``, ``cfg_wdata``, ``tile_id``, ``rst_n``
     - 500
     -
     - 470
   * - every other output (``va_*``, ``sa_*``, ``spine_out``,
       ``credit_one``, ``credit_two``, ``cfg_cmd_*``, ``cfg_rdata``,
       ``event_*``)
     -
     - 820
     - 150

Every input is driven by a ``BUFx4`` cell and every output carries 5 fF, as
at the router's pins. The hold side of every budget is 0 ps.

The VC allocator is built for the loop, which it can be because each tile
asks for one output VC. A tile's grant is formed by comparing its request
with every other tile's (5 bits) and by looking up, with its own request,
whether that output VC is free and which tiles win over it at the pointer.
The lookups come from registers only. Synthesized alone at SS with ideal
wires, its worst path is 198 ps, against 237 ps for a plain gather of the
grants of all 32 output VCs (run ``router_02``). The nets on the tiles'
``va_*``, ``sa_*``, ``xb_*``, ``credit_*`` and scan pins are kept on M6 and
M7 from global placement on, so that repair buffers them for those layers.

Measured against the budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the routed top, timed flat at SS with both netlists and each level's
parasitics, the loop meets with 88.3 ps to spare through ``va_gnt``,
67.7 ps through ``sa_gnt`` and 70.9 ps through ``xb_*`` (run ``router_02``),
and with 89.4 ps and 63.6 ps through ``va_gnt`` and ``sa_gnt`` on the
latest layout (run ``router_04``). The worst ``sa_gnt`` path of
``router_02`` divides as follows.

==========================================  ======  ===========
Part of the worst ``sa_gnt`` path           Budget  ``router_02``
==========================================  ======  ===========
tile, clock to pin                          150     126
top, pin to pin                             530     533
receiving tile, pin to register input       120     164
==========================================  ======  ===========

The budget of the receiving tile is its 145 ps share less 25 ps of setup.
The receiving tile of that layout took 44 ps more, which the loop's spare
time covered in the flat design but the tile's own sign-off did not. At the
tile's first sign-off (run ``port_tile_02``) setup missed by 76.9 ps at SS
on 147 endpoints, every one behind a loop input (``cfg_cmd_ready``,
``sa_gnt`` or ``va_gnt``). Synthesis had folded the pop of each FIFO into
the enables of about 80 registers, so each late input passed five gates.

The tile now keeps every loop input within a gate or two of its register
(runs ``port_tile_04`` to ``port_tile_07``):

* A pop by a late grant or an accepted configuration command reaches the
  read pointer and occupancy one cycle later, through a register per VC,
  and every reader sees them with that pop applied, through a 2:1
  multiplexer behind the flops. The pending credit count is adjusted the
  same way.
* The switch and VC request registers get both next values prepared, reset
  included, and the grant selects last, so the requests still go straight
  from their flops to the top.
* The draining and ownership bits are formed behind their flops from
  registered grants.
* The output unit registers ``xb_sel`` and ``xb_vc`` as they come and
  decodes the column select behind the flops. A taken credit clears one bit
  of the credit counter, so the take has the same polarity as ``xb_valid``
  and meets hold.
* The spine register's clock gate is enabled by the registered request
  rather than by the grant, so the register also loads a flit whose request
  is not granted. The output tile reads ``spine_in`` only in the cycle after
  a grant, so such a flit is never used.
* The cells between the loop ports and their registers, about 290 of them,
  are moved to SLVT after placement and after each setup repair.

Sign-off of the tile's slack, electrical checks and clocks passes on run
``port_tile_07``, with setup at +8.6, +47.3 and +67.8 ps at SS, TT and FF
and hold at +2.8, +1.1 and +0.6 ps. The worst paths are ``sa_gnt`` into the
pop register for setup at SS and ``va_gnt`` into the request registers for
hold at FF. These margins are a few picoseconds, and the layout moves by
more than that between netlists that differ only in register names (the
same RTL with the request registers renamed missed hold by 5.5 ps in the
flow), so any change to the tile's RTL or flow must be judged by sign-off
again. Equivalence, DRC and LVS were not run on these layouts.

Hold at FF misses by up to 6.4 ps on 220 link inputs into the tiles (run
``router_03``), and by 6.6 ps on the latest layout (run ``router_04``). The
input register sits behind a clock gate and is clocked 38 ps after the mean
arrival that the 0 ps minimum input delay counts from, and the path holds
only the top's port buffer and the tile's input buffer. Hold buffers in the
top's strip could not be routed, because the link pins are 0.36 um apart on
M5 and a second cell on each net leaves no room to reach them. The delay
belongs in the tile behind each link pin, so the tile's link inputs are to
get a minimum input delay of about -15 ps and the tile's own flow repairs
them. Hold at FF stays open until such a tile is in the views.

Clocking
--------

``clk`` enters at the router's southwest corner. A trunk runs from it up
the west margin to the spine's centre line and east along the spine to the
root buffer at the die centre. From the root a balanced H-tree on M6 and M7
reaches the eight tile clock pins at the middle of each inner edge. A fourth
branch at the root, the tap, feeds a tree built by the clock tree tool for
the top's own registers and clock gates.

======  ===============  ==================================================
Level   Buffers          Drives
======  ===============  ==================================================
trunk   ``BUFx16f``, 3   100 um segments, about 310 um from ``clk`` to the
                         root
root    ``BUFx24``       two branches one tile pitch away, and the tap
branch  ``BUFx16f``, 2   two leaves half a tile pitch away
leaf    ``BUFx12f``, 4   one tile below and one above, 32.4 um each
tap     ``BUFx12f``      the top's register tree, delayed to match
======  ===============  ==================================================

The trunk and H-tree nets carry a non-default rule of twice the width and
spacing on M6 and M7 and are kept as built. Every path from the root to a
tile pin has the same buffers and lengths, so the tile clock pins can meet
30 ps. The top's registers are delayed by buffers ahead of the tap until
they arrive with the tile pins plus the tile's own insertion delay, because
the skew limit covers the registers of both levels. The gated counter
registers are tapped apart from the other top registers, because the tree
tool does not balance a gated branch against a free one.

================================================  ===========
Limit                                             ps
================================================  ===========
insertion delay, every register of both levels    600 at most
skew, every register of both levels               100 at most
skew between the eight tile clock pins            30 at most
================================================  ===========

Insertion and skew are measured on the flat design. The 30 ps between tile
clock pins comes from the allocator loop and leaves 70 ps of skew inside a
tile.

The first run of the top gave these figures at SS, with placement wires.
A trunk stage took about 65 ps per 100 um, and the root's input was reached
at about 210 ps.

==========================================  ==================
Item                                        ps
==========================================  ==================
tile clock pins                             309, within 2.8
tile's own insertion delay                  185 to 234
tile registers, expected                    494 to 543
top registers, after two delay buffers      within 20 of the
                                            target
==========================================  ==================

That leaves about 55 ps of the 600 ps limit. Timed flat on that run's own
extraction, every register of both levels was clocked between 436 and
492 ps, a skew of 56 ps, with the tile clock pins within 4 ps. Sign-off of the
tile's clocks (run ``port_tile_07``) gives a latency of 179 ps, a skew of
17 ps and port registers within 9.8 ps of the mean arrival, and the routed
top (run ``router_02``) keeps the tile clock pins within 3.3 ps. These are estimates until the flat clock check
runs on the final layout of both levels.

The stock clock estimate gives about 730 ps, which is why the trunk and
H-tree are built by hand on M6 and M7. The stock settings price every clock
wire at the platform's default clock RC (51 ohm/um and 0.145 fF/um), more
than four times the resistance of M6 and M7 (12 to 13 ohm/um). Repeated wire
delay grows with the square root of the product of resistance and
capacitance per um, so each um of the 500 um from the corner to a tile pin
costs about 1.9 times as much as on M6 and M7, and the total passes the
limit. The flow's clock wire estimate is therefore set to M6.

Reset
-----

``rst_n`` is registered once in the top. That register drives every tile's
``rst_n`` and a second top register, and the tile registers it once more, so
the tiles and the top's own logic enter and leave reset at the same edge,
two cycles after ``rst_n`` changes. The pipeline delays the reset without
shortening it, so ``rst_n`` held low for the minimum of 4 cycles keeps the
logic in reset for 4 cycles. Every flop has a synchronous reset or none,
because the kit's scan flops have no asynchronous reset. The first edge in
reset clears every register, the gated ones included. Each clock gate's
enable is forced open by the reset and its latch takes that enable in the
low phase before the edge, so the gated registers (FIFO payload, table rows,
the output register's payload and the counters) are written with zeros at
that edge. The second cycle in reset keeps the cleared outputs on the pins
for a full cycle while the logic is still in reset. Valid bits are never
behind a clock gate.

A reset empties the FIFOs, closes open packets, frees output VCs, clears
the tables and the counters and sets every credit counter to ``DEPTH``. An
unconfigured router therefore drops traffic rather than misroutes it, and no
traffic survives a reset into scan. ``rx_ready`` on every link is 0 in
reset and rises within 6 cycles after ``rst_n`` rises. A router reset is a
reset of all its links. Each partner sees the router's ``rx_ready`` fall,
flushes its side of the link, restores its credits and closes its open
packets. Test inputs for
these cases start from a random state and hold ``rst_n`` low for exactly 4
cycles.

Test
----

The router has full scan at both levels and two modes.

========  ===============  ===========  ==========================================
Mode      ``clk`` period   ``scan_en``  Use
========  ===============  ===========  ==========================================
func      1.000 ns         0            functional operation
shift     10.000 ns        1            scan shift at 100 MHz
========  ===============  ===========  ==========================================

The constraints hold ``scan_en`` at its value in each mode by case
analysis. Left free in func mode, its input delay ran through its buffer
tree into every scan flop and clock gate and set the worst slack of both
levels (run ``router_01``).

There are 36 chains. Chains 4k to 4k+3 run through tile k and chains 32 to
35 through the top's own logic. The flops are replaced by scan flops after
the floorplan, and the chains are stitched by location after a first global
placement. The top's flops are cut into four columns of equal count, west to
east, and each column is walked in bands of four rows.

=====================  ================  ==================================
Chains                 Flops per chain   Run
=====================  ================  ==================================
tile, 4 per tile       1,467 and 1,468   stitch stage of the tile
                                         (``make port_tile-stitch``)
top, 4                 351 and 352       first run of the top
=====================  ================  ==================================

The tile chains set the shift length, so a full load takes 1,468 shift
cycles, 14.7 us at 100 MHz. Every clock gate (``ICGx1`` in the
``clock_gate`` wrapper) takes ``scan_en`` as its test enable, so gated
registers shift. The gates cover each FIFO entry, each table row, the
output register's payload and the counters.

Power grid
----------

The package's bumps lie on a 50 um grid whose first bump is at (25, 25) um
from the die's lower-left corner. A bump whose column and row indices add up
to an even number is VDD, and one whose sum is odd is VSS. The tile array
makes the die 429.84 um wide, which reaches a ninth bump column at
x = 425 um. The VSS strap of that column's pair would fall outside the core,
so the floorplan widens the die until the pair fits, to 430.27 um. An
assumed pad of 16 um on that column would overhang the east edge by about
3 um, so its use must be settled with the package.

The top's grid runs from the bumps on M9 through M8 and M7 down to the
tiles' M6 straps, which are the tiles' supply pins, and down to M1 under
the top's own cells. M8 and M9 carry 1.6 um straps in pairs every 12.5 um,
placed so that each bump's pad covers a strap of its own net on both
layers, and M7 carries 0.544 um straps every 10.8 um over the whole die.
Inside the tile, cells draw current from the M1 and M2 rails under every
row. The rails feed vertical M5 straps (0.12 um every 5.4 um) through via
stacks at every crossing, and the M5 straps feed horizontal M6 straps
(0.288 um every 10.8 um). Each pitch holds one VDD and one VSS strap.
*Essexite-RTR power grid* gives both grids as built, with every layer's
straps, offsets and share, the via arrays and the bumps' feed points.

Drop budget
~~~~~~~~~~~

The IR limit is 3% per rail at 1.25 times the power of the peak workload.
Drop scales with current, so that is 3% / 1.25 = 2.4% at the workload's
power. The two levels' drops add, so the limit is shared out between them.
Sign-off takes the power at the typical corner (0.70 V), and each level is
held to its own share.

=====  =======================  ==========
Level  Share at workload power  At 0.70 V
=====  =======================  ==========
tile   1.0%                     7.0 mV
top    1.4%                     9.8 mV
total  2.4%                     16.8 mV
=====  =======================  ==========

The peak workload is the testbench's link-rate run (``+test=workload``)
with random payload on all eight ports, whose activity also sets the power.

Tile grid sizing
~~~~~~~~~~~~~~~~

A vectorless power report on the first placed tile at ``DEPTH`` 6 gives
12.4 mW at TT with an input activity of 0.4 and 18.0 mW at 0.8, before the
clock tree. The grid is sized for 18.0 mW, which leaves room for the tree
and for payload that toggles more than random data.

=============================  ===========
Figure                         Value
=============================  ===========
power, sized for               18.0 mW
current per rail at 0.70 V     25.7 mA
core area                      6,315 um2
current density J              4.07 uA/um2
=============================  ===========

The drop along the path uses the sheet and cut resistances that sign-off
uses for ASAP7 (M2 0.832, M5 0.463 and M6 0.380 ohm a square, V1 to V3 17.2
and V4 and V5 11.8 ohm a cut). The M1 rails are left out, which overstates
the rail drop.

==============================  ===========================================  =====
Part                            Estimate                                     mV
==============================  ===========================================  =====
M2 rail between M5 straps       J x 0.54 um x 46.2 ohm/um x (5.4 um)^2 / 8   0.37
M5 strap between M6 straps      J x 5.4 um x 3.86 ohm/um x (10.8 um)^2 / 8   1.24
via stack M1 to M5, one cut     J x 5.4 um x 0.54 um x 63.4 ohm              0.75
vias M5 to M6, about 8 cuts     J x 5.4 um x 10.8 um x 1.5 ohm               0.36
total                                                                        2.72
==============================  ===========================================  =====

The total is 0.39% of the supply against the tile's 1.0%, a factor of 2.6
at the sizing power. The M6 straps are the sources in the tile's own
sign-off, so the drop in the top's M7 to M9 belongs to the top's share.

The straps take about 7% of the M5 tracks (two 0.12 um straps with their
spacing in every 5.4 um) and about 7% of the M6 tracks (two 0.288 um straps
in every 10.8 um). Each M2 to M5 via stack also blocks the M3 and M4 tracks
under the M5 straps. An M5 pitch of 2.7 um would halve the strap drop but
double the M5 and M3 cost where the spine pins and the crossbar columns
need the tracks. A pitch of 10.8 um would bring the total to about 6.2 mV,
too close to the limit.

Top grid sizing
~~~~~~~~~~~~~~~

Until the workload gives the power, the top is sized for 1.6 W/mm2, which is
140 mW on the first run's die and 175 mW at 1.25 times, or 250 mA a rail and
15.6 mA a bump. Each bump feeds a checkerboard cell of 5,000 um2, taken as a
disc of radius b = 40 um around a pad of radius a = 8 um. M8 and M9 at
0.36 ohm a square and 12.8% per rail spread at 2.8 ohm a square in each
direction. For a uniform load the spreading drop is
``I R / (2 pi) (ln(b/a) - (1 - a^2/b^2) / 2)``, which is 7.9 mV at 1.25
times. The M7 straps carry each
10.8 x 12.5 um piece (0.39 mA) at most 6.25 um to an M8 strap, about 0.9 mV,
and the via arrays add under 0.5 mV. The top's drop at 1.25 times is then
about 9.3 mV (1.3%), against its share of 1.75% (12.3 mV).

These figures are hand estimates. The tile's first sign-off (run
``port_tile_02``) measured 3.53 mW on the link-rate workload and a static
drop of 0.25% against the tile's 1.0%, so the tile's grid has a wide margin
and the vectorless sizing power was far above the workload's. The top's
drop has not been measured.

Throughput
----------

The router must accept 0.78 flits per port per cycle on the workload. The
testbench reports this as ``FIGURE accepted_ppm``, and the limit is 780,000.
Each input's link has 781 slots in every 1000-cycle frame, spread evenly,
and one flit is offered in each slot into one of four per-VC queues in front
of the link. In each slot the upstream sends one flit from a queue that has
a flit and a credit, round-robin over the VCs. A credit pulse on
``rx_credit`` in cycle c can carry a flit on ``rx`` in cycle c + 4, as an
upstream router's output would. Packets are 1 to 8 flits long, their output
is uniform over the seven other ports and their VC uniform over the four
(chosen per flow on the host port). Host packets carry ``hops`` 0. A fabric
input's ``hops`` is drawn from 1 to 3 for a fabric output and from 1 to 4
for the host output. The link has no spare slots, so a slot in which no
queued VC has a credit is lost, and an input that keeps up loses fewer than
one slot in 1000 cycles.

Cycle model
~~~~~~~~~~~

A cycle model of the pipeline (``make model-cycle``) compares three
switch allocation designs that fit the one-cycle loop: the plain
input-first pick, the pick steered away from the output lost in the
previous cycle, and speculation, in which a head may request the switch in
the cycle of its VC allocation. It follows the pipeline above cycle by
cycle, with receivers that return each credit 4 cycles after the flit is on
``tx``. On every grant it checks that the flit is in its FIFO, that its VC
owns the output VC and has a credit, and that packets stay whole on each
output VC, and it stops on any violation. It has no configuration traffic,
drops, link errors, ready levels or reset.

The table gives the results of ``make model-cycle`` (400 frames after 20
frames of warm-up, mean of three seeds). The saturated run has traffic
queued on every input in every cycle. Latencies are for one packet in an
idle router.

=================  =====  ============  ==============  ============  ============
Design             DEPTH  Accepted ppm  Saturation ppm  Head latency  Body latency
=================  =====  ============  ==============  ============  ============
plain pick         3      593,571       604,204         7             5
plain pick         4      622,942       626,609         7             5
plain pick         5      632,475       632,044         7             5
plain pick         6      635,493       634,669         7             5
steered pick       3      584,366       593,159         7             5
steered pick       4      613,992       618,318         7             5
steered pick       5      623,712       623,262         7             5
steered pick       6      627,267       624,163         7             5
speculative        3      601,962       611,926         5             5
speculative        4      632,582       636,390         5             5
speculative        5      643,288       644,457         5             5
speculative        6      647,079       646,756         5             5
=================  =====  ============  ==============  ============  ============

No design reaches 780,000. Every run was offered 781,000 ppm, and the
backlog grew in every run (450,169 flits over all inputs at the end of the
best one). The saturated figures match the link-rate figures, so the router
and not the test sets the limit. With an upstream that sends one cycle after
the credit pulse every figure rises by 559 to 14,065 ppm, to 648,574 ppm at
best.

Cause of the shortfall
~~~~~~~~~~~~~~~~~~~~~~

The loss is head-of-line blocking in the four FIFOs of each input. In the
speculative design at ``DEPTH`` 6 an input VC spends 48.3% of its cycles
with a head that waits for its output VC, and 50.8% with a packet that owns
its output VC and could request the switch. Each input therefore shows the
allocator about two candidate outputs, and two random candidates per input
can't keep eight outputs busy. A packet holds its output VC for 14.3 cycles
on average while it sends 4.5 flits, and the heads behind it wait.

To find which limit matters, the model was also run with changes that the
design does not allow (seed 1, 200 frames).

=======================================================  =====  ============
Run                                                      DEPTH  Accepted ppm
=======================================================  =====  ============
speculative, as designed                                 6      647,578
speculative                                              16     649,925
request-grant-accept over all four VCs, one iteration    6      626,870
request-grant-accept over all four VCs, four iterations  6      680,139
the same, with any free output VC at or above ``hops``   6      684,984
plain pick, one input alone and seven idle               4      780,575
=======================================================  =====  ============

Deeper FIFOs and a free choice of output VC change little, and even a
matching that no one-cycle loop can compute stays far below 780,000. One
input alone keeps up, so the link, the credit loop and ``DEPTH`` can carry
the rate, and the loss comes from contention between inputs. Reaching
780,000 needs more candidates per input, for example more VCs or queues per
output at each input. That is a change of the architecture, not of the
allocator. The test is also strict at lower loads. With 500 slots per frame
the speculative design at ``DEPTH`` 6 accepts 491,733 ppm, because a slot is
lost whenever the few VCs that hold queued traffic are out of credit.

The testbench on the RTL, which has the plain pick at ``DEPTH`` 6
(``make bench``), gives 617,918 ppm on ``+test=workload`` (98,867 of 124,960
offered flits accepted over 20 frames) and 595,250 ppm on
``+test=saturation``. These are 17,575 and 39,419 ppm below the model's
figures for the same design. The model runs 400 frames on three seeds and
the bench 20 frames on one, and the difference is not yet explained. The
miss stands on the pending list with the testbench's figure.

Choice of design
~~~~~~~~~~~~~~~~

The speculative design accepts the most at every ``DEPTH`` (1.8% more than
the plain pick at ``DEPTH`` 6) and cuts the uncontended head latency from 7
to 5 cycles. It holds only with these rules:

* The tile registers the speculative request at the edge that registers
  ``va_req``, for the same VC, and only when no VC that owns an output VC is
  eligible.
* Each output's arbiter ranks non-speculative requests above speculative
  ones. With one rank the design loses about 47,000 ppm to grants that are
  then cancelled.
* A speculative grant counts only if the same head's VC allocation succeeds
  in that cycle and the output VC shows a credit. A cancelled grant doesn't
  move the pointer and sends nothing.
* A packet whose speculative grant counts owns its output VC at that edge,
  and its next flit may be picked in the same cycle.

Without the second rank the model found a hazard. A cancelled grant leaves
the pointer where it is, so a head that waits for a busy output VC wins the
output every cycle, the packet that holds that VC never gets the switch and
the output stops. The model accepted nothing in that case.

The second rank and the cancel gate add about two gate levels after the
allocator's two arbiters. Synthesis of ``switch_allocator`` alone at SS
under the loop budget must show that the 330 ps still hold before the RTL
takes this design, and the top's first run already misses the loop (see
Known misses). The RTL has the plain pick at present, which loses
11,600 ppm at ``DEPTH`` 6 against the speculative design and keeps the head
latency at 7 cycles, as the pipeline above and the interface specify. If the
speculative design goes in, the head latency of 5 cycles must be written
into *Essexite-RTR interface*, section Latency.

Steered pick
~~~~~~~~~~~~

The steered pick accepts less than the plain pick at every ``DEPTH``, and
the model does not show why. A likely reason is that a tile that turns to
another output gives up the priority that the round-robin pointer has just
moved toward it.

It can also starve an input. Inputs A, B and C (ports 1, 2 and 3) are in
that round-robin order at output X (port 4). B and C send only to X, and A
sends to X and to Y (port 5). A requests Y when B wins X, and requests X in
the next cycle together with B and C, when the pointer stands at C. A loses,
so it turns to Y, and its turn at X passes to B. The model reproduces the
pattern, and A gets none of X in 2000 cycles. With the fix, which lets a VC
be steered away once after a loss and then holds its request until it is
granted, A gets 400 flits at X in 2000 cycles against 800 each for B and C.
The plain and speculative picks give A 666 flits at X. ``make model-cycle``
fails if the steered pick without the fix does not starve A, or if any
other design does.

Route tables of the pod
-----------------------

The pod of 50 routers of degree 7 and diameter 2 is the Hoffman-Singleton
graph. The fabric study (``make model-fabric``) builds it from five
pentagons and five pentagrams (vertex j of pentagon h joined to vertex
``h*i + j`` mod 5 of pentagram i) and checks degree 7, diameter 2 and girth 5
before it writes any table. Port 0 is the host port, and ports 1 to 7 lead
to the neighbours in ascending router number.

A packet on hop n uses VC n-1 and takes at most four fabric hops, so routes
can't deadlock. Each candidate's distance is counted on the shortest path
from the neighbour that does not come back over the link just taken, and
the tables follow the rules of *Essexite-RTR interface*, section Route
table. The study below shows why the plain shortest distance is not safe
and why the rule on detours is needed.

For each router and destination the study ranks the minimal next hop first
and fills the other three ranks with the neighbours of lowest distance, with
ties spread over the ports. The proposed weights are 3 for the minimal hop
and 1 for each detour. Because the graph has girth 5 the distances take few
values.

=======================  ===========  ===============================
Destination              Minimal hop  Detour distance
=======================  ===========  ===============================
next to the router       0            3 (2 by the plain distance)
two hops away            1            2
=======================  ===========  ===============================

A detour to a neighbouring destination is therefore legal only at the
source router, and a detour to a destination two hops away only with
``hops`` 0 or 1.

The study walks every source router, every destination other than the
source and every one of the 256 hash values ``x``, hop by hop, with the
legality check and the weighted pick of the interface specification and the
hop count raised on every fabric hop. A walk ends as delivered (port 0 at
the destination), dropped, a loop or misrouted. It repeats the walks for
several weight rules. The table gives the results of ``make model-fabric``
(627,200 walks per rule). The 4-hop share is taken over the delivered flows.

===========================  =======================  ================  =========  ============
Distance                     Weights                  Drops             4-hop      Mean hops
===========================  =======================  ================  =========  ============
without the link just taken  proposed                 0                 45.1%      2.880
without the link just taken  rank 1 only              0                 20.1%      2.343
without the link just taken  all 1                    0                 70.9%      3.423
without the link just taken  random, four tables      0                 67 to 68%  3.38 to 3.40
without the link just taken  detours on even routers  12,337            10.5%      2.231
plain shortest               proposed                 0                 45.1%      2.880
plain shortest               rank 1 only              0                 20.1%      2.343
plain shortest               all 1                    0                 70.9%      3.423
plain shortest               random, four tables      19,638 to 23,175  69 to 71%  3.43 to 3.45
===========================  =======================  ================  =========  ============

No walk loops or is misrouted. With the plain distance and the first random
table, the first failure is source 0, destination 2, ``x`` = 37. Router 0
sends the packet to router 1, which is next to router 2. Router 1, with
``hops`` 1, takes the detour to router 36 with a plain distance of 2, and
router 36 has only the way back to router 1 within reach, so it drops the
packet and every later packet of the flow. The specified distance counts
that detour as 3, so router 1 can't take it.

The plain distance passes with the proposed and with equal weights because
every router hashes the same label. Where two entries have the same shape a
flow takes the same rank at both, so a flow that takes the minimal hop at
its source takes it again next to the destination. The fault shows only
where the entries along a path carry different weights, so route tables
must be verified with weights that differ between routers, and the
testbench's pod tables must do the same.

The same correlation makes detours compound. A flow that takes a detour at
its source takes another at its second router where that is legal, so with
the proposed weights 45.1% of the flows use four hops and the mean path is
2.880 hops, against 1.857 for minimal routing.

The row with detours on even routers only shows why every entry must enable
its first two candidates once any entry enables a detour. If some routers
enable detours and others don't, a packet can reach a router whose only
enabled candidate is the arrival port (source 0, destination 1, ``x`` = 171,
through router 45).

``make model-fabric`` requires the specified distance with the ranked weight
rules to deliver every flow, and the plain distance and the mixed weights to
drop. The study covers the pod with every link up. Tables for a pod with a
failed link, and the load that the weights put on each link, were not
studied.

Protocol models
---------------

Two Murphi models check the link protocol and the allocation pipeline at
the smallest size at which requests collide. ``make model`` writes each
run's constants ahead of the model, translates it with rumur, compiles the
result with ``-O2 -mcx16`` and runs it on 2 threads with a limit of 300 s.
A run either passes, or must end with one named error, and ``make model``
fails on any other outcome, a time-out included. A run that must fail uses
one thread, so its trace is the shortest one and does not change between
machines. ``make model`` is not part of CI. If rumur is missing,
``make model-tools`` installs the Debian package.

The rules in this section were decided while the models were written. The
RTL follows rules 1, 4, 6 and 7, and uses the plain pick, so rule 8 does not
apply. It does not follow rules 2, 3, 5 and 9, which the models found after
the RTL was placed and routed. Those four stand as open items of the design,
listed at the end of this section.

Link model
~~~~~~~~~~

``model/murphi/link.m`` holds the output unit of one router (the sender)
and the input unit of its partner (the receiver). Each direction of the
link is an ordered queue. The sender's direction carries flits and the
changes of the sender's ``rx_ready``, and the receiver's direction carries
credit pulses and the changes of the receiver's ``rx_ready``. A message can
wait in its queue for any time, so a result holds for any link length
unless the run assumes a bound.

==============================  ===================================================
Item                            Model
==============================  ===================================================
VCs, ``DEPTH``                  2, 2
packets                         1 to 3 flits, 2 per VC in each round (1 in
                                ``link_misbehave``)
resets                          at most one of each side in each round
sender                          credit counter and the packet being sent, per VC
receiver                        FIFO, open packet, credits owed but not yet
                                pulsed, and the stream to the next router, per VC
protocol breaks                 one flit with any ``head`` and ``tail`` on any VC,
                                sent without a credit, and one credit pulse that
                                nothing is owed for (``link_misbehave`` only)
==============================  ===================================================

A round ends when every packet is through and the link is idle, and the
model then starts the next round from the same state. A reset clears the
side's state and lowers its ``rx_ready``. The side that sees its partner's
level fall holds its counters at ``DEPTH``, flushes its input, and lowers
its own level for the flush only while its FIFOs held flits.

The model checks the following. A state that receives a message it does
not expect stops the run.

* With an obeying sender, no link error, no excess credit and no repeated
  ready level occurs.
* While both sides are up and no level change is in flight, the counter,
  the flits in flight, the FIFO entries, the owed credits and the credits
  in flight add up to ``DEPTH`` on every VC.
* With an obeying sender, every packet that no reset or flush touched
  reaches the next router whole, in order and once. A packet that a reset
  cut may be lost, but its flits are never mixed with another packet's.
* In every run, the next router never sees a head inside an open packet
  or a body flit without one, the FIFO never holds more than ``DEPTH``
  entries, and every counter is back at ``DEPTH`` once the link is idle.
* No state is stuck (rumur's deadlock check).

Allocation model
~~~~~~~~~~~~~~~~

``model/murphi/alloc.m`` follows the allocation pipeline between the tiles
and the top cycle by cycle. One Murphi rule is one rising clock edge, and
its parameters are what the outside does at that edge: the flit that each
input's upstream writes into a FIFO, and, where a run allows it, which
next routers free an entry. Everything else follows from the registers.

================================  ===============================================
Register or table                 Model
================================  ===============================================
input FIFO                        per input VC, ``DEPTH`` entries, the route
                                  (output, output VC) stored with each head
output VC of an input VC          owned from the VA grant edge to the edge of its
                                  tail's SA grant
VA request                        one per tile, registered, held on one input VC
                                  until granted
VA arbiter                        per output VC, round-robin over the tiles,
                                  grants a free output VC only
output VC table                   owner of each output VC
SA request                        the tile's registered pick (VC, output, output
                                  VC, tail)
SA arbiter                        per output, round-robin over the tiles
tile VC pointer                   round-robin order of the pick within the tile
steering state                    a mark per VC that was steered away, and the
                                  held VC
credit counter                    per output VC, reset to ``DEPTH``, decremented
                                  at the edge where the grant is used, raised one
                                  edge after the next router frees an entry
================================  ===============================================

Every round-robin pointer moves to the place after the winner, and only on
a grant. At an edge the grant of the cycle is used: the granted flit leaves
its FIFO and reaches the next router, the counter of its output VC falls, a
granted tail frees its output VC, a VA grant records the owner, and each
tile registers its next pick from the registered state and the grant of
the cycle. A head waits for VA until the cycle after it reaches the front
of its FIFO, and its first pick is registered at the edge after the VA
grant. The model adds no other stall or bypass.

The pick of a tile at each edge is made in this order.

#. A VC is eligible when it owns an output VC, holds a flit, and
   ``credit_one`` of its output VC is set. A VC whose registered request is
   granted in this cycle is eligible only if the granted flit is not a
   tail, the FIFO holds at least two flits, and ``credit_two`` is set.
#. If a VC is held and eligible, the tile picks it.
#. If the registered request lost and its VC is marked as steered, the
   tile holds that VC and picks it.
#. If the registered request lost, the tile picks the first eligible VC
   after its VC pointer whose output is not the one lost, and marks the VC
   that lost as steered.
#. Otherwise the tile picks the first eligible VC after its VC pointer.

A grant clears the VC's mark and releases the hold. The plain pick uses
step 1 and step 5 only, and the steered pick without the fix leaves out
steps 2 and 3.

The model checks the following.

* A flit is sent only on the output VC that its input VC owns, and heads
  and tails alternate on every output VC, so packets never interleave.
* No credit is overdrawn, the next router never holds more than ``DEPTH``
  flits of an output VC, and the counter, the credit in return and the
  next router's entries add up to ``DEPTH``.
* No input FIFO overflows or underflows, and the registered tail matches
  the flit that is sent.
* Every owner in the output VC table matches the route of its input VC.
* An eligible VC of input 0 goes without a grant for at most the run's
  limit of consecutive edges (bounded waiting).
* From every state the model can reach one with every input FIFO empty and
  no output VC owned (a rumur liveness property, in the runs marked
  drains).
* No state is stuck.

The runs differ in their size and their outside.

==========================  =======================================================
Setting                     Model
==========================  =======================================================
any route                   2 inputs and 2 outputs. Input 0 uses two VCs and
                            input 1 one. Packets are one flit on VC 0 and two on
                            VC 1, a head may go to either output, and the output
                            VC is the input VC (one output VC in ``alloc_stall``).
case 4                      3 inputs (A, B, C) and 2 outputs (X, Y) with 3
                            output VCs each. A sends on VC 0 to X and on VC 1 to
                            Y, and B and C send to X only, each on its own
                            output VC. Packets never end, so each input VC is
                            allocated once.
next router                 frees one entry of every output VC each cycle, or in
                            ``alloc_stall`` frees entries of each output or not
                            in each cycle
==========================  =======================================================

Results
~~~~~~~

The table gives the results of ``make model`` (rumur 2025.02.02-1, 2
threads, one for the runs that must fail).

.. list-table::
   :header-rows: 1
   :widths: 18 42 14 26

   * - Run
     - Setting
     - Must
     - Result
   * - ``link_obey``
     - obeying sender, resets of both sides, round trip shorter than a reset
     - pass
     - pass, 629,239 states, 9 s
   * - ``link_continue``
     - as ``link_obey``, but a sender sends the rest of a cut packet once its
       ``tx_ready`` rises
     - pass
     - pass, 907,155 states, 13 s
   * - ``link_misbehave``
     - one flit and one credit pulse that break the protocol, resets
     - pass
     - pass, 6,448,006 states, 59 s
   * - ``link_release``
     - a flush frees an output VC whose packet is open, as
       *Essexite-RTR interface* says
     - fail
     - next router sees a head inside an open packet, 31,799 states
   * - ``link_long``
     - no bound on the round trip
     - fail
     - credits conserved fails, 2,099 states
   * - ``link_follow``
     - ``rx_ready`` held at 0 while ``tx_ready`` is 0
     - fail
     - deadlock, 8,340 states
   * - ``alloc_plain``
     - any route, plain pick, limit 3, drains
     - pass
     - pass, 293,933 states, 89 s
   * - ``alloc_steer``
     - any route, steered pick with the fix, limit 3, drains
     - pass
     - pass, 292,685 states, 97 s
   * - ``alloc_stall``
     - any route, one output VC per output, stalling next routers, steered
       pick with the fix, limit 3
     - pass
     - pass, 549,975 states, 131 s
   * - ``alloc_case4``
     - case 4, steered pick with the fix, limit 7
     - pass
     - pass, 102,164 states, 16 s
   * - ``alloc_case4_plain``
     - case 4, plain pick, limit 6
     - pass
     - pass, 100,070 states, 16 s
   * - ``alloc_case4_nohold``
     - case 4, steered pick without the fix, limit 8
     - fail
     - bounded waiting fails, 102,512 states
   * - ``alloc_tail``
     - any route, eligibility without the tail clause of step 1
     - fail
     - flit sent on an output VC that its VC does not own, 4,342 states

The limits are the smallest that pass. Each was found by running the same
model by hand with the limit one lower, where it fails: 5 for the plain
pick and 6 for the steered pick with the fix in case 4, and 2 for both
picks with any route. Bounded waiting is counted for input 0 only, which
covers every input in the runs with any route, since their inputs are
alike under rotation of the round-robin order, and covers A in case 4.

Findings
~~~~~~~~

**Ready levels that follow each other deadlock** (``link_follow``).
*Essexite-RTR interface*, section Link protocol, says that a router flushes
input p while ``tx_ready[p]`` is 0, and that ``rx_ready[p]`` is 0 while
input p is being flushed. If the flush is read as lasting while
``tx_ready[p]`` is 0, the first reset stops the link: the partner that sees
the reset holds its level at 0, and the router that leaves reset sees that
0 and holds its own level at 0 in turn. The model ends in a state with both
levels at 0 and no step left. Rule 1 closes this.

**A flush loses an unrelated packet at the next router** (``link_release``).
The interface frees an output VC held by a packet of a flushed input. If
the packet's head has already left, the next router holds an open packet
on that VC. The next head sent on it arrives inside the open packet and,
under the interface's own link-error rule, is stored as the tail of the
cut packet, so a packet of another flow is lost and its body flits are
counted as link errors. In the model, a sender resets after the head of a
2-flit packet has left the receiver, and the next single-flit packet on
that VC arrives inside the open packet at the next router. Rule 3 closes
this.

**A long link carries flits and credits across a reset** (``link_long``).
A partner may still send in the cycle in which it sees ``rx_ready`` fall and
in the next, and a credit pulse that left before the reset is seen arrives
one link delay later. If ``rx_ready`` rises, or the counters start to take
credits, before they arrive, a flit is accepted against counters that were
set to ``DEPTH``, or a stale credit raises a restored counter. In the model
the sender sends one flit, the receiver resets and leaves reset before the
flit arrives, and the counter (2) and the flit in flight add up to 3 on a
``DEPTH`` of 2. Rule 5 bounds the link.

**A VC can be picked again at its own tail's grant** (``alloc_tail``).
The eligibility rule of *Essexite-RTR plan*, section Pipeline, excludes a
VC with one credit or one flit left, but not a VC whose granted flit is a
tail. Such a VC still owns its output VC at the edge, so with a second
packet behind the tail and ``credit_two`` set, it is picked again for the
old output VC. In the model, input 1 holds two single-flit packets on
VC 0, the first for output 1 and the second for output 0. The second is
picked at the edge of the first one's grant and is sent on output VC 0 of
output 1, which its VC does not own. Step 1 of the pick closes this.

**The steered pick starves an input** (``alloc_case4_nohold``). The trace
is the starvation case R17 of the design review. A and C request X with the pointer at
C, and C wins. A then turns to Y, and B wins X with the pointer at A. The
pattern repeats, and A's VC for X, eligible throughout, passes the limit
of 8 edges. With the fix A waits at most 7 edges, and with the plain pick
at most 6. *Essexite-RTR interface*, section Where requests meet, promises
service within 8 cycles, which every design except the steered pick
without the fix meets in these runs.

Rules
~~~~~

#. ``rx_ready[p]`` is 0 in reset and, during a flush, until the FIFOs of
   input p are empty. It never stays 0 only because ``tx_ready[p]`` is 0.
#. When ``tx_ready[p]`` falls, the router ends every packet that it was
   sending on ``tx`` port p, so that its next flit on each VC after the
   level rises is a head. An input VC that owns an output VC of port p and
   has sent its head discards the rest of its packet at one flit a cycle,
   returning each credit, and frees the output VC with the tail.
   ``link_continue`` shows that sending the rest after the level rises is
   also safe, but the partner then counts each of those flits as a link
   error.
#. When input p is flushed, an input VC that owns an output VC and has
   sent its head keeps that output VC and sends one tail flit with a
   payload of 0 on it, through the switch allocator and with a credit like
   any flit. The tail's grant frees the output VC. An input VC whose head
   has not left frees its output VC at once through ``va_release``. The
   model closes the packet at the flush itself, which leaves out the time
   that the tail waits for its grant.
#. A flush also drops the credits that are owed but not yet pulsed, such
   as the second of two credits that fall due in one cycle.
#. After a reset starts, ``rx_ready`` stays 0 for at least 2L + 2 cycles,
   where L is the link delay in cycles in each direction, and the credit
   counters of the port stay at ``DEPTH`` and ignore ``tx_credit`` for the
   same time. The 2 cycles are the cycle in which the partner sees the level
   fall and the next, in which it may still send. The reset lasts at least
   4 cycles and ``rx_ready`` may rise up to 4 cycles after it ends, so the
   router can hold the level for 8 cycles and serve links with L up to 3.
#. A credit pulse on a VC whose counter is at ``DEPTH`` leaves the counter
   at ``DEPTH``, and the count of credits owed per VC stops at ``DEPTH``.
   With a partner that breaks the protocol the FIFOs, the counters and the
   framing toward the next router stay correct, and the counters return to
   ``DEPTH`` once the link is idle.
#. A VC is eligible for the pick as in step 1 above, with the tail clause.
#. The steered pick is used only with the hold of steps 2 and 3.
#. A tile keeps its VA request on one input VC until it is granted, and
   chooses the lowest-numbered VC with a head at its front when it asks
   anew. A tile that moved its request between VCs could miss every cycle
   in which the output VC is free, as the steered pick does in case 4. The
   model does not check a moving request.
#. An output VC is free from the edge after its tail's grant. VA can't
   grant it in the cycle of that grant.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

Both models leave out the data path, route computation, drops,
configuration, the configuration response as a ninth requester, counters
and events. The link model keeps no time. It replaces the bound on the
round trip by a guard: a side leaves reset only after its partner has seen
its level fall and everything that the partner sent before, its flush
included, has arrived. The sender's own input is not modelled, so whether
its flush lowers its level is left open in every run.

The allocation model keeps route computation (RC1 and RC2), ST1, ST2 and
the link out of the pipeline. A route is known when the head is written,
and a granted flit reaches the next router at the grant edge. The upstream
of each input sees a credit for every free FIFO entry at once, which lets
it send more than a real link can, so the input FIFO overflow check guards
only the model and the link model covers the upstream's credits. Flushes and ``va_release`` are left
out. The runs with any route were cut from 3 inputs to 2, with a single VC
on input 1, fixed packet lengths and the output VC tied to the input VC,
because 3 inputs gave more than 2,000,000 states in 280 s with no end in
sight. ``alloc_stall`` has no drains check, because rumur's liveness pass
on it ran past 5 minutes. Case 4 is checked with fixed routes and packets
that never end. The speculative switch allocation of the section
Throughput is not modelled.

Rules that the RTL does not follow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These were read from the RTL, and none has a bench run of its own yet.

* Rule 2. When ``tx_ready[p]`` falls, the output stops sending, and the rest
  of a cut packet is sent once the level rises. The partner counts those
  flits as link errors and discards them, which ``link_continue`` shows to
  be safe.
* Rule 3. A flush frees a held output VC through ``va_release`` even when the
  packet's head has left, so the next router can lose the next packet on
  that VC, as ``link_release`` shows.
* Rule 5. The router holds ``rx_ready`` low for at most 8 cycles after a
  reset starts, so links longer than 3 cycles in each direction are not
  served. *Essexite-RTR integration notes* bound the link to 3 cycles.
* Rule 9. A tile's VA request moves between its waiting input VCs, so a
  waiting head has no bound on its wait for an output VC that others keep
  taking.


Size
----

``DEPTH`` is 6, the largest value that the requirements allow. The tile at
``DEPTH`` 6 synthesizes to 13,687 cells, well short of the estimated 22,500
even there, and the cycle model gains 12,500 to 14,500 ppm from ``DEPTH`` 4
to 6 without reaching the limit at any depth. Nothing is padded to reach a
count.

=========================  ========  ===========================  ==================
Cells                      Planned   Measured                     Run
=========================  ========  ===========================  ==================
tile after synthesis       22,500    13,836                       ``port_tile_09``
tile, placed                         18,228                       ``port_tile_09``
top's own logic            15,000    11,442 after synthesis       ``router_12``
top, placed                          36,777                       ``router_12``
unique                     37,500    25,278 after synthesis
placed instances           195,000   122,076                      ``router_12``
=========================  ========  ===========================  ==================

The placed count leaves out fill, decaps and taps. The top's placed count
holds the spine's repeaters and about 2,200 port buffers on top of its own
logic. The planned counts are corrected to these figures.

RTL freeze
----------

The RTL is frozen at commit ``41fe2ff``, the last change to ``rtl/``, with
line and branch coverage above 90% at both levels in CI. The tile's outline
is 100.44 x 66.96 um (6,725 um2) and the router's die 430.27 x 209.52 um
(90,151 um2). A later change to the RTL needs a reason from a report, a
review or a failing test, named in its commit.

What was run
------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Used here for
   * - synthesis and floorplan of the tile at ``DEPTH`` 6
       (``make port_tile-synth``, ``make port_tile-floorplan``)
     - tile outline
   * - tile stitch and placement (``make port_tile-stitch``,
       ``make port_tile-place``)
     - chains, vectorless power for the grid
   * - ``port_tile_01`` to ``port_tile_03``
     - the tile to GDS and its first sign-off (cells, power, IR drop, the
       loop inputs' miss)
   * - ``port_tile_04`` to ``port_tile_07``
     - the loop inputs closed in the tile, its clocks, SLVT share and
       utilization
   * - trial top on tile views written before the tile's clock tree, and
       ``router_01``
     - fence, allocator reach, clock figures, via arrays, top chains,
       ``scan_en`` held by case analysis in func mode
   * - ``router_02``, ``router_03``
     - allocator loop and long nets met flat at SS, hold at FF on the link
       inputs
   * - ``make model-cycle`` (71 s on two threads)
     - throughput, choice of allocation design, starvation case
   * - ``make model-fabric``
     - route table rules and distances
   * - ``make bench``
     - throughput and head latency on the RTL
   * - ``make model``
     - protocol model results

The runs named ``port_tile_*`` and ``router_*`` have records under
``runs/``. The top's layouts rest on tile views that are not final, so their
timing, clock and IR figures are estimates. The top has not been through
sign-off, and no level has passed it, so no figure here is signed off. The
flat timing, clock and IR checks have not run on a final layout of both
levels. Every other figure in this plan is a planning estimate or a
derivation from the requirements.
