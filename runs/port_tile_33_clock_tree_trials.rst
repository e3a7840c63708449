Tile, clock trees against the loop ends' windows
================================================

Release 1.4 (commit ``0271701``, runs ``port_tile_29`` and ``router_35``)
misses the flat check's hold floor (+3.8 ps at FF against 5.0) on scan
chain links inside each tile. Pads on those links met it in trial
``port_tile_31`` but moved the register from which sign-off counts the
tile's port budgets, and the tile's loop paths then fell under the tile's
floors (run record *Tile, chain-link pads against the reference registers
of its budgets*). That record named a clock tree whose registers near the
mean spread less, with its own loop leaf balance, as a possible cure. This
record reads four clock trees for it, builds the most promising one
through to a finished tile with the chain links padded, and counts how
often a tile with release 1.4's loop margins passes its floors under the
registers that sign-off may take.

What was run
------------

* Four tree probes, ``make port_tile_tree_NAME-tree_probe`` for ``NAME`` in
  ``release``, ``wide``, ``wide_clusters`` and ``large`` (script
  ``flow/release_1_4/port_tile/trials/tree_probe.tcl``, 4 layout threads,
  about 15 s each). Each builds one tree on release 1.4's placed tile and
  reports, in the flow's placement estimate and before any loop balance or
  pad, the insertion, the range of the late arrival at SS and of the early
  arrival at FF among the 200 registers nearest the mean (ranked as the
  port budgets rank them), and the window of each loop end: its setup at SS
  plus its hold at FF from the loop inputs.
* Trial ``port_tile_33``: release 1.4's tile from the clock tree on with the
  ``large`` tree, its loop leaves sized from that tree's list, and the
  registers' hold padded to 6.5 ps in the loop stage on the extracted
  wires (4 ps in the release), the target at which ``port_tile_31`` met the
  flat floor::

    make port_tile-finish TILE_1_4_CTS_SCRIPT=flow/release_1_4/port_tile/trials/large_tree/cts.tcl \
      TILE_1_4_ROUTE_SCRIPT=flow/release_1_4/port_tile/trials/large_tree/route.tcl \
      TILE_1_4_ECO_SCRIPT=flow/release_1_4/port_tile/trials/large_tree/eco.tcl

  at 6 layout threads in a work copy's own build folder, then
  ``signoff run signoff/port_tile.toml --only slack`` with an ``--out`` of
  its own. The top was not laid out against it and the flat check was not
  run on it.
* For ``port_tile_29`` and ``port_tile_33``, sign-off's database and
  parasitics were read at SS and at FF in sessions of their own (diagnosis,
  not committed): the 60 registers nearest the mean at that corner, and the
  tile's worst setup at SS or hold at FF if sign-off had taken each of them
  as its reference, the port paths' slack moved by the difference in that
  register's late (SS) or early (FF) arrival.

The trees
---------

All four probes start from the same placed tile. Insertion is the tree
builder's own report; the other figures are the probe's.

