# Essexite-RTR

Essexite-RTR is the eight-port fabric router of a training accelerator's I/O die. It is an input-queued virtual-channel router for 128-bit credit-based flit links, with one host port and seven fabric ports. It is built in ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C, as eight identical hardened port tiles (`port_tile`) under one top (`router`).

![Routed router of release 1.6 (run router_61): eight tiles in two rows around the spine](doc/images/router.png)

## Release 1.6

The figures below are those of release 1.6, commit `b7f7694`, from one `make signoff SIGNOFF_FLAGS=--record` on a clean clone into an empty build folder (sign-off runs `port_tile_50` and `router_61`). Release 1.6 mends the tile's output side, which sent on a port's link while that port's own ready level was 0, so that the partner dropped those flits and the router lost their credits, and it bounds a flush's wait for a zero tail's credit to 64 cycles, so that two routers whose hosts dip together can no longer hold each other's levels low. It also times `scan_en` in shift mode, builds and proves the delivered tile in CI, holds the top's side of each tile budget and the top's hold floor with a new stage, and stitches the tile's scan chains again by clock leaf behind its clock tree, which keeps the tile's utilization in its band. *Essexite-RTR release 1.0* to *1.6* in `doc/` give each release's commit, runs and figures, and `runs/` holds the run table and records.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock period, tile | 1.000 ns at SS 0.63 V 100 C; floors +5.0 ps setup at SS, +2.8 ps hold at FF | setup +10.2 ps, hold +6.9 ps; floors held under each of the 200 registers nearest the mean (+8.42 and +6.85 ps at the worst) | `port_tile_50`, `make check-tile-references` |
| Clock period, top on the tile's views | floors +10.0 ps and +8.0 ps | setup +42.0 ps, hold +13.5 ps | `router_61` |
| Clock period, flat | floors +40 ps setup at SS, +5.0 ps hold at FF | setup +49.3 ps, hold +6.9 ps | `make check-flat-timing` |
| Tile budgets against the top's windows | every pin covered with guards of 10 and 5 ps | every tile pin covered in both modes | `make check-tile-budgets` |
| Port delays, allocator loop | 450 ps at the router's pins; one-cycle switch allocation | met in both modes; `scan_en` timed in shift mode, +7,512 ps | `router_61` |
| Head latency, uncontended | 7 cycles at most | 7 cycles | `router_61` |
| Clock insertion and skew | 600 ps and 100 ps | 557.3 ps and 60.2 ps at SS | `make check-clock` |
| Tile outline and utilization | 3:2 at 52%, 9,400 um2 at most | 118.26 x 78.84 um, 52.42% | `port_tile_50`, `make check-floorplan` |
| Signal layers | tile M1 to M6, top to M7 | met | `port_tile_50`, `router_61` |
| SLVT share | 32% of cells at most | tile 3.64%, top 8.65% | `make check-slvt` |
| Static IR drop at 1.25 times peak | 3% per rail | VDD 1.938%, VSS 1.849% | `make check-ir` |
| Throughput, link-rate workload | 780,000 ppm | **732,766 ppm**, mean over seeds 1 to 200 (standard deviation 4,944 ppm between seeds, standard error 350 ppm; lowest 712,943 on seed 101, highest 741,931 on seed 16), open | `make bench-seeds` at `1d850c9`; sign-off runs seed 1 (741,856 ppm) |
| Power at the workload | 56.0 mW at most | 54.75 mW (tile 4.839 mW) | `router_61`, `port_tile_50` |
| Own ready level | nothing on `tx[p]` while `rx_ready[p]` is 0, no packet or credit lost, no flush waiting for another | met by the directed bench at DEPTH 6 and 3, the host cycle included; a flush waits at most 64 cycles for a zero tail's credit | `make bench-levels`, `make bench-host-cycle` |
| Cells | about 22,500 a tile, 15,000 for the top's own logic | 21,088 and 12,691 after synthesis | `port_tile_50`, `router_61` |
| Coverage and mutants | 90% of lines and branches; 26 of 30, 14 of 20 | tile 100%, router 99.7% and 99.6%; tile 29 of 30 and 18 of 20, router 27 of 30 and 19 of 20 | `port_tile_50`, `router_61` |

