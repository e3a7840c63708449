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
==========================  ==================================================

Every flit on every ``tx`` port in every run is held to the rule of
*Essexite-RTR interface*, section Link protocol: nothing from cycle 1 to
cycle max(d, 3) + 3 of a dip that starts in cycle 0. ``link_dips`` now fails
on a lost table read response instead of noting it.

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

Release 1.3
-----------

``make bench`` with ``eco/router_1_3.patch`` applied after the tile patch
passes every run: 0 lost, 0 extra copies and 0 early flits in all 530 dip
cases, 0 failures in the 79 reset cases, ``link_dips`` with 0 lost
responses. The workload stays at 741,856 ppm and saturation at 749,700 ppm.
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

Run times
---------

In ``make bench`` (the simulator, one thread) the three runs take 3.6 s,
2.2 s and 1.6 s. In sign-off's bench the two ``link_dips +responses`` runs
take 2.9 s and 1.0 s against 1.6 s and 0.6 s without the response runs, and
the twelve runs together 14.7 s of simulation on release 1.2 and 15.0 s on
release 1.3, against 10.1 s before.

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
