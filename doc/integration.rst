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

* Send nothing from the cycle after the one in which you see it fall until
  it rises, and hold your four credit counters for the link at ``DEPTH``.
  The router ignores a flit that arrives while its level is 0 and returns
  no credit for it, and it also drops a flit that it took in the cycle
  before its level fell.
* Either treat the packet you were sending as ended, so that the next flit
  you send after the level rises is a head, or send its rest as the router
  does. The router counts such a rest as link errors and returns its
  credits.
* Discard what you hold from the router on that link, close any open
  packet and ignore the router's flits until its level rises. The router
  sends nothing on the link while its level is 0, and its first flit after
  a rise in cycle b leaves in cycle b + 8 at the earliest. A zero tail that
  would close one of your packets in that time is dropped inside the
  router, since you have closed the packet already.
* Drop your own level only while you hold such flits, and raise it once
  they are gone. If you held nothing, keep your level high, so that the two
  sides never flush each other in turn.

After a dip of your level the router's own level on that link rises at the
latest 67 cycles after yours, even where a packet from your link still has
to be closed on a port that has no credit (*Essexite-RTR interface*,
section Link protocol).

While your own level is 0, ignore every flit from the router, and return
no credit for what you discard. The router may still send one flit in the
cycle in which your level falls. Every flit that was granted or queued for
your link is then discarded inside the router, and its credit counters for
the link restart at ``DEPTH``. The router sends nothing for at least 3
cycles after the fall, or as long as your level is 0 if that is longer,
and for 3 cycles more after that (*Essexite-RTR interface*, section Link
protocol). The only flits of an earlier packet that can arrive after your
level rises are the rest of a packet that the dip cut on the router's
output: body flits and a tail on a VC with no open packet. Discard them and
return their credits, as the router's own inputs do (*Essexite-RTR
interface*, section Drops and link errors).

When the router flushes one of its inputs, a packet from that input that
had already won its output is closed towards the next hop with a zero tail,
which is a flit with ``tail`` 1, ``head`` 0 and all data bits 0. Your
receivers must take it as the packet's tail, like any other.

Drive your level to 0 whenever the logic behind your side of the link is in
reset, and send nothing before the router's level has risen. On a link of
zero delay your level may fall for any number of cycles, a single cycle
included, for example on a retrain or a link error. On a link of L cycles
of delay each way, hold it at 0 for at least 2L + 1 cycles (3 cycles at
L = 1). The router's flits that are on the link when your level falls
arrive after you see the fall, and with a shorter dip they would arrive
after your level has risen, on credits that the router has already
restored. The router keeps the same rule for its own level, which stays 0
for at least 3 cycles once it falls, also for a flush that lasts one
cycle.

On the host link, a fall of your level can discard a configuration
response that has already won output 0. The router watches the cycles from
the response's grant to the cycle after it sends it, which on a link of zero
delay are exactly the cycles in which a fall loses it, and after a fall in
them it sends the same response again once the level is back. With zero
delay you therefore get exactly one response for each read that the
configuration decoder has taken, whatever your level does. A read that is
still in input 0's FIFO when your dip flushes the input is discarded like
any other flit and gets no response. So is every command that is held back
behind a read in progress, and a write discarded this way is not made. Once
``rx_ready[0]`` has fallen, issue again every read that has no response and
read back your writes. A read issued again whose first copy had already
been taken gets two responses with the same label. For a counter
read-and-clear both values count, since the second holds the events after
the first.

On a host link of one cycle each way the router sees your level one cycle
late and you see its flits one cycle late. A fall of your level in the cycle
before the response reaches you, or in the cycle in which it does, comes
after the router's watch has ended, so that response is lost and the read
gets none. A dip shorter than the 3 cycles that such a link needs can give
you the response twice. *Essexite-RTR interface*, section Configuration,
gives the outcome for each cycle. Where a read gets no response, issue it
again. A counter read-and-clear whose response is lost has cleared its
counter, and that count is gone.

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
every other command until its response has left with your level high. A
dip of your level sends a response again or holds it back, so that each
read that the configuration decoder has taken gets one response on a link
of zero delay (section Link partners). To lose none, keep your level high
while you expect responses, above all on a host link of one cycle.

