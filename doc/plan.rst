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
     - Output register (``tx`` pins), through one of the two 7:1 columns of
       ``spine_in`` when the output queue is empty, or from the queue's
       oldest word. The other arriving words are written into the queue.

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
registers that pick as its request. A flush's zero tail for an output whose
own level is 0 needs no credit (section The tile's own level on the output
side). The top runs one round-robin arbiter per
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
     - Two column selects, two 7:1 columns, the output queue of ``QUEUE``
       words with its bypass, the output register and the four credit
       counters of the ``tx`` link.
   * - ``vc_allocator``
     - top
     - One round-robin arbiter per output VC (8 ports x 4 VCs) over the
       eight tiles and, for output 0, the configuration response, in two
       ranks.
   * - ``switch_allocator``
     - top
     - Two grants per output over the requesting tiles and, for output 0,
       the response, with the occupancy of each output queue.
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
     - ``va_req``, ``va_port``, ``va_vc``, ``va_ready``
     - out
     - 4, 4 x 3, 4 x 2, 4
     - one request per input VC, with its output port, output VC and
       rank
   * -
     - ``va_release``, ``va_release_port``, ``va_release_vc``
     - out
     - 1, 3, 2
     - frees an output VC held by a flushed input
   * -
     - ``va_gnt``
     - in
     - 4
     - grant of each request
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
     - 2, 2 x 3, 2 x 2
     - select and output VC of each column of this tile's output
   * -
     - ``credit_one``, ``credit_two``
     - out
     - 4, 4
     - this output's credit counters at 1 or more, and at 2 or more; 0 and
       1 on every VC while the tile's own ``rx_ready`` has been 0 for two
       cycles (section The tile's own level on the output side)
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
     - 1
     - a link error on ``rx``
   * -
     - ``event_excess``
     - out
     - 3
     - excess credits on ``tx`` in the cycle, 0 to 4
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
1,370 pins go on the inner long edge.

Output speedup and VC allocation
--------------------------------

The first design kept an output VC for about 14 cycles for a packet of 4.5
flits, because each input served two or three owning VCs at one flit a cycle
in all, and each output took one flit a cycle. Heads waited for an output
VC in about 47% of input VC cycles. Two changes shorten that hold, and
two more were modelled and left out. Their shares were measured in the
cycle model before the RTL changed (see *Throughput model* below).

Two grants per output
~~~~~~~~~~~~~~~~~~~~~

The switch allocator grants up to two flits a cycle to each output, from
two different inputs. The output unit has two 7:1 columns and an output
queue of ``QUEUE`` words of 132 bits in front of the ``tx`` register. In the
cycle after the grant, column 0's word goes straight into the ``tx``
register when the queue is empty, so an uncontended head still leaves in
cycle 7, and any other arriving word is appended to the queue. The queue
moves one word into the ``tx`` register every cycle that it holds one.
Column 0's word is always ahead of column 1's, and flits of one input VC are
granted in order one a cycle, so per-flow order holds.

Credits are still taken at the grant. A queued word therefore always has a
place downstream, or is discarded, as a zero tail granted without a credit
is, so the queue drains at one word a cycle without a stall, also while
``tx_ready`` is 0 (the words are then discarded). The switch
allocator can then keep each output's occupancy from its own grants. Let
``O(c)`` be the words in the queue at the start of the cycle in which the
grants of cycle c arrive, and ``g(c)`` the grants of cycle c. Then
``O(c+1) = max(O(c) + g(c) - 1, 0)``, and a second grant is given only
while ``O(c) < QUEUE``. One grant a cycle always fits. The count comes from
registers, so it is early in the allocator's cycle. ``QUEUE`` is 16.

The configuration response reaches tile 0 through tile 1's spine slot. On
output 0 the response has its own place in the forward pick, and while the
response and tile 1 both ask, the backward pick takes neither of them, so
they are never granted in the same cycle.

VC request vector
~~~~~~~~~~~~~~~~~

A tile sends one VC-allocation request per input VC (``va_req[v]`` with its
output port and output VC), so a waiting head no longer takes turns with the
other heads of its input. Where two heads of one tile want the same output
VC, the tile registers one of them, chosen round-robin, and the slots of one
tile always name different output VCs. A registered request stays as it is
until it is granted or the input is flushed. The VC allocator keeps one
round-robin arbiter per output VC over the eight tiles and, on output 0,
the response, so every arbiter has nine inputs at most, and a tile can win
several output VCs in one cycle. The late grant of each slot only selects
between that slot's two prepared next values.

Parts that were not built
~~~~~~~~~~~~~~~~~~~~~~~~~

Two more parts were modelled and left out, because the model showed no gain
that pays for their cost on the allocator loop.

An ownership cap would let an input hold at most two output VCs, so that
output VCs go to packets that are being served. It lowers the link-rate
figure in every form that was modelled (with two grants and the vector at
``DEPTH`` 6 and ``QUEUE`` 16: 766,210 ppm without a cap, 755,711 with a cap
of 2, 766,337 with 3). A cap also needs an exemption to keep the fabric free
of deadlock. Give each input channel (a link and a VC) the level ``hops`` of
the packets that it carries: 0 on the host port, and k+1 on VC k of a fabric
port. A packet at level h waits only for an output VC of level h+1, or of
the host port, which drains, for credits of that channel and for the
switch. A cap adds a wait for packets of the same input. If such a wait may
go to a level at or below h, a head at level 3 can wait for owners at levels
1 and 2, and on a five-router ring of the pod every link then holds a packet
on VC 0 owning output VC 1 without a credit, a packet on VC 1 owning output
VC 2 without a credit, and a capped head on VC 2, so nothing moves. A cap
must therefore hold a head back only while every output VC that its input
owns or asks for belongs to a packet of a higher level. The model's ring of
five routers locks within 27,000 cycles without that rule and runs 200,000
cycles with it.

A ready rank would let a head whose tail is in its FIFO, or whose FIFO is
full, win VC allocation over other heads. It adds about 800 ppm on the
workload as the testbench then sent it, less than the spread between seeds,
and about 6,000 on the paced workload (section *Fourth attempt: a shorter
credit loop*), and costs the VC allocator about 30 ps and 2,760 cells.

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
tile rows              78.84 each  from the tile's abstract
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
120.42 um), one tile and the east margin, 501.12 um. Its height is the two
strips, the two tile rows and the spine, 233.28 um. The tile of the
throughput revision (118.26 x 78.84 um) gives these sizes. In the
router's final DEF of release 1.0 the floorplan script has placed the tiles
from x = 16.272 um at a pitch of 120.384 um, so the channels measure
2.124 um and the east margin 5.436 um.

No signal crosses between two tiles of a row, because a tile has pins on its
long edges only. The channel only keeps the tiles' obstructions apart, so
that the router has clearance at each tile corner, and it is far under the
12 um limit. Rows are cut 0.54 um from each tile and pieces under 14 um are
removed, so no cell lands in a channel.

Each tile has 276 link pins on its outer edge. Every link port of the top is
placed on the die edge exactly over its tile pin, on the pin's layer, and
its buffer is kept in the strip between them. A ``BUFx2`` (0.087 um2) with
room for three hold buffers a port takes about 100 um2 of the 500 um2 of
strip in front of a tile. ``clk`` is on M7 on the south edge, 8.08 um from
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
spine and up to about 180 um along it. The floorplan script stops if any
tile's allocator pins are more than 230 um from the fence centre, which the
loop's spare of 45 ps allows at 0.55 ps/um beyond the 190 um first planned.
Each um of tile width adds about 1.5 um to that distance. Top signals are
routed on M2 to M7, and M8 and M9 carry power only.

The fence holds 419 cells (122 um2) in 14.96 x 14.85 um, since only the
arbiters' registers and the cells that the placer puts in it are counted
there, and the allocators' logic spreads along the spine around it. With
the revised tile of 118.26 x 78.84 um the farthest tile allocator pin is
214.3 um from the fence centre (the router's floorplan stage).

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
at the router's pins. Through release 1.4 the hold side of every budget is
0 ps.

Release 1.5 refines the budgets from the top's measured windows
(``constraints/port_tile_1_5.sdc``, which only release 1.5 reads). On two
builds of both levels that differ only in the tile (runs ``router_36`` and
``router_37``), each tile pin's latest arrival at SS and earliest at FF, or
for an output its setup and hold required times, were read in all eight
instances and both modes against each instance's reference register, and
the binding instance set each figure. Each port's guard is the movement of
its figure between the two builds, at least 10 ps of setup and 5 ps of
hold, which lie over the reference registers' own spread (4.8 ps late at SS
and 2.3 ps early at FF among the 200 nearest the mean). The rules:

* No setup side is loosened. A ``-max`` that the latest arrival and its
  guard pass is tightened to cover them, and the router's 450 ps at its
  pins stays checked end to end by the router's sign-off.
* Each input's ``-min`` is its earliest arrival less its guard, but for
  the link inputs, which get -5 ps. Their earliest arrival less the guard
  would be 3 to 14 ps, and a tile built so left that delay to the top's
  hold ECO, which also aimed the link inputs at 10 ps, in front of the link
  pins, where the rows are full: 232 of its 289 hold buffers were legalised
  out of reach and taken back, and the top stopped 9.7 ps under hold at FF
  (run ``router_38``). The ECO now aims them at 2 ps, as in release 1.4. At -5 ps the tile
  keeps the link inputs' hold delay behind its pins, as this section's
  account of release 1.0 found it must, and the flat check's 5 ps floor on
  them, which ``router_36`` missed at 3.7 ps, gains 5 ps.
* A tile-to-tile path gives its hold slack to the receiving input only, so
  every output keeps a hold side of 0 ps.
* The budgets are set once. A pin that later leaves its budget is closed at
  the top, by bringing the top's arrival back.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Tile pins
     - Latest, ps
     - Earliest, ps
     - ``-max``, ps
     - ``-min``, ps
   * - ``rx_data``, ``rx_head``, ``rx_tail``, ``rx_valid``, ``rx_vc``
     - 516.6 to 533.3
     - 14.9 to 19.1
     - 527 to 544
     - -5
   * - ``tx_credit``, ``tx_ready``
     - 525.5, 516.4
     - 8.7, 9.3
     - 536, 527
     - -5
   * - ``va_gnt``, ``sa_gnt``, ``xb_*``, ``cfg_cmd_ready``
     - 543.8 to 773.5
     - 122.9 to 178.5
     - 825
     - 115 to 172
   * - ``scan_in``
     - 576.9
     - 78.5
     - 640
     - 60
   * - ``spine_in``
     - 555.1
     - 64.6
     - 566
     - 59
   * - ``credit_one_in``, ``credit_two_in``
     - 455.0, 456.0
     - 51.7, 47.9
     - 500
     - 46, 42
   * - ``cfg_wr``, ``cfg_index``, ``cfg_wdata``
     - 444.2 to 596.9
     - 90.6 to 108.0
     - 500, 500, 647
     - 103, 69, 81
   * - ``rst_n``
     - 632.4
     - 121.3
     - 695
     - 115
   * - ``rx_credit``, ``tx_data``, ``scan_out``
     -
     -
     - 491, 494, 521
     - 0
   * - ``scan_en`` in shift mode
     - 1,253 to 2,444
     - 263 at FF
     - 5,000
     - 0

``scan_en`` held its value by case analysis in both modes through release
1.5, so no window of it was measured and its 490 ps bound only the tile's
own layout, which times it at the core clock. Release 1.6 times it in shift
mode (section Test), where the top's buffer tree, built for slew, brings it
to the tile pins 1.3 to 2.4 ns after the clock at SS (run ``router_42``).
Its shift-mode ``-max`` is half the shift period, 5,000 ps, which adds a
budget where shift mode had none and loosens no budget that was timed.

