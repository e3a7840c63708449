# Essexite-RTR

Essexite-RTR is the eight-port fabric router of a training accelerator's I/O die. It is an input-queued virtual-channel router for 128-bit credit-based flit links, with one host port and seven fabric ports. It is built in ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C, as eight identical hardened port tiles under one top, about 195,000 placed instances.

Picture of the placed tile: not yet made (it comes from the tile's first placement).

The specification is in `doc/`: the plan with its floorplan and clocking, the interface specification, the integration notes and the design review.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock period at SS, 0.63 V, 100 C | 1.000 ns | not yet measured | none |
| Setup and hold uncertainty | 30 ps and 8 ps | not yet measured | none |
| Port input and output delay | 450 ps | not yet measured | none |
| Switch allocation, tile request to grant in the tile | one cycle | not yet measured | none |
| Head latency, uncontended | 7 cycles at most | not yet measured | none |
| Clock insertion delay, both levels | 600 ps at most | not yet measured | none |
| Clock skew, both levels | 100 ps at most | not yet measured | none |
| Tile outline and utilization | 3:2 at 52% | not yet measured | none |
| Tile signal layers | M1 to M6 | not yet measured | none |
| Top channels | plain, 12 um wide at most | not yet measured | none |
| Top signal layers | up to M7, M8 and M9 power only | not yet measured | none |
| SLVT share at each level | 32% of cells at most | not yet measured | none |
| Static IR drop per rail at 1.25 times peak power | 3% at most | not yet measured | none |
| Throughput on the workload | 0.78 flits per port per cycle | not yet measured | none |
| Cells, tile and top's own logic (planned) | 22,500 and 15,000, 37,500 unique | not yet measured | none |

The figures come from commit: none yet.

## Status

Nothing is closed yet. The design is not signed off, and every target above is open. The known misses so far come from early runs:

- Throughput: the cycle model of the pipeline (`make model-cycle`) reaches at most 647,079 accepted flits per million port-cycles against 780,000, with any of the three allocation designs that fit the one-cycle loop. The cause is head-of-line blocking in the four FIFOs of each input.
- Allocator loop: the tile's grant path needs about 210 ps against its 145 ps share, and the first run of the top misses the loop by up to 117 ps after clock tree synthesis.

Sign-off uses the installed command `signoff`, which the project needs on the machine. Only a run that ends in `SIGNOFF PASS` at every level, with the project's own checks passing, counts as signed off. Misses stand in `signoff/pending` with their figures.

The tools that run synthesis, place and route, simulation and equivalence, and their versions, are described in `tools/`.

## Tests

CI calls:

```
bash .ci/run
```
