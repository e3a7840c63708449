Essexite-RTR design review
==========================

Before design work began, the plan was checked against the requirements
independently of its writing, from those two documents alone. Concrete
cases were worked through it, and only faults that could be shown were
reported. Cases R1 to R13 come from that review, and R14 to R17 from a
second reading of the plan. Every fix below is now in *Essexite-RTR plan*
or *Essexite-RTR interface*. A covering test is marked planned until it has
run, and a run is marked with its outcome. Bench runs were judged by
``make bench`` on the RTL with the plain pick at ``DEPTH`` 6. Runs with a
name such as ``router_02`` have a row in the run table in ``runs/``, and
those that decided something have a record there.

Bench runs are named by the testbench's ``+test=`` argument, model runs by
their make target and layout runs by their stage.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 28 22 8

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - On the workload the plan as first written accepted about 0.63 flits
       per port per cycle at ``DEPTH`` 4 with per-VC upstream queues, and
       0.53 with one upstream queue, against 0.78. The four FIFOs of each
       input block at their heads, and the hop rule fixes each packet's
       output VC.
     - blocker
     - The bench's upstream keeps one queue per VC, as a router's output
       does, sends only in its link's 781 slots of a frame and uses a
       credit 4 cycles after its pulse. A cycle model compares three
       allocation designs that fit the one-cycle loop at ``DEPTH`` 4 to 6,
       and the best goes into the RTL. A miss stays pending with its figure
       and cause.
     - ``make model-cycle``, then ``+test=workload``
     - model and bench run, both miss (647,079 and 617,918 ppm in the
       first pass, and the revised RTL 741,856 with the bench paced to the
       slots)
   * - R2
     - Packet A on input 2, VC 1 waits for a busy output 3, and packet B
       behind it is routed to port 5. A single route register per VC then
       holds port 5, and A leaves on port 5 on a VC it never owned.
     - serious
     - The route is stored with each head's FIFO entry.
     - ``+test=routing`` (three packets on input 2, VC 1, the first
       blocked) with the scoreboard's exit-port check
     - passed
   * - R3
     - Packet A of flow F waits on host VC 2 behind a blocked packet. The
       next packet of F arrives on the idle VC 0 and leaves first.
     - serious
     - The host keeps every packet of a flow on one VC, and the bench draws
       the host VC per flow.
     - ``+test=routing`` (host flows behind a blocked start), and the
       scoreboard's per-flow order check in every bench run
     - passed
   * - R4
     - The credit loop is longer than any allowed ``DEPTH``. A lone 8-flit
       packet at ``DEPTH`` 4 stalls after 4 flits until the first credit
       returns.
     - serious
     - The loop is specified at 8 cycles, the bench's receivers return
       credits after the router's own 4 cycles, and ``DEPTH`` is 6.
     - ``+test=latency`` (one 8-flit packet, each flit's exit cycle
       checked)
     - passed
   * - R5
     - With random packet lengths the offered count over 8 ports and
       100,000 cycles varies by about 2,200 ppm against a margin of 1,000,
       so a router that keeps up fails about a third of runs.
     - serious
     - Exactly 781 flits are offered to each input in every 1000-cycle
       frame, measured over whole frames and printed with the offered count
       and the backlog.
     - ``make bench-source`` (the bench's source over 20 seeds into a sink
       that returns each credit at once, each printing 781,000 with no slot
       lost, and into a slow sink, with every flit's slot, credit, VC and
       hop count checked. Sources one flit short, outside the slots, a
       credit early or with fabric hop count 0 must fail.)
     - passed, 781,000 on every seed, and every faulty source failed
   * - R6
     - An output register gated by its grant repeats ``tx_valid``. Table
       rows gated by their write enable keep power-up or scan values, so an
       unconfigured router misroutes. FIFO payload survives a reset into
       scan.
     - serious
     - In reset every clock gate is forced open and zeros are written into
       FIFO payload, table rows and output registers. Valid bits are never
       gated. The minimum reset length is 4 cycles.
     - ``make check-reset`` (four-state simulation from a random state),
       ``make check-scan`` (shift through all 36 chains, payload and
       weights read 0), and a bench assertion of one ``tx_valid`` cycle per
       grant
     - both simulations passed on the final netlists (``make router-checks``); the bench assertion is not written
   * - R7
     - A router reset in the middle of an 8-flit packet, with its partners
       not reset, leaves the sender without the credits of the cleared
       flits and the receiver's VC waiting for a tail, and a restored
       counter can rise above ``DEPTH``.
     - serious
     - A router reset is a reset of all its links, and partners restore
       credits and close open packets. Link errors are counted and
       discarded, and credit counters saturate at ``DEPTH``.
     - ``+test=reset_transfer`` (reset in each cycle of an 8-flit packet
       on ``rx`` and on ``tx``, with credits, flits in flight and FIFO
       occupancy adding up to ``DEPTH`` on every VC), ``+test=link_errors``
     - passed
   * - R8
     - A host packet for its own router is routed to port 0, which input 0
       can't reach. It waits for good, blocks its host VC and stops the
       configuration packets behind it.
     - serious
     - The arrival-port rule applies to every candidate, so the packet has
       no legal candidate and is dropped and counted. A dropped packet
       leaves at one flit and one credit a cycle.
     - ``+test=routing`` (own address on each host VC, drop counter up by
       one, the next packet on that VC delivered)
     - passed
   * - R9
     - The allocator loop was budgeted with SLVT cells and the skew inside
       one tile. It runs between tiles, with about 70 ps of OCV and the skew
       between tiles, and an output-first allocator over all VCs needs about
       20 gate levels, 650 to 800 ps at LVT.
     - serious
     - The VC pick is in the tile and the top runs about ten levels of
       output arbitration. The budget carries 70 ps of OCV and 30 ps of skew
       between tile clock pins.
     - synthesis of ``switch_allocator`` alone at SS under the loop's port
       budgets, ``make check-flat-timing`` after the clock tree stage,
       ``make check-slvt``
     - met flat at SS (``router_04``), tile met (``port_tile_07``)
   * - R10
     - An 8 x 8 wavefront allocator, the planned fallback, has 15 diagonals
       and 20 to 35 gate levels, 0.6 to 1.05 ns at SLVT, and can't fit the
       one-cycle loop.
     - serious
     - The fallback is dropped. The cycle model compares only designs that
       keep the loop's depth.
     - ``make model-cycle``, synthesis of the chosen allocator
     - model run, allocator synthesized (``router_02``)
   * - R11
     - Route computation is about 37 gate levels (1.3 to 1.6 ns) and switch
       traversal over 450 um of spine about 950 to 1,000 ps at LVT, so each
       needs two cycles and the latency bound has no spare cycle.
     - minor
     - Seven stages (RC1, RC2, ST1 with a spine register in the source tile,
       ST2) meet the 7-cycle limit exactly.
     - slack of ``route_unit`` and of the ST paths in ``make
       port_tile-synth``, ``+test=latency``
     - ``+test=latency`` passed (7 cycles); both levels meet setup at SS in sign-off (``port_tile_09``, ``router_12``)
   * - R12
     - The spine height counted only the broadcast wires. The busiest cut
       carries about 1,600 wires.
     - minor
     - The spine starts at 65 um, with the allocators clear of the
       broadcast run.
     - route stage of the top (global routing congestion and overflow)
     - routed with no violations (``router_02``)
   * - R13
     - The units need about 11,000 to 15,000 cells a tile at ``DEPTH`` 4 and
       13,000 to 17,000 at ``DEPTH`` 6, against 22,500, and the top's
       repeaters and port buffers come on top of its 15,000.
     - minor
     - ``DEPTH`` is set within 3 to 6 to come nearest 22,500 while
       throughput holds, the plan's counts are corrected from the first
       synthesis, and nothing is padded.
     - ``make port_tile-synth`` and ``make DEPTH=4 port_tile-synth``, the
       top's count after its place stage
     - tile 13,687 cells at ``DEPTH`` 6 and 11,661 at ``DEPTH`` 4 in the first synthesis; top 11,442 after synthesis and 36,777 placed (``router_12``)
   * - R14
     - In a 50-router fabric of diameter two, a packet on a two-hop detour
       reaches a router whose only short path to the destination returns
       over the link it arrived on. That candidate is illegal, no other is
       within the hop limit, and the packet and every later packet of its
       flow are dropped.
     - serious
     - The distance in a table entry counts the hops on a path that does
       not return over the link just taken.
     - ``make model-fabric``
     - passed
   * - R15
     - Resetting one router leaves its neighbours' credit counters wrong,
       since the flits they sent and the credits they waited for are gone.
       A host that sends in the first cycle after reset ends loses the
       flit.
     - serious
     - Every link carries a ready level each way. While a partner's level is
       0 the router sends nothing, holds its credit counters at ``DEPTH``
       and flushes that input, and no sender sends into an input whose
       level is 0.
     - ``+test=reset_transfer``, ``+test=reset_minimum`` (minimum-length
       resets of the router and of its partners, with flits sent in the
       first cycles after each)
     - passed
   * - R16
     - A packet that loses its tail holds its output VC for good. The flits
       that follow are link errors, and since a discarded flit returned no
       credit, the sender's counter runs down and the input VC stops for
       good.
     - serious
     - A head on a VC with an open packet is stored as the open packet's
       tail, which closes it and frees its output VC. Discarded flits return
       their credit, except a flit into a full FIFO.
     - ``+test=link_errors``
     - passed
   * - R17
     - A pick steered by the last cycle's grants can starve an input. Each
       time the input's turn at an output comes round, it has just lost
       there and is steered to another output, so it is never granted.
     - serious
     - A VC is steered away once after a loss, and then holds its request
       until it is granted.
     - ``make model-cycle`` (the case without and with the fix), ``make
       model`` (allocation model), ``+test=starvation``
     - cycle model passed, ``make model`` passed (``alloc_case4`` passes, ``alloc_case4_nohold`` fails as required), ``+test=starvation`` passed

