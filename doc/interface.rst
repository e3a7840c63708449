Essexite-RTR interface
======================

Essexite-RTR is an eight-port, input-queued virtual-channel router for
128-bit flits. Port 0 is the host port and ports 1 to 7 are fabric ports.
Everything runs in one clock, ``clk``, at 1.0 GHz. This page specifies
what you see at the router's pins. Cycle numbers count clock cycles, and a
signal "in cycle n" is the value sampled at the rising edge that ends
cycle n.

Ports
-----

Port ``p`` owns bits ``[p*W +: W]`` of each vector. ``rx_`` is the link
into the router and ``tx_`` the link out of it.

============  ====  =====  ==================================================
Port          Dir   Width  Meaning
============  ====  =====  ==================================================
clk           in    1      core clock
rst_n         in    1      synchronous reset, active low
rx_valid      in    8      a flit is on the link
rx_head       in    8      first flit of a packet
rx_tail       in    8      last flit of a packet
rx_vc         in    16     VC of the arriving flit
rx_data       in    1024   flit payload
rx_credit     out   32     one pulse per freed FIFO entry, per VC
rx_ready      out   8      this router's input is out of reset and may receive
tx_valid      out   8      a flit leaves on the link
tx_head       out   8      first flit of a packet
tx_tail       out   8      last flit of a packet
tx_vc         out   16     VC on the next link
tx_data       out   1024   flit payload
tx_credit     in    32     credit pulses from the receiver, per VC
tx_ready      in    8      the receiver's ``rx_ready``
scan_en       in    1      scan shift enable, also the clock gates' test enable
scan_in       in    36     scan chain inputs
scan_out      out   36     scan chain outputs
============  ====  =====  ==================================================

Every output is driven from a register. ``scan_en`` must be 0 in
functional operation.

Sizes
-----

=======================  =====
Item                     Value
=======================  =====
Ports                    8
VCs per port             4
FIFO entries per VC      ``DEPTH`` = 6
Output queue             ``QUEUE`` = 16 flits in every port
Flit payload             128 bits
Route table              64 entries of 28 bits in every port
Counters                 4 per port, 32 bits, wrapping
=======================  =====

Link protocol
-------------

A link carries one flit a cycle. A flit is valid when ``valid`` is 1, and
``head``, ``tail``, ``vc`` and ``data`` are then meaningful. A packet is a
head flit, any number of body flits and a tail flit, all on one VC. A
single-flit packet has ``head`` and ``tail`` both set. Flits of packets on
different VCs may interleave, flits of one VC may not.

The sender keeps one credit counter per VC, which starts at ``DEPTH``. It
may send a flit on a VC only while that counter is above 0, and the
counter falls by one with each flit. The receiver pulses ``credit[vc]``
for one cycle each time it frees an entry of that VC, and the sender's
counter rises by one for each pulse. At most one pulse per VC is given in
a cycle. When two credits of one VC fall due in the same cycle, the second
is given in a later cycle, in order.

A router returns the credit of a flit on ``rx`` in cycle k that arrives at
an idle VC, and that can leave at once, in cycle k + 4 for a body or tail
flit and k + 6 for a head. The workload's partners take 4 cycles on each
side of the loop as well (*Essexite-RTR plan*, section Throughput). The
credit loop, from the cycle in which a sender's switch allocation takes a
credit to the first cycle in which the returned credit can win allocation
again, is 8 cycles on a link of zero length, so one VC streams at most
``DEPTH``/8 of a flit a cycle.
The workload spreads traffic over the VCs, so each port still reaches its
rate.

Both directions of link ``p`` also carry a ready level. ``rx_ready[p]`` is
0 while the router is in reset and while a flush of input ``p`` has
something to clear, and 1 otherwise. Once it falls it stays 0 for at least
3 cycles. The partner's level arrives on ``tx_ready[p]``, and it may fall
for any number of cycles, one included. A sender sends nothing while its
``tx_ready`` is 0.

Take the cycle in which ``tx_ready[p]`` falls as cycle 0, and let it stay 0
for d cycles. The output side of port ``p`` then acts as if the level were 0
for max(d, 3) cycles. The router:

