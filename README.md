# Essexite-RTR

Essexite-RTR is the eight-port fabric router of a training accelerator's I/O die. It is an input-queued virtual-channel router for 128-bit credit-based flit links, with one host port and seven fabric ports. It is built in ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C, as eight identical hardened port tiles (`port_tile`) under one top (`router`). Each output takes up to two flits a cycle into a 16-word output queue.

![Routed router of release 1.4 (run router_35): eight tiles in two rows around the spine](doc/images/router.png)

## Releases

The figures below are those of release 1.4, commit `0271701`, from one `make signoff SIGNOFF_FLAGS=--record` on a clean clone into an empty build folder. Its sign-off runs are `port_tile_29` and `router_35`. Release 1.4 is a new base-layer build of both levels that takes the router's power at the link-rate workload from 66.38 mW to 54.57 mW, 17.8% less, with the function unchanged cycle for cycle and the abstract kept. `rtl/` holds its RTL without a patch, and release 1.0's RTL stays in `rtl_1_0/`, from which releases 1.0 to 1.3 are rebuilt. *Essexite-RTR release 1.0* to *Essexite-RTR release 1.4* give each release's commit, runs, change and figures. Every run has a row in `runs/runs.csv`, and a run that decided something has a record in `runs/`. Later commits change documents, run records, pictures and the run table, and add trial stages that no release reads (`make port_tile_link_pads-finish`, the clock tree trials of run `port_tile_33`). A first build of release 1.4, commit `8bb8cd6` (runs `port_tile_22` and `router_31`), missed the flat check's floors inside each tile; the release adds a stage that repairs the tile's paths inside it by threshold swaps alone, and leaves every other layout as that build had it.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock period, tile | 1.000 ns at SS 0.63 V 100 C, uncertainty 30 ps setup and 8 ps hold; release 1.4's floors +5.0 ps setup and +2.8 ps hold at FF | setup +5.7 ps, hold +3.0 ps at FF (+2.5 ps at TT) | `port_tile_29` |
| Clock period, top on the tile's views | the same; floors +10.0 ps and +8.0 ps | setup +41.2 ps, hold +8.4 ps | `router_35` |
| Clock period, flat | the same; floors +40 ps setup at SS and +5.0 ps hold at FF | setup +51.2 ps; **hold +3.8 ps, under its floor** (scan chain links inside each tile) | `make check-flat-timing` |
| Port input and output delay | 450 ps | met in both modes | `router_35` |
| Switch allocation | one cycle, tile request to grant | met (+5.7 ps in the tile) | `port_tile_29` |
| Head latency, uncontended | 7 cycles at most | 7 cycles (`bench_head_latency_cycles`) | `router_35` |
| Ready level dips, link of zero delay | any length | dips of 1 to 4 cycles at every offset pass (`+test=link_dips`) | `router_35` |
| Configuration response across a host dip | one for each read (*Essexite-RTR interface*, section Configuration) | exactly one at zero delay, in 344 dip and 79 reset cases | `make bench` |
| Clock insertion and skew | 600 ps and 100 ps at most | 580.1 ps and 98.5 ps at SS | `make check-clock` |
| Tile outline and utilization | 3:2 at 52%, 9,400 um2 at most | 118.26 x 78.84 um (9,323.6 um2), 52.70% with the spares | `port_tile_29` |
| Router die and channels | 117,500 um2, plain channels of 12 um at most | 501.12 x 233.28 um, channels 2.12 um | `make check-floorplan` |
| Signal layers | tile M1 to M6, top to M7, M8 and M9 for power only | met | `port_tile_29`, `router_35` |
| SLVT share | 32% of cells at most | tile 3.01%, top 11.18% | `make check-slvt` |
| Static IR drop at 1.25 times peak | 3% per rail, tile 1.0% and top 1.4% at the workload's power | VDD 1.821%, VSS 1.826%, both levels added (tile 0.453% and 0.472%, top 1.368% and 1.354%) | `make check-ir` |
| Throughput, link-rate workload | 780,000 ppm | **741,856 ppm** (saturated 749,700), open | `router_35` |
| Power at the link-rate workload | 59.7 mW at most (10% under release 1.3's 66.38 mW) | 54.57 mW (tile 4.840 mW, eight times, and 15.85 mW for the top's own cells) | `router_35`, `port_tile_29` |
| Function cycle for cycle against release 1.3 | FIGURE lines and port traces equal | equal on all 24 bench runs | `make trace-compare` |
| Release 1.3 rebuilt | netlists, final DEFs and tile views byte for byte | 26 files equal to run `router_28`'s sums | `make check-release-1-3` |
| Cells | about 22,500 a tile, 15,000 for the top's own logic | 20,900 and 12,670 after synthesis | `port_tile_29`, `router_35` |
| Coverage | 90% of lines and branches | tile 100%, router 99.7% and 99.6% | `port_tile_29`, `router_35` |
| Mutants | 26 of 30, 14 of 20 | router 27 of 30 and 19 of 20, tile 29 of 30 and 19 of 20 | `port_tile_29`, `router_35` |

