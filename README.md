# Essexite-RTR

Essexite-RTR is the eight-port fabric router of a training accelerator's I/O die: an input-queued virtual-channel router for 128-bit credit-based flit links, with one host port and seven fabric ports. It is built in ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C, as eight identical hardened port tiles (`port_tile`) under one top (`router`).

![Routed router: eight tiles in two rows around the spine](doc/images/router.png)

The specification is in `doc/`: `interface.rst` (what you see at the pins), `plan.rst` (pipeline, floorplan, clocking, budgets, models), `grid.rst` (power grid), `integration.rst` and `design_review.rst`. The run records are in `runs/`.

## Targets and results

Figures come from the runs named in the last column, from layouts built at commit `110ea4c`; later commits change documents, run records, committed pictures and one comment in the router's power grid script. A run name such as `router_11` has a row in `runs/runs.csv` and, where it decided something, a record in `runs/`. `make bench` and the model targets rebuild their figures from the sources.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock period, SS 0.63 V 100 C | 1.000 ns | tile +8.6 ps setup, +0.6 ps hold; top (tile by its views) setup +24.6 ps, hold +4.7 ps; flat, both levels: hold met (+2.2 ps at FF), setup **misses by 15.0 ps** on four scan outputs in func mode | `port_tile_09`, `router_12`, `router_11` |
| Setup and hold uncertainty | 30 ps and 8 ps | applied at both levels and in the flat check | as above |
| Port input and output delay | 450 ps | met by sign-off in func and shift; flat miss as above | `router_12` |
| Switch allocation, tile request to grant in the tile | one cycle | met: tile inputs at 825 ps with +8.6 ps, top loop paths met flat | `port_tile_09`, `router_11` |
| Head latency, uncontended | 7 cycles at most | 7 cycles (`bench_max_head_latency_cycles`) | `router_12` |
| Clock insertion delay, both levels | 600 ps at most | 494.8 ps at SS, 370.3 at TT, 300.0 at FF | `make check-clock` on `router_12` |
| Clock skew, both levels | 100 ps at most | 63.8 ps at SS; tile clock pins within 8.5 ps | `make check-clock` on `router_12` |
| Tile outline and utilization | 3:2 at 52% | 100.44 x 66.96 um, 51.7% | `port_tile_09` |
| Tile signal layers | M1 to M6 | met (sign-off routing, top layer M6) | `port_tile_09` |
| Top channels | plain, 12 um at most | 2.23 um | `make check-floorplan` |
| Top layers | signals to M7, M8 and M9 power only | met (sign-off routing, top layer M7, supply M9) | `router_12` |
| SLVT share at each level | 32% of cells at most | tile 3.04%, top 2.95% | `make check-slvt` |
| Static IR drop per rail at 1.25 times peak | 3% (tile share 1.0%, top 1.4% at the workload's power) | at the workload: tile 0.34%, top 1.14%; both levels added at 1.25 times: VDD 1.83%, VSS 1.78% | `port_tile_09`, `router_12`, `make check-ir` |
| Throughput, link-rate workload | 780,000 ppm (0.78 flits per port per cycle) | **617,918 ppm** | `router_12` (`+test=workload`) |
| Cells, planned | 22,500 a tile, 15,000 for the top's own logic | tile 13,836 after synthesis (18,228 placed), top 11,442 after synthesis; 122,076 placed over both levels | `port_tile_09`, `router_12` |
| Coverage | 90% of lines and branches | router 99.3% and 98.7%; tile 99.4% and 98.8% | `router_12` |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | `router_12` |

## Status

Sign-off is the installed command `signoff`, which the project needs on the machine. Only a run that ends in `SIGNOFF PASS` at every level, with the project's own checks passing, counts as signed off.

The design is **not signed off**. The tile passes sign-off (`SIGNOFF PASS`, `port_tile_09`). The router ends `SIGNOFF OPEN` (`router_12`): every check passes except the throughput goal, which stands in `signoff/pending`. The project's own flat timing check fails by 15.0 ps. `signoff/pending` lists every open item with its figure:

- Throughput is 617,918 ppm against 780,000. The cycle model (`make model-cycle`) reaches at most 647,079 ppm with any of three allocation designs that fit the one-cycle loop, and 680,139 with maximal matching, because four FIFOs per input block at their heads while output VCs are fixed by the hop rule. Closing it needs more queues or VCs per input, a change of the architecture. The RTL uses the plain input-first pick: the speculative design gains 1.8% in the model, but puts a second priority class and a cancel gate on a loop that closes by a few picoseconds.
- Flat setup in func mode misses by 15.0 ps on `scan_out[28]` to `scan_out[31]`.
- The excess-credit count is exact only up to 21 cycles of excess credits on every VC (`make bench`, run `test=excess_credits`, a listed miss).
- Two weaknesses found by the protocol models (`make model`) are not built: a flush frees an open output VC without sending a tail, and a tile's VC-allocation request moves between its waiting VCs.
- The locked `cells` limits are twice the specification's planned sizes.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs sign-off on each, the project's own checks and the hand-off (`make handoff`). It was not run end to end from a clean checkout in this form; the figures above come from the stage-by-stage runs named in the table.

The RTL is frozen at commit `41fe2ff`, the last change to `rtl/`. The outlines are the tile at 100.44 x 66.96 um (6,725 um2) and the router at 430.27 x 209.52 um (90,151 um2). Later RTL changes need a reason from a report, a review or a failing test.

## Tools and tests

The tools that run synthesis, place and route, simulation and equivalence, with their versions and the step each runs, are described in `tools/README.rst`. Open tools draw the pictures and merge the GDS.

CI calls `bash .ci/run`: the function checks of both levels (bench, coverage and mutants at the router), the tile's flow through global placement with its constraint, supply and equivalence gates, the floorplan and chain check with its bad cases, and early sign-off of both levels.

Other targets: `make bench`, `make model`, `make model-cycle`, `make model-fabric`, `make router-checks`, `make handoff`, `make pictures`, `make signoff`.
