Tile, chains stitched by clock leaf
===================================

Release 1.6's tile of commit ``ddde529`` (run ``port_tile_44``) filled
53.32% of its core on the final layout, over the floorplan check's 52%
within one point, and ``make check-floorplan`` failed on it alone. This
record gives the cause, the four tile runs that followed and the two top
runs that each needed a mend before the top's budgets held again. Every
tile run rebuilt the tile from the clock tree stage on the placed tile of
``port_tile_44`` and read sign-off's ``parasitics``, ``slack``,
``electrical`` and ``power`` groups. The cell areas below are the
floorplan check's, from the final DEF, with the taps and without fill.

Cause
-----

Against release 1.6's first tile (``port_tile_40``, 52.43%), the final
tile of ``port_tile_44`` carried 78 um2 more, of which 43 um2 were clock
buffers (1,172 in 8 levels against 884 in 6) and 27 um2 hold cells, and
the bounded wait's 11 registers and logic the rest.

============================  ==================  ==================
Cells, um2                    ``port_tile_40``    ``port_tile_44``
============================  ==================  ==================
registers and clock gates     2,998.2             3,002.2
logic                         1,096.9             1,101.4
clock buffers                 143.0 (884)         185.8 (1,172)
repair buffers                260.6               260.6
hold and delay cells          91.5                118.2
taps and other                45.8                45.6
total, utilization            4,636.0, 52.43%     4,713.9, 53.32%
============================  ==================  ==================

Of the 1,932 hold and delay cells of ``port_tile_44``, 1,758 sit on scan
chain links (``QN`` to ``SI``). The chains were stitched once, after the
first global placement, along the rows, so most links join flops on two
clock leaves and carry the skew and derates between them. Behind the tree
of ``port_tile_44`` 6,719 of the 8,124 links joined two leaves, and 604 of
those were under 5 ps of hold at FF in the tree stage's estimate. A probe
of the same tree, not kept, found none of the links within a leaf under
5 ps. The tree stage pads each such
pin to 5 ps, the links stage pads the chain links to 7.5 ps at FF for the
flat hold floor, and the route stage's repair adds cells at links that
meet hold narrowly.

The tree itself came out deeper on this placement because the builder
met its leaf slew aim of 36 ps by cutting each FIFO entry's band of 132
registers, which spans the tile, into smaller clusters, and that took a
mid level on 130 gated branches. On ``port_tile_40`` the largest slew at a
register was 44 ps.

Runs
----

The two trials ran with release 1.4's route stage, and the committed
scripts give their final DEFs byte for byte with::

    make port_tile_1_6-finish TILE_CTS_SCRIPT=flow/release_1_6/port_tile/trials/NAME.tcl \
      TILE_ROUTE_SCRIPT=flow/release_1_4/port_tile/route.tcl

``port_tile_46`` (trial ``trials/wide_leaves.tcl``) lets leaf clusters
span 80 um and keeps the first stitch. The tree came out at 917 buffers in
7 levels (145.5 um2, slew 43.9 ps at the registers) and the tile at
52.90%, but the tile's clock power rose from 1.030 to 1.209 mW, so the
router would have taken about 55.7 mW of its 56.0 mW, and the chain links
still took 1,714 cells.

``port_tile_47`` (trial ``trials/wide_leaves_by_leaf.tcl``) adds the stitch
by leaf to that tree: 52.05%, but 5.045 mW, which puts eight tiles and the
top over 56.0 mW by estimate.

``port_tile_48`` keeps the tree stage's tree and stitches the chains again
behind it, leaf by leaf (``flow/release_1_6/port_tile/chains.tcl``): the
flops are grouped by leaf, the groups are cut into four columns of equal
count by their centres and walked in bands of four rows, and each leaf is
walked nearest first from the last flop and shortened by reversing
stretches of the walk. Each chain keeps its ports and 2,032 flops. From
the stage's log::

    chains: first stitch: 8124 links, 6719 join two leaves, 604 of those under 5.0 ps of hold; 10101 um of links
    chains: stitched by leaf: 8124 links, 866 join two leaves, 14 of those under 5.0 ps of hold; 27524 um of links