* sends nothing on ``tx`` port ``p`` from cycle 1 to cycle max(d, 3) + 3.
  A flit may still leave in cycle 0, and the partner ignores it. Every flit
  that was granted to port ``p`` but has not left is discarded, and so is
  every flit in port ``p``'s output queue;
* grants no flit to port ``p``, a configuration response included, from
  cycle 2 to cycle max(d, 3) + 1, and holds that port's four credit
  counters at ``DEPTH`` from cycle 1 to cycle max(d, 3). Credit pulses in
  those cycles are absorbed;
* flushes input ``p`` from cycle 1 to cycle d, and longer while the input
  still owns output VCs. Every flit in its FIFOs is discarded and its
  credit is not returned, and every open packet is closed. An output VC
  held by a packet of that input whose head has not yet won the switch is
  released. Where the head has won it, even if it still waits in the
  output queue, the router closes the packet on its output with a zero
  tail: a flit with ``tail`` 1, ``head`` 0 and all data bits 0 on that
  output VC, sent like any flit once a credit allows, and the output VC is
  free once the zero tail wins the switch. The next router therefore sees a
  complete packet. ``rx_ready[p]`` falls only if input ``p`` held flits or
  output VCs, or ignores a flit. If it falls, it falls in cycle 2, or,
  where input ``p`` holds nothing, two cycles after the flit that it
  ignores. It rises 2 cycles after the first cycle in which input ``p``
  holds no flit and no output VC, and no earlier than 3 cycles after its
  fall. It can rise while ``tx_ready[p]`` is still 0, and flits that
  arrive while ``tx_ready[p]`` is 0 are still ignored. An input that is
  already empty and ignores no flit keeps its level high, so two partners
  never flush each other in turn;
* waits exactly ``ZERO_TAIL_WAIT`` = 64 cycles for the credit of a zero
  tail. Let ``tx_ready[p]`` be 1 again from cycle r on after the last dip.
  If no credit comes for a zero tail of input ``p`` and the input holds
  nothing else, ``rx_ready[p]`` rises in cycle r + 67, with that zero tail
  pending. A credit that lets the zero tail win the
  switch earlier lets the level rise earlier, by the rule above. The
  pending zero tail leaves first on its output VC once a credit allows.
  The partner may send again after the rise: the input stores those
  flits, its other VCs work as usual, and the input VC of the pending zero
  tail sends nothing and wins no output VC until the zero tail has won the
  switch. A pending zero tail counts as an output VC that the input holds,
  so a new dip lowers the level again, and the count starts again from
  that dip's r. The wait is bounded because the credit can hang on another
  router's output to its host, which waits for that router's own level:
  two routers whose hosts dip together while the VC 0 FIFOs between them
  are full would otherwise keep both levels low for good;
* ignores flits on ``rx`` port ``p`` while ``tx_ready[p]`` is 0.

The partner ignores the router's flits while ``rx_ready[p]`` is 0 and
closes every open packet when it falls, so the output side of port ``p``
also waits for ``rx_ready[p]``. Let ``rx_ready[p]`` fall in cycle a and rise
again in cycle b. The router:

* sends nothing on ``tx`` port ``p`` from cycle a to cycle b + 7, so the
  first flit after the flush can leave in cycle b + 8;
* grants no flit to port ``p``, a configuration response included, from
  cycle a + 2 to cycle b + 5, but for the zero tails below, discards the
  flits granted to port ``p`` in
  cycles a and a + 1, and holds that port's four credit counters at
  ``DEPTH`` from cycle a + 1 to cycle b + 4. Credit pulses in those cycles
  are absorbed;
* lets a zero tail for port ``p`` win the switch without a credit from
  cycle a + 4 to cycle b + 2 and discards it, since the partner has closed
  that packet. The zero tail frees its output VC as usual, so a flush never
  waits for an output whose own level is 0.

