Power breakdown of release 1.3 at the workload
===============================================

Release 1.3 takes 66.46 mW at the link-rate workload by the project's own
breakdown, against 66.38 mW by sign-off's power check (run ``router_28``).
The tile takes 5.697 mW, 44% of it in the clock network and the registers'
clock pins. The top's own 20.88 mW is four fifths spine. The figures below come from ``make power-breakdown``,
run on release 1.3's release build, and are those that the plan of
release 1.4 ranks its changes by.

How the figures are made
------------------------

``scripts/power_breakdown.py`` runs the locked bench's workload
(``+test=workload``, seed 1, 1 ns clock) in the simulator on both final
netlists at once: sign-off's ``layout/final.v`` of the top, with sign-off's
``layout/final.v`` of the tile in all eight tile instances. The run dumps
the router's activity as SAIF from time 0 to the end of the run (24.511 us),
with no window. Registers and clock gates are simulated by short models of
their own, since the kit's models of them rely on UDP tables and on
specify-block inputs that the simulator drops. The run passes and prints
release 1.3's figures::

    FIGURE accepted_ppm 741856
    FIGURE cycles 24511
    BENCH PASS

The timer (``scripts/power.tcl``, in ``sta``) then reads the kit's
typical-corner libraries (TT, all three thresholds, as sign-off's power
check does), the final netlist and its ``TT.spef``, and
``constraints/*.sdc`` in func mode with propagated clocks. It reads the SAIF
file at scope ``router_tb/dut/u_tile1`` for the tile, the instance that
*designs/port_tile.json* names, and at ``router_tb/dut`` for the top. Every
signal pin must take its activity from the file, or the run fails::

    power: 112155 pins, 1034 on the ungated clock tree, 0 without workload activity
    power: 107713 pins, 666 on the ungated clock tree, 0 without workload activity

The timer gives the pins of the ungated clock tree the clock's own activity
(two transitions a cycle), which is what the file gives them too (``clk``
toggles 49,022 times in 24,511 cycles). The top reads the tile's Liberty view
without its timing arcs. With them the timer propagates no activity past a
tile's clock-to-output arcs, and 56,187 pins behind the tiles' outputs, the
spine among them, kept none whatever the file said.

Each instance's power is written with ``sta::instance_power``. A register's
clock-pin share is its internal power with its D, SI, SE and QN pins set to
no transitions at their own duty, so that the clock pin's tables are read
under the states that the workload gives. The rest of a register's internal
power is listed as its other internal power. Clock tree cells are those whose
output carries a clock, as in sign-off's grouping, less the clock gates.

Each cell goes to a unit by its name where the RTL names it (registers,
clock gates, the top's allocators, decoder, counters and port buffers
``input*`` and ``output*``). Any other cell is split over the loads of its
output in proportion to their number, carried forward through the logic to
the first named register, port or tile pin, so a cell that feeds two units
counts in both, by share. A net's switching goes with its driver. The clock
tree unit holds the clock buffers, the clock gates, their nets and the
enable logic that ends at a gate. Registers keep their own clock-pin power
in their unit.

By class
--------

=================================  ============  ============
class                              tile (mW)     top (mW)
=================================  ============  ============
clock tree buffers and inverters   0.592         0.338
clock gates                        0.046         0.022
registers' clock pins              1.197         1.003
registers' other internal power    1.062         0.060
combinational cells                0.702         6.453
net switching, clock nets          0.642         0.560
net switching, data nets           1.434         12.399
leakage                            0.022         0.047
total                              5.697         20.882
=================================  ============  ============

The clock network and the registers' clock pins take 2.48 mW of the tile
(44%). Of the registers' clock-pin power, 0.719 mW is in the 608 registers
that no gate serves and 0.478 mW in the 7,512 gated ones. At the top, the
combinational cells and data nets are almost all the spine's repeaters and
wires.

By unit
-------

Tile (``port_tile``, activity of ``u_tile1``):

=======================  ========  =========  =======  ========  ====
unit                     internal  switching  leakage  total mW  %
=======================  ========  =========  =======  ========  ====
output queue and column  0.918     0.648      0.004    1.570     27.6
clock tree               0.640     0.649      0.004    1.294     22.7
input control            0.674     0.266      0.005    0.946     16.6
spine register           0.278     0.209      0.001    0.489     8.6
VC FIFO 0                0.224     0.056      0.000    0.281     4.9
VC FIFO 3                0.224     0.056      0.000    0.280     4.9
VC FIFO 1                0.224     0.056      0.000    0.279     4.9
VC FIFO 2                0.222     0.055      0.000    0.278     4.9
route unit and table     0.179     0.080      0.006    0.264     4.6
other                    0.015     0.001      0.000    0.016     0.3
=======================  ========  =========  =======  ========  ====

Input control holds the link input register (``in_data_q``, 0.197 mW), the
FIFO pointers and the allocator request logic. Other holds cells whose
loads reach no unit, such as unused spares.

Top (``router``, own cells):

==================================  ========  =========  =======  ========  ====
unit                                internal  switching  leakage  total mW  %
==================================  ========  =========  =======  ========  ====
spine                               5.737     10.896     0.020    16.652    79.7
allocators                          0.724     0.758      0.021    1.503     7.2
port buffers                        0.381     0.656      0.000    1.038     5.0
clock tree                          0.364     0.567      0.001    0.931     4.5
configuration decoder and counters  0.615     0.069      0.005    0.689     3.3
other                               0.056     0.012      0.000    0.068     0.3
==================================  ========  =========  =======  ========  ====

The spine is the repeaters and the response multiplexer between the tiles'
spine pins, about 13,000 cells, with their nets. The tiles' ``spine_out`` nets up to the first repeater add
0.806 mW that neither figure holds (see below).

Register banks
--------------

A bank is the registers of one RTL name without indices. The clock gate is
the gate whose output reaches the bank's clock pins through the tree, found
by walking back from each clock pin. The gate-open figure is the fraction of
cycles in which the gate passes a clock edge (its output's transitions over
its input's), averaged over the bank's registers. The enable's duty in the
file agrees with it to the three decimals that the timer reports. The power is the register's
own (internal, switching of its output net, leakage).

Tile:

=============================  =========  ============================================  ===========  =============  =======
bank                           registers  clock gate                                    gate open    uW a register  bank mW
=============================  =========  ============================================  ===========  =============  =======
u_input.g_vc.g_entry.data_q    3072       u_input.g_vc[*].g_entry[*].u_gate.u_icg (24)  0.0296       0.22           0.6819
u_output.g_entry.word_q        2112       u_output.g_entry[*].u_gate.u_icg (16)         0.0276       0.12           0.2588
u_input.in_data_q              128        u_input.u_in_gate.u_icg                       0.7014       1.54           0.1971
u_output.tx_data               128        u_output.u_payload_gate.u_icg                 0.7036       1.52           0.1940
spine_out                      132        u_spine_gate.u_icg                            0.7173       1.44           0.1905
u_input.g_vc.g_entry.port_q    72         none                                          every cycle  1.11           0.0801
u_route.g_scale.scaled_q       33         none                                          every cycle  1.70           0.0561
u_input.g_vc.g_entry.ovc_q     48         none                                          every cycle  1.11           0.0535
u_output.credits_q             24         none                                          every cycle  1.47           0.0352
u_route.cfg_rdata              28         none                                          every cycle  1.26           0.0352
u_input.write_pointer_q        24         none                                          every cycle  1.29           0.0309
u_input.read_base_q            24         none                                          every cycle  1.26           0.0302
u_input.g_vc.g_entry.config_q  24         none                                          every cycle  1.21           0.0291
u_input.g_vc.g_entry.drop_q    24         none                                          every cycle  1.21           0.0291
u_input.occupancy_base_q       24         none                                          every cycle  1.21           0.0291
u_input.cfg_cmd_data           96         u_input.u_cfg_gate.u_icg                      0.0004       0.22           0.0212
u_output.queue_read_q          16         none                                          every cycle  1.31           0.0210
u_output.queue_write_q         16         none                                          every cycle  1.30           0.0208
u_route.port_q                 12         none                                          every cycle  1.71           0.0205
u_output.queue_count_q         16         none                                          every cycle  1.22           0.0195
u_output.g_entry.stale_q       16         none                                          every cycle  1.22           0.0194
u_input.va_port_q              12         none                                          every cycle  1.34           0.0161
u_input.credit_pending_q       12         none                                          every cycle  1.21           0.0146
spare_*                        12         none                                          every cycle  1.21           0.0145
u_input.out_port_q             12         none                                          every cycle  1.18           0.0142
u_route.weight_q               8          none                                          every cycle  1.76           0.0141
u_route.ovc_q                  8          none                                          every cycle  1.76           0.0140
u_output.slot_q                6          none                                          every cycle  1.96           0.0117
u_input.va_vc_q                8          none                                          every cycle  1.35           0.0108
u_route.entry_q                6          none                                          every cycle  1.72           0.0103
u_input.out_vc_q               8          none                                          every cycle  1.18           0.0094
u_input.rx_credit              4          none                                          every cycle  2.30           0.0092
u_input.pop_q                  4          none                                          every cycle  2.19           0.0088
u_output.send_vc_q             4          none                                          every cycle  2.15           0.0086
u_input.draining_select_q      4          none                                          every cycle  2.04           0.0082
u_input.requested_q            4          none                                          every cycle  1.74           0.0069
u_input.owns_won_q             4          none                                          every cycle  1.58           0.0063
u_input.request_port           3          none                                          every cycle  2.02           0.0061
u_input.va_request_q           4          none                                          every cycle  1.48           0.0059
u_input.pending_adjust_q       4          none                                          every cycle  1.44           0.0058
u_output.send_q                2          none                                          every cycle  2.83           0.0057
u_input.owns_ending_q          4          none                                          every cycle  1.33           0.0053
u_input.sa_pointer             2          none                                          every cycle  2.64           0.0053
u_input.read_vc                2          none                                          every cycle  2.53           0.0051
u_input.open_q                 4          none                                          every cycle  1.25           0.0050
u_input.owns_kept_q            4          none                                          every cycle  1.24           0.0050
u_input.head_sent_q            4          none                                          every cycle  1.23           0.0049
u_input.draining_granted_q     4          none                                          every cycle  1.21           0.0049
u_input.draining_held_q        4          none                                          every cycle  1.21           0.0049
u_output.excess_kept_q         4          none                                          every cycle  1.21           0.0048
u_route.vc_q                   2          none                                          every cycle  2.31           0.0046
u_input.g_vc.g_entry.tail_q    24         u_input.g_vc[*].g_entry[*].u_gate.u_icg (24)  0.0296       0.18           0.0044
u_input.g_vc.g_entry.head_q    24         u_input.g_vc[*].g_entry[*].u_gate.u_icg (24)  0.0296       0.18           0.0043
u_input.in_vc_q                2          none                                          every cycle  2.09           0.0042
u_input.release_port_q         3          none                                          every cycle  1.35           0.0040
u_input.request_vc             2          none                                          every cycle  1.96           0.0039
u_output.event_excess          3          none                                          every cycle  1.26           0.0038
u_route.g_row.row_q            1792       u_route.g_row[*].u_gate.u_icg (64)            0.0004       0.00           0.0032
u_output.tx_vc                 2          u_output.u_payload_gate.u_icg                 0.7036       1.46           0.0029
u_input.cfg_vc_q               2          none                                          every cycle  1.42           0.0028
u_input.release_vc_q           2          none                                          every cycle  1.35           0.0027
u_input.va_pointer             2          none                                          every cycle  1.32           0.0026
u_input.sa_granted_q           1          none                                          every cycle  2.11           0.0021
u_route.config_q               1          none                                          every cycle  2.04           0.0020
u_input.in_valid_q             1          none                                          every cycle  2.01           0.0020
u_route.valid_q                1          none                                          every cycle  1.96           0.0020
u_input.request_tail           1          none                                          every cycle  1.94           0.0019
u_route.hops_bad_q             1          none                                          every cycle  1.87           0.0019
u_input.event_rx_flit          1          none                                          every cycle  1.85           0.0018
u_input.in_head_q              1          none                                          every cycle  1.76           0.0018
u_input.request_valid          1          none                                          every cycle  1.73           0.0017
u_input.in_tail_q              1          none                                          every cycle  1.71           0.0017
u_output.tx_valid              1          none                                          every cycle  1.64           0.0016
u_input.cfg_valid_q            1          none                                          every cycle  1.45           0.0015
u_output.credit_link_q         1          none                                          every cycle  1.44           0.0014
u_output.tx_tail               1          u_output.u_payload_gate.u_icg                 0.7036       1.32           0.0013
u_output.tx_head               1          u_output.u_payload_gate.u_icg                 0.7036       1.26           0.0013
u_input.event_drop             1          none                                          every cycle  1.26           0.0013
u_input.event_error            1          none                                          every cycle  1.25           0.0013
u_input.release_q              1          none                                          every cycle  1.25           0.0013
link_up_q                      1          none                                          every cycle  1.22           0.0012
u_input.flush_q                1          none                                          every cycle  1.21           0.0012
out_up_q                       1          none                                          every cycle  1.21           0.0012
fall_one_q                     1          none                                          every cycle  1.21           0.0012
u_input.ready_low_two_q        1          none                                          every cycle  1.21           0.0012
u_input.rx_ready_q             1          none                                          every cycle  1.21           0.0012
u_input.cfg_load_q             1          none                                          every cycle  1.21           0.0012
u_input.rx_ignored_q           1          none                                          every cycle  1.21           0.0012
reset_q                        1          none                                          every cycle  1.21           0.0012
fall_two_q                     1          none                                          every cycle  1.21           0.0012
u_input.request_zero           1          none                                          every cycle  1.21           0.0012
u_input.ready_low_one_q        1          none                                          every cycle  1.21           0.0012
=============================  =========  ============================================  ===========  =============  =======

80 banks of 608 registers in all are clocked in every cycle with no gate
on their clock path, for 0.826 mW (14.5% of the tile). The gated data
banks open rarely: a FIFO entry's gate in 3.0% of cycles, an output queue
entry's in 2.8%, the table rows and the configuration command only in
reset (0.04%). The link input, spine and output registers open in 70 to 72%
of cycles, which is the share of cycles with a flit.

Top:

======================================  =========  ========================================================  ===========  =============  =======
bank                                    registers  clock gate                                                gate open    uW a register  bank mW
======================================  =========  ========================================================  ===========  =============  =======
u_port_counters.g_port.g_counter.total  1024       u_port_counters.g_port[*].g_counter[*].u_gate.u_icg (32)  0.3511       0.46           0.4669
u_vc_allocator.ahead                    192        none                                                      every cycle  1.18           0.2257
u_switch_allocator.ahead                48         none                                                      every cycle  1.47           0.0704
u_switch_allocator.occupancy            40         none                                                      every cycle  1.35           0.0540
scan_end_*                              32         none                                                      every cycle  1.32           0.0423
u_vc_allocator.busy                     32         none                                                      every cycle  1.25           0.0399
scan_start                              32         none                                                      every cycle  1.21           0.0388
u_config_decoder.value                  32         none                                                      every cycle  1.20           0.0385
u_config_decoder.fields                 29         none                                                      every cycle  1.21           0.0351
u_config_decoder.cfg_wdata              28         none                                                      every cycle  1.21           0.0338
spare_*                                 8          none                                                      every cycle  1.21           0.0097
u_config_decoder.cfg_index              6          none                                                      every cycle  1.21           0.0072
u_config_decoder.leave_count            5          none                                                      every cycle  1.22           0.0061
u_vc_allocator.response_ahead           4          none                                                      every cycle  1.20           0.0048
u_config_decoder.state                  3          none                                                      every cycle  1.26           0.0038
u_config_decoder.command_vc             2          none                                                      every cycle  1.26           0.0025
u_config_decoder.leave_tail             2          none                                                      every cycle  1.21           0.0024
u_config_decoder.response_select        1          none                                                      every cycle  1.27           0.0013
top_rst_n                               1          none                                                      every cycle  1.26           0.0013
u_config_decoder.host_credit_q          1          none                                                      every cycle  1.24           0.0012
tile_rst_n                              1          none                                                      every cycle  1.24           0.0012
u_config_decoder.cfg_wr                 1          none                                                      every cycle  1.22           0.0012
u_config_decoder.host_ready_q           1          none                                                      every cycle  1.21           0.0012
u_switch_allocator.response_ahead       1          none                                                      every cycle  1.20           0.0012
======================================  =========  ========================================================  ===========  =============  =======

23 banks of 502 registers are clocked in every cycle with no gate, for
0.624 mW. The port counters' 32 gates open in 35% of cycles.

How the router counts the tiles
-------------------------------

The router's figure is the top's own cells plus each tile instance at the
tile's own run, as sign-off's ``macro_mw`` default for a hardened block
does: 20.882 + 8 x 5.697 = 66.46 mW. The tiles are black boxes in the top's
run and carry no power there. The tile's own run loads its outputs with the
SDC's 5 fF, so the switching of the top's nets that the tile outputs drive
is in neither figure. From the top's parasitics and pin loads and the
file's activity of the tile pins, it is 0.947 mW in all:

===============  =====
tile output      mW
===============  =====
spine_out        0.806
tx_data          0.064
sa_port          0.017
sa_vc            0.009
va_req           0.006
all others       0.043
all outputs      0.947
===============  =====

Against sign-off
----------------

Sign-off's figures are those of ``signoff/*/report.json`` in the release
build. Clock, sequential and combinational are grouped as sign-off groups
them.

