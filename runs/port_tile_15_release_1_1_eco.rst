Tile, functional ECO of release 1.1
===================================

Release 1.1 changes the tile so that a dip of any length in the partner's
ready level is safe on a link of zero delay (*Essexite-RTR plan*, section
Short level dips). The change is the patch ``eco/port_tile_1_1.patch``
against the frozen ``rtl/``. It is applied to the routed tile of release
1.0, which ``make`` rebuilds from ``rtl/`` and the release 1.0 scripts into
``build/flow/port_tile_1_0``, by the stage ``flow/port_tile/eco.tcl``, and
``flow/port_tile/eco_finish.tcl`` then fills the rows and checks the
result. The figures are those of sign-off run ``port_tile_15``, in the
release 1.1 build.

The stage
---------

The stage finds every object by query: the ``tx_ready`` port behind its
buffer, the registers ``link_up_q``, ``rx_ready_q`` and ``in_valid_q`` by
name, and the loads of ``tx_ready`` and ``link_up_q`` whose cone ends at
registers of the output unit. Those 26 pins move to the new level
``out_ready`` and the new register ``out_up_q``. Two gates whose outputs fed
both units were copied, so the input unit keeps its own. The five new
registers are scan flops with the names that synthesis of the patched RTL
gives them. Each is clocked from the ungated leaf net of its nearest
register and stitched between the two chain neighbours that it lengthens
least. New cells are placed at the middle of the cells that they join and
legalised with every start cell locked. Only the 35 nets that the change
touched, and the nets of cells resized for the loop margin below, were
routed again.

===========================  ====================================================
Cells added (14)             5 ``SDFHx1`` registers, ``NOR2xp33``, 2 ``INVxp33``,
                             ``AND3x1``, ``OAI21xp33``, 2 ``AND2x2`` and the
                             copies of an ``OR2x2`` and a ``BUFx2``
Cells resized                22, all on loop input paths
Cells removed or moved       none
Nets rerouted                77 (sign-off), 67 by the stage's own count
Scan chains                  2,025, 2,029, 2,028 and 2,026 flops
===========================  ====================================================

The two counts of rerouted nets differ because sign-off also counts nets
whose wires the detailed router moved to clear its own violations.

.. image:: ../doc/images/port_tile_eco.png
   :width: 40%

The picture shows the 14 added cells, highlighted, in a frame 8 um around
them (``make doc/images/port_tile_eco.png``).

Loop margin
-----------

The allocator loop inputs closed by 1.3 ps at sign-off in release 1.0. The
stage gives each gate or buffer on a loop input path that misses 6.5 ps of
setup at SS, or 1 ps of hold at any corner, the drive or threshold voltage
that raises its path most, where no other path falls below. The aims allow
for sign-off reading setup up to 1.4 ps worse than the session on run
``port_tile_13``. Release 1.0's finish stage pads the loop inputs again and
in doing so moved three start cells, so the ECO's finish stage pads
nothing.

======================================  ================  ================
Figure at sign-off                      ``port_tile_13``  ``port_tile_15``
======================================  ================  ================
setup at SS (worst path, a loop input)  +1.3 ps           +6.3 ps
hold, worst corner                      +2.8 ps (TT)      +1.4 ps (TT)
hold at FF                              +3.1 ps           +2.2 ps
cells after synthesis (RTL)             20,595            20,607
placed cells                            26,703            26,717
SLVT share                              3.74%             3.78%
IR drop at 1.25 times, VDD / VSS        0.451% / 0.484%   0.448% / 0.481%
======================================  ================  ================

The hold margin paid for the setup gain. It stays above the 1 ps that the
stage aims at, and flat hold at FF over both levels reads +5.1 ps (run
record *Router, timing ECO against release 1.1's tile*).

Checks
------

Sign-off passes 28 checks and records the run's figures (``SIGNOFF PASS``). The frozen check keeps ports,
pins, pin order, outline and placement of release 1.0's routed tile. Logic,
netlist and clock tree are left out, since the ECO adds registers and gates
and hangs the registers on the tree, and the base layers and metal layers
because new cells and rerouted nets change them. Equivalence passes
against the synthesis of the patched RTL, the RTL check against the
patched RTL, and the bench, gate-level simulation, coverage (100% of lines
and branches) and mutants (28 of 30, 19 of 20) run on the patched RTL and
the ECO's netlist. Scan shift through all 36 chains and the four-state reset
pass on the final netlists.

What did not work
-----------------

* The first form of the change had no drop of a flit taken as ``rx_ready``
  falls, and ``link_dips`` with ``dip=1`` failed on it (run record
  *Testbench, short level dips on release 1.0 and release 1.1*). The stage
  gained the AND in front of ``in_valid_q``.
* The project's own equivalence target, given the synthesis stages of the
  patched RTL or of release 1.0 as hints, ended undecided (exit 2) after
  about 10 minutes on the ECO's netlist. Without hints it proved the
  netlist equal to the patched RTL in 20 s, and the unchanged release 1.0
  tile against the patched RTL came out not equivalent, as it must. Sign-off's
  equivalence check is the one that counts, and it passes.
