Router, final sign-off of this pass
===================================

Run ``router_12`` is ``signoff run signoff/router.toml --record`` on the
layout of ``router_11``, after the tile's own passing run ``port_tile_09``.
It ended::

    OPEN  goals        1 of 2 items passed, 0 s
    SIGNOFF OPEN router (not signed off): 28 passed; open: goals

The open goal is ``bench_accepted_ppm`` at 617,918 against 780,000, which
stands in ``signoff/pending`` with its cause. Every other check passed,
DRC and LVS included (the DRC deck ran on 185 of the die's 924 windows).

The project's own checks (``make router-checks``) on the same netlists and
parasitics:

==============================  ==========================  ==============
Check                           Figure                      Limit
==============================  ==========================  ==============
flat setup, func, SS            -15.0 ps                    0 (fails)
flat hold, func, FF             +2.2 ps                     0
flat, shift, SS and FF          pass                        0
clock insertion, SS / TT / FF   494.8 / 370.3 / 300.0 ps    600 ps
clock skew, SS                  63.8 ps                     100 ps
tile clock pins, SS             8.5 ps                      30 ps
SLVT, tile / top                3.04% / 2.95%               32%
IR at 1.25 times, VDD / VSS     1.833% / 1.775%             3%
scan shift                      36 chains, 48,589 flops
four-state reset                no unknown control output
==============================  ==========================  ==============

``make handoff`` then wrote the hand-off views of both levels under
``build/handoff/``. The flat setup miss is described in ``router_10``.
