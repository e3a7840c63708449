Port tile, allocator loop inputs
================================

Run ``port_tile_04`` took the tile from synthesis to GDS and views after the
allocator loop inputs were reworked, and was judged by
``signoff run signoff/port_tile.toml --only slack,electrical,clocks``. Setup
passed at every corner and mode, and hold missed by up to 4.6 ps on the
credit counters.

Failing paths before
--------------------

Sign-off of run ``port_tile_02`` failed setup on 147 endpoints, every one
behind a loop input with its 825 ps input delay::

    fail setup/func/SS: -0.076948 ns, cfg_cmd_ready to u_input.occupancy_q[2][0]$_SDFFE_PP0P_/D

The path ran through five gates after the port buffer. Synthesis had folded
the pop of each FIFO into the enable logic of about 80 registers (read
pointers, occupancy, draining, pending credits), so each late input passed
a shared AO331, a fan-out inverter and two more gates. The capture flops
were SDFHx1 in RVT with 35 to 43 ps of setup. The clock of the capture flop
arrived 30 ps before that of the reference register that the port budgets
count from, since ungated registers sit earlier in the tree than the gated
FIFO and table rows, which set the mean.

Changes
-------

* A pop by a late grant or an accepted configuration command reaches the
  read pointer and occupancy one cycle later, through a ``pop_q`` register
  per VC. Every reader sees the pointer and occupancy with that pop applied,
  through a 2:1 multiplexer behind the flops. The pending credit count has
  the same kind of adjustment. The grant now drives each of these registers
  through one AND-OR gate whose other inputs are ready early.
* The switch and VC request registers get both next values prepared, reset
  included, and the grant selects last.
* The output unit registers ``xb_sel`` and ``xb_vc`` as they come, and
  decodes the column select behind the flops. The excess credit flag is
  formed behind the flops too. The credit outputs are gated by a link level
  register of their own.
* The spine register's clock gate is enabled by the registered request
  instead of the grant. The gate's clock pin lies 110 ps ahead of the
  registers that it clocks, so its enable check failed by 43 ps with two
  gates in the path. The register now also loads a flit whose request is not
  granted, which the output tile never reads, because it reads ``spine_in``
  only in the cycle after a grant.
* The layout moves the cells between the loop ports and their registers to
  SLVT, port buffers and flops included (``flow/port_tile/loop.tcl``),
  after placement and after each setup repair. These are about 290 cells.

Results
-------

===========================  ================  ================
Item                         port_tile_02      port_tile_04
===========================  ================  ================
setup func/SS                -76.9 ps          +1.9 ps
setup func/TT                -10.4 ps          +44.5 ps
setup func/FF                +20.6 ps          +65.3 ps
output setup func/SS         -13.0 ps          +25.9 ps
hold func/SS                 +6.2 ps           -3.2 ps
hold func/TT                 +2.5 ps           -4.6 ps
hold func/FF                 +0.7 ps           -4.1 ps
clocks, electrical           pass              pass
===========================  ================  ================

The hold misses were on ``xb_valid`` to ``u_output.credits_q``: a path of a
NAND3 and an AOI22 after the port buffer, 30 ps at TT, whose capture clock
arrives 22 ps after the reference register's. Hold repair in the flow did
not add delay there, since the longest path into the same flops, from
``xb_vc`` through an inverter and three gates, had only 2 ps of setup to
spare. Run ``port_tile_05`` covers the fix.

The testbench passed every run but ``excess_credits``, which fails in the
same way with the RTL from before these changes and is not a result of them.
Equivalence of the layout with the RTL and the other sign-off checks were
not run.
