Tile, the pins' windows at the top and the refined budgets
==========================================================

Release 1.4's tile budgets were set before any layout, from the allocator
loop's table, with a hold side of 0 ps on every port. This record measures
what the top does at each tile pin on two builds of both levels that differ
only in the tile, sizes a guard from how far the windows moved between
them, and derives release 1.5's budgets. Both builds carry release 1.5's
top clock tree (record *Top, the clock's spread over both levels and the
gated branches*): ``router_36`` over release 1.4's tile, and ``router_37``
over ``port_tile_34``, release 1.4's tile with its chain links padded.

What was run
------------

* ``make check-tile-budgets TILE_SDC=constraints/port_tile.sdc`` on each
  build's sign-off netlists and parasitics (``--only parasitics`` for the
  top, the tile's from its own ``--only slack`` run), in each work copy.
  ``scripts/tile_windows.tcl`` loads both levels flat, one session a mode
  and corner, and for every pin of every tile instance reads, against that
  instance's reference register (the one nearest its registers' mean clock
  arrival, on the edge that the tile's own timing takes from it): an
  input's latest arrival at SS, at its loads inside the tile, and its
  earliest at FF, at its driver; an output's earliest setup required time
  at SS and latest hold required time at FF. ``scripts/tile_budgets.tcl``
  keeps the binding instance of each pin and judges it against the budgets
  with guards of 10 ps (setup) and 5 ps (hold), crediting an output with
  the tile's own uncertainty (30 and 8 ps), which its sign-off guarantees.
* ``scripts/tile_budget_values.py`` on the two tables: each port's binding
  figure over its bits, instances and modes in each build, its guard, and
  the budget that covers both builds.
* The same check on release 1.4's own layouts (run ``router_35``'s build)
  with release 1.4's budgets.

Coverage of release 1.4's budgets
---------------------------------

Release 1.4's budgets do not cover the top. On ``router_35``'s layouts 281
port bits fail, on ``router_36``'s 280 and on ``router_37``'s 276:

* Every link input (``rx_*``, ``tx_credit``, ``tx_ready``): the top's link
  hold buffers take the latest arrival to 513 to 537 ps, past the 490 ps of
  the budget (``rx_data[13]`` of ``u_tile5`` arrives at 1037.2 ps behind an
  87 ps ``HB3xp67`` in ``router_35``).
* The scan inputs (up to 650 ps), ``rst_n`` (up to 632 ps), ``cfg_wdata``
  (up to 597 ps) and ``spine_in`` (up to 555 ps), against 490 and 500 ps.
* A few link and scan outputs on their setup side.

No input arrives before its 0 ps hold side: the earliest are ``tx_credit``
(8.7 ps at FF) and ``tx_ready`` (9.3 ps). The loop inputs arrive no sooner
than 122.9 ps (``va_gnt``), since the grant leaves a tile's request
register and crosses the spine and the allocator, and the top's inputs no
sooner than 47.9 ps (``credit_two_in``). For the outputs the tile's hold
side of 0 ps covers every window with at least 24 ps to spare.

The windows and the budgets
---------------------------

Figures are in ps against the instance's reference register, the worst of
the port's bits, instances and both modes. For an output the first pair is
the setup required time and the second the hold required time. The guard
is the movement of the port's figure between the two builds, at least 10
ps of setup and 5 ps of hold, which lie over the reference registers'
spread (4.8 ps late at SS and 2.3 ps early at FF among the 200 nearest the
mean). A ``-max`` is only tightened; an input's ``-min`` is its earliest
arrival less the guard; an output's hold side stays 0 ps.

===============================  ===============  ===============  =====  ===============  =====  ===========  ========
Port                             Late A / B       Binding          Guard  Early A / B      Guard  ``-max``     ``-min``
===============================  ===============  ===============  =====  ===============  =====  ===========  ========
``rx_data``                      533.3 / 525.2    ``u_tile0``      10.0   14.9 / 17.9      5.0    490 to 544   0 to -5
``rx_head``                      525.9 / 525.7                     10.0   19.1 / 22.1      5.0    490 to 536   0 to -5
``rx_tail``                      525.6 / 525.4                     10.0   19.0 / 22.1      5.0    490 to 536   0 to -5
``rx_valid``                     516.5 / 516.6                     10.0   15.2 / 18.2      5.0    490 to 527   0 to -5
``rx_vc``                        526.5 / 526.3    ``u_tile3``      10.0   19.0 / 22.0      5.0    490 to 537   0 to -5
``tx_credit``                    525.4 / 525.5                     10.0   8.7 / 11.7       5.0    490 to 536   0 to -5
``tx_ready``                     516.4 / 512.8                     10.0   9.3 / 10.1       5.0    490 to 527   0 to -5
``va_gnt``                       759.4 / 766.6                     10.0   122.9 / 124.0    5.0    825          0 to 117
``sa_gnt``                       764.2 / 773.5    ``u_tile3/7``    10.0   150.2 / 133.0    17.2   825          0 to 115
``xb_valid``                     754.1 / 772.5                     18.4   132.5 / 148.8    16.3   825          0 to 116
``xb_sel``                       697.5 / 730.9                     33.4   133.1 / 126.6    6.5    825          0 to 120
``xb_vc``                        747.3 / 750.7                     10.0   124.9 / 128.5    5.0    825          0 to 119
``cfg_cmd_ready`` 543.8 / 442.6                                    101.2  178.5 / 184.3    5.8    825          0 to 172
``scan_in``                      514.1 / 576.9                     62.8   78.5 / 96.5      18.0   490 to 640   0 to 60
``spine_in``                     555.1 / 553.1                     10.0   64.6 / 64.9      5.0    500 to 566   0 to 59
``credit_one_in`` 446.7 / 455.0                                    10.0   53.7 / 51.7      5.0    500          0 to 46
``credit_two_in`` 456.0 / 443.0                                    13.0   47.9 / 48.6      5.0    500          0 to 42
``cfg_wr``                       435.8 / 444.2                     10.0   108.0 / 108.2    5.0    500          0 to 103
``cfg_index``                    458.9 / 463.8                     10.0   90.6 / 111.2     20.6   500          0 to 69
``cfg_wdata``                    596.9 / 547.0                     49.9   90.9 / 99.9      9.0    500 to 647   0 to 81
``rst_n``                        632.4 / 570.5    ``u_tile7``      61.9   127.1 / 121.3    5.8    500 to 695   0 to 115
``rx_credit``                    489.3 / 493.1                     10.0   -24.7 / -26.5    5.0    490 to 491   0
``tx_data``                      486.8 / 490.5                     10.0   -24.4 / -26.2    5.0    490 to 494   0
``scan_out``                     459.5 / 464.3                     10.0   -31.6 / -45.2    13.6   490 to 521   0
``sa_port``                      232.5 / 227.5                     10.0   -91.7 / -86.9    5.0    820          0
``credit_two``                   226.2 / 243.9                     17.7   -105.5 / -107.1  5.0    820          0
===============================  ===============  ===============  =====  ===============  =====  ===========  ========