Route tables
------------

The fabric manager writes the 64-entry table with configuration packets on
the host port. One write updates the entry in all eight ports. After each
re-patch of the pod, program the tables in this order:

1. Stop traffic into the pod and let the routers drain.
2. Write every entry by the rules of *Essexite-RTR interface*, section
   Route table, which the router does not check. Write weight 0 into the
   entries of addresses that are not in the pod, so that their packets are
   dropped and counted.
3. Read every entry back (table read) and compare it with what you wrote.
4. Clear the counters with a counter read-and-clear of each, then start
   traffic.

Commands run one at a time. Commands on one host VC run in arrival order,
but commands on different VCs may run in either order, so send the read
that checks a write on the write's VC.

A table that breaks the rules can leave a packet with no legal candidate at
some router, where it is dropped with every later packet of its flow. Such
faults show only where the entries along a path carry different weights,
so verify your tables with weights that differ between routers. Detours
compound, because every router hashes the same flow label, so a flow that
takes a detour at its source tends to take another at its second router.
Use detours sparingly for uniform traffic. *Essexite-RTR plan*, section
Route tables of the pod, gives the study behind the rules. Tables for a pod
with a failed link were not studied.

Every packet of a flow takes the same candidate while its entry holds. A
flow may change its path when its entry is rewritten, and packets on the
old path can then arrive after later ones, so rewrite the tables between
jobs with traffic stopped.

Credit return and link length
-----------------------------

The router returns the credit of a flit that can leave at once 4 cycles
after a body or tail flit arrives and 6 cycles after a head. Your receivers
should return each credit 4 cycles after its flit arrives. With both sides
doing so, the credit loop is 8 cycles on a link of zero length, and one VC
carries at most ``DEPTH``/8 flits a cycle.

A link that adds L cycles of delay in each direction lengthens the loop to
8 + 2L cycles. One VC then carries at most ``DEPTH``/(8 + 2L) flits a cycle,
and a port whose traffic is spread over all four VCs at most
4 x ``DEPTH``/(8 + 2L).

A router reset holds ``rx_ready`` at 0 for as many cycles as ``rst_n`` is
low, so for at least 4 cycles, from the third cycle after the one in which
``rst_n`` falls (*Essexite-RTR interface*, section Reset). Every flit that
your side sends before it sees the level fall, or in that cycle, must arrive
while the level is still 0, so that the router ignores it. Counted from the
first cycle of 0 as cycle 1, the level reaches you in cycle L + 1, your
last flit leaves in cycle L + 1 and arrives in cycle 2L + 1. Hold ``rst_n``
low for at least 2L + 1 cycles, so the minimum reset of 4 cycles serves
links with L up to 1. The router supports links of at most
1 cycle of delay each way, because its own level stays 0 for 3 cycles
after a flush, which is 2L + 1 for L = 1 (section Link partners). On a link too long for its reset, a flit
sent just before the reset can land in a FIFO whose credits the partner has
already restored.

A credit that you return in the same cycles arrives by the same cycle. The
router's credit counters stay at ``DEPTH`` through the reset and absorb
credit pulses up to the last cycle but one of the level's 0, so a reset of
at least 2L + 2 cycles also keeps your last credit from being counted as an
excess credit. A link layer that passes credits end to end over a long
physical link, rather than buffering at the router, adds the whole physical
round trip to L.

Port timing
-----------

Every input except ``clk`` has an input delay of 450 ps and every output an
output delay of 450 ps, both counted from the mean clock arrival over the
router's registers (section Clock). Your side of each link therefore has 450 ps of the
1000 ps cycle for the path from your register to the router's pin, and the
same for the path from the router's pin to your register, with your own
clock arrival matched to the router's (section Clock). The constraints
drive each input with a ``BUFx4`` and load each output with 5 fF, and
leave 30 ps of setup and 8 ps of hold uncertainty. The hold check assumes
no delay outside the pin, so your paths need no minimum delay.

