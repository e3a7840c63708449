Router, IR drop with and without the tiles' current
===================================================

The top's IR drop at 1.25 times the workload's power rose from 1.247% (VDD)
in run ``router_18`` to 1.492% in the trial build of commit ``7912c42``,
while the router's power fell from 64.5 to 61.4 mW. Run ``router_21``
rebuilt commit ``89c51f9``, the layout of ``router_18``, from an empty build
folder, and its ECO stage ended at ``router_18``'s figures (setup +16.4 ps
at SS, hold +3.9 ps at FF). Run ``router_22`` took the layout of
release 1.0, which the trial build of ``7912c42`` had too, into a clone of
``7912c42``, whose testbench gives the former workload. Each was judged by
sign-off's power and ir checks only, once with each tile at 0 mW and once
at the 5.28 mW that the tile's own power check gives on the former
workload. The second case used a configuration outside the repository that
adds the tile's power to ``signoff/router.toml``.

Cause
-----

``router_18``'s top figures were solved with no current in the eight tiles.
The rebuild with the tiles at 0 mW gives them exactly, and the maps that
``make check-ir`` draws from it equal, byte for byte, the maps committed
from ``router_18``. The power check of that run still counted the tiles,
since its total of 64.51 mW is 22.24 mW of the top's own cells and 8 times
5.28 mW. Why the ir check then left them out was not found. The sign-off
version that ran ``router_18`` is not recorded, and in every run made here
the power and ir checks agreed.

::

    89c51f9, tiles at 0 mW:     drop/VDD: 0.99771 % ... at clk_root39551 (259.524, 116.37)
    89c51f9, tiles at 5.28 mW:  drop/VDD: 1.2156 % ... 8.51 mV at u_tile5 (195.786, 191.046)
    7912c42, tiles at 5.28 mW:  drop/VDD: 1.1936 % ... at u_tile5

The bump feed points, the grid's DEF section and the analysis scripts are
the same in both builds. With the tiles counted, the worst drop lies on
tile 5's M6 pins (VDD) and tile 2's (VSS) on both layouts, where sign-off
puts each tile's current at the middle of its seven straps a rail.

Figures
-------

Top drop at 1.25 times the workload's power, VDD and VSS:

=====================================  ==================  ==================
Layout                                 tiles at 0 mW       tiles at 5.28 mW
=====================================  ==================  ==================
``89c51f9`` (``router_18``)            1.247%, 1.066%      1.519%, 1.510%
release 1.0's layout, ``7912c42``      1.207%, 1.188%      1.492%, 1.491%
=====================================  ==================  ==================

The new layout reads slightly lower than the old one on the same workload,
since the top's own power fell from 22.2 to 19.1 mW. The release's
2.055% and 2.085% follow from its higher power on the paced workload. With
the tiles counted, the earlier build's sums would have read 1.944% and
1.963% against 3%.

What was not checked
--------------------

The reason for the missing tile current in ``router_18`` stays open. The
rebuild also showed that ``make router-gds`` on an empty build folder
stopped in the tile's GDS merge, which inherited the router's cell list.
That is fixed in the Makefile include of the router level.
