# Essexite-RTR

Essexite-RTR is the eight-port fabric router of a training accelerator's I/O die: an input-queued virtual-channel router for 128-bit credit-based flit links, with one host port and seven fabric ports. It is built in ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C, as eight identical hardened port tiles (`port_tile`) under one top (`router`). Each output takes up to two flits a cycle into a 16-word output queue, and each input asks for VC allocation once per input VC.

![Routed router: eight tiles in two rows around the spine](doc/images/router.png)

The documents are in `doc/`. *Essexite-RTR interface* specifies what you see at the pins, and *Essexite-RTR plan* gives the pipeline, floorplan, clocking, budgets and models. *Essexite-RTR power grid* describes both grids as built, *Essexite-RTR integration notes* say what you must provide around the block, and *Essexite-RTR design review* keeps the review of the plan. The run records are in `runs/`.

## Targets and results

Figures come from the release build: a clean clone of commit `01fa9b3` built from an empty build folder with `make signoff SIGNOFF_FLAGS=--record`. That run built both levels and stopped at the router's hold ECO. The fix, commit `89c51f9`, was pulled into the clone, the ECO stage and the GDS were rebuilt, and the remaining steps were then run one at a time in the same folder: the tile's sign-off, the router's sign-off and `make router-checks`. The layouts are therefore those of `89c51f9`. Later commits change documents, `signoff/pending` and `runs/`, add one testbench case (a partner held in reset while its output queue runs full), and move one message suppression of the layout tool from the tile's loop script into the tool settings file, which changes no command that builds a layout; the layouts were not rebuilt after that. A run name such as `router_17` has a row in `runs/runs.csv` and, where it decided something, a record in `runs/`. `make bench` and the model targets rebuild their figures from the sources.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock period, SS 0.63 V 100 C | 1.000 ns | tile setup +1.3 ps, hold +2.8 ps; top (tile by its views) setup +3.3 ps, hold +0.4 ps; flat, both levels: setup +10.4 ps at SS, hold +5.1 ps at FF | `port_tile_12`, `router_18`, `make check-flat-timing` |
| Setup and hold uncertainty | 30 ps and 8 ps | applied at both levels and in the flat check | as above |
| Port input and output delay | 450 ps | met by sign-off in func and shift, and flat | `router_18` |
| Switch allocation, tile request to grant in the tile | one cycle | met: flat worst path at SS is a credit level at +10.4 ps, every allocator path above it | `make check-flat-timing` on `router_18` |
| Head latency, uncontended | 7 cycles at most | 7 cycles (`bench_max_head_latency_cycles`) | `router_18` |
| Clock insertion delay, both levels | 600 ps at most | 528.1 ps at SS, 398.2 at TT, 332.3 at FF | `make check-clock` on `router_18` |
| Clock skew, both levels | 100 ps at most | 52.3 ps at SS; tile clock pins within 12.6 ps | `make check-clock` on `router_18` |
| Tile outline and utilization | 3:2 at 52% | 118.26 x 78.84 um, 52.8% | `port_tile_12`, `make check-floorplan` |
| Tile signal layers | M1 to M6 | met (sign-off routing, top layer M6) | `port_tile_12` |
| Top channels | plain, 12 um at most | 2.12 um | `make check-floorplan` on `router_18` |
| Top layers | signals to M7, M8 and M9 power only | met (sign-off routing, top layer M7, supply M9) | `router_18` |
| SLVT share at each level | 32% of cells at most | tile 3.74%, top 11.95% | `make check-slvt` on `router_18` |
| Static IR drop per rail at 1.25 times peak | 3% (tile share 1.0%, top 1.4% at the workload's power) | both levels added at 1.25 times: VDD 1.672%, VSS 1.519% (tile 0.425% and 0.453%, top 1.247% and 1.066%) | `port_tile_12`, `router_18`, `make check-ir` |
| Throughput, link-rate workload | 780,000 ppm (0.78 flits per port per cycle) | **751,300 ppm** (saturated 733,275) | `router_18` (`+test=workload`) |
| Cells | estimate 22,500 a tile, 15,000 for the top's own logic | tile 20,595 after synthesis (26,703 placed), top 12,690 after synthesis | `port_tile_12`, `router_18` |
| Coverage | 90% of lines and branches | passes at both levels | `port_tile_12`, `router_18` |
| Mutants | 26 of 30, 14 of 20 | router 27 of 30 and 19 of 20; tile 26 of 30 and 19 of 20 | `port_tile_12`, `router_18` |

## Status

Sign-off is the installed command `signoff`, which the project needs on the machine. Only a run that ends in `SIGNOFF PASS` at every level, with the project's own checks passing, counts as signed off.

The design is **not signed off**. The tile passes sign-off (`SIGNOFF PASS`, run `port_tile_12`, recorded in `runs/signoff.csv`). The router ends `SIGNOFF FAIL` (run `router_18`). Its 26 passing checks include DRC, LVS and the levels check. The equivalence check and the throughput goal are open on the pending list. The RTL check failed on two registers whose proof stayed undecided, which were listed in `signoff/pending` only after that run. Run again on the same layouts with the current list (`--only rtl,equiv`), both checks end open; a whole run with that list was not made. The tile chains' start registers have since been written into the router's RTL, and on that layout both checks pass (run `router_19`, `--only rtl,equiv`). The project's own checks pass on these layouts: flat timing in both modes at SS and FF, clock insertion and skew at three corners, SLVT share, floorplan of both levels, IR drop of both rails, scan shift through all 36 chains and the four-state reset.

`signoff/pending` lists every open item with its figure and cause:

- Throughput is 751,300 ppm against 780,000, after three attempts: allocation designs (best 647,079 in the cycle model), output speedup 2 with a 16-word output queue, and the VA request per input VC (766,210 in the cycle model). A head still waits for an output VC in about 46% of input VC cycles, and fabric output VC 0 carries the host traffic as well as the testbench's hop-0 packets.
- The testbench's link-rate sources send in any cycle, where the plan's workload sends only in the link's 781 slots of each 1000 cycles, and give fabric packets hop counts from 0. The cycle model, which replays the testbench's draws, gives 743,004 ppm under the slot rule, so the testbench's figure overstates the specified workload by about 20,000 ppm.

Known weaknesses that are not sign-off misses:

- The tile's loop inputs close by 1 to 4 ps at sign-off, short of the 5 ps aimed at, and the router's hold by 0.4 ps. A small change to the RTL, floorplan or tools needs sign-off again (run record *Tile, closure of the throughput revision*).
- A link partner must hold its ready level low for at least 3 cycles, since the output queue discards from the level and the credit counters follow a cycle later (*Essexite-RTR integration notes*).
- The ownership cap and the ready rank of the throughput revision are modelled but not built; the cycle model shows no gain worth their cost.
- Mutants pass the bars with these survivors. At the router, each was reasoned from the RTL to make no difference at the ports (not proved): 6 (`config_decoder` state bit; the next command comes at least 3 cycles after one is taken, and the state lasts one cycle), 15 (release decode of tile 0 for output 0; a packet never leaves on its arrival port), 23 (`draining_select` of one VC; a switch grant never pops a VC whose drop drain is under way), 94 (first stage of `pick_held`; its choice stands only when no VC is eligible and no request goes out). At the tile, 4 (the spine gate's enable in reset), 6 (`eligible_granted`'s ownership term), 13 (reset value of a stored port field), 18 (`release_pick` compare in `owns_kept`) and 105 (reset value of `release_q`) have no better test and were not analyzed. The numbers are those of `mutants/mutants.csv` in runs `router_18` and `port_tile_12`.

The RTL of the throughput revision is frozen at commit `c0a014d`. The outlines are the tile at 118.26 x 78.84 um (9,324 um2) and the router at 501.12 x 233.28 um (116,901 um2).

Release 1.0 is not made. `make signoff` from a clean checkout stopped once at the router's hold ECO, its remaining steps were run one at a time, and the router is not signed off. `make handoff` was not run on these layouts.

## Tools and tests

The tools that run synthesis, place and route, simulation and equivalence, with their versions and the step each runs, are described in `tools/README.rst`. Open tools draw the pictures and merge the GDS.

CI calls `bash .ci/run`: the function checks of both levels (bench, coverage and mutants at the router), the testbench runs and fault patches in the four-state simulator, the tile's flow through global placement with its constraint, supply and equivalence gates, the floorplan and chain check with its bad cases, and early sign-off of both levels.

Other targets: `make bench`, `make bench-fault`, `make model`, `make model-cycle`, `make model-fabric`, `make router-checks`, `make handoff`, `make pictures`, `make signoff` (with `SIGNOFF_FLAGS=--record` to add the runs to `runs/signoff.csv`).
