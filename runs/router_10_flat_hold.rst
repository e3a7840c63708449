Router, flat hold on the link inputs
====================================

Sign-off of run ``router_09`` passed every timing item at the top, which
it judges with the tile's Liberty views. The project's flat timing of both
levels (``make check-flat-timing``, on sign-off's netlists and parasitics of
both levels) did not::

    FIGURE flat_setup_slack_func_SS_ps -15.0
    FIGURE flat_hold_slack_func_FF_ps -5.8
    Startpoint: rx_data[136] (input port clocked by clk)
    Endpoint: u_tile1/u_input.in_data_q[8]$_SDFF_PP0_

In the flat design the port budgets count from the mean clock arrival over
the registers of both levels. The tiles' input registers sit behind the
input unit's clock gate, about 40 ps after that mean at FF, while the
ECO stage, which times the tiles by their views, read these ends with more
than 12 ps. The ECO stage now swaps the port buffer of every link input of
the tiles (``rx_*``, ``tx_ready``, ``tx_credit``) for the hold buffer of the
same width, unless setup at SS would drop under 45 ps; none was kept.

======================  ==============  ==============  ==============
Figure                  ``router_09``   ``router_10``   ``router_11``
======================  ==============  ==============  ==============
port buffers swapped    191             1,068           1,108
flat hold, func, FF     -5.8 ps         -1.7 ps         +2.2 ps
flat setup, func, SS    -15.0 ps        -15.0 ps        -15.0 ps
sign-off slack (top)    36 of 36        36 of 36        36 of 36
======================  ==============  ==============  ==============

``router_10`` left ``tx_ready[1]`` into tile 1 at -1.7 ps, so ``router_11``
adds ``tx_ready`` and ``tx_credit``.

The flat setup miss is open. Its paths run in func mode from the last flop
of a north tile's scan chain (``u_tile7/spine_out[1]``, behind the spine
register's clock gate, clocked 57 ps after tile 0's registers) across the
die to ``scan_out[28]`` on the west edge, through eight repeaters that take
about 430 ps. The router's sign-off, with the tile's views, reads the same
ports with positive slack. A faster route for those four nets, or chains
that end on an ungated flop near the tile's west end, were not tried.
