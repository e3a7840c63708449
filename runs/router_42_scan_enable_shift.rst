Top, scan_en timed in shift mode
================================

Through release 1.5 both constraints files held ``scan_en`` by case
analysis in both modes, 1 in shift and 0 in func, so no timing run saw a
path from the ``scan_en`` pin into the scan muxes and clock gates of the top
or into the tiles, and its 450 ps input delay was never checked. This
record times it in shift mode on a rebuild of release 1.5 and sizes the top
stage that closes what that shows.

What was run
------------

* ``make release_1_5`` at commit ``13e2685`` into an empty build folder
  (9 minutes), then ``signoff run --only parasitics`` on both levels.
* ``constraints/router.sdc`` without the case analysis in shift mode, and
  ``scripts/tile_windows.tcl`` and a flat hold report at SS and FF in shift
  mode on those netlists and parasitics.
* The new top stage ``flow/release_1_6/router/scan_hold.tcl`` on that
  build's resized top, and the release 1.6 flow on release 1.5's RTL (the
  tile came out byte for byte as release 1.5's), then ``signoff run --only
  slack`` on both levels.

What shift mode shows
---------------------

Setup is far from binding at the shift clock: the worst top endpoint has
8,286 ps at SS. Hold is not. Flat at FF 33 endpoints miss, all of them
loads of ``scan_en`` at the top: the 32 chain end registers ``scan_end_0``
to ``scan_end_31`` and the tile reset register ``tile_rst_n``, which stand
beside the ``scan_en`` pin in the west strip.

::

    scan_end_0/SE   -64.9 ps at FF   -95.5 ps at SS
    scan_end_5/SE   -44.6 ps         -54.9 ps
    tile_rst_n/SE   -26.7 ps         -22.2 ps
    scan_end_31/SE  -11.5 ps          -2.2 ps

    0.0    0.0   clock clk (rise edge)
         266.5   clock network delay (propagated)
           0.0   input external delay
           5.2   scan_en (in)
           0.9   scan_end_0/SE, arrival 272.6
         324.5   clock network delay at scan_end_0, + 8.0 uncertainty
           5.1   library hold time, required 337.6

The input delay counts from the mean clock arrival (266.5 ps at FF), and
these registers are clocked about 58 ps after it, so ``scan_en`` reaches
them inside their hold window. Every other load of ``scan_en`` lies behind
its buffer tree and has time to spare.

At the tiles the top's tree, which was built for slew while the timer saw
``scan_en`` as a constant, brings ``scan_en`` to the tile pins late:

=========  =================  ===============
Tile       Latest at SS, ps   Earliest at FF
=========  =================  ===============
u_tile0    1,253              264
u_tile3    2,374              1,153
u_tile7    2,444              1,206
=========  =================  ===============

That is far past the tile's budget of 490 ps, which only the tile's own
layout timed (at the core clock), but well inside the shift period.

Fix
---

* Both constraints files leave ``scan_en`` free in shift mode and hold it
  at 0 in func mode. The tile's shift-mode ``-max`` for ``scan_en`` is half
  the shift period, 5,000 ps.
* A top stage between resize and routing (``scan_hold``) reads shift mode
  at SS and FF and puts delay cells ahead of the loads of ``scan_en`` that
  have less than 20 ps of hold, a round at a time. On this build it added
  six ``HB4xp67`` in two rounds: +123.9 ps at SS and +31.4 ps at FF by the
  placement estimate. Run ``router_44`` found that a lone delay cell driving
  15 loads gives them 398 ps of slew, and the stage now puts a ``BUFx4f``
  behind each delay cell.

Figures on the release 1.6 flow with release 1.5's RTL (sign-off ``--only
slack``):

====================================  ==============  ===============
Figure                                Tile            Top
====================================  ==============  ===============
setup, func, SS                       +12.1 ps        +47.1 ps
hold, func, FF                        +5.7 ps         +9.8 ps
setup, shift, SS                      +4,598 ps       +7,622 ps
worst shift path                      ``scan_en`` to  ``scan_en`` to
                                      a table row     ``u_tile7``
hold, shift, FF                       +5.7 ps         +9.8 ps
====================================  ==============  ===============

The top's hold at FF is the same chain start, ``scan_in[32]`` into
``tile_rst_n``, in both modes. Not run here: the rest of sign-off and the
flat and clock checks. ``scan_en`` is not timed at the core clock, since
func mode holds it at 0.
