Port tile, first sign-off
=========================

The tile at DEPTH 6 was taken through the whole flow (run ``port_tile_01``)
and judged by ``signoff run signoff/port_tile.toml`` (run ``port_tile_02``).
It failed five checks: gatesim, drc, lvs, slack and record.

GDS merge
---------

The DRC and LVS failures had one cause. The report said::

    fail gds/cells: 49646 cells differ between the GDS and the database:
    FILLER_101_1067 (DECAPx1_ASAP7_75t_L) is not at its place in the GDS, ...
    fail rule/ACTIVE.S.2A: 6229 of 'Min. horizontal spacing between ACTIVE ...'
    fail rule/M1.A.1: 19558 of 'Min. area of M1 : 504nm2' ...

A marker at (43.22, 61.38) um lay where a filler in row 227 overlapped
``_15830_``, a cell of row 228 with orientation FS. The merge log showed
``Macro not found in LEF file ... creating dummy macro`` for every cell. The
kit's technology file names only the technology LEF, so the DEF reader had
no cell sizes and mirrored each FS cell about its own origin, one row too
low. The merge now runs with a technology file for each level that names
the technology LEF and the three cell LEFs (and, at the top, the tile's),
and it fails on any missing macro.

========================  ================  ================
Check                     Before            After
========================  ================  ================
lvs gds/cells             49,646 differ     pass
drc rules broken          28                0 (16,570 stock markers)
========================  ================  ================

The second result is run ``port_tile_03`` (``--only drc,lvs`` on the same
layout with the new GDS).

Other misses
------------

* slack: setup ``func/SS`` -76.9 ps, ``cfg_cmd_ready`` to
  ``u_input.occupancy_q[2][0]``, 147 of 17,794 endpoints. Every failing path
  starts at an allocator-loop input (``cfg_cmd_ready``, ``sa_gnt``,
  ``va_gnt``) whose budget leaves 145 ps inside the tile. The input unit was
  then restructured so that these inputs reach only a few gates before a
  register (run ``port_tile_04``). ``output_setup/func/SS`` -13 ps on ``scan_out[0]``, which had the
  820 ps budget of the top's registered inputs. Scan ports now have the
  link budget of 490 ps, since they run to the router's own ports.
* gatesim: every run fails at cycle 0 with ``credit returned beyond DEPTH``
  from random and all-ones starts. The testbench judges ``rx_credit`` before
  the reset has acted, which sign-off's gate simulation does not allow.
* record: ``runs/signoff.csv`` has no row yet.

Figures of this run: 13,687 cells after synthesis, 18,340 placed, 51.7%
utilization, 3.53 mW on the link-rate workload, IR drop 0.25% of 1.0%,
clock latency 181 ps and skew 16 ps, line coverage 99.3%, branch coverage
98.8%, mutants 93% and 95%.