Throughput revision
-------------------

The output speedup, the VC request vector, the ownership cap and the ready
rank change the architecture, so the plan with the revision was reviewed
again in the same way, by hand on worked cases, without running anything.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 28 22 8

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - T1
     - The ownership cap deadlocks the fabric. On a five-router ring of the
       pod, every link holds a packet on VC 0 owning output VC 1 without a
       credit, a packet on VC 1 owning output VC 2 without a credit, and a
       head on VC 2 that asks for the free output VC 3 but is held by the
       cap of two. Each owner waits for a capped head one hop on, and each
       capped head waits for the owners on its own input.
     - blocker
     - A cap may hold a head only while every output VC that its input
       owns or asks for belongs to a packet with a higher ``hops``, so every
       wait runs up the levels (*Essexite-RTR plan*, section Parts that were
       not built). The cycle model then showed that the cap lowers the
       link-rate figure in every form, so it is not built.
     - the ordering argument in the plan, ``make model-cycle`` (ring of five
       routers), the cap's rule in the allocation model
     - ring run: locks in 3 of 3 seeds without the rule, none in 200,000
       cycles with it; cap not built
   * - T2
     - With two grants per output, tile 1 and the configuration response
       can both win output 0 in cycle c. Both reach tile 0 through tile 1's
       one spine slot in cycle c+2, so one word is written twice and the
       other is lost.
     - major
     - On output 0 the response and tile 1 count as one requester and are
       never granted together.
     - a bench case with counter read responses while port 1 streams to
       the host port (``+test=config``), the fault patch
       ``response_beside_port1``, the allocation model's ``alloc_t2``
     - bench passed, fault caught, ``alloc_t2`` fails as required
   * - T3
     - With the request vector, an input that owns one output VC asks for
       two free ones, both arbiters grant, and it owns three. A check after
       the arbiters needs a stage of about 500 ps against the allocator's
       330 ps.
     - major
     - A cap would be enforced in the tile, which registers no more new
       requests than the cap less the output VCs that it owns and the
       requests it has registered. The cap is not built (see T1), so the
       case can't arise.
     - ``make model-cycle``: with the ``hops`` rule an input of the model
       holds more than two output VCs in 26% of input cycles, so an
       assertion of the plain cap would fail on correct logic
     - not built
   * - T4
     - Arbitrating each output VC over the 29 input VCs that can ask for it
       would cost about 17,000 cells in the top, more than the 15,000
       planned for all of its own logic.
     - minor
     - Each tile sends at most one request per output VC, so every arbiter
       keeps nine inputs.
     - the cell counts of the top and of ``vc_allocator`` alone after
       synthesis
     - ``vc_allocator`` alone 5,524 cells, the top's own logic 12,690

