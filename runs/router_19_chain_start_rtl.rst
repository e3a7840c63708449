Router, tile chain starts in the RTL
====================================

Run ``router_18`` failed sign-off's RTL check and left the equivalence check
open on the 32 tile ``scan_in`` pins. The stitch stage had put a register at
the start of each tile chain, beside its port on the west edge, so with
``scan_en`` at 0 each pin held the registered, inverted scan input where the
RTL and the synthesized netlist have the port itself. Sign-off's
``[[inserted]]`` entry names only the router's own ports, so a register
added in layout in front of a block's pins is a difference. The RTL check
also left the next states of two ``u_vc_allocator.busy`` bits undecided
beside that difference.

The router's RTL now holds these registers (``scan_start``, one for each of
the 32 tile chains, without reset). The tiles take the inverse, so that
synthesis maps each onto a ``DFFHQNx1`` whose ``QN`` drives the tile pin
with no inverter. A first version registered the inverted input, and
synthesis then put an inverter on each side of the flop, which the stitch
stage refused. The stitch stage now finds the 32 registers by name, keeps
them out of the top's four chains, takes out the buffers between each one
and its tile pin, ties ``SI`` to the data input and moves it into the west
strip, as it did with the registers that it created before.

The clock tree stage matched the old registers by the name ``scan_start_N``
and hung them on the tap of the chain-end registers. The RTL registers do
not match that name and stayed on the tap of the top's other registers. When
the stage was changed to match them, the setup repair at global routing
reached -4.0 ps, then timed the result in full at -216.8 ps and undid all of
it. Routing ended 72.3 ps short on the credit levels between tile 7 and
tile 0::

    u_tile0/credit_one_in[28] (port_tile) 1006.3 1078.6  -72.3 (VIOLATED)
    u_tile3/credit_two_in[18] (port_tile) 1000.7 1071.9  -71.1 (VIOLATED)

The long nets on that path had been sized down to ``BUFx3`` where the
closed layout has ``BUFx12f``. The start registers therefore stay on the
other registers' tap, and the stage says so.

=====================================  ==============  ==============
Figure                                 ``router_18``   ``router_19``
=====================================  ==============  ==============
ECO, setup at SS                       +16.4 ps        +42.9 ps
ECO, hold at SS                        +30.8 ps        +35.2 ps
ECO, hold at FF                        +3.9 ps         +4.2 ps
sinks on the chain-end tap             64              32
=====================================  ==============  ==============

Sign-off's equivalence and RTL checks were run alone on this layout
(``signoff run signoff/router.toml --only rtl,equiv``). Every item passed,
and each check failed only because the three pending rows for these
differences no longer matched anything::

    FAIL  equiv        6 of 7 items passed, 32 s
            fail pending/macros: nothing fails under the pending row router:equiv:macros: remove the row
    FAIL  rtl          6 of 8 items passed, 44 s
            fail pending/macros: nothing fails under the pending row router:rtl:macros: remove the row
            fail pending/registers: nothing fails under the pending row router:rtl:registers: remove the row

The rtl check proved 1,477 of 1,477 registers' next states and 9,512 of
9,512 tile inputs equal to the RTL. The three rows are removed. The whole
sign-off and the project's checks of this layout are those of the release
build.