The loop inputs keep 825 ps, 51 ps or more past their latest arrival, so
the flat check's 40 ps floor on the loop is where release 1.4 had it, and
the loop stage spends the wider hold side on setup (the loop inputs' setup
in the flow's extraction rose from 4.5 to 11.8 ps in the release build). The other outputs keep
490 and 820 ps, which cover their windows with the tile's uncertainty
counted. The run record *Tile, the pins' windows at the top and the refined
budgets* gives every port's figures and guard. ``make check-tile-budgets``
judges every pin of the final layouts against these budgets with guards of
10 and 5 ps, and ``make check-tile-references`` holds the tile to its
floors under each of the 200 registers nearest the mean.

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

From release 1.4 on, the clock tree stage reads the tile's insertion delay
from the tile's slow view, as the clock path to its latest register
(``max_clock_tree_path``) at the slew of the tile clock pin, and adds a
delay buffer to a tap while its registers are at least half a buffer's
delay early. The tile's link input registers sit behind a clock gate among
its latest registers, and the top's port budgets count from the top's own
registers, so a top tree timed to the middle of the tile's registers costs
every link input hold at FF.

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
H-tree are built explicitly by the clock tree stage on M6 and M7. The stock settings price every clock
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
the output register's payload and the counters, and from release 1.4 the
FIFO entries' route fields, the route unit's RC1 registers, the counters'
upper parts and the decoder's ``value``) are written with zeros at that
edge. The second cycle in reset keeps the cleared outputs on the pins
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

``make check-reset`` holds ``rst_n`` low for those 4 cycles with every
link idle, ``tx_ready`` high and ``scan_en`` low, and reads every register
in the first cycle out of reset, on the RTL and on the synthesis and final
netlists of both levels. Each runs twice, once from every register unknown
and once from random register values. The rules are these:

- Every register is known.
- Every register reads 0, except the pointers, credit counters, ready
  levels and reset registers that ``scripts/reset_check.py`` lists, each
  with its reason.
- Each netlist equals the RTL register by register, by the names that
  synthesis keeps.
- A random start gives every value that the start from unknowns leaves
  known.
- No control output is unknown in the 40 cycles after reset.

The random start is needed because an unknown clock gate enable gives an
unknown clock edge, which the simulator takes as a rising one. A bank whose
gate lacks the reset term, but whose write data the reset forces to zero
(the table rows), then reads 0 from unknowns. Both cases of a gate without
the reset are kept in ``tests/cases/check_reset`` and fail in ``make
check-cases``. The spare registers are left out. Their data input is tied
low and their clock pin is on a leaf, so they read 0. The top's 32
chain-end registers, which layout adds, must be known.

Test
----

The router has full scan at both levels and two modes.

========  ===============  ===========  ==========================================
Mode      ``clk`` period   ``scan_en``  Use
========  ===============  ===========  ==========================================
func      1.000 ns         0            functional operation
shift     10.000 ns        timed        scan shift and capture at 100 MHz
========  ===============  ===========  ==========================================

Func mode holds ``scan_en`` at 0 by case analysis. Left free there, its
input delay ran through its buffer tree into every scan flop and clock gate
and set the worst slack of both levels (run ``router_01``). Shift mode
leaves it free, so that its 450 ps input delay is timed into every scan mux
and clock gate at the shift clock, for the shift and the capture edges
alike. The top's buffer tree is built for slew and brings ``scan_en`` to
the tiles 1.3 to 2.4 ns after the clock at SS, so the tile's budget for
``scan_en`` in shift mode is half the shift period, 5,000 ps, and 490 ps
in the layout's timing, which times it at the core clock. The chain end
registers and the tile reset register stand beside the ``scan_en`` pin and
are clocked about 60 ps after the mean arrival that its input delay counts
from, so a stage of the top between resize and routing puts delay cells
ahead of them until each has 20 ps of hold in shift mode at SS and FF (run
``router_42``).

There are 36 chains. Chains 4k to 4k+3 run through tile k and chains 32 to
35 through the top's own logic. The flops are replaced by scan flops after
the floorplan, and the chains are stitched by location after a first global
placement. The flops are cut into four columns of equal count, west to
east, and each column is walked in bands of four rows.

The tile's clock tree stage stitches its chains again, leaf by leaf. A link
between flops on two clock leaves carries the skew and derates between
them, and on the first stitch about one such link in ten came under 5 ps
of hold at FF and took delay cells, while links within a leaf did not. The
flops are grouped by leaf, the groups are cut into four columns of equal
count by their centres and walked in bands of four rows, and each leaf is
walked from the flop nearest the last one taken. Then 866 of the 8,124
links join two leaves, and the links take about 27 mm of wire against 10 mm.

=====================  ================  ==================================
Chains                 Flops per chain   Run
=====================  ================  ==================================
tile, 4 per tile       2,032             clock tree stage of the tile
                                         (``make port_tile_1_6-cts``)
top, 4                 363 and 364       ``make check-floorplan``
=====================  ================  ==================================

The tile chains set the shift length. With the top's register at each end
of a tile chain, a full load takes 2,034 shift cycles, 20.3 us at 100 MHz.
Every clock gate (``ICGx1`` in the ``clock_gate`` wrapper) takes
``scan_en`` as its test enable, so gated registers shift. The gates cover each FIFO entry, each table row, the
output register's payload and the counters.

Power grid
----------

The package's bumps lie on a 50 um grid whose first bump is at (25, 25) um
from the die's lower-left corner. A bump whose column and row indices add up
to an even number is VDD, and one whose sum is odd is VSS. The die of
501.12 x 233.28 um holds 10 columns and 5 rows of bumps, 25 of each net,
and every 16 um pad lies inside it. The M9 straps end a little below the top
row of bumps, which is therefore fed at fewer points (*Essexite-RTR power
grid*).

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
Each input's link has 781 slots in every 1000-cycle frame, spread evenly.
Cycle p of a frame (0 to 999) is a slot when 781(p + 1)/1000 and 781p/1000,
rounded down, differ, so slots are at most 2 cycles apart. Each frame's 781
flits are planned as packets of 1 to 8 flits. A packet whose first flit is
flit f of its frame (0 to 780) is queued whole, in one of four per-VC queues
in front of the link, in cycle 1000f/781 of the frame, rounded down. That is
1 or 2 cycles before slot f, counting slots from 0, and the packet can leave
in the cycle in which it is queued. In each slot the upstream sends one flit
from a queue that has a flit and a credit, round-robin over the VCs. It can
use a credit pulse on ``rx_credit`` in cycle c for a flit on ``rx`` in cycle
c + 4. The link has no spare slots, so a slot in which no queued VC has a
credit is lost for good. Each output's receiver takes every flit and pulses
its credit on ``tx_credit`` 4 cycles after the flit is on ``tx``.

The draws below are part of the workload, and so are the partners' delays
of 4 cycles each way. They stay as they are when the router's own pipeline
changes.

=======================  ====================================================
Item                     Draw
=======================  ====================================================
frames                   2 of warm-up and 20 measured (``+frames=N``), the
                         first starting 4 cycles after the tables are written
packets                  1 to 8 flits, uniform, and the last packet of a frame
                         takes the rest once 8 or fewer flits are left, so no
                         packet crosses a frame
output port              uniform over the seven other ports
route table              random, the same in every tile. Each candidate's port
                         is uniform over 0 to 7, its distance is 0 to 3 one
                         time in four and 0 or 1 otherwise, and its weight is
                         0 one time in five and 1 to 3 otherwise. Entry d
                         from 48 to 55 holds one candidate, port d mod 8,
                         distance 0, weight 1, and entry 63 one candidate,
                         port 0, distance 0, weight 1.
flows                    4 for each pair of input and output, found in at
                         most 20,000 tries. A try draws a destination uniform
                         over the 64 entries, a flow label uniform over 16
                         bits and a VC, and is kept when the table routes it
                         to that output at one or more of the input's hop
                         counts. Two flows of a pair may be the same.
hop count                0 on the host port. On a fabric input, drawn per
                         packet, uniform over those of the counts 1 to 4 at
                         which the table routes its flow to the flow's
                         output, so 1 to 3 for a fabric output and 1 to 4 for
                         the host output. The route is worked out at each
                         count, because the legal candidates, and with them
                         the weighted pick, change with the count.
VC                       per flow on the host port, and per packet on a fabric
                         input, uniform over the four
payload                  random in body flits and in bits 63:26 of a head. A
                         head carries the testbench's tag, flow and sequence
                         number in bits 127:64.
random stream            one stream of the testbench's own generator for each
                         seed (``+seed=N``), drawn in this order: the table,
                         the fields of the table writes and read-backs, the
                         flows, the plans of every frame and input, and then
                         each packet as it is queued
figure                   flits accepted on ``rx`` at all eight inputs in the
                         20 measured frames, per million port-cycles, rounded
                         down. A flit counts in the cycle in which it is on
                         ``rx`` while both ready levels of its link are 1.
=======================  ====================================================

The VC of a fabric input's packet is spread evenly over the four, as the
requirements give the traffic, and is not tied to the hop count as it would
be on a link of the pod, where a packet on its nth hop arrives on VC n-1.
The testbench prints the slots lost with flits queued and doesn't check
them. The saturated run (``+test=saturation``) tops every input up with
whole packets whenever fewer than 24 flits are queued, so 24 to 31 are
queued after each top-up. Its source sends in any cycle and uses a credit
in the cycle after its pulse. It measures 5,000 cycles after 1,000 of
warm-up.

The partners' delays equal the router's own halves of the credit loop as
built (section *Credit loop* above, and *Essexite-RTR interface*, section
Link protocol), so a workload link behaves like a link of zero length
between two routers, and the loop is 8 cycles. The receiver takes 4 of
them, from a flit on ``rx`` to its pulse on ``rx_credit``. The other 4 are
the sender's. A pulse on ``tx_credit`` in cycle c raises the counter, which
the pick sees in cycle c + 1, the grant takes the credit in c + 2, the flit
is in the spine register in c + 3 and on ``tx`` in c + 4.
``+test=latency`` measures the same 4 cycles at the router's own outputs,
since the flit that follows a VC's first ``DEPTH`` flits leaves 8 cycles
after the flit whose credit it takes. The cycles that the directed runs
expect of the pipeline stand once, as named constants, in the testbench's
pipeline package (``tb/router_pipeline.sv``), and the workload's own
constants in ``tb/workload_pkg.sv``.

Each seed draws its own route table, flows and packets, and the figures of
single seeds spread by about 5,000 ppm. The workload's figure is therefore
the mean over many seeds, and ``make bench-seeds`` runs seeds 1 to 200. At
commit ``1d850c9`` it gives these figures on the delivered RTL.

=====================================  ==========
Link-rate run, seeds 1 to 200          ppm
=====================================  ==========
mean                                   732,766
standard deviation between seeds       4,944
standard error of the mean             350
lowest, seed 101                       712,943
highest, seed 16                       741,931
seed 1, which sign-off runs            741,856
=====================================  ==========

The saturated run (``make bench-one TEST=saturation SEED=n`` at the same
commit) gives a mean of 737,346 ppm over the same seeds, with a standard
deviation of 8,202 ppm. With its own generator in place of the
testbench's (``--own-draws``), the cycle model gives 732,526 ppm over
seeds 1 to 200, against 732,840 on the testbench's draws, so the figure
follows from the draws as the table above gives them and not from the
testbench's stream (commands of section *Model and testbench* below).

Cycle model
~~~~~~~~~~~

The cycle model (``make model-cycle``) follows the testbench's link-rate
run as the testbench sent it before it was paced to the link's slots. On
the plain pick at ``DEPTH`` 6 it printed the testbench's figure on every
seed that was run. It carries the four parts of the throughput revision,
each switched on its own, as the tile and top interface of the revision
defines them. With ``--slot-rule --fabric-hops-from 1 --upstream-delay 4``
it sends the workload of section *Throughput* on the testbench's draws.
Every figure below is a mean of seeds 1 to 3 over 400 frames of 1000
cycles after 2 frames of warm-up, from ``make model-cycle``, unless its
table says otherwise. The first designs (plain, steered and speculative
picks) are in the same file. The full tables, with ``DEPTH`` 3 to 6 for the
first designs and every ``DEPTH`` and Q for the revision, are in the
results file that the target writes.

Model and testbench
~~~~~~~~~~~~~~~~~~~

The first model gave 635,493 ppm for the plain pick at ``DEPTH`` 6 where
the testbench gave 617,918 (``+test=workload``, seed 1, 20 frames). Most of
the difference lies in the workload, and the rest in two faults of the
model and in the testbench's credit timing. The model's seeds shared one
random stream (seed s started s draws along it). Its upstream used a credit
4 cycles after the pulse on ``rx_credit``, as the workload specifies, where
the testbench's source of that time used it in the next cycle. The model
was matched to that source, and the testbench now uses the workload's
delay. The model also let a head ask for VA a cycle early in two cases that
the RTL handles as follows:

* A head behind a tail that is granted in cycle c asks at the end of c+1,
  because the input VC's ownership falls one cycle after the tail's grant.
* A head whose route is written in this cycle asks only when no other head
  of the tile waits.

The rest is the testbench's workload of that time, which the model draws
exactly as the testbench did. The testbench fills a random route table and
finds 4 flows for each pair of input and output. A fabric packet's hop count
was drawn from the counts that make its flow's route legal, starting at 0.
Fabric traffic therefore also left on output VC 0, which already carries all
host traffic. The first model drew hop counts 1 to 3 and left VC 0 to the
host. The testbench also queued each packet whole at the planned time of its
head and sent a queued flit in any cycle, where the first model sent only in
the link's 781 slots of a frame.

The table shows each change applied alone to the first model and then on
top of the changes above it. The last change needs the route table and the
planned packets, so its figure alone includes them.

==========================================================  ==========  ==========
Change                                                      Alone ppm   So far ppm
==========================================================  ==========  ==========
first model                                                 635,493     635,493
each seed its own random stream                             635,384     635,384
upstream sees a credit 1 cycle after the grant              637,097     636,748
packets queued whole as planned, sent in any cycle          637,920     637,843
testbench's route table, 4 flows a pair, hop counts from 0  620,594     627,484
head behind a granted tail asks a cycle later               633,627     625,546
head in RC2 asks only if no other head waits                635,304     624,547
2 frames of warm-up instead of 20                           635,600     624,423
testbench's own random draws                                627,907     625,396
==========================================================  ==========  ==========

The route table is the main cause. The last step replays the testbench's
random stream draw for draw (its table, flows, plan and packets), so the
model's seed k is the testbench's seed k. The testbench binary for the
comparison was built from the committed RTL and testbench with
``make bench-one`` and run with the plusargs shown.

====  ====================  ====================  ========================
Seed  ``+test=workload``    ``+frames=400``       ``+test=saturation``
      testbench / model     testbench / model     testbench / model
====  ====================  ====================  ========================
1     617,918 / 617,919     619,837 / 619,838     595,250 / 595,250
2     628,043 / 628,044     625,928 / 625,928     605,100 / 605,100
3     634,268 / 634,269     630,422 / 630,422     610,400 / 610,400
====  ====================  ====================  ========================

The testbench truncates where the model rounds. Seeds 4 to 13 at 400 frames
agree in the same way. Seeds differ by up to 11,000 ppm because each seed
draws its own table, so a single seed's figure says little about a design.

Four features of the testbench's runs moved the figures. The testbench now
follows the workload in the first two.

* The source sent a queued flit in any cycle, up to one a cycle, while the
  link carries at most 781 flits in 1000 cycles. It therefore made up slots
  that the workload of the architecture loses for good. Under that slot rule
  the recommended design below accepts 743,004 ppm instead of 763,984 (10
  seeds), and the plain pick loses 463 ppm. The link-rate source now sends
  only in the link's slots, counted from the start of the first frame, also
  while the backlog drains, and a credit pulse can carry a flit 4 cycles
  later, where it could before carry one in the next cycle.
* Fabric inputs carried packets of hop count 0, which a packet on a fabric
  link of the pod never has. Starting the count at 1 raises the recommended
  design by 3,900 ppm (10 seeds, model's own draws). A fabric input's hop
  count is now drawn from the legal counts of its flow's route from 1 up,
  which are 1 to 3 for a fabric output and 1 to 4 for the host output. The
  saturated run and the reset runs draw from the same flows. The directed
  runs, such as ``+test=routing`` and ``+test=latency``, still choose their
  own hop counts, 0 among them.
* The saturated run keeps only 24 flits queued at each input and is not
  paced to the slots. It reads above the link-rate run on 9 of seeds 1 to
  10 and on 150 of seeds 1 to 200, but with so short a queue it doesn't
  show the router's margin above the link rate.
* With ``+frames=400`` the drain after the window needs more than its
  20,000 cycles, so the run prints its figure and then fails.

With the slot rule, the credit timing and hop counts from 1, the testbench
gives 741,856 ppm on seed 1 where it gave 751,300 (``make bench``,
``+test=workload``, seed 1). The table gives the testbench before and after
the change on the committed RTL, 20 frames after 2 (``make bench-one
TEST=workload SEED=n``, and ``TEST=saturation`` for the saturated run), and
the cycle model of the built design on the same draws (``router_model --run
--speedup 2 --pair any --queue 16 --vector --frames 20 --seed n``, with
``--slot-rule --fabric-hops-from 1 --upstream-delay 4`` for the new
workload).

==========  ==========================  ==========================  ==================
Seeds       Workload before, ppm        Workload now, ppm           Saturation, ppm
            testbench / model           testbench / model           before / now
==========  ==========================  ==========================  ==================
1           751,300 / 754,219           741,856 / 738,231           733,275 / 749,700
2           763,375 / 767,006           737,550 / 740,900           726,800 / 745,400
3           770,337 / 768,856           736,612 / 734,488           743,550 / 751,100
mean 1-10   760,553 / 760,780           737,386 / 737,613           735,145 / 745,513
mean 1-200  not run                     732,766 / 732,840           not run / 737,346
==========  ==========================  ==========================  ==================

The workload before the change was run on seeds 1 to 10 only. Seeds 1 to
10 lie above the mean of seeds 1 to 200 by 4,620 ppm on the link-rate run,
about three standard errors of a mean of ten, so ten seeds are too few for
the workload's figure.

The model does not follow the revised RTL flit for flit. On seeds 1 to 10
it is within 3,700 ppm of the testbench on each seed and within 230 ppm on
the mean, before the change and after it. Over seeds 1 to 200 it is within
74 ppm on the mean but up to 10,495 ppm on a single seed, so it checks the
size of the change and not each seed. Over 400 frames and 10 seeds, on the
same draws, it gives the built design 763,150 ppm as the testbench sent
before, 737,054 under the slot rule alone, 743,532 with hop counts from 1
as well and 738,471 with the credit timing too. The slot rule costs about
26,000 ppm, hop counts from 1 give back about 6,500, and the later credit
costs about 5,000 under the slot rule but under 200 without it (762,963).
The 743,004 above includes the ready rank, which was not built. The
saturated run takes the new hop counts but keeps its old source, which
sends in any cycle and uses a credit in the next, and its column gives the
testbench only.

Revision in the model
~~~~~~~~~~~~~~~~~~~~~

The four parts are built on the plain pick, as the tile and top interface of
the revision defines them.

* With speedup 2, the output keeps the top's count O and grants a second word
  only while O is below Q. Every cycle the model checks O against the real
  fill of the queue. The word goes straight to ``tx`` when the queue is empty,
  and credits return 4 cycles after the word's ``tx`` cycle. In the pairs of
  any two requesters the pointer moves past the forward pick. In the pairs of
  one per row, the row that gives the only grant alternates when O equals Q,
  and the configuration response sits in the row of tiles 0 to 3 with
  tile 1.
* With the request vector, a slot stays registered until its grant, and
  heads of one tile that want the same output VC take turns from the tile's
  pointer. A head whose route is written in this cycle may register its
  slot. Without that, the uncontended head latency would be 8 cycles.
* The cap counts owned output VCs, registered slots and the slots picked
  ahead of a head in this cycle, all from the cycle's registers. It holds the
  head only while every owner and requester of its input has a higher hop
  count.
* With the ready rank, a slot whose FIFO holds its tail or is full wins its
  output VC over the others.

You can run one configuration with ``router_model --run`` and the options
``--speedup 2``, ``--pair any`` or ``--pair row``, ``--queue Q``,
``--vector``, ``--cap N``, ``--no-hop-rule`` and ``--rank``. With ``--ring``
it runs the ring case below and prints every ring input's state if the ring
locks.

Every run on the plain pick, with or without the revision, gives an
uncontended head latency of 7 cycles and a body latency of 5 in the idle
router. The model has no flush, reset, link ready level, link errors or
excess credits, and it carries configuration responses only in the check of
output 0 below.

Figures of the revision
~~~~~~~~~~~~~~~~~~~~~~~

The first table has every combination at ``DEPTH`` 6, with Q 16 where the
output has speedup. The last four columns give the input VC states in
percent of all input VC cycles. "No cap" is speedup, request vector and
ready rank without the cap.

====================  ========  =========  ==========  =======  ======  =======  ======  ======  ======
Combination           Accepted  Slot rule  Saturation  Loaded   Hold    Asks VA  Not     Capped  Can
                      ppm       ppm        ppm         latency  cycles           asked           send
====================  ========  =========  ==========  =======  ======  =======  ======  ======  ======
plain pick            625,396   625,036    605,783     44.8     13.8    22.0     29.8    0       47.8
speedup, any two      754,488   721,000    722,927     38.0     10.9    21.9     30.2    0       44.3
speedup, per row      710,930   696,396    683,974     40.5     11.8    22.0     30.6    0       46.3
vector                641,511   640,761    612,565     43.5     13.8    40.9     9.6     0       49.1
vector, cap           629,259   629,072    605,192     44.7     13.3    35.9     8.9     8.4     46.3
vector, cap, rank     629,781   629,877    606,145     44.6     13.3    35.8     8.9     8.4     46.4
all four, any two     756,835   733,705    721,474     38.5     10.6    35.7     9.5     8.1     43.0
all four, per row     716,401   707,532    684,911     40.5     11.4    36.0     9.4     8.4     45.0
no cap, any two       767,025   744,408    735,511     33.7     10.7    37.4     9.1     0       44.0
no cap, per row       733,680   720,121    696,281     39.2     11.8    40.8     10.1    0       47.7
====================  ========  =========  ==========  =======  ======  =======  ======  ======  ======

The slot rule lets each input send only in the link's 781 slots of a frame.
Loaded latency is the mean head latency from ``rx`` to ``tx`` in the
link-rate run, and hold is the time from an output VC's grant to its tail's
grant. The second table gives the accepted figure over ``DEPTH`` and Q.

=================  =====  ========  ========  ========
Combination        DEPTH  Q 4       Q 8       Q 16
=================  =====  ========  ========  ========
speedup, any two   4      704,885   714,377   714,377
speedup, any two   5      721,428   736,543   741,328
speedup, any two   6      727,800   745,249   754,488
speedup, per row   4      679,011   682,795   682,795
speedup, per row   5      692,659   701,039   701,824
speedup, per row   6      697,792   707,855   710,930
all four, any two  4      699,908   709,530   709,530
all four, any two  5      719,486   736,219   740,297
all four, any two  6      726,306   746,765   756,835
all four, per row  4      676,369   682,609   682,609
all four, per row  5      694,272   703,483   705,184
all four, per row  6      700,210   712,357   716,401
no cap, any two    4      721,434   732,451   732,451
no cap, any two    5      737,854   753,519   758,171
no cap, any two    6      743,747   760,085   767,025
no cap, per row    4      696,488   702,138   702,138
no cap, per row    5      710,858   721,219   723,796
no cap, per row    6      715,869   728,571   733,680
=================  =====  ========  ========  ========

At ``DEPTH`` 4 the limit of Q 8 never stops a second grant, so Q 8 and Q 16
give the same figures. Without speedup the request vector gives 632,340,
639,558 and 641,511 ppm at ``DEPTH`` 4, 5 and 6, and with the cap 618,307,
626,570 and 629,259.

Below the link rate every combination with speedup keeps up to 700 flits a
frame. The table gives accepted ppm and mean head latency at ``DEPTH`` 6 and
Q 16.

=================  ===============  ===============  ===============
Combination        500 flits        600 flits        700 flits
=================  ===============  ===============  ===============
plain pick         499,997 / 11.0   599,158 / 25.0   625,440 / 44.6
speedup, any two   500,000 / 9.6    600,000 / 12.4   699,933 / 21.0
vector             499,998 / 10.8   599,716 / 22.5   641,660 / 43.3
all four, any two  500,000 / 9.5    600,000 / 12.2   700,000 / 20.8
all four, per row  500,000 / 9.7    600,002 / 13.3   696,391 / 29.6
no cap, any two    500,000 / 9.5    600,000 / 12.0   700,011 / 19.2
=================  ===============  ===============  ===============

The cap lowers every figure because it holds back heads that the request
vector would otherwise have placed. Under the hop rule it still binds in
8.1% of input VC cycles, and inputs own more than two output VCs in 26% of
input cycles (up to four). A testbench assertion that no input ever owns
more output VCs than the cap would therefore fail on correct RTL. With the
request vector and the cap but without the hop rule, the cap binds in 47.8%
of input VC cycles and the figure falls to 585,299. In the full combination
a cap of 3 binds in 1.9% of input VC cycles and costs 688 ppm against no cap,
and a cap of 1 falls to 712,294. The ready rank changes the figure by less
than 1,000 ppm in every combination (815 with speedup and request vector),
which is below the spread between seeds.

Model checks
~~~~~~~~~~~~

``make model-cycle`` fails unless each case below behaves as listed.

==================================================  ========================  ===================================
Case                                                Design                    Result
==================================================  ========================  ===================================
response every 8 cycles, saturated, Q 4, 20 frames  all four, any two         1,604 responses, never with tile 1
the same                                            all four, per row         1,638 responses, never with tile 1
the same, pair rule of output 0 dropped             all four, any two         83 pairs of tile 1 and the response
the same, second grant without the queue limit      all four, any two         23,181 words beyond Q
ring of five routers, DEPTH 4, 200,000 cycles       first VA, no cap          no lock in 3 seeds
the same                                            vector, cap               no lock in 3 seeds
the same                                            all four, any two         no lock in 3 seeds
the same                                            no cap, any two           no lock in 3 seeds
the same                                            vector, cap, no hop rule  locks in every seed
the same                                            all four, no hop rule     locks in every seed
==================================================  ========================  ===================================

In the ring, port 1 of each router feeds port 2 of the next, and each host
sends packets of 1 to 8 flits to a router 1 to 4 hops on. Without the hop
rule the ring locks within 4,507 to 79,868 cycles, in the pattern of case T1
of *Essexite-RTR design review*. In one lock that ``router_model --ring``
printed (seed 2, request vector and cap), a hop-4 head for the host is held
by the cap behind owners of hop counts 1 and 2 whose output VCs have no
credit. With the hop rule no seed locks, so the claim holds in this case.

Choice of design
~~~~~~~~~~~~~~~~

The RTL takes output speedup 2 with pairs of any two requesters and the
request vector, at ``DEPTH`` 6 and ``QUEUE`` 16 (766,210 ppm in the model).
Pairs of one per row lose 33,000 ppm. Synthesis of ``switch_allocator``
alone at SS under the loop budget gave both pair forms within 330 ps (any
two 302.7 ps placed and 1,774 cells, one per row 302.5 ps and 1,170 cells),
so the pair form with the higher figure went in. The cap lowers every
figure and is left out (section *Parts that were not built*). The ready rank
would add 815 ppm, within the spread of the seeds, while ``vc_allocator``
alone placed at 368 ps with the rank and 336.5 ps without it, against its
330 ps share of the loop, so the rank is left out too.

No combination reaches 780,000 ppm on the link-rate run. The limit is the
wait for output VCs. In the best design a head waits for an output VC in
46.5% of input VC cycles (37.4% with its request registered, 9.1% not yet
registered, mostly behind another head of its tile that names the same
output VC). An output VC is held for 10.7 cycles by a packet of 4.5 flits,
because each input sends one flit a cycle to the 1.8 output VCs that it
owns on average. On the testbench's earlier workload, whose fabric inputs
also sent packets of hop count 0, fabric output VC 0 carried those and the
host's traffic and was owned in 60.7% of cycles against 40.1% for VCs 1
to 3. With the first model's mix, which spreads hop counts 1 to 3 evenly,
the same design accepts 779,372 ppm (10 seeds), so the testbench's table,
with its 4 flows per pair, costs 15,000 to 18,000 ppm. Under the slot rule
the design accepts 743,004 ppm. The shortfall and its cause stay on the
pending list. On the delivered RTL the testbench accepts 732,766 ppm, the
mean over seeds 1 to 200 (section *Throughput*).

Fourth attempt: a shorter credit loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures of release 1.0 pointed next at the credit loop. One VC carries
at most ``DEPTH``/8 = 0.75 flits a cycle over its loop of 8 cycles, less
than the link's 0.781, and the workload run lost 7,384 of its 137,456 slots
with flits queued. The fourth attempt cuts the router's own half of the
loop from 4 cycles to 3 on each side of a link, with the partners kept at 4
and 4 as the workload gives them. It was worked in the cycle model and in
trial RTL, which was synthesized and simulated but not built. No form
reaches the figures that a design needs to go forward, so the RTL stays as
it is.

=========================  ================  =====================================================
Form                       Half cut          Change
=========================  ================  =====================================================
R, link-register pick      ``rx`` to         A body or tail flit in the link input register counts
                           ``rx_credit``     as present for its VC's switch pick, so an owning VC
                                             whose FIFO holds nothing else is picked at the edge
                                             that writes the flit. The grant pops it in the next
                                             cycle and its credit pulse follows, 3 cycles after
                                             ``rx``. Body latency falls to 4 cycles. Heads still
                                             pass RC and VA, so head latency stays at 7.
S, credit at the grant     ``tx_credit`` to  The switch allocator masks each tile request whose
                           ``tx``            output VC's counter is at 0 in the grant cycle, so the
                                             tile may pick an owning VC without a credit, which it
                                             does only while none of its VCs has one. A pulse in
                                             cycle c raises the counter at the edge, the grant
                                             follows in c + 1 and the flit leaves in c + 3.
S0                         ``tx_credit`` to  As S, with a pick that ignores credits.
                           ``tx``
=========================  ================  =====================================================

The table gives the cycle model on the paced workload, from ``make
model-cycle`` (section *Shorter credit loop halves* of its results). Every
form has speedup 2 with pairs of any two, ``QUEUE`` 16 and the request
vector, as built. The testbench's draws are seed 1 over 20 frames, and the
mean and lowest figure are over seeds 1 to 3 and 400 frames. The saturated
figure is the testbench's saturated run on its draws.

==========================  =====  =========  =========  =========  ==========  ======  =======  ======
Form                        DEPTH  Draws ppm  Mean ppm   Lowest     Saturated   Lost    VA wait  Hold
                                                         ppm        ppm         slots
==========================  =====  =========  =========  =========  ==========  ======  =======  ======
as built                    6      738,231    739,040    738,415    749,350     7,964   44.8%    12.0
R                           6      741,550    742,004    741,720    749,475     7,228   44.1%    11.8
S                           6      740,381    741,412    741,188    743,100     7,497   44.7%    12.0
S0                          6      742,075    738,260    737,583    742,000     7,254   44.9%    12.0
R and S                     6      743,694    743,144    742,378    761,150     6,808   44.0%    11.8
R and S0                    6      742,631    740,770    739,608    740,675     7,108   44.1%    11.8
as built, ready rank        6      744,338    745,691    744,927    758,225     6,759   44.5%    12.0
R and S, ready rank         6      749,162    749,402    749,004    751,175     5,935   43.7%    11.8
as built, bound             8      753,131    753,957    753,130    764,800     5,217   45.3%    11.7
as built, bound             16     766,294    768,771    767,655    771,425     2,756   46.1%    11.4
R and S, bound              16     765,456    769,199    768,586    773,950     2,803   45.6%    11.3
==========================  =====  =========  =========  =========  ==========  ======  =======  ======

Lost slots are those of the testbench's draws lost with flits queued, up to
the window's end. VA wait is the share of input VC cycles in which a head
waits for an output VC, and hold is the mean time in cycles from an output
VC's VA grant to its tail's grant. Head latency is 7 cycles in every row,
body latency 4 with R and 5 without, and the lone VC's loop at an output 7
cycles with S or S0 and 8 without. The model measures all three and fails
if one differs. ``DEPTH`` 8 and 16 lie outside the allowed 3 to 6 and are
bounds only.

In the model's mean R gains 2,964 ppm, S 2,372 and the two together 4,104.
With both, the testbench's draws give 743,694 ppm against the 780,000
needed, and the mean of three seeds 743,144 against 785,000. The loop is
not what holds the figure down. With ``DEPTH`` 16, where no VC waits on its
loop, the figure still stops at 768,771. Of the slots lost with both cuts,
54% fall where a queued VC owns its output VC and waits for credits on
their way back, 4 of whose 5 cycles from the grant to the credit's use are
the partner's, and 46% where a queued VC's FIFO holds a head without an
output VC. A head still waits for an output VC in 44% of input VC cycles,
and an output VC is held 11.8 cycles for a packet of 4.5 flits. The ready
rank, left out of the throughput revision for its cost on the VC allocator,
gains about 6,000 ppm on the paced workload, more than the 815 on the
earlier workload, and still leaves the figure near 750,000.

The trial RTL was kept as patches against the RTL, each touching the RTL
and the testbench's pipeline package only. The patches and their make
targets are no longer in the tree. Check out commit ``a4a5860`` to repeat
the figures below with them. There ``make loop-trials`` applies each patch
to a copy, synthesizes the tile with its own constraints, sizes it with the
tile's floorplan stage and synthesizes the switch allocator alone under its
330 ps share of the allocator loop and under 320 ps, the share less the
10 ps margin that a design needs, and ``make loop-bench`` runs every
testbench entry on each copy.

==========  ==========  ==========  ================  ================  ==========  ==========
Trial       Tile cells  Tile loop   Switch allocator  Tile outline, um  Workload    Saturated
                        inputs, ps  alone at 320 ps                     ppm         ppm
==========  ==========  ==========  ================  ================  ==========  ==========
as built    20,595      -61.7       319.7 ps, 1,955   118.26 x 78.84    741,856     749,700
R           20,667      -61.3       as built          118.26 x 78.84    739,825     744,150
S           20,765      -55.6       330.6 ps, 2,245   118.26 x 78.84    739,981     743,375
S0          20,375      -60.7       330.6 ps, 2,245   118.26 x 78.84    736,968     742,000
R and S     20,719      -69.7       330.6 ps, 2,245   118.26 x 78.84    745,112     761,150
==========  ==========  ==========  ================  ================  ==========  ==========

The workload and saturated figures are the testbench's seed-1 runs on each
copy, with the testbench's pipeline package changed as the trial's patch
gives. Every trial passes every run of ``make bench`` and ``blocked_vc``,
except S0, which fails ``blocked_vc``. Seeds 2 and 3, run by hand on the
copies, give means of seeds 1 to 3 of 738,673 ppm as built and 743,266 with
R and S, close to the model.

The tile's loop-input figure is the worst slack of synthesis's own layout
estimate at SS on paths from the loop inputs, and it moves by about 6 ps
between netlists whose paths from those inputs are the same. Only the
change with R and S is real. There synthesis folds the grant into the
select of the request's tail bit, so the grant is no longer the last select
in front of that register. ``make loop-request`` placed each trial tile
with the tile's own scripts up to the place stage, before the clock tree,
and reported the paths into the request registers. As built, the paths from
registers keep 136.1 ps and those from ``sa_gnt`` -0.6 ps, as in the tile's
own flow. With R they keep 77.2 ps and 0.4 ps, so R fits the tile's part of
the loop. With R and S the path from ``sa_gnt`` into the tail bit falls to
-19.1 ps and is the tile's worst. The switch allocator meets 320 ps as
built with 0.3 ps to spare, and the credit mask of S adds about 11 ps, from
``sa_vc`` through the select of the output VC's level and the request's
AND, so S misses the 10 ps margin. Every trial keeps the tile's outline. By
the floorplan script's sizing rule, worked by hand, about 40 um2 more of
cells would grow it to 119.07 x 79.38 um, past the goal. S0 fails a
directed case (``blocked_vc``) in which one VC of an input has no credit
while another has a flit and a credit. Its pick names the VC without a
credit every cycle, because the pointer moves only on a grant, so the other
VC is held back. ``make loop-bench`` required that failure.

No form goes forward. The shortfall stays on the pending list, and a fifth
attempt has to shorten the time that an output VC is held or let a head
wait for one without filling its FIFO.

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

Four Murphi models check the link protocol, the allocation pipeline, the
replay rule of the configuration response and the router's own ready level
at the smallest size at which requests collide. ``make model`` writes each run's
constants ahead of the model, translates it with rumur, compiles it with
``-O2 -mcx16`` and runs it on 2 threads with a limit of 300 s. A run either
passes or must end with one named error, and any other outcome fails, a
time-out included. A run that must fail uses one thread, so its trace is the
shortest one. Each model names situations that every passing run must reach
(rumur ``cover``), and a run that misses one fails. ``make model`` is not
part of CI, and ``make model-tools`` installs rumur from Debian.

The passing runs ``link_obey``, ``link_junk``, ``link_spurious``,
``link_release`` and the three ``alloc_built`` runs follow the RTL as built,
except that their sender discards the rest of a packet that a fall of the
partner's level cut (rule 2). The RTL sends that rest after the level
rises, which ``link_continue`` checks. ``alloc_output0``, ``alloc_outputs`` and ``alloc_stall`` add the
ownership cap and the ready rank, which were modelled but not built (see
*Parts that were not built*, which also gives the ordering argument for the
cap). The ``response`` runs follow release 1.3's rule for the
configuration response as planned, ahead of its RTL. Every other run is a
mutant that must fail, a response run in a setting where the planned rule
falls short, or a ``levels`` run (see *Ready level model*).

Link model
~~~~~~~~~~

``model/murphi/link.m`` holds the output unit of one router (the sender)
and the input unit of its partner (the receiver), with the receiver's path
on to the next router. Each direction of the link is an ordered queue of
flits or credit pulses and ready level changes, in which a message can wait
for any time, so a result holds for any link length unless the run assumes
a bound.

=====================  ====================================================
Item                   Model
=====================  ====================================================
VCs, ``DEPTH``         2, 2
round                  packets of 1 to 3 flits, 2 per VC (1 in ``link_junk``,
                       ``link_spurious`` and ``link_release*``), and at most
                       one reset of each side
sender                 credit counter and packet being sent, per VC, and
                       the output queue, which takes a credit at the grant
                       and sends or discards one flit at a time
receiver               FIFO, open packet, credits owed but not yet pulsed,
                       and whether the open packet's head was granted
receiver's path on     switch grant into the output queue, the queue, and
                       the next router, which checks framing and order
output queues          1 flit (2 in ``link_release*``)
=====================  ====================================================

A round ends when every packet is through and the link is idle, and the
next round starts from the same state. A reset clears the side's state and
lowers its ``rx_ready``. The sender that sees the receiver's level fall
holds its counters at ``DEPTH`` and clears its output queue. The output unit
as built marks those words stale instead (rule 11), which comes to the same
because a stale word is never sent. The receiver that sees the sender's
level fall flushes its input as rules 1 and 3 give.

The model checks the following, and stops at an unexpected message.

* With an obeying sender, no link error, excess credit or repeated ready
  level occurs, and every packet that no reset or flush touched reaches the
  next router whole, in order and once.
* While both sides are up and no level change is in flight, credits are
  conserved on every VC.
* In every run, the next router sees only whole packets, the FIFO never
  overflows, every counter is back at ``DEPTH`` once the link is idle, and
  no state is stuck (rumur's deadlock check).
* Every passing run reaches a zero tail waiting behind its own head in the
  output queue, and a flit in the output queue while the receiver is in
  reset.

Allocation model
~~~~~~~~~~~~~~~~

``model/murphi/alloc.m`` follows the allocation pipeline between the tiles
and the top cycle by cycle, from the VC allocation request to the next
router. One Murphi rule is one rising clock edge, whose parameters are the
flit that each upstream writes, whether a counter read starts a response,
and in the stall setting whether the next router frees an entry. The model
has 2 inputs and 2 outputs with 2 output VCs each. Input 0 stands for tile
1, whose spine slot the response shares on output 0.

========================  ===================================================
Register or table         Model
========================  ===================================================
input FIFO                ``DEPTH`` = 2 entries per input VC, with the route
                          of each head, whose output VC is its hop count
VA request vector         one registered slot per input VC. An output VC is
                          owned from its VA grant edge to its tail's SA grant.
VA arbiter                per output VC, round-robin over the inputs and, on
                          output VC 0 of output 0, the response. With the
                          ready rank, ready requests go first.
SA request                the tile's registered pick (VC, output, output VC,
                          tail). After a grant the pick searches from the VC
                          after the granted one, otherwise from the pointer,
                          so a refused request may give way to another VC.
SA arbiter                per output, a forward and a backward round-robin
                          pick from one pointer, the second only while the
                          top's count O(c) is below ``QUEUE``. On output 0
                          the response has a place after the inputs.
columns and output queue  last cycle's grants, column 0 first, and
                          ``QUEUE`` = 1 word, the least at which the second
                          grant's rule matters, bypassed when empty
credit counter            per output VC, taken at the grant edge, returned
                          one edge after the next router frees an entry
========================  ===================================================

At each edge the switch grants, the VC grants, each tile's next pick and
the new VA requests are decided from the registers, and then the columns,
credits, FIFOs and owners move on. A head written into an empty FIFO
registers its request at the same edge, which keeps the uncontended
latency. The model adds no other stall or bypass. Tiles register requests
as rule 13 gives. With the cap a tile also holds a head while the output VCs
that its input owns or asks for, and the requests registered ahead of it,
reach ``OWN_CAP`` (1 in the model), unless one of them carries a hop count
no higher than its own.

The model checks the following.

* A flit is sent only on the output VC that its input VC owns, no output VC
  is owned twice, no spine slot is written twice, the queue never holds
  more than ``QUEUE`` words, and the top's count always equals the words
  that the next cycle's grants will find.
* At ``tx``, packets are whole on every output VC, and packets of one flow
  (input VC and output) leave in order, checked by a tag that alternates
  between packets. No credit is overdrawn, and credits are conserved on
  every output VC.
* With the cap, an input holds or asks for more than ``OWN_CAP`` output VCs
  only through the hop exception, and the cap never holds a head behind an
  output VC of an equal or lower hop count on its input.
* VA wait. While a head of input 0 waits, and neither another slot of its
  tile nor the cap holds it back, no other input and no response is granted
  its output VC twice before it. With the rank only ready heads count.
* Switch wait. An eligible VC of input 0 goes without a switch grant for at
  most ``SA_LIMIT`` edges in a row.
* Progress. While the router holds flits or a response and every started
  packet is whole or fills its FIFO, no two edges in a row pass without a
  grant or a word on ``tx``. This stands in for rumur's liveness check,
  which ran past 5 minutes.
* Every passing run reaches two grants to one output, a second grant refused
  by a full queue, two heads of one input for one output VC, each wait at
  its limit, and the situations of the response, the cap and the rank where
  a run has them. The VA wait needs input 0 to share an output VC with
  input 1, which it does not with two outputs.

Input 0 sends single flits on VC 0 and two-flit packets on VC 1, input 1
two-flit packets on VC 0, and the settings differ in their routes.

===========  ================================================================
Setting      Routes
===========  ================================================================
output 0     input 0 to output VC 0 or 1 of output 0 (hop count 0 or 1),
             input 1 to output VC 0, which the response also uses, with tags
two outputs  input 0 to output VC 1 of output 0 or output VC 0 of output 1,
             input 1 to output VC 0 of output 0
stall        as output 0 without the response and the tags, with a next
             router on output 0 that may stall, and no progress check
===========  ================================================================

A plain cap holds a head of hop count 1 behind a request of hop count 0 on
its input, the wait of case T1 of *Essexite-RTR design review*
(``alloc_cap_plain``), and a cap that counts only owners is passed (case T3).

Response model
~~~~~~~~~~~~~~

``model/murphi/response.m`` follows the configuration response of release
1.3 through dips of the host's level (*Essexite-RTR interface*, section
Configuration). One Murphi rule is one rising clock edge of the whole
router, whose parameters are the host's level in that cycle, the words that
tiles win on output 0, whether the response wins when it asks and as which
column, the VC grant, a new read and tile 0's own level
in the next cycle. The link delay (``DELAY``, 0 or 1) is a constant of each
run.

==========================  ==================================================
Register or part            Model
==========================  ==================================================
decoder                     ``IDLE``, ``VC_WAIT``, ``SWITCH_WAIT`` and
                            ``LEAVE_WAIT``, with one counter of the cycles
                            left in ``LEAVE_WAIT``, loaded with
                            k + ``WINDOW`` - 1 at the grant (``WINDOW`` = 3
                            as planned). A fall seen in ``LEAVE_WAIT`` leads
                            to ``VC_WAIT``.
response's switch request   tile 0's credit level of the cycle and, with the
                            credit rule, of the cycle before. The response
                            wins or loses against the tiles at will.
tile 0's level              ``link_up_q``, ``fall_one_q``, ``fall_two_q`` and
                            ``out_ready``, and ``out_ready`` of the last 4
                            cycles for the quiet time
output 0                    the top's count (``QUEUE`` = 16), tile words won
                            at will while the tiles' credit level of the cycle
                            before is 1, a second word only with room, and
                            every copy of the response in tile 0 with the
                            words ahead of it and its stale mark
host                        its level, low for at least ``MIN_LOW`` cycles
                            once it falls (1 at zero delay, 3 at one cycle),
                            and the copies that it takes while both levels
                            are high
tile 0's own level          ``rx_ready[0]``. It falls only in the cycle after
                            a flush starts, stays 0 for at least 3 cycles and
                            rises at will. The response's switch request
                            needs it at 1 in the cycle before.
==========================  ==================================================

A read ends once the decoder is idle and no copy is left in tile 0 or on the
link, and the host starts the next read only then. The model checks the
following.

* No host takes a second copy of a response.
* Every finished read took exactly one copy. ``response_delay`` checks the
  stated outcome of a link of one cycle instead: none where the host's level
  fell in s + 1 or s + 2 of the last copy, one otherwise.
* Every copy on ``tx`` keeps the quiet time of *Essexite-RTR interface*,
  section Link protocol, so ``out_ready`` was 1 in each of the 4 cycles
  before.
* Every passing run reaches a fall of the host's level in g - 1 (while the
  response asks and loses), g, s + 1 and s + 2, a response behind a full
  count and as the second word, and a copy sent again that the host takes.
  ``response_delay`` also reaches a read that gets no response.

