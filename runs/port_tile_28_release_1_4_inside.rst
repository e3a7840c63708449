Tile, release 1.4's paths inside it against the flat floors
===========================================================

Release 1.4's first build (commit ``8bb8cd6``, runs ``port_tile_22`` and
``router_31``) missed both floors of the flat check inside each tile:

::

  FIGURE flat_setup_slack_func_SS_ps 22.0
  FIGURE flat_hold_slack_func_FF_ps 3.8

This record covers the runs that followed, ``port_tile_23`` to
``port_tile_28`` and ``router_32`` to ``router_34``, all built in a work
copy's own build folder from ``make`` targets at 6 layout threads and judged
by ``signoff run --only slack,electrical`` with an ``--out`` of their own.
The flat figures of ``router_34`` come from ``make check-flat-timing`` on
the outputs of those runs.

The paths under the floors
--------------------------

The flat check of the first build, run again with the endpoints of tile 0
listed (a session of the flat check's own loading, not committed), put 19
endpoints under 48 ps of setup at SS, every one starting at the RC1
registers ``weight_q`` and ending at the VC allocation registers
(``va_pointer``, ``out_port_q``, ``out_vc_q``, ``va_request_q``). RC1 is
behind the gate that release 1.4 added, and its registers are clocked about
70 ps after ``va_pointer``:

::

  clock at u_tile1/u_route.weight_q[0][1]/CLK   503.8 ps (behind u_rc1_gate)
  clock at u_tile1/u_input.va_pointer[1]/CLK    432.3 ps (next edge, less 1000)
  data path                                      876.9 ps
  slack                                          +22.0 ps

Its input paths, from the IN registers to ``weight_q``, had +57.1 ps flat,
so moving RC1's clock alone could not give both sides 40 ps. The flow's own
extraction of the tile alone read the output path at +11.1 ps, 10.9 ps
under flat timing.

Every one of the 60 endpoints of tile 0 under 5 ps of hold at FF was a
scan chain link, a register's ``QN`` straight into the next register's
``SI`` (59 of the 60 launching registers are ``SDFHx1`` in RVT). Flat
timing read them at most 0.6 ps under the tile alone. No other path of the
tile or the top is under 5 ps of hold at FF.

Trials
------

Each trial changed only the tile's stages. ``port_tile_23`` and
``port_tile_24`` repaired the paths inside the tile in the clock tree and
routing stages, with the port paths made false for that call, and built
the rest of the tile anew behind them. ``port_tile_25`` did it on the
extracted wires in the loop stage before the loop balance, ``port_tile_26``
after it. All four padded chain links to 6.2 ps in the flow's extraction.
``port_tile_27`` is ``port_tile_26`` with every net but those of the new
and resized cells held while these were routed. ``port_tile_28`` makes no
pad and repairs by threshold swaps alone.

================  =========  ========  ==========================================  =================================
Run               Setup, SS  Hold, FF  Change                                      Budgets' reference register, SS
================  =========  ========  ==========================================  =================================
``port_tile_22``  +5.7 ps    +3.0 ps   first build                                 ``u_input.read_vc[1]``
``port_tile_23``  +4.6 ps    +2.9 ps   repair in tree and routing stages, pads     (not kept)
``port_tile_24``  +5.5 ps    +2.4 ps   the same with the loop's cells held         ``g_vc[0].g_entry[4].data_q[24]``
``port_tile_25``  +4.96 ps   +2.4 ps   loop stage, before the balance, 237 pads    (not kept)
``port_tile_26``  +4.4 ps    +2.3 ps   loop stage, after the balance, 228 pads     ``g_entry[6].word_q[41]``
``port_tile_27``  +4.6 ps    +1.8 ps   as ``port_tile_26``, other nets held        ``g_entry[2].word_q[80]``
``port_tile_28``  +5.7 ps    +3.0 ps   14 threshold swaps, no pad                  ``u_input.read_vc[1]``
================  =========  ========  ==========================================  =================================

The tile's floors are +5.0 ps of setup and +2.8 ps of hold at FF
(``port_tile_23`` also read +0.7 ps of hold at SS). A first trial's repair
with the port paths false resized 6,682 cells, since the layout tool sizes
every cell for slack and area before detailed routing, and the port paths
fell to -919 ps; it was stopped before routing, and every later repair
changed only cells of the failing paths. A further build with the loop balance's aims 1 ps higher (setup
7.0 ps, hold 4.3 ps at FF) ended its loop stage at -9.9 ps of setup in the
flow and was not signed off.

