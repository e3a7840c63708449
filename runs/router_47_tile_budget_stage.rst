Top, a stage for the top's side of the tile budgets
===================================================

Release 1.5's top left 11 of the tile's port bits outside their budgets,
two of them by about 52 and 56 ps, because none of its stages held the
top's side of a budget. This record gives the stage that does and its
three runs.

The stage
---------

``flow/release_1_6/router/budgets.tcl`` runs on the routed top after the
hold stage. It measures each tile pin's window in func and shift mode at SS
and FF as ``make check-tile-budgets`` does, against each tile copy's
reference register, and repairs the pins short of their budget with its
guard plus an aim that covers the gap to sign-off's extraction (6 ps of
setup, 20 ps at outputs that top registers capture, 14 ps at the
configuration inputs, 4 to 11 ps of hold). It makes the worst path's cells
faster (a lower threshold, a larger drive, a shorter delay cell, and a link
input's shortest delay cell back to its port buffer), drives a link
output's port buffer straight from the tile pin where the wire took a
detour, and adds hold cells at a pin short on hold. A change is kept only
where its pin gains, no pin within 10 ps of its aim falls under it, and
the top's paths through the cell keep 40 ps of setup and 10 ps of hold.
The stage legalizes and routes its changes, in up to two rounds.

Runs
----

=====================================  ==============  ==============  ==============  ==============
Figure                                 ``router_45``   ``router_46``   ``router_47``   ``router_49``
=====================================  ==============  ==============  ==============  ==============
top under the stage                    release 1.5     release 1.6     release 1.6     release 1.6
port bits not covered before           11              not read        not read        not read
port bits not covered after            0               3               1               0
top setup / hold, sign-off             +37.1 / +10.5   +32.0 / +5.0    +33.6 / +4.9    +33.6 / +4.7
flat setup / hold                      +43.6 / +5.8    not run         +43.0 / +6.1    +43.1 / +6.1
=====================================  ==============  ==============  ==============  ==============

On release 1.5's top (``router_45``, a copy of run ``router_41``'s layouts)
the stage took ``scan_out[2]`` of ``u_tile2`` from -55.7 to +48.2 ps, by
eight repeaters swapped to LVT or larger, and ``rx_ready`` of ``u_tile0``
from -51.7 to at least +5.9 ps, by driving its port buffer from the tile
pin. It made 62 cells faster and inserted 55.

On the mended tile's top (``router_46``) three pins stayed out::

    u_tile3/tx_credit[1] -max short by 24.9 ps in func and shift
    u_tile5/va_gnt[0] -min short by 15.2 ps in func and shift
    u_tile4/cfg_index[1] -max short by 4.1 ps in func and shift

The hold stage had put ``HB2xp67`` on every tile's ``tx_credit[1]``, and the
stage's shortest step, ``HB1xp67``, left them 21 to 29 ps short. It now
steps that cell back to ``BUFx2`` under its hold guard (+48.5 ps each), and
the configuration inputs, which sign-off read 10.5 ps worse than the
stage's session, aim for 14 ps. ``router_47`` then leaves ``va_gnt[0]`` of
``u_tile5`` alone: its earliest arrival lies 15.2 ps under the hold side of
117 ps, and a hold cell at the pin costs about 45 ps at SS, more than the
grant's setup margin, so the stage takes it back. Flat hold on that input
is +118.5 ps at FF. The first release build (``router_48``) repeats
``router_47`` byte for byte.

The earliest grant into that pin leaves the allocator's ``ahead[63]``
register and joins the grant's latest path only at the last gates, so the
stage now walks the earliest path back from a pin that a hold cell at the
pin cannot mend and tries one at each cell input on the way, nearest the
pin first, under the same guards. In ``router_49`` one ``HB1xp67`` ahead of
``rebuffer11568/A`` took the pin from -5.9 to +19.4 ps of hold margin in
the stage's session with no setup cost, and the check passes on every pin.

Not run: the stage's figures against sign-off on every pin (only the
check's worst pins were compared).