The model leaves out the response's data, the command's own cycles before
``VC_WAIT``, the VC allocator, whose grant comes at will, and the credit
counts, which the response's free loss of the switch stands for. Tile 1's
exclusion on output 0 is not modelled, since its words are among the tile
words. A reset of the router is not modelled, so its cancel of a read is
left to the testbench. Links longer than one cycle are not modelled. The
host's level is free within ``MIN_LOW``, which includes its dips after
ignored flits. Tile 0's flush may last any length, longer than a flush that
has no output VC to close. Only one read is open at a time.

The failing runs give these testbench cases. Each starts from an idle
router, with the response the only word for port 0, so s = g + 1. Dip
starts are given in the host's cycles, and the response cycles in
``response_early`` count from the fall as cycle 0.

=========================  =========  ======  =====  =====  ============================================
Run                        Dip start  Length  Queue  Delay  Expected outcome
=========================  =========  ======  =====  =====  ============================================
``response_1_2``           g          1       0      0      release 1.2 none, release 1.3 one, sent
                                                            again
``response_early``         g - 4      3       0      0      read accepted in cycle 2, response on
                                                            ``tx`` in cycle 7 or later (release 1.2 in
                                                            cycle 6)
``response_window_short``  s + 1      1       0      0      one, sent again (a window one cycle
                                                            shorter loses it)
