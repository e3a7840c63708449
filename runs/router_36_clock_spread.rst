Top, the clock's spread over both levels and the gated branches
================================================================

Release 1.4 (commit ``0271701``, runs ``port_tile_29`` and ``router_35``)
has a clock skew of 98.5 ps at SS over every register of both levels,
against the limit of 100 ps, and an insertion delay of 580.1 ps. Release 1.5
asks for at most 85 ps at SS with the insertion no more than 580.1 ps. This
record names the registers at both ends of the spread and what put them
there, then reads a change to the top's clock tree on two builds of both
levels.

What was run
------------

* Release 1.4's sign-off netlists and parasitics (run ``router_35``'s
  build), loaded flat as ``make check-clock`` loads them, at SS, TT and FF
  in sessions of their own: the late arrival at every register's clock pin
  and the cell that drives it, and the clock path of the latest and
  earliest registers (diagnosis, not committed).
* Release 1.5's top clock tree stage, ``flow/release_1_5/router/cts.tcl``,
  with release 1.5's top hold ECO, ``flow/release_1_5/router/eco.tcl``, in
  two builds of both levels that differ only in the tile, each in a work
  copy's own build folder at 6 layout threads:

  - ``router_36``: release 1.4's tile, rebuilt from synthesis and equal to
    run ``router_35``'s byte for byte (its final DEF and views against
    ``runs/router_35.sha256``), under a top built from release 1.4's
    stages with the two new stage scripts
    (``make router-finish ROUTER_1_4_CTS_SCRIPT=... ROUTER_1_4_ECO_SCRIPT=...``).
  - ``port_tile_34`` and ``router_37``: ``make release_1_5`` with
    ``TILE_1_5_SDC=constraints/port_tile.sdc``, that is release 1.5's flow
    on release 1.4's budgets: release 1.4's tile with its chain links
    padded (stage ``links``), and the top built against that tile's views.

  For each, ``signoff run signoff/router.toml --only parasitics`` (and for
  ``port_tile_34`` ``signoff run signoff/port_tile.toml --only slack``) with
  an ``--out`` of its own, then ``make check-clock``.

Release 1.4's spread
--------------------

=================  ==========  ====================================================  ==========  ================================================================
Corner Latest, ps              Register                                              Earliest    Register
=================  ==========  ====================================================  ==========  ================================================================
SS                 580.1       ``u_config_decoder.value[9]``                         481.6       ``u_tile7/u_input.g_vc[1].g_entry[3].data_q[71]``
TT                 433.0       ``u_config_decoder.value[9]``                         365.5       ``u_tile7/u_input.g_vc[1].g_entry[3].data_q[80]``
FF                 349.1       ``u_config_decoder.value[9]``                         296.6       ``u_port_counters.g_port[5].g_counter[2].low[0]``
=================  ==========  ====================================================  ==========  ================================================================

The skew is 98.5 ps at SS, 67.5 ps at TT and 52.5 ps at FF. At SS the
tiles' 64,960 registers lie between 481.6 and 514.0 ps and the top's 1,535
between 492.4 and 580.1 ps, so the top's latest registers set the skew.

* The latest end is the configuration decoder's value register, 32
  registers behind the gate ``u_config_decoder.u_value_gate``. The tree
  builder balances a gated branch against the rest of the tree, and it
  gave this branch three buffers of one load each between the gate's own
  buffer and the leaf (gate output 476.1 ps, then 501.5, 525.0, 550.4 and
  the leaf at 577.2 ps), although the 32 registers stand within 6 um of the
  gate. The next branch, the high half of port 0's first counter (28
  registers behind ``u_port_counters.g_port[0].g_counter[0].u_high_gate``),
  has one extra level and ends at 548.5 ps. Every other gated branch of
  the top ends by 535.7 ps.
* The top's registers are hung on taps at the spine's centre, and each tap
  is delayed in steps of one ``BUFx4`` (about 26 ps at SS) until the mean
  of its registers meets the tile's latest register, which the tile's slow
  view gives as its insertion. The gated tap took five such buffers. Its
  mean meets the target, so the branches above spread on both sides of it.
