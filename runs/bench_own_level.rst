Testbench, the router's own ready level on the output side
==========================================================

A partner ignores the router's flits while ``rx_ready[p]`` is 0 and closes
every open packet when it falls (*Essexite-RTR integration notes*, section
Link partners). Release 1.5 built the output side's level from
``tx_ready`` alone. This record gives the runs that showed the defect, the
mend, and what the mend leaves open.

The failing case
----------------

``make bench-levels`` (``tests/bench/link_levels_tb.sv``, written from the
interface and integration notes) on release 1.5's RTL, ``+test=own_level``:
``DEPTH`` 6, links of zero delay, every entry d below 8 routed to port d.
Output 6's receiver returns no credit for 400 cycles, input 5 VC 2 holds a
14-flit packet for port 6 whose head and five bodies have left, ``tx_ready[5]``
dips for one cycle in cycle 0, and input 7 receives four 3-flit packets for
port 5, one on each VC, from cycle 3.

::

    ERROR cycle 10: tx[5] sent a flit on VC 0 while rx_ready[5] was 0
    ... 12 flits in cycles 10 to 21
    own_level: 0 of 4 packets delivered
    output 5 VC 0 sent 3 flits on its credits, not DEPTH 6

``rx_ready[5]`` fell in cycle 2 and rose in cycle 344, 6 cycles after
output 6's credits came back. At ``DEPTH`` 3 port 5 sent nothing at all
afterwards. The crossing run (inputs 3 and 4 each hold an open packet whose
head left on the other's port, and both partners dip together) failed the
same way on release 1.5: each flush's zero tail left in cycle 7, while the
other port's level was still 0, and each output stayed a credit short. With
``rx_ready`` added to the output's level alone, the own_level run passed
and the crossing run deadlocked: both levels passed the bench's bound in
cycle 26 and never rose (case ``zero_tail_waits_for_own_level``).

The mend
--------

Commit ``4622bca`` (*Essexite-RTR plan*, section The tile's own level on the
output side): the output side also needs ``rx_ready`` and its samples of 3
and 4 cycles before, and while ``rx_ready`` has been 0 for two cycles the
output shows ``credit_one`` 0 with ``credit_two`` 1, which lets a flush's
zero tail for it win without a credit, to be discarded. A trace of the
mended RTL: ``tx_ready`` fell in 119, ``rx_ready`` was 0 from 121 to 127,
the zero tail was granted in 125, the first grant came in 134 and the first
flit on ``tx`` in 136.

=======================================  ==============  ==============
Run                                      Release 1.5     Release 1.6
=======================================  ==============  ==============
``make bench-levels``, 10 runs           own_level,      all pass
                                         crossing and
                                         random fail
``make bench``, 21 runs                  all pass        all pass
``reset_minimum`` cycles, seeds 1 and 3  24,666, 24,464  24,634, 24,644
``make bench-seeds``, mean of 10         737,386 ppm     737,386 ppm
``make bench-extra``, ``bench-fault``    pass            pass
tile cells after synthesis               20,930          20,987
=======================================  ==============  ==============

Every other ``FIGURE`` line of ``make bench`` is unchanged. The locked bench
passes release 1.5's output level too, because its partners lower their own
level after any flit that they ignore, which restores the router's credits.
``make trace-compare`` against release 1.3's RTL found 11 of 24 runs with
other port traces than before, all of them passing.

Mutants and the edge sweep
--------------------------

Sign-off's mutation run on the mended router (``--only
lock,design,bench,coverage,mutants``) passed the bars, 26 of 30 and 17 of
20, with one survivor in the new logic: ``~rx_ready`` stuck at 1 in
``own_down``, which lets the leave for zero tails last one cycle past the
rise. The ``+test=edge_sweep`` run was added for it: on every fabric port,
another input's zero tail for that port asks for the switch in each cycle
from 8 before to 6 after the rise of the port's level. With the mutant, a
dip one cycle after the rise lets the zero tail win without a credit in
b + 3 and leave in b + 5, and every port fails with 7 flits held by the
partner, more than ``DEPTH`` (case ``own_down_one_cycle_long``).

What is open
------------

A design review of the mend found that it opens a deadlock between two
routers. Routers X and Y are joined by a link whose VC 0 inputs are full of
packets for the other router's host, and each host has a packet whose head
is out on that link. When both hosts dip, input 0 of each router flushes
and needs a zero tail's credit on the link. That credit needs the other
router's output 0 to drain, which now waits for that router's
``rx_ready[0]``, which waits for its own zero tail. The ``+test=host_cycle``
run shows the cycle in one router: partner 3 returns its VC 0 credits only
as the host takes flits, and after a host dip ``rx_ready[0]`` stays 0 for
good at ``DEPTH`` 6 and 3::

    ERROR cycle 218: rx_ready[0] still 0, 1 cycles after the deadline of the last dip
    ERROR cycle 827: host_cycle: port 3 not idle after 600 cycles, 6 flits unsent, rx_ready 1

A trial that lets the level rise once the flush has cleared the FIFOs,
while zero tails still wait for credits in a state of their input VC
(``runs/ready_rise_trial.patch``, on commit ``fa36b30``; 21,071 cells), passed
host_cycle and every run of ``make bench-levels`` at both depths. It failed
three runs of the locked testbench, ``reset_minimum`` on seeds 1 and 3,
whose zero tail cases require ``rx_ready`` to stay 0 while the input still
owns an output VC (``rx_ready[0] rose while its input still held output 2
VC 0``), and ``response_model``, whose ``response_level`` case relies on the
same wait. It also left three cases of ``make bench-levels`` uncaught. The
trial is therefore not taken, ``make bench-host-cycle`` runs the case in
``make signoff`` as a listed miss, and ``signoff/pending`` holds it.