Each make target in the last column ran on the layouts of run `router_35` in the release build, except `make bench` and `make trace-compare`, which run the RTL (CI at `faf9796`, 14 steps passed in a fresh clone with an empty HOME).

## Status

Sign-off is the installed command `signoff`. Only a run that ends in `SIGNOFF PASS` at every level, with the project's own checks passing, counts as signed off.

The design is **not signed off**. The tile passes (`SIGNOFF PASS`, run `port_tile_29`). The router ends `SIGNOFF OPEN` (run `router_35`), open only on throughput, and passes every other check, DRC, LVS, equivalence and the frozen check against release 1.3 among them.

`signoff/pending` holds the open row with its figure and cause. Throughput is 741,856 ppm against 780,000 after four attempts, the last of them modelled but not built (*Essexite-RTR plan*, section Fourth attempt: a shorter credit loop).

The release build's `make signoff` ended with `FAIL router-checks`, on one miss: the flat check holds its setup floor (+51.2 ps against 40) but misses its hold floor, +3.8 ps at FF against 5.0, on scan chain links inside each tile (*Essexite-RTR release 1.4*, section What is open). Delay cells on those links, even routed with every other net held, met the flat floor but moved the reference registers of sign-off's port budgets and took the tile under its own floors; that trade was not made (run record *Tile, chain-link pads against the reference registers of its budgets*). Clock trees of larger buffers did not widen the tile's loop margins enough to make up for it (run record *Tile, clock trees against the loop ends' windows*). The other own checks pass.

The weaknesses that are not sign-off misses, and the surviving mutants with their reasons, are listed in *Essexite-RTR plan*, section Known weaknesses.

## Documents

*Essexite-RTR interface* specifies what you see at the pins, and *Essexite-RTR plan* gives the pipeline, floorplan, clocking, budgets and models. *Essexite-RTR power grid* describes both grids, *Essexite-RTR integration notes* say what you must provide around the block, and *Essexite-RTR design review* keeps the review of each plan. They are in `doc/`.

## Build and test

The tools for synthesis, place and route, simulation and equivalence, their versions and the step each runs are described in *Tools* in `tools/`. Open tools draw the pictures and merge the GDS.

`make signoff` rebuilds releases 1.0 to 1.3, compares release 1.3 byte for byte with run `router_28`, builds release 1.4, signs off both levels, runs the project's own checks and writes the hand-off views. CI calls `bash .ci/run`, which runs the function checks, the trace comparison, release 1.0's tile through global placement, every own check on its bad input and early sign-off of both levels. `make help` lists the build targets, and these are the main ones:

| Target | Builds or runs |
|---|---|
| `make release_1_4` | release 1.4 of both levels to GDS |
| `make release_1_0` to `release_1_3` | an earlier release |
| `make check-release-1-3` | release 1.3's build against the sums of run `router_28` |
| `make bench`, `make bench-fault`, `make bench-extra` | the testbench (`BENCH_RELEASE=1.0` to `1.4`), its fault patches, and the bench of the gated registers |
| `make trace-compare` | release 1.4's port traces against release 1.3's |
| `make power-breakdown` | power by class, unit and register bank at the workload |
| `make model` | the protocol models |
| `make router-checks` | the own checks on the final layouts |
| `make check-cases` | every own check on its bad input |
| `make handoff` | the hand-off views |
