Release 1.0 build of both levels
================================

Runs ``port_tile_13`` and ``router_20`` are the sign-off runs of release
1.0. A clean clone of commit ``8590c9f`` was built into an empty build
folder with one command, and nothing in that folder was run by hand
before it had ended::

    make signoff SIGNOFF_FLAGS=--record HANDOFF_RUN_port_tile=port_tile_13 HANDOFF_RUN_router=router_20

The command built both levels to GDS, ran sign-off on the tile and on the
router, the project's own checks, the bump check and the hand-off, and
ended with::

    SIGNOFF PASS port_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    OPEN  goals        1 of 2 items passed, 0 s
            fail bench_accepted_ppm: 7.4186e+05 (at least 7.8e+05) [open: 741,856 ppm on the link-rate run ...]
    SIGNOFF OPEN router (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: both levels, the checks and the hand-off views pass

The only open item is the throughput goal. With ``--record``, sign-off
wrote the new figures to ``runs/signoff.csv`` and did not compare them, so
the record check is not applicable in this run. The hand-off manifest
names the commit as ``8590c9f+changes``, because the recorded figures had
changed ``runs/signoff.csv`` in the clone before ``make handoff`` ran.

Trial build
-----------

A trial of the same command without ``--record``, on a clean clone of the
earlier commit ``7912c42``, passed the tile and every check of the router
except two. Goals were open at 751,300 ppm, the testbench's figure before
its sources were paced to the link's slots. The record check failed,
because the router's figures had moved since ``router_18``, the last
recorded run::

    fail cell_area_um2: 3907.5, recorded as 4500.9 (within 90)
    fail power_mw: 61.399, recorded as 64.51 (within 1.29)
    fail setup_slack_ns: 0.044342, recorded as 0.003293 (within 0.02)

The layout had changed with the chain-start registers in the RTL (run
``router_19``), whose setup repair started from more slack. The release
build therefore records its figures. The commits between the trial
and the release change only the testbench, documents and a check script,
and the trial's layout figures (cell area, wire length, setup and hold
slack) equal the release's. The project's own checks on the trial gave the
same flat timing and clock figures, and an IR drop of 1.917% (VDD) and
1.943% (VSS) with the former workload's power.

Figures
-------

=============================================  ==================  ==================
Figure                                         ``router_18``       ``router_20``
=============================================  ==================  ==================
top setup at SS (tile by its views)            +3.3 ps             +44.3 ps
top hold                                       +0.4 ps             +2.7 ps
flat setup at SS, func                         +10.4 ps            +54.0 ps
flat hold at FF, func                          +5.1 ps             +0.8 ps
clock insertion at SS                          528.1 ps            520.6 ps
clock skew at SS                               52.3 ps             54.2 ps
top cell area                                  4,501 um2           3,908 um2
top SLVT share                                 11.95%              10.23%
router power, link-rate workload at TT         64.5 mW             66.1 mW
IR drop at 1.25 times, VDD and VSS             1.672%, 1.519% *    2.055%, 2.085%
link-rate workload                             751,300 ppm         741,856 ppm
saturated run                                  733,275 ppm         749,700 ppm
mutants, router (all, control)                 27/30, 19/20        27/30, 19/20
mutants, tile (all, control)                   26/30, 19/20        28/30, 19/20
=============================================  ==================  ==================

The figures marked * were solved without the tiles' current. With it,
the same layout reads 1.944% and 1.963% (record *Router, IR drop with and
without the tiles' current*).

The tile's layout is unchanged from ``port_tile_12``, with setup +1.3 ps and
hold +2.8 ps, 20,595 cells after synthesis, and a layout picture identical
to the committed one. Its power rose from 5.28 to 5.67 mW with the paced
workload.

The workload figure fell because the testbench's link-rate sources now
send only in the link's 781 slots of each frame, use a credit 4 cycles
after its pulse and give fabric packets hop counts from 1, as the workload
is specified. The saturated run is not paced and rose with the new hop
counts.

The flat hold margin at FF fell to +0.8 ps, on ``scan_in[21]`` to the
``SI`` pin of ``scan_start[21]``. That register is clocked from the top's
register tap. In the hold check its clock arrives at 322.5 ps, 54 ps after
the early arrival (268.5 ps) of the reference register from which the
constraints count the port's input delay, and the five hold buffers on the
port make up all but 0.8 ps of it. Sign-off's own hold on
the router, with the tile by its views, is +2.7 ps.

What was not checked
--------------------

The throughput goal stays open. The DRC deck ran on 36 of the router's 96
windows, as sign-off chooses, and markers in the 11 rules that stock
blocks also break are not judged.