* The earliest end at SS and TT is the fourth entry of virtual channel 1 in
  ``u_tile7``'s input FIFO, a gated branch of the tile's own tree, in the
  tile whose clock pin the top's H-tree reaches first (291.2 ps against
  298.2 ps for ``u_tile1``; the eight pins lie within 7.0 ps). The tile's
  latest register is a route-table row behind its gate (``u_tile1``, row
  61, 514.0 ps). The loop balance sets the allocator loop registers' leaves
  to the mean and places neither end.
* At FF the earliest end is a counter's low half behind its gate, one
  ``BUFx12f`` below it.

The change
----------

After the tap delays, the top's tree stage now takes buffers out of a gated
branch whose latest register ends more than 30 ps past the tile registers
(in the stage's placement estimate, where the tile registers stand at the
target of the tap delays). A buffer that is the only load of another buffer
goes, nearest the gate first, and its loads are driven by that buffer. The
buffer that the gate drives stays: with it taken out in a first trial, the
gate's own weak drive made a counter branch 54 ps later, not sooner, and
the skew read 123.2 ps. The tree's other settings are release 1.4's
(``BUFx24`` root, ``BUFx16f`` trunk, ``BUFx12f`` taps and H-tree, register
trees of ``BUFx4`` to ``BUFx12f``, five ``BUFx4`` delays on the gated tap).

Both builds took out three buffers: two of the configuration decoder's
branch (``clkbuf_1_0_0`` and ``clkbuf_2_0__f`` of net ``_03975_``) and the
middle level of the counter branch (``clkbuf_1_0__f`` of net ``_03977_``).
The top's hold ECO of release 1.4 stopped on these tops (below), so both
were built with release 1.5's ECO.

=======================  ===========  ===========  ===========  ================
Build                    Skew SS, ps  Skew TT, ps  Skew FF, ps  Insertion SS, ps
=======================  ===========  ===========  ===========  ================
``router_35`` (1.4)      98.5         67.5         52.5         580.1
``router_36``            56.9         34.5         29.1         532.0
``router_37``            73.0         51.2         40.7         550.9
=======================  ===========  ===========  ===========  ================

In ``router_36`` the latest register at SS is a counter's high half
(``g_port[7].g_counter[3].high[0]``, 532.0 ps) and the earliest is still
``u_tile7``'s FIFO entry (475.1 ps). In ``router_37`` the latest is the
trimmed counter branch (``g_port[0].g_counter[0].high[20]``, 550.9 ps),
18.9 ps after ``router_36``'s latest register.
Three clock buffers fewer take a little clock power away; the release
build's power check gives the figure against release 1.4.

The top's hold ECO
------------------

Any change to the top's tree moves the repairs behind it, and release
1.4's top hold ECO stopped twice on these builds:

* On ``router_37``'s first build the chain starts ``scan_start[*]`` and
  ``tile_rst_n`` read up to 22 ps under hold at FF from the scan ports. The
  ECO left a port-launched end alone unless the hold buffer that drives it
  could grow by a site (the gap listed in release 1.4's known weaknesses,
  run ``router_32``). Release 1.5's ECO inserts hold buffers at such an
  end's pin, up to three, while setup stays over 40 ps.
* On ``router_36``'s first build the port buffers that the ECO swaps for
  ``HB2xp67`` read fine on the old wires, but once routed afresh some drove
  long new routes to the tiles' link pins (352 ps of slew against 320) and
  their ends fell 29 ps under setup. Release 1.5's ECO reads every swapped
  buffer again after routing, swaps back those under 10 ps of setup or over
  290 ps of slew, and routes their nets again.

Both tops then passed the ECO (flow extraction, after: ``router_36`` setup
+50.6 ps at SS, hold +2.0 ps at FF; ``router_37`` +40.9 and +2.3 ps).

Not run
-------

Neither trial top was signed off beyond its parasitics, and neither was
checked for flat timing; the tile budgets that they were built for are
release 1.4's. Their windows are in the record *Tile, the pins' windows at
the top and the refined budgets*.
