Essexite-RTR power grid
=======================

The router is fed from the package's bumps on M9, and its grid runs down
through M8 and M7 to the M6 straps of the eight port tiles and to the M1 and
M2 rails under the top's own cells. Each tile has a grid of its own, from its
M6 straps down to its rails, and its M6 straps are its supply pins. This page
gives you both grids as they are built, so that you can place a package
model or a chip-level grid over the router and check its drop. Why the grid
is sized as it is, and the drop budget of each level, are given in
*Essexite-RTR plan*, section Power grid.

The figures in the grid and bump sections come from the build of release
1.0, commit ``8590c9f``. The script behind ``make grid-report`` read them
from that build's final databases of the tile (118.26 x 78.84 um) and of
the router (501.12 x 233.28 um), and its report of each level is handed
over with the views as ``LEVEL_grid.rpt``, so you can check these tables
against the layout that you receive. Where a figure comes from the router's
final DEF of the same build instead, the text says so.

In the tables, a pitch is the distance between two straps of one net, and
each pitch holds one VDD and one VSS strap. An offset is the distance from
the core's lower or left edge to the first strap's centre. A share is the
area of both nets' straps on a layer over the die area.

Tile grid
---------

The tile's die is 118.26 x 78.84 um, and its core starts 1.08 um from the
west edge and 1.35 um from the south edge.

=====  ===============  ==========  ========  ========  ==========  ==========  =====
Layer  Use              Direction   Width um  Pitch um  VDD offset  VSS offset  Share
=====  ===============  ==========  ========  ========  ==========  ==========  =====
M1     rails            horizontal  0.018     0.54      0.270       0.000       6.3%
M2     rails            horizontal  0.018     0.54      0.270       0.000       6.3%
M5     straps           vertical    0.120     5.4       2.892       2.700       4.2%
M6     straps and pins  horizontal  0.288     10.8      3.084       2.700       5.0%
=====  ===============  ==========  ========  ========  ==========  ==========  =====

The tile has 141 VDD and 142 VSS rails, 21 VDD and 22 VSS straps on M5,
and 7 M6 straps of each net. Note that VSS is the first strap of each M5
and M6 pair, 0.192 um (M5) and 0.384 um (M6) before its VDD strap. The M6
straps are the tile's VDD and VSS pins in its abstract, and nothing above
M6 belongs to the tile.

Vias join straps of one net wherever they cross. The M2 to M5 joint is a
stack of three arrays with small M3 landing pads between them.

=============  ========  ============  =========  =========
Cut            Array     Cut pitch um  VDD count  VSS count
=============  ========  ============  =========  =========
V1 (M1-M2)     1 x 3225  0.036         141        142
V2 (M2-M3)     1 x 3     0.036         2961       3124
V3 (M3-M4)     1 x 2     0.052         2961       3124
V4 (M4-M5)     1 x 2     0.058         2961       3124
V5 (M5-M6)     1 x 2     0.058         147        154
=============  ========  ============  =========  =========

An array is given as rows by columns of cuts. Each V1 array runs the whole
length of one rail.

Router grid
-----------

The router's die is 501.12 x 233.28 um, with its core 0.54 um inside each
edge. M7, M8 and M9 cover the whole die. M5, M6 and the rails lie only where
the top's own cells are placed (the strips along the south and north edges,
the spine and the margins at the west and east edges), because the tiles
have their own grid below M7.

=====  ==========  ========  ========  ==========  ==========  =====
Layer  Direction   Width um  Pitch um  VDD offset  VSS offset  Share
=====  ==========  ========  ========  ==========  ==========  =====
M1     horizontal  0.018     0.54      0.270       0.000       2.0%
M2     horizontal  0.018     0.54      0.270       0.000       2.0%
M5     vertical    0.120     5.4       2.700       2.892       1.4%
M6     horizontal  0.288     10.8      2.700       3.084       2.0%
M7     vertical    0.544     10.8      2.700       8.100       9.9%
M8     horizontal  1.600     12.5      8.835       15.085      24.3%
M9     vertical    1.600     12.5      8.835       15.085      23.1%
=====  ==========  ========  ========  ==========  ==========  =====