A flit that arrives while ``rx_ready[p]`` or ``tx_ready[p]`` is 0 is
ignored. It is not counted, and no credit is returned for it. A flit taken
in the cycle before ``rx_ready[p]`` falls is discarded too, since the
partner restores its credit once it sees the level fall. Because the
partner may send in the cycle in which ``rx_ready[p]`` falls, an ignored
flit keeps ``rx_ready[p]`` low for a flush, so the partner restores its
credits.

A partner on a link of zero delay therefore sees the following after its
own level has been 0 for d cycles from cycle 0, for every d:

==========================  ==================================================
Item                        What the partner sees
==========================  ==================================================
flits from the router       one may arrive in cycle 0, which the partner
                            ignores, then none up to cycle max(d, 3) + 3,
                            or up to cycle b + 7 where ``rx_ready[p]``
                            falls in a and rises in b
credits                     the router counts every VC from ``DEPTH`` again,
                            and its counters take credit pulses again from
                            cycle max(d, 3) + 1, or from cycle b + 5
first flits on a VC         a head, or the rest of a packet that was cut at
                            the dip (body flits and its tail without a head),
                            which a receiver discards as link errors and
                            returns their credits (section Drops and link
                            errors)
configuration response      one that won output 0 in cycle 0 or earlier and
                            had not left on ``tx`` before cycle 0 is discarded
                            or ignored, and the router sends it again after
                            the dip. A response arrives no earlier than cycle
                            max(d, 3) + 4, or cycle b + 8, and each read that
                            the configuration decoder has taken gets one
                            (section Configuration)
==========================  ==================================================

The router continues a packet that a dip cut on its output, since the input
VC that owns the output VC is not told of the dip. On the output side, dips
of 1 and 2 cycles take as long as a dip of 3.

Packets and flits
-----------------

The head flit carries the routing fields. Body and tail flits carry
payload only.

==========  =======  =====================================================
Bits        Field    Meaning
==========  =======  =====================================================
5:0         dest     destination router
8:6         hops     fabric hops already taken
9           type     0 data, 1 configuration
25:10       label    flow label
127:26      --       payload, or the configuration command
==========  =======  =====================================================

A head flit that leaves on a fabric port leaves with ``hops + 1`` in bits
8:6. Every other bit of every flit leaves as it arrived.

Route table
-----------

Each port holds a 64-entry table, indexed by ``dest``. All eight tables are
written together and hold the same data. An entry ranks four candidates,
and candidate k occupies bits ``[7k+6 : 7k]``.

=====  ========  ===========================================================
Bits   Field     Meaning
=====  ========  ===========================================================
2:0    port      output port
4:3    distance  fabric hops that remain after this one, counted on the
                 shortest path from the neighbour on ``port`` that does not
                 come back over the link just taken (0 for port 0)
6:5    weight    0 disables the candidate
=====  ========  ===========================================================

Reset clears every entry to 0, so an unconfigured router drops all traffic.

Candidate k is legal for a head arriving on port ``a`` with hop count ``h``
when its weight is not 0, its port is not ``a``, and, if its port is not 0,
``h + 1 + distance <= 4``.

The pick uses the flow label. Let ``x = label[15:8] ^ label[7:0]`` and ``S``
the sum of the legal candidates' weights. With ``S > 0``, let
``t = (x * S) >> 8``. The router takes the first legal candidate, in rank
order, whose legal weights up to and including its own add up to more than
``t``. Every packet of a flow therefore takes the same candidate while the
entry holds.

The router does not check the contents of an entry. The fabric manager must
write tables that follow these rules:

* The entry for the router's own address has port 0 as its only enabled
  candidate.
* In every other entry the candidates are ranked by distance, lowest first.
  A neighbour whose distance would be above 3 is not listed.
* If any entry of the pod enables a candidate after the first, every entry
  for another router enables its first two candidates.

With such tables, a packet that enters on a host port with ``hops`` 0 reaches
its destination's host port within 4 fabric hops, and no router on the way
finds ``S = 0`` for it. A router that sends a packet to a neighbour with
distance ``d`` has checked ``h + 1 + d <= 4``, and the path that ``d`` counts
leaves the neighbour over another link, so the neighbour's entry holds an
enabled candidate other than the arrival port with a distance of at most
``d - 1``. The plain shortest distance is not safe. In a pod of diameter 2, a
detour from router A to a destination D next to A goes through a neighbour N
whose only 2-hop path to D leads back through A, so N would drop the packet.