``response_window_long``   s + 2      1       0      0      one, not sent again (a window one cycle
                                                            longer sends two)
``response_delay_once``    s + 1      3       0      1      none, the stated loss
``response_delay_short``   s          2       0      1      two, the dip is below the 3 cycles that
                                                            the link needs
``response_level``         g - 5      3       0      0      none with ``rx_ready[0]`` still 0 in
                                                            s + 1, one with the request held while
                                                            ``rx_ready[0]`` was 0 in the cycle before
=========================  =========  ======  =====  =====  ============================================

The testbench runs every case. The sweep of the response runs holds
``response_1_2``, the two window cases and ``response_delay_once``, and
``+test=response_model`` holds ``response_early``, ``response_level`` and
``response_delay_short``, with a dip of 1 cycle beside the 2-cycle one
(``tests/cases/response_dips/model_cases.txt``).

In ``response_early`` g is the grant of release 1.2's request, the first
cycle after the dip in which tile 0's credit level is 1. In
``response_level`` input 0's flush must outlast the dip, which needs an
output VC of input 0 whose zero tail waits for a credit.

Ready level model
~~~~~~~~~~~~~~~~~

``model/murphi/levels.m`` holds the host cycle of section The tile's own
level on the output side in one router with port 0 and port 3 on one VC,
FIFOs of ``DEPTH`` = 2 entries, an output queue of one word and packets of
2 flits. The host sends every packet to port 3 and takes every flit at
once. Partner 3 sends each flit that it takes from output 3 back into input
3 for port 0, so output 3's credits return only as output 0 delivers. One
rule is one event, and the host dips at most 3 times and partner 3 at most
twice, so rumur's deadlock check finds a stuck state once the dips are
spent. ``levels_built`` lets ``rx_ready[p]`` rise with a zero tail
pending in any cycle once the FIFO is clear and ``tx_ready[p]`` is back,
which holds the design's rise after ``ZERO_TAIL_WAIT`` cycles, since the
model counts no cycles, and must pass. ``levels_unbounded`` keeps the
level low until every zero tail has won the switch, as release 1.6's first
build did, and must end in the host cycle's deadlock.
``levels_release_1_5`` has release 1.5's output, which grants and sends
while its own level is 0.

