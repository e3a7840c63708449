Router, long nets of the revised top
====================================

Runs ``router_14`` to ``router_16`` took the throughput revision (two
grants per output, 16-word output queue, VA request per input VC) through
the router's flow to routing, on the views of the revised tile (about
118 x 79 um, against 100.44 x 66.96 um before). The farthest tile
allocator pin is now 214 um from the fence centre, and a tile-to-tile net
from tile 0 to tile 7 runs about 430 um.

Run ``router_14``
-----------------

With the first pass's scripts the routed top missed setup by 126 ps on its
own extraction. The layout tool's breakdown of each failing end showed that
the time went into buffers, not logic, on every long net (times in ps,
lengths in um).

============================  =====  =======  =====  =========  ======  ======  ==========
End                           Logic  Buffers  Wire   Best wire  Length  ps/mm   Best ps/mm
============================  =====  =======  =====  =========  ======  ======  ==========
``u_tile7/scan_in[1]``        0.0    336.5    56.4   170.5      463.9   847.0   367.6
``u_tile7/va_gnt[2]``         266.8  440.3    103.1  0.7        432.2   1257.2  367.9
``u_tile7/credit_two_in[1]``  0.0    401.6    81.3   157.3      431.8   1118.3  364.8
============================  =====  =======  =====  =========  ======  ======  ==========

Repair had built the nets from chains of BUFx2 to BUFx5 cells, some less
than 1 um apart, at about 1.1 ps/um against the 0.37 ps/um that the best
repeaters on M6 and M7 reach. The classes were the credit levels between
tiles (-82 ps), the VA grants (-87 ps), the scan inputs of the east tiles
(-126 ps, the mirror of the scan outputs fixed in run ``router_13``) and the
switch allocator's occupancy counters (-65 ps at the tree, where the late
second grant passed an adder).

Run ``router_15``
-----------------

Three changes went in together. The occupancy counter now takes one of
three values formed from its flops (one up, the same, one down), so the
grants only select. Each tile chain also starts on a register beside its
``scan_in`` port in the west strip. The layout tool's own settings price
speed far above area at the top and let buffering choose from every buffer.
A trial of those settings on the run's netlist reached +20 ps after
routing, but the run itself ended at -37.8 ps, again on the credit levels,
still at 1.05 ps/um. The settings alone did not change how the long nets
were buffered.

Run ``router_16``
-----------------

The placement stage now plans the buffers of every net anew, at most 80 um
apart (``repair_design -pre_placement -max_wire_length 80``), before setup
repair. The long nets came out at 0.70 to 0.90 ps/um, and every class met.

==========================  ============  ============  ============
Figure                      router_14     router_15     router_16
==========================  ============  ============  ============
setup after the tree        -88.8 ps      +38.4 ps      +44.5 ps
setup after routing, SS     -126.4 ps     -37.8 ps      +75.1 ps
hold after routing, FF      +29.9 ps      +32.8 ps      +34.2 ps
worst credit level          -81.8 ps      -37.8 ps      +84.5 ps
worst VA grant              -87.0 ps      -23.2 ps      +88.9 ps
worst scan input            -126.4 ps     -28.8 ps      met
hold after the ECO, FF      not run       not run       +7.4 ps
==========================  ============  ============  ============

Figures are the layout tool's own timing on extracted wires with the tile's
views, except the rows after the tree, which use placement estimates. Two
further trials on the netlist of ``router_15`` gave -76.3 ps (wider late
nets and a higher area price) and +75.1 ps (the planned buffers, taken into
``router_16``); the same script at 4 and at 8 threads gave the same layout.
Sign-off and the flat check of both levels were not run in these runs.
