# Essexite-RTR

Essexite-RTR is the eight-port fabric router of a training accelerator's I/O die. It is an input-queued virtual-channel router for 128-bit credit-based flit links, with one host port and seven fabric ports. It is built in ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C, as eight identical hardened port tiles (`port_tile`) under one top (`router`). Each output takes up to two flits a cycle into a 16-word output queue, and each input asks for VC allocation once per input VC.

![Routed router of release 1.3 (run router_28): eight tiles in two rows around the spine](doc/images/router.png)

The documents are in `doc/`. *Essexite-RTR interface* specifies what you see at the pins, and *Essexite-RTR plan* gives the pipeline, floorplan, clocking, budgets and models. *Essexite-RTR power grid* describes both grids as built, *Essexite-RTR integration notes* say what you must provide around the block, and *Essexite-RTR design review* keeps the review of the plan. *Essexite-RTR release 1.0* to *Essexite-RTR release 1.3* name the releases and what changed in each. The run records are in `runs/`.

## Release 1.3

Release 1.3 is commit `52a2663`. It keeps a configuration response across a dip of the host's level: a read holds back later commands until its response has left tile 0 with the host's level high, and a fall of `tx_ready[0]` from the response's grant to the cycle after it is sent sends it again, so each read gets exactly one response on a host link of zero delay (*Essexite-RTR interface*, section Configuration). The change is made at the top in metal alone, from 77 of release 1.2's spares (9 registers by the decoder and the switch allocator, 65 gates and buffers there and 3 cells of tile 0's port group), and the tile is release 1.2's. Its RTL is the patch `eco/router_1_3.patch` to the copy of `rtl/`, checked first by the response model (`make model`) and by the testbench's response runs, which fail on release 1.2 (*Essexite-RTR release 1.3*, *Essexite-RTR plan*, sections Configuration response kept across a dip and Spare map). Only metal and via layers differ from release 1.2's GDS. The figures below come from one run of `make signoff SIGNOFF_FLAGS=--record` on a clean clone of `52a2663` with an empty build folder, with no step run by hand. Its sign-off runs are `port_tile_19` and `router_28` (run record *Router, metal-only change of release 1.3*). Later commits change documents, run records, pictures and the run table only.

Release 1.2 is commit `626aaaf`, with sign-off runs `port_tile_18` and `router_26`. It added spare cells to both levels and changed no function (*Essexite-RTR release 1.2*). Release 1.1 is commit `42270e4`, with sign-off runs `port_tile_15` and `router_24`. It made every dip of a partner's ready level safe on a link of zero delay, as an ECO on release 1.0's routed databases (*Essexite-RTR release 1.1*). Release 1.0 is commit `8590c9f`, with sign-off runs `port_tile_13` and `router_20` (run record *Release 1.0 build of both levels*). `make release_1_0`, `make release_1_1` and `make release_1_2` build them from main, into folders of their own, and in release 1.3's build their synthesis netlists, final DEFs and tile views came out byte for byte as in release 1.2's build. A run name has a row in `runs/runs.csv` and, where it decided something, a record in `runs/`. `make bench` and the model targets rebuild their figures from the sources.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock period, tile | 1.000 ns at SS 0.63 V 100 C | setup +5.8 ps (the allocator loop inputs), hold +1.9 ps | `port_tile_19` |
| Clock period, top with the tile by its views | 1.000 ns at SS 0.63 V 100 C | setup +11.4 ps, hold +8.3 ps | `router_28` |
| Clock period, flat over both levels | 1.000 ns at SS 0.63 V 100 C | setup +44.0 ps at SS, hold +5.1 ps at FF | `make check-flat-timing` on `router_28` |
| Setup and hold uncertainty | 30 ps and 8 ps | applied at both levels and in the flat check | `port_tile_19`, `router_28`, `make check-flat-timing` |
| Port input and output delay | 450 ps | met by sign-off in func and shift, and flat | `router_28` |
| Switch allocation, tile request to grant in the tile | one cycle | met, with +5.8 ps on the tile's loop inputs at sign-off and +44.0 ps on the flat worst path at SS | `port_tile_19`, `make check-flat-timing` on `router_28` |
| Head latency, uncontended | 7 cycles at most | 7 cycles (`bench_head_latency_cycles`) | `router_28` |
| Ready level dips on a link of zero delay | any length | safe for every length (`+test=link_dips`, dips of 1 to 4 cycles at every offset) | `router_28` |
| Configuration response across a host dip | one response for each read (*Essexite-RTR interface*, section Configuration) | exactly one on a host link of zero delay in 344 dip cases around the response, the stated outcome in 186 at one cycle, 79 reset cases, none early after a dip (release 1.2: 232 lost, 32 early) | `router_28` (`+responses`), `make bench` |
| Clock insertion delay, both levels | 600 ps at most | 525.4 ps at SS, 397.7 at TT, 324.4 at FF, the spares included | `make check-clock` on `router_28` |
| Clock skew, both levels | 100 ps at most | 59.0 ps at SS, tile clock pins within 7.0 ps | `make check-clock` on `router_28` |
| Tile outline and utilization | 3:2 at 52%, outline 9,400 um2 at most | 118.26 x 78.84 um (9,323.6 um2), 52.98% with the spares | `port_tile_19`, `make check-floorplan` |
| Router die | 117,500 um2 at most | 501.12 x 233.28 um (116,901 um2) | `router_28` |
| Tile signal layers | M1 to M6 | met (sign-off routing, top layer M6) | `port_tile_19` |
| Top channels | plain, 12 um at most | 2.12 um | `make check-floorplan` on `router_28` |
| Top layers | signals to M7, M8 and M9 power only | met (sign-off routing, top layer M7, supply M9) | `router_28` |
| SLVT share at each level | 32% of cells at most | tile 3.74%, top 10.09% | `make check-slvt` on `router_28` |
| Static IR drop per rail at 1.25 times peak | 3% (tile share 1.0%, top 1.4% at the workload's power) | VDD 2.062%, VSS 2.091% with both levels added at 1.25 times (tile 0.451% and 0.483%, top 1.611% and 1.608%) | `port_tile_19`, `router_28`, `make check-ir` |
| Throughput, link-rate workload | 780,000 ppm (0.78 flits per port per cycle) | **741,856 ppm** (saturated 749,700) | `router_28` (`+test=workload`) |
| Cells | estimate 22,500 a tile, 15,000 for the top's own logic | tile 20,607 after synthesis (26,885 placed, 168 of them spares), top 12,688 after the synthesis of release 1.3's RTL (the layout's 433 spares, 77 of them wired in) | `port_tile_19`, `router_28` |
| Coverage | 90% of lines and branches | tile 100% and 100%, router 99.7% and 99.5% | `port_tile_19`, `router_28` |
| Spare cells | tile within the floorplan's band (at most 53.0%), top about 1% of its own cells | tile 12 groups, 168 cells, 12 registers, 52.98%; top 28 groups, 433 cells, 17 registers, 35.06 um2 (0.90%), of which release 1.3 uses 77 (9 registers) | `port_tile_19`, `router_28` |
| Mutants | 26 of 30, 14 of 20 | router 27 of 30 and 19 of 20, tile 28 of 30 and 19 of 20 | `port_tile_19`, `router_28` |
| Metal-only change | no cell added, removed, moved or resized; only metal and via masks change | cells added 0, removed 0, resized 0, moved 0; M2 to M7 and V1 to V6 differ from release 1.2's GDS, every base layer equal | `router_28`, `make check-masks` |

Against release 1.2 every margin moved by 0.2 ps or less. The path from `tx_ready[0]` into tile 0 lost 3.2 ps, to 13.0 ps, since tile 0's port group now takes that port to the decoder, and it is not the worst path. The tile is release 1.2's, whose hold of 1.9 ps stays under release 1.0's 2.8 ps (see below).

## Status

Sign-off is the installed command `signoff`. Only a run that ends in `SIGNOFF PASS` at every level, with the project's own checks passing, counts as signed off.

The design is **not signed off**. The tile passes sign-off (`SIGNOFF PASS`, run `port_tile_19`), its frozen check against release 1.1's routed tile included. The router ends `SIGNOFF OPEN` (run `router_28`) with only the throughput goal open. Its other checks pass, DRC, LVS, equivalence against the synthesis of release 1.3's RTL, the RTL check against the patched copy, the frozen check against release 1.2's routed top and the levels check among them. The router's frozen check keeps base layers, placement, clock tree, ports, pins, pin order and outline, with the nine used spare registers, renamed after the RTL registers that they hold, under `except`. The project's own checks pass on these layouts: flat timing in both modes at SS and FF, clock insertion and skew at three corners, SLVT share, floorplan of both levels, IR drop of both rails, scan shift through all 36 chains, the four-state reset, the mask comparison against release 1.2 and the bump feed points. The scan shift and the floorplan check put the used spare registers on their chains, leave the unused ones out, and fail on a used spare off its chain and on an unused one whose scan enable is not tied low (`make check-cases`). The mask comparison fails on release 1.1 against release 1.2, where cells were added (`make mask-checks`).

`signoff/pending` lists the open item with its figure and cause:

- Throughput is 741,856 ppm against 780,000, after four attempts: allocation designs (best 647,079 in the cycle model), output speedup 2 with a 16-word output queue, the VA request per input VC (738,471 in the cycle model on the paced workload), and the router's halves of the credit loop cut from 4 to 3 cycles each, which was modelled and tried in RTL but not built (743,144 in the cycle model, mean of three seeds, *Essexite-RTR plan*, section Fourth attempt: a shorter credit loop). Even a FIFO depth of 16, outside the allowed range, gives 768,771. A head still waits for an output VC in about 44% of input VC cycles, and the link loses for good every slot in which no queued VC has a credit (7,384 of 137,456 slots on the run's seed).

Known weaknesses that are not sign-off misses:

- Flat hold at FF closes by 5.1 ps, on a path inside a tile. The tile's own hold closes by 1.9 ps at FF, under release 1.0's 2.8 ps: release 1.2 sized cells in place for it, but the worst hold paths share their cells with the loop inputs' setup paths, which keep 5.8 ps (run record *Tile, spare cells of release 1.2*). The top's setup closes by 11.4 ps on the tiles' `tx_ready` pins.
- On a host link of one cycle each way, a configuration response is lost when the host's level falls in the two cycles after the window, and a host dip of 1 or 2 cycles, below the 3 cycles that such a link needs, gives the host two copies (*Essexite-RTR interface*, section Configuration). Exactly one response per read holds for a host link of zero delay.
- The tile's frozen table in release 1.3 is release 1.2's, against release 1.1's routed tile, because the tile is release 1.2's and sign-off refuses a start that is the final layout itself. Release 1.3's build wrote the tile's netlist, DEF and views byte for byte as release 1.2's build did.
- The nine used spare registers carry the names of the RTL registers that they hold, with their spare names at the end, so that sign-off's equivalence pairs them. The start nets that the metal-only change reads are named in its spare map as release 1.2's top has them, found by simulating that netlist.
- The top's port groups and the hold groups by the port counters hold no register, since no ungated clock leaf runs near them. The kit's `XOR2xp5` has no timing arc in its fast library, so the spares' XOR gates serve no timed path at FF, and release 1.3 builds its XOR from an AOI21 and a NOR2. After release 1.3 the groups g14 to g23 keep 1 register and 55 other cells, and g24 to g27 are untouched.
- Links of at most one cycle of delay each way are supported. On a link of one cycle a partner must hold its level low for at least 3 cycles, and the router's own level stays low that long (*Essexite-RTR integration notes*, section Link partners). Apart from the configuration response's cases on port 0, dips shorter than 2L + 1 cycles on a delayed link, and two revised routers exchanging dips, were not run.
- The router continues a packet that a dip cut on its output, and the partner counts the rest as link errors (*Essexite-RTR plan*, section Protocol models, rule 2).
- The ownership cap and the ready rank of the throughput revision are modelled but not built. The cap lowers the figure, and the rank gains about 6,000 ppm on the paced workload in the cycle model but costs the VC allocator about 30 ps, past its share of the allocator loop.
- The saturated run is not paced to the link's slots, and the directed runs send hop count 0 on fabric inputs by design (*Essexite-RTR plan*, section Model and testbench).
- Some constants of the pipeline package only place stimulus or are held within a range: on the trial copy with both loop cuts (commit `a4a5860`) every run still passed with the VC request times of a head and of a table read's response, the table write window, the minimum reset or the ready time after reset moved by one cycle.
- Mutants pass the bars with the seven survivors in the table below. Each was reasoned from the RTL to make no difference at the ports, and none was proved.

| Level | Mutant | Change | Why the ports see no difference |
|---|---|---|---|
| router | 6 | `config_decoder` state bit | The next command comes at least 3 cycles after one is taken, and the state lasts one cycle. |
| router | 15 | release decode of tile 0 for output 0 | A packet never leaves on its arrival port. |
| router | 23 | `draining_select` of one VC | A switch grant never pops a VC whose drop drain is under way. |
| router | 94 | first stage of `pick_held` | Its choice stands only when no VC is eligible and no request goes out. |
| tile | 4 | spine gate held open | The spine register then also loads in cycles without a request, and an output reads a tile's spine slot only in the cycle after granting it. |
| tile | 14 | reset value of a stored port field | The field is written with every head before it is read. |
| tile | 105 | reset value of `release_q` | A release in the first cycle after reset frees an output VC that reset has already freed. |

The mutant numbers are those of `mutants/mutants.csv` in runs `router_28` and `port_tile_19`.

The RTL of the throughput revision is frozen at commit `c0a014d`. One change followed, for sign-off's equivalence and RTL checks. The tile chains' start registers are now written in the router's RTL (*Essexite-RTR plan*, section RTL freeze). Release 1.1's change is the patch `eco/port_tile_1_1.patch`, release 1.2 adds only spare cells in layout, release 1.3's change is the patch `eco/router_1_3.patch`, and release 1.0's RTL is kept unchanged in `rtl_1_0/`. `rtl/` holds release 1.4's RTL, release 1.0's with the patches of releases 1.1 and 1.3 written in. The outlines are the tile at 118.26 x 78.84 um (9,324 um2) and the router at 501.12 x 233.28 um (116,901 um2).

## Tools and tests

The tools that run synthesis, place and route, simulation and equivalence, with their versions and the step each runs, are described in *Tools* in `tools/`. Open tools draw the pictures and merge the GDS. The sign-off command `signoff` must be installed on the machine.

CI calls `bash .ci/run`, which writes release 1.3's and release 1.2's RTL copies, runs the function checks of both levels on release 1.4's RTL in `rtl/` (bench with the dip and response runs, coverage and mutants at the router), the testbench runs and fault patches in the four-state simulator, release 1.0's tile flow through global placement with its constraint, supply and equivalence gates against the frozen `rtl_1_0/`, the floorplan and chain check with its bad cases, every own check on its bad input (`make check-cases`), and early sign-off of both levels.

Other targets: `make bench` (`BENCH_RELEASE=1.3` or `1.2` for an earlier release's RTL), `make bench-source`, `make bench-fault`, `make model`, `make model-cycle`, `make model-fabric`, `make eco-rtl`, `make release_1_0`, `make release_1_1`, `make release_1_2`, `make release_1_3`, `make check-release-1-3`, `make release_1_4`, `make router-checks`, `make mask-checks`, `make handoff`, `make pictures`, `make ir-pictures`, `make signoff` (with `SIGNOFF_FLAGS=--record` to add the runs to `runs/signoff.csv`).
