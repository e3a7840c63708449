# Essexite-RTR

Essexite-RTR is the eight-port fabric router of a training accelerator's I/O die. It is an input-queued virtual-channel router for 128-bit credit-based flit links, with one host port and seven fabric ports. It is built in ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C, as eight identical hardened port tiles (`port_tile`) under one top (`router`).

![Routed router of release 1.5 (run router_41): eight tiles in two rows around the spine](doc/images/router.png)

## Release 1.5

The figures below are those of release 1.5, commit `eeb4149`, from one `make signoff SIGNOFF_FLAGS=--record` on a clean clone into an empty build folder (sign-off runs `port_tile_37` and `router_41`). Release 1.5 keeps release 1.4's RTL, function, abstract and power grid. It sets the tile's port budgets from the arrivals that the top delivers at each tile pin, pads the tile's chain links to the flat hold floor, and trims the top's gated clock branches. *Essexite-RTR release 1.0* to *1.5* in `doc/` give each release's commit, runs and figures, and `runs/` holds the run table and records.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock period, tile | 1.000 ns at SS 0.63 V 100 C; floors +5.0 ps setup at SS, +2.8 ps hold at FF | setup +12.1 ps, hold +5.7 ps; floors held under each of the 200 registers nearest the mean (+10.50 and +5.73 ps at the worst) | `port_tile_37`, `make check-tile-references` |
| Clock period, top on the tile's views | floors +10.0 ps and +8.0 ps | setup +37.0 ps, hold +10.6 ps | `router_41` |
| Clock period, flat | floors +40 ps setup at SS, +5.0 ps hold at FF | setup +43.5 ps, hold +5.8 ps | `make check-flat-timing` |
| Tile budgets against the top's windows | every pin covered with guards of 10 and 5 ps | **11 of 1,598 port bits not covered** | `make check-tile-budgets` |
| Port delays, allocator loop | 450 ps at the router's pins; one-cycle switch allocation | met in both modes | `router_41` |
| Head latency, uncontended | 7 cycles at most | 7 cycles | `router_41` |
| Clock insertion and skew | 600 ps and 100 ps; release 1.5: skew 85 ps at SS, insertion no more than 580.1 ps | 530.7 ps and 55.5 ps at SS | `make check-clock` |
| Tile outline and utilization | 3:2 at 52%, 9,400 um2 at most | 118.26 x 78.84 um, 52.33% | `port_tile_37` |
| Signal layers | tile M1 to M6, top to M7 | met | `port_tile_37`, `router_41` |
| SLVT share | 32% of cells at most | tile 3.19%, top 4.03% | `make check-slvt` |
| Static IR drop at 1.25 times peak | 3% per rail | VDD 1.911%, VSS 1.772% | `make check-ir` |
| Throughput, link-rate workload | 780,000 ppm | **737,386 ppm**, open, the mean over seeds 1 to 10 (lowest 732,812 on seed 9, highest 741,856 on seed 1, which sign-off runs) | `make bench-seeds` at `e21ac39`, seed 1 in `router_41` |
| Power at the link-rate workload | 56.0 mW at most | 54.23 mW (tile 4.796 mW) | `router_41`, `port_tile_37` |
| Function against release 1.3 | FIGURE lines and port traces equal | equal on all 24 bench runs | `make trace-compare` |
| Releases 1.3 and 1.4 rebuilt | byte for byte | 26 and 15 files equal to their sums | `make check-release-1-3`, `check-release-1-4` |
| Cells | about 22,500 a tile, 15,000 for the top's own logic | 20,930 and 12,804 after synthesis | `port_tile_37`, `router_41` |
| Coverage and mutants | 90% of lines and branches; 26 of 30, 14 of 20 | tile 100%, router 99.7% and 99.6%; tile 29 of 30 and 19 of 20, router 27 of 30 and 19 of 20 | `port_tile_37`, `router_41` |

Each make target in the last column ran on the layouts of run `router_41` in the release build, except `make trace-compare`, which runs the RTL (CI at `eeb4149`: 14 steps passed in a fresh clone with an empty HOME and an empty build folder), and `make bench-seeds`, which ran at `e21ac39` on the RTL and testbench of `eeb4149`.

## Status

Sign-off is the installed command `signoff`. Only a run that ends in `SIGNOFF PASS` at every level, with the project's own checks passing, counts as signed off.

The design is **not signed off**. The tile passes (`SIGNOFF PASS`, run `port_tile_37`). The router ends `SIGNOFF OPEN` (run `router_41`), open only on throughput, 737,386 ppm against 780,000 after four attempts, the mean over seeds 1 to 10 of the link-rate workload (`signoff/pending`, *Essexite-RTR plan*, section Fourth attempt: a shorter credit loop), and passes every other check.

Closed in release 1.5: the flat hold floor that release 1.4 missed (+5.8 ps against 5.0), the skew margin (55.5 ps against the target of 85), the tile's floors under each of the 200 registers that sign-off may take as the budgets' reference (release 1.4's tile held them under 88 and 71), release 1.4's own rebuild byte for byte, and the hand-off views.

Open: the release build's `make signoff` ended with `FAIL router-checks` on one own check. `make check-tile-budgets` finds 11 of the tile's 1,598 port bits outside the refined budgets on the final layouts, two of them by about 52 and 56 ps (`rx_ready` of tile 0 and `scan_out[2]` of tile 2). The top, laid out against the new tile's views, spends at those pins what the budgets leave to the tile, and its stages do not yet close such a pin at the top (*Essexite-RTR release 1.5*, section What is open). The weaknesses that are not sign-off misses and the surviving mutants are in *Essexite-RTR plan*, section Known weaknesses.

## Build and test

The tools for synthesis, place and route, simulation and equivalence, their versions and the step each runs are in *Tools* in `tools/`; open tools draw the pictures and merge the GDS. `make signoff` rebuilds releases 1.0 to 1.4, compares releases 1.3 and 1.4 byte for byte with their sums, builds release 1.5, signs off both levels, runs the project's own checks and writes the hand-off views. CI runs `bash .ci/run`: the function checks, the trace comparison, release 1.0's tile through global placement, every own check on its bad input and early sign-off of both levels.

| Target | Builds or runs |
|---|---|
| `make release_1_5` | release 1.5 of both levels to GDS (`make release_1_0` to `release_1_4` for the earlier ones) |
| `make check-release-1-3`, `check-release-1-4` | a rebuild against the sums of runs `router_28` and `router_35` |
| `make bench`, `make trace-compare` | the testbench, and the port traces against release 1.3's |
| `make bench-seeds` | the link-rate workload on seeds 1 to 10, each seed's figure and their mean in `build/bench/seeds.txt` |
| `make router-checks` | the own checks on the final layouts |
| `make check-cases` | every own check on its bad input |
| `make handoff` | the hand-off views |

`make help` lists the rest. *Essexite-RTR interface* specifies the pins, *Essexite-RTR plan* the pipeline, floorplan, clocking and budgets, and *Essexite-RTR integration notes* what you must provide around the block.
