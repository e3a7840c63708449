# Essexite-RTR

Essexite-RTR is the eight-port fabric router of a training accelerator's I/O die. It is an input-queued virtual-channel router for 128-bit credit-based flit links, with one host port and seven fabric ports. It is built in ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C, as eight identical hardened port tiles under one top, about 195,000 placed instances.

Picture of the placed tile: not yet in the repository.

The specification is in `doc/`: the plan with its floorplan and clocking, the interface specification, the integration notes and the design review.

## Targets and results

Runs with a name such as `router_02` have a record in `runs/`. Figures of the top rest on tile views that are not final and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock period at SS, 0.63 V, 100 C | 1.000 ns | tile alone: met with 8.6 ps; both levels flat: met with 58.9 ps | `port_tile_07`, `router_04` |
| Setup and hold uncertainty | 30 ps and 8 ps | applied in both runs above | `port_tile_07`, `router_04` |
| Port input and output delay | 450 ps | setup met flat at SS; hold at FF misses by 6.6 ps on link inputs | `router_04` |
| Switch allocation, tile request to grant in the tile | one cycle | met flat at SS with 63.6 ps through `sa_gnt`; the tile meets its shares with 8.6 ps | `router_04`, `port_tile_07` |
| Head latency, uncontended | 7 cycles at most | 7 cycles | `make bench` (`+test=latency`) |
| Clock insertion delay, both levels | 600 ps at most | 436 to 492 ps | `router_01` |
| Clock skew, both levels | 100 ps at most | 56 ps | `router_01` |
| Tile outline and utilization | 3:2 at 52% | 3:2 (100.44 x 66.96 um) at 52% | `port_tile_07` |
| Tile signal layers | M1 to M6 | not yet measured | none |
| Top channels | plain, 12 um wide at most | 2.16 um | `router_02` |
| Top signal layers | up to M7, M8 and M9 power only | not yet measured | none |
| SLVT share at each level | 32% of cells at most | tile 3.0%, top 4.7% | `port_tile_07`, `router_02` |
| Static IR drop per rail at 1.25 times peak power | 3% at most | tile 0.25% against its 1.0% share at the workload's power, top not yet measured | `port_tile_02` |
| Throughput on the workload | 0.78 flits per port per cycle (780,000 ppm) | 617,918 ppm | `make bench` (`+test=workload`) |
| Cells, tile and top's own logic (planned) | 22,500 and 15,000, 37,500 unique | tile 13,687 after synthesis and 18,228 placed, top not yet measured | `port_tile_02`, `port_tile_07` |

The figures come from commit: not yet recorded.

## Status

The design is not signed off, and no target is closed. These are open:

- Throughput misses by a wide margin. The cycle model of the pipeline (`make model-cycle`) reaches at most 647,079 ppm with any of the three allocation designs that fit the one-cycle loop, because the four FIFOs of each input block at their heads. Reaching 780,000 needs a change of the architecture.
- The top misses hold at FF on the link inputs into the tiles by 6.6 ps. The tile meets its loop budgets by a few picoseconds only.
- Neither level has passed sign-off, and the flat timing, clock and IR checks have not run on a final layout of both levels.

Sign-off uses the installed command `signoff`, which the project needs on the machine. Only a run that ends in `SIGNOFF PASS` at every level, with the project's own checks passing, counts as signed off. Misses stand in `signoff/pending` with their figures.

The tools that run synthesis, place and route, simulation and equivalence, and their versions, are described in `tools/`.

## Tests

CI calls:

```
bash .ci/run
```