The top has 430 VDD and 431 VSS rails. Each net has 93 M5, 22 M6, 47 M7
and 18 M8 straps, and M9 holds 40 VDD and 39 VSS straps. The path from a
bump to a tile's cells is M9, M8, M7 and then the tile's own M6.

The M7 straps cross the tiles' M6 straps and join them through V6 arrays of
4 x 7 cuts. The tiles stand 120.384 um apart, which is not a multiple of the
10.8 um M7 pitch, so the number of M7 straps over a tile differs between
columns of tiles. The table counts them in the router's final DEF.

=============  =======================  ===========================  ====================
Tiles          M7 straps (VDD, VSS)     4 x 7 V6 arrays (VDD, VSS)   Other V6 arrays
=============  =======================  ===========================  ====================
0, 1, 4 and 5  11, 11                   77, 77                       none
2 and 6        11, 10                   77, 70                       none
3 and 7        11, 11                   77, 70                       7 of 4 x 4 on VSS
=============  =======================  ===========================  ====================

Each M7 strap that crosses a tile lands on all 7 of its M6 straps of that
net. On tiles 3 and 7 the eleventh VSS strap (x = 494.64 um) overlaps only
the east ends of the tiles' M6 straps, so it is joined by arrays of 4 x 4
cuts.

=============  =============  ============  =========  =========
Cut            Array          Cut pitch um  VDD count  VSS count
=============  =============  ============  =========  =========
V1 (M1-M2)     1 x 13890      0.036         122        125
V1 (M1-M2)     1 x 381        0.036         308        306
V1 (M1-M2)     1 x 79         0.036         16         12
V2 (M2-M3)     1 x 3          0.036         12286      12555
V3 (M3-M4)     1 x 2          0.052         12286      12555
V4 (M4-M5)     1 x 2          0.058         12286      12555
V5 (M5-M6)     1 x 2          0.058         800        814
V6 (M6-M7)     4 x 7          0.078         1034       988
V6 (M6-M7)     4 x 4          0.078                    14
V6 (M6-M7)     4 x 2          0.078                    32
V7 (M7-M8)     21 x 7         0.078         846        841
V7 (M7-M8)     21 x 2         0.078                    13
V7 (M7-M8)     4 x 7          0.078                    1
V7 (M7-M8)     4 x 2          0.078                    1
V8 (M8-M9)     14 x 14        0.114         720        702
=============  =============  ============  =========  =========

The V6 arrays include those onto the tiles' M6 straps. The smaller VSS
arrays lie where a VSS strap overlaps the strap below it only in part, which
happens on tiles 3 and 7 as above and on the short M6 and M7 pieces that the
grid generator adds in the channel between tiles 2 and 3 (x = 376 um) and at
the east edge (x = 498 um). Each V1 array runs the length of one row segment
(500.04 um in the strips and the spine, 13.716 um in the west margin and
2.862 um at the east edge). The V6 and V8 cut pitches are set wider than the
grid generator's default, because the default breaks the kit's via spacing
on those layers.

Bumps and feed points
---------------------

The bumps lie on a 50 um grid whose first bump is at (25, 25) um from the
die's lower-left corner. A bump is VDD where its column and row numbers add
up to an even number, and VSS otherwise. The die holds 10 columns and 5 rows,
so 25 bumps of each net.

On M8 and M9 the straps run in pairs placed so that a VDD strap's centre is
3.125 um before each bump column or row and a VSS strap's centre 3.125 um
after it. Each bump's pad then covers a strap of its own net on both layers.

