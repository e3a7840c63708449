# Essexite-RTR

Essexite-RTR is the eight-port fabric router of a training accelerator's I/O die. It is an input-queued virtual-channel router for 128-bit credit-based flit links, with one host port and seven fabric ports. It is built in ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C, as eight identical hardened port tiles (`port_tile`) under one top (`router`). Each output takes up to two flits a cycle into a 16-word output queue, and each input asks for VC allocation once per input VC.

![Routed router: eight tiles in two rows around the spine](doc/images/router.png)

The documents are in `doc/`. *Essexite-RTR interface* specifies what you see at the pins, and *Essexite-RTR plan* gives the pipeline, floorplan, clocking, budgets and models. *Essexite-RTR power grid* describes both grids as built, *Essexite-RTR integration notes* say what you must provide around the block, and *Essexite-RTR design review* keeps the review of the plan. *Essexite-RTR release 1.0* names the release and what changed since the first full pass. The run records are in `runs/`.

## Release 1.0

Release 1.0 is commit `8590c9f`. Its figures come from one run of `make signoff SIGNOFF_FLAGS=--record` on a clean clone of that commit with an empty build folder, which built both levels to GDS, ran sign-off on both, the project's own checks, the bump check and the hand-off views, with no step run by hand. Its sign-off runs are `port_tile_13` and `router_20` (run record *Release 1.0 build of both levels*). Later commits change documents, run records, pictures, comments and printed messages, add the reference and link-register arrivals to the clock check's report, keep `make router-gds` from stopping on an empty build folder, split the testbench's workload from its pipeline cycles without changing any of its figures, and add the study of a shorter credit loop in the cycle model and in trial RTL kept as patches. None of them changes the RTL or a layout stage's inputs. A run name has a row in `runs/runs.csv` and, where it decided something, a record in `runs/`. `make bench` and the model targets rebuild their figures from the sources.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock period, tile | 1.000 ns at SS 0.63 V 100 C | setup +1.3 ps, hold +2.8 ps | `port_tile_13` |
| Clock period, top with the tile by its views | 1.000 ns at SS 0.63 V 100 C | setup +44.3 ps, hold +2.7 ps | `router_20` |
| Clock period, flat over both levels | 1.000 ns at SS 0.63 V 100 C | setup +54.0 ps at SS, hold +0.8 ps at FF | `make check-flat-timing` on `router_20` |
| Setup and hold uncertainty | 30 ps and 8 ps | applied at both levels and in the flat check | `port_tile_13`, `router_20`, `make check-flat-timing` |
| Port input and output delay | 450 ps | met by sign-off in func and shift, and flat | `router_20` |
| Switch allocation, tile request to grant in the tile | one cycle | met, with +54.0 ps on the flat worst path at SS (a tile's route weight to its VA pointer) and more on every allocator path | `make check-flat-timing` on `router_20` |
| Head latency, uncontended | 7 cycles at most | 7 cycles (`bench_head_latency_cycles`) | `router_20` |
| Clock insertion delay, both levels | 600 ps at most | 520.6 ps at SS, 393.6 at TT, 324.2 at FF | `make check-clock` on `router_20` |
| Clock skew, both levels | 100 ps at most | 54.2 ps at SS, tile clock pins within 7.0 ps | `make check-clock` on `router_20` |
| Tile outline and utilization | 3:2 at 52%, outline 9,400 um2 at most | 118.26 x 78.84 um (9,323.6 um2), 52.8% | `port_tile_13`, `make check-floorplan` |
| Router die | 117,500 um2 at most | 501.12 x 233.28 um (116,901 um2) | `router_20` |
| Tile signal layers | M1 to M6 | met (sign-off routing, top layer M6) | `port_tile_13` |
| Top channels | plain, 12 um at most | 2.12 um | `make check-floorplan` on `router_20` |
| Top layers | signals to M7, M8 and M9 power only | met (sign-off routing, top layer M7, supply M9) | `router_20` |
| SLVT share at each level | 32% of cells at most | tile 3.74%, top 10.23% | `make check-slvt` on `router_20` |
| Static IR drop per rail at 1.25 times peak | 3% (tile share 1.0%, top 1.4% at the workload's power) | VDD 2.055%, VSS 2.085% with both levels added at 1.25 times (tile 0.451% and 0.484%, top 1.604% and 1.601%) | `port_tile_13`, `router_20`, `make check-ir` |
| Throughput, link-rate workload | 780,000 ppm (0.78 flits per port per cycle) | **741,856 ppm** (saturated 749,700) | `router_20` (`+test=workload`) |
| Cells | estimate 22,500 a tile, 15,000 for the top's own logic | tile 20,595 after synthesis (26,703 placed), top 12,795 after synthesis | `port_tile_13`, `router_20` |
| Coverage | 90% of lines and branches | tile 100% and 100%, router 99.7% and 99.4% | `port_tile_13`, `router_20` |
| Mutants | 26 of 30, 14 of 20 | router 27 of 30 and 19 of 20, tile 28 of 30 and 19 of 20 | `port_tile_13`, `router_20` |

The figures differ from those of the earlier build (runs `port_tile_12` and `router_18`) in two ways. The testbench's link-rate sources now send only in the link's 781 slots of each 1000 cycles, use a credit 4 cycles after its pulse and give fabric packets hop counts from 1, as the workload is specified, so the workload figure fell from 751,300 to 741,856 ppm and the power, and with it the IR drop, rose. The top's layout changed once the tile chains' start registers were written in the RTL (run `router_19`). Its setup repair started from more slack, and its cell area fell from 4,501 to 3,908 um2. The earlier build's IR figures for the top were solved without the tiles' current, and a rebuild of its layout with the tiles counted reads 1.944% and 1.963% (run `router_21`, *Essexite-RTR power grid*, section IR drop).

## Status

Sign-off is the installed command `signoff`. Only a run that ends in `SIGNOFF PASS` at every level, with the project's own checks passing, counts as signed off.

The design is **not signed off**. The tile passes sign-off (`SIGNOFF PASS`, run `port_tile_13`). The router ends `SIGNOFF OPEN` (run `router_20`) with only the throughput goal open. Its 28 other checks pass, DRC, LVS, equivalence, the RTL check and the levels check among them. The project's own checks pass on these layouts: flat timing in both modes at SS and FF, clock insertion and skew at three corners, SLVT share, floorplan of both levels, IR drop of both rails, scan shift through all 36 chains, the four-state reset and the bump feed points.

`signoff/pending` lists the open item with its figure and cause:

- Throughput is 741,856 ppm against 780,000, after four attempts: allocation designs (best 647,079 in the cycle model), output speedup 2 with a 16-word output queue, the VA request per input VC (738,471 in the cycle model on the paced workload), and the router's halves of the credit loop cut from 4 to 3 cycles each, which was modelled and tried in RTL but not built (743,144 in the cycle model, mean of three seeds, *Essexite-RTR plan*, section Fourth attempt: a shorter credit loop). Even a FIFO depth of 16, outside the allowed range, gives 768,771. A head still waits for an output VC in about 44% of input VC cycles, and the link loses for good every slot in which no queued VC has a credit (7,384 of 137,456 slots on the run's seed).

Known weaknesses that are not sign-off misses:

- The tile's loop inputs close by 1 to 4 ps at sign-off, short of the 5 ps aimed at (run record *Tile, closure of the throughput revision*). Flat hold at FF closes by 0.8 ps, on `scan_in[21]` into its chain-start register, and the router's hold at sign-off by 2.7 ps. A small change to the RTL, floorplan or tools needs sign-off again, and the closure of a revision must give each of these at least 5 ps or say in its run record why not.
- A link partner must hold its ready level low for at least 3 cycles, since the output queue discards from the level and the credit counters follow a cycle later, and a link of L cycles of delay each way needs a reset of at least 2L + 2 cycles, so the minimum reset of 4 cycles serves links of up to 1 cycle (*Essexite-RTR integration notes*, sections Link partners and Credit return and link length). The run `link_dips` lowers a partner's level at every offset of a burst and fails on this RTL for dips of 1 and 2 cycles (`+dip=1`, `+dip=2`), where a VC receives `DEPTH` + 1 or `DEPTH` + 2 flits and the link-error counter counts the excess credits. It passes for dips of 3 and 4 cycles. On a link of one cycle each way (`+delay=1`) it fails because a flush can hold the router's own level low for a single cycle, and the partner's flits sent before it sees that fall are taken after it has restored its credits. These runs stay in `make bench` and in the sign-off bench as misses until the level change is in.
- The ownership cap and the ready rank of the throughput revision are modelled but not built. The cap lowers the figure, and the rank gains about 6,000 ppm on the paced workload in the cycle model but costs the VC allocator about 30 ps, past its share of the allocator loop.
- The saturated run is not paced to the link's slots, and the directed runs send hop count 0 on fabric inputs by design (*Essexite-RTR plan*, section Model and testbench).
- Some constants of the pipeline package only place stimulus or are held within a range: on the trial copy with both loop cuts every run still passes with the VC request times of a head and of a table read's response, the table write window, the minimum reset or the ready time after reset moved by one cycle.
- Mutants pass the bars with the seven survivors in the table below. Each was reasoned from the RTL to make no difference at the ports, and none was proved.

| Level | Mutant | Change | Why the ports see no difference |
|---|---|---|---|
| router | 6 | `config_decoder` state bit | The next command comes at least 3 cycles after one is taken, and the state lasts one cycle. |
| router | 15 | release decode of tile 0 for output 0 | A packet never leaves on its arrival port. |
| router | 23 | `draining_select` of one VC | A switch grant never pops a VC whose drop drain is under way. |
| router | 94 | first stage of `pick_held` | Its choice stands only when no VC is eligible and no request goes out. |
| tile | 4 | spine gate held open | The spine register then also loads in cycles without a request, and an output reads a tile's spine slot only in the cycle after granting it. |
| tile | 13 | reset value of a stored port field | The field is written with every head before it is read. |
| tile | 105 | reset value of `release_q` | A release in the first cycle after reset frees an output VC that reset has already freed. |

The mutant numbers are those of `mutants/mutants.csv` in runs `router_20` and `port_tile_13`.

The RTL of the throughput revision is frozen at commit `c0a014d`. One change followed, for sign-off's equivalence and RTL checks. The tile chains' start registers are now written in the router's RTL (*Essexite-RTR plan*, section RTL freeze). The outlines are the tile at 118.26 x 78.84 um (9,324 um2) and the router at 501.12 x 233.28 um (116,901 um2).

## Tools and tests

The tools that run synthesis, place and route, simulation and equivalence, with their versions and the step each runs, are described in *Tools* in `tools/`. Open tools draw the pictures and merge the GDS. The sign-off command `signoff` must be installed on the machine.

CI calls `bash .ci/run`, which runs the function checks of both levels (bench, coverage and mutants at the router), the testbench runs and fault patches in the four-state simulator, the tile's flow through global placement with its constraint, supply and equivalence gates, the floorplan and chain check with its bad cases, and early sign-off of both levels.

Other targets: `make bench`, `make bench-source`, `make bench-fault`, `make model`, `make model-cycle`, `make model-fabric`, `make loop-trials`, `make loop-bench`, `make loop-request`, `make router-checks`, `make handoff`, `make pictures`, `make ir-pictures`, `make signoff` (with `SIGNOFF_FLAGS=--record` to add the runs to `runs/signoff.csv`).
