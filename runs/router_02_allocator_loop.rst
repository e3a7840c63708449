Router, allocator loop and long nets
====================================

With ``scan_en`` held at 0 (run ``router_01``), the trial database missed
flat timing at SS by 41 ps. The allocator loop and the other nets between the
tiles and the spine were the worst paths::

    Startpoint: u_tile4/u_input.va_req_q$_SDFF_PP0_
    Endpoint: u_tile3/u_input.va_source_q[0]$_SDFFE_PP0P_
             -40.50   slack (VIOLATED)

The layout tool's report of the failing paths on the extracted top (tile
views) split the time of these paths as below. The repeaters of the long nets took two to three times
the delay per mm of the best wire, because they were sized and spaced for the
average signal wire of the lower layers.

================================  =======  =======  ======  =========  ======
End (start)                       Logic    Buffers  Wire    Best wire  ps/mm
================================  =======  =======  ======  =========  ======
``u_tile3/va_gnt`` (tile 4)       324      295      84      134        985
``u_tile3/credit_two_in`` (4)     0        329      46      135        1,012
``u_tile3/scan_in`` (port)        0        267      32      148        745
``u_tile7/sa_gnt`` (tile 7)       197      393      59      0          1,176
================================  =======  =======  ======  =========  ======

The VC allocator gathered the grants of all 32 output VCs into each tile's
``va_gnt``. Synthesized alone at SS with ideal wires, its worst path from a
request to a grant took 237 ps over 10 levels, with the last five gates an
OR tree of slow AND4, AND5 and OR5 cells.

Fix
---

* VC allocator. Each tile asks for one output VC, so a tile's grant is now
  formed by comparing its request with each other tile's (5 bits) and looking
  up, by its own request, whether that output VC is free and which tiles win
  over it at the pointer. These lookups come from registers only. The state
  update and the response grant are unchanged. The new module was proved
  equal to the old one (outputs and next state) by Yosys equivalence, which
  failed on a copy with the response term removed, and matched the old one
  over 200,000 random cycles in Verilator. Alone, its worst path is 198 ps
  (from 237) for about 1,460 more cells. The same change to the switch
  allocator made it slower (sa_gnt 9 ps worse), since its thermometer form is
  already one AND-OR a grant, and it was not kept.
* Long nets. The nets on the tiles' ``va_*``, ``sa_*``, ``xb_*``,
  ``credit_*`` and scan pins (about 830) are kept on M6 and M7 from global
  placement on, so that repair buffers them for those layers, and routing
  ends with a setup repair on the extracted wires.
* Die width. The latest tile (100.44 x 66.96 um) gave a die of 428.76 um,
  which put the VSS strap of the bump column at x = 425 um outside the core,
  and the power grid stage stopped. The floorplan now widens the die until
  the last bump column's strap pair fits (430.27 um).

Results
-------

Flat timing of both netlists with each level's extracted parasitics, tile
from its sign-off layout, flow repaired at SS only. The first layout with
these changes repaired hold with ``scan_en`` free. That proved needless,
since the scan flops keep their checks at SI, and the last column (run
``router_04``) is the layout of the scripts as they now stand. Before is the
trial layout with ``scan_en`` held at 0, but for the flow's own slack, which
its flow reported with ``scan_en`` free.

============================================  ==========  ==========  ==========
Item                                          Before      First       Final
============================================  ==========  ==========  ==========
Worst setup, func, SS                         -41.1 ps    +60.9 ps    +58.9 ps
Worst path                                    scan_out    in a tile   in a tile
Through ``va_gnt``                            -40.5 ps    +88.3 ps    +89.4 ps
Through ``sa_gnt``                            -8.2 ps     +67.7 ps    +63.6 ps
Through ``xb_*``                              +6.5 ps     +70.9 ps    +73.4 ps
Through ``credit_one_in``, ``credit_two_in``  -24.9 ps    +70.3 ps    +68.8 ps
To ``scan_out``                               -41.1 ps    +62.7 ps    +58.9 ps
Worst hold, func, SS                          +16.4 ps    +16.4 ps    +16.4 ps
Worst hold, func, FF                          -5.5 ps     -6.4 ps     -6.6 ps
Shift mode, SS: setup                         n/a         +9,061 ps   +9,059 ps
Flow's own slack at finish (tile views)       -153.4 ps   +60.8 ps    +59.2 ps
Tile clock pins                               2.7 ps      3.3 ps      3.3 ps
Routing violations                            0           0           0
Top SLVT share                                4.2 %       4.7 %       4.7 %
============================================  ==========  ==========  ==========

On the worst ``sa_gnt`` path of the first layout the tile takes 126 ps from its register clock to
its pin, the top 533 ps from pin to pin, and the receiving tile 164 ps to the
register input.

Not checked
-----------

The flat check's fast corner stops on this machine, because the kit has two
releases of some fast libraries (16 files found, 15 expected). The FF figures
above come from a copy of the check's input folder with the first release of
each. Hold at FF misses on the link inputs into the tiles in all three layouts
(run ``router_03``). The bench passed all runs but ``excess_credits``, which
fails in the same way with the old VC allocator.
