Tile, chain-link pads against the reference registers of its budgets
=====================================================================

Release 1.4 (commit ``0271701``, runs ``port_tile_29`` and ``router_35``)
misses one floor: the flat check reads +3.8 ps of hold at FF against 5.0,
on scan chain links inside each tile, a register's ``QN`` straight into the
next register's ``SI``. This record covers two trials that padded those
links with every other wire of the tile held, ``port_tile_30`` and
``port_tile_31``, and the reading of the tile's loop ends that explains
why release 1.4 keeps its build without them.

What was run
------------

Both trials start from the release build's tile after its stage for the
paths inside it (``inside.odb`` of a copy of the release build folder) and
run the trial stage ``flow/release_1_4/port_tile/trials/link_pads.tcl``,
then the tile's fill stage. ``port_tile_31`` is
``make port_tile_link_pads-finish`` at 8 layout threads, with the stage's
hold target of 6.5 ps in the flow's extraction; ``port_tile_30`` ran the
same steps by hand with a target of 6.0 ps. The stage pads every register
pin under the target at a corner with delay cells (one on each pin in both
trials), as the loop stage pads its chain links, leaves out the pins that the allocator loop's inputs reach, places
the pads with every other cell held, and routes the pads' nets with every
other net held.

Each trial's filled tile took the place of the tile's final DEF in a work
copy and was judged by ``signoff run signoff/port_tile.toml --only slack``
with an ``--out`` of its own. The flat figures come from the flat check's
own loading (``scripts/flat_load.tcl``) with the top of ``router_35`` and
each trial's netlist and sign-off parasitics. The reference registers and
the clock nets' capacitances were read from sign-off's database and SPEF
of each run in sessions of their own (diagnosis, not committed).

Results
-------

A comparison of the DEF before and after ``port_tile_31``'s stage found
302 new nets, 301 nets rerouted (the links that the pads split) and no
other net's wires changed; no clock net was rerouted. Sign-off's own
extraction still changed the capacitance of 321 of the tile's 1,130 clock
nets (239 in ``port_tile_30``), by coupling to the new wires, and with it
the mean clock arrival, which moved by 0.002 and 0.003 ps at SS. The register nearest
the mean, from which sign-off counts every port budget of the tile, changed
at both corners.

=================================  ==================  ==================  ==================
Figure                             ``port_tile_29``    ``port_tile_30``    ``port_tile_31``
=================================  ==================  ==================  ==================
pads (hold target, flow)           none                186 (6.0 ps)        302 (6.5 ps)
reference register, SS             ``read_vc[1]``      ``word_q[30]``      ``word_q[33]``
its late arrival, SS               220.2 ps            221.5 ps            221.7 ps
reference register, FF             ``data_q[62]``      ``spine_out[102]``  ``row_q[16]``
its early arrival, FF              105.6 ps            105.8 ps            104.4 ps
tile setup, SS (floor 5.0)         +5.7 ps             +4.5 ps             +4.3 ps
tile hold, FF (floor 2.8)          +3.0 ps             +3.3 ps             +1.8 ps
tile hold, TT / SS                 +2.5 / +3.3 ps      +2.4 / +2.1 ps      +1.7 / +1.9 ps
flat setup, SS (floor 40)          +51.2 ps            +51.2 ps            +51.2 ps
flat hold, FF (floor 5.0)          +3.8 ps             +4.98 ps            +5.1 ps
=================================  ==================  ==================  ==================

The tile's loop paths are the same in all three, cell for cell and wire for
wire; only the start of their input delays moved with the reference
register. ``port_tile_31`` meets the flat hold floor and misses both of the
tile's floors; ``port_tile_30`` misses the tile's setup floor and, by
0.02 ps, the flat one.

Why no pad placement passes both
--------------------------------