The model checks that no partner is sent a flit while the router's own
level is 0 (with ``OWN_LEVEL_WAIT``), that credits are conserved on both
links while both levels are 1, that the host and partner 3 see only whole
packets, and that no head of a VC leaves ahead of its pending zero tail.
The passing run reaches a zero tail that waits past the rise of its level,
one discarded without a credit, both inputs with zero tails and the loop
full behind a head on output 3. The model leaves out VC allocation, resets,
link delay, the configuration response, a fall of ``rx_ready`` after an
ignored flit, and the cycles of the levels (the 3-cycle holds, the window
of the zero tail's leave and the wait after the rise), since the router's
own level falls in the step in which its partner's falls. Its partners
never lower their level after a flit that they ignore, as the locked
testbench's partners do.

Results
~~~~~~~

``make model`` gave these results (rumur 2025.02.02-1, wall-clock seconds).

=========================  ==========================================  ====  =============================================================
Run                        Setting                                     Must  Result
=========================  ==========================================  ====  =============================================================
``link_obey``              obeying sender, resets, short round trip    pass  3,401,369 states, 57 s
``link_continue``          sender finishes a cut packet                pass  4,312,281 states, 71 s
``link_junk``              one flit that breaks the protocol           pass  4,196,836 states, 38 s
``link_spurious``          one credit pulse that nothing is owed for   pass  685,058 states, 6 s
``link_release``           flush closes a granted head's packet        pass  301,052 states, 5 s
``link_release_all``       flush releases every held output VC         fail  head inside an open packet, 77,404 states
``link_release_sent``      zero tail only where the head left on tx    fail  head inside an open packet, 78,583 states
``link_queue``             queue sends its flits after tx_ready rises  fail  credits conserved fails, 408 states
``link_long``              no bound on the round trip                  fail  credits conserved fails, 1,457 states
``link_follow``            rx_ready held at 0 while tx_ready is 0      fail  deadlock, 2,833 states
``alloc_built_output0``    output 0                                    pass  411,768 states, 83 s
``alloc_built_outputs``    two outputs                                 pass  336,308 states, 71 s
``alloc_built_stall``      stall                                       pass  291,541 states, 68 s
``alloc_built_move``       output 0, a VA request that moves on        fail  VA wait fails, 12,234 states
``alloc_output0``          output 0, cap and rank                      pass  481,477 states, 104 s
``alloc_outputs``          two outputs, cap and rank                   pass  329,300 states, 70 s
``alloc_stall``            stall, cap and rank                         pass  333,743 states, 82 s
``alloc_t2``               response and input 0 as plain requesters    fail  spine slot written twice, 1,781 states
``alloc_second``           second grant into a full queue              fail  output queue overflow, 30,468 states
``alloc_cap_plain``        cap without the hop exception               fail  cap holds a head behind an equal or lower hop count, 48 states
``alloc_cap_late``         cap counts owned output VCs only            fail  ownership cap fails, 76 states
``alloc_cap_zero``         cap of 0 without the exception              fail  progress fails, 193 states
``alloc_move``             as ``alloc_built_move``, cap and rank       fail  VA wait fails, 10,980 states
``alloc_tail``             pick without the tail clause                fail  flit on an output VC not owned, 5,370 states
``response_once``          release 1.3, host link of zero delay        pass  1,754,832 states, 58 s
``response_delay``         host link of one cycle, stated outcome      pass  1,557,335 states, 50 s
``response_delay_once``    host link of one cycle, exactly one         fail  finished read got its response fails, 650 states
``response_delay_short``   one cycle, dips of 1 and 2 cycles           fail  no second copy fails, 23,494 states
``response_1_2``           release 1.2, IDLE at the grant              fail  finished read got its response fails, 185 states
``response_early``         request without the last credit level       fail  copy on tx after the quiet time fails, 792 states
``response_window_short``  LEAVE_WAIT one cycle shorter                fail  finished read got its response fails, 812 states
``response_window_long``   LEAVE_WAIT one cycle longer                 fail  no second copy fails, 11,498 states
``response_level``         request without tile 0's own level          fail  finished read got its response fails, 3,451 states
``levels_built``           level rises with a zero tail pending        pass  17,225 states, under 1 s
``levels_unbounded``       level waits for every zero tail             fail  deadlock, 10,892 states
``levels_release_1_5``     output sends while its own level is 0       fail  credits conserved fails, 583 states
=========================  ==========================================  ====  =============================================================

The other link runs change ``link_obey`` as named. The mutants from
``alloc_t2`` on change ``alloc_output0``, and the two move runs send every
head to output VC 0 with one VA request per tile that moves on when refused.
The response runs from ``response_delay_once`` on change
``response_once`` or ``response_delay`` as named. The response runs were
timed on two threads, and the runs that must fail on one.

Every passing run reaches each wait that it checks at its limit (the VA
wait not with two outputs), so a limit one lower fails. The switch wait is
2 edges with output 0 and stall and 3 with two outputs, with or without the
cap and the rank. An eligible VC of input 0 waits one edge for its own pick
and one for the response, which wins output 0 while the backward pick takes
neither it nor input 0. In the stall setting the other VC takes that edge,
and with two outputs a refused request can also give way to it. The
progress limit is 1 edge, and the VA wait allows one grant to each other
requester. These limits hold for the model only.

Rules
~~~~~

#. ``rx_ready[p]`` is 0 in reset and, during a flush, until the FIFOs of
   input p are empty and its zero tails are granted. It never stays 0 only
   because ``tx_ready[p]`` is 0, since partners that follow each other's
   level deadlock (``link_follow``).
#. When ``tx_ready[p]`` falls, an input VC that owns an output VC of port p
   and has sent its head is not told of it, and sends the rest of its
   packet once the level rises and credits allow. The partner, whose input
   VC was closed by its flush, counts those flits as link errors and
   returns their credits (``link_continue``). Discarding the rest at the
   input VC, as the other link runs model, is also safe, but it was not
   built, because no signal carries an output's level to the input VCs of
   the other tiles.
#. When input p is flushed, an input VC whose head has been granted, even if
   the head still waits in the output queue, keeps its output VC and sends a
   zero tail on it like any flit, and the tail's grant frees the output VC.
   Any other owned output VC is freed at once through ``va_release``.
   Releasing a granted head's output VC (``link_release_all``), or judging
   the head by ``tx`` (``link_release_sent``), lets the head leave without
   a tail, and the next packet on that output VC arrives inside it.
#. A flush also drops the credits that are owed but not yet pulsed.
#. After a reset starts, ``rx_ready`` stays 0 for at least 2L + 2 cycles,
   where L is the link delay in cycles each way, and the credit counters
   stay at ``DEPTH`` and ignore ``tx_credit`` as long. ``rx_ready`` is 0
   for as many cycles as ``rst_n`` is low, so a reset of 4 cycles serves
   links with L up to 1, and a longer link needs a longer reset. Without a bound, flits and credits cross a reset
   (``link_long``).
#. A credit pulse on a VC whose counter is at ``DEPTH`` leaves the counter
   at ``DEPTH``, and the count of credits owed per VC stops at ``DEPTH``.
#. A VC is eligible for the pick as in *Pipeline*, and not at the grant of
   its own tail, where it still owns its output VC and a second packet
   behind the tail would be picked for it (``alloc_tail``). After a grant
   the pick searches from the VC after the granted one.
#. The steered pick is used only with a hold of the VC that was steered
   away. The design keeps the plain pick, so no run checks this.
#. A registered VA request stays on its input VC, unchanged, until it is
   granted or the input is flushed. A request that moves on when refused
   wins the output VC for another head of its input, which moves the
   arbiter's pointer past the input, so the response takes it twice ahead
   of the waiting head (``alloc_move``, ``alloc_built_move``).
#. An output VC is free from the edge after its tail's grant. VA can't grant
   it in the cycle of that grant.
#. From the fall of ``tx_ready[p]``, for at least 3 cycles and as long as
   it is 0, the output unit of port p discards every word that its columns
   deliver and marks every word in its queue, or written into it, as stale
   (section Short level dips). The RTL does the same while the tile's own
   level is 0 and for 3 cycles after (section The tile's own level on the
   output side), which the link model leaves out. A stale word leaves the queue in its turn but
   is never sent. A word sent after the level rises carries a credit taken
   before the counters were set to ``DEPTH`` (``link_queue``), and a queue
   of 16 words may take 19 cycles to drain, longer than a reset.
#. On output 0 the response has its own place in the forward pick. While
   the response and tile 1 both ask, the backward pick takes neither, so
   they are never granted in one cycle. As two plain requesters both are
   granted, and one spine slot is written twice (``alloc_t2``).
#. A tile registers new VA requests in round-robin order, starting at the
   VC after the last one that it registered, and skips a head while another
   of its slots names the same output VC.
#. The decoder keeps a read in ``LEAVE_WAIT`` from g + 1 to s + 2 and asks
   for output 0 again after a fall of ``tx_ready[0]`` from g to s + 1. A
   window one cycle shorter loses a response (``response_window_short``),
   one cycle longer sends two (``response_window_long``), and release 1.2's
   return to ``IDLE`` at the grant loses one (``response_1_2``). The
   response's switch request reads tile 0's credit level of the cycle before
   as well, or a response waiting through a dip is on ``tx`` inside the
   quiet time (``response_early``).
#. On a host link of one cycle no window serves, and a fall of the host's
   level in s + 1 or s + 2 loses the response (``response_delay_once``). A
   dip shorter than 3 cycles there gives two (``response_delay_short``).
#. ``rx_ready[0]`` is not in the window. A response on ``tx`` while a flush
   of input 0 still holds it at 0 is ignored by the host and lost
   (``response_level``). A switch request that also needs ``rx_ready[0]``
   at 1 in the cycle before gives one response in every case
   (``response_once``), because ``rx_ready[0]`` falls again only after a
   fall of ``tx_ready[0]``, which the window sees, so it is still 1 when
   the response is on ``tx``. The model lowers it in the cycle after such a
   fall and the RTL two cycles after, which keeps the argument. Release 1.3
   holds the request so.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The link and allocation models leave out the data path, route
computation, drops, the configuration decoder itself, counters and events. The link model replaces
the bound on the round trip by a guard, so a side leaves reset only after
its partner has seen its level fall and everything that the partner sent
before has arrived. The sender's own input is not modelled, so whether its
flush lowers its level is left open, and the receiver's router always has
room at the next router. The two protocol breaks are checked apart, because
together they gave 24,999,060 states in 242 s, and the ``link_release``
runs send one packet per VC to afford queues of 2.

The link model keeps no time, so the sender sees a level change as one
event, and it cannot show a dip of a given length. The testbench carries
the timed dips (section Short level dips).

The allocation model keeps RC1, RC2 and the link out of the pipeline. A
route is known when the head is written, a word on ``tx`` reaches the next
router at once, and each upstream sees a credit for every free FIFO entry at
once. Flushes, ``va_release`` and ``tx_ready`` are left out. Input 1 has
one VC and one route, because 2 routes gave 1,091,954 states in 230 s with
output 0 and ran past 300 s with two outputs, and the stall setting has no
response, which gave 881,504 states in 284 s. With 2 inputs the two switch
pair forms grant the same sets. The VA wait is counted for input 0 only, and
a head has no bound while another slot of its tile asks for its output VC,
or, with the ready rank, while it is not ready. A single router cannot show
the deadlock of case T1 on a ring, so the runs with the cap check only the
condition of its exception. The steered pick and the speculative switch
allocation are not modelled.


Short level dips
----------------

Release 1.0 read the partner's level ``tx_ready`` in two cycles. The output
queue discarded words and marked them stale from the pin, while the credit
counters, the credit outputs that gate the picks and the input's flush used
a register of it, one cycle later. A word is picked in cycle c - 1, granted
in cycle c, takes its credit at the end of c, is sent or discarded in
c + 1 by the queue's view of the level in that cycle, and is on ``tx`` in
c + 2. The two views agree only for a level that stays 0 for at least 3
cycles, which release 1.0 required of every partner.

Release 1.1 holds the output side's level (``out_ready``) at 0 for at least
3 cycles from each fall of ``tx_ready``, by two registers of the fall
(``fall_one_q``, ``fall_two_q``). The queue's discard and stale marking read
``out_ready``, and the credit counters and credit outputs read a register of
it (``out_up_q``). The table shows a dip of one cycle in cycle 0, where the
counters are set to ``DEPTH`` at the end of each cycle marked D.

=============================  ===  ===  ===  ===  ===  ===  ===
Cycle                          -1   0    1    2    3    4    5
=============================  ===  ===  ===  ===  ===  ===  ===
``tx_ready``                   1    0    1    1    1    1    1
release 1.0, queue's level     1    0    1    1    1    1    1
release 1.0, pick level        1    1    0    1    1    1    1
release 1.0, counters                    D
release 1.1, queue's level     1    0    0    0    1    1    1
release 1.1, pick level        1    1    0    0    0    1    1
release 1.1, counters                    D    D    D
=============================  ===  ===  ===  ===  ===  ===  ===

In release 1.0 a word granted in cycle 0 is sent in cycle 1, since the queue
sees the level up again, and reaches the partner in cycle 2, after the
counters were set back to ``DEPTH`` at the end of cycle 1. The partner
flushed its VC in cycle 0, so the VC can receive ``DEPTH`` + 1 flits. A word
picked in cycle 0 and granted in cycle 1 leaves the same way in cycle 3.
With a dip of 2 cycles, in cycles 0 and 1, the pick level is 0 in cycles 1
and 2 and the counters are set in cycles 1 and 2, and a word granted in
cycle 1 leaves in cycle 3. In release 1.1 the queue's level is 0 in cycles
0 to 2 for both dips, so every word granted up to cycle 1 is discarded or
marked stale, no word is granted in cycles 2 to 4, and the first grant, in
cycle 5, takes its credit from a counter at ``DEPTH``. Credit pulses in
cycles 1 to 3 are absorbed. A dip of 3 cycles or more behaves as in release
1.0.

Reading one registered level for every use does not fix this. A word
granted before the fall then leaves after a dip of one cycle on a credit
that is restored too, so a VC can receive ``DEPTH`` + 2 flits, and after a
long dip a flit ignored in the cycle after the rise is never flushed, so its
credit is lost for good.

The input side keeps release 1.0's view for its flush. Stretching it
stores a flit that a partner sends just after its level rises, after the
flush has ended. One case remains. When the partner rises after a dip of
one cycle and sends at once, the flush in cycle 1 can lower ``rx_ready`` in
cycle 2, whenever it found something to clear, and the partner then
restores the credit of the flit that it sent in cycle 1. The IN register
therefore drops a flit taken in the cycle before ``rx_ready`` falls, so no
flit reaches a FIFO while the router's own level is 0. With the output side
alone, ``link_dips`` with ``dip=1`` failed with a credit returned beyond
``DEPTH``.

A flush can lower ``rx_ready`` for a single cycle. On a link of L cycles
each way the partner's flits that are on the link when it sees the fall
arrive up to 2L cycles after it, so a level must stay 0 for at least
2L + 1 cycles. Two registers (``ready_low_one_q``, ``ready_low_two_q``) keep
``rx_ready`` at 0 for at least 3 cycles after it falls, which serves links
of up to 1 cycle, the longest that the minimum reset of 4 cycles serves.
Reset holds ``rx_ready`` at 0 for 4 cycles or more, so its rise after reset
is unchanged.

The five new registers have no reset. They follow ``tx_ready`` and
``rx_ready`` and hold known values within 4 cycles of the clock starting,
before a reset of the minimum length has ended, and reset holds the
counters, the queue and ``rx_ready`` in the meantime. The change adds the five registers and a few gates to
the tile (20,607 cells after synthesis against 20,595, run ``port_tile_15``)
and nothing on the late grant path.

The dip runs (``+test=link_dips``) drop ``tx_ready`` on the host port and
on fabric port 5 for 1 to 4 cycles, at every offset against granted words,
queued words, credit pulses, cut packets in both directions and a queued
configuration response, with a partner that sends again as soon as it
rises. ``+delay=1`` puts a cycle of delay on every wire of port 5 and runs
dips of 3 and 4 cycles, and the router's own flush dips against that
partner. On release 1.0 the dips of 1 and 2 cycles and the delayed run
fail, and the dips of 3 and 4 cycles pass. On release 1.1 all pass. Every
other run gives the figures of release 1.0, except that both
``reset_minimum`` runs take 44 cycles more (24,630 and 24,428), because the
router's own flush dips there now last 3 cycles. Two revised routers
exchanging dips, and dips shorter than 2L + 1 cycles on a delayed link,
were not run.

The tile's own level on the output side
---------------------------------------

A partner ignores the router's flits while ``rx_ready[p]`` is 0 and closes
every open packet when it falls. Up to release 1.5 the output side's level
came from ``tx_ready`` alone, so once the partner's level had been back for
the 3-cycle hold, output ``p`` granted and sent while its own input was
still being flushed. In the failing case input 5 held a packet whose head
had left on output 6, which returned no credit, so the zero tail waited and
``rx_ready[5]`` stayed 0, and output 5 sent 12 flits of four packets that
partner 5 ignored. Those packets were lost, and output 5's counters stayed
3 short on every VC, at ``DEPTH`` 3 all of them.

Holding output ``p`` until ``rx_ready[p]`` rises is not enough on its own.
When inputs p and q each hold an open packet whose head has left on the
other's port and both partners dip together, input p's zero tail waits for
output q, which waits for ``rx_ready[q]``, which waits for input q's zero
tail on output p, and both levels stay 0. A zero tail for a port whose own
level is 0 need not reach the partner, which closed that packet when the
level fell, so release 1.6 lets it win the switch without a credit and
discards it.

The output side's level ``out_ready`` needs ``tx_ready`` with its 3-cycle
hold, ``rx_ready``, and ``rx_ready`` of 3 and 4 cycles before
(``own_up_one_q`` to ``own_up_four_q``). While ``rx_ready`` has been 0 for
two cycles, output ``p`` shows ``credit_one`` 0 with ``credit_two`` 1 on
every VC, a pair that the thermometer code never gives, through a gate
register of ``credit_two``'s own (``credit_two_link_q``). Each input unit
registers that pair for the output VC of each of its VCs (``out_down_q``),
off the path from the credit inputs to the pick, and a flush picks the zero
tail of such an output VC without a credit. The tail is picked in cycle c,
wins in c + 1, and reaches the output in c + 2 or waits in its queue. The
last such tail is picked in b + 1 at the latest, so the samples of 3 and 4
cycles before keep the output's level at 0 until it has reached the output,
where it is discarded as stale, and the counters, which read the level of
the cycle before, are held at ``DEPTH`` until then, so it takes no credit.
The pair comes only after a
cycle in which both credit outputs are 0, so a data flit's second pick,
which reads ``credit_two`` alone, never meets it.

With ``rx_ready[p]`` 0 from cycle a and 1 again from cycle b (b >= a + 3):

==========================================  ==========================================
Item                                        Cycles
==========================================  ==========================================
nothing on ``tx[p]``                        a to b + 7
``out_ready``                               0 from a to b + 3
``credit_one`` of output ``p``              0 from a + 1 to b + 4
``credit_one`` 0 with ``credit_two`` 1      a + 2 to b
grants to port ``p``                        none but zero tails from a + 2 to
                                            b + 5, and those of a and a + 1
                                            discarded
counters at ``DEPTH``                       end of a + 1 to end of b + 4
zero tail without a credit                  picked from a + 3 to b + 1, wins one
                                            cycle later, discarded, no credit taken
==========================================  ==========================================

The first flit after such a flush leaves 5 cycles later than in release 1.5,
in b + 8, and so does a configuration response, which wins output 0 no
earlier than b + 6. The change adds nine registers to the tile, of which
only ``own_up_four_q`` has a reset, since it would otherwise carry the level
of the first reset cycle past a reset of the minimum length. The three
other samples follow ``rx_ready``, which reset holds at 0 for 4 cycles or
more. ``credit_two_link_q`` and ``out_down_q`` follow the credit levels,
and both read 1 after a reset, because every output's own level is then 0
and a VC's output VC field resets to output 0 VC 0, whose pair is then
shown; the reset check lists both among the registers that read 1. The tile grows from 20,930 to 20,987 cells after synthesis, and the
tile's pins are unchanged.

The output's wait for its own level links the flushes of two routers.
Where input 0 of router X holds a packet whose head is out on the link to
router Y, and VC 0 of Y's input on that link is full of packets for Y's
host, X's zero tail waits for a credit that only Y's output 0 returns, and
Y's output 0 waits for Y's own level. If Y's input 0 is in the same state
towards X, both hosts' dips leave both levels at 0 for good. The input
unit therefore ends a flush that waits only for zero tails after
``ZERO_TAIL_WAIT`` = 64 cycles with the partner up (``zero_wait_q``, 7
bits, counting while ``flush_q``, ``link_up`` and an owned output VC whose
head has left all hold). A zero tail that outwaits the flush stays pending
in ``zero_tail_q``: its input VC picks only that zero tail and asks for no
output VC until it has won the switch, and flits that the partner sends
after the rise wait behind it in the FIFO. With ``tx_ready[p]`` 1 again
from cycle r, the level then rises in cycle r + 67 at the latest. Once X's
level rises, X's output 0 drains VC 0 of X's input from Y, which returns
Y's credit, so Y's zero tail leaves, Y's level rises and X's zero tail
follows. The wait must outlast the locked testbench's zero tail runs, which
hold a zero tail's credits for 30 cycles after a partner reset and require
``rx_ready`` to stay 0 that long. The change adds 11 registers and grows
the tile from 20,987 to 21,088 cells after synthesis.

The directed bench of the project (``make bench-levels``,
``tests/bench/link_levels_tb.sv``) runs the failing case (``+test=own_level``),
the crossing case (``+test=crossing``, dips of 1, 2, 3 and 6 cycles on ports
3 and 4), random dips of both partners with crossing traffic
(``+test=crossing_random``, two seeds), a sweep of a zero tail around the
rise of its output's level (``+test=edge_sweep``) and the bounded wait
(``+test=zero_tail_wait``), each at ``DEPTH`` 6 and 3, and ``make
bench-host-cycle`` runs the host cycle of one router (``+test=host_cycle``).
It checks that nothing leaves on ``tx[p]`` from a to b + 7, that every
packet is delivered whole and in order, that every credit comes back, that
each level rises within max(d, 3) + 22 cycles of the last dip where the
zero tails find credits, and in cycle r + 67 where one never does. The
bounded wait's run holds output 6's credits past three dips of partner 5,
one of them while the level is still low and one after the rise, and
checks that flits sent after the rise wait behind the pending zero tail,
that the zero tail is the first flit on its output VC, and that the input's
other VCs still deliver.

The sweep runs on every fabric port p. Input p waits with its flush for the
credits of another output, so that ``rx_ready[p]`` rises in a known cycle
b, and the partner of an input r that holds an open packet on port p dips
in each cycle from b - 8 to b + 6. The zero tail of input r first asks for
the switch two cycles after that dip, so from b - 6 to b + 8. Partner p
holds its credits from the start, and every VC of port p must then take
exactly ``DEPTH`` flits in all, the zero tail included.

Release 1.5's output level (case ``sends_while_own_level_low``) fails the failing
case, the mend without the zero tail's leave (``zero_tail_waits_for_own_level``)
fails the crossing case with both levels stuck at 0, and the output level
without the short dip's hold (``short_dip_not_held``) fails the random runs.
A wait that never ends (``zero_tail_wait_never_ends``), a count that runs
only while no zero tail waits (``zero_tail_wait_count_inverted``, sign-off's
tile mutant 106), a count that a dip does not start again
(``zero_tail_wait_not_restarted``), a zero tail that
is pending only while the flush lasts (``zero_tail_not_held``) and a VC that
wins a new output VC while its zero tail is pending
(``zero_tail_vc_allocated``) each fail the bounded wait's run.
A down signal of the own level without ``rx_ready``
(``own_down_one_cycle_long``) lasts one cycle past the rise. It fails the
sweep on every port, because the zero tail of a dip in b + 1 then wins in
b + 3 without a credit and leaves in b + 5, so the partner holds
``DEPTH`` + 1 flits on that VC after the fill. The other runs miss it on
port 1.

The locked bench passes with every figure of release 1.5 but the two
``reset_minimum`` runs' cycles (24,634 and 24,644), and it passes release
1.5's output level as well, since its partners lower their own level after
any flit that they ignore, which restores the router's credits.

Spare cells
-----------

Release 1.2 places spare cells on the routed databases of release 1.1, so
that a later fix can be made by changing metal alone. It changes no
function. Neither level of release 1.1 holds a spare, and any fix to them,
even of one gate, changes the base layers.

Spare groups
~~~~~~~~~~~~

A spare group is a small set of cells side by side from which a late fix
can build a small function. It holds a register of the design's scan flop
type, inverters, two-input NAND and NOR gates, an AND-OR-invert and an
OR-AND-invert, an XOR for a compare or a count, a two-input AND of larger
drive, a hold delay cell, a buffer for a long net, and one faster gate and
buffer, always at these positions.

====  ==========================  ========================================
PP    Cell                        Role
====  ==========================  ========================================
00    ``SDFHx1_ASAP7_75t_R``      register, the design's scan flop
01    ``TIELOx1_ASAP7_75t_R``     tie low for every data input of the group
02    ``INVx1_ASAP7_75t_R``       inverter
03    ``INVx1_ASAP7_75t_R``       inverter
04    ``NAND2xp5_ASAP7_75t_R``    two-input NAND
05    ``NOR2xp33_ASAP7_75t_R``    two-input NOR
06    ``AOI21xp5_ASAP7_75t_R``    AND-OR-invert
07    ``OAI21xp5_ASAP7_75t_R``    OR-AND-invert
08    ``XOR2xp5_ASAP7_75t_R``     XOR, for a compare or a count
09    ``AND2x2_ASAP7_75t_R``      two-input AND of larger drive
10    ``HB1xp67_ASAP7_75t_R``     hold delay cell
11    ``BUFx4f_ASAP7_75t_R``      buffer for a long net
12    ``NAND2xp5_ASAP7_75t_L``    faster gate (LVT)
13    ``BUFx2_ASAP7_75t_L``       faster buffer (LVT)
====  ==========================  ========================================

The top has two more kinds of group. A port group adds position 14
(``HB2xp67_ASAP7_75t_L``, the faster delay cell) and position 15
(``HB1xp67_ASAP7_75t_R``). A hold group adds six more hold delay cells
(``HB1xp67_ASAP7_75t_R``) at positions 14 to 19. The port groups and the
hold groups by the port counters leave position 00 empty. No ungated leaf
of the top's clock runs near them (the nearest lies 30 to 290 um away, the
counters' own leaves being gated), and a spare register there would hang
that much wire on a leaf.

Every spare cell is named ``spare_gGG_PP``, where GG is the group's number,
two digits counted from 00 at each level, and PP is its position. The tie
net of a group is ``spare_gGG_tie``. The tile's spares appear at the top as
``u_tileN/spare_gGG_PP``. Scripts find every spare by the pattern
``spare_g*`` and a kind by its position.

The tie cell drives every data input of its group, and every output is left
open. The register's clock pin joins an ungated leaf net of the clock tree
near it, so every spare register is clocked, and timing, the flat check
and the clock check see no unclocked register. Of the leaves within 5 um of
the nearest, one that has no spare yet and whose registers have the most
slack is taken, since the leaf's wire is routed again and its arrival moves
by a picosecond or so. Its D, scan enable and scan
input are on the tie, so it is on no chain and its scan enable is inactive.

A later metal-only change wires a spare in by taking its inputs off the tie
and onto the nets of the fix, and its output onto the loads. A spare
register that is used gets its D from the fix, and its scan input, scan
output and scan enable are stitched into the nearest chain. All of this is
done in metal. The sign-off of that release then takes the used spares out
of the exception that its ``[frozen]`` table lists for spares (section
Checks of the spares).

Count, area and places
~~~~~~~~~~~~~~~~~~~~~~

=====  =========================  ======  =====  ===========  =============
Level  Group                      Cells   Count  Area (um2)   Total (um2)
=====  =========================  ======  =====  ===========  =============
tile   standard                   14      12     1.2828       15.39
top    port, no register          15      8      1.0495       8.40
top    hold, by the chain starts  20      3      1.6326       4.90
top    hold, by the counters      19      3      1.2681       3.80
top    standard                   14      14     1.2828       17.96
=====  =========================  ======  =====  ===========  =============

The count of the tile is set by its area first. The floorplan check holds
the final tile at 52% utilization within one point. Release 1.1 reads
52.81%, from 4,668.2 um2 of cells with taps in a core of 116.10 x 76.14 um
(8,839.85 um2), in the floorplan check of the build that gave run
``port_tile_15``. With 12 groups the tile holds 4,683.6 um2 of cells, so
the predicted utilization is 52.98%. The stage that places the spares stops
with an error if the tile's utilization would pass 53.0%.

The top's groups take 35.06 um2, which is 0.90% of the top's own cell area
without the tiles (3,909.6 um2, run ``router_24``), with 17 spare registers.

Spares go by the control logic, where late fixes are made, and never over
the bit-sliced datapath (FIFO entries, output queue words, route table rows
and spine registers), whose bands have no room and need no fix of this
kind. Each group is placed at the mean place of the start cells that its
patterns match. In the tile it is then legalized into free sites with
every start cell locked. At the top the legalizer moved groups up to
92 um from their places, out of free rows beside the port buffers, so the
stage puts each group's cells side by side in the free sites of the
nearest row that holds them all.

=====  ===============================================  =======================
Group  Start cells (pattern)                            Logic
=====  ===============================================  =======================
g00    ``fall_one_q*``                                  output side's level
g01    ``fall_two_q*``                                  output side's level
g02    ``out_up_q*``                                    output side's level
g03    ``u_input.ready_low_one_q*``                     input unit's flush
g04    ``u_input.ready_low_two_q*``                     input unit's flush
g05    ``u_output.credits_q[0]*``, ``credits_q[1]*``    credit counters
g06    ``u_output.credits_q[2]*``, ``credits_q[3]*``    credit counters
g07    ``u_output.queue_count_q*``, ``queue_read_q*``,  output queue control
       ``queue_write_q*``, ``send_q*``
g08    ``u_input.owns_*``, ``draining_*``,              input unit's VC control
       ``head_sent_q*``
g09    ``u_input.va_request_q*``, ``requested_q*``,     input unit's allocation
       ``credit_pending_q*``, ``sa_granted_q*``         control
g10    ``u_input.write_pointer_q*``, ``read_base_q*``,  FIFO pointers
       ``occupancy_base_q*``
g11    ``u_route.port_q*``, ``ovc_q*``, ``valid_q*``,   route unit control
       ``weight_q*``
=====  ===============================================  =======================

The patterns after the first of a row belong to the same unit.

At the top, every tile's port group lies beside that tile's port buffers
and never in the channels between the tiles.

=======  =====================  =================================================
Groups   Kind                   Place
=======  =====================  =================================================
g00-g07  port                   group i between the buffers on ``tx_ready[i]``
                                and ``rx_ready[i]``
g08-g10  hold                   by ``scan_start[0-10]``, ``[11-21]`` and
                                ``[22-31]``
g11-g13  hold                   by ``u_port_counters.g_port[0-2]``, ``[3-5]`` and
                                ``[6-7]``
g14-g17  standard               ``u_config_decoder``, its registers split into
                                four clusters by place
g18-g22  standard               ``u_switch_allocator``, in five clusters
g23-g27  standard               ``u_vc_allocator``, in five clusters
=======  =====================  =================================================

Note that ``scan_start[11-15]`` sit with ``[0-10]`` and ``[16-21]`` with
``[22-31]``, in two runs of rows at the west edge (86 to 99 um and 133 to
143 um from the south edge in release 1.1's top, run ``router_24``), so g09
lies between them, about 20 um from each.

Case (a): release 1.1 from spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mix and the places are checked by making release 1.1's change again
from spares alone, at both levels.

In the tile, release 1.1 added 5 registers and 9 gates (run
``port_tile_15``). Two of the gates are copies of gates that fed both
units (an ``OR2x2`` and a ``BUFx2``), made so that the output unit reads
``out_ready`` while the input unit keeps ``tx_ready``. The table maps every
cell onto groups g00 to g04, which lie at the places of the five registers.
QN is the only output of the scan flop.

===============================  ===========================================  ==========================
Release 1.1 cell                 Function                                     Spares (group.position)
===============================  ===========================================  ==========================
``fall_one_q``                   register                                     g00.00
``fall_two_q``                   register                                     g01.00
``out_up_q``                     register                                     g02.00
``u_input.ready_low_one_q``      register, D from QN of ``rx_ready_q``        g03.00
``u_input.ready_low_two_q``      register                                     g04.00
``NOR2xp33``                     ``link_up_q & ~tx_ready``                    g00.05
``INVxp33``                      D of ``fall_two_q``                          g01.02
``AND3x1``                       ``out_ready``                                NAND2 g02.04 of the two
                                                                              QN, inverter g02.02, AND2
                                                                              g02.09 with ``tx_ready``
``OR2x2`` copy                   OR of ``out_ready`` and one other net,       NOR2 g01.05, inverter
                                 16 loads                                     g01.03
``BUFx2`` copy                   ``out_ready`` to ``credit_link_q`` and one   LVT buffer g00.13
                                 gate
``INVxp33``                      D of ``ready_low_two_q``                     g04.02
``OAI21xp33``                    ``ready_may_rise``                           g03.07
``AND2x2``                       next value of ``rx_ready_q``                 g03.09
``AND2x2``                       next value of ``in_valid_q``                 g04.09
===============================  ===========================================  ==========================

``tx_ready`` passes one gate on its way to ``out_ready``, as in release 1.1,
since the NAND2 and the inverter work on register outputs alone. Where the
inverter of the ``OR2x2`` copy proves too slow for its 16 loads, the
group's ``BUFx4f`` (g01.11) follows it.

=====  =========  ===========  ===========
Group  Registers  Gates used   Gates left
=====  =========  ===========  ===========
g00    1 of 1     2 of 12      10
g01    1 of 1     3 of 12      9
g02    1 of 1     3 of 12      9
g03    1 of 1     2 of 12      10
g04    1 of 1     2 of 12      10
=====  =========  ===========  ===========

The five groups by that logic cover the change, with 12 of their 60 gates
in use and no gate taken from a neighbour. The nearest reserves are g07
(output queue control) and g08 (the input unit's VC control). Release
1.1's stage also resized 22 cells on the allocator loop inputs for their
margin, which is no part of the function. A metal-only change cannot
resize, so the loop inputs would keep the setup that release 1.1's stage
read before its sizing (2.0 ps).

At the top, release 1.1's timing ECO (run ``router_24``) made two base
layer changes. Its log shows the following.

* Eight swaps. The tiles' new gate on ``tx_ready`` left the top's paths
  into every tile's ``tx_ready`` at -4.7 ps at SS. The stage swapped the
  delay cell that drives each ``u_tileN/tx_ready`` (``input27922`` to
  ``input27929``, the top's input buffer of ``tx_ready[i]``) from
  ``HB2xp67`` RVT to LVT, which gave 10.9 to 17.1 ps at SS.
* 35 hold cells (``HB1xp67_ASAP7_75t_R``), for the flat hold margin aim
  at FF. Fifteen are in front of the chain-start registers
  ``scan_start[*]`` (scan input, D or both) by the ``scan_in`` ports, and
  twenty are in front of the scan inputs of the port counters' chain links.
  None of the 35 is on ``tx_ready`` or ``rx_ready``.

From spares, each swap becomes a rewire at tile i's port group. The
``tx_ready[i]`` net is taken onto the group's LVT delay cell (position 14),
whose output drives ``u_tileN/tx_ready``. The old delay cell's input goes
onto the group's tie and its output is left open. The hold cells come from
the hold groups.

=============================================  ===========  ======================
Ends that took a hold cell                     Hold cells   Spares
=============================================  ===========  ======================
``scan_start[0, 1, 5-9]``                      7            g08 (7)
``scan_start[21, 24-29, 31]``                  8            g10 (7), g09 (1)
``u_port_counters.g_port[1-2]``                8            g11 (7), g12 (1)
``u_port_counters.g_port[4-5]``                6            g12 (6)
``u_port_counters.g_port[6-7]``                6            g13 (6)
=============================================  ===========  ======================

The hold groups hold 42 hold cells, of which the case takes 35. Every end
but two finds its hold cell in the group beside it. ``scan_start[21]``
takes one from g09, about 20 um away, and the eighth end of
``g_port[1-2]`` takes one from g12, about 26 um away. Both ends had at
least 60 ps of setup at SS before their hold cell, the guard of release
1.1's stage, and the longer wire must be timed when it is used. The hold
cells of the port groups lie by the link pins, far from these
ends, and are kept for hold fixes on the tiles' link paths. A spare in the
spine, about 79 um from the port buffers, would add about 90 ps of detour
to a link path, which is why the port groups sit beside the port buffers
and the hold groups beside the chain starts and the port counters.

Case (b): the configuration response
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A configuration response that has won output 0 is lost when ``tx_ready[0]``
falls before it leaves (*Essexite-RTR interface*, section Configuration).
The fix is worked here at gate level to size the top's spares. Release 1.2
does not make it. Release 1.3 makes it in metal alone, in a form that the
sections Configuration response kept across a dip and Spare map give.

The response's path follows from the RTL. The decoder asks for the switch
in ``SWITCH_WAIT`` while tile 0's credit level for its VC is 1, and
returns to ``IDLE`` at the grant, in cycle g. The word reaches tile 0 in
cycle g + 1, waits behind k words, is sent in cycle s = g + 1 + k and is on
``tx`` in cycle s + 1. The switch allocator keeps the count of output 0's
queue as the tile will hold it when the grant arrives
(``u_switch_allocator.occupancy``), and the queue drains one word every
cycle whatever the link does, so k is that count, plus one when the
response won as output 0's second word.

Tile 0 discards the word if ``out_ready`` is 0 in any cycle from g + 1 to
s, and the host ignores it if ``tx_ready[0]`` is 0 in cycle s + 1.
``out_ready`` stays 0 for 3 cycles from each fall, and a grant in cycle g
needs ``out_ready`` at 1 in cycle g - 1, so no earlier fall reaches the
word. The response is therefore lost exactly when ``tx_ready[0]`` falls in
a cycle from g to s + 1. The fix
must send the response again in that case and in no other, or a response
that the host took is sent twice.

The fix keeps the decoder busy until the response has left tile 0.

* A register of ``tx_ready[0]`` by tile 0's port buffer, and a second
  register of it by the decoder, give a fall one cycle late.
* At the grant the decoder enters a new state, ``LEAVE_WAIT``, on the
  unused code of its 3-bit state register, and loads a 5-bit counter with
  output 0's occupancy. A register keeps whether the response won as the
  second word.
* In ``LEAVE_WAIT`` a fall returns the decoder to ``VC_WAIT``. The grant
  freed the output VC, since the response is a single flit with its tail.
  The command's fields and the value read stay in their registers, so a
  counter read and clear is not read again. Without a fall the decoder
  returns to ``IDLE`` once the counter has counted the k + 3 cycles from
  g + 1 to s + 2, in which a fall from g to s + 1 is seen.

Commands then wait until the response has left, not only until it has
won output 0, and the interface's section Configuration must say so when
the fix is made.

======================================  ==========  ==========================
Registers                               Count       Spares
======================================  ==========  ==========================
``tx_ready[0]``, first register         1           g14 to g22, position 00
``tx_ready[0]`` again                   1           g14 to g22, position 00
window counter                          5           g14 to g22, position 00
second word                             1           g14 to g22, position 00
state                                   0           unused code of the state
======================================  ==========  ==========================

The port group of tile 0 holds no register, so both registers of
``tx_ready[0]`` lie by the decoder, and the net from the port to them
takes the port group's ``BUFx4f`` (g00.11) and the decoder group's.

The gates were counted by writing the added logic and the change to the
state's next value as a sketch, not kept in the repository, and mapping it
with Yosys and ABC onto the spare kinds (inverter, NAND2, NOR2, AOI21,
OAI21, XOR2 and AND2). The window (fall, counter with its load and end,
second word) took 34 gates, and the state's next value 17, as gates placed
in front of the three state registers so that the old logic stays. One
more inverter turns a NAND2 into the tenth AND2, and one ``BUFx4f`` drives
the net from the port register to the decoder.

========  ======  =====================  ==========
Kind      Needed  In g14-g22             Left
========  ======  =====================  ==========
register  8       9                      1
AND2      9       9                      0
NAND2     13      18 (9 of them LVT)     5
NOR2      6       9                      3
inverter  10      18                     8
AOI21     2       9                      7
OAI21     8       9                      1
XOR2      4       9                      5
========  ======  =====================  ==========

The fix therefore fits in spares, with 8 registers and about 53 gates
against an earlier estimate of about 9 registers and 40 gates. It joins one net from
``tx_ready[0]`` through tile 0's port group, five nets from the allocator's
output 0 occupancy, four from tile 0's second column (``xb_valid[0][1]``
and ``xb_sel[0][1]``) and the decoder's ``response_sa_gnt``. That grant is
as late as every other grant of the allocator loop, and the counter's load
and the new state add about seven loads to it, so the change must be timed
on the loop and may need the groups' LVT buffer to keep the load off the
late net.

Reading the RTL for this case shows that the response reads tile 0's credit
level in its grant cycle, where a tile reads it a cycle earlier at its
pick. The response can therefore win output 0 in cycle max(d, 3) + 1 of a
dip and be on ``tx`` in cycle max(d, 3) + 3, one cycle earlier than
*Essexite-RTR interface*, section Link protocol, states for every flit. The
host's level has risen by then, so nothing is lost. This was found by
reading, and the response runs of the testbench later showed it on
release 1.2 (32 early responses at zero delay). Release 1.3 mends it.

Budget and what is measured again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Spares add leakage, and each spare register adds a clock pin to a leaf.
The power and IR drop figures of both rails include them. The spares are RVT but for one LVT gate and one LVT buffer in every
group and the LVT delay cell of every port group, and none is SLVT. The
following are measured again at both levels: the SLVT share, cell counts,
clock insertion and skew, flat timing, and the die area goals.

The spares move no start cell and no start wire except where the detailed
router must, and add only leaf load to the clock, so setup and hold of
each level should stay within a few picoseconds of release 1.1. The run
record names every path that moved by more, and why. Release 1.1 paid for
the loop inputs' setup with the tile's hold, which fell from 2.8 ps to
1.4 ps at TT. Release 1.2 sizes cells within the kept logic to bring the
tile's hold back to at least 2.8 ps, without the allocator loop inputs
falling below 5 ps of setup, or its run record says why not.

Checks of the spares
~~~~~~~~~~~~~~~~~~~~

The scan shift simulation and the floorplan check's chain count leave out
every cell that matches ``spare_g*``, since no spare is on a chain. Both
check that the scan enable of each spare is tied inactive, and each is seen
to fail once on a bad input (a spare whose scan enable is on the chain's
enable). The scan shift runs through all 36 chains and the four-state
reset check runs on the final netlists, with the spares' open outputs
driving nothing.

The sign-off of each level names the routed release 1.1 database as
``start`` in its ``[frozen]`` table and keeps logic, placement, clock tree,
ports, pins, pin order and outline. The netlist and the base layers are
left out, because cells are added. The table lists the spares under
``except`` by the pattern ``spare_g*``, with the reason: their inputs are
tied, their outputs open and their clock pins on leaves. The tile stays
``SIGNOFF PASS`` and the router open only on throughput.

Configuration response kept across a dip
----------------------------------------

Release 1.3 makes the fix of case (b) at the top, in metal alone from the
top's spares, and leaves the tile as release 1.2 built it. Its RTL is a
copy of ``rtl_1_0/`` with the tile's patch and then ``eco/router_1_3.patch``
applied. That patch changes the configuration decoder, the switch allocator
and the wiring between them in ``router.sv``.

A read now holds back every later command until its response has left tile
0 while the host's level is high, not only until it has won output 0. At
the grant in cycle g the decoder enters a new state, ``LEAVE_WAIT`` (code
6 of its 3-bit state), instead of ``IDLE``, and stays there in cycles g + 1
to s + 2, which is k + 3 cycles. As in case (b), k is the number of words
ahead of the response in output 0's queue and s = g + 1 + k is the cycle in
which tile 0 sends it. A register of ``tx_ready[0]`` (``host_ready_q``)
gives the decoder the host's level of the cycle before, so in those cycles
it sees exactly the cycles g to s + 1 in which a fall loses the word. If
that register reads 0, the decoder goes to ``VC_WAIT`` in the next cycle
and asks for an output VC and then the switch again. The label, the fields
and the value read stay in their registers, so the response is the same
and a counter read and clear is not read again. Otherwise the decoder
returns to ``IDLE`` after cycle s + 2, and ``cfg_cmd_ready`` is 1 again
from cycle s + 3. On a host link of zero delay every read that the decoder
has taken therefore gets exactly one response, whatever the dips.

The window's length comes from the switch allocator. At the grant the
decoder loads a 5-bit counter (``leave_count``) with output 0's queue count
(``occupancy[0]``) and a 2-bit tail (``leave_tail``) with 1 above a bit that
is set when the response won as output 0's second word of the cycle
(``response_second``). In ``LEAVE_WAIT`` the tail runs down to 0 first and
then the counter, and ``LEAVE_WAIT`` ends in the cycle in which both are 0.
With k equal to the queue count plus that bit, this is cycle g + 1 + 2 +
k = s + 2. The counter runs only in ``LEAVE_WAIT``, and it steps past 0 in
the last cycle, which nothing reads, since the next grant loads it again.

=========  ===============  ====================  =======================  =================================
Cycle      Decoder state    Counter, tail         Response word            A fall of ``tx_ready[0]``
=========  ===============  ====================  =======================  =================================
g - 1      ``SWITCH_WAIT``                        asks for output 0        stops the grant in cycle g
g          ``SWITCH_WAIT``  loaded                wins output 0            is seen in g + 1, sent again
g + 1      ``LEAVE_WAIT``   queue count, 2 or 3   reaches tile 0           is seen in g + 2, sent again
g + 2 to   ``LEAVE_WAIT``   tail, then counter,   waits in the queue,      sent again
s                           down                  sent by tile 0 in s
s + 1      ``LEAVE_WAIT``   0, 1 or 1, 0          on ``tx[0]``             the host ignores it, sent again
s + 2      ``LEAVE_WAIT``   0, 0                  taken in s + 1           not sent again
s + 3      ``IDLE``                                                        ``cfg_cmd_ready`` is 1
=========  ===============  ====================  =======================  =================================

The response's switch request also needs tile 0's credit level for its VC
in the cycle before, as a tile's pick reads that level a cycle early, and
port 0's own ready level ``rx_ready[0]`` in the cycle before. One register
(``host_credit_q``) holds the AND of both. After a dip of d cycles that
starts in cycle 0, a response, first or sent again, then wins output 0 no
earlier than cycle max(d, 3) + 2 and is on ``tx`` no earlier than cycle
max(d, 3) + 4, as *Essexite-RTR interface*, section Link protocol, requires
of every flit. Release 1.2's response could win one cycle earlier. The host
ignores every flit while ``rx_ready[0]`` is 0, and after a dip a flush of
input 0 that still has to close an output VC can hold it at 0 longer than
the response waits (model run ``response_level``). ``rx_ready[0]`` falls
only in reset or two cycles after a cycle in which ``tx_ready[0]`` is 0, so
once the response has won with it at 1 in the cycle before, it stays 1
until the response is on ``tx`` or a fall in the window sends the response
again.

The change adds nine registers, all of the spares' kind, a scan flop
without reset. None needs a reset, because each is loaded before it is
read, and the parts that are not loaded every cycle are read only in the
new state.

=====================  ====  ===========================================  ===========================================
Register               Bits  Function                                     Why it needs no reset
=====================  ====  ===========================================  ===========================================
``host_ready_q``       1     ``tx_ready[0]`` of the cycle before          loaded every cycle, read only in
                                                                          ``LEAVE_WAIT``
``host_credit_q``      1     tile 0's credit level for the response's     loaded every cycle, read only in
                             VC and ``rx_ready[0]``, of the cycle before  ``SWITCH_WAIT``
``leave_count[4:0]``   5     words ahead of the response, counted down    loaded at the grant that enters
                                                                          ``LEAVE_WAIT``, read only there
``leave_tail[1:0]``    2     the first two or three cycles of the window  loaded at the grant that enters
                                                                          ``LEAVE_WAIT``, read only there
=====================  ====  ===========================================  ===========================================

The decoder leaves reset in ``IDLE`` and reaches ``SWITCH_WAIT`` no earlier
than 3 cycles later, after a command, a read and a VC grant, so both level
registers have been loaded by then. The tail may count down from any value
before its first load, which nothing reads, and the counter moves only in
``LEAVE_WAIT``. Release 1.4 gives ``leave_count`` and ``leave_tail`` a reset
all the same, with the command fields and the ``value`` register, because
the reset check now asks every data register to read 0 after a minimum
reset (section Reset). No port sees the change.

The state register keeps its reset. The new terms in front of it, entering
``LEAVE_WAIT`` at the grant and leaving it, are gated by the decoder's
reset, so that in reset the old next value, ``IDLE``, wins. A reset of the
router during the window therefore cancels it. The decoder is in ``IDLE``
after reset exactly as before, no response of a read cancelled by the
reset is sent, and a command in the first cycle after reset is accepted.

On a host link of one cycle each way the router sees the host's level one
cycle late and the host sees the response one cycle late, on ``tx[0]`` in
s + 1 and at the host in s + 2. A fall at the host in its cycles g - 1 to s
reaches ``tx_ready[0]`` in g to s + 1 and is seen in the window. A fall at
the host in cycle s + 1 or s + 2 reaches the router after the window has
closed, and with a dip of at least 3 cycles, as such a link requires, the
host ignores the response, which is lost. A window one
cycle longer would send a second copy on a link of zero delay, so the
window is not widened, and exactly one response is stated only for a host
link of zero delay.

Spare map
~~~~~~~~~

The metal-only stage (``flow/router/metal_eco.tcl``) wires the change from
the top's spares as the table ``flow/router/metal_eco_spares.tsv`` lists
them, one row a spare: its cell, its function, each pin's net and the
start pins that move onto its output. The logic is written for the spare
kinds by hand, from the patch's next-state functions, with the late grant
in the last two gates of each counter bit. A pin's net is a new net, the
net on a start register's or the tile's pin, a port's net, or a net of
release 1.2's top by name. The named nets were found by simulating release
1.2's final netlist with random register values and comparing each net with
the function wanted, and then read gate by gate.

* ``_06453_`` is tile 0's credit level for the response's VC, the mux that
  feeds the response's request.
* ``net18314`` is ``SWITCH_WAIT``. The request is formed in two gates,
  ``_17786_`` (its inverse, pin B) and ``_17754_`` (pin B2), which take it
  there, and both pins move onto ``SWITCH_WAIT`` ANDed with
  ``host_credit_q``.
* ``_15253_`` and ``_06605_`` to ``_06607_`` are output 0's second column
  valid and select, at their first gates beside the allocator, ahead of the
  buffers that carry them to tile 0.
* ``net20637`` is the decoder's reset, active high, from the reset tree.
* ``net20279`` is the response's grant ahead of the reset gate in front of
  ``response_select``, whose input is the grant ANDed with the decoder's
  reset. The counter and the tail load on the grant itself, in reset too,
  as the RTL does.

The two state bits that change take the old next value ORed with the new
terms, gated by the reset. Bit 0 is unchanged, since ``LEAVE_WAIT`` (110)
and the grant both lead to states with bit 0 clear, and release 1.2's
logic gives 000 in those cases. ``tx_ready[0]`` reaches the decoder from
its port through the port group's delay cell, which puts the least load on
the tile's own ``tx_ready`` path, and two ``BUFx4f``. ``rx_ready[0]``
comes from tile 0's pin through the port group's LVT buffer and one more
by the decoder. The grant drives its new loads through two LVT buffers.
The four gates that find the second word come from g23, by the VC
allocator, the group nearest to the allocator's output 0 logic. No
``XOR2xp5`` is used, because release 1.3 took the kit's fast library to
have no timing arc for it; the fast libraries as installed do have arcs for
it, and the flat check times the paths through every ``XOR2xp5`` and
``XNOR2xp5`` of release 1.4 at FF (run record *Tile, chain-link pads
against the reference registers of its budgets*, section Also read: the
XOR cells). An XOR is an ``AOI21`` fed by a ``NOR2`` of the same two
inputs.

================  ==============  ========================================================
Spare             Cell            Function
================  ==============  ========================================================
``spare_g00_10``  HB1xp67         tx_ready[0] at its port, the least load on the tile path
``spare_g00_11``  BUFx4f          tx_ready[0] toward the decoder
``spare_g00_13``  BUFx2 (LVT)     rx_ready[0] toward the decoder
``spare_g14_00``  SDFHx1          leave_count[0]
``spare_g14_02``  INVx1           response_sa_gnt inverted
``spare_g14_03``  INVx1           old next state bit 1 inverted
``spare_g14_04``  NAND2xp5        count bit 0 and borrow
``spare_g14_05``  NOR2xp33        count bit 0 kept
``spare_g14_06``  AOI21xp5        count bit 0 loaded
``spare_g14_07``  OAI21xp5        count bit 0 counted
``spare_g14_09``  AND2x2          state bit 1 term inverted
``spare_g14_12``  NAND2xp5 (LVT)  host credit and port 0 level inverted
``spare_g14_13``  BUFx2 (LVT)     response_sa_gnt, bits 0 to 2 and the tail
``spare_g15_00``  SDFHx1          leave_count[1]
``spare_g15_04``  NAND2xp5        count bit 1 and borrow
``spare_g15_05``  NOR2xp33        count bit 1 kept
``spare_g15_06``  AOI21xp5        count bit 1 loaded
``spare_g15_07``  OAI21xp5        count bit 1 counted
``spare_g15_09``  AND2x2          borrow into bit 1
``spare_g16_00``  SDFHx1          host_credit_q
``spare_g16_02``  INVx1           host_credit_q
``spare_g16_03``  INVx1           old next state bit 2 inverted
``spare_g16_04``  NAND2xp5        not LEAVE_WAIT
``spare_g16_05``  NOR2xp33        state bits 2 and 1 set
``spare_g16_06``  AOI21xp5        count enable (as NOR2)
``spare_g16_07``  OAI21xp5        state bit 1 next
``spare_g16_09``  AND2x2          SWITCH_WAIT and host_credit_q
``spare_g16_12``  NAND2xp5 (LVT)  SWITCH_WAIT and host_credit_q inverted
``spare_g17_00``  SDFHx1          leave_count[2]
``spare_g17_02``  INVx1           host credit and port 0 level
``spare_g17_04``  NAND2xp5        count bit 2 and borrow
``spare_g17_05``  NOR2xp33        count bit 2 kept
``spare_g17_06``  AOI21xp5        count bit 2 loaded
``spare_g17_07``  OAI21xp5        count bit 2 counted
``spare_g17_09``  AND2x2          borrow into bit 2
``spare_g17_12``  NAND2xp5 (LVT)  count bits 2 and 3 not both clear
``spare_g18_00``  SDFHx1          leave_count[3]
``spare_g18_04``  NAND2xp5        count bit 3 and borrow
``spare_g18_05``  NOR2xp33        count bit 3 kept
``spare_g18_06``  AOI21xp5        count bit 3 loaded
``spare_g18_07``  OAI21xp5        count bit 3 counted
``spare_g18_09``  AND2x2          borrow into bit 3
``spare_g18_13``  BUFx2 (LVT)     response_sa_gnt, bits 3 and 4
``spare_g19_00``  SDFHx1          leave_count[4]
``spare_g19_04``  NAND2xp5        count bit 4 and borrow
``spare_g19_05``  NOR2xp33        count bit 4 kept
``spare_g19_06``  AOI21xp5        count bit 4 loaded
``spare_g19_07``  OAI21xp5        count bit 4 counted
``spare_g19_09``  AND2x2          borrow into bit 4
``spare_g19_12``  NAND2xp5 (LVT)  count not zero
``spare_g20_00``  SDFHx1          host_ready_q
``spare_g20_02``  INVx1           window not done
``spare_g20_03``  INVx1           host level
``spare_g20_04``  NAND2xp5        count bits 0 and 1 not both clear
``spare_g20_05``  NOR2xp33        count bits 0 to 3 clear
``spare_g20_06``  AOI21xp5        window done (as NOR2)
``spare_g20_07``  OAI21xp5        state bit 2 next
``spare_g20_09``  AND2x2          state bit 2 term inverted
``spare_g20_11``  BUFx4f          tx_ready[0] at the decoder
``spare_g20_12``  NAND2xp5 (LVT)  no stay in LEAVE_WAIT
``spare_g20_13``  BUFx2 (LVT)     rx_ready[0] at the decoder
``spare_g21_00``  SDFHx1          leave_tail[0]
``spare_g21_02``  INVx1           LEAVE_WAIT
``spare_g21_04``  NAND2xp5        tail not zero
``spare_g21_05``  NOR2xp33        tail bit 0 kept
``spare_g21_06``  AOI21xp5        tail bit 0 loaded
``spare_g21_09``  AND2x2          tail 2 counts to 1
``spare_g21_12``  NAND2xp5 (LVT)  not done with the host level high
``spare_g22_00``  SDFHx1          leave_tail[1]
``spare_g22_02``  INVx1           tail bit 1
``spare_g22_06``  AOI21xp5        LEAVE_WAIT with the host level high (as NOR2)
``spare_g22_07``  OAI21xp5        tail bit 1 next
``spare_g22_12``  NAND2xp5 (LVT)  no LEAVE_WAIT term
``spare_g23_02``  INVx1           second column select bit 2 clear
``spare_g23_04``  NAND2xp5        response not the second word
``spare_g23_05``  NOR2xp33        second column select bits 0 and 1 clear
``spare_g23_09``  AND2x2          second column valid from slot 0
================  ==============  ========================================================

=====  ====  ====  ========================================================================================================
Group  Used  Left  Cells left
=====  ====  ====  ========================================================================================================
g00    3     11    AND2x2, AOI21xp5, HB1xp67, HB2xp67 (LVT), 2 INVx1, NAND2xp5, NAND2xp5 (LVT), NOR2xp33, OAI21xp5, XOR2xp5
g14    10    3     BUFx4f, HB1xp67, XOR2xp5
g15    6     7     BUFx2 (LVT), BUFx4f, HB1xp67, 2 INVx1, NAND2xp5 (LVT), XOR2xp5
g16    9     4     BUFx2 (LVT), BUFx4f, HB1xp67, XOR2xp5
g17    8     5     BUFx2 (LVT), BUFx4f, HB1xp67, INVx1, XOR2xp5
g18    7     6     BUFx4f, HB1xp67, 2 INVx1, NAND2xp5 (LVT), XOR2xp5
g19    7     6     BUFx2 (LVT), BUFx4f, HB1xp67, 2 INVx1, XOR2xp5
g20    11    2     HB1xp67, XOR2xp5
g21    7     6     BUFx2 (LVT), BUFx4f, HB1xp67, INVx1, OAI21xp5, XOR2xp5
g22    5     8     AND2x2, BUFx2 (LVT), BUFx4f, HB1xp67, INVx1, NAND2xp5, NOR2xp33, XOR2xp5
g23    4     9     AOI21xp5, BUFx2 (LVT), BUFx4f, HB1xp67, INVx1, NAND2xp5 (LVT), OAI21xp5, SDFHx1, XOR2xp5
=====  ====  ====  ========================================================================================================

The nine used registers are stitched into the nearest chain, each ahead of
the chain register nearest to it, with that register's scan enable. Each
takes the name of the RTL register that it holds, followed by ``$_DFF_P_`` and
its spare name (``u_config_decoder.leave_count[0]$_DFF_P_spare_g14_00``),
because sign-off's equivalence and RTL checks pair registers by their names
without such a suffix. Renaming changes no mask. The project's checks take
the spare name at the end of the name. Every group keeps its tie cell
for the spares that are left.


Power recovery
--------------

At the link-rate workload release 1.3 takes 66.38 mW by sign-off's power
check (run ``router_28``). The router's figure counts each tile at its own
run's power, 5.696 mW (run ``port_tile_19``), eight times, which gives 45.57
mW, and adds 20.81 mW for the top's own cells and wires. Leakage is 0.4% of
the tile and 0.2% of the top, so the power is dynamic. Release 1.4 must bring
the router to 59.7 mW at most, 10% under release 1.3, with the function
unchanged in every cycle and the abstract of both levels kept. The power is
measured as release 1.3 measures it, over the whole workload run, with no
window and the same tile instance.

The breakdown by class and unit is in the run record *Power breakdown of
release 1.3 at the workload*. The share that a candidate can remove comes from that
breakdown and from the per-instance power of runs ``port_tile_19`` and
``router_28``. The layout candidates were also laid out on release 1.3's
netlists and estimated with one activity for every trial (run record
*Release 1.4, layout trials for power*). That estimate reads 17% over
sign-off at the tile and 14% over it at the top on release 1.3's own
layouts, so its savings below are scaled down by those factors.

Most of the top's own power is the spine. Release 1.3's top holds 17,796
repeaters, 11,745 of them on the spine's broadcast nets, and these take
16.3 mW of the 20.81 mW (5.6 mW internal, 10.6 mW switching). The 978 mm of
wire stays, because the broadcast stays, but timing-driven placement and
repair had put about 16,000 buffers on those nets, most of them sized up,
while the spine's paths kept 40 to 500 ps of slack. In the tile the clock
tree takes 1.23 mW of the 5.70, and its 108 clock gates another 0.05 mW.
About 7,200 of the tile's 8,108 registers sit behind gates that open in 3%
of cycles or less, yet the tree put a ``BUFx24`` at the root of almost
every gated branch. Registers that are clocked in every cycle and hold
their value through an enable are the next share. The 120 route fields of
the FIFO entries take 0.13 mW a tile, the route unit's 69 RC1 registers 0.12
mW, and the top's port counters 0.47 mW, most of it in the upper bits of the
flit counters, which change once in many increments.

The candidates are ranked by the saving that each is estimated to give the
router, before any is built.

====  ==========================================================  ==========  =========
Rank  Candidate                                                   Breakdown   Estimate
====  ==========================================================  ==========  =========
1     Spine nets buffered once per tile column on M2 to M5,       16.3 mW     -6.0 mW
      each repeater beside its column (top placement)
2     Tile clock tree from ``BUFx4``, ``BUFx6f`` and ``BUFx8``    1.28 mW     -2.4 mW
      with ``BUFx12f`` roots, skew bound 20 ps kept               a tile
3     Route port and VC of each FIFO entry behind a clock         0.13 mW     -1.2 mW
      gate per entry, enabled by the route write                  a tile
4     Route unit's RC1 registers behind one gate enabled by a     0.12 mW     -1.2 mW
      head, and the table read and hash held at zero without      a tile
      a head
5     Each port counter split into a low nibble and an upper      0.47 mW     -0.35 mW
      part behind its own gate, enabled by the nibble's carry
6     Each virtual channel's FIFO entries fed a copy of the       0.20 mW     -0.4 mW
      write data that switches only with that channel's flits     a tile
7     Cells outside the loop and link-input cones a drive         about 1%    -0.3 mW
      smaller where slack allows, before the final repair
8     Configuration decoder's ``value`` register behind a         0.04 mW     -0.04 mW
      gate open only in its two read states
====  ==========================================================  ==========  =========

Candidates 1 to 5 together are estimated at -11.2 mW, which brings the
router to about 55.2 mW, 17% under release 1.3, and candidates 1 and 2 alone
to about 58.0 mW. Every candidate is built, in this order, so that the goal
is met with margin against the estimate's own error. The breakdown of
candidate 6 is the IN register's own power, since its 128 nets reach all
3,072 entry registers, and the 512 gates that it adds switch on the same
flits.

The rules of the change follow from the allocator loop and from the reset.
The spine's broadcast and the one-cycle allocator loop stay as they are. No
new gate enable or load goes on ``va_gnt``, ``sa_gnt``, the crossbar
selects or ``cfg_cmd_ready``, since these are the loop's latest nets and
the grant comes too late to gate the spine register. A new load on
``tx_ready`` is timed against the top's +11.4 ps on it. Cells in SLVT and
LVT stay in their threshold voltage, and registers that launch or capture
at a tile's loop or link pins stay on ungated leaves. No valid, credit,
ready or state bit goes behind a new gate. Each new gate's enable includes
the reset and its registers load zeros in reset, so every data register
reads 0 after a minimum reset (section Reset). The configuration decoder's
``fields``, ``value``, ``leave_count`` and ``leave_tail`` get a reset for
the same reason. Where a register no longer loads in a cycle in which
release 1.3 loaded it, an assertion in the RTL compares it with an ungated
copy in every cycle in which it is read, and every bench run checks that.

The timing floors have no exception. The tile keeps at least +5.0 ps of
setup and +2.8 ps of hold at FF, the top +10.0 ps and +8.0 ps, and the flat
check +40 ps of setup at SS and +5.0 ps of hold at FF. Clock insertion stays
at 600 ps and skew at 100 ps at most.


Size
----

``DEPTH`` is 6, the largest of the allowed depths (3 to 6), and ``QUEUE`` is
16. Both were chosen by the link-rate figure of the cycle model, and the
tile still synthesizes below the estimated 22,500 cells. Nothing is padded
to reach a count.

=========================  ========  ===========================  ====================
Cells                      Planned   Measured                     Run
=========================  ========  ===========================  ====================
tile after synthesis       20,600    20,595                       ``port_tile_13``
tile, placed                         26,703                       ``port_tile_13``
top's own logic            12,600    12,795 after synthesis       ``router_20``
tile after synthesis, 1.6            21,088                       ``port_tile_50``
tile placed, 1.6                     26,147                       ``port_tile_50``
top after synthesis, 1.6             12,691                       ``router_61``
=========================  ========  ===========================  ====================

The planned counts are corrected to the synthesis of the throughput
revision. The first pass synthesized 13,836 cells in the tile and 11,442 in
the top. The top's count includes the 32 chain-start registers that were
written in its RTL after the freeze. The placed count is read from the final
layout and leaves out fill, decaps and taps. ``make port_tile-synth`` and
``make router-synth`` print the counts of the release that the checkout
builds; at commit ``eeb4149``, ``make port_tile_1_0-synth`` and ``make
router_1_0-synth`` print those of release 1.0.

RTL freeze
----------

The RTL of the throughput revision is frozen at commit ``c0a014d``, the last
change to release 1.0's RTL. The tile's outline is 118.26 x 78.84 um (9,324 um2) and
the router's die 501.12 x 233.28 um (116,901 um2). A later change to the RTL
needs a reason from a report, a review or a failing test, named in its
commit.

One change followed the freeze. The register at the start of each tile
chain, which the layout flow had added beside the ``scan_in`` ports, is now
written in the router's RTL (``scan_start``), since sign-off's equivalence
and RTL checks compare the tiles' ``scan_in`` pins in functional mode and
found the layout's registers there. Both checks pass with it (run
``router_19``).

Release 1.0's RTL stays in ``rtl_1_0/`` as release 1.0 was built from it,
so that ``make`` rebuilds release 1.0's routed databases as the start of
release 1.1. ``rtl/`` holds release 1.4's RTL, release 1.0's with the
patches of releases 1.1 and 1.3 written in. Release 1.1
changes the tile by the patch ``eco/port_tile_1_1.patch``, which ``make
eco-rtl`` applies to a copy in the build folder (section Short level
dips). Its reason is the failing dip runs.

Known weaknesses
----------------

The weaknesses below are not sign-off misses. They hold for release 1.6
(commit ``b7f7694``, sign-off runs ``port_tile_50`` and ``router_61``),
and the README lists the sign-off misses and the own checks that fail.

* The top's budget stage aims past the budget check's guards by margins
  read from the gap between its own extraction and sign-off's on earlier
  tops, 17 ps of hold at the loop inputs where release 1.6's top showed a
  gap of 15.1 ps (``u_tile1/va_gnt[3]``). A new draw of the top can show a
  larger gap, and ``make check-tile-budgets`` then fails on that pin.
* After a host dip that leaves a zero tail waiting for a credit that only
  a later delivery returns, as between two routers whose hosts dip
  together (*Essexite-RTR design review*, case C1), the level stays low
  for up to 67 cycles after the partner's level is back, against max(d, 3)
  + 22 cycles from a dip of d cycles where the credit comes.
  ``ZERO_TAIL_WAIT`` must stay over the locked testbench's hold of 30
  cycles.
* After a flush that lowers ``rx_ready[p]``, the first flit and a
  configuration response leave port ``p`` 5 cycles later than in release
  1.5, in cycle b + 8 for a level that rises in b.
* The ready-level bench does not check that an input with nothing to
  clear keeps its level high (the locked testbench catches that fault,
  ``ready_falls_empty``), its crossing run does not require the zero tail
  to appear, and its edge sweep covers the fabric ports with one dip length
  and one VC, not the host port. No run has a partner send into an empty
  input while the router's own level is 0, so the later fall of
  ``rx_ready``, two cycles after a flit that it ignores, is covered by no
  test.
* The configuration decoder's ``host_credit_q`` still ANDs in
  ``rx_ready[0]``, which ``credit_one[0]`` now implies (case C5), so a
  mutant that removes that term makes no difference at the ports.
* Sign-off's port budgets count from the register nearest the mean clock
  arrival, and every change to the tile moves that register. The tile's
  floors now hold under each of the 200 registers nearest the mean (+6.59
  ps of setup and +6.02 ps of hold at the worst of them, ``make
  check-tile-references``), so such a move no longer takes the tile under
  its floors by itself.
* On a host link of one cycle each way, a configuration response is lost
  when the host's level falls in the two cycles after the window, and a
  host dip of 1 or 2 cycles, below the 3 cycles that such a link needs,
  gives the host two copies (*Essexite-RTR interface*, section
  Configuration). Exactly one response per read that the decoder has taken
  holds for a host link of zero delay, and a read that a dip of the host's
  level discards before the decoder takes it gets none.
* The top's port groups and the hold groups by the port counters hold no
  register. The nearest free leaf of release 1.4's tree lies 99 to 287 um
  from a port group, and a tap of their own cost about 0.25 mW of clock
  power.
* Links of at most one cycle of delay each way are supported. On a link of
  one cycle a partner must hold its level low for at least 3 cycles, and
  the router's own level stays low that long (*Essexite-RTR integration
  notes*, section Link partners). Apart from the configuration response's
  cases on port 0, dips shorter than 2L + 1 cycles on a delayed link, and
  two revised routers exchanging dips, were not run.
* The router continues a packet that a dip cut on its output, and the
  partner counts the rest as link errors (section Protocol models,
  rule 2).
* The ownership cap and the ready rank of the throughput revision are
  modelled but not built. The cap lowers the figure, and the rank gains
  about 6,000 ppm on the paced workload in the cycle model but costs the VC
  allocator about 30 ps, past its share of the allocator loop.
* The saturated run is not paced to the link's slots, and the directed
  runs send hop count 0 on fabric inputs by design (section Model and
  testbench).
* Some constants of the pipeline package only place stimulus or are held
  within a range. On the trial copy with both loop cuts (commit
  ``a4a5860``) every run still passed with the VC request times of a head
  and of a table read's response, the table write window, the minimum
  reset or the ready time after reset moved by one cycle.
* Mutants pass the bars with the seven survivors below. The six in the
  table were reasoned from the RTL to make no difference at the ports, and
  none was proved. Tile mutant 106 inverts the condition of the bounded
  wait's count, so a zero tail that finds no credit holds the level low for
  good. The ready-level bench catches it (``+test=zero_tail_wait``, case
  ``zero_tail_wait_count_inverted``), but sign-off counts that bench only
  as an extra bench, not at a release, and the locked testbench holds a
  zero tail's credits for 30 cycles, under the count of 64.

.. list-table::
   :header-rows: 1
   :widths: 8 8 24 60

   * - Level
     - Mutant
     - Change
     - Why the ports see no difference
   * - router
     - 7
     - ``config_decoder`` state bit
     - The next command comes at least 3 cycles after one is taken, and the
       state lasts one cycle.
   * - router
     - 15
     - release decode of tile 0 for output 0
     - A packet never leaves on its arrival port.
   * - router
     - 23
     - ``draining_select`` of one VC
     - A switch grant never pops a VC whose drop drain is under way.
   * - router
     - 95
     - first stage of ``pick_held``
     - Its choice stands only when no VC is eligible and no request goes
       out.
   * - tile
     - 4
     - spine gate held open
     - The spine register then also loads in cycles without a request, and
       an output reads a tile's spine slot only in the cycle after granting
       it.
   * - tile
     - 104
     - reset value of ``release_q``
     - A release in the first cycle after reset frees an output VC that
       reset has already freed.

The mutant numbers are those of ``mutants/mutants.csv`` in runs
``router_61`` and ``port_tile_50``. The router's draw of the mended RTL
left one survivor in the new logic (``~rx_ready`` stuck at 1 in
``own_down``), which the ready-level bench's edge sweep catches, and sign-off
runs that bench as an extra bench. The router's two survivors in release
1.4's new enables (the counters' upper part without the reset and a route
field loaded in every cycle) are caught by the bench of the gated
registers, ``tests/bench/gated_state_tb.sv``, which sign-off runs beside
the locked bench. Without it the control draw reads 17 of 20.