The router's 550 ps on the inside hold its port buffer, the wire to the
tile pin and the tile's own share. *Essexite-RTR plan*, section Tile port
budgets, derives them. ``scan_en``, ``scan_in``, ``scan_out`` and
``rst_n`` have the same budget as the links. ``scan_en`` is timed in shift
mode, at the shift clock, for the shift and the capture edges, and is held
at 0 in func mode, so switch it only with ``clk`` at 100 MHz.

Pin map
-------

The link pins lie on the south and north die edges, each port over its own
tile, so ports 0 to 3 run west to east along the south edge and ports 4 to
7 along the north edge. The other pins are on the west edge, except ``clk``
near the southwest corner. The table is read from the PINS section of the
router's final DEF in the build of release 1.0 (commit ``8590c9f``), and
release 1.1 keeps every pin, its shape and its order (sign-off's frozen
check, run ``router_24``). A range covers the pin centres, in um from the
die's lower-left corner, on a die of 501.12 x 233.28 um.

======================================  =====  ======  =========================
Pins                                    Edge   Layers  Range um
======================================  =====  ======  =========================
port 0 (host)                           south  M3, M5  x = 17.436 to 133.353
port 1                                  south  M3, M5  x = 137.820 to 253.737
port 2                                  south  M3, M5  x = 258.204 to 374.121
port 3                                  south  M3, M5  x = 378.588 to 494.505
port 4                                  north  M3, M5  x = 17.436 to 133.353
port 5                                  north  M3, M5  x = 137.820 to 253.737
port 6                                  north  M3, M5  x = 258.204 to 374.121
port 7                                  north  M3, M5  x = 378.588 to 494.505
``clk``                                 south  M7      x = 8.080
``rst_n``                               west   M4      y = 85.116
``scan_en``, ``scan_in``, ``scan_out``  west   M4      y = 85.980 to 148.188
======================================  =====  ======  =========================

Each port has 276 pins, its bits of every ``rx_*`` and ``tx_*`` signal. Of
these, 219 are on M3 and 57 on M5. The valid and ready levels are on M5.
The head, tail and VC bits and ``tx_credit`` are on M3, and the data bits
and ``rx_credit`` use both layers.

Clock
-----

``clk`` enters at the southwest corner of the block. The router's insertion
delay is at most 600 ps and its skew at most 100 ps over every register.
The port delays of 450 ps count from the clock arrival at one reference
register, the one whose arrival lies nearest the mean over all the router's
registers, so the link layers that share the clock must clock their own
link registers with that arrival. Any difference between the two comes out
of the 450 ps on one side.

The table gives the clock on the final layout of release 1.0, timed flat
over both levels with extracted parasitics. An arrival is taken midway
between its early and late values, as the constraints take it, and the
insertion delay and skew from the late values. The link input registers
are the 1,296 registers that the ``rx_*`` data, control and ``tx_credit``
inputs reach, and the link output registers the 1,096 that drive the
``tx_*`` data, control and ``rx_credit`` outputs. Match your link
registers to the reference arrival of the corner at which you time them.

======================================  ========  ========  ========
Figure at ``clk`` of the router         SS        TT        FF
======================================  ========  ========  ========
reference arrival for port delays       449.3 ps  347.3 ps  289.3 ps
mean arrival, link input registers      445.6 ps  344.3 ps  286.7 ps
mean arrival, link output registers     447.5 ps  346.9 ps  289.6 ps
insertion delay, latest register        520.6 ps  393.6 ps  324.2 ps
skew over every register                54.2 ps   33.3 ps   27.2 ps
spread of the eight tile clock pins     7.0 ps    6.2 ps    5.7 ps
======================================  ========  ========  ========