Each make target in the last column ran on the layouts of run `router_61` in the release build, except `make bench-seeds` and `make bench-levels`, which run the RTL. CI passed its 13 steps at `b7f7694` (19.3 minutes, beside the release build) in a fresh clone with an empty HOME and an empty build folder.

## Status

Sign-off is the installed command `signoff`. Only a run that ends in `SIGNOFF PASS` at every level, with the project's own checks passing, counts as signed off.

The design is **not signed off**. The tile passes (`SIGNOFF PASS`, run `port_tile_50`). The router ends `SIGNOFF OPEN` (run `router_61`), open only on throughput, 732,766 ppm as the mean over seeds 1 to 200 against 780,000 after four attempts (`signoff/pending`, *Essexite-RTR plan*, section Fourth attempt: a shorter credit loop), and passes every other check.

Closed in release 1.6: no port sends while its own ready level is 0, and no packet or credit is lost to that (`make bench-levels`, which release 1.5's RTL fails); a flush's ready level waits at most 64 cycles for a zero tail's credit, so the host cycle between two routers ends (`make bench-host-cycle` passes, and the ready level model finds the deadlock only without the bound); `scan_en` is timed in shift mode against its 450 ps input delay; CI builds, checks and proves the delivered tile from `rtl/`; the reset check reads the release's own netlists; a top stage holds the top's side of the tile budgets, so that every tile pin is inside its budget again (release 1.5's top left 11 port bits out); the top's hold is over its floor of 8 ps (+13.5 ps); and the tile's cells and taps fill 52.42% of its core, inside the floorplan check's 52% within one point, with its scan chains stitched by clock leaf so that few chain links need hold cells (record *Tile, chains stitched by clock leaf*).

The release build's `make signoff` ended without a failure: the tile passed, the router ended `SIGNOFF OPEN` on the throughput goal alone, and every own check, the host cycle run and the hand-off views passed. The weaknesses that are not sign-off misses and the surviving mutants are in *Essexite-RTR plan*, section Known weaknesses.

## Build and test

The tools for synthesis, place and route, simulation and equivalence, their versions and the step each runs are in *Tools* in `tools/`; open tools draw the pictures and merge the GDS. `make signoff` builds release 1.6 from `rtl/`, signs off both levels, runs the project's own checks and the host cycle run, and writes the hand-off views. Releases 1.0 to 1.5 are built by `make signoff` at commit `eeb4149`, and release 1.6's former tile, with its chains stitched once and release 1.4's clock tree and route stages, at commit `ddde529`; their scripts, ECO patches and sums stay in the tree. The tile's trial tree stages in `flow/release_1_6/port_tile/trials/` run in place of its tree stage (`TILE_CTS_SCRIPT`). CI runs `bash .ci/run`: sign-off's function checks of both levels, the testbench, its fault patches, the directed benches, the release's tile through global placement and chains with its constraints, supplies, floorplan and equivalence with `rtl/`, every own check on its bad input, and early sign-off of both levels.

| Target | Builds or runs |
|---|---|
| `make release` | release 1.6 of both levels to GDS and the tile's views |
| `make bench`, `make bench-levels`, `make bench-seeds` | the testbench, the ready-level bench at DEPTH 6 and 3, and the workload on seeds 1 to 200 |
| `make router-checks` | the own checks on the final layouts |
| `make check-cases` | every own check on its bad input |
| `make handoff` | the hand-off views |

`make help` lists the rest. *Essexite-RTR interface* specifies the pins, *Essexite-RTR plan* the pipeline, floorplan, clocking and budgets, and *Essexite-RTR integration notes* what you must provide around the block.
