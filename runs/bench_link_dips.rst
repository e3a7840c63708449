Testbench, short level dips on release 1.0 and release 1.1
==========================================================

The dip runs (``+test=link_dips``) lower a partner's ready level on the host
port and on fabric port 5 for 1 to 4 cycles (``+dip=N`` runs one length),
sweeping the start of the dip over 16 cycles against a burst through the
port's output. ``+delay=1`` adds one cycle of delay to every wire of port 5
and runs dips of 3 and 4 cycles. The partner checks that no receiver VC
holds more than ``DEPTH`` flits, that credits and the excess-credit count
come out exact, per-flow order, and that only the rest of a packet cut at
the dip comes ahead of a head. They were run with ``make bench`` on
release 1.0 (``BENCH_RELEASE=1.0``, the frozen ``rtl/``) and on release 1.1
(``rtl/`` with ``eco/port_tile_1_1.patch``).

Release 1.0
-----------

::

  test=link_dips,dip=1             FAIL    2.55 s
  ERROR cycle 1051: output 0 VC 1: 7 flits sent without credit
  ERROR cycle 1053: output 0 VC 1: 8 flits sent without credit
  ERROR cycle 1088: dip of 1 cycles on port 0 at offset 0: output 0 VC 1 sent 8 flits after the rise on DEPTH credits
  ERROR cycle 1145: counter 3 of port 0 reads 4, expected 0
  test=link_dips,dip=2             FAIL    1.75 s
  ERROR cycle 1054: output 0 VC 1: 7 flits sent without credit
  ERROR cycle 1147: counter 3 of port 0 reads 2, expected 0
  test=link_dips,dip=3             pass    1.77 s
  test=link_dips,dip=4             pass    1.55 s
  test=link_dips,delay=1           FAIL    2.26 s
  ERROR cycle 303: partner 5 saw rx_ready low for 2 cycles, fewer than 3
  ERROR cycle 2641: partner 5 saw rx_ready low for 1 cycles, fewer than 3
  ERROR cycle 2647: input 5 VC 3: credit returned beyond DEPTH

A word granted in the last low cycle of a dip of 1 or 2 cycles, or in the
cycle after a dip of one cycle, leaves after the counters were set back to
``DEPTH``, so the partner's VC receives a flit more than its credits allow
and the excess credit that follows raises the link-error counter. The
router's own level falls for 1 or 2 cycles on a flush, which a partner one
cycle away does not see as a whole dip.

First form of the change
------------------------

The first form of the change held only the output side's level low for 3
cycles and the router's own level low for 3 cycles. On it every run passed
except ``link_dips`` with ``dip=1``, which failed on the input side::

  ERROR ... input 0 VC 3: credit returned beyond DEPTH
  ERROR ... counter 3 of port 0 reads 1, expected 0

The partner rose after one cycle and sent at once. The router took the
flit, its flush in the cycle after the fall found something to clear and
lowered ``rx_ready`` a cycle later, and the partner then restored the
flit's credit while the flit was stored. The IN register now drops a flit
taken in the cycle before ``rx_ready`` falls (*Essexite-RTR plan*, section
Short level dips).

Release 1.1
-----------

Every ``make bench`` entry passes, the five dip entries included. The
workload gives 741,856 ppm, the saturated run 749,700 ppm and the latency
run 7 cycles, as on release 1.0. Every cycles figure is unchanged except
those of the two ``reset_minimum`` runs, 24,586 to 24,630 and 24,384 to
24,428, because the router's own flush dips there now last 3 cycles.
Sign-off's bench check (``--only lock,design,bench``, the 12 runs of
``design.json`` in Verilator) passes at the router on release 1.1, 15 of
15 items.
