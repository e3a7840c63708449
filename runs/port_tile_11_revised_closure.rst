Tile, closure of the throughput revision
========================================

Run ``port_tile_11`` took the revised tile from synthesis to the finished
layout and was judged by
``signoff run signoff/port_tile.toml --only slack,electrical,clocks``. Setup
and hold pass at every corner and mode, with no routing violations. The
margins on the allocator loop inputs are 1 to 4 ps, short of the 5 ps that
was aimed at.

Failing paths before
--------------------

The first routed revision (run ``port_tile_10`` continued to the finished
layout) missed setup and hold on the loop inputs only::

    fail setup/func/SS: -0.006316 ns, xb_vc[1] to u_output.credits_q[1][1]$_SDFF_PP1_/D; 14 of 16314 endpoints miss
    fail hold/func/SS: -0.01004 ns, sa_gnt to u_input.request_vc[1]$_SDFF_PP0_/D; 9 of 16314 endpoints miss
    fail hold/func/FF: -0.008305 ns, va_gnt[1] to u_input.va_request_q[1]$_SDFF_PP0_/D; 24 of 16314 endpoints miss

Cause
-----

A loop input has 825 ps of input delay and 0 ps of hold, both counted from
the reference register's clock. Sign-off takes the reference register's
late arrival against the capture register's early one for setup, and the
other way round for hold. Each arrival spreads by about 9% of the tree's
latency between early and late, half from the 5% derates and half from the
range of the clock pins' capacitance in the libraries. With about 195 ps of
latency the two clocks cost about 34 ps at SS on each check, so that a path
from a loop input must take between about 50 ps (hold at SS) and 87 ps
(setup at SS) and, at FF, at least about 32 ps. The capture registers sat
within 10 ps of the mean, so the position in the tree was not the cause.
Bigger tree buffers, other skew bounds, cloned and larger clock gates kept
the latency between 190 and 220 ps.

Within that window each end must hold both its longest and its shortest
path. Synthesis built the late selects with the grant through two to four
gates and an inverter on one branch, and the spread between the two was 25
to 40 ps at SS on the credit counters, the VA request registers and the
switch request registers. The built-in hold repair then put whole RVT
buffers on each input branch, also within setup repair, and the setup slack
of the long branch went with them. Added delay pays about 1.7 ps of setup
for each picosecond of hold at SS (the buffer's own early and late spread),
and an RVT cell about 2.5 times its fast-corner delay at SS, so the repair
could not reach both sides.

Changes
-------

* The VA request register takes the late grant through one gate: a new
  request, or a waiting one that was not granted. A candidate never has a
  registered request, so the grant has nothing to select for a new one. The
  function is unchanged (the old and new ``input_unit`` were proved
  equivalent, and the proof fails on a copy that drops the flush term).
* Until the tree is built the loop inputs carry 865 ps, so that synthesis and
  placement keep their paths short. The routed layout is timed at 825 ps.
* The tree uses ``BUFx16f`` and ``BUFx24``, which lowered the mean latency by
  about 10 ps.
* The constraints are read behind the tree once its wires are estimated or
  extracted, so the reference register is the one that sign-off picks.
* The flow times SS, TT and FF. TT bound hold on most loop ends.
* Built-in repair leaves the loop input nets and cells alone. The loop paths
  are balanced by their own steps instead: a smaller drive or LVT for a cell
  of a short path, an SLVT buffer in front of the earliest pin that pays for
  it, and a larger drive or SLVT for a cell of a long path. Each step must
  raise the lesser of setup and hold through its pin without making the
  design's worst path worse. This runs after the tree, after global routing
  and on the extracted layout before fill, with the last changes routed
  again.
* The floorplan takes 12% of layout growth over the scan netlist, as the
  first routed revision showed.

Results
-------

========================  ==================  ==================
Item                      before              ``port_tile_11``
========================  ==================  ==================
setup func/SS             -6.3 ps             +1.3 ps
setup func/TT             +41.3 ps            +39.6 ps
setup func/FF             +63.8 ps            +61.6 ps
hold func/SS              -10.0 ps            +3.7 ps
hold func/TT              -9.1 ps             +2.8 ps
hold func/FF              -8.3 ps             +3.1 ps
electrical                pass                pass
clocks                    not run             pass
routing violations        0                   0
die                       119.88 x 79.92 um   118.26 x 78.84 um
utilization, final        50.1%               52.8%
cells besides fill, taps  not counted         26,703
SLVT share                not counted         3.7%
========================  ==================  ==================

The shift mode has the same hold figures and 9 ns more setup. The clock
check gives 196 ps of latency at SS, 21 ps of skew, registers on port paths
within 12 ps of the mean and 42.5 ps of clock slew. Synthesis gave 20,595
cells, 8,103 of them registers. The worst end for setup is the register of
the switch grant itself (``sa_gnt`` to ``sa_granted_q``, +1.3 ps at SS), and
for hold a switch request register (``sa_gnt`` to ``request_port[0]``, +2.8
ps at TT). The same scripts before the last guard on other paths (whether a
change makes the design's worst path worse) gave setup +2.0 ps and hold +3.8
ps, with the electrical checks passing (its clock check did not finish). A
further step that took back hold buffers which had become surplus gave setup
+1.6 ps and hold +1.5 ps and was not kept.

The testbench passes ``workload`` (751,300 ppm), ``latency``, ``routing``,
``config``, ``link_errors`` and ``excess_credits`` on the changed RTL.

Open and not run
----------------

Setup and hold on the loop inputs keep 1 to 4 ps, not 5. With the clock's
spread about 70 ps of each end's window is gone, and the spread between the
longest and shortest path of a late select, about 10 to 15 ps even for one
gate and an inverter, and the cost of added delay leave a few picoseconds
on each side. The layout is sensitive: with a core 2% larger, the same
scripts missed setup by 2.5 ps and hold by 3.2 ps in the flow's own timing,
so any change to the RTL, the floorplan or the tools must be judged by
sign-off again. Equivalence of the layout with the RTL, DRC, LVS, IR drop,
the views and the GDS were not run on this layout, and the router was not
rebuilt on it.
