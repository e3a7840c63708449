Tile, release 1.4 closed on its own netlist
===========================================

Release 1.4's tile stages had closed only release 1.3's netlist, and to
-1.4 ps of setup and -0.9 ps of hold at FF (*Release 1.4, layout trials for
power*, section Release 1.4's stages end to end). On release 1.4's own
netlist (20,900 cells, 133 clock gates) they did not reach the spares. Run
``port_tile_20`` is the first sign-off of a finished tile on that netlist,
with the chain's delay cells below already in place, and run
``port_tile_21`` the closed one, both from ``make port_tile-gds``
in a build folder of the working copy at 6 threads. ``port_tile_21`` was
built twice into empty folders and gave the same DEFs byte for byte.

Chain hold and the utilization band
-----------------------------------

The spares stage stopped at once:

::

  spares: 12 groups of 1.2830 um2, 15.40 um2 in all; utilisation 54.139% now, 54.313% with them
  Error: spares.tcl, 49 spares: the tile would reach 54.313%, over 53.0%

The clock tree stage's hold repair had put 3,017 buffers into the tile
(+4.9% of cell area), 2,852 of them in front of a scan input. The chains
are stitched by place, and in the bit-sliced datapath 6,557 of the 8,104
chain links join registers behind two different gates. Such a link carries
the skew of the two branches and the derates of both, and at the fast
corner about 1,000 of them fell under the repair's 5 ps. The repair put one
to three ``BUFx2`` on 2,852 links, about 1,850 of which already had 5 to
10 ps. Release 1.4 gates 25 more branches than release
1.3, whose trial took 1,130 hold buffers. A chain stitched gate by gate
took 166 hold buffers instead but 70 mm more wire, since the placer then
pulled each entry's flops into rows, and was dropped.

The clock tree and routing stages now pad each register pin under 5 ps of
hold, chain links and the link inputs into the gated input register, with
one ``HB1xp67`` to ``HB4xp67`` (RVT), the smallest that meets it, and leave
the built-in repair only what is left (``pad_holds`` in
``flow/release_1_4/port_tile/balance.tcl``). The tile holds 1,475 such
cells and 214 repair buffers, and reaches 52.70% with the spares.

Loop registers' clock
---------------------

On the first finished tile the allocator loop ends had too little room
between setup and hold:

::

  fail setup/func/SS: -0.002994 ns (at least 0), sa_gnt to u_input.rx_credit[2]$_SDFF_PP0_/D
  fail hold/func/FF: -0.003183 ns (at least 0), sa_gnt to u_input.request_port[0]$_SDFF_PP0_/D

The port budgets count from the mean clock arrival, and the loop registers
on ``clknet_leaf_57_clk`` and ``clknet_leaf_58_clk`` came 10.5 ps after it
at SS and 6.6 ps at FF (sign-off's sinks, mean 201.5 and 113.7 ps). The tree
builder had delayed those leaves, which lie next to the clock root, with a
``BUFx4`` of one load ahead of a ``BUFx4`` leaf, the slowest pair, where
the neighbouring leaves took a ``BUFx6f``. A late capture register costs the
loop inputs' hold at FF more than it gives their setup at SS. Each leaf of a
loop register and the buffer of one load ahead of it now take the pair of
drives from the tree's own list (``BUFx4``, ``BUFx6f``, ``BUFx8``) that
brings the leaf nearest the mean (``balance_loop_leaves``). This runs behind
the tree, on the global routes and again on extraction, because the
estimates put the free leaves about 5 ps earlier than extraction does. The
12 leaves end within 1.2 ps of the mean at SS behind the eco stage, and
within 2 ps at SS and 2.2 ps at FF behind the spare registers' load. The
loop registers stay on ungated leaves, and against the builder's tree five
``BUFx4`` became ``BUFx6f`` (1,129 buffers as before).

Loop balance
------------

Many loop ends have setup and hold on the same few cells, such as ``sa_gnt``
through one ``OAI22`` into ``u_input.request_port[0]``, and release 1.0's
padding (``pad_loop_holds``) put ``BUFx2`` pads on branches that set other
ends' setup, and took SLVT cells back to LVT for hold. The new balance
(``balance_loop_paths``) works on the ends that the loop inputs reach, at
6.0 ps of setup and 3.3 ps of hold at FF, 0.5 ps at TT and SS. For the
worst end it tries every drive of each cell on the binding path that is not
slower in threshold voltage, every drive of the capturing register, SLVT
buffers and delay cells in front of each input pin of the hold path behind
the port buffer, and taking a pad out. A move first counts by the margin
that pads could then make of the end, with a picosecond of hold bought for
about 1.7 ps of setup, then by the margin itself. No other loop end may fall
under its own margin, nor the design's worst setup and hold.

It runs behind the tree, on global routes in the release 1.4 routing stage
(``flow/release_1_4/port_tile/route.tcl``), and in the new stage
``flow/release_1_4/port_tile/eco.tcl`` on extraction, where the changed
cells are legalized with every other cell held and their nets routed again,
four times. The third and fourth passes let ends that share cells fall as
far as the worst margin of all, and the last one only sizes. The spares
stage balances once more in place behind the spare registers' clock load
and leaves the loop cone out of its own tuning, and the finishing stage is
``flow/port_tile/eco_finish.tcl``, which pads nothing. In ``port_tile_21``
the routing stage ends 50 loop ends under the aims, worst -3.7 ps, and the
eco stage 11, worst -2.5 ps on the flow's extraction.

Results
-------

==========================================  ====================================  ====================
Sign-off, slack and electrical              ``port_tile_20``                      ``port_tile_21``
==========================================  ====================================  ====================
setup at SS                                 -3.0 ps                               +5.7 ps
worst setup path                            ``sa_gnt`` to                         ``xb_vc[3]`` to
                                            ``rx_credit[2]``                      ``credits_q[1][4]``
setup at TT / FF                            +40.8 / +64.5 ps                      +45.9 / +67.2 ps
hold at FF                                  -3.2 ps                               +3.0 ps
worst hold path at FF                       ``sa_gnt`` to                         ``cfg_cmd_ready`` to
                                            ``request_port[0]`` ``rx_credit[0]``
hold at TT / SS                             -2.4 / -0.3 ps                        +2.5 / +3.3 ps
output setup at SS                          +29.8 ps                              +30.9 ps
electrical checks                           pass                                  pass
utilization with the spares                 52.98%                                52.70%
placed cells                                                                      27,145
SLVT share                                                                        2.96% (804)
==========================================  ====================================  ====================

Sign-off's power check of ``port_tile_21`` reads 4.840 mW at the workload
(clock 1.104, internal 2.917, switching 1.902, leakage 0.021 mW), against
5.696 mW for release 1.3's tile (run ``router_28``). Its sinks lie at 202.9
ps on average at SS (190.9 to 213.6), 145.9 ps at TT and 114.4 ps at FF
(106.6 to 121.4), against 195.5 ps at SS for release 1.3's tile, so the new
tree has 7 ps more mean insertion on this netlist, not the 15 ps less that
the trial on release 1.3's netlist gave. The placed cells are 20,781 of
logic, 1,686 repair buffers, 1,641 port buffers, 1,129 clock buffers,
1,475 delay cells and 214 buffers for hold, 36 SLVT loop pads, 168 spares
and 15 others.

The flow's extraction reads the loop inputs within about 2 ps of sign-off,
either way. It reads the tile's outputs about 30 ps worse than sign-off
(+0.9 against +30.9 ps on ``credit_one[2]``); the flow takes one reference
register for all corners and sign-off one for each, and the cause was not
looked into further. Four earlier builds on the way to ``port_tile_21``,
which differed only in the eco stage's passes and second hold padding, gave +4.8
to +7.9 ps of setup and +2.4 to +3.3 ps of hold at FF at sign-off, each
missing one floor by 0.2 to 0.4 ps. The margins of ``port_tile_21`` over the
floors (0.7 ps of setup, 0.2 ps of hold) are therefore smaller than the
spread between such builds, and a change to the tile's netlist or stages
must be judged by sign-off again.

Not run or not done
-------------------

Only sign-off's slack, electrical and power checks were run, and the tile's
views were made (``make port_tile-views``). DRC, LVS, equivalence, the
bench, the frozen, clock and IR checks, the project's own checks and the
top against the new views were not run. The clocks' figures above are the
sinks of sign-off's slack check, not its clock check. A setup repair of the
loop cone by sizes alone ahead of the balance (+0.8 ps of setup, -0.7 ps of
hold at FF), and a guard that let other ends fall to the worst margin in
every pass (+3.1 and +2.3 ps), each made the result worse and were dropped.