=========  =============  ===========  ===========  ============
level      figure         this run mW  sign-off mW  difference %
=========  =============  ===========  ===========  ============
port_tile  total          5.697        5.696        +0.0
port_tile  clock          1.284        1.284        +0.0
port_tile  sequential     2.387        2.387        +0.0
port_tile  combinational  2.026        2.025        +0.0
port_tile  internal       3.600        3.599        +0.0
port_tile  switching      2.076        2.076        +0.0
port_tile  leakage        0.022        0.022        +0.0
router     total          20.882       20.811       +0.3
router     clock          0.920        0.920        -0.0
router     sequential     1.090        1.087        +0.3
router     combinational  18.871       18.803       +0.4
router     internal       7.877        7.850        +0.3
router     switching      12.958       12.913       +0.3
router     leakage        0.047        0.047        -0.0
=========  =============  ===========  ===========  ============

Both levels agree within 0.4%, inside the 3% asked. The top's 0.3% was not
traced to its cause. Sign-off simulates the top's netlist with the tiles'
RTL, and this run simulates both netlists.

Checks and what was not checked
-------------------------------

``make power-breakdown-bad`` reruns the timer on the two bad inputs of
``tests/cases/power_bad_activity.txt``, and both are refused::

    power: port_tile: 112155 pins, 1034 on the ungated clock tree, 5 without workload activity
    power: port_tile: 112155 pins, 1034 on the ungated clock tree, 111121 without workload activity

The first drops one spine register (``spine_out[7]``) from the file, the
second reads the tile's activity from ``u_tile9``, which the router has
not got.

Not checked or not done:

* Glitches are not counted. The simulation has no delays, as sign-off's
  has none.
* The registers' clock-pin share is the estimate above, not a figure that
  the libraries give apart. The duties are those that the timer reports, to
  three decimals.
* The unit split of shared logic follows the rule above. The tie between
  two units is not checked against any other rule.
* Scan shift and the shift mode are not measured. ``scan_en`` is 0 through
  the run.
* The simulation takes about 15 minutes, most of it compiling the two
  netlists. The timer's two runs take a minute. Two whole runs of
  ``make power-breakdown`` wrote byte-identical SAIF files and the same
  tables.

You rerun it on another build with ``make power-breakdown POWER_BUILD=DIR``,
where DIR holds ``signoff/{port_tile,router}/layout/final.v``, their
``parasitics/TT.spef``, ``views/port_tile/port_tile_TT.lib`` and
``eco/rtl/router_pkg.sv``. Each can be set alone (``POWER_TILE_NETLIST`` and
the rest in ``mk/power.mk``).