The output VC is ``h`` for a fabric port and the arrival VC for the host
port. A packet on hop n of a fabric path therefore uses VC n-1.

Drops and link errors
---------------------

These packets are dropped whole, and the port's drop counter rises by one
for each:

* a head with no legal candidate (``S = 0``), the router's own address
  arriving on the host port included;
* a configuration packet on a fabric port;
* a head with ``hops`` above 4.

A dropped packet leaves its FIFO at one flit a cycle, and each flit returns
its credit. A configuration packet on the host port is not routed, so the
table does not apply to it, and one with ``hops`` above 4 is dropped.

These flits are link errors. Each raises the port's error counter by one.

=============================================  =====================================================
Case                                           Outcome
=============================================  =====================================================
body or tail flit on a VC with no open packet  discarded, credit returned
head on a VC whose packet has no tail yet      stored as a tail of the open packet, carrying the
                                               head's payload, which closes it. The new packet is lost
flit on a VC whose FIFO is full                discarded, no credit returned (full means ``DEPTH``
                                               flits held at the start of the cycle)
credit pulse on a VC whose counter is DEPTH    counter stays at DEPTH
=============================================  =====================================================

The stored tail travels on to the open packet's output, so the next router
sees a complete packet, and its entry returns a credit when it leaves. The
body flits of the lost packet then arrive with no open packet, and each
returns its credit, so the sender keeps its credits.

Configuration
-------------

The fabric manager configures the router with configuration packets on the
host port (type 1). Only the head flit is read. Its command fields are:

==========  ========  =====================================================
Bits        Field     Meaning
==========  ========  =====================================================
25:10       label     tag, returned in the response
27:26       opcode    0 table write, 1 table read, 2 counter read,
                      3 counter read and clear
30:28       target    port whose table is read, or whose counter is read
32:31       counter   0 flits received, 1 flits sent, 2 packets dropped,
                      3 link errors
38:33       index     table entry
66:39       wdata     entry to write
==========  ========  =====================================================

A table write writes entry ``index`` in all eight ports and sends no
response. Every read sends one single-flit response packet on ``tx`` port 0,
on the request's arrival VC. Its head flit has ``type`` 1, the request's
label, opcode, target, counter and index in the same bits, the value read in
bits 95:64 (a table entry in 91:64, zero above), and 0 in every other bit.
Commands are carried out one at a time. Commands on one host VC are carried
out in arrival order, and commands on different VCs may run in either
order. A read holds back every other command, on any host VC, until its
response has left on ``tx`` port 0 with the host's level high. Three
figures place the response on port 0:

=====  ===================================================================
Name   Meaning
=====  ===================================================================
g      the cycle in which the response wins output 0
k      the words ahead of it in port 0's output queue: the words that wait
       there when it arrives in cycle g + 1, plus one if a flit of another
       input won output 0 in cycle g and goes first
s      g + 1 + k, the cycle in which port 0 sends it. The response is on
       ``tx[0]`` in cycle s + 1.
=====  ===================================================================

The queue passes one word every cycle, also while it discards words after a
fall of ``tx_ready[0]``, so a dip does not move s. With the level high you
find s as the cycle before the response appears on ``tx[0]``, and with an
empty queue and no other flit for port 0, s = g + 1. Without a dip, commands
are taken again from cycle s + 3.