The figures come from ``make check-clock`` at commit ``12dbfbe``,
run on the sign-off outputs of runs ``port_tile_13`` and ``router_20``.
The release's own run of the check gave the same insertion delay, skew and
spread, and printed the link registers' late arrivals only. At SS the link
input registers' arrivals span 436.6 to 456.7 ps and the output registers'
442.1 to 456.9 ps. Release 1.1 keeps the clock tree of the top, and its run
of ``make check-clock`` on runs ``port_tile_15`` and ``router_24`` gives the
same figures within 0.1 ps (skew 54.3 ps at SS and 33.4 ps at TT, reference
arrival 347.2 ps at TT). Release 1.2 hangs its spare registers on leaves of
both trees, and its run on runs ``port_tile_18`` and ``router_26`` gives
525.2, 397.6 and 324.3 ps of insertion and 58.9, 37.3 and 27.3 ps of skew
at SS, TT and FF, the latest register at SS being a spare of the top,
with the tile pins' spread unchanged and the reference arrival 347.3 ps at
TT.

Release 1.4 builds both trees anew, and its run of ``make check-clock`` on
runs ``port_tile_29`` and ``router_35`` gives these figures (the first
build's runs ``port_tile_22`` and ``router_31`` gave the same). Match your
link registers to them when you integrate release 1.4.

======================================  ========  ========  ========
Figure at ``clk`` of the router         SS        TT        FF
======================================  ========  ========  ========
reference arrival for port delays       463.2 ps  353.0 ps  290.8 ps
mean arrival, link input registers      459.9 ps  351.6 ps  290.4 ps
mean arrival, link output registers     459.9 ps  351.0 ps  289.2 ps
insertion delay, latest register        580.1 ps  433.0 ps  349.1 ps
skew over every register                98.5 ps   67.5 ps   52.5 ps
spread of the eight tile clock pins     7.0 ps    6.2 ps    5.7 ps
======================================  ========  ========  ========

The constraints set no transition limit of their own on clock paths, so
clock pins are held to the 320 ps slew limit that sign-off applies to every
pin at each corner and mode. The worst pin of the top, a data buffer's
input, has 267.5 ps at SS (run ``router_20``).

Release 1.5 keeps the tile's tree and changes the top's: gated branches
of the top that ended more than 30 ps past the tile registers lose their
extra levels of buffers (run record *Top, the clock's spread over both
levels and the gated branches*). Its run of ``make check-clock`` on runs
``port_tile_37`` and ``router_41`` gives these figures. Match your link
registers to them when you integrate release 1.5.

======================================  ========  ========  ========
Figure at ``clk`` of the router         SS        TT        FF
======================================  ========  ========  ========
reference arrival for port delays       454.7 ps  347.4 ps  286.9 ps
mean arrival, link input registers      451.3 ps  344.8 ps  284.9 ps
mean arrival, link output registers     450.7 ps  344.8 ps  284.8 ps
insertion delay, latest register        530.7 ps  395.1 ps  325.1 ps
skew over every register                55.5 ps   39.0 ps   36.1 ps
spread of the eight tile clock pins     7.1 ps    6.6 ps    6.2 ps
======================================  ========  ========  ========

The reference arrival lies 8.5 ps before release 1.4's at SS and 3.9 ps
before it at FF, so a link partner matched to release 1.4 must move its
link registers by that much.

Release 1.6 keeps both trees' stages. Its run of ``make check-clock`` on
runs ``port_tile_50`` and ``router_61`` gives these figures, against which
you match your link registers when you integrate release 1.6.

======================================  ========  ========  ========
Figure at ``clk`` of the router         SS        TT        FF
======================================  ========  ========  ========
reference arrival for port delays       474.6 ps  362.6 ps  299.1 ps
mean arrival, link input registers      473.5 ps  362.5 ps  299.5 ps
mean arrival, link output registers     469.0 ps  358.4 ps  295.8 ps
insertion delay, latest register        557.3 ps  415.2 ps  334.4 ps
skew over every register                60.2 ps   40.8 ps   32.4 ps
spread of the eight tile clock pins     9.7 ps    8.7 ps    8.0 ps
======================================  ========  ========  ========

The reference arrival lies 19.9 ps after release 1.5's at SS and 12.2 ps
after it at FF, since the tile's own tree is deeper.

Supplies and bumps
------------------

The router has one supply net, ``VDD``, and one ground net, ``VSS``, and
takes them from the package's bumps on its M9 straps. The bumps stand on a
50 um grid from (25, 25) um, 25 of each net, with ``VDD`` where the column
and row numbers add up to an even number. Your bump map must put a bump of
the right net over each of these points. *Essexite-RTR power grid*, section
Bumps and feed points, gives the straps under them and the pad size that
the drop analysis assumes (16 um). At 1.25 times the peak workload's power
the drop inside the block, tile and top added, is 2.062% on ``VDD`` and
2.092% on ``VSS`` against 3% (sign-off runs ``port_tile_18`` and
``router_26``). Your package and die grid add their own drop to these
figures.

Reset
-----

``rst_n`` is synchronous and active low, and must be held low for at least
4 cycles. Links of more than 1 cycle of delay are not supported (section
Credit return and link length). The router enters and leaves reset two cycles after ``rst_n``
changes, and every ``rx_ready`` rises within 6 cycles after ``rst_n``
rises. ``rst_n`` is on the west edge.

Scan
----

The block has 36 scan chains. Chains 4k to 4k+3 run through tile k, with
one register of the top at each end beside the scan ports, and chains 32
to 35 through the top's own logic. Shift at 100 MHz on ``clk`` with
``scan_en`` at 1, and hold ``scan_en`` at 0 in functional operation.
``scan_en`` is also the test enable of every clock gate. The tile chains
are the longest, so a full load takes as many shift cycles as a tile chain
has flops (their lengths are in *Essexite-RTR plan*, section Test). The scan
ports are on the west edge.

Spare cells
-----------

From release 1.2 the netlists and GDS of both levels hold spare cells for
metal-only changes, named ``spare_gGG_PP`` (group and position, *Essexite-RTR
plan*, section Spare cells): 12 groups in each tile and 28 at the top. Every
data input of a spare is on its group's tie-low cell and every output is
open. Each spare register (12 in each tile, 17 at the top) is an
``SDFHx1`` clocked from a leaf of the tree, with D,
scan enable and scan input tied low, so it is on no chain and a full load
does not shift through it. Your test tools should treat the spares as
unused logic with tied inputs, and your equivalence and LVS runs see them
as extra cells with no load. A later release that wires a spare in says so
in its own document.

Release 1.3 wires 77 of the top's spares into the configuration decoder's
fix in metal alone (*Essexite-RTR release 1.3*, and *Essexite-RTR plan*,
section Spare map): 9 registers and 65 gates and buffers from the groups by
the decoder and the allocators (g14 to g23), and 3 cells of tile 0's port
group (g00), which carry ``tx_ready[0]`` and ``rx_ready[0]`` to the
decoder. The 9 used registers are on scan chains 34 and 35, so each of
those chains is longer by its used spares, and each carries the name of
the RTL register that it holds, followed by ``$_DFF_P_`` and its spare
name. The tile and its views are release 1.2's. The top's base layers are
unchanged, and only metal and via layers M2 to M7 and V1 to V6 differ from
release 1.2's GDS.

Hand-off views
--------------

``make handoff`` collects the views of each level into a folder of its own
(``build/handoff/port_tile`` and ``build/handoff/router``), writes the
SHA-256 sum of every file into ``SHA256SUMS`` in each folder and then
writes ``build/handoff/MANIFEST``. It stops on any view that is missing or
older than the layout that sign-off judged. ``make signoff`` builds every
level to GDS, runs sign-off on both, then the project's own checks, the
bump check and the hand-off, and fails if any of them fails. The netlists,
parasitics, per-mode constraints and drop files come from a whole sign-off
run, so the hand-off can't finish without one.

================  ===============================================================
View              Files for each level (``port_tile`` and ``router``)
================  ===============================================================
GDS               ``LEVEL.gds``, the router's with the tile merged
LEF               ``LEVEL.lef``, the abstract
Liberty           ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
netlist           ``LEVEL.v``, as sign-off wrote it, with scan stitched
SPEF              ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
SDC               ``LEVEL.sdc``, and ``LEVEL_MODE_CORNER.sdc`` as sign-off read it
                  in the ``func`` and ``shift`` modes
grid description  ``grid.rst`` and ``LEVEL_grid.rpt`` (``make grid-report``)
IR maps           ``LEVEL_VDD_ir.png``, ``LEVEL_VSS_ir.png``, both levels at
                  1.25 times the peak workload's power (``make check-ir``)
checksums         ``SHA256SUMS``
================  ===============================================================

The MANIFEST lists every file of both folders with its size in bytes and
what made it. Its header names the commit at which ``make handoff`` ran and
the sign-off run of each level with that run's verdict. A file that
sign-off wrote names the sign-off run. A committed file (the constraints
and ``grid.rst``) names the last commit that changed it, and any other file
names the commit that it was built at. A commit is marked ``+changes``
where the checkout differed from it. The sign-off run of a level is the last
one of that level in the project's run table (``runs/runs.csv``) that was
not stopped, unless you name it with ``HANDOFF_RUN_port_tile`` or
``HANDOFF_RUN_router``. The hand-off stops if a file is missing or empty,
or if a level has no sign-off run or verdict.

*Essexite-RTR power grid* describes both grids as built, the bumps and their
feed points. The router's LEF and Liberty are written by
``make router-abstract`` and the tile's by ``make port_tile-views``. The
tile's ``port_tile.sdc`` in the hand-off is ``constraints/port_tile_1_6.sdc``,
whose port budgets were refined from the top's measured arrivals
(*Essexite-RTR plan*, section Tile port budgets) and which times
``scan_en`` in shift mode. They concern only the tile inside the router;
the router's own port delays are unchanged.

Open items
----------

The items below are open at release 1.6 and concern you at integration.
The README lists every open item of the design.

* The router accepts 732,766 ppm of the link-rate workload against the
  required 780,000, the mean over seeds 1 to 200, with a standard deviation
  of 4,944 ppm between seeds and a standard error of 350 ppm. The seeds
  range from 712,943 ppm (seed 101) to 741,931 ppm (seed 16), and seed 1,
  which sign-off runs, gives 741,856 ppm. ``make bench-seeds`` at commit
  ``1d850c9`` gave these figures, and release 1.5's RTL gives the same on
  every seed. Under that workload the links lose slots in which no queued
  VC has a credit.
* After a dip, the router's level on a port can stay low for up to 67
  cycles after the partner's level is back, where a zero tail of that
  port's flush waits for a credit that only a later delivery returns, as
  between two routers whose hosts dip together while the VC 0 FIFOs of the
  link between them are full (*Essexite-RTR interface*, section Link
  protocol). No flit is lost, and both ports run again without help.
* Links of at most 1 cycle of delay each way are supported. On a link of
  1 cycle a partner must hold its ready level low for at least 3 cycles,
  and ``rst_n`` must be held low for at least 4 cycles (sections Link
  partners and Credit return and link length). On a link of zero delay a
  level may fall for any number of cycles.
* A configuration response is lost when the host's level falls in the
  cycle before it reaches the host, or in that cycle, on a host link of one
  cycle (*Essexite-RTR interface*, section Configuration). Releases 1.2 and
  earlier lose every response that has won output 0 when the host's level
  falls before it has left.
* The bump pad size is assumed until the package drawing gives it.
* Route tables for a pod with a failed link were not studied.
