Essexite-RTR integration notes
==============================

Essexite-RTR is delivered as one hard block, ``router``, with eight
credit-based 128-bit flit links in the core clock. Port 0 connects to the
host and ports 1 to 7 to the link layers of the fabric. These notes give
what you must provide around the block. The pins and their behaviour are
specified in *Essexite-RTR interface*, and the block's structure in
*Essexite-RTR plan*.

Link partners
-------------

Every link carries a ready level in each direction. The router drives
``rx_ready[p]`` and reads your level on ``tx_ready[p]``. Your side of each
link must treat the router's level as the router treats yours. When the
router's level falls:

* Send nothing from the second cycle after it falls until it rises, and
  hold your four credit counters for the link at ``DEPTH``. The router
  ignores a flit that arrives while its level is 0 and returns no credit
  for it.
* Treat the packet you were sending as ended, so that the next flit you
  send after the level rises is a head.
* Discard what you hold from the router on that link, close any open
  packet and ignore the router's flits until its level rises.
* Drop your own level only while you hold such flits, and raise it once
  they are gone. If you held nothing, keep your level high, so that the two
  sides never flush each other in turn.

While your own level is 0, ignore every flit from the router. The router
may still send one in the cycle in which your level falls and in the next.
Drive your level to 0 whenever the logic behind your side of the link is in
reset, and send nothing before the router's level has risen.

A router reset is a reset of all its links. Every ``rx_ready`` falls, so
every partner flushes and restores at once. No other signal tells you that
the router was reset.

Each receiver (the host and every link layer) must offer at least
``DEPTH`` entries per VC, because the router's credit counters start at
``DEPTH`` and it sends up to that many flits on a VC before any credit
returns.

Host
----

The host must keep every packet of one flow on one VC. Packets on
different input VCs can pass each other in the router, so a flow spread
over VCs can arrive out of order. Host packets carry a hop count of 0.
Configuration packets are accepted only on the host port, and each read
returns its response on ``tx`` port 0 on the request's VC. A read holds back
every later command until its response is on its way, and while your level
on link 0 is 0 the response waits, so keep that level high while you expect
responses.

Route tables
------------

The fabric manager writes the 64-entry table with configuration packets on
the host port. One write updates the entry in all eight ports. After each
re-patch of the pod, write every entry by these rules, which the router does
not check:

* For each destination router, list up to four candidates, each with its
  output port, its distance and its weight, ranked by distance, lowest
  first.
* The distance is the number of fabric hops that remain after this one, on
  the shortest path from the neighbour on that port that does not come back
  over the link just taken. A neighbour whose distance would be above 3 is
  not listed.
* A weight of 0 disables a candidate, and the weights set the share of
  flows that take each enabled one.
* If any entry of the pod enables a candidate after the first, every entry
  for another router enables its first two candidates.
* The entry of the router's own address has port 0 as its only enabled
  candidate, with distance 0.
* Write weight 0 into the entries of addresses that are not in the pod, so
  that their packets are dropped and counted.

With such tables a packet from a host reaches the host port of its
destination within four fabric hops. A distance counted on a path back over
the arrival link, or detours enabled on some routers and not on others, can
leave a packet with no legal candidate at the next router, where it is
dropped with every later packet of its flow. These faults show only where
the entries along a path carry different weights, so verify your tables
with weights that differ between routers. Detours compound, because every
router hashes the same flow label, so a flow that takes a detour at its
source tends to take another at its second router. Use detours sparingly
for uniform traffic. *Essexite-RTR plan*, section Route tables of the pod,
gives the study behind these rules. Tables for a pod with a failed link
were not studied.

Every packet of a flow takes the same candidate while its entry holds. A
flow may change its path when its entry is rewritten, and packets on the
old path can then arrive after later ones, so rewrite the tables between
jobs with traffic stopped.

Credit return and link length
-----------------------------

The router returns the credit of a flit that can leave at once 4 cycles
after the flit arrives. Your receivers should return credits with the same
delay. With both sides doing so, the credit loop is 8 cycles on a link of
zero length, and one VC carries at most ``DEPTH``/8 flits a cycle.

A link that adds L cycles of delay in each direction lengthens the loop to
8 + 2L cycles. One VC then carries at most ``DEPTH``/(8 + 2L) flits a cycle,
and a port whose traffic is spread over all four VCs at most
4 x ``DEPTH``/(8 + 2L). At ``DEPTH`` 6 a port keeps its full rate up to
L = 8 only while all four VCs carry traffic. A link layer that passes
credits end to end over a long physical link, rather than buffering at the
router, adds the whole physical round trip to L.

Clock
-----

``clk`` enters at the southwest corner of the block. The router's insertion
delay is at most 600 ps and its skew at most 100 ps over every register.
The port delays of 450 ps count from the mean clock arrival at the port
registers, so the link layers that share the clock must clock their own
link registers with the same mean arrival. Any difference between the two
comes out of the 450 ps on one side. The router's measured insertion delay
will be given with the hand-off views. It is not yet measured.

Reset
-----

``rst_n`` is synchronous and active low, and must be held low for at least
4 cycles. The router enters and leaves reset two cycles after ``rst_n``
changes, and every ``rx_ready`` rises within 6 cycles after ``rst_n``
rises. ``rst_n`` is on the west edge.

Scan
----

The block has 36 scan chains. Chains 4k to 4k+3 run through tile k and
chains 32 to 35 through the top's own logic. Shift at 100 MHz on ``clk``
with ``scan_en`` at 1, and hold ``scan_en`` at 0 in functional operation.
``scan_en`` is also the test enable of every clock gate. The tile chains
are the longest, so a full load takes as many shift cycles as a tile chain
has flops (their lengths are in *Essexite-RTR plan*, section Test). The scan
ports are on the west edge.

Hand-off views
--------------

================  =======================================================
View              Contents
================  =======================================================
GDS               ``router`` with the eight ``port_tile`` copies merged
LEF               abstracts of ``router`` and ``port_tile``
Liberty           timing models of ``router`` and ``port_tile`` at SS,
                  TT and FF
netlist           Verilog netlist of each level, with scan stitched
SPEF              parasitics of each level
SDC               constraints of each level in the ``func`` and ``shift``
                  modes
grid description  straps, pitches, layer shares and via arrays of both
                  levels
IR maps           both rails at 1.25 times the peak workload's power
================  =======================================================

The views are built by the make targets below. The router's own LEF,
Liberty and netlist and one target for every view are not yet in the
Makefile, and the list is final only when they are.

===========================  ======================================================
Target                       Builds
===========================  ======================================================
``make port_tile-gds``       GDS of the tile
``make router-gds``          GDS of the router, with the tile merged
``make port_tile-views``     LEF, Liberty at SS, TT and FF, and netlist of the tile
``make signoff``             every level to GDS, then the final netlists and SPEF of
                             both levels as sign-off writes them
``make check-ir``            IR maps of both rails at both levels, from the sign-off
                             run's drop figures
===========================  ======================================================

The SDC of each level is kept in the repository with the constraints of
both modes.
