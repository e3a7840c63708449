Router, first whole sign-off
============================

The router was rebuilt from synthesis on the tile views of run
``port_tile_07`` and judged by ``signoff run signoff/router.toml``. This was
the first run with the bump feed points in the configuration and with a row
beside the tiles at every height (see below). The run was stopped during
drc, because run ``router_07`` rewrote the GDS under it, so its drc result
and its record are not used.

Placement check
---------------

An earlier trial of the same configuration ended with::

    error legal: check_placement gave no verdict
    RESULT 1 vector::_M_range_check: __n (which is 406) >= this->size() (which is 275)

The routed top had 300 rows at only 272 heights, because ``cut_rows`` had
removed every row beside the tiles: the west margin left a row of 14.04 um
against a minimum of 14.0. The legalizer indexes rows by height and ran off
its table. The west margin is now 16.2 um, and the check passes (4 of 4).

Misses
------

* ir: ``drop/VDD 1.5377 % (at most 1.4), 10.8 mV at load_slew45338
  (245.808, 75.33)`` and ``drop/VSS 1.5446 %``. The map of
  ``scripts/ir_maps.py`` shows the drop in spots along the spine's south
  edge near its centre, next to the rows of repeaters, while the port strips
  stay low. The tile, whose M5 straps stand every 5.4 um against the top's
  10.8 um, drops 0.25% at a similar current density, so the rails between the
  M5 straps were taken as the cause. Run ``router_07`` puts the top's M5 straps
  every 5.4 um too.
* slack: ``hold/func/FF -0.006102 ns, rx_data[676] to u_tile5/rx_data[36];
  450 of 12235 endpoints``. The ECO stage of run ``router_05`` now runs in
  the chain ahead of finish.
* mutants: 22 of 30 over all modules (bar 26), 17 of 20 in control logic.
  Most survivors sit in the VC allocator's round-robin state.
* goals: ``bench_accepted_ppm 6.1792e+05 (at least 7.8e+05)``.

Everything else that ran passed: placement, structure, equivalence with the
synthesized netlist and with the RTL, crossings, bench, coverage, gate
simulation, power, routing, LVS, clocks, electrical and the constraint
checks.

=====================  =============  ==============
Figure                 Value          Limit
=====================  =============  ==============
setup slack, SS        +12.3 ps       0
hold slack, FF         -6.1 ps        0
IR drop VDD / VSS      1.54 / 1.54%   1.4%
top cells (synthesis)  11,420         45,000 (1.5 x 30,000)
=====================  =============  ==============