The same reading found these sound: a two-grant switch arbiter of about 12
gate levels (an allocator loop of about 930 ps), exact occupancy tracking in
the top across ST1 and ST2, per-flow order through one output queue, the
ready rank with an 8-flit packet at ``DEPTH`` 6, and reset of the queue with
the counters. It did not check the link ready levels, the inner-edge pin
tracks, wire delay, ST2, the clock, the grid or the figures of the quick
model that the revision started from.

Release 1.1
-----------

The plan of release 1.1, a change for short level dips made as an ECO, was
read against the requirements and the design as built, with cases worked
by hand and nothing run. Cases E1 to E6 come from that reading. Each fix is
in *Essexite-RTR plan* (section Short level dips), *Essexite-RTR
interface* (section Link protocol) or *Essexite-RTR integration notes*. The
bench runs were judged by ``make bench`` on release 1.0 (``rtl/``) and on
release 1.1 (``rtl/`` with the patch in ``eco/``).

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 28 22 8

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E1
     - With the input side's view of the level stretched, a partner that
       is 0 in cycles 10 and 11 and sends in cycles 12 and 13 has its
       second flit stored after the flush has ended, and then restores the
       VC's credits while that flit holds an entry.
     - blocker
     - The input keeps release 1.0's view for its flush, and the IN
       register drops a flit taken in the cycle before ``rx_ready`` falls,
       so no flit reaches a FIFO while the router's own level is 0.
     - ``link_dips``, where the partner sends in the cycle in which its
       level rises, with the receiver and credit checks
     - fails on the output change alone with ``dip=1`` (credit returned
       beyond ``DEPTH``), passes on release 1.1
   * - E2
     - Reading one registered level for every use lets a word granted
       before the fall leave after a dip of one cycle on a restored credit,
       and loses the credit of a flit ignored just after a long dip.
     - major
     - That form is not used. The output side's level is held at 0 for 3
       cycles from the fall, and the discard stays one cycle ahead of the
       counters.
     - ``link_dips`` with dips of 1 to 4 cycles at every offset against
       granted and queued words and credit pulses
     - ``dip=1`` and ``dip=2`` fail on release 1.0, all pass on release
       1.1; the single-register form was not run
   * - E3
     - On a link of 1 cycle, the router's flits on the pins during a short
       dip arrive after the partner's level has risen, on restored credits.
       The router's own level can fall for a single cycle on a flush.
     - major
     - A level stays 0 for at least 2L + 1 cycles on a link of L cycles,
       no rule at L = 0. The router's own level stays 0 for at least 3
       cycles, and links of at most 1 cycle are supported.
     - ``link_dips`` with ``delay=1`` (partner dips of 3 and 4 cycles and
       the router's own flush dips, seen through a cycle of delay)
     - fails on release 1.0 (the partner saw ``rx_ready`` low for 1
       cycle), passes on release 1.1
   * - E4
     - A packet cut on an output by a dip is continued after the rise
       without a head, while the plan's protocol rule said that the input
       VC discards the rest, so a framing check that wants a head first
       fails at every dip length.
     - blocker for the test
     - The plan's rule was wrong and is corrected. The RTL continues the
       packet, and the partner counts its rest as link errors and returns
       their credits. The framing check lets only the rest of a cut packet
       come ahead of a head.
     - ``link_dips``, which cuts an 8-flit packet on output VC 1 of port 5
       (head in cycle 6324, level low in 6328 to 6330, body and tail in
       6340 and 6343 without a head)
     - passes on release 1.0 and 1.1
   * - E5
     - Router hold at +2.7 ps and flat hold at FF at +0.8 ps need added or
       resized top cells, which a frozen netlist forbids.
     - major
     - The top's ``[frozen]`` table keeps logic, placement, ports, pins,
       pin order, outline and clock tree, not the netlist. The tile's keeps
       ports, pins, pin order, outline and placement, not logic, netlist or
       clock tree.
     - the ``frozen`` check of both levels in release 1.1's sign-off
     - passes at both levels (runs ``port_tile_15`` and ``router_24``);
       top hold +9.5 ps, flat hold at FF +5.1 ps
   * - E6
     - A configuration response granted just before the host's level falls,
       or waiting in the output queue, is discarded, while the interface
       said that it is sent once the link is up.
     - minor
     - The interface says that such a response is lost, and the host keeps
       its level high while responses are expected.
     - ``link_dips`` with a table read's response queued for port 0
     - the response is lost at 15 of the 16 offsets on port 0 at every
       length, as stated; counted, not failed

The same reading found these sound: the output side's stretch counted from
the fall gives every dip at L = 0 the timing of a dip of 3 cycles, credit
pulses during or just after a dip are absorbed, back-to-back dips join, a
reset during a dip does no harm, and the change needs a few registers and
gates and nothing on the late grant path. It did not check the ECO's
placement, routing and timing, the scan chain order and length, the reset
value of the new registers, two revised routers exchanging dips, or power
and IR drop. Release 1.1's sign-off and own checks cover the layout items
(*Essexite-RTR release 1.1*).

Release 1.2
-----------

The plan of release 1.2, spare cells for metal-only changes, was read
against the requirements, the sign-off command's notes on frozen checks
and ECOs, and the design as built (release 1.1's records, the floorplan
check, the tile's ECO stage, the configuration decoder, the output unit and
the switch allocator), with nothing run. Cases S1 to S5 come from that
reading, and each fix is in *Essexite-RTR plan*, section Spare cells.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 28 22 8

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - A spare scan flop whose clock pin is on a tie net is an unclocked
       register, which the timing tool lists and which fails sign-off's
       constraint check, the flat timing check and the clock check at
       both levels.
     - blocker
     - Each spare register's clock pin joins an ungated leaf near it, with
       D, scan enable and scan input tied. Groups with no leaf near them
       (the top's port groups and the hold groups by the port counters)
       hold no register.
     - sign-off of both levels, ``make check-flat-timing`` and ``make
       check-clock`` on the release 1.2 layouts
     - passes: every spare register is clocked (12 in the tile, 17 at the
       top), the constraint and clock checks of both levels pass (runs
       ``port_tile_18`` and ``router_26``), and the clock check reads
       58.9 ps of skew at SS with a spare as the latest register
   * - S2
     - The scan shift check takes every scan flop of the netlists as the
       expected chain length, and the floorplan check's chain count does
       the same, so both fail when spares are added.
     - major
     - Both leave out cells named ``spare_g*`` and check that each spare's
       scan enable is driven by a tie-low cell.
     - ``make check-scan`` and ``make check-floorplan`` on the release 1.2
       layouts, and the bad cases ``scan_spare`` and ``floorplan_spare``
       of ``make check-cases`` (a spare with its scan enable on
       ``scan_en``)
     - passes: 17 top and 8 x 12 tile spares left out, 36 chains shift;
       both bad cases fail with their messages
   * - S3
     - A group within 20 um of every cell of the tile needs about 15 groups
       before those by the control logic, 20 to 25 um2 in all, which takes
       the tile to 53.03 to 53.1% and fails the floorplan check's band.
     - major
     - The count is set from the area: 12 groups of one register each,
       placed by the control logic. The plan predicts 52.98%, and the stage
       stops above 53.0%.
     - the floorplan check on the release 1.2 tile
     - passes at 52.98%, as predicted; the stage stopped with an error
       when its limit was set to 52.9% in a copy
   * - S4
     - Sizing case (a) left out the top's part of release 1.1, which swapped
       8 delay cells on the tiles' ``tx_ready`` paths and added 35 hold
       cells, both base-layer changes. Spares in the spine, a tile's
       height from the port buffers, would add about 90 ps of detour.
     - major
     - Case (a) is worked at both levels. Every tile has a port group
       beside its ``tx_ready`` and ``rx_ready`` port buffers with a faster
       delay cell, and hold groups lie by the chain starts and the port
       counters, where release 1.1's hold cells went.
     - the plan's case (a), and the top's placement in run record *Router, spare cells of release 1.2*
     - passes: 8 port groups in the edge rows beside each tile's port
       buffers, 6 hold groups, none in a channel
   * - S5
     - Keeping logic and clock tree while registers and gates are added
       fails the frozen check, since logic allows only sizes, buffers,
       inverter pairs, cloned gates and pin swaps, and the clock tree item
       counts an added sink.
     - major
     - Both ``[frozen]`` tables list ``spare_g*`` under ``except`` with the
       reason, so logic and clock tree stay kept for every start cell.
     - the ``frozen`` check of both levels
     - passes at both levels with 12 and 17 spare registers excepted
       (runs ``port_tile_18`` and ``router_26``)

The same reading worked the fix of the configuration response at gate
level (case (b) of the plan). It did not check the stage's placement,
routing and timing, the choice of clock leaves, power and IR drop, or
whether the spares' mix serves fixes other than the two cases.

Release 1.3
-----------

The plan of release 1.3, the configuration response kept across a host dip
and made from the top's spares in metal alone, was read against the
requirements, *Essexite-RTR plan*, section Spare cells, *Essexite-RTR
interface*, sections Link protocol and Configuration, the configuration
decoder and switch allocator with release 1.1's patch applied, the spare
stages and both sign-off configurations, with nothing run. Cases M1 to M4
come from that reading. Case M5 came later from the response model.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 28 22 8

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - M1
     - A one-cycle dip at the grant with output 0's queue empty: the
       response is asked for again and wins in cycle max(d, 3) + 1, so it
       is on ``tx`` in max(d, 3) + 3, where the Link protocol allows no
       flit before max(d, 3) + 4. The same holds for every dip once the
       queue has drained, and release 1.2's response does it too.
     - blocker
     - The response's switch request also needs tile 0's credit level of
       the cycle before (``host_credit_q``), as a tile's pick does.
     - the response runs' quiet-cycle check on every flit after a dip,
       re-sent responses included (``make bench``, and sign-off's bench
       with ``+responses``), and model run ``response_early``
     - passes on release 1.3; on release 1.2, 32 early responses at delay
       0 and 16 at delay 1 (run record *Testbench, configuration response across host dips on release 1.2 and release 1.3*)
   * - M2
     - On a host link of one cycle, a fall of the host's level in s + 1 or
       s + 2 is seen after the window has closed, so nothing is sent again
       and a counter read-and-clear loses its count. A window widened for
       it sends a second copy at zero delay.
     - major
     - Exactly one response is stated for a host link of zero delay. For
       one cycle the interface and the integration notes state the loss.
       The response runs put port 0 on a link of zero and of one cycle.
     - ``response_dips`` and ``response_dips,delay=1``, model runs
       ``response_delay`` and ``response_delay_once``
     - passes: exactly one response in every case at delay 0, the stated
       outcome at delay 1; the model fails plain exactly-once at delay 1,
       as stated
   * - M3
     - The new terms in front of the decoder's state registers bypass its
       synchronous reset, so a reset in the window leaves the decoder busy
       for up to 20 cycles, refuses a command in the first cycle after
       reset and can send a cancelled read's response.
     - major
     - Both new terms are gated by the decoder's reset, so that the old
       next value, ``IDLE``, wins in reset.
     - ``response_resets`` (a reset in each cycle around the response and
       a read in the first cycle after it), ``equiv`` and the four-state
       reset check on the changed netlist
     - passes: 79 reset cases on release 1.3, and a copy without the gate
       failed 39 of them; equiv passes
   * - M4
     - The re-send is a replay rule of the link protocol, and neither
       Murphi model had the response together with dips, so it was not
       model-checked before its RTL.
     - major
     - A model of the response's states, output 0's queue count, tile 0's
       level and the host's level, with an exactly-once check for each
       read and covers for a fall at g - 1, g, s + 1 and s + 2, run at
       delays 0 and 1 by ``make model`` before the patch. Each
       counterexample is a testbench case.
     - ``make model`` (``response_*`` runs), and the model's cases in the
       response runs (``+test=response_model`` and the sweep)
     - passes: every run gives its expected result (*Essexite-RTR plan*,
       section Protocol models)
   * - M5
     - After a dip, a flush of input 0 that must still close an output VC
       keeps ``rx_ready[0]`` low after the response has won output 0 again.
       The host ignores the response on ``tx`` and no fall of
       ``tx_ready[0]`` lies in the window, so it is not sent again.
     - major
     - The response's switch request also needs ``rx_ready[0]`` at 1 in
       the cycle before, held in the same register as the credit level.
       ``rx_ready[0]`` falls again only in the cycle after a fall of
       ``tx_ready[0]``, which the window sees.
     - model run ``response_once`` (tile 0's level free) and
       ``response_level`` (the request without it, which must fail), and
       the testbench case ``response_level`` of ``+test=response_model``
     - passes: in the model, and in the testbench case, where
       ``rx_ready[0]`` stays 0 from cycle 18 to 33 and the response
       leaves in cycle 37 (release 1.2 sends it in cycle 23 and it is
       lost)

The same reading found sound the window from g to s + 1 at zero link
delay, the queue count taken from the allocator, the ``tx_ready[0]`` path
from tile 0's port group to the decoder, the new loads on the grant, the
36 chains and the kept frozen items. It left to the designers the case of
a full queue with the response as the second word, which cannot occur,
since a full queue refuses a second grant.

Release 1.4
-----------

The plan of release 1.4, which takes the power at the link-rate workload
down in a new base-layer build of both levels with the function unchanged,
was read against the requirements with nothing run. The reading covered
the README, *Essexite-RTR interface*, sections Link protocol, Configuration
and Reset, and *Essexite-RTR plan*, sections Floorplan, Timing budgets,
Measured against the budgets, Clocking, Reset, Test and RTL freeze. It also
covered the tile's RTL in full, the top's in part with both patches, the
sign-off configurations and design descriptions of both levels, the run
records *Router, metal-only change of release 1.3*, *Tile, spare cells of
release 1.2* and *Router, IR drop with and without the tiles' current*, the
Makefile's RTL rules and the sign-off command's notes on its checks, the
function checks and the lock. The allocators, the port counters, the
constraints, most flow scripts, the plan's sections on spare cells and on
the models, the integration notes and the release pages were not read.
Cases P1 to P5 come from that reading, and each fix is in *Essexite-RTR plan*,
section Power recovery.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 28 22 8

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - P1
     - Two candidates, the crossbar column's inputs without a grant and a
       spine slot without a flit, can only be built from the allocator
       loop's late grant. The spine register is already gated by
       ``sa_req | reset_q`` and loads the same flit again after a refused
       request, so only ``sa_gnt`` tells whether a word will be read. That
       is the loop's latest net (+5.8 ps in the tile, run
       ``port_tile_19``), and a gate on it costs an estimated 15 to 25 ps
       at SS. Loading a cycle later makes a head leave in cycle 8, and
       gating the spine's branches changes the broadcast. A gate enable
       that takes ``tx_ready`` (+11.4 ps at the top) fails the same way.
     - serious
     - Both candidates are dropped. No new clock-gate enable or load goes
       on ``va_gnt``, ``sa_gnt``, the crossbar selects or
       ``cfg_cmd_ready``, and a new load on ``tx_ready`` is timed against
       its margin.
     - the floors of the sign-off margins at both levels, and ``make
       check-flat-timing``
     - held at sign-off (tile +5.7 ps, top +41.2 ps, runs ``port_tile_29``
       and ``router_35``); the flat setup, +22.0 ps against 40 on the RC1
       registers behind their new gate in the first build, is +51.2 ps
       after the tile's stage for its paths inside it
   * - P2
     - Writing the patches into ``rtl/`` breaks the earlier releases'
       builds and the frozen start. The Makefile built release 1.0 from
       ``rtl/`` and applied the patches in ``eco/`` with no fuzz. After the
       change, release 1.1's patch no longer applies and ``make
       release_1_0`` synthesizes release 1.4's RTL. Release 1.3's spare map
       names nets (``_06453_``, ``net18314``) that exist only when release
       1.0's RTL is synthesized unchanged, so release 1.3's layout, the
       frozen start, cannot be built and the frozen check fails. The fault
       patches were written against ``rtl/`` as well.
     - serious
     - Release 1.0's sources move to a folder of their own (``rtl_1_0/``)
       first, and the earlier releases' builds, patches and benches read
       from it. Release 1.4's flow changes go where those builds do not
       read them, and the fault patches are rebased onto release 1.4's
       RTL.
     - ``make release_1_3`` in the release build, with ``make
       check-release-1-3`` against the sums of run ``router_28``
       (netlists, final DEFs and tile views byte for byte)
     - passed: 26 files equal to run ``router_28``'s sums in the release
       build
   * - P3
     - The plan's margin rule, at most 5 ps lower unless the path is
       named, admitted a tile setup of +0.8 ps and a tile hold of -3.1 ps.
       The worst hold path (``va_gnt[3]`` to ``va_request_q[3]``, +1.9 ps
       at FF) shares its cells with a setup path of +7.6 ps, and the cells
       at the loop ports are SLVT by design. A swap back to RVT after
       repair works on exactly those cells, for a leakage of 21.6 uW a
       tile (0.4%). New gates also move the clock arrival of boundary
       registers. The gated IN register is clocked 38 ps late, which cost
       220 link inputs about 6.5 ps of hold at FF.
     - serious
     - Every margin has a floor with no exception. The tile keeps at least
       +5.0 ps of setup and +2.8 ps of hold, the top +10.0 ps and +8.0 ps,
       and the flat check +40 ps of setup at SS and +5.0 ps of hold at FF.
       No threshold swap is made. Cells are downsized only outside the
       cones of the loop ports and link inputs, before the final repair,
       and registers at loop and link pins stay on ungated leaves.
     - sign-off at both levels, and ``make check-flat-timing``
     - partly met: tile +5.7 and +3.0 ps, top +41.2 and +8.4 ps, flat setup
       +51.2 ps (runs ``port_tile_29`` and ``router_35``); flat hold +3.8 ps
       at FF on scan chain links inside each tile, under its floor. The
       tile's stage for its paths inside it makes 14 swaps to SLVT as setup
       repair, none to a slower threshold (run record *Tile, release 1.4's
       paths inside it against the flat floors*). Pads on those links met
       the flat floor in trial ``port_tile_31`` but took the tile under
       both of its floors through sign-off's reference registers (run
       record *Tile, chain-link pads against the reference registers of
       its budgets*); a tile built anew with a clock tree of larger buffers
       and padded links, trial ``port_tile_33``, missed the tile's hold
       floor (+0.3 ps at FF; run record *Tile, clock trees against the loop
       ends' windows*)
   * - P4
     - The goal could be met by measuring differently, and nothing held
       release 1.4 to release 1.3 cycle for cycle. The power figure is an
       average over the whole workload run, and every flit is carried in
       the end, so a router that drains more slowly runs longer and reads
       lower (about 6% lower at 700,000 ppm, an estimate) with no energy
       saved. A ``[power]`` window, the bench's plusargs (``+frames``) and
       the tile instance that the router counts eight times were not held,
       and ``equiv`` and ``rtl`` compare release 1.4 only with its own RTL.
       About half of the top's 20.8 mW is estimated to be the spine's
       broadcast, which the plan keeps.
     - serious
     - The power is measured as release 1.3 measures it. Every FIGURE line
       stays release 1.3's (741,856 and 749,700 ppm, 7 cycles, 24,511
       cycles). Each port's trace on every bench run must equal release
       1.3's, with ``head``, ``tail``, ``vc`` and ``data`` compared only
       while ``valid`` is 1, by a comparison that is seen to fail on a
       flit one cycle late. If the allowed changes cannot reach the goal,
       the plan says so after the breakdown and the README lists the miss.
     - ``make trace-compare``, and the FIGURE lines of the release build's
       bench runs
     - passed: traces equal on all 24 runs, FIGURE lines equal (741,856 and
       749,700 ppm, 7 and 24,511 cycles); seen to fail on a flit one cycle
       late
   * - P5
     - Registers that stop loading keep data through reset and into scan.
       The route unit's RC1 registers (about 70) load from ``in_data_q``
       in every cycle. Gated by a head alone they pass the bench, since
       they are read only under ``route_valid``, but they keep the last
       entry and hash through a reset and into scan, against *Essexite-RTR
       plan*, section Reset. The four-state check looked only at control
       outputs. Sign-off's mutants count an output in every cycle, so a
       held bus adds survivors that the locked testbench cannot catch,
       against a bar of 19 of 20.
     - serious
     - Each new gate's enable includes the reset, and no valid, credit,
       ready or state bit goes behind a gate. The four-state check also
       requires every data register to read 0 after a minimum reset. A new
       survivor gets a test in a new bench file or is listed with its
       reason, and the sign-off bars hold.
     - the widened ``make check-reset`` and its bad cases in ``make
       check-cases``, and the mutant runs
     - passed: every register known and every data register 0 on the RTL and
       both netlists; the bad gates fail; mutants 19 of 20 with the gated
       registers' bench

Release 1.5
-----------

The plan of release 1.5, which refines the tile's budgets from the top's
measured arrivals and takes on the flat hold floor and the clock skew
margin, was read against the requirements with nothing run; its figures are
estimates from the cited numbers. The reading covered *Essexite-RTR plan*,
sections Floorplan, Timing budgets, Tile port budgets, Measured against the
budgets, Clocking, Release 1.4 and Known weaknesses, both constraints files,
the tile's sign-off configuration and limits, the sign-off command's notes
on timing, levels and closing and its budget helper, *Essexite-RTR release
1.4*, *Essexite-RTR integration notes* on port timing, pins, clock, reset
and scan, the run records of runs ``port_tile_33``, ``port_tile_31`` and
``router_30`` and parts of others, the Makefile's synthesis and stage
rules, the release check, the synthesis script, and release 1.4's top ECO
and the tile's resize, downsizing, balance and loop stages in part. The
RTL, the testbench and models, the interface, the grid, the earlier release
pages, most run records, the clock and flat scripts, the router's sign-off
configuration and the hand-off rules were not read. Cases B1 to B5 come
from that reading, and each fix is in *Essexite-RTR plan*, section Tile
port budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 28 22 8

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - B1
     - The link pins fail the new coverage check on release 1.4's own top.
       The tile's link budgets of 490 ps hold the router's 450 ps plus
       25 ps of port buffer and 15 ps of wire, and the top's link hold
       buffers (``HB2xp67``, about +31 ps at SS, up to 120 ps on some
       inputs) put the latest arrival at ``rx_data``, ``tx_credit`` and
       ``tx_ready`` beyond 490 ps. With a guard of 10 ps the check would
       fail on hundreds of pins or leave out those furthest from their
       budgets.
     - serious
     - The link pins are in the check, and a link ``-max`` that the
       measured arrival and guard exceed is tightened to cover it. The
       450 ps at the router's pins stays checked end to end by the router's
       sign-off.
     - ``make check-tile-budgets`` on the release build's layouts
     - partly met: the link inputs' ``-max`` rose to 527 to 544 ps and two
       link outputs' and the scan outputs' were tightened; release 1.4's
       budgets fail on 281 port bits of release 1.4's layouts. On release
       1.5's layouts ``rx_ready`` of ``u_tile0`` is 51.7 ps short and
       ``rx_vc`` and ``rx_tail`` of ``u_tile3`` under 1 ps (run
       ``router_41``)
   * - B2
     - Loosened loop budgets would spend the flat check's setup floor. The
       loop's latest arrival lies about 40 ps before its 825 ps budget, so
       a ``-max`` of arrival plus 10 ps would hand the tile some 35 ps that
       synthesis, placement and the loop stage then use, and a tile closed
       to its own +5.0 ps would leave the loop near +15 to +25 ps flat
       against +40. The tile's sign-off configuration requires a ``-min``
       of 0 on the loop entries, so a new ``-min`` cannot pass unnoticed.
     - serious
     - No setup budget is loosened. Only the inputs' hold side is raised,
       to the earliest measured arrival less the guard, and the loop stage
       turns the freed hold into setup. The configuration's entries change
       in the open with their reason.
     - ``make check-flat-timing`` at +40 and +5.0 ps, and ``make
       check-tile-references``
     - passed: no ``-max`` loosened (loops keep 825 ps), flat +43.5 ps setup
       and +5.8 ps hold, the tile's floors under all 200 registers
       (+10.50 and +5.73 ps at the worst; runs ``port_tile_37`` and
       ``router_41``)
   * - B3
     - Output windows taken from the loosest instance, and path slack given
       to both ends. For an output the latest setup required time over the
       eight instances is the loosest (tiles 1, 2, 5 and 6 lie about 120 um
       closer to the allocators than tiles 0, 3, 4 and 7, some 66 ps of
       wire), and a budget taken from both a path's launching output and
       its receiving input counts the same slack twice (the top's worst
       path, tile 4's ``credit_two[0]`` to tile 3's ``credit_two_in[16]``,
       +41.2 ps in run ``router_35``).
     - serious
     - The binding instance sets each figure (earliest setup required time,
       latest hold required time), each tile-to-tile path's hold slack goes
       to its receiving end only, and the outputs' hold side stays 0 ps.
     - ``make check-tile-budgets`` over all eight instances and both modes
     - passed on the rule: binding instances named in run record *Tile, the
       pins' windows at the top and the refined budgets*, outputs' hold
       side 0 ps; the check itself fails on 11 port bits (B1, B4)
   * - B4
     - Windows measured on release 1.4 move more than the guard in release
       1.5 itself. The top's tree adds a delay buffer to a tap whose
       registers are half a buffer early (about 26 ps a step), the tile
       trees of run ``port_tile_33`` moved the mean by up to 9.8 ps, a skew
       cut from 98.5 to 85 ps moves one end by at least 13.5 ps, and a top
       rebuilt against another tile's views fell under its hold floor (runs
       ``router_32`` and ``router_33``). The budgets and the top's views
       depend on each other, and the insertion target was already missed
       at 580.1 ps.
     - serious
     - The clock changes first, the windows are measured on a top built
       against the re-clocked tile, the guard is sized from the movement
       between two builds that differ only in the tile, the budgets are set
       once, and a pin that later leaves its budget is closed at the top.
       The insertion delay is held to release 1.4's 580.1 ps.
     - ``make check-tile-budgets`` on the release build and ``make
       check-clock``
     - partly met: skew 55.5 ps and insertion 530.7 ps at SS (``make
       check-clock``); guards sized per port from runs ``router_36`` and
       ``router_37``, but the release's top moved 11 port bits past them
       (up to 55.7 ps), and release 1.5's top stages do not yet close such a
       pin at the top
   * - B5
     - A new tile budget breaks the byte-for-byte rebuilds of releases 1.0
       to 1.4. Every release's tile synthesis, layout stage and view read
       the one tile constraints file, and ``runs/router_28.sha256`` lists
       their outputs, so changing it changes release 1.3's rebuild, and
       release 1.4 had no sums file and no check.
     - serious
     - Release 1.5's budgets go into a constraints file that only release
       1.5's stages, views and sign-off read. Release 1.4's sums are written
       from run ``router_35``'s build, and a check compares release 1.4's
       rebuild with them.
     - ``make check-release-1-3`` and ``make check-release-1-4`` in the
       release build
     - passed: 26 and 15 files equal to runs ``router_28``'s and
       ``router_35``'s sums in the release build

