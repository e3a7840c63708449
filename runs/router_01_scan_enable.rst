Router, scan enable in func mode
================================

The first routed top (trial database on the tile views of 98.82 x 65.88 um)
was timed flat at SS in func mode, with both netlists and each level's
extracted parasitics. Its worst paths all started at ``scan_en``::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_tile7/u_input.g_vc[2].g_entry[5].data_q[12]$_DFF_P_
            -175.82   slack (VIOLATED)

``scan_en`` was left free in func mode, so its 450 ps input delay ran through
eight buffers of its tree into the SE pin of every scan flop and clock gate of
both levels. The same paths set the worst slack of every layout stage
(``scan_en`` to ``u_tile7/scan_en``, -226 ps after the clock tree), and setup
repair took the whole clock as out of reach and stopped early.

Fix
---

The router constraints now hold ``scan_en`` at 0 in func mode and at 1 in
shift mode by case analysis, each with its reason. A port under case analysis
is not buffered by repair unless asked, so the chain stage now asks repair
to buffer such ports too, and ``scan_en`` keeps its tree. The scan flops
keep their setup and hold checks at SI with ``scan_en`` at 0 (flat timing in
func mode still reports paths that end at SI pins), so the flow still
repairs hold along the chains.

``signoff run signoff/router.toml --early build/synth/router/synth.v`` passed
lock, exceptions, constrained and sdc (SIGNOFF PARTIAL, as an early run
ends).

============================================  ============  ============
Flat timing, trial database, SS               Before        After
============================================  ============  ============
Worst setup slack, func                       -175.8 ps     -41.1 ps
Worst path                                    ``scan_en``   ``scan_out[28]``
Allocator loop (``va_gnt``), func             -40.5 ps      -40.5 ps
============================================  ============  ============

Both columns are the same layout, timed with the old and the new
constraints. The paths that are left are the allocator loop and the long
nets between the tiles and the spine (run ``router_02``).