A response is lost at port 0 when ``tx_ready[0]`` falls in a cycle from g to
s + 1. Port 0 discards it with its other words (section Link protocol), or,
for a fall in s + 1, the host ignores it on ``tx``. The router watches
exactly that window. After a fall in it, the router asks for output 0 again
and sends the same response once more, with the same label, fields and
value, so a counter read-and-clear is not read twice. A fall outside the
window does not send it again. A response that has not won output 0 when the
level falls waits and wins after the dip. Every response, the first or a
repeat, keeps the rule of section Link protocol: after a fall in cycle 0
with the level 0 for d cycles, it wins output 0 no earlier than cycle
max(d, 3) + 2 and is on ``tx`` no earlier than cycle max(d, 3) + 4. On a
host link of zero delay each read that the configuration decoder has taken
therefore gets exactly one response, whatever the dips. A read that is
still in input 0's FIFO when a dip flushes the input is discarded like any
other flit and gets no response. So is every command that is held back
behind a read in progress, and a write discarded this way is not made.

The host ignores every flit while ``rx_ready[0]`` is 0, and after a dip the
flush of input 0 can keep it at 0 for longer than the response waits for
output 0, when a packet of input 0 still has to close an output VC (section
Link protocol). The response therefore wins output 0 no earlier than
cycle b + 6 when ``rx_ready[0]`` rises in cycle b, as every flit for port 0
does (section Link protocol). The level then stays 1 until the response is
on ``tx``. Outside reset ``rx_ready[0]`` falls in a cycle c
only if ``tx_ready[0]`` was 0 in cycle c - 2, so no earlier than in the
second cycle after a fall of ``tx_ready[0]`` (section Link protocol). A dip
that holds ``tx_ready[0]`` at 0 in cycle g - 2 or g - 1 keeps the response
from winning in g, and a later fall lies in the window.

On a host link of one cycle each way, the response on ``tx[0]`` in s + 1
reaches the host in s + 2, and the host's level in cycle c is
``tx_ready[0]`` in cycle c + 1. A fall of the host's level in s + 1 or s + 2
reaches the router in s + 2 or s + 3, after its window has closed, so the
response is lost and not sent again. A window widened by those two cycles
would send a second response on a link of zero delay, and the router does
not widen it. Every other fall gives exactly one response, provided that the
host keeps its level low for at least 3 cycles, as a link of one cycle
requires (*Essexite-RTR integration notes*, section Link partners). A dip
of 1 or 2 cycles that starts in s lets the host take two responses.

The table gives the outcome of a fall of the host's level in each cycle
around the response, with the level 0 for d cycles (3 or more on a link of
one cycle). For a fall before g, g is the cycle in which the response would
have won without the dip. At zero delay the host's level is
``tx_ready[0]``.

==========  ======================================  ======================================
Fall in     Link of zero delay                      Link of one cycle
==========  ======================================  ======================================
g - 2       waits, wins output 0 in g + max(d, 3)   waits, wins output 0 in
            or later, one response                  g + max(d, 3) + 1 or later, one
                                                    response
g - 1       waits, wins output 0 in                 discarded, sent again, one response
            g + max(d, 3) + 1 or later, one
            response
g           discarded, sent again, one response     discarded, sent again, one response
g + 1 to s  discarded, sent again, one response     discarded, or ignored by the host for
                                                    a fall in s, sent again, one response
s + 1       ignored by the host, sent again, one    ignored by the host, not sent again,
            response                                no response
s + 2       taken in s + 1, one response            ignored by the host, not sent again,
                                                    no response
s + 3       taken in s + 1, one response            taken in s + 2, one response
==========  ======================================  ======================================

A response sent again wins output 0 no earlier than cycle f + max(d, 3) + 2
for a fall of ``tx_ready[0]`` in cycle f, and then has its own g, k and s.
In the router's cycles, the falls that lose the response on a link of one
cycle are falls of ``tx_ready[0]`` in s + 2 and s + 3.

A reset of the router ends a read in progress. No response of that read is
sent once the router is in reset, and the first command after the reset is
taken as usual.

Release 1.2 and earlier take the next command once the response has won
output 0. A response that the host's dip discards is lost there and never
sent again, and one that waited through a dip can be on ``tx`` in cycle
max(d, 3) + 3.

Counters
--------

=======  ================  ==================================================
Counter  Name              Counts
=======  ================  ==================================================
0        flits received    flits written into the port's FIFOs (a stored
                           tail counts, a discarded flit does not)
1        flits sent        flits sent on the port's ``tx`` link, responses and
                           zero tails too
