Essexite-RTR release 1.6
========================

Release 1.6 is the router of commit ``b7f7694``. It mends a defect of the
tile's output side, which sent on a port's link while that port's own ready
level was 0, so that the partner ignored those flits and the router lost
their packets and credits, and it bounds the wait of a flush's ready level
for a zero tail's credit, which the mend alone would leave open to a
deadlock between two routers. It also times ``scan_en`` in shift mode,
builds and proves the delivered tile in CI, reads the release's own
netlists in the reset check, adds a top stage that holds the top's side
of every tile budget and the top's hold floor, and stitches the tile's scan
chains again by clock leaf behind its clock tree. It was built from a clean
clone of that commit into an empty build folder with one command::

    make signoff SIGNOFF_FLAGS=--record HANDOFF_RUN_port_tile=port_tile_50 HANDOFF_RUN_router=router_61

That run synthesized both levels from ``rtl/``, laid them out with the
stages of releases 1.4 to 1.6, ran sign-off on the tile and then on the
router, the project's own checks, the host cycle run of the ready-level
bench and the hand-off views, in 50 minutes. Its sign-off runs are
``port_tile_50`` and ``router_61``. Nothing was run by hand in its build
folder until the run had ended. It replaces the build of commit ``ddde529``
(runs ``port_tile_44`` and ``router_57``), whose tile filled 53.32% of its
core, and that build replaced the one of commit ``6ae308f`` (runs
``port_tile_40`` and ``router_50``), which had the mend without the bound.
``make signoff`` at ``ddde529`` still builds that tile. Releases 1.0 to 1.5
are no longer rebuilt: ``make signoff`` at commit ``eeb4149`` builds them,
and their scripts, patches and sums stay in the tree.

The output side's own level
---------------------------

Output ``p`` also waits for ``rx_ready[p]`` and its samples of 3 and 4
cycles before, and while ``rx_ready[p]`` has been 0 for two cycles it shows
``credit_one`` 0 with ``credit_two`` 1, so that a flush's zero tail for it
wins the switch without a credit and is discarded (*Essexite-RTR plan*,
section The tile's own level on the output side; *Essexite-RTR interface*,
section Link protocol). With ``rx_ready[p]`` 0 from cycle a to b - 1, nothing
leaves on ``tx[p]`` from a to b + 7.

A flush's ready level waits at most ``ZERO_TAIL_WAIT`` = 64 cycles with the
partner up for a zero tail's credit. A zero tail's credit can hang on
another router's output to its host, which waits for that router's own
level, so two routers whose hosts dip together while the VC 0 FIFOs
between them are full kept both levels at 0 for good. A zero tail that
outwaits the flush stays pending: its input VC sends nothing else and wins
no output VC until the zero tail has won the switch, and flits that the
partner sends after the rise wait behind it. With ``tx_ready[p]`` back from
cycle r and no credit, the level rises in cycle r + 67. The locked
testbench's zero tail runs hold the credits for 30 cycles and require the
level to stay 0 that long, which the bound allows. The tile's pins are
unchanged, and it grows from 20,930 cells in release 1.5 to 21,088 after
synthesis.

