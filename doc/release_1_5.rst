Essexite-RTR release 1.5
========================

Release 1.5 is the router of commit ``eeb4149``. Its function, RTL,
testbench, outlines, ports, pins and power grid are release 1.4's. What
changes is how the tile's port budgets are set and what the top's clock
tree does: the tile's budgets are refined from the arrivals that the top in
fact delivers at each tile pin, the loop stage spends the wider hold side
on setup, the tile's chain links are padded to the flat hold floor inside
the tile, and the top's tree no longer lets gated branches end far past the
tile registers. It was built from a clean clone of that commit into an
empty build folder with one command::

    make signoff SIGNOFF_FLAGS=--record HANDOFF_RUN_port_tile=port_tile_37 HANDOFF_RUN_router=router_41

That run rebuilt releases 1.0 to 1.4, compared release 1.3 with the sums of
run ``router_28`` and release 1.4 with those of run ``router_35``,
synthesized release 1.5 from ``rtl/`` with the tile's refined budgets
(``constraints/port_tile_1_5.sdc``), laid out both levels with release
1.4's stages and the stages of ``flow/release_1_5/``, ran sign-off on the
tile and then on the router, the project's own checks and the hand-off
views, in 83 minutes. Its sign-off runs are ``port_tile_37`` and
``router_41``. Nothing was run by hand in its build folder until the run had
ended.

The clock
---------

Release 1.4's skew of 98.5 ps at SS came from the top's gated branches: the
tree builder balances each against the rest of the tree, and it gave the
configuration decoder's 32 value registers three buffers of one load each
below their gate, 66 ps past the tile's latest register (run record *Top,
the clock's spread over both levels and the gated branches*). Release
1.5's top tree stage takes such buffers out, nearest the gate first, while
a branch ends more than 30 ps past the tile registers, and keeps the buffer
that the gate itself drives. The release build took out one, the first of
the three below the configuration decoder's gate buffer, which left that
branch 51.2 ps past the tile registers in the stage's estimate before and
under 30 ps after. The two trial builds took out three each. The tree's
other settings are release 1.4's.

=====================================  ==============  ==============
Figure at ``clk``, flat                Release 1.4     Release 1.5
=====================================  ==============  ==============
insertion delay at SS, TT, FF          580.1, 433.0,   530.7, 395.1,
                                       349.1 ps        325.1 ps
skew over every register, SS           98.5 ps         55.5 ps
skew at TT and FF                      67.5, 52.5 ps   39.0, 36.1 ps
latest register at SS                  configuration   configuration
                                       decoder         decoder
earliest register at SS                ``u_tile7``'s   a counter's low
                                       FIFO entry      half (top)
spread of the eight tile clock pins    7.0 ps          7.1 ps
reference arrival for port delays, SS  463.2 ps        454.7 ps
=====================================  ==============  ==============

The skew is 29.5 ps under the target of 85 ps and the insertion delay
49.4 ps under release 1.4's.

By sign-off's power check the top's clock network takes 0.899 mW at the
workload against release 1.4's 0.909 mW, and the tile's, whose tree keeps
release 1.4's settings, 1.068 mW against 1.104 mW. Both levels are new
builds, so the one buffer taken out cannot be told apart from the rest of
the 0.010 mW. The tile as a whole takes 4.796 mW against 4.840 mW. With the
wider hold side its clock tree, routing and loop stages padded 1,029
register pins against release 1.4's 1,475, and the links stage padded 555
more.

The budgets
-----------

*Essexite-RTR plan*, section Tile port budgets, gives the rules and the
budgets, and the run record *Tile, the pins' windows at the top and the
refined budgets* every port's window on the two builds that set them (runs
``router_36`` and ``router_37``) and its guard. In short:

=========================================  =================  =================
Tile pins                                  Release 1.4        Release 1.5
=========================================  =================  =================
link inputs ``rx_*``, ``tx_credit``,       490 / 0 ps         527 to 544 / -5 ps
``tx_ready``
loop inputs ``va_gnt``, ``sa_gnt``,        825 / 0 ps         825 / 115 to 172 ps
``xb_*``, ``cfg_cmd_ready``
``scan_in``                                490 / 0 ps         640 / 60 ps
``spine_in``                               500 / 0 ps         566 / 59 ps
``credit_one_in``, ``credit_two_in``       500 / 0 ps         500 / 46, 42 ps
``cfg_wr``, ``cfg_index``, ``cfg_wdata``   500 / 0 ps         500, 500, 647 /
                                                              103, 69, 81 ps
``rst_n``                                  500 / 0 ps         695 / 115 ps
``rx_credit``, ``tx_data``, ``scan_out``   490 / 0 ps         491, 494, 521 /
                                                              0 ps
other outputs                              490 or 820 / 0 ps  unchanged
=========================================  =================  =================

Each entry is ``-max`` / ``-min``. No setup side is loosened: the loop
inputs keep 825 ps, 51 ps or more past their latest arrival, and the tile's
outputs to the top keep 820 ps. Release 1.4's budgets do not cover release
1.4's own top: ``make check-tile-budgets`` fails on its layouts on 281 port
bits (link, scan, spine, ``cfg_wdata`` and ``rst_n`` inputs past their
``-max``, and a few link and scan outputs).