==========================  ==============  ==============  ==================  ==================  ==================
Tree                        Insertion, SS   Mean, SS / FF   Late at SS, 200     Early at FF, 200    Narrowest window
==========================  ==============  ==============  ==================  ==================  ==================
``release`` (release 1.4)   208.4-225.5 ps  210.9 / 118.3   227.2-232.7 (5.5)   107.2-109.8 (2.6)   12.4 ps
``wide`` (release 1.3's)    213.4-232.7 ps  212.6 / 126.6   230.0-233.1 (3.1)   115.2-116.8 (1.6)   7.9 ps
``wide_clusters``           212.6-224.1 ps  210.4 / 125.9   227.8-229.5 (1.8)   115.1-116.3 (1.1)   7.9 ps
``large``                   199.9-216.4 ps  201.1 / 117.7   217.6-220.6 (3.0)   107.2-108.8 (1.6)   13.5 ps
==========================  ==============  ==============  ==================  ==================  ==================

``wide`` uses ``BUFx24`` roots and ``BUFx12f`` to ``BUFx24``,
``wide_clusters`` the same with up to 40 registers a leaf, ``large``
``BUFx24`` roots and ``BUFx6f`` to ``BUFx16f``. The trees with larger
buffers halve the spread of the registers nearest the mean, as release
1.3's tree did, but none reaches the tile much sooner: the builder keeps
about six levels and balances the free leaves to the gated branches, so
insertion stays near 200 ps. The window is not fixed by the tree alone: a
pad buys hold at FF for about 1.7 times as much setup at SS, and a later
leaf buys setup for about half as much hold, and the balance also resizes
the path cells. The probes' windows are therefore a first reading only.

Trial ``port_tile_33``
----------------------

The tree builder reported 199.9 to 216.4 ps of insertion and 16.5 ps of
skew. The loop stage on the extracted wires padded 416 register pins to
6.5 ps of hold and balanced the loop ends, which
ended 3.4 ps under its aims at ``u_output.credits_q[1][4]`` (release 1.4's
build ended 2.5 ps under them). The committed trial scripts rebuild the
hand-run trial's final DEF byte for byte (sha256 ``5781d29d...``).
Sign-off, ``--only slack`` (30 of 30 items passed; the floors are not
among its items):

=================================  ==================  ==================
Figure                             ``port_tile_29``    ``port_tile_33``
=================================  ==================  ==================
reference register, SS             ``read_vc[1]``      ``slot_q[4]``
its late arrival, SS               220.2 ps            211.6 ps
reference register, FF             ``data_q[62]``      ``data_q[63]``
its early arrival, FF              105.6 ps            105.4 ps
tile setup, SS (floor 5.0)         +5.7 ps             +5.7 ps
tile hold, FF (floor 2.8)          +3.0 ps             +0.3 ps
tile hold, TT / SS                 +2.5 / +3.3 ps      +0.1 / +5.5 ps
worst hold inside the tile, FF     +3.9 ps             +4.9 ps
=================================  ==================  ==================

The hold miss at FF is ``xb_vc[1]`` into ``u_output.credits_q[1][4]``: the
reference register's early arrival 105.4 ps, the capturing register's late
arrival 125.4 ps, as in release 1.4 (105.6 and 125.6 ps), but a minimum
path of 31.3 ps through the port buffer, ``remap4385`` and ``_32803_``
against 35.4 ps on release 1.4's binding input, and no pad. The chain-link
pads lifted the worst hold between the tile's own registers from +3.9 to
+4.9 ps at FF, still short of the flat floor's 5.0 ps in the tile alone.
The trial is not kept.

How often a tile passes under the registers sign-off may take
--------------------------------------------------------------

Sign-off reads each corner in a session of its own and takes, at that
corner, the register whose clock arrival lies nearest the mean. In the
release's tile the 60 nearest lie within 0.032 ps of the mean at SS and
0.015 ps at FF, closer than the arrivals move when any wire near the tree
changes. Had sign-off taken each of them, the tile's worst slack would
have been:

======================  ==========================  ==========================
Run                     Setup at SS, floor 5.0      Hold at FF, floor 2.8
======================  ==========================  ==========================
``port_tile_29``        +2.8 to +5.9 ps; 23 of 60   +1.2 to +3.4 ps; 20 of 60
``port_tile_33``        +3.4 to +7.1 ps; 34 of 60   -0.8 to +0.9 ps; none
======================  ==========================  ==========================

With the loop margins of release 1.4's own build, a tile whose reference
registers are drawn anew passes both floors about once in eight builds
(23/60 times 20/60), and release 1.4's build is such a case. Every change
to the tile draws them anew, pads on the chain links included.

Conclusion
----------

None of the four trees widens the loop ends enough. The trees of larger
buffers halve the spread of the registers that sign-off may take but
reach them at most 10 ps sooner, and the one built through, whose window
before the balance was the widest, lost more of its loop ends' hold in
routing and balance than release 1.4's build did. For release 1.4's tile
to pass its floors under each of the 60 registers nearest the mean, its
port paths would need 2.2 ps more setup at SS and 1.6 ps more hold at FF
at once, and a pad or a later leaf only trades one for the other. The
windows come from the allocator loop's logic and its budget between tile
and top, which release 1.4 leaves as
release 1.3 had them (*Essexite-RTR design review*, findings P1 and P3).
Release 1.4 keeps its build: the tile meets its floors, and the flat check
misses its hold floor by 1.2 ps. The balance stage's list of leaf drives
became a variable with release 1.4's list as its default; the release's
tile, rebuilt from synthesis with that change at 6 layout threads, has a
final DEF equal byte for byte to the release build's (sha256
``16c9e405...``).
