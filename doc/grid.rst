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

Every figure below was read by ``make grid-report`` from the final databases
of the tile (100.44 x 66.96 um, 3,283 um2 of cells) and of the router (run
``router_04``). The report of each level is handed over with its views as
``LEVEL_grid.rpt``, so you can check these tables against the layout that
you receive.

In the tables, a pitch is the distance between two straps of one net, and
each pitch holds one VDD and one VSS strap. An offset is the distance from
the core's lower or left edge to the first strap's centre. A share is the
area of both nets' straps on a layer over the die area.

Tile grid
---------

The tile's die is 100.44 x 66.96 um, and its core starts 1.08 um from the
west edge and 1.35 um from the south edge.

=====  ===============  ==========  ========  ========  ==========  ==========  =====
Layer  Use              Direction   Width um  Pitch um  VDD offset  VSS offset  Share
=====  ===============  ==========  ========  ========  ==========  ==========  =====
M1     rails            horizontal  0.018     0.54      0.270       0.000       6.3%
M2     rails            horizontal  0.018     0.54      0.270       0.000       6.3%
M5     straps           vertical    0.120     5.4       2.892       2.700       4.1%
M6     straps and pins  horizontal  0.288     10.8      3.084       2.700       5.1%
=====  ===============  ==========  ========  ========  ==========  ==========  =====

The tile has 18 M5 straps and 6 M6 straps of each net. Note that VSS is the
first strap of each M5 and M6 pair, 0.192 um (M5) and 0.384 um (M6) before
its VDD strap. The M6 straps are the tile's VDD and VSS pins in its
abstract, and nothing above M6 belongs to the tile.

Vias join straps of one net wherever they cross. The M2 to M5 joint is a
stack of three arrays with small M3 landing pads between them.

=============  ========  ============  =========  =========
Cut            Array     Cut pitch um  VDD count  VSS count
=============  ========  ============  =========  =========
V1 (M1-M2)     1 x 2730  0.036         119        120
V2 (M2-M3)     1 x 3     0.036         2142       2160
V3 (M3-M4)     1 x 2     0.052         2142       2160
V4 (M4-M5)     1 x 2     0.058         2142       2160
V5 (M5-M6)     1 x 2     0.058         108        108
=============  ========  ============  =========  =========

An array is given as rows by columns of cuts. Each V1 array runs the whole
length of one rail.

Router grid
-----------

The router's die is 430.272 x 209.52 um, with its core 0.54 um inside each
edge. M7, M8 and M9 cover the whole die. M5, M6 and the rails lie only where
the top's own cells are placed (the strips, the spine and the west margin),
because the tiles have their own grid below M7.

=====  ==========  ========  ========  ==========  ==========  =====
Layer  Direction   Width um  Pitch um  VDD offset  VSS offset  Share
=====  ==========  ========  ========  ==========  ==========  =====
M1     horizontal  0.018     0.54      0.270       0.000       2.1%
M2     horizontal  0.018     0.54      0.270       0.000       2.1%
M5     vertical    0.120     5.4       2.700       2.892       1.5%
M6     horizontal  0.288     10.8      2.700       3.084       2.3%
M7     vertical    0.544     10.8      2.700       8.100       9.9%
M8     horizontal  1.600     12.5      8.835       15.085      23.9%
M9     vertical    1.600     12.5      8.835       15.085      22.8%
=====  ==========  ========  ========  ==========  ==========  =====

Each net has 40 straps on M7, 16 on M8 and 34 on M9. The M7 straps cross
the tiles' M6 straps and join them through V6 arrays, so the path from a
bump to a tile's cells is M9, M8, M7 and then the tile's own M6.

=============  =============  ============  =========  =========
Cut            Array          Cut pitch um  VDD count  VSS count
=============  =============  ============  =========  =========
V1 (M1-M2)     1 x 11922      0.036         122        125
V1 (M1-M2)     1 x 348        0.036         16         12
V1 (M1-M2)     1 x 118        0.036         16         12
V2 (M2-M3)     1 x 3          0.036         4929       5035
V3 (M3-M4)     1 x 2          0.052         4929       5035
V4 (M4-M5)     1 x 2          0.058         4929       5035
V5 (M5-M6)     1 x 2          0.058         372        372
V6 (M6-M7)     4 x 7          0.078         800        772
V6 (M6-M7)     4 x 1          0.078                    16
V7 (M7-M8)     21 x 7         0.078         640        636
V7 (M7-M8)     21 x 1         0.078                    12
V8 (M8-M9)     14 x 14        0.114         544        544
=============  =============  ============  =========  =========

The V6 arrays include those onto the tiles' M6 straps, and a few VSS
crossings hold a single column of cuts. Each V1 array runs the length of one
row segment. The V6 and V8 cut pitches are set wider than the grid
generator's default, because the default breaks the kit's via spacing on
those layers.

Bumps and feed points
---------------------

The bumps lie on a 50 um grid whose first bump is at (25, 25) um from the
die's lower-left corner. A bump is VDD where its column and row numbers add
up to an even number, and VSS otherwise. The die holds 9 columns and 4 rows,
so 18 bumps of each net.

On M8 and M9 the straps run in pairs placed so that a VDD strap's centre is
3.125 um before each bump column or row and a VSS strap's centre 3.125 um
after it. Each bump's pad then covers a strap of its own net on both layers.

Each bump is fed in the drop analysis at three points on the M9 strap of its
own net: at the bump's centre and 8 um to either side, for an assumed pad of
16 um. That gives 54 feed points on each net. The power grid stage writes the
points, and the sign-off configuration holds a copy that ``make check-bumps``
compares with them. The pad size is an assumption until the package drawing
gives it. A pad of 16 um on the ninth column (x = 425 um) overhangs the east
edge of the die by about 3 um.

IR drop
-------

The limit is 3% per rail at 1.25 times the power of the peak workload, with
the two levels' drops added. Sign-off holds each level to its own share at
the workload's power, and ``make check-ir`` scales both levels by 1.25, adds
them and draws the maps that are handed over (``LEVEL_VDD_ir.png`` and
``LEVEL_VSS_ir.png``). The figures below come from ``make check-ir`` on the
sign-off runs ``port_tile_09`` and ``router_12``, in which the tile dropped
0.34% of its 1.0% share and the top 1.14% of its 1.4% share at the
workload's power. The maps are also kept in ``doc/images/ir/``.

=====  ====================  =====================  =====================
Level  Share at workload     VDD at 1.25 times      VSS at 1.25 times
=====  ====================  =====================  =====================
tile   1.0%                  0.414%                 0.423%
top    1.4%                  1.419%                 1.352%
sum    3.0% at 1.25 times    1.833%                 1.775%
=====  ====================  =====================  =====================

Rebuilding the report
---------------------

``make grid-report`` reads each level's final database and writes
``build/checks/grid/LEVEL.rpt``. It fails if a supply net is missing, if a
via has no cut or if a bump has no M9 strap of its own net. ``make handoff``
runs it again whenever a final database changes.