Each bump is fed in the drop analysis at up to three points on the M9 strap
of its own net, at the bump's centre and 8 um to either side along the strap,
for an assumed pad of 16 um. A point counts only where the strap runs. In the
final DEF the M9 straps end at the outermost M8 strap of their net, at
y = 222.675 um (VDD) and y = 228.925 um (VSS). The bumps of the top row
(y = 225 um) are therefore fed at one point (VDD) or two points (VSS), and
every other bump at three. That gives 65 feed points on VDD and 70 on VSS.
The power grid stage writes the points, and the sign-off configuration holds
a copy that ``make check-bumps`` compares with them. The pad size is an
assumption until the package drawing gives it. Every 16 um pad lies within
the die, and those of the top row end 0.28 um inside the north edge.

IR drop
-------

The limit is 3% per rail at 1.25 times the power of the peak workload, with
the two levels' drops added. Sign-off holds each level to its own share at
the workload's power, and ``make check-ir`` scales both levels by 1.25, adds
them and draws the maps that are handed over (``LEVEL_VDD_ir.png`` and
``LEVEL_VSS_ir.png``). The figures below come from ``make check-ir`` on the
sign-off runs ``port_tile_13`` and ``router_20`` of release 1.0, whose power
is 5.67 mW for the tile and 66.1 mW for the router. Release 1.2 reads
2.062% (VDD) and 2.092% (VSS), with the spare cells' power (runs
``port_tile_18`` and ``router_26``). Release 1.3 reads 2.062% and 2.091%
(runs ``port_tile_19`` and ``router_28``). Release 1.4, with the same grid
and 54.57 mW at the workload, reads 1.821% (VDD) and 1.826% (VSS), the tile
0.453% and 0.472% and the top 1.368% and 1.354% (runs ``port_tile_29`` and
``router_35``, as in the first build's ``port_tile_22`` and ``router_31``).
Release 1.5, with the same grid and 54.23 mW at the workload, reads 1.911%
(VDD) and 1.772% (VSS), the tile 0.399% and 0.426% and the top 1.512% and
1.346% (runs ``port_tile_37`` and ``router_41``). Release 1.6, with the same
grid and 54.75 mW at the workload, reads 1.938% (VDD) and 1.849% (VSS), the
tile 0.569% and 0.492% and the top 1.369% and 1.356% (runs ``port_tile_50``
and ``router_61``), and its maps are the ones kept in ``doc/images/ir/``.

=====  ====================  =====================  =====================
Level  Share at workload     VDD at 1.25 times      VSS at 1.25 times
=====  ====================  =====================  =====================
tile   1.0%                  0.451%                 0.484%
top    1.4%                  1.604%                 1.601%
sum    3.0% at 1.25 times    2.055%                 2.085%
=====  ====================  =====================  =====================

The earlier build of runs ``port_tile_12`` and ``router_18`` read 1.672%
(VDD) and 1.519% (VSS), but its top figures were solved with no current in
the eight tiles. A rebuild of commit ``89c51f9`` checked with sign-off's
power and ir checks only (run ``router_21``) gives router_18's top figures,
1.247% and 1.066%, with the tiles at 0 mW, and 1.519% and 1.510% with each
tile at the 5.28 mW of its own power check. Its sums would have read 1.944%
and 1.963%. With the tiles counted, the layout of release 1.0 reads a
little lower than that one at the same power (1.492% and 1.491%, run
``router_22``), and its worst drop lies on the M6 pins of tile 5 (VDD) and
tile 2 (VSS) on both layouts. The release's higher figures follow from its
power, which rose with the paced link-rate workload to 5.67 mW a tile and
20.8 mW for the top's own cells.

Rebuilding the report
---------------------

``make grid-report`` reads each level's final database and writes
``build/checks/grid/LEVEL.rpt``. It fails if a supply net is missing, if a
via has no cut or if a bump has no M9 strap of its own net. ``make handoff``
runs it again whenever a final database changes.