The other link outputs keep 490 ps and the other outputs to the top 820 ps;
``scan_en`` and ``tile_id`` are constant at the top and keep 490 and 500
ps with a hold side of 0. The binding instance is named where the summary
of the check gives it; the loop outputs bind in the outer tiles (``sa_port``
in ``u_tile6``, ``credit_two`` in ``u_tile0``), 120 um farther from the
allocators than tiles 1, 2, 5 and 6.

Setup budgets
~~~~~~~~~~~~~

No setup side is loosened. The loop inputs' latest arrival lies 51 ps or
more before their 825 ps, so they keep it and the flat check's 40 ps floor on the
loop stays where it was. The outputs to the top, the loop's launching end,
keep 820 ps: with the tile's 30 ps of uncertainty the tightest window,
``sa_port``'s, lies 67.5 ps beyond the budget and its guard. The ``-max`` of the link, scan, spine,
``cfg_wdata`` and ``rst_n`` inputs and of two link outputs and the scan
outputs is tightened to cover the windows, so the tile now assumes the
arrivals that the top in fact delivers. The specification's 450 ps at the
router's pins stays checked end to end by the router's sign-off.

Hold budgets
~~~~~~~~~~~~

Each input's hold side rises from 0 ps to its earliest arrival less its
guard: 115 to 172 ps for the loop inputs, 42 to 115 ps for the top's
inputs and 60 ps for the scan inputs. The link inputs are the exception.
Their rule would give them 3 to 14 ps, and the first release 1.5 build of
both levels on those figures (runs ``port_tile_35`` and ``router_38``)
stopped in the top's hold ECO, 9.7 ps under hold at FF on ``rx_data``:
the tile had dropped the hold delay behind its link pins, the ECO aimed
them at 10 ps, and 232 of the 289 hold buffers that it put in front of
them were legalised more than 5 um away in the full rows there and taken
back. The ECO now aims the link inputs at 2 ps, as release 1.4's did. Their hold side is
therefore -5 ps, under the window, so that the tile keeps that delay and
the flat check's floor on them, missed at 3.7 ps in ``router_36``, gains
5 ps. This was settled before the release build, which reads the budgets
as they stand here. A
tile-to-tile path (``credit_one`` to ``credit_one_in`` of another tile, the
spine) gives its hold slack to the receiving input only, and every output
keeps a hold side of 0 ps, so no slack is counted twice.

Guards
~~~~~~

Most windows moved by less than the least guards between the two builds.
The large movements are on ports whose paths the top synthesizes anew
against each tile's views and which have slack to spare (``cfg_cmd_ready``
101 ps on setup, against 281 ps to its budget, ``rst_n`` 62 ps, ``scan_in``
63 ps), and each port's own movement sizes its guard. On the ports that
bind the loop, the loop inputs moved by at most 33.4 ps late (``xb_sel``,
131 ps from its budget) and 17.2 ps early (``sa_gnt``).

Flat figures
------------

Over paths that are not wholly inside one tile (the top's own endpoints and
the far side of every tile pin), with release 1.4's budgets in the tile:

==================  =================================================  =====================
Build               Setup at SS, ps                                    Hold at FF, ps
==================  =================================================  =====================
``router_35``       54.6 (``credit_one``)                              5.5 (``tile_rst_n``)
``router_36``       47.5 (``credit_two``)                              3.7 (``rx_data[18]``)
``router_37``       57.4 (``credit_two_in``) -3.0 (``scan_start[1]``)
==================  =================================================  =====================

The hold figures of ``router_36`` and ``router_37`` are under the flat
floor of 5 ps on port-launched ends that the top's hold ECO left at 2 ps in
its own extraction: the flat check counts the port budgets from the mean
over both levels' registers. Release 1.5's ECO aims the ends that the scan
ports launch at 10 ps, and the link inputs take 5 ps more hold delay inside
the tile (above).

Not run
-------

Neither trial pair was signed off whole or judged by ``make
check-flat-timing``. The budgets were set once from these two builds; the
release build's budget check judges the final layouts against them.