``make bench-levels`` runs the project's directed bench of the ready level
at ``DEPTH`` 6 and 3: the failing case, the crossing case that a simpler
mend deadlocks, random dips of two partners with crossing traffic, a sweep
of a zero tail across the rise of its output's level and the bounded wait,
with nine bad RTLs that it must catch. ``make bench-host-cycle`` runs the
host cycle of one router, through a partner that returns credits only as
the host takes flits, and passes: the level rises in r + 67, the host
takes its 18 packets and the cut packet's zero tail follows. The model
run ``levels_built`` passes and ``levels_unbounded`` ends in the deadlock.
The locked testbench passes with every figure as before, and ``make
bench-seeds`` gives 732,766 ppm, the mean over seeds 1 to 200, on release
1.6's RTL as on release 1.5's (records *Testbench, the router's own ready
level on the output side*, *Tile and top, the bounded wait for a zero
tail's credit* and *Testbench, the link-rate workload over 200 seeds*).

Layout
------

Both levels are laid out again from the new RTL. The tile's loop stage now
leaves the loop registers' clock leaves where routing put them, since
bringing them back to the mean clock arrival left the loop ends at +3.1
ps, and its link stage pads the earliest paths from ``tx_ready`` to 20 ps
of hold, so that the top's window on ``tx_ready`` stays open. At the top,
the hold ECO puts a hold buffer at a tile's link input into the port strip
beside the pin, the budget stage follows the latest arrival at a tile input
when it speeds one up, and the same stage brings the top's own hold at FF
over its floor of 8 ps by slower cells in the port buffers' place,
HB3xp67 in LVT where the ECO had put HB2xp67 in RVT (records *Top, the
hold floor at the link inputs* and *Tile and top, the bounded wait for a
zero tail's credit*).

The tile's clock tree stage stitches the scan chains again behind the tree,
leaf by leaf, since a chain link between two clock leaves carries their
skew and derates and about one in ten of them took delay cells for hold. Of
the 8,124 links 866 join two leaves, the chain links carry 286 delay cells
and about 27 mm of wire, and the tile's cells and taps fill 52.42% of its
core. The tile's route stage keeps its hold repair off ``tx_ready``, since
a buffer there delays every path from the pin and can take the top's setup
at ``tx_ready`` under the budget stage's floor, and the top's budget stage
aims 17 ps past the hold guard at the loop inputs, where sign-off read the
earliest arrival up to 15.1 ps earlier than the stage (record *Tile, chains
stitched by clock leaf*).

scan_en in shift mode
---------------------

Both constraints files leave ``scan_en`` free in shift mode, where sign-off
times its 450 ps input delay into every scan mux and clock gate at the
100 MHz shift clock, and hold it at 0 in func mode. A top stage between
resize and routing puts a delay cell and a ``BUFx4f`` ahead of the chain
end registers beside the ``scan_en`` pin until each has 20 ps of hold at SS
and FF. The tile's shift-mode budget for ``scan_en`` is half the shift
period, since the top's tree brings it to the tiles 1.3 to 2.4 ns after the
clock.

The top's side of the tile budgets
----------------------------------

A top stage after the hold stage measures every tile pin's window as the
budget check does and repairs a pin short of its budget with its guard, and
a tile input short of the top's hold floor: faster cells on the path of the
latest arrival, a buffer beside a tile output whose port buffer it reached
by a detour, hold cells at a pin or on the earliest path's own branch, and
longer delay cells in a port buffer's place. Each change is kept only where
the pin gains and no watched pin or top path falls under its aim (records
*Top, a stage for the top's side of the tile budgets* and *Top, the hold
floor at the link inputs*).

CI and the reset check
----------------------

CI's flow step, floorplan check and early sign-off run on the tile of the
release, synthesized from ``rtl/`` on ``constraints/port_tile_1_6.sdc`` and
laid out with the release's stages through global placement and chain
stitching, and the equivalence checker proves that netlist equal to
``rtl/``. The reset check reads ``build/synth/port_tile_1_6`` and
``build/synth/router_1_6``.

Figures
-------

=====================================  ==============  ==============
Figure                                 Release 1.5     Release 1.6
=====================================  ==============  ==============
tile setup at SS                       +12.1 ps        +10.2 ps
tile hold at FF                        +5.7 ps         +6.9 ps
top setup at SS                        +37.0 ps        +42.0 ps
top hold at FF                         +10.6 ps        +13.5 ps
flat setup at SS                       +43.5 ps        +49.3 ps
flat hold at FF                        +5.8 ps         +6.9 ps
flat, paths not wholly in one tile     +43.5 / +5.8    +49.3 / +9.7
shift setup at SS, tile and top        not timed       +4,600 ps,
                                                       +7,512 ps
clock skew at SS                       55.5 ps         60.2 ps
clock insertion at SS                  530.7 ps        557.3 ps
tile budget check, port bits           11 uncovered    none uncovered
power at the workload, tile            4.796 mW        4.839 mW
power at the workload, router          54.23 mW        54.75 mW
SLVT share, tile and top               3.19%, 4.03%    3.64%, 8.65%
IR drop at 1.25 times, VDD / VSS       1.911% /        1.938% /
                                       1.772%          1.849%
tile cells after synthesis, placed     20,930, 26,893  21,088, 26,147
tile utilization with the spares       52.33%          52.42%
top cells after synthesis              12,804          12,691
coverage, router lines and branches    99.7%, 99.6%    99.7%, 99.6%
mutants, tile                          29/30, 19/20    29/30, 18/20
mutants, router                        27/30, 19/20    27/30, 19/20
=====================================  ==============  ==============

The worst tile setup path is a loop end, ``xb_valid[1]`` into
``u_output.credits_q[1][4]`` at +10.2 ps, and the worst tile hold at FF a
chain link between two FIFO entries' ``data_q[110]`` at +6.9 ps; the
tile's floors hold under each of the 200 registers nearest the mean (+8.42
and +6.85 ps at the worst, ``make check-tile-references``). The top's worst
setup is a path from tile 3 into tile 4 and its worst hold a chain link
between two of the VC allocator's registers, at +13.5 ps. The budget stage
changed 77 cells on the setup side of tile budgets, among them 23 delay
cells from HB2xp67 to HB1xp67, and none for the top's hold. The router's
power counts each tile at its own run's 4.839 mW.

Sign-off
--------

The tile passes sign-off (``SIGNOFF PASS``, 27 checks). The router ends
``SIGNOFF OPEN`` with only the throughput goal open, at 741,856 ppm on seed
1 against 780,000, so the design is not signed off. The function is shown
by the locked testbench, the ready-level bench, sign-off's equiv and rtl
checks against ``rtl/``, and CI's equivalence of the placed tile with
``rtl/``.

The run's own checks:

==================================  ===========================================
Check                               Result
==================================  ===========================================
``make check-flat-timing``          pass, +49.3 ps setup at SS, +6.9 ps hold
                                    at FF
``make check-clock``                pass, insertion 557.3 ps, skew 60.2 ps at SS
``make check-slvt``                 pass, 3.64% and 8.65%
``make check-floorplan``            pass, the tile at 52.42%
``make check-ir``                   pass, 1.938% and 1.849%
``make check-scan``                 pass, 36 chains
``make check-reset``                pass on the RTL and both netlists, from
                                    unknown and random values, 66,510 bits
``make check-tile-references``      pass, 200 of 200 at SS and FF
``make check-tile-budgets``         pass, every tile pin in both modes
``make bench-host-cycle``           pass at ``DEPTH`` 6 and 3
``make check-bumps``, ``handoff``   pass, 42 files
==================================  ===========================================

``make signoff`` therefore ended without a failure. CI (``bash .ci/run``)
passed its 13 steps at ``b7f7694`` (19.3 minutes, beside the release
build) in a fresh clone with an empty HOME and an empty build folder.

Hand-off views
--------------

``make handoff`` wrote the same 42 files as release 1.5, 20 of each level
and the manifest. The tile's constraints in the hand-off are
``constraints/port_tile_1_6.sdc``, and the grid description and IR maps are
release 1.6's (*Essexite-RTR power grid*).

What is open
------------

* Throughput, 732,766 ppm against 780,000 as the mean over seeds 1 to 200
  (``signoff/pending``).
* After such a host dip the level can stay low for up to 67 cycles after
  the partner's level is back (*Essexite-RTR plan*, section Known
  weaknesses).