What was run
------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Used here for
   * - synthesis and floorplan of the tile at ``DEPTH`` 6
       (``make port_tile_1_0-synth``, ``make port_tile_1_0-floorplan``)
     - tile outline
   * - tile stitch and placement (``make port_tile_1_0-stitch``,
       ``make port_tile_1_0-place``)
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
   * - ``make model-cycle`` on the throughput revision (about 6 minutes on
       three threads)
     - the gap to the testbench, the revision's parts and their choice
   * - synthesis of ``switch_allocator`` and ``vc_allocator`` alone, placed
       and timed
     - pair form, ready rank left out
   * - ``port_tile_10``, ``port_tile_11``
     - the revised tile's pins, outline and closure
   * - ``router_13`` to ``router_17``
     - chain-end registers, long-net buffering, the routing margin and the
       hold ECO of the revised top
   * - ``make bench``, ``make bench-source``, and ``make bench-one`` with
       ``router_model --run`` on seeds 1 to 10, before and after the
       link-rate source was paced to the link's slots
     - the testbench's workload figure, its source's checks and the model's
       agreement with it
   * - ``make bench-seeds`` on seeds 1 to 200 at commit ``1d850c9``, also
       on release 1.5's RTL, ``make bench-one TEST=saturation`` on the same
       seeds, and ``router_model --run`` on them with the testbench's draws
       and with its own
     - the workload's figure and spread, and that the draws as stated give
       it
   * - ``make model-cycle`` with the shorter credit loop halves, ``make
       loop-trials``, ``make loop-bench`` and ``make loop-request`` (at
       commit ``a4a5860``)
     - the fourth attempt at the throughput, its cost in the allocator loop,
       the tile's cells and outline, and its testbench runs
   * - the logs and change lists of release 1.1's ECO stages (runs
       ``port_tile_15`` and ``router_24``), and a sketch of case (b)'s
       added logic mapped with Yosys and ABC
     - spare cells, cases (a) and (b)
   * - ``make model`` (the ``response_*`` runs), ``make bench`` with the
       response runs on release 1.2 and release 1.3, and a simulation of
       release 1.2's final top with random register values
     - the response's rule and the spare map
   * - ``router_27`` and ``router_28``
     - release 1.3's metal-only stage, its equivalence, names and figures
   * - ``port_tile_46`` to ``port_tile_49`` on the placed tile of
       ``port_tile_44``, and ``router_58`` to ``router_60`` on them
     - the tile's chains stitched by clock leaf, its utilization, and the
       tile's and top's stages that followed from it

The runs named ``port_tile_*`` and ``router_*`` have rows in the run table
in ``runs/``, and those that decided something have records there. The
README names the sign-off runs of the final layouts and their figures.
Every figure in this plan that names no run or make target is a planning
estimate or a derivation from the specification's limits.