The registers whose clock arrival lies nearest the mean differ in how far
their early and late arrivals spread, because the branches behind clock
gates spread more (at SS a gate's stage runs 27.7 ps early and 35.5 ps
late, a free leaf's buffer 21.5 and 25.4). Among the 200 registers nearest
the mean in ``port_tile_29`` (all within 0.1 ps of it), the late arrival at
SS runs from 219.4 to 224.2 ps and the early arrival at FF from 103.7 to
106.0 ps. For the tile to hold its floors whichever of them sign-off takes,
its loop ends need +9.0 ps of setup and +4.7 ps of hold at FF against the
release's own reference registers.

The loop ends' margins in ``port_tile_29``, setup at SS and hold at FF with
the input that binds each:

============================  =====================  ====================  ====
End                           Setup, SS              Hold, FF              Sum
============================  =====================  ====================  ====
``u_output.credits_q[1][4]``  +5.7 (xb_vc[3])        +4.2 (xb_valid[0])    10.0
``u_output.credits_q[1][3]``  +6.7 (xb_vc[0])        +4.9 (xb_valid[0])    11.6
``u_output.credits_q[1][5]``  +7.3 (xb_vc[0])        +5.2 (xb_valid[0])    12.5
``u_input.rx_credit[0]``      +18.5 (cfg_cmd_ready)  +3.0 (cfg_cmd_ready)  21.5
``u_output.credits_q[2][3]``  +9.9 (xb_vc[0])        +3.1 (xb_vc[1])       12.9
============================  =====================  ====================  ====

Taken input by input, the narrowest is ``xb_vc[0]`` into
``credits_q[1][3]``, with +6.7 ps of setup and +5.0 ps of hold. A path
made faster at SS is faster at FF too: the loop stage counts about 1.7 ps
of setup at SS for each picosecond of hold at FF. The 2.3 ps of setup that
this input lacks would take about 1.3 ps of its hold, leaving +3.7 ps
against the 4.7 needed, so no delay on that input meets both. The loop stage already
balances these ends to its aims; a build with its aims 1 ps higher
diverged (run record *Tile, release 1.4's paths inside it against the flat
floors*). With the release's own reference registers the tile passes; under
most of the others it does not, and every change in the tile so far has
moved them.

The spread comes from the tree. Release 1.3's tile (release 1.2's layout,
whose tree put ``BUFx24`` roots behind the gates and ``BUFx12f`` to
``BUFx24`` in the inner levels) was judged the same way, its final DEF in
the place of the tile's in a work copy, with ``--only slack``: among its
200 registers nearest the mean the late arrival at SS spans 2.3 ps (211.9
to 214.2 ps) and the early arrival at FF 1.3 ps (106.5 to 107.8 ps), about
half of release 1.4's. Release 1.4's tree of ``BUFx4`` to ``BUFx8`` with
``BUFx12f`` roots saves 0.35 mW of clock power in each tile (run record
*Release 1.4, layout trials for power*, section Tile clock tree). In the
gated path read above, the stages whose early and late delays differ most
are the ``BUFx6f`` that drives the clock gates (28.6 and 37.7 ps at SS) and
the gate itself.

Run ``port_tile_32`` built release 1.4's tile from its clock tree on with
release 1.3's buffers instead (``make port_tile-finish
TILE_1_4_CTS_SCRIPT=flow/release_1_4/port_tile/trials/cts_wide.tcl`` at 6
layout threads, in a work copy's build folder): the builder reported 213.1
to 229.1 ps of insertion and 16.1 ps of skew, and under sign-off's
extraction the 200 registers nearest the mean spread over 2.9 ps of late
arrival at SS (217.4 to 220.2 ps) and 1.7 ps of early arrival at FF. The
loop stage, set for release 1.4's tree, did not balance the loop ends on
it: the tile read -8.8 ps of setup at SS and -1.2 ps of hold at FF
(``--only slack``), and its loop ends stayed up to 17.5 ps under their aims
in the flow. A tree of that kind needs its own loop leaf balance, and the
top a build against the tile's new views.

Release 1.4 therefore keeps the build without the pads: its tile meets its
floors, and the flat check misses its hold floor by 1.2 ps on chain links
that pass the tile's own floor. With the pads the flat floor is met and the
tile misses its floors on loop paths that did not change. A cure for both
needs wider windows at the loop ends, from the loop logic or from a clock
tree whose branches spread less, such as release 1.3's at its power, in a
new build of the tile and of the top against the tile's new views.

Also read: capturing registers in LVT
-------------------------------------

A threshold swap moves no wire, so the capturing registers of the short
links were swapped to LVT in sign-off's database of ``port_tile_29`` at FF,
in a timing session alone (no layout was built). The kit gives the LVT
``SDFHx1`` 2 to 3 ps less hold on ``SI`` at FF than the RVT one, but a
clock-to-``QN`` 6 to 7 ps shorter. With the 144 capturing registers of the
links under 5.5 ps swapped, 18 of the links that they launch went under
zero (the least -1.7 ps), and the mean clock arrival at FF moved by 0.003 ps, since
the LVT register's clock pin is larger. The swap was not made.

Also read: the XOR cells
------------------------

The documents of releases 1.3 and 1.4 said that the kit's fast library
gives the RVT ``XOR2xp5`` and ``XNOR2xp5`` no timing arc, so that their
paths went untimed at FF. The kit's FF libraries as installed hold arcs for
them at every threshold, and the flat check's loading at FF, on release
1.4's netlists and sign-off parasitics (``router_35``), found a hold path
through each of the 265 RVT ``XOR2xp5`` and ``XNOR2xp5`` cells of the
router (28 in each tile, 41 at the top), the least at +47.4 ps. The
statement is withdrawn from *Essexite-RTR plan*, section Known weaknesses.