In ``port_tile_26`` the paths that fail the tile's floors are the same
paths as in ``port_tile_22``, with the same cells and the same delays to
the picosecond. Only the input delay's start moved: the late clock arrival
at the reference register was 220.2 ps at SS in ``port_tile_22`` and
221.5 ps in ``port_tile_26``, and the early arrival at FF 105.6 ps and
104.9 ps. Sign-off's budgets count from the register whose arrival, midway
between early and late, lies nearest the mean of all registers. The mean
moved 0.03 ps between the two layouts. The ten registers nearest the mean
in ``port_tile_22`` lie within 0.005 ps of it, yet their late arrivals at
SS run from 220.1 ps to 223.1 ps, since their early and late arrivals
spread differently. Any wire that moves near the clock tree moves the pick,
and with it every port budget of the tile by up to 3 ps. The routing of
``port_tile_26`` moved clock wires (``clknet_leaf_33_clk`` lost 0.65 fF).
In ``port_tile_27`` no clock wire moved, and sign-off still took another
register, since the new wires change the coupling of the clock nets.

A threshold swap changes neither a wire nor a clock pin, and in
``port_tile_28`` sign-off took release 1.4's first reference registers
again (``read_vc[1]`` at SS, ``data_q[62]`` at FF) and read the tile to the
picosecond as ``port_tile_22``.

The stage that was kept
-----------------------

``flow/release_1_4/port_tile/inside.tcl`` runs on the routed tile with its
spares, ahead of the fill. It repairs the paths between the tile's own
registers and clock gates to 38 ps in the flow's extraction, with the port
paths false for that call, the loop's inputs and cells held, and threshold
swaps alone. It stops if a cell changed its footprint or place, or if a
clock wire changed. In ``port_tile_28`` RVT was barred and 14 cells
changed:

::

  inside: worst setup inside the tile 11.2 ps before repair
  inside: worst setup inside the tile 39.9 ps after repair to 38.0 ps
  inside: worst setup of the tile 0.9 ps before, 0.9 ps after
  inside: 14 cells to another threshold voltage

12 went from LVT to SLVT (one of them to a smaller drive), one from RVT
to SLVT, and one from ``NAND2xp33_ASAP7_75t_SL`` to the larger
``NAND2xp5_ASAP7_75t_L``. A version without the bar on RVT had taken one
cell from LVT to a smaller RVT cell. Release 1.4 swaps no cell to a slower
threshold, so the release's stage (commit ``0271701``) lets the repair
choose SLVT cells alone and stops on any other swap. In the release build
(run ``port_tile_29``) its 14 swaps all go to SLVT, 13 from LVT and one
from RVT, the paths inside the tile reach +39.9 ps in the flow's
extraction, and sign-off reads the tile as ``port_tile_28`` (+5.7 ps of
setup, +3.0 ps of hold at FF, the same reference registers).

The tile's views then differ from those of the tile before the stage only
in the minimum period (989.0 to 961.1 ps at SS) and by 0.01 ps at most on
any arc. The top is laid out against the views of the tile before the
stage, which are release 1.4's first views byte for byte, so its layout is
``router_31``'s byte for byte. A build of the top against ``port_tile_26``'s
views (``router_33``) had closed to +37.5 ps of setup but +4.1 ps of hold,
under the top's floor of 8 ps, on link inputs into the tiles; one against
``port_tile_23``'s views (``router_32``) stopped in the top's hold stage on
a scan input that no hold buffer drove (the stage grows only an existing
hold buffer on an end that a port launches, and leaves other such ends as
they are).

Result
------

``router_34`` (the top of ``router_31`` signed off against
``port_tile_28``'s views, and the flat check on both), and the release
build's ``router_35``:

=================================  ================  ================  ================
Figure                             ``router_31``     ``router_34``     ``router_35``
=================================  ================  ================  ================
top setup at SS                    +41.2 ps          +41.2 ps          +41.2 ps
top hold                           +8.4 ps           +8.4 ps           +8.4 ps
flat setup at SS (floor 40)        +22.0 ps          +51.2 ps          +51.2 ps
flat hold at FF (floor 5.0)        +3.8 ps           +3.8 ps           +3.8 ps
=================================  ================  ================  ================

The setup floor holds. The hold floor is still missed on the chain links,
by 1.2 ps. Every cure tried for them added cells and wires in the tile,
and each time sign-off took another reference register and the tile fell
under its own floors, by up to 0.6 ps of setup and 1.0 ps of hold. The
chain links keep +3.8 ps of hold flat at FF and pass the tile's floor of
2.8 ps. This is left open and listed in *Essexite-RTR release 1.4*, section
What is open.
