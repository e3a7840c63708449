Essexite-RTR release 1.6
========================

Release 1.6 is the router of commit ``6ae308f``. It mends a defect of the
tile's output side, which sent on a port's link while that port's own ready
level was 0, so that the partner ignored those flits and the router lost
their packets and credits. It also times ``scan_en`` in shift mode, builds
and proves the delivered tile in CI, reads the release's own netlists in
the reset check, and adds a top stage that holds the top's side of every
tile budget. It was built from a clean clone of that commit into an empty
build folder with one command::

    make signoff SIGNOFF_FLAGS=--record HANDOFF_RUN_port_tile=port_tile_40 HANDOFF_RUN_router=router_50

That run synthesized both levels from ``rtl/``, laid them out with the
stages of releases 1.4 to 1.6, ran sign-off on the tile and then on the
router, the project's own checks, the ready-level bench's listed miss and
the hand-off views, in 56 minutes. Its sign-off runs are
``port_tile_40`` and ``router_50``. Nothing was run by hand in its build
folder until the run had ended. Releases 1.0 to 1.5 are no longer rebuilt:
``make signoff`` at commit ``eeb4149`` builds them, and their scripts,
patches and sums stay in the tree.

The output side's own level
---------------------------

Output ``p`` now also waits for ``rx_ready[p]`` and its samples of 3 and 4
cycles before, and while ``rx_ready[p]`` has been 0 for two cycles it shows
``credit_one`` 0 with ``credit_two`` 1, so that a flush's zero tail for it
wins the switch without a credit and is discarded (*Essexite-RTR plan*,
section The tile's own level on the output side; *Essexite-RTR interface*,
section Link protocol). With ``rx_ready[p]`` 0 from cycle a to b - 1, nothing
leaves on ``tx[p]`` from a to b + 7. The tile's pins are unchanged, and it
grows from 20,930 to 20,987 cells after synthesis.

``make bench-levels`` runs the project's directed bench of the ready level
at ``DEPTH`` 6 and 3: the failing case, the crossing case that a simpler
mend deadlocks, random dips of two partners with crossing traffic, and a
sweep of a zero tail across the rise of its output's level, with four bad
RTLs that it must catch. Release 1.5's RTL fails the first three runs. The
locked testbench passes with every figure of release 1.5 but the two
``reset_minimum`` runs' cycles, and ``make bench-seeds`` gives the same
737,386 ppm, the mean over seeds 1 to 10 (record *Testbench, the router's
own ready level on the output side*).

The mend opens one case that stays open: with a port whose VC 0 credits
come back only as output 0 delivers, a host dip leaves ``rx_ready[0]`` at 0
for good, because input 0's level waits for its zero tail's credit and
output 0 waits for that level. Between two routers it needs both hosts to
dip while the VC 0 FIFOs of the link between them are full. ``make
bench-host-cycle`` shows it and fails. A level that rises while zero tails
still wait closes it in a trial, but fails the locked testbench, which
requires the level to stay 0 while its input holds an output VC.

scan_en in shift mode
---------------------

Both constraints files now leave ``scan_en`` free in shift mode, where
sign-off times its 450 ps input delay into every scan mux and clock gate at
the 100 MHz shift clock, and hold it at 0 in func mode. That showed hold
misses of up to 95.5 ps at the top's chain end registers and tile reset
register beside the ``scan_en`` pin (run ``router_42``). A top stage between
resize and routing puts a delay cell and a ``BUFx4f`` ahead of such loads
until each has 20 ps of hold at SS and FF. The tile's shift-mode budget for
``scan_en`` is half the shift period, since the top's tree brings it to the
tiles 1.3 to 2.4 ns after the clock.

The top's side of the tile budgets
----------------------------------

A top stage after the hold stage measures every tile pin's window as the
budget check does and repairs a pin short of its budget with its guard:
faster cells on the path, a buffer beside a tile output whose port buffer
it reached by a detour, a hold cell at a pin short on hold, and a link
input's shortest hold cell stepped back to its port buffer. Each change is
kept only where the pin gains and no watched pin or top path falls under
its aim, and where a hold cell at an input pin costs too much setup it
tries one on the earliest path's own branch. On release 1.5's top it closed
all 11 uncovered port bits (run ``router_45``), and on release 1.6's top
every tile pin is inside its budget (record *Top, a stage for the top's
side of the tile budgets*).

CI and the reset check
----------------------

CI's flow step, floorplan check and early sign-off now run on the tile of
the release, synthesized from ``rtl/`` on ``constraints/port_tile_1_6.sdc``
and laid out with the release's stages through global placement and chain
stitching, and the equivalence checker proves that netlist equal to
``rtl/``. CI no longer builds the earlier releases' RTL copies or runs the
trace comparison. The reset check reads ``build/synth/port_tile_1_6`` and
``build/synth/router_1_6``.

Figures
-------

