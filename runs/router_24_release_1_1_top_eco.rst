Router, timing ECO against release 1.1's tile
=============================================

Release 1.1 keeps the top's logic, placement, ports, pins and outline as
release 1.0 routed them, and times the top again against the views of the
tile after its ECO. The stage ``flow/router/tile_eco.tcl`` starts from
release 1.0's final top, which ``make`` rebuilds into
``build/flow/router_1_0``, and ``flow/router/finish.tcl`` fills it again.
The figures are those of sign-off run ``router_24`` and of the project's
own checks in the release 1.1 build.

Cause
-----

The tile's ECO puts the gate ``out_ready`` between ``tx_ready`` and the
output unit, so the top's paths into the tiles' ``tx_ready`` pins grew by
about 45 ps. On release 1.0's top they read -4.7 ps at SS in the stage's
session. The hold margins that release 1.0 left were thin: +2.7 ps at
sign-off, and +0.8 ps in flat timing at FF on ``scan_in[21]`` into its
chain-start register.

Fix
---

The stage first checks that the new tile's abstract has release 1.0's
outline and all 1,656 pin shapes. It swaps the hold buffer in front of each
tile's ``tx_ready`` from ``HB2xp67`` RVT to LVT, the same cell and width,
where setup at SS falls under 10 ps, as far as hold at FF allows (8 cells).
It then puts an ``HB1xp67`` in front of every end at FF whose hold falls
under 12 ps on the top's own registers or under 6 ps on a tile pin (35
cells), since sign-off read the top's registers up to 3.9 ps worse and the
tile pins 1.0 to 1.6 ps better than the session on release 1.0 (run
``router_20``), and flat timing read the scan inputs 2 ps worse again. New
cells are legalised with every start cell locked, and the stage stops if a
new cell lands more than 10 um from its loads. Only the touched nets are
routed again, and the stage fails on a setup or hold miss or a DRC
violation.

=====================================  ===============  ===============
Figure                                 ``router_20``    ``router_24``
=====================================  ===============  ===============
setup at SS, sign-off                  +44.3 ps         +12.3 ps
hold at FF, sign-off                   +2.7 ps          +9.5 ps
flat setup at SS                       +54.0 ps         +46.0 ps
flat hold at FF                        +0.8 ps          +5.1 ps
cells added, resized, moved, removed   (none)           35, 8, 0, 0
nets rerouted                          (none)           73
clock insertion at SS, flat            520.6 ps         520.6 ps
clock skew at SS, flat                 54.2 ps          54.3 ps
SLVT share of the top                  10.23%           10.22%
IR drop at 1.25 times, VDD / VSS       2.055% / 2.085%  2.054% / 2.084%
=====================================  ===============  ===============

The worst flat hold path at FF lies inside a tile now, so the top cannot
raise it further. The top's own setup is set by ``tx_ready`` into the
tiles.

Checks
------

Sign-off passes every check but the throughput goal, which stays open on
the pending list at 741,856 ppm (``SIGNOFF OPEN``). The frozen check keeps
logic, placement, ports, pins, pin order, outline and clock tree of release
1.0's routed top. The netlist is left out, since the stage adds hold
buffers. The stage routed 86 touched nets again, and sign-off counts 73
nets whose wires differ from release 1.0's. The project's own
checks pass: flat timing in both modes at SS and FF, the clock at three
corners, the SLVT share, both floorplans, the IR drop of both rails, scan
shift through all 36 chains and the four-state reset.
