Testbench, configuration response across host dips on release 1.2 and release 1.3
==================================================================================

The response runs lower the host's level on port 0 around the switch grant
of a table read's response, and reset the router there, with output 0's
queue in each state that ``tests/cases/response_dips/queue_states.txt``
gives: empty, one word, 8 and 16 words, with the response as the first or
the second word granted in its cycle. A full queue with the response as the
second word cannot occur, because a full queue grants one word a cycle, and
the runs print that they skip it. Each case first runs without a dip. From
the ports (the inputs' credit pulses and the order on ``tx[0]``) the bench
finds the grant cycle g, the words k ahead of the response and its send
cycle s = g + 1 + k, and checks the queue state against the table. Under
``make bench`` the white-box checks compared this with the allocator's grant
and queue count for all 14 cases, and every one agreed on both releases. Every
case then replays from a router reset with its dip or reset added.

==========================  ==================================================
Run                         Cases and what must hold
==========================  ==================================================
``response_dips``           dips of 1 to 4 cycles falling in every cycle from
                            g - 2 to s + 3, host link of zero delay; the host
                            takes exactly one response, counted by label
                            while its level is high (344 cases)
``response_dips,delay=1``   one cycle each way on port 0, dips of 3 and 4
                            cycles falling at the host from g - 3 to s + 3;
                            the response is lost for a fall in s + 1 or
                            s + 2 and taken once otherwise (186 cases)
``response_resets``         ``rst_n`` falls in every cycle from g - 2 to
                            s + 2, so the top's logic is in reset from each
                            cycle from g to s + 4; a read in the first cycle
                            of ``rx_ready[0]`` at 1 (3 cycles after ``rst_n``
                            rises) gets one response 11 cycles later, and the
                            cancelled read's response never comes after the
                            reset (79 cases)
``response_model``          the response model's counterexamples that the
                            sweep does not reach, at both link delays, each
                            with its stated outcome (4 cases, below)
==========================  ==================================================

Every flit on every ``tx`` port in every run is held to the rule of
*Essexite-RTR interface*, section Link protocol: nothing from cycle 1 to
cycle max(d, 3) + 3 of a dip that starts in cycle 0. ``link_dips`` now fails
on a lost table read response instead of noting it.

Cases from the response model
-----------------------------

The response model (*Essexite-RTR plan*, section Response model) gave seven
counterexamples. Four of them lie inside the sweep at its empty queue:
``response_1_2`` is the dip of 1 cycle from g, ``response_window_short`` and
``response_window_long`` are the dips of 1 cycle from s + 1 and s + 2, and
``response_delay_once`` is the dip of 3 cycles from s + 1 on the delayed
link. The other three start outside the sweep's falls or lengths, or need
input 0 to hold flits, and have cases of their own in
``tests/cases/response_dips/model_cases.txt``. Each starts from an idle
router with the response as the only word for port 0, calibrates g and s
without a dip as the sweep does, and fails unless the read is taken in its
calibrated cycle again. Cycles count from the case's origin.

========================  ==========================  ==========================================
Case                      Dip of the host's level     What must hold
========================  ==========================  ==========================================
``response_early``        3 cycles from g - 4, zero   one response, on ``tx`` no earlier than
                          delay (g = 10, fall in 6)   cycle max(d, 3) + 4 = 7 of the dip
``response_level``        3 cycles from g - 5, zero   input 0 holds an open packet of 6 flits on
                          delay (g = 21, fall in 16)  output 2 VC 1, whose partner keeps every
                                                      credit until s + 6, so its flush waits for
                                                      the zero tail. ``rx_ready[0]`` must be 0
                                                      in s + 1, no copy may be on ``tx`` while
                                                      it is 0, and the host takes one response
``response_delay_short``  2 cycles, and 1 cycle,      two responses, as *Essexite-RTR
                          from s on a link of one     interface*, section Configuration, states
                          cycle (g = 11, s = 12)      for a dip below the link's 3 cycles. The
                                                      run prints each case as outside that rule
========================  ==========================  ==========================================

``response_level`` first took its read in cycle 6 (g = 15). The sixth flit
of the open packet had not left when input 0's flush began, so the zero
tail went at once with the credit that was left, and the case failed on
its own check::

  ERROR cycle 306: response_level, delay 0, dip of 3 from g-5: rx_ready[0] is 1 in s + 1 = 17, so the case does not hold the response
  ERROR cycle 306: response_level, delay 0, dip of 3 from g-5: the zero tail left before the credits came back, after 5 of 6 flits

With the read in cycle 12 every flit leaves before the dip, and the case
prints on both releases::

  response model case response_level, delay 0, dip of 3 from g-5: rx_ready[0] 0 from cycle 18 to 33, 0 in s + 1 = 23, credits returned from 28, zero tail on tx in 33

The model's table gives the 2-cycle dip for ``response_delay_short``. The
1-cycle dip from s is run beside it, since the interface states two
responses for both.

Release 1.2
-----------

``make bench`` on ``rtl/`` with ``eco/port_tile_1_1.patch``::

  test=link_dips,dip=1             FAIL    1.63 s
  ERROR cycle 2000: link dips: dip of 1 cycles on port 0 at offset 6 lost the table read's response
  test=response_dips               FAIL    3.59 s
  ERROR cycle 150: output 0 sent a response in cycle 6 of a dip from cycle 144, quiet up to cycle 6
  response runs: FAIL full_first, delay 0, dip of 4 from s+1: 0 responses taken by the host, 1 stated
  response dips: delay 0, 344 cases: 232 lost, 0 delivered where lost is stated, 0 extra copies, 0 wrong, 32 with a flit too early; 1 kinds of case skipped as printed
  test=response_dips,delay=1       FAIL    2.18 s
  response runs: FAIL one_second, delay 1, dip of 3 from s: 0 responses taken by the host, 1 stated
  response dips: delay 1, 186 cases: 116 lost, 0 delivered where lost is stated, 0 extra copies, 0 wrong, 16 with a flit too early; 15 kinds of case skipped as printed
  test=response_resets             pass    1.63 s

``make bench`` with the model's cases (``response_model``)::

  test=response_model              FAIL    0.41 s
  ERROR cycle 170: response_early, delay 0, dip of 3 from g-4: response on tx in cycle 6 of the dip, stated no earlier than 7
  ERROR cycle 318: response_level, delay 0, dip of 3 from g-5: response on tx in cycle 23 while rx_ready[0] is 0
  ERROR cycle 318: response_level, delay 0, dip of 3 from g-5: 0 responses taken by the host, 1 stated
  ERROR cycle 440: response_delay_short, delay 1, dip of 2 from s: 1 responses taken by the host, 2 stated
  ERROR cycle 562: response_delay_short, delay 1, dip of 1 from s: 1 responses taken by the host, 2 stated
  response model cases: 4 cases: 3 lost, 0 extra copies, 0 wrong, 1 with a flit too early, 1 with a response while rx_ready[0] was 0

Every model case fails on release 1.2. Its request has neither the credit
level of the cycle before nor ``rx_ready[0]``, and it sends nothing again,
so the short dips give one response where two are stated. The summary counts
as lost every case with fewer responses than stated, the short dips
included.

The response is lost for every dip that falls from g to s + 1, at every
length and in every queue state, and nowhere else. On the delayed link the
router sees the fall one cycle later, so host falls from g - 1 to s lose it
besides the stated s + 1 and s + 2. In the empty and one-word states a dip
that falls in g - 2 or g - 1 finds the queue empty and the response waiting
for the switch, and the response is on ``tx`` in cycle max(d, 3) + 3 of the
dip, one cycle early. With 8 or 16 words the stale words drain from the
queue first, so the response leaves late enough. Each of ``link_dips,dip=1`` to ``dip=4`` loses
15 responses, the same 15 it printed as discarded before, and every other
run keeps its result and figures (workload 741,856 ppm, saturation 749,700
ppm, head latency 7 cycles, every cycles figure).

=============  ==  ==  ==  ==============  ====  =====  ==============  ====  =====
Queue state    g   k   s   Cases, delay 0  Lost  Early  Cases, delay 1  Lost  Early
=============  ==  ==  ==  ==============  ====  =====  ==============  ====  =====
empty, first   10  0   11  28              12    8      16              6     4
empty, second  10  1   12  32              16    8      18              8     4
one, first     10  1   12  32              16    8      18              8     4
one, second    10  2   13  36              20    8      20              10    4
8, first       19  8   28  60              44    0      32              22    0
8, second      19  9   29  64              48    0      34              24    0
16, first      30  16  47  92              76    0      48              38    0
=============  ==  ==  ==  ==============  ====  =====  ==============  ====  =====

Cycles count from each case's origin and are those of the zero-delay lines.
On the delayed link g and s are one cycle later for the empty and one-word
states and the same for the others.

========================  ========================================  ========================================
Model case                Release 1.2                               Release 1.3
========================  ========================================  ========================================
``response_early``        FAIL, on ``tx`` in 12 (cycle 6 of the     pass, on ``tx`` in 13 (cycle 7 of the
                          dip), 1 taken                             dip), 1 taken
``response_level``        FAIL, on ``tx`` in 23 = s + 1 with        pass, on ``tx`` in 37, after
                          ``rx_ready[0]`` at 0, 0 taken             ``rx_ready[0]`` rose in 34, 1 taken
``response_delay_short``  FAIL, on ``tx`` in 13, 1 taken            pass, on ``tx`` in 13 and 20 (cycles 0
dip of 2                                                            and 7 of the router's dip), 2 taken
``response_delay_short``  FAIL, on ``tx`` in 13, 1 taken            pass, on ``tx`` in 13 and 20, 2 taken
dip of 1
========================  ========================================  ========================================

Release 1.3
-----------

``make bench`` with ``eco/router_1_3.patch`` applied after the tile patch
passes every run: 0 lost, 0 extra copies and 0 early flits in all 530 dip
cases, 0 failures in the 79 reset cases and the 4 model cases, ``link_dips``
with 0 lost responses. The workload stays at 741,856 ppm and saturation at
749,700 ppm.
Cycles figures grow slightly because a read now holds back later commands
until its response has left (``config`` 11,451 to 14,610 cycles), and the
four ``link_dips,dip=N`` runs end sooner, 9,037 to 9,211 cycles, because no
lost response is waited for. Sign-off's bench check (``--only design,bench``,
Verilator) passes 15 of 15 items on release 1.3 and fails on release 1.2 in
its two ``link_dips +responses`` runs, with the response runs' figures above.
The first of them also loses 63 responses in the older dips on port 0, the
number that the unchanged bench printed as discarded there. ``make
bench-fault`` catches all 24 fault patches on both releases with the new
bench.

The model's cases join sign-off's two ``link_dips +responses`` entries at
their link delay, ``response_early`` and ``response_level`` at zero delay and
both short dips at one cycle, so the twelve entries stay as they were. The
bench check (``--only design,bench``, out ``build/so-bench``) passes 15 of
15 items on release 1.3 with them, and its logs print the same model lines
as ``make bench``. On release 1.2 the same two entries were run through
``make bench`` and fail, their model cases ending in::

  response model cases: 2 cases: 1 lost, 0 extra copies, 0 wrong, 1 with a flit too early, 1 with a response while rx_ready[0] was 0
  response model cases: 2 cases: 2 lost, 0 extra copies, 0 wrong, 0 with a flit too early, 0 with a response while rx_ready[0] was 0

Three changes to the release 1.3 copy were run outside the repository to see
the new checks fail. Each was caught by the part aimed at it:

===========================================  =========================================
Change to release 1.3                        Result
===========================================  =========================================
response request without the credit level    142 early flits at delay 0, 72 at delay 1
of the cycle before
leave window one cycle short                 56 lost at delay 0, 28 at delay 1
new state terms not gated by reset           39 cancelled responses after the reset,
                                             39 reads answered late, and the white-box
                                             check finds the decoder not ready after
                                             reset
===========================================  =========================================

Two more changes to the release 1.3 copy, run the same way, show that the
model's cases catch the rules that the model found:

===========================================  =========================================
Change to release 1.3                        Result of ``response_model``
===========================================  =========================================
response request without ``rx_ready[0]``     ``response_level`` fails, on ``tx`` in 23
of the cycle before                          while ``rx_ready[0]`` is 0, 0 taken. The
                                             other three pass
response request without the register        all four fail. ``response_early`` and
of the cycle before (credit level and        both short dips are on ``tx`` in cycle 6
``rx_ready[0]``)                             of the dip, ``response_level`` as above
===========================================  =========================================

Run times
---------

In ``make bench`` (the simulator, one thread) the three runs take 3.6 s,
2.2 s and 1.6 s. In sign-off's bench the two ``link_dips +responses`` runs
take 2.9 s and 1.0 s against 1.6 s and 0.6 s without the response runs, and
the twelve runs together 14.7 s of simulation on release 1.2 and 15.0 s on
release 1.3, against 10.1 s before.

``response_model`` takes 0.4 s and 629 cycles in ``make bench``. In
sign-off's bench the model's cases start in cycle 67,055 of the zero-delay
``link_dips +responses`` run, which ends in 67,390, and in cycle 23,152 of
the delayed one, which ends in 23,463. With them the twelve runs took 13.8 s
of simulation on release 1.3, 3.9 s and 1.9 s of it in the two
``link_dips +responses`` runs, and the bench check 306 s in all with its
build.

Not checked
-----------

The full-queue lines use a host that returns credits after 3 cycles on a
link of zero delay and after 1 cycle on a link of one cycle. With the
workload's 4 cycles, none of about 1,200 lines tried at zero delay put the
response in a full queue as the first word, since 16 queued words, the words of the
last 7 cycles on the link and the response's own credit need all 24 credits
of output 0. Dips of 1 and 2 cycles on the delayed link are below its
2L + 1 and are skipped. Run once outside the bench on release 1.3, a fall in
s of 1 or 2 cycles gave the host two copies, and a fall in s + 1 of one
cycle gave it the response, against the stated loss. The finding of g from
the ports holds only while the response's VC is free and keeps a credit,
which each case checks from the pulses. Gate-level runs, coverage and
mutants were not run.

The model's cases run with the empty queue alone, as the model gave them.
``response_level`` is built at one point (output 2 VC 1, credits back from
s + 6) and shows the rule for one length of flush. Sign-off's bench was not
run on release 1.2 with the model's cases. ``make bench`` ran its two
``link_dips +responses`` entries there instead.
