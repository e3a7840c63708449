Port tile, hold window of the loop inputs
=========================================

Runs ``port_tile_05`` to ``port_tile_07`` closed hold on the allocator loop
inputs after run ``port_tile_04`` had closed their setup. Run
``port_tile_07`` is the tile's routed layout with GDS and views, and its
sign-off of slack, electrical checks and clocks passes.

The window
----------

A loop input has 825 ps for setup and 0 ps for hold, both counted from the
reference register that sits nearest the mean clock arrival. With 5%
derates on a clock tree of about 200 ps, the reference register's late
arrival and a capture flop's early one lie about 35 ps apart at SS, and
about 22 ps the other way round at TT for hold. Run ``port_tile_04`` gave
each loop path a window of roughly 60 to 90 ps at SS into which both its
longest and its shortest branch must fall. A flop whose next state needs
the inverted grant has a short branch through the plain grant and a long
one through the inverter, and that spread is what hold repair could not
absorb without losing setup. The signoff report of run ``port_tile_04``
showed::

    fail hold/func/TT: -0.0046 ns, xb_valid to u_output.credits_q[2][0]$_SDFFE_PP1P_/D

Runs
----

``port_tile_05`` wrote the credit counter update as a clear of the one bit
that a taken credit costs, so the take reaches each counter flop through a
NAND and an AND in the same polarity as ``xb_valid``. The credit counters
then met hold, and the switch and VC request registers missed it instead
(-6.5 ps, ``sa_gnt`` to ``u_input.sa_tail_q``).

``port_tile_06`` registered each grant alone and selected the prepared next
requests behind the flops, for the request registers, the draining bits and
the ownership bits. Every loop input met hold, but the request outputs to
the top then passed a 2:1 multiplexer and missed their 820 ps budget by up
to 14.6 ps, and setup into the credit counters missed by 10.9 ps.

``port_tile_07`` keeps the late select in front of the request registers,
whose outputs go straight to the top, and forms the draining and ownership
bits behind their flops from registered grants (``sa_granted_q``,
``draining_select_q``, ``owns_won_q``). With the credit counters of run
``port_tile_05`` every loop input meets setup and hold.

Results
-------

Flow figures are from the layout's own timing with extracted parasitics at
SS and FF. Sign-off figures are from ``--only slack,electrical,clocks``.

==========================  ============  ============  ============  ============
Item                        port_tile_04  port_tile_05  port_tile_06  port_tile_07
==========================  ============  ============  ============  ============
setup, worst loop input     +2.8 ps       +3.6 ps       -10.9 ps      +3.9 ps
hold, worst loop input      -3.1 ps       -6.5 ps       +1.1 ps       +2.5 ps
setup, allocator outputs    +23.5 ps      +5.1 ps       -14.6 ps      +16.2 ps
sign-off setup func/SS      +1.9 ps       not run       not run       +8.6 ps
sign-off hold, worst        -4.6 ps (TT)  not run       not run       +0.6 ps (FF)
==========================  ============  ============  ============  ============

Sign-off of run ``port_tile_07``:

==========================  ==============================================
Check                       Result
==========================  ==============================================
slack                       30 of 30 pass: setup +8.6, +47.3 and +67.8 ps
                            at SS, TT and FF, hold +2.8, +1.1 and +0.6 ps
electrical                  13 of 13 pass
clocks                      10 of 10 pass: latency 179 ps, skew 17 ps,
                            port registers within 9.8 ps of the mean
==========================  ==============================================

The worst paths are ``sa_gnt`` to ``u_input.pop_q[2]`` for setup at SS and
``va_gnt`` to ``u_input.va_request_port[0]`` for hold at FF. The layout has
18,228 cells besides fill, decaps and taps, 3,263 um2 of cells at 52%
utilization, 555 of the cells (3.0%) in SLVT, and no routing violations.

Caveats
-------

The margins are a few picoseconds, and the layout moves by more than that
between netlists that differ only in register names: the same RTL with the
request registers renamed missed hold by 5.5 ps in the flow. Any change to
the tile's RTL or flow must therefore be judged again by sign-off. The
flow repairs hold at SS and FF, while TT bound hold in run
``port_tile_04``. The testbench passed every run except ``excess_credits``,
which fails with the RTL from before these changes as well. Equivalence of
the layout with the RTL, DRC, LVS and the other sign-off checks were not run
on these layouts.
