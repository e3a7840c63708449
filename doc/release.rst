Essexite-RTR release 1.0
========================

Release 1.0 is the router of commit ``8590c9f``, built from a clean clone
of that commit into an empty build folder with one command::

    make signoff SIGNOFF_FLAGS=--record HANDOFF_RUN_port_tile=port_tile_13 HANDOFF_RUN_router=router_20

That run built both levels to GDS, the tile's views and the router's hold
ECO, ran sign-off on the tile and then on the router, the project's own
checks and the bump check, and wrote the hand-off views. Its sign-off runs
are ``port_tile_13`` and ``router_20`` in the run table, and the README's
figures come from it. Nothing was run by hand in its build folder until
the run had ended. The committed pictures were then drawn from it with
``make pictures`` and ``make ir-pictures``. Commits after ``8590c9f`` change
documents, run records, pictures, comments and printed messages, add the
reference and link-register arrivals to the clock check's report, and keep
``make router-gds`` from stopping on an empty build folder. None of them
changes a layout stage's inputs.

Sign-off
--------

The tile passes sign-off (``SIGNOFF PASS``, 26 checks). The router ends
``SIGNOFF OPEN`` with only the throughput goal open, at 741,856 ppm against
780,000. Its 28 other checks pass, DRC, LVS, equivalence, the RTL check and
the levels check among them. The design is therefore not signed off. The
project's own checks pass on both levels: flat timing in both modes at SS
and FF, clock insertion and skew at three corners, the SLVT share, both
floorplans, the IR drop of both rails, scan shift through all 36 chains, the
four-state reset and the bump feed points. Run record *Release 1.0 build of
both levels* gives the figures beside those of the earlier build.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff``,
each level in a folder of its own, with a manifest that lists every file,
its size and the run that made it, and a ``SHA256SUMS`` file.
*Essexite-RTR integration notes*, section Hand-off views, lists them.

===========  ==========================================================
Level        Views
===========  ==========================================================
tile         GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF
             at each corner, SDC of each mode, grid report, IR maps
router       the same, the router's Liberty written on the tile's views
===========  ==========================================================

Each Liberty view was written in a session that loaded only its own corner,
from constraints that set no driving cell on the inputs.

Changes since the first full pass
---------------------------------

The first full pass ended with the tile signed off (``port_tile_09``) and the
router open only on throughput (``router_12``). Release 1.0 differs from it
as follows.

==================================  ==================  ==================
Figure                              First full pass     Release 1.0
==================================  ==================  ==================
link-rate workload                  617,918 ppm         741,856 ppm
tile cells after synthesis          13,836              20,595
top's own cells after synthesis     11,442              12,795
tile outline                        100.44 x 66.96 um   118.26 x 78.84 um
router die                          430.27 x 209.52 um  501.12 x 233.28 um
flat setup at SS, func              -15.0 ps            +54.0 ps
==================================  ==================  ==================

The first pass's workload figure came from a testbench whose sources sent
in any cycle. Under the slot rule the cycle model puts the first pass's
design 463 ppm lower (*Essexite-RTR plan*, section Model and testbench), so
the two workload figures compare within about that much.

The design changes are the throughput revision and the registers at the ends
of the tile chains:

* Each output takes up to two flits a cycle through two crossbar columns into
  a 16-word output queue, which is bypassed when empty. The switch allocator
  grants any two requesters of an output and keeps each output's occupancy.
* Each input asks for VC allocation once for each input VC, and a request
  never moves to another VC.
* A flush sends a zero tail on each open output VC, and excess credits are
  counted exactly.
* Each tile chain starts and ends at a register of the top beside the scan
  ports on the west edge, so the scan ports have the link's budget. The
  start registers are in the router's RTL.

The layout of the top plans buffers on every long net at placement, routes
with a setup margin of 15 ps and ends with a scripted hold ECO that swaps
port buffers for hold buffers. The testbench runs in the four-state
simulator, CI runs it with its fault patches, and its link-rate sources now
send only in the link's slots and give fabric packets hop counts from 1.

What is open
------------

The README lists the open sign-off item with its figure, and
*Essexite-RTR plan*, section Known weaknesses, lists the weaknesses and
the surviving mutants. In short:

* Throughput is 741,856 ppm against 780,000 after three attempts, and stays
  on the pending list with its cause.
* The margins are thin in a few places. The tile's allocator loop inputs
  close by 1 to 4 ps at sign-off, and flat hold at FF closes by 0.8 ps on a
  scan input.
* A link partner must hold its ready level low for at least 3 cycles, and
  a link of L cycles of delay needs a reset of at least 2L + 2 cycles.
* Three mutants of the tile and four of the router survive, each with a
  reason read from the RTL and not proved.