The tile's sign-off configuration carries the same figures with the reason
beside each entry.

The tile
--------

The tile is rebuilt from synthesis, since synthesis reads the tightened
setup sides. Its stages are release 1.4's but for three: the loop stage
aims the loop ends' setup at 10 ps, past the reference registers' spread,
and balances only where a loop end lies within 4 ps of the aims, which the
wider hold side leaves rare; the spare stage balances on the same
condition; and a new stage between the stage for the paths inside and the
fill pads every register pin under 7.5 ps of hold at any corner in the
flow's extraction (555 pins, nearly all chain links), places the pads with
every other cell held and routes only their nets.

================================================  ==============  ==============
Tile figure                                       Release 1.4     Release 1.5
================================================  ==============  ==============
setup at SS, by sign-off                          +5.7 ps         +12.1 ps
hold at FF, by sign-off                           +3.0 ps         +5.7 ps
setup floor held under the 200 nearest the mean   88 of 200       200 of 200
worst setup under them                            +1.77 ps        +10.50 ps
hold floor held under the 200 nearest the mean    71 of 200       200 of 200
worst hold under them                             +1.16 ps        +5.73 ps
loop inputs' setup, the flow's extraction         +4.5 ps         +11.8 ps
================================================  ==============  ==============

The worst setup path under sign-off's reference runs from ``xb_vc[1]`` to
``credits_q[1][2]``, and the worst hold at FF is a chain link between two
output queue words (``word_q[89]`` of entry 4 into ``word_q[90]`` of entry
2); hold at TT is +12.0 ps. The 200-register figures are ``make
check-tile-references`` on release 1.4's tile (run ``port_tile_29``) and on
release 1.5's (run ``port_tile_37``).

The top
-------

The top is synthesized, laid out and signed off against the final tile's
views; release 1.4 laid it out against the views of the tile before its
stage for the paths inside. Its stages are release 1.4's but for the clock
tree (above) and the hold ECO, which now puts hold buffers on a
port-launched end whose driver cannot grow (release 1.4 left such an end
alone), aims the ends that the scan ports launch at 10 ps and the top's own
registers' ends at 16 ps in its extraction, aims the link inputs at 2 ps as
before, and reads every swapped port buffer again once routed, swapping it
back under 10 ps of setup or over 290 ps of slew.

Figures
-------

=====================================  ==============  ==============
Figure                                 Release 1.4     Release 1.5
=====================================  ==============  ==============
tile setup at SS                       +5.7 ps         +12.1 ps
tile hold at FF                        +3.0 ps         +5.7 ps
top setup at SS                        +41.2 ps        +37.0 ps
top hold at FF                         +8.4 ps         +10.6 ps
flat setup at SS                       +51.2 ps        +43.5 ps
flat hold at FF                        **+3.8 ps**     +5.8 ps
flat, paths not wholly in one tile     +54.6 / +5.5    +43.5 / +5.8
clock skew at SS                       98.5 ps         55.5 ps
clock insertion at SS                  580.1 ps        530.7 ps
tile budget check, port bits           281 uncovered   **11 uncovered**
power at the workload, tile            4.840 mW        4.796 mW
power at the workload, router          54.57 mW        54.23 mW
SLVT share, tile and top               3.01%, 11.18%   3.19%, 4.03%
IR drop at 1.25 times, VDD / VSS       1.821% /        1.911% /
                                       1.826%          1.772%
tile cells after synthesis, placed     20,900, 27,145  20,930, 26,893
tile utilization with the spares       52.70%          52.33%
top cells after synthesis, placed      12,670, 27,453  12,804, 27,838
coverage, router lines and branches    99.7%, 99.6%    99.7%, 99.6%
mutants, tile                          29/30, 19/20    29/30, 19/20
mutants, router                        27/30, 19/20    27/30, 19/20
=====================================  ==============  ==============

Release 1.4's budget check line is release 1.4's budgets on release 1.4's
layouts; its other figures are runs ``router_35``'s and ``port_tile_29``'s.
The flat line for paths not wholly in one tile gives setup at SS and hold
at FF. The worst flat setup path runs from ``credit_link_q`` of tile 4 to
``request_vc[1]`` of tile 3, and the worst flat hold is a chain link
inside each tile between two output queue words (``word_q[89]`` of entry 4
into ``word_q[90]`` of entry 2), which the links stage padded (+5.8 ps
against the floor of 5.0). The top's SLVT share fell from 11.18% to 4.03%;
its cause was not read cell by cell. The
router's power counts each tile at its own run's 4.796 mW and the top's own
cells at 15.86 mW (15.85 mW in release 1.4).

Sign-off
--------

