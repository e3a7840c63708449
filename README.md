# Essexite-RTR

Essexite-RTR is the eight-port fabric router of a training accelerator's I/O die. It is an input-queued virtual-channel router for 128-bit credit-based flit links, with one host port and seven fabric ports. It is built in ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C, as eight identical hardened port tiles (`port_tile`) under one top (`router`).

![Routed router of release 1.6 (run router_50): eight tiles in two rows around the spine](doc/images/router.png)

## Release 1.6

The figures below are those of release 1.6, commit `6ae308f`, from one `make signoff SIGNOFF_FLAGS=--record` on a clean clone into an empty build folder (sign-off runs `port_tile_40` and `router_50`). Release 1.6 mends the tile's output side, which sent on a port's link while that port's own ready level was 0, so that the partner dropped those flits and the router lost their credits. It also times `scan_en` in shift mode, builds and proves the delivered tile in CI, and holds the top's side of each tile budget with a new stage. *Essexite-RTR release 1.0* to *1.6* in `doc/` give each release's commit, runs and figures, and `runs/` holds the run table and records.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock period, tile | 1.000 ns at SS 0.63 V 100 C; floors +5.0 ps setup at SS, +2.8 ps hold at FF | setup +9.7 ps, hold +6.1 ps; floors held under each of the 200 registers nearest the mean (+9.49 and +6.05 ps at the worst) | `port_tile_40`, `make check-tile-references` |
| Clock period, top on the tile's views | floors +10.0 ps and +8.0 ps | setup +33.6 ps, **hold +4.7 ps**, under its floor | `router_50` |
| Clock period, flat | floors +40 ps setup at SS, +5.0 ps hold at FF | setup +43.1 ps, hold +6.1 ps | `make check-flat-timing` |
| Tile budgets against the top's windows | every pin covered with guards of 10 and 5 ps | all 1,599 port bits covered | `make check-tile-budgets` |
| Port delays, allocator loop | 450 ps at the router's pins; one-cycle switch allocation | met in both modes; `scan_en` timed in shift mode, +7,413 ps | `router_50` |
| Head latency, uncontended | 7 cycles at most | 7 cycles | `router_50` |
| Clock insertion and skew | 600 ps and 100 ps | 540.1 ps and 65.6 ps at SS | `make check-clock` |
| Tile outline and utilization | 3:2 at 52%, 9,400 um2 at most | 118.26 x 78.84 um, 52.44% | `port_tile_40` |
| Signal layers | tile M1 to M6, top to M7 | met | `port_tile_40`, `router_50` |
| SLVT share | 32% of cells at most | tile 3.90%, top 12.44% | `make check-slvt` |
| Static IR drop at 1.25 times peak | 3% per rail | VDD 1.894%, VSS 1.832% | `make check-ir` |
| Throughput, link-rate workload | 780,000 ppm | **737,386 ppm**, mean over seeds 1 to 10 (lowest 732,812 on seed 9, highest 741,856 on seed 1), open | `make bench-seeds` at `97092ad`, whose RTL is release 1.6's; sign-off runs seed 1 |
| Power at the workload | 56.0 mW at most | 55.26 mW (tile 4.922 mW) | `router_50`, `port_tile_40` |
| Own ready level | nothing on `tx[p]` while `rx_ready[p]` is 0, no packet or credit lost, no flush waiting for another | met by the directed bench at DEPTH 6 and 3; **one deadlock open** across routers | `make bench-levels`, `make bench-host-cycle` |
| Cells | about 22,500 a tile, 15,000 for the top's own logic | 20,987 and 12,701 after synthesis | `port_tile_40`, `router_50` |
| Coverage and mutants | 90% of lines and branches; 26 of 30, 14 of 20 | tile 100%, router 99.7% and 99.6%; tile 29 of 30 and 19 of 20, router 27 of 30 and 19 of 20 | `port_tile_40`, `router_50` |

Each make target in the last column ran on the layouts of run `router_50` in the release build, except `make bench-seeds` and `make bench-levels`, which run the RTL. CI passed its 13 steps at `97092ad`, at `e5bc0b2` and at `5a454ef` (18.6 minutes), each in a fresh clone with an empty HOME and an empty build folder.

## Status

Sign-off is the installed command `signoff`. Only a run that ends in `SIGNOFF PASS` at every level, with the project's own checks passing, counts as signed off.

The design is **not signed off**. The tile passes (`SIGNOFF PASS`, run `port_tile_40`). The router ends `SIGNOFF OPEN` (run `router_50`), open only on throughput, 737,386 ppm as the mean over seeds against 780,000 after four attempts (`signoff/pending`, *Essexite-RTR plan*, section Fourth attempt: a shorter credit loop), and passes every other check.

Closed in release 1.6: no port sends while its own ready level is 0, and no packet or credit is lost to that (`make bench-levels`, which release 1.5's RTL fails); `scan_en` is timed in shift mode against its 450 ps input delay; CI builds, checks and proves the delivered tile from `rtl/`; the reset check reads the release's own netlists; and a top stage holds the top's side of the tile budgets, so that every tile pin is inside its budget again (release 1.5's top left 11 port bits out).

Open:

- The own-level mend opens a deadlock between two routers whose hosts dip while the VC 0 FIFOs of the link between them are full: each input 0 waits for its zero tail's credit, which waits for the other router's output 0, which waits for that router's own level. `make bench-host-cycle` shows it in one router and fails, and `signoff/pending` lists it. A level that rises while zero tails still wait closes it in a trial, but the locked testbench requires the level to stay 0 while its input holds an output VC, so that mend needs a change of the locked testbench first (record *Testbench, the router's own ready level on the output side*).
- The top's hold at FF, +4.7 ps on a link input, is under its own floor of 8 ps; sign-off and the flat check's floor of 5 ps pass.

The release build's `make signoff` therefore ended with `FAIL bench-host-cycle`, and every other own check passed. The weaknesses that are not sign-off misses and the surviving mutants are in *Essexite-RTR plan*, section Known weaknesses.

## Build and test

The tools for synthesis, place and route, simulation and equivalence, their versions and the step each runs are in *Tools* in `tools/`; open tools draw the pictures and merge the GDS. `make signoff` builds release 1.6 from `rtl/`, signs off both levels, runs the project's own checks and the listed miss, and writes the hand-off views. Releases 1.0 to 1.5 are built by `make signoff` at commit `eeb4149`; their scripts, ECO patches and sums stay in the tree. CI runs `bash .ci/run`: sign-off's function checks of both levels, the testbench, its fault patches, the directed benches, the release's tile through global placement and chains with its constraints, supplies, floorplan and equivalence with `rtl/`, every own check on its bad input, and early sign-off of both levels.

| Target | Builds or runs |
|---|---|
| `make release` | release 1.6 of both levels to GDS and the tile's views |
| `make bench`, `make bench-levels`, `make bench-seeds` | the testbench, the ready-level bench at DEPTH 6 and 3, and the workload on seeds 1 to 10 |
| `make router-checks` | the own checks on the final layouts |
| `make check-cases` | every own check on its bad input |
| `make handoff` | the hand-off views |

`make help` lists the rest. *Essexite-RTR interface* specifies the pins, *Essexite-RTR plan* the pipeline, floorplan, clocking and budgets, and *Essexite-RTR integration notes* what you must provide around the block.