The tile came out at 52.41% with 287 cells on chain links, and the tile's
routed wire grew from 162.2 to 176.3 mm with no routing violation. The top
on this tile (``router_58``) stopped in its budget stage: the top's setup
fell to 38.0 ps at SS at ``tx_ready[4]``, under the stage's floor of 40 ps.
The tile's route stage had put a 26 ps buffer (``hold6396``, ``BUFx2``) on
``tx_ready`` ahead of its port buffer, so every path from ``tx_ready``
was later and the tile's setup time at the pin grew by about 15 ps, while
the top pads ``tx_ready`` at its pin for hold. The stage had also started
from 78 pins short of their guards, against 21 on ``router_57``.

``port_tile_49`` keeps that repair off ``tx_ready``'s net and its port
buffer's output (``flow/release_1_6/port_tile/route.tcl``); the links stage
pads ``tx_ready``'s short paths at their registers as before (three cells).
The tile's slack from ``tx_ready`` to the input gate went from 71.2 to
96.1 ps at SS. The top on it (``router_59``) started its budget stage from
52.7 ps of setup and 15 pins short, and ended with none short, but ``make
check-tile-budgets`` read ``u_tile1/va_gnt[3]`` 2.6 ps short of its hold
budget and guard, where the stage's session had it 12.5 ps past them.
Sign-off read the earliest arrivals at the loop inputs 7 to 15.1 ps
earlier than the stage's extraction, against the 10.5 ps that had set the
stage's hold aim of 11 ps there. With an aim of 17 ps at the loop inputs
(``router_60``) the budget check passes every tile pin.

==============================  =================  =================  =================  =================  =================
Figure                          ``port_tile_44``   ``port_tile_46``   ``port_tile_47``   ``port_tile_48``   ``port_tile_49``
==============================  =================  =================  =================  =================  =================
clock buffers                   1,172              917                917                1,172              1,172
cells on chain links            1,758              1,714              262                287                286
utilization                     **53.32%**         52.90%             52.05%             52.41%             52.42%
routed wire                     162.2 mm           161.3 mm           180.9 mm           176.3 mm           176.3 mm
tile setup / hold, sign-off     +8.3 / +6.0 ps     +7.9 / +6.2 ps     +11.6 / +8.7 ps    +10.0 / +6.9 ps    +10.2 / +6.9 ps
tile power at the workload      4.795 mW           4.970 mW           5.045 mW           4.837 mW           4.839 mW
top                             ``router_57``      not run            not run            ``router_58``,     ``router_60``
                                                                                         stopped
==============================  =================  =================  =================  =================  =================

On ``router_60``: top setup +42.0 ps and hold +13.5 ps on the tile's
views, flat setup +49.3 ps at SS and hold +6.9 ps at FF, the tile budgets
cover every pin in both modes, and the tile's floors hold under each of the
200 registers nearest the mean (+8.42 and +6.85 ps). The top's own power
is 16.04 mW, so the router takes about 54.75 mW with eight tiles of
4.839 mW.

The release build of that commit (``b7f7694``, runs ``port_tile_50`` and
``router_61``) reproduced both final DEFs byte for byte. The tile passes
sign-off, the router ends ``SIGNOFF OPEN`` on the throughput goal alone at
54.75 mW, and every own check passes, ``make check-floorplan`` with the
tile at 52.42% (*Essexite-RTR release 1.6*). The top's SLVT share rose
from 3.75% to 8.65%, within the limit of 32%; its cells were not read one
by one.

Not run or not kept
-------------------

The two trials with the wider leaves were not carried to a top, since
their tile power alone rules them out. No tile with the outline set again
was built: the outline's goal is 9,400 um2 at most against 9,324 um2 now,
which would have brought the same cells to about 52.9%, and the router's
die goal of 117,500 um2 leaves no room for eight larger tiles. The stitch
by leaf lengthens the chains' wires, so the links' switching power is
in the tile's 4.839 mW, and the chain order changes the order in which a
scan load shifts, which ``make check-scan`` reads from the netlist.
