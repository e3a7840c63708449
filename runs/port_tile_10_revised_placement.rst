Tile, first placement of the throughput revision
================================================

The revised tile (two crossbar columns, four VC-allocation slots with their
ready rank, the output queue and the exact excess-credit count) was placed
from a netlist that synthesis wrote from the RTL then in progress, with the revision's tile constraints, which add ``va_ready`` to
the registered outputs and take every bit of the wider loop inputs. The
stages ran from floorplan through placement (floorplan, scan, pdn,
global_place, stitch, place) with the new pin plan, and stopped there.

Synthesis gave 18,025 cells, 7,023 of them registers, and 3,006.8 um2, up
from 13,836 cells and 2,398.6 um2. The floorplan script sized the tile from
that area and the 512.0 um2 of the scan swap::

    cells 3006.8 um2, scan swap 512.0 um2, core 109.62 x 71.82 um, die 111.78 x 74.52 um
    pins: 1320 in bands, 12 link control, 130 allocator and credit west of clk,
      183 configuration, event, reset and scan east of it

=================================  =====================  =====================
Figure                             ``port_tile_09``       revised tile
=================================  =====================  =====================
die                                100.44 x 66.96 um      111.78 x 74.52 um
aspect ratio                       1.500                  1.500
utilization after stitch           46.71%                 46.75%
utilization after placement        48.64%                 48.32%
utilization, final layout          51.66%                 not built
allocator and credit pins          99                     130
configuration, event, scan pins    181                    183
scan chains                        1,474 and 1,475        1,755 and 1,756
worst setup after placement, SS    +28.5 ps               +25.2 ps
=================================  =====================  =====================

Utilization is the floorplan check's count of cells and taps over the core.
From stitch to the final layout the last tile grew by 4.95 points, and the
revised tile at the same growth would end at about 51.7%, within the one
point that the check allows around 52%. The floorplan check passed on the stitched layout: outline 3:2 with
the long edge horizontal, every link pin on the outer edge, every spine,
allocator, credit, configuration and event pin and ``clk`` on the inner one,
signals on M2 to M6, and all 7,023 flops on the four chains.

The loop inputs after placement, with placement parasitics and an ideal
clock, setup at SS and hold at FF:

=================  ====  ==========  =========  ===========
Input              Pins  Ends        Setup      Hold
=================  ====  ==========  =========  ===========
``va_gnt``         4     8           +42.9 ps   +11.2 ps
``sa_gnt``         1     28          +36.5 ps   +10.6 ps
``xb_valid``       2     26          +28.0 ps   +12.1 ps
``xb_sel``         6     6           +76.0 ps   +11.5 ps
``xb_vc``          4     28          +25.2 ps   +14.1 ps
``cfg_cmd_ready``  1     17          +41.1 ps   +18.1 ps
=================  ====  ==========  =========  ===========

The worst path of the tile is ``xb_vc[2]`` into a credit counter
(``u_output.credits_q[2][1]``) through an ``AO33x2``, 916.2 ps against
941.3 ps. The request outputs to the top (``va_req``, ``va_port``,
``va_vc``, ``va_ready``, ``sa_*``) have 47.4 ps or more and the credit
outputs 36.7 ps. The loop cells were moved to SLVT twice, 175 and then 73
of about 325.

The revised tile is 11.34 um wider. By the router floorplan's own sums
(tile pitch 113.94 um, die 480.28 um wide after the bump rule) the allocator
pins of tiles 0 and 4 are then about 205 um from the fence centre, 172 um
along the spine and 32 um across, against 189.0 um on the current views
and the 190 um that the router's floorplan allows from the loop budget. The
router's floorplan stage will therefore stop on the revised views as it
stands. That figure was computed from the pin places and not run, since no
revised tile views exist yet.

Not run: clock tree, routing and sign-off of the revised tile, and its
views. The netlist is a snapshot, and the RTL changed after it was written.
