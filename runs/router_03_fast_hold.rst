Router, hold at the fast corner on the link inputs
==================================================

The layout of run ``router_02`` meets flat timing at SS, but at FF hold misses
on the link inputs into the tiles, as it did on the trial layout (-5.5 ps)::

    Startpoint: rx_data[642] (input port clocked by clk)
    Endpoint: u_tile5/u_input.in_data_q[2]$_SDFF_PP0_
      239.64   clock arrival of the reference register (mean)
      283.37   data arrival time
      277.54   clock at u_tile5/u_input.in_data_q[2] (behind u_in_gate)
      289.80   data required time
       -6.43   slack (VIOLATED)

220 endpoints miss, and more than 5,000 lie within 10 ps of their limit. The
port's minimum input delay is 0 from the mean clock arrival, but the input
register sits behind a clock gate and is clocked 38 ps after that mean. The
path has only the top's port buffer and the tile's input buffer in it. The
top's flow read only the SS views, so nothing repaired hold at FF.

Tries
-----

Three layouts read SS and FF together and repaired hold at both.

============================  ============  ==============  ==================
Layout                        Hold buffers  Route, last     Violations
============================  ============  ==============  ==================
Strip 5.4 um, margin 10 ps    1,133 + 2     4th iteration   4,871 (4,685 M7)
Strip 5.4 um, margin 2 ps     1,145 + 110   1st iteration   114,758
Strip 8.1 um, margin 10 ps    1,224 + 104   3rd iteration   6,503 (6,318 M7)
============================  ============  ==============  ==================

Nearly every shorted pair was the net from a port buffer to its hold buffer
and the net from a hold buffer to the tile's link pin, on M7 just below the
tile's south edge (``net24065``, ``input24065`` to ``hold33717``, against
``net33339``, ``hold33718`` to ``u_tile0/rx_data[58]``). The link pins are
0.36 um apart on M5, and a second cell on each net leaves no room to reach
them. A taller strip did not help, since the crowding is at the pins. None of
these routes was finished, and the flow went back to the SS views alone.

What follows
------------

The delay belongs inside the tile, behind each link pin, where the input
unit's cells already are. The tile's link inputs can be given a minimum input
delay below 0 (about -15 ps) so that its own flow repairs them. The top's
hold at FF stays open until a tile built so is in the views.
