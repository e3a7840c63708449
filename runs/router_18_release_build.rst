Release build of both levels
============================

Runs ``port_tile_12`` and ``router_18`` are the whole sign-off runs of the
release build: a clean clone of commit ``01fa9b3`` with an empty build
folder, started with ``make signoff SIGNOFF_FLAGS=--record``.

That run built the tile and the router and stopped in the router's hold ECO::

    eco: after SS setup -27.8 ps
    u_tile5/tx_ready (port_tile)         1074.0 1101.8  -27.8 (VIOLATED)
    Error: eco.tcl, 234 eco: max at SS

Repair had put an LVT ``BUFx2`` on some ports, which the ECO did not swap
for a hold buffer, so it inserted a buffer on those ends instead, and the
legaliser moved it far from the pin. The ECO now swaps both flavours
(commit ``89c51f9``, pulled into the clone), and the rebuilt ECO stage
ended at +16.4 ps setup at SS and +3.9 ps hold at FF in its own timing.
The remaining steps were then run one at a time in the same folder:
``signoff run`` with ``--record`` on the tile, the same on the router, and
``make router-checks``. ``make handoff`` was not run.

Tile
----

``SIGNOFF PASS port_tile: 26 passed``, with setup +1.3 ps and hold +2.8 ps
at the worst corner, mutants 26 of 30 and 19 of 20, and power 5.28 mW on
the workload.

Router
------

``SIGNOFF FAIL router: 26 passed; failed: rtl; open: equiv, goals``. Slack
passes (setup +3.3 ps, hold +0.4 ps at the worst corner), and so do DRC
(1,483 s), LVS, IR, clocks, mutants (27 of 30 and 19 of 20) and the levels
check. The open and failed items::

    fail macros: 32 of 9512 macro inputs differ from the RTL: u_tile7/scan_in[0], ...
    error registers: 2 of 1445 registers' next states are undecided, with
      differences elsewhere: u_vc_allocator.busy[20], u_vc_allocator.busy[29]
    fail bench_accepted_ppm: 7.513e+05 (at least 7.8e+05)

The tile scan inputs are driven by the chain-start registers that the stitch
stage adds beside the scan ports, and sign-off compares them in func mode
because ``[[inserted]]`` names only the router's own ports. The two busy
registers were left undecided with that difference present. Both are listed
in ``signoff/pending``; the second only after this run, so the run's verdict
is FAIL and not OPEN. The throughput goal is the listed miss. Run again on the same layouts at commit ``75306b2`` with
``--only rtl,equiv,goals``, equiv and rtl ended open; goals could not be
judged without the bench in that run. A whole run with the current list was
not made.

Own checks
----------

=====================================  ==============================
Check                                  Result
=====================================  ==============================
flat timing, func, SS                  setup +10.4 ps, hold +16.9 ps
flat timing, func, FF                  hold +5.1 ps
flat timing, shift                     passes at SS and FF
clock insertion, SS / TT / FF          528.1 / 398.2 / 332.3 ps
clock skew, SS                         52.3 ps (tile pins 12.6 ps)
SLVT share                             tile 3.74%, top 11.95%
floorplan                              tile 52.78%, 3:2; channels 2.12 um
IR drop at 1.25 times, both levels     VDD 1.672%, VSS 1.519%
scan shift                             36 chains, 66,333 flops
four-state reset                       no control output unknown
=====================================  ==============================

The worst flat setup path runs from a tile's credit level to another
tile's switch request registers::

    Startpoint: u_tile4/u_output.credit_link_q$_DFF_P_
    Endpoint: u_tile3/u_input.request_port[2]$_SDFF_PP0_
              10.36   slack (MET)

Later finding
-------------

The top's IR figures of this run were solved with no current in the eight
tiles. A rebuild of this layout with the tiles at their own power reads
1.944% (VDD) and 1.963% (VSS) at 1.25 times, both levels added, against 3%
(run ``router_21``, record *Router, IR drop with and without the tiles'
current*).