2        packets dropped   packets dropped at the port's input
3        link errors       link errors at the port's input, and excess credits
                           on its ``tx`` link, each one counted (up to five in
                           a cycle)
=======  ================  ==================================================

Latency
-------

A head flit on ``rx`` in cycle 0 that meets no other traffic leaves on
``tx`` in cycle 7. A body flit of a packet whose head has left, arriving at
an empty VC with credit available, leaves 5 cycles after it arrives.

Where requests meet
-------------------

===============================================  =====================================================
Case                                             Outcome
===============================================  =====================================================
Two packets for one output VC                    One holds it from its head to its tail. The other
                                                 waits. Which goes first is free, but the output VC
                                                 is shared round-robin among the inputs and, on
                                                 output 0, the response, and within an input
                                                 round-robin among its heads that want it.
Heads of one input for several output VCs        Each waiting head asks for its output VC on its own,
                                                 so an input may be granted several output VCs in
                                                 one cycle. While a head waits and no other head of
                                                 its input wants the same output VC, no other input
                                                 and no response is granted that output VC twice
                                                 before it.
Flits of several inputs for one output           Up to two a cycle are granted, from two different
                                                 inputs, into the port's output queue. The link
                                                 takes one a cycle from the queue. A flit that finds
                                                 the queue empty goes straight to the link, so the
                                                 latency below holds. A second flit is granted only
                                                 while the queue has room. Order between inputs is
                                                 free, but flits of one input VC leave in order. An
                                                 input that keeps requesting an output is granted
                                                 within 8 of the cycles in which that output grants.
Configuration response and traffic on output 0   The response is one more requester in that
                                                 round-robin and needs a free output VC and a
                                                 credit. It is never granted in the same cycle as a
                                                 flit from port 1, since both reach port 0 through
                                                 one path. Order with traffic is free, and the response
                                                 never splits a packet.
Configuration response and a dip on port 0       The response is sent again after a fall from its
                                                 grant g to s + 1 and not after any other, so each
                                                 read that the configuration decoder has taken gets
                                                 one response at zero delay. Section Configuration
                                                 gives the outcome for each cycle.
Table write and a head that reads that entry     With no earlier command in progress and no flit
                                                 ahead of it on its VC, a write on ``rx`` in cycle c
                                                 is seen by heads on ``rx`` in cycle c+8 or later and
                                                 not by heads in cycle c+2 or earlier. Between them,
                                                 either entry is used, never a mix.
Table write and a table read of that entry       Commands on one host VC run in arrival order. On
                                                 different VCs either may run first, so a read sent
                                                 after the write can return the old entry.
Counter read and an event of that counter        The read returns a value between the counts before
                                                 and after the events of its own cycle.
Counter read-and-clear and an event              No event is lost or counted twice. The returned
                                                 value plus the next read's value equals the events
                                                 in between.
===============================================  =====================================================

Reset
-----

``rst_n`` is sampled on the clock. It passes two register stages before it
reaches the logic, so the router enters reset two cycles after ``rst_n``
falls and leaves it two cycles after ``rst_n`` rises. With ``rst_n`` falling
in cycle f and rising in cycle r, ``tx_valid``, ``rx_credit`` and
``rx_ready`` read 0 from cycle f+3 to cycle r+2. The minimum reset length is
4 cycles: the two stages of the pipeline, and two cycles in which the logic
holds its reset, which is as long as the zeros take to pass from the input
registers through the FIFO and output payload. A reset:

* empties every FIFO and output queue, closes every open packet and frees
  every output VC;
* writes 0 into every table entry, so nothing is routed until the tables
  are written again;
* clears every counter, and sets every credit counter to ``DEPTH``;
* drives 0 on ``tx_valid``, ``rx_credit`` and ``rx_ready``.

``rx_ready`` rises no later than 6 cycles after ``rst_n`` rises, which
leaves the ready register and the link-up register of the partner's level
one cycle each after the logic leaves reset. A router
reset is a reset of all its links. Its partners see ``tx_ready`` fall and
flush and restore as described under the link protocol.