=====================================  ==============  ==============
Figure                                 Release 1.5     Release 1.6
=====================================  ==============  ==============
tile setup at SS                       +12.1 ps        +9.7 ps
tile hold at FF                        +5.7 ps         +6.1 ps
top setup at SS                        +37.0 ps        +33.6 ps
top hold at FF                         +10.6 ps        **+4.7 ps**
flat setup at SS                       +43.5 ps        +43.1 ps
flat hold at FF                        +5.8 ps         +6.1 ps
flat, paths not wholly in one tile     +43.5 / +5.8    +43.1 / +11.1
shift setup at SS, tile and top        not timed       +4,596 ps,
                                                       +7,413 ps
clock skew at SS                       55.5 ps         65.6 ps
clock insertion at SS                  530.7 ps        540.1 ps
tile budget check, port bits           11 uncovered    none uncovered
power at the workload, tile            4.796 mW        4.922 mW
power at the workload, router          54.23 mW        55.26 mW
SLVT share, tile and top               3.19%, 4.03%    3.90%, 12.44%
IR drop at 1.25 times, VDD / VSS       1.911% /        1.894% /
                                       1.772%          1.832%
tile cells after synthesis, placed     20,930, 26,893  20,987, 26,816
tile utilization with the spares       52.33%          52.44%
top cells after synthesis              12,804          12,701
coverage, router lines and branches    99.7%, 99.6%    99.7%, 99.6%
mutants, tile                          29/30, 19/20    29/30, 19/20
mutants, router                        27/30, 19/20    27/30, 19/20
=====================================  ==============  ==============

The worst tile setup path runs from ``xb_vc[2]`` to ``credits_q[1][3]``,
and the worst tile hold at FF is a chain link between two FIFO entries
(``data_q[12]`` of entry 4 into entry 3); the tile's floors hold under each of
the 200 registers nearest the mean (+9.49 and +6.05 ps at the worst, ``make
check-tile-references``). The top's worst setup is a credit broadcast from
tile 3 into tile 4, and its worst hold is a link input, ``rx_data[562]``
into ``u_tile4/rx_data[50]``, which the top's hold stage aims at 2 ps and
which sign-off read at +4.7 ps, under the top's own floor of 8 ps; flat
hold over both levels is +6.1 ps against its floor of 5. The top's SLVT
share rose from 4.03% to 12.44%, still far under the limit of 32%, and the
tile's power by 0.126 mW at the same workload; neither cause was read cell
by cell (the budget stage moved 3 cells of the top to SLVT). The router's
power counts each tile at its own run's 4.922 mW.

Sign-off
--------

The tile passes sign-off (``SIGNOFF PASS``, 27 checks). The router ends
``SIGNOFF OPEN`` with only the throughput goal open, at 741,856 ppm on seed
1 against 780,000, so the design is not signed off. Neither configuration
has a frozen table: release 1.6 is a new build from the RTL, and its
start, release 1.5, is not rebuilt. The function is shown by the locked
testbench, the ready-level bench, sign-off's equiv and rtl checks against
``rtl/``, and CI's equivalence of the placed tile with ``rtl/``.

The run's own checks:

==================================  ===========================================
Check                               Result
==================================  ===========================================
``make check-flat-timing``          pass, +43.1 ps setup at SS, +6.1 ps hold
                                    at FF
``make check-clock``                pass, insertion 540.1 ps, skew 65.6 ps at SS
``make check-slvt``                 pass, 3.90% and 12.44%
``make check-floorplan``            pass at both levels
``make check-ir``                   pass, 1.894% and 1.832%
``make check-scan``                 pass, 36 chains
``make check-reset``                pass on the RTL and both netlists, from
                                    unknown and random values, 66,422 bits
``make check-tile-references``      pass, 200 of 200 at SS and FF
``make check-tile-budgets``         pass, all 1,599 port bits
``make bench-host-cycle``           **fail**, the listed deadlock
``make check-bumps``, ``handoff``   pass, 42 files
==================================  ===========================================

``make signoff`` therefore ended ``FAIL bench-host-cycle``. CI (``bash
.ci/run``) passed its 13 steps at ``97092ad``, at ``e5bc0b2`` and at ``5a454ef``
(18.6 minutes), each in a fresh clone with an empty HOME and an empty
build folder. A first release build of ``97092ad`` (runs ``port_tile_39`` and
``router_48``) ended the same but for the budget check, which failed on
``va_gnt[0]`` of ``u_tile5``.

Hand-off views
--------------

``make handoff`` wrote the same 42 files as release 1.5, 20 of each level
and the manifest. The tile's constraints in the hand-off are
``constraints/port_tile_1_6.sdc``, and the grid description and IR maps are
release 1.6's (*Essexite-RTR power grid*).

What is open
------------

* The deadlock between two routers that the own-level mend opens (section
  The output side's own level), a listed miss in ``signoff/pending``.
* Throughput, 737,386 ppm against 780,000 as the mean over seeds 1 to 10
  (``signoff/pending``).
* The top's hold at FF, +4.7 ps on a link input against the top's own
  floor of 8 ps.
* The own level's rules are not model-checked beyond the ready level model
  (*Essexite-RTR plan*, section Protocol models), which finds the deadlock
  and shows that the trial's rule removes it.
