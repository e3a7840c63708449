Tile and top, the bounded wait for a zero tail's credit
=======================================================

Release 1.6's own-level mend made the output of port p wait for
``rx_ready[p]``, and a flush kept ``rx_ready[p]`` at 0 until each of its zero
tails had won the switch. Between two routers whose hosts dip together
while the VC 0 FIFOs of the link between them are full, each zero tail's
credit then waits for the other router's output 0, which waits for that
router's own level, and both levels stay at 0 for good. ``make
bench-host-cycle`` showed the cycle in one router and failed, and letting
the level rise at once with zero tails pending (``runs/ready_rise_trial.patch``)
failed the locked testbench, whose zero tail runs hold a zero tail's
credits for 30 cycles after a partner reset and require ``rx_ready`` to stay
0 that long.

The fix
-------

The input unit keeps the trial's pending zero tail and ends a flush that
waits only for zero tails after ``ZERO_TAIL_WAIT`` = 64 cycles with the
partner up. A 7-bit count, ``zero_wait_q``, runs while ``flush_q``,
``link_up`` and an owned output VC whose head has left all hold, and
clears at each dip. With ``tx_ready[p]`` 1 again from cycle r and no credit,
``rx_ready[p]`` rises in cycle r + 67. The tile grows by 11 registers, from
20,987 to 21,088 cells after synthesis.

Runs
----

==========================================  ======================  ======================
Run                                         release 1.6's RTL       with the bounded wait
==========================================  ======================  ======================
locked testbench, 21 runs                   pass                    pass, every figure as
                                                                    before
``make bench-fault``, 24 faults             caught                  caught
``make bench-levels``, DEPTH 6 and 3        pass                    pass, with the new
                                                                    ``zero_tail_wait``
``make bench-host-cycle``                   fail, rx_ready[0] 0     pass, rx_ready[0] rises
                                            for good                in r + 67
model ``levels_built`` (rise with zero      pass                    pass, 17,225 states
tails pending)
model ``levels_unbounded``                  deadlock                deadlock, 10,892 states
==========================================  ======================  ======================

The host cycle at ``DEPTH`` 6, from the bench's log::

    host_cycle: tx_ready[0] up from cycle 195, rx_ready[0] rose in cycle r + 67, zero tail of packet 19 waiting
    host_cycle: rx_ready[0] fell in cycle 2 and rose in cycle 77
    host_cycle: output 3 took head, 5 bodies and a zero tail of packet 19 in cycle 90
    host_cycle: the host took 18 flits on VC 0
    host_cycle: 18 of 18 packets delivered whole

The ready-level bench, written from *Essexite-RTR interface*, section Link
protocol, by an author other than the RTL's, checks the rise in exactly
r + 67 where no credit comes, and its bad cases show that a wait that never
ends, a count that a dip does not start again, a zero tail that is pending
only while the flush lasts, and a VC that wins a new output VC while its
zero tail is pending are each caught. The bench reads the specification's
"at the latest" as exactly r + 67, since an earlier rise would leave the
restart of the count unseen. All its runs use links of zero delay, and no
random run has zero tails that wait.

Layout
------

The new RTL took the tile through every stage again, and the first run
(``port_tile_42``) came out under its setup floor, with a clock tree of
1,172 buffers in 8 levels and 223 to 232 ps of latency at the tree stage,
against 884 buffers in 6 levels and 200 to 214 ps on release 1.6's first
tile. Tree trials with a leaf slew aim of 44 ps and with clusters of 16 and
24 registers gave 917 to 1,192 buffers and 7 or 8 levels, so none was kept.
Three causes were read and mended instead:

* The loop stage on the routed tile brought the loop registers' leaves
  back to the mean clock arrival, from 3.5 to 5.1 ps after it to about 2
  to 3 ps before it, and left the loop ends at +3.1 ps (``xb_vc[0]`` into
  ``u_output.credits_q[0][0]``). Release 1.6's loop stage leaves them as
  routed, and the loop ends read +10.3 ps.
* The tile's earliest paths from ``tx_ready`` came to 6.5 and 7.1 ps of
  hold, so its view asked 83.3 ps of hold time at FF against 60.5 ps on
  release 1.6's first tile. The top's hold ECO could not place its buffers
  at ``u_tile0/tx_ready`` and ``u_tile4/tx_ready`` in the full rows by the
  pins and stopped at -6.5 ps, and with those buffers in the port strip it
  grew the port buffers of ``u_tile1`` and ``u_tile5``, whose latest
  arrival then lay 15.7 ps past the budget's guard. The links stage now
  pads the paths from ``tx_ready`` to 20 ps at FF (four cells), and the
  hold ECO puts a buffer at a link input into the port strip.
* The budget stage sped up a tile input along the worst slack path through
  it, which on ``u_tile4/va_gnt[2]`` came on the other edge than the latest
  arrival, so every cell gained 0.0 ps and the pin stayed 1.9 ps past its
  guard in the budget check. It now follows the latest arrival.

=====================================  ==================  ==================
Figure                                 ``port_tile_42``,   ``port_tile_43``,
                                       ``router_55``       ``router_56``
=====================================  ==================  ==================
tile setup / hold, sign-off            +3.1 / +6.0 ps      +8.3 / +6.0 ps
tile loop ends, sign-off               +3.1 ps             +10.3 ps
tile under the 200 registers nearest   not run             200 of 200, +6.59
the mean                                                   / +6.02 ps
top setup / hold, sign-off             +42.6 / +8.9 ps     +38.0 / +11.8 ps
tile budget check                      FAIL, tx_ready      PASS
                                       -max by 15.7 ps
flat setup at SS / hold at FF          +48.9 / +6.0 ps     +45.2 / +6.0 ps
tile power at the workload             4.809 mW            not run
=====================================  ==================  ==================

Sign-off in these runs was its ``parasitics``, ``slack`` and
``electrical`` groups, with ``power`` for ``port_tile_42``. The release
build of the same commit gives the full figures (*Essexite-RTR release
1.6*).