Release 1.6
-----------

The plan of release 1.6, which keeps every output quiet while its own
tile's ready level is 0, lets a flush's zero tail for such an output pass
without a credit, and times ``scan_en`` in shift mode, was read against the
requirements with nothing run. The reading covered *Essexite-RTR plan*,
sections Pipeline, Credit loop, Partitions, Tile ports, Output speedup and
VC allocation (but its throughput material), Floorplan, Timing budgets,
Tile port budgets, Measured against the budgets, Clocking, Reset, Test,
Protocol models with their rules, Short level dips, The tile's own level on
the output side, Configuration response kept across a dip up to the spare
map, Size, RTL freeze, Known weaknesses and What was run. The plan's power
grid, throughput, cycle model, fourth attempt, route table and spare cell
sections, the RTL, the testbench, the interface and the integration notes
were not read. Cases C1 to C5 come from that reading, and K1 to K6 are
passages that contradicted each other.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 28 22 8

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - Two neighbouring routers deadlock. Routers X and Y share a link
       that does not dip; VC 0 of each one's input on it is full of
       packets for the other's host, each host has a packet whose head is
       out on the link, and both hosts dip. Input 0 of each router flushes,
       and its zero tail on the link needs a credit, which needs the other
       router's output 0 to drain, which waits for that router's
       ``rx_ready[0]``, which waits for its own zero tail. Release 1.5
       escaped only by sending into the ignoring host.
     - serious
     - Let ``rx_ready[p]`` rise once the flush has cleared the FIFOs,
       while each zero tail still waiting for a credit keeps its output VC
       in a state of its input VC, and new flits on that VC wait behind it.
     - ``make bench-host-cycle`` (``+test=host_cycle``, the cycle in one
       router through a partner that returns credits only as the host
       takes flits), ``+test=zero_tail_wait``, the model run
       ``levels_built``
     - passed with the fix bounded: the level rises with zero tails
       pending only after ``ZERO_TAIL_WAIT`` = 64 cycles with the partner
       up, which the locked testbench's runs allow, since they hold a zero
       tail's credits for 30 cycles (*Essexite-RTR plan*, section The
       tile's own level on the output side)
   * - C2
     - No check shows that the last zero tail of a window is discarded. A
       tail picked in b + 1 reaches the output in b + 3, where only the
       sample of 4 cycles before holds the level at 0, and a mutant that
       keeps the leave one cycle longer sends it in b + 4 without a credit.
       The locked bench passes release 1.5's output level, so mutants of
       the new registers survive unless the new bench runs beside it.
     - moderate
     - Run the ready-level bench in sign-off's mutants, check the quiet
       time from b to b + 7, and sweep a zero tail across the rise.
     - ``make bench-levels`` (``+test=edge_sweep``, case
       ``own_down_one_cycle_long``), the bench as an extra bench of the
       router's sign-off configuration
     - passed: the sweep fails the mutant on every port with 7 flits held
       against ``DEPTH`` 6, and sign-off's mutation run on the release build
       left no survivor in the new logic (27 of 30 and 19 of 20, run
       ``router_61``)
   * - C3
     - The change to the link protocol is not model-checked. The link
       model leaves out the sender's own input, the allocation model
       leaves out flushes, and the response model's output level has no
       own-level term, so C1 went unseen.
     - moderate
     - A model of two routers, or of two ports of one router, with the
       own-level wait and a deadlock check.
     - ``model/murphi/levels.m`` (``make model``)
     - passed: two ports of one router with the own-level wait, a relay
       partner and a deadlock check; ``levels_built`` passes and
       ``levels_unbounded`` ends in the deadlock
   * - C4
     - Two new registers read 1 after a reset and were not named:
       ``credit_two_link_q``, since every own level is 0 in reset, and
       ``out_down_q``, since a VC's output VC field resets to output 0
       VC 0.
     - minor
     - Name both in the plan and in the reset check's list.
     - ``make check-reset``
     - passed: both listed, and the check passes on the RTL and the
       release's netlists
   * - C5
     - The ``rx_ready[0]`` term of the configuration decoder's
       ``host_credit_q`` is now implied by ``credit_one[0]``, so a mutant
       that removes it survives.
     - minor
     - List such a survivor with this reason.
     - sign-off's mutants
     - noted in *Essexite-RTR plan*, section Known weaknesses
   * - K1 to K6
     - The tile ports table defined ``credit_two`` as the counter at 2 or
       more; the cycle table said no grants while zero tails win; rule 14
       put ``rx_ready[0]``'s fall in the cycle after a fall of
       ``tx_ready[0]``; the Pipeline's pick always needed a credit;
       ``scan_en``'s budgets in Tile port budgets and Test disagreed; and
       Known weaknesses and Size named release 1.5.
     - minor
     - Each passage corrected.
     - reading
     - passed