The tile passes sign-off (``SIGNOFF PASS``, 28 checks). The router ends
``SIGNOFF OPEN`` with only the throughput goal open, at 741,856 ppm against
780,000, so the design is not signed off. Each level's frozen check compares
with release 1.4's final layout of that level and keeps ports, pins, pin
order and outline, and both pass. Logic, netlist, placement and clock tree
are left out: synthesis reads the tile's new budgets and the top the new
tile's views, the chain links take pads, and the top's tree changes, so all
four are built anew, while ``equiv`` and ``rtl`` prove both levels against
the RTL, which is release 1.4's. The lock check passes.

``make signoff`` ended with ``signoff: FAIL router-checks``, on one own
check: ``make check-tile-budgets`` finds 11 of the 1,598 tile port bits not
covered by the budgets (section What is open). Every other own check
passes: releases 1.3 and 1.4 rebuilt byte for byte (26 and 15 files equal
to the sums of runs ``router_28`` and ``router_35``), the flat check's
floors (+43.5 ps setup at SS, +5.8 ps hold at FF, both modes), the clock at
three corners, the tile's floors under each of the 200 registers nearest
the mean at SS and FF in both modes, the SLVT share, both floorplans (8,108
of 8,108 tile flops and 1,518 of 1,518 top flops on the chains), the IR drop
of both rails, the scan shift through 36 chains and the four-state reset on
the RTL and both netlists, and in the same run the mask comparison of
releases 1.2 and 1.3, the bump feed points and the hand-off views.

Hand-off views
--------------

``make handoff`` writes the same 42 files as in release 1.4. Against
release 1.4's hand-off they change as follows.

=====================================  ==========================================
View                                   Change
=====================================  ==========================================
tile and router GDS                    every layer, from the new builds, on the
                                       same outlines
LEFs and grid reports                  none (the abstract and the grid are kept)
netlists and SPEF                      the new builds
tile SDC, and the SDC of each mode     the refined budgets of *Essexite-RTR
                                       plan*, section Tile port budgets: each
                                       input's ``-min`` and the tightened
                                       ``-max``, counted from the new reference
                                       register
tile Liberty                           new timing; with the wider hold side the
                                       tile asks for the loop inputs later and
                                       holds them longer (``va_gnt[0]`` at SS:
                                       setup -27.6 to -59.8 ps, hold 190.8 to
                                       208.9 ps against the clock pin), and for
                                       ``scan_in`` and ``rst_n`` the same way;
                                       the link inputs' hold falls (``rx_data[0]``
                                       154.5 to 144.7 ps) since the tile keeps
                                       their delay behind its pins
router Liberty and SDC                 new timing of the new top; the router's
                                       own budgets are unchanged
grid description and IR maps           the IR figures and maps of release 1.5
=====================================  ==========================================

What is open
------------

* The tile budget check fails on 11 port bits of the final layouts. The
  budgets were set from the windows of runs ``router_36`` and
  ``router_37``, and the release's top, synthesized and laid out against
  the new tile's views, delivers later than them at these pins:

  ================================  ====================  ===============
  Pin                               Side                  Short by
  ================================  ====================  ===============
  ``scan_out[2]`` of ``u_tile2``    setup (output)        55.7 ps
  ``rx_ready`` of ``u_tile0``       setup (output)        51.7 ps
  ``va_gnt[1]`` of ``u_tile3``      setup (input)         8.8 ps
  ``scan_out[3]`` of ``u_tile2``    setup (output)        7.5 ps
  ``spine_in[28]`` of ``u_tile0``   setup (input)         1.7 ps
  six ``spine_in``, ``rx_vc`` and   setup, one hold       0.7 ps or less
  ``rx_tail`` bits
  ================================  ====================  ===============

  Each path meets timing with room at the top and flat (``va_gnt[1]``
  +56.2 ps flat at SS, ``rx_ready`` +116.9 ps, ``scan_out[2]`` +161.4 ps),
  but the top spends what the tile's budget leaves to the tile. The new
  tile's Liberty asks for the loop inputs up to 32 ps later than release
  1.4's did, since the wider hold side let the loop paths inside the tile
  run faster, and the top's repairs stop once the Liberty's checks are
  met. ``scan_out[2]`` runs through eight ``BUFx2`` slew buffers to a chain
  end in the west strip, and ``rx_ready`` through a ``BUFx12f`` and a
  ``BUFx2`` port buffer. The plan closes such a pin at the top, by bringing
  the top's arrival back; release 1.5's top stages do not yet hold their
  side of each budget, so these pins stay open. A what-if on the release's
  flat netlists with their wires kept (diagnosis, not committed) shows the
  sizes involved: the eight slew buffers behind ``scan_out[2]`` as
  ``BUFx6f`` move its far end by 241 ps, more than its shortfall, while a
  ``BUFx6f`` port buffer on ``rx_ready`` gains 11.3 ps of its 51.7, the rest
  lying in the wire from tile 0's pin, which the tile's own ``BUFx2``
  output buffer drives.
* Throughput stays open at 741,856 ppm against 780,000 (``signoff/pending``).
* The surviving mutants and the other weaknesses are in *Essexite-RTR
  plan*, section Known weaknesses.
