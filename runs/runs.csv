run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
port_tile_01,2026-12-25,port_tile,finish,-77.4,-9108,1.9,0,0,3263,first pass to GDS at DEPTH 6; misses on port paths only (flow report)
port_tile_02,2026-12-25,port_tile,signoff,-76.9,-7121,0.7,0,28 rules,3239,first sign-off; GDS merge drew flipped cells one row low; gatesim fails before reset
port_tile_03,2026-12-25,port_tile,signoff drc+lvs,,,,,0,3239,same layout; GDS merged with every cell LEF; drc and lvs pass
router_01,2026-12-25,router,flat timing,-41.1,-1769,16.4,,0,55464,trial layout timed flat at SS; scan_en held at 0 in func mode (-175.8 ps and -1749685 ps TNS with it free)
router_02,2026-12-25,router,finish,60.9,0,16.4,,0,57726,VC allocator grant by pairwise compare; loop and credit nets on M6-M7; routed repair; flat SS; hold at FF -6.4 ps
router_03,2026-12-25,router,route (stopped),,,,,4871,,SS and FF read together; 1133 hold buffers on link inputs; M7 shorts at the tiles' link pins; strip of 8.1 um left 6503; flow back to SS alone
router_04,2026-12-25,router,finish,58.9,0,16.4,,0,57726,scripts as left: flat func SS; va_gnt +89.4 sa_gnt +63.6; hold at FF -6.6 on link inputs (open)
port_tile_04,2026-12-25,port_tile,signoff slack+electrical+clocks,1.9,0,-4.6,0,0,,loop inputs reworked and in SLVT; setup met at every corner; hold misses xb_valid to credit counters
port_tile_05,2026-12-25,port_tile,finish,3.5,0,-6.5,0,0,3320,scratch; credit update as a bit clear; request registers miss hold
port_tile_06,2026-12-25,port_tile,finish,-14.6,-307.1,1.1,0,0,3317,scratch; every grant registered alone; request outputs behind a mux miss 820 ps
port_tile_07,2026-12-25,port_tile,signoff slack+electrical+clocks,8.6,0,0.6,0,0,3263,draining and ownership behind registered grants; slack electrical clocks pass; GDS and views written
router_05,2026-12-25,router,eco+finish (signoff slack),12.1,0,2.5,,0,57757,818 port buffers swapped for HB2xp67 on FF hold ends below 5 ps; hold at FF -6.1 (450 misses) to +2.5; rerouted clean
port_tile_08,2026-12-25,port_tile,signoff,8.6,0,0.6,0,0,3238,whole sign-off of port_tile_07 with --record; SIGNOFF PASS
router_06,2026-12-25,router,signoff,12.3,0,-6.1,0,not run,57757,first whole sign-off on final tile views before the ECO stage; IR 1.54% and 1.54% against 1.4%; hold at FF; mutants 22 of 30; stopped during drc when router_07 rewrote the GDS
router_07,2026-12-25,router,finish,23.7,0,1.3,0,0,57724,M5 straps of the top at 5.4 um; ECO stage in the chain (flow report)
router_07s,2026-12-25,router,signoff (stopped after lvs),23.8,0,-4.0,0,not run,57724,whole sign-off of router_07; ir passes with M5 at 5.4 um; hold at FF -4.0 ps on 142 link inputs the ECO did not pick; stopped to rerun the ECO
router_08,2026-12-25,router,eco+finish,23.8,0,1.3,0,0,57724,"ECO margin 12 ps: 229 ends below it in the stage's own timing, 191 port buffers swapped, 382 nets rerouted"
router_09,2026-12-25,router,eco+finish (signoff slack),23.8,0,0.0,0,0,57724,two buffers inserted on counter scan paths below 4 ps; sign-off slack 36 of 36 (router_08 had one end at -0.2 ps)
router_09s,2026-12-25,router,signoff,24.6,0,0.1,0,0,57724,whole sign-off of router_09 with --record: 27 passed; goals open (throughput); mutants failed only on a stale pending row
router_10,2026-12-25,router,eco+finish (signoff slack),23.8,0,5.8,0,0,57724,ECO swaps every tiles' rx link-input port buffer; flat hold at FF -5.8 to -1.7 ps (tx_ready left)
router_11,2026-12-25,router,eco+finish (signoff slack),23.8,0,5.8,0,0,57724,tx_ready and tx_credit added; 1108 buffers swapped; sign-off slack 36 of 36; flat hold at FF +2.2 ps; flat setup at SS -15.0 ps on scan_out (open)
port_tile_09,2026-12-25,port_tile,signoff,8.6,0,0.6,0,0,3238,whole sign-off with --record after the bench's last changes; SIGNOFF PASS (mutants 26 of 30 and 17 of 20)
router_12,2026-12-25,router,signoff,24.6,0,4.7,0,0,57724,"whole sign-off of router_11 with --record: SIGNOFF OPEN, 28 passed, goals open (throughput); own checks: flat setup -15.0 ps at SS (scan_out), all others pass"
router_13,2026-12-25,router,finish (flat check),20.1,0,5.8,0,0,57724,tile chains end on a top register in the west strip; flat func setup +43.2 ps (was -10.0 on scan_out[28] by the same extraction)
router_14,2026-12-25,router,route,-126.4,,29.9,0,0,,first route of the throughput revision; long tile-to-tile nets buffered at about 1.1 ps/um
router_15,2026-12-25,router,route,-37.8,,32.8,0,0,,occupancy count selected by the late grants; tile chain starts registered; layout tool prices speed over area
router_16,2026-12-25,router,eco+finish (signoff slack),71.3,0,6.7,0,0,,buffers of every net planned anew at most 80 um apart; sign-off slack 36 of 36
port_tile_10,2026-12-25,port_tile,place,25.2,0,10.6,,,,"first placement of the throughput revision from RTL in progress: 18,025 cells after synthesis; ideal clock; 48.32% after placement, 111.78 x 74.52 um; stopped after placement"
port_tile_11,2026-12-25,port_tile,signoff slack+electrical,1.3,0,2.8,0,0,,"closure of the revised tile: late grants through one gate, loop paths balanced by their own steps, flow at SS TT FF; 52.8%, 118.26 x 78.84 um"
router_17,2026-12-25,router,eco (signoff slack),-4.7,,3.7,0,0,,closed tile's views: credit levels between east and west tiles -4.7 ps at sign-off; hold ECO buffer on three tight link inputs missed setup by 27.8 ps
port_tile_12,2026-12-25,port_tile,signoff,1.3,0,2.8,0,0,4633,"release build (clone of 01fa9b3, ECO of 89c51f9) with --record; SIGNOFF PASS (26 passed)"
router_18,2026-12-25,router,signoff,3.3,0,0.4,0,0,4501,"release build (clone of 01fa9b3, ECO of 89c51f9) with --record; SIGNOFF FAIL: rtl (tile scan_in pins and two undecided busy registers), open equiv and goals (751,300 ppm); own checks all pass"
router_19,2026-12-25,router,eco+finish (rtl and equiv),42.9,0,4.2,0,0,,"tile chain-start registers written in the RTL; sign-off --only rtl,equiv: every item passes, the three pending rows removed"
port_tile_13,2026-12-25,port_tile,signoff,1.3,0,2.8,0,0,4633,release 1.0 build (clean clone of 8590c9f into an empty build folder) with make signoff and --record; SIGNOFF PASS (26 passed)
router_20,2026-12-25,router,signoff,44.3,0,2.7,0,0,3908,"release 1.0 build (clean clone of 8590c9f) with make signoff and --record; SIGNOFF OPEN (28 passed; goals open at 741,856 ppm); own checks, bump check and hand-off pass; flat hold +0.8 ps at FF"
router_21,2026-12-25,router,finish (power and ir only),16.4,0,3.9,0,0,,rebuild of 89c51f9 (router_18's layout); tiles at 0 mW give router_18's IR figures exactly (VDD 1.247%); tiles at 5.28 mW give 1.519% and 1.510%: router_18 left the tiles' current out
router_22,2026-12-25,router,finish (power and ir only),44.3,0,2.7,0,0,3908,release 1.0's layout in a clone of 7912c42 (former workload); tiles at 0 mW 1.207% and 1.188%; at 5.28 mW 1.492% and 1.491%
port_tile_14,2026-12-25,port_tile,signoff,6.3,0,1.4,0,0,4635,release 1.1 trial build in the working folder (ECO stage on release 1.0's routed tile); SIGNOFF PASS (29 passed); frozen keeps ports pins pin_order outline placement; added 14 resized 22 moved 0 rerouted 77
router_23,2026-12-25,router,signoff,12.3,0,9.5,0,0,3910,release 1.1 trial build in the working folder (timing ECO on release 1.0's top against the 1.1 tile views); SIGNOFF FAIL on record only (figures moved from router_20) and goals open; flat hold +5.1 ps at FF; own checks pass
port_tile_15,2026-12-25,port_tile,signoff,6.3,0,1.4,0,0,4635,release 1.1 build (clean clone of 42270e4 into an empty build folder) with make signoff and --record; SIGNOFF PASS (28 passed); layout equal to port_tile_14
router_24,2026-12-25,router,signoff,12.3,0,9.5,0,0,3910,"release 1.1 build (clean clone of 42270e4) with make signoff and --record; SIGNOFF OPEN (29 passed; goals open at 741,856 ppm); frozen keeps logic placement ports pins pin_order outline clock_tree; own checks, bump check and hand-off pass; flat hold +5.1 ps at FF"
port_tile_16,2026-12-26,port_tile,signoff,5.0,0,2.2,0,0,4651,release 1.2 trial in the working folder (spare stage on release 1.1's routed tile; hold step with setup aim 5.5 ps); SIGNOFF PASS (29 passed); sign-off read the loop inputs 0.6 ps under the stage so the aim went to 6.0; added 168 resized 19 moved 0 rerouted 74
port_tile_17,2026-12-26,port_tile,signoff,5.8,0,1.9,0,0,4651,"release 1.2 trial in the working folder (setup aim 6.0 ps, clock leaf within 5 um with most slack); SIGNOFF PASS (29 passed); frozen keeps logic placement clock_tree ports pins pin_order outline with spare_g* excepted; utilisation 52.98%; added 168 resized 21 moved 0 rerouted 73"
router_25,2026-12-26,router,signoff,11.5,0,8.4,0,0,3945,"release 1.2 trial in the working folder (spare stage on release 1.1's routed top; groups placed in row sites by the stage); SIGNOFF OPEN (30 passed; goals open at 741,856 ppm); added 433 resized 0 moved 0 rerouted 109; own checks pass; flat hold +5.1 ps at FF; skew 58.9 ps at SS"
port_tile_18,2026-12-26,port_tile,signoff,5.8,0,1.9,0,0,4651,"release 1.2 build (clean clone of 626aaaf into an empty build folder) with make signoff and --record; SIGNOFF PASS (28 passed); layout equal to port_tile_17; releases 1.0 and 1.1 rebuilt byte for byte (netlists, final DEFs, tile views)"
router_26,2026-12-26,router,signoff,11.6,0,8.4,0,0,3945,"release 1.2 build (clean clone of 626aaaf) with make signoff and --record; SIGNOFF OPEN (29 passed; goals open at 741,856 ppm); frozen against release 1.1 with spare_g* excepted; layout equal to router_25; own checks, bump check and hand-off (42 files) pass; flat hold +5.1 ps at FF"
router_27,2026-12-26,router,signoff,11.6,0,8.3,0,0,3945,release 1.3 trial in the working folder (metal-only stage on release 1.2's routed top; used spare registers renamed with two dollar signs and unescaped brackets); SIGNOFF FAIL: power and IR (the parasitics reader found no instance u_config_decoder.leave_count\[1\]$_DFF_P_$spare_g15_00) and parasitics (35 nets); levels (no tile run in that folder); every other check passed (DRC LVS equiv rtl frozen bench gatesim mutants); added 0 resized 0 moved 0 rerouted 148
port_tile_19,2026-12-26,port_tile,signoff,5.8,0,1.9,0,0,4651,release 1.3 build (clean clone of 52a2663 into an empty build folder) with make signoff and --record; the tile is release 1.2's (netlist DEF and views byte for byte); SIGNOFF PASS (28 passed)
router_28,2026-12-26,router,signoff,11.4,0,8.3,0,0,3945,"release 1.3 build (clean clone of 52a2663) with make signoff and --record; metal-only stage: added 0 removed 0 resized 0 moved 0 rerouted 148 with 77 spares wired in; SIGNOFF OPEN (29 passed; goals open at 741,856 ppm); frozen against release 1.2 keeping base layers; equiv against release 1.3's synthesis and rtl pass; masks M2-M7 V1-V6 only; own checks and hand-off (42 files) pass; flat +44.0 / +5.1 ps"
router_29,2026-12-26,router,finish,3.0,0,3.3,0,0,2844,release 1.4 top from rtl/ with flow/release_1_4 as merged (tile from main's scripts with its spare stage passed over); signoff --only slack and electrical: setup +3.0 ps (credit_two tile 4 to tile 3) and hold +3.3 ps at FF (port counters' scan path); slew 115 pins over at SS (108 on the scan enable tree and 7 spine repeaters); flat +11.0 / +3.4 ps; clock skew 88.7 ps at SS
router_30,2026-12-26,router,finish,42.3,0,10.2,0,0,2925,release 1.4 top with the tile insertion read from the tile's view and the scan enable tree kept from downsizing; routing repairs at 50 ps; spine nets split where slew reads high; hold ECO by register and port ends (same tile as router_29); signoff --only slack and electrical pass with no pin over; flat +22.7 / +5.7 ps with the worst paths inside tiles (+49.3 / +9.4 ps through the top); clock 552.8 ps insertion and 71.7 ps skew at SS
port_tile_20,2026-12-26,port_tile,signoff slack+electrical,-3.0,-13.8,-3.2,,,4686,release 1.4's tile stages on release 1.4's netlist with the chain links padded by delay cells (the stages as they were stopped at the spares at 54.3%); loop registers' leaves 10.5 ps after the mean clock arrival at SS; misses sa_gnt to rx_credit[2] (setup) and request_port[0] (hold at FF)
port_tile_21,2026-12-26,port_tile,signoff slack+electrical,5.7,0,3.0,,,4658,release 1.4 tile closed: delay-cell hold pads; loop leaves at the mean; loop balance in the routing stage and a new eco stage; hold +2.5 TT +3.3 SS; power 4.840 mW at the workload; SLVT 2.96%; utilization 52.70% with spares; two builds byte for byte equal
port_tile_22,2026-12-26,port_tile,signoff,5.7,0,2.5,0,0,4625,release 1.4 build (clean clone of 8bb8cd6 into an empty build folder) with make signoff and --record; new base-layer build from rtl/ with flow/release_1_4; SIGNOFF PASS (28 passed); hold +3.0 ps at FF (+2.5 at TT); power 4.840 mW against 5.696; mutants 29 of 30 and 19 of 20; utilization 52.70% with the spares
router_31,2026-12-26,router,signoff,41.2,0,8.4,0,0,2941,"release 1.4 build (clean clone of 8bb8cd6) with make signoff and --record; SIGNOFF OPEN (29 passed; goals open at 741,856 ppm); power 54.57 mW against 66.38 (17.8% less); frozen against release 1.3 keeping ports pins pin order outline; release 1.3 rebuilt byte for byte (26 files); make signoff FAIL router-checks: flat setup +22.0 ps at SS against 40 (RC1 to the VC allocation registers inside each tile) and flat hold +3.8 ps at FF against 5.0 (a FIFO entry inside each tile), and the floorplan check's chain trace (fixed after the run); IR 1.821% / 1.826%; clock 580.1 ps and 98.5 ps at SS"
port_tile_23,2026-12-26,port_tile,signoff slack+electrical,4.6,0,0.7,,,,release 1.4 tile with the paths inside it repaired to 42 ps in the clock tree and routing stages (port paths false for that call; loop cells free) and chain links padded to 6.2 ps on the extracted wires; hold +2.9 ps at FF; misses the tile's floors; record Tile release 1.4's paths inside it against the flat floors
router_32,2026-12-26,router,eco,,,,,,,release 1.4 top laid out again against port_tile_23's views; the top's hold stage stopped at -5.0 ps on scan_start[20]/SI behind a BUFx4 (an end that a port launches and no hold buffer drives); not signed off
port_tile_24,2026-12-26,port_tile,signoff slack+electrical,5.5,0,1.7,,,,as port_tile_23 with the loop's cells held during the repair; hold +2.4 ps at FF under the floor of 2.8
port_tile_25,2026-12-26,port_tile,signoff slack+electrical,4.96,0,0.5,,,,repair inside the tile to 38 ps and 237 chain-link pads on the extracted wires in the loop stage before the loop balance; hold +2.4 ps at FF; misses the tile's floors
port_tile_26,2026-12-26,port_tile,signoff slack+electrical,4.4,0,2.0,,,,repair inside the tile and 228 pads after the loop balance; loop paths as in port_tile_22 but sign-off's budget reference register moved (late arrival 220.2 to 221.5 ps at SS); hold +2.3 ps at FF
router_33,2026-12-26,router,signoff slack+electrical,37.5,0,4.1,,,,release 1.4 top laid out again against port_tile_26's views; hold +4.1 ps at FF on link inputs into the tiles under the top's floor of 8; not kept
port_tile_27,2026-12-26,port_tile,signoff slack+electrical,4.6,0,1.8,,,,as port_tile_26 with every other net held while the new cells' nets were routed (no clock wire moved); the reference register moved again; hold +1.8 ps at FF
port_tile_28,2026-12-26,port_tile,signoff slack+electrical,5.7,0,2.5,,,4658,release 1.4 tile with the stage for its paths inside it: 14 threshold swaps on the routed tile (no pad and no wire changed); reference registers as in port_tile_22; hold +3.0 ps at FF; inside the tile +39.9 ps in the flow's extraction
router_34,2026-12-26,router,signoff slack+electrical,41.2,0,8.4,,,,router_31's top byte for byte (laid out against the views of the tile before its inside stage) signed off against port_tile_28's views; flat +51.2 ps setup at SS and +3.8 ps hold at FF (chain links inside the tiles; floor 5.0 missed)
port_tile_29,2026-12-26,port_tile,signoff,5.7,0,2.5,0,0,4625,release 1.4 build (clean clone of 0271701 into an empty build folder) with make signoff and --record; the first build's tile with the stage for its paths inside it (14 threshold swaps to SLVT; no wire moved); SIGNOFF PASS (28 passed); hold +3.0 ps at FF (+2.5 at TT); reference registers of the port budgets as in port_tile_22; power 4.840 mW; SLVT 3.01%; mutants 29 of 30 and 19 of 20
router_35,2026-12-26,router,signoff,41.2,0,8.4,0,0,2941,"release 1.4 build (clean clone of 0271701) with make signoff and --record in 74 min; top byte for byte as router_31 (laid out against the views of the tile before its inside stage); SIGNOFF OPEN (29 passed; goals open at 741,856 ppm); power 54.57 mW; release 1.3 rebuilt byte for byte (26 files); make signoff FAIL router-checks on the flat check alone: setup +51.2 ps at SS (floor 40 met) and hold +3.8 ps at FF on scan chain links inside each tile (floor 5.0 missed); IR 1.821% / 1.826%; clock 580.1 ps and 98.5 ps at SS"
port_tile_30,2026-12-26,port_tile,signoff slack,4.5,0,2.1,,,,"trial in no release: port_tile_29's tile with 186 chain-link hold pads (target 6.0 ps in the flow's extraction) placed and routed with every other cell and net held; sign-off's reference register moved (late arrival 220.2 to 221.5 ps at SS); hold +3.3 ps at FF; flat hold +4.98 ps at FF"
port_tile_31,2026-12-26,port_tile,signoff slack,4.3,0,1.7,,,,"trial in no release (make port_tile_link_pads-finish): 302 chain-link pads (target 6.5 ps), no other net's wires changed, 321 of 1,130 clock nets' capacitance changed in sign-off's extraction; reference registers moved at both corners; hold +1.8 ps at FF; flat hold +5.1 ps at FF (floor met) with the tile under both its floors"
port_tile_32,2026-12-26,port_tile,signoff slack,-8.8,,-1.2,,,,"trial in no release: release 1.4's tile from the clock tree on with release 1.3's buffers (BUFx4 to BUFx24, BUFx24 root; trials/cts_wide.tcl); 200 registers nearest the mean spread 2.9 ps late at SS and 1.7 ps early at FF (4.8 and 2.3 in port_tile_29), but the loop stage left the loop ends up to 17.5 ps under its aims; not kept"
port_tile_33,2026-12-26,port_tile,signoff slack,5.7,0,0.3,,,,"trial in no release: release 1.4's tile from the clock tree on with BUFx24 roots and BUFx6f to BUFx16f (trials/large_tree/), loop leaves sized from that list, registers' hold padded to 6.5 ps in the loop stage; hold +0.3 ps at FF (xb_vc[1] into credits_q[1][4]), under the floor of 2.8; worst hold inside the tile +4.9 ps at FF; four tree probes on the placed tile (make port_tile_tree_NAME-tree_probe) beside it; not kept"
router_36,2026-12-26,router,signoff parasitics,,,,,,,"release 1.5 trial: release 1.4's tile (rebuilt byte for byte as port_tile_29) under a top built with release 1.5's clock tree stage (gated branches trimmed past the tile registers; 3 buffers taken out) and hold ECO; make check-clock skew 56.9/34.5/29.1 ps at SS/TT/FF, insertion 532.0 ps; windows measured by make check-tile-budgets on release 1.4's budgets (280 port bits not covered); flat outside the tiles setup +47.5 ps, hold +3.7 ps at rx_data[18]"
port_tile_34,2026-12-26,port_tile,signoff slack,5.7,0,1.3,,,,"release 1.5 trial: release 1.5's flow on release 1.4's budgets (TILE_1_5_SDC=constraints/port_tile.sdc), release 1.4's tile with its chain links padded by the links stage; the second tile of the pair that sized the budgets' guards"
router_37,2026-12-26,router,signoff parasitics,,,,,,,"release 1.5 trial: top built with release 1.5's clock tree stage and hold ECO against port_tile_34's views; make check-clock skew 73.0/51.2/40.7 ps, insertion 550.9 ps; 276 port bits not covered by release 1.4's budgets; flat outside the tiles setup +57.4 ps, hold -3.0 ps at scan_start[1] (port-launched end left at 2 ps by the ECO)"
port_tile_35,2026-12-26,port_tile,signoff slack,11.5,0,5.9,,,,"release 1.5, first build on the refined budgets with the link inputs' hold side from their windows (3 to 14 ps): tile setup +11.5 ps, hold +5.9 ps at FF; floors held under all 200 registers nearest the mean (worst +9.79 setup, +5.89 hold); not kept, since its top stopped (router_38)"
router_38,2026-12-26,router,eco,,,-9.7,,,,"release 1.5, first build: the top's hold ECO stopped 9.7 ps under hold at FF on rx_data; the tile had dropped the link inputs' hold delay, the ECO aimed port-launched ends at 10 ps, and 232 of 289 hold buffers in front of the link pins were legalised out of reach and taken back; the link inputs' hold side became -5 ps and their ECO aim 2 ps"
port_tile_36,2026-12-26,port_tile,signoff slack,12.1,0,5.7,,,,"release 1.5 development build on the budgets as committed (link inputs' hold side -5 ps): tile setup +12.1 ps, hold +5.7 ps at FF; make check-tile-references 200/200 at SS and FF (worst +10.50 setup, +5.73 hold)"
router_39,2026-12-26,router,signoff slack,37.2,0,6.7,,,,"release 1.5 development build, top against port_tile_36: ECO passed (flow hold +11.4 ps at FF) but sign-off read hold +6.7 ps at FF on the configuration decoder's chain links into the VC allocator, under the top's floor of 8; make check-clock skew 55.5/38.9/36.1 ps, insertion 530.6 ps; flat +43.7 / +5.8 ps; the ECO's own registers' ends now aim at 16 ps"
router_40,2026-12-26,router,signoff slack,37.0,0,10.6,,,,"release 1.5 development build, router_39 rebuilt from its hold ECO with the 16 ps aim: top setup +37.0 ps, hold +10.6 ps; make check-flat-timing +43.5 / +5.8 ps (both floors met); make check-clock skew 55.5 ps at SS, insertion 530.7 ps; make check-tile-budgets FAIL on 11 port bits (scan_out[2] and rx_ready -max short by 55.7 and 51.7 ps, va_gnt[1] of u_tile3 by 8.8 ps, 8 more under 8 ps)"
port_tile_37,2026-12-26,port_tile,signoff,12.1,0,5.7,0,0,4593,"release 1.5 build (clean clone of eeb4149) with make signoff and --record in 83 min; tile byte for byte as port_tile_36; SIGNOFF PASS (28 passed); power 4.796 mW; make check-tile-references 200/200 at SS and FF (worst +10.50 setup, +5.73 hold)"
router_41,2026-12-26,router,signoff,37.0,0,10.6,0,0,2908,"release 1.5 build, top byte for byte as router_40; SIGNOFF OPEN (29 passed, only the throughput goal, 741,856 vs 780,000); power 54.23 mW; check-release-1-3 26 files and check-release-1-4 15 files equal; flat +43.5 / +5.8 ps; check-clock skew 55.5 ps, insertion 530.7 ps at SS; SLVT 3.19% / 4.03%; IR 1.911% / 1.772%; make signoff FAIL router-checks on check-tile-budgets alone (11 port bits not covered)"
router_42,2026-12-27,router,signoff parasitics,,,,,,,"rebuild of release 1.5 (13e2685, make release_1_5 in 9 min, layouts as router_41) timed with scan_en free in shift mode: flat hold misses at the 32 chain end registers and tile_rst_n, worst -95.5 ps at SS and -64.9 ps at FF (scan_end_0/SE); scan_en reaches the tiles 1,253 to 2,444 ps after the clock at SS; shift setup +8,286 ps"
router_43,2026-12-27,router,signoff slack,47.1,0,9.8,,,,"release 1.6 flow on release 1.5's RTL (tile byte for byte as port_tile_37): scan_hold stage put 6 HB4xp67 ahead of the 33 short loads (+123.9 / +31.4 ps at SS / FF by estimate); shift mode timed: scan_en to u_tile7/scan_en +7,622 ps at SS; tile +12.1 / +5.7 ps, shift +4,598 ps"
port_tile_38,2026-12-27,port_tile,signoff,9.7,0,6.1,0,0,4603,"release 1.6 development build, tile with the own-level mend (4622bca), 20,987 cells after synthesis: SIGNOFF FAIL on record alone (exceptions 1 against 2, power 4.922 mW against 4.796, timed endpoints 41,890 against 33,604, since shift mode now times scan_en); 27 passed; shift setup +4,596 ps"
router_44,2026-12-27,router,signoff,50.3,0,5.3,0,0,2788,"release 1.6 development build over port_tile_38, no budget stage: SIGNOFF FAIL on electrical (slew 397.5 ps at 29 scan_end SE pins behind one HB4xp67 of scan_hold, limit 320), levels and record; DRC, LVS, bench, gatesim, coverage and mutants pass (26/30, 17/20, survivor 5 in own_down); power 55.20 mW; hold +5.3 ps on a link input"
router_45,2026-12-27,router,signoff slack,37.1,0,10.5,0,0,,"trial of the budget stage on a copy of release 1.5's routed top (router_41's layouts): make check-tile-budgets from 11 uncovered port bits to none (scan_out[2] of u_tile2 -55.7 to +48.2 ps, rx_ready of u_tile0 -51.7 to +5.9 ps); flat +43.6 / +5.8 ps; 62 cells faster, 55 inserted"
router_46,2026-12-27,router,signoff slack,32.0,0,5.0,,,,"release 1.6 development build over port_tile_38 with scan_hold driving through BUFx4f (22 cells, worst slew 75.8 ps) and the budget stage: electrical pass; make check-tile-budgets FAIL on 3 pins: tx_credit[1] of u_tile3 -max short by 24.9 ps (every tile's tx_credit[1] behind HB1xp67 after the stage), va_gnt[0] of u_tile5 -min short by 15.2 ps, cfg_index[1] of u_tile4 -max short by 4.1 ps; top hold +5.0 ps on rx_data[562] into u_tile4"
router_47,2026-12-27,router,signoff slack,33.6,0,4.9,,,,"router_46 with the budget stage stepping HB1xp67 back to BUFx2 (+48.5 ps on each tx_credit[1]) and aiming cfg_* at 14 ps: make check-tile-budgets FAIL on va_gnt[0] of u_tile5 alone (-min short by 15.2 ps; flat hold on it +118.5 ps at FF); make check-flat-timing PASS (+43.0 / +6.1 ps); top hold +4.9 ps on a link input"
port_tile_39,2026-12-27,port_tile,signoff,9.7,0,6.1,0,0,4603,"release 1.6 build (clean clone of 97092ad) with make signoff and --record in 67 min; tile byte for byte as port_tile_38; SIGNOFF PASS (27 passed); power 4.922 mW; 20,987 cells after synthesis; shift setup +4,596 ps (scan_en timed); make check-tile-references 200/200 at SS and FF (worst +9.49 setup, +6.05 hold); mutants 29/30, 19/20"
router_48,2026-12-27,router,signoff,33.6,0,4.9,0,0,2825,"release 1.6 build, top byte for byte as router_47; SIGNOFF OPEN (28 passed, only the throughput goal, 741,856 vs 780,000 on seed 1); power 55.26 mW; shift setup +7,413 ps (scan_en to u_tile7); flat +43.0 / +6.1 ps; check-clock skew 65.6 ps, insertion 540.1 ps at SS; SLVT 3.90% / 12.44%; IR 1.894% / 1.832%; mutants 27/30, 19/20; make signoff FAIL router-checks (check-tile-budgets: va_gnt[0] of u_tile5 -min short by 15.2 ps, 1 of 1,599 port bits) and bench-host-cycle (the listed deadlock); top hold +4.9 ps under its own floor of 8"
router_49,2026-12-27,router,signoff slack,33.6,0,4.7,,,,"router_47 with the budget stage delaying u_tile5/va_gnt[0]'s earliest path on its own branch (one HB1xp67 ahead of rebuffer11568/A, hold margin -5.9 to +19.4 ps in the stage, no setup cost): make check-tile-budgets PASS on every tile pin in func and shift; make check-flat-timing PASS (+43.1 / +6.1 ps); top hold +4.7 ps on a link input"
port_tile_40,2026-12-27,port_tile,signoff,9.7,0,6.1,0,0,4603,"release 1.6 build (clean clone of 6ae308f) with make signoff and --record in 56 min; tile byte for byte as port_tile_39; SIGNOFF PASS (27 passed); power 4.922 mW; make check-tile-references 200/200 at SS and FF (worst +9.49 setup, +6.05 hold)"
router_50,2026-12-27,router,signoff,33.6,0,4.7,0,0,2825,"release 1.6 build, top byte for byte as router_49; SIGNOFF OPEN (28 passed, only the throughput goal); power 55.26 mW; shift setup +7,413 ps; flat +43.1 / +6.1 ps; check-clock skew 65.6 ps, insertion 540.1 ps at SS; SLVT 3.90% / 12.44%; IR 1.894% / 1.832%; mutants 27/30, 19/20; make check-tile-budgets PASS on all 1,599 port bits; make signoff FAIL bench-host-cycle alone (the listed deadlock); top hold +4.7 ps under its own floor of 8"
router_51,2026-12-27,router,signoff slack,33.6,0,6.6,,,,"router_50's routed top with the budget stage holding the top's hold floor by a shorter port buffer and a delay cell at the pin (budget aim 6 ps, top hold aim 11 ps): top hold +6.6 ps at u_tile4/rx_data[50] (10.0 ps in the stage's session), u_tile0/tx_ready +7.8 ps; make check-tile-budgets PASS; make check-flat-timing PASS (+43.1 / +6.1 ps)"
router_52,2026-12-27,router,signoff slack,33.9,0,8.3,,,,"as router_51 with HB3xp67 RVT in the port buffers' place, the link inputs' budget aim down to the guard, top hold aim 13 ps and the repair buffer on u_tile0/tx_ready to RVT: top hold +8.3 ps at u_tile2/tx_ready; make check-tile-budgets FAIL (10 rx_data bits -max short by up to 2.6 ps); make check-flat-timing PASS (+43.1 / +6.1 ps)"
router_53,2026-12-27,router,signoff slack,33.4,0,8.1,,,,"the stage of 73b93d2 (but for comments) on router_50's routed top: one step a round along the LVT delay cells, budget aim 6 ps, three rounds; 114 HB2xp67 RVT to HB3xp67 LVT, rebuffer182 BUFx16f LVT to RVT; top hold +8.1 ps at u_tile2/rx_valid; make check-tile-budgets PASS; make check-flat-timing PASS (+42.9 / +6.1 ps)"
port_tile_41,2026-12-27,port_tile,signoff,9.7,0,6.1,0,0,4603,"release 1.6 build of 73b93d2 (clean clone, make signoff and --record, 66 min); tile byte for byte as port_tile_40 (same final DEF); SIGNOFF PASS (27 passed); superseded by the bounded zero tail wait"
router_54,2026-12-27,router,signoff,33.4,0,8.1,0,0,2825,"release 1.6 build of 73b93d2, top byte for byte as router_53; SIGNOFF OPEN (28 passed, only the throughput goal); power 55.27 mW; make check-flat-timing PASS (+42.9 / +6.1 ps); check-tile-budgets and check-tile-references PASS; make signoff FAIL bench-host-cycle alone; superseded by the bounded zero tail wait"
port_tile_42,2026-12-27,port_tile,signoff slack,3.1,0,6.0,,,,"tile of ef1c2be (bounded zero tail wait, 21,088 cells after synthesis) on release 1.6's stages: setup +3.1 ps at xb_vc[0] into u_output.credits_q[0][0], under the floor of 5.0 ps; tree 1,172 buffers in 8 levels, 223 to 232 ps (release 1.6: 884 in 6, 200 to 214 ps); tx_ready's earliest paths 6.5 ps; power 4.809 mW"
router_55,2026-12-27,router,signoff slack,42.6,0,8.9,,,,"top on port_tile_42: the hold ECO stopped at -6.5 ps on u_tile0/tx_ready, its two buffers at tx_ready pins taken back; with them joined to the port strip (24ae80d): top +42.6 / +8.9 ps, make check-flat-timing PASS (+48.9 / +6.0 ps), make check-tile-budgets FAIL (u_tile1/tx_ready -max short by 15.7 ps)"
port_tile_43,2026-12-27,port_tile,signoff slack,8.3,0,6.0,,,,"port_tile_42 with tx_ready's earliest paths padded to 20 ps (6e511c2, four cells) and the loop leaves left as routed (a38b3e6): setup +8.3 ps, loop ends +10.3 ps, hold +6.0 ps; make check-tile-references PASS 200/200 (+6.59 / +6.02 ps)"
router_56,2026-12-27,router,signoff slack,38.0,0,11.8,,,,"top on port_tile_43: make check-tile-budgets FAIL on u_tile4/va_gnt[2] -max by 1.9 ps, then PASS with the budget stage following the latest arrival (ddde529, 814.1 ps); top +38.0 / +11.8 ps; make check-flat-timing PASS (+45.2 / +6.0 ps)"
port_tile_44,2026-12-27,port_tile,signoff,8.3,0,6.0,0,0,4681,"release 1.6 build (clean clone of ddde529) with make signoff and --record in 65 min; tile byte for byte as port_tile_43; SIGNOFF PASS (27 passed); power 4.795 mW; 21,088 cells after synthesis; make check-tile-references 200/200 (worst +6.59 setup, +6.02 hold); make check-floorplan FAIL, utilization 53.32% against 52% within one point; mutants 29/30, 18/20 (survivors 4, 104, 106)"
router_57,2026-12-27,router,signoff,38.0,0,11.8,0,0,2922,"release 1.6 build of ddde529, top byte for byte as router_56; SIGNOFF OPEN (28 passed, only the throughput goal); power 54.31 mW; shift setup +7,413 ps; flat +45.2 / +6.0 ps; check-clock insertion 549.7 ps, skew 57.4 ps at SS; SLVT 3.17% / 3.75%; IR 1.923% / 1.849%; check-tile-budgets PASS; bench-host-cycle PASS; mutants 27/30, 19/20; make signoff FAIL router-checks on check-floorplan (the tile's utilization) alone"
port_tile_45,2026-12-27,port_tile,signoff slack,4.9,0,6.2,,,,"port_tile_43 with leaf clusters of 16 registers in the tree stage: 917 clock buffers in 7 levels (213 to 228 ps), utilization 52.97% (in band), but setup +4.9 ps at xb_vc[0] into u_output.credits_q[1][4], under the floor of 5.0 ps; not taken"
port_tile_46,2026-12-27,port_tile,signoff slack,7.9,0,6.2,,,4643,"trial flow/release_1_6/port_tile/trials/wide_leaves.tcl on port_tile_44's placed tile, route stage of release 1.4: leaf clusters up to 80 um, first stitch kept; 917 clock buffers in 7 levels (145.5 um2), 52.90%, 1,714 cells on chain links; power 4.970 mW (clock 1.209 against 1.030 mW), about 55.7 mW for the router; not taken"
port_tile_47,2026-12-27,port_tile,signoff slack,11.6,0,8.7,,,4569,"trial flow/release_1_6/port_tile/trials/wide_leaves_by_leaf.tcl, route stage of release 1.4: the wider leaves with the chains stitched by leaf; 52.05%, 262 cells on chain links, routed wire 180.9 mm; power 5.045 mW, over the router's 56.0 mW by estimate; not taken"
port_tile_48,2026-12-27,port_tile,signoff slack,10.0,0,6.9,0,0,4600,"chains stitched again by clock leaf behind the tree (41cd87b): 866 of 8,124 links join two leaves (6,719 before), 287 cells on chain links (1,758), 52.41%, routed wire 176.3 mm (162.2), no routing violations; power 4.837 mW"
router_58,2026-12-27,router,budgets,,,,,,,"top on port_tile_48: budget stage stopped on the top's setup, 38.0 ps at SS at tx_ready[4] under the stage's floor of 40 ps, since the tile's route stage had put a 26 ps BUFx2 on tx_ready; 78 tile pins short of their guards before the stage (21 on router_57), 8 after"
port_tile_49,2026-12-27,port_tile,signoff slack,10.2,0,6.9,0,0,4601,"port_tile_48 with the route stage's hold repair kept off tx_ready (b1a6852): tx_ready to the input gate +96.1 ps at SS (71.2 on port_tile_48); 52.42%, 286 cells on chain links; power 4.839 mW"
router_59,2026-12-27,router,signoff slack,42.4,0,13.6,,,,"top on port_tile_49: budget stage from 52.7 ps of setup, 15 tile pins short before, none after; make check-tile-budgets FAIL on u_tile1/va_gnt[3] -min by 2.6 ps (+12.5 ps in the stage's session)"
router_60,2026-12-27,router,signoff slack,42.0,0,13.5,,,,"router_59 with the budget stage's hold aim 17 ps at the loop inputs (b7f7694): make check-tile-budgets PASS, make check-flat-timing PASS (+49.3 / +6.9 ps), make check-tile-references 200/200 (+8.42 / +6.85 ps); top's own power 16.04 mW"
port_tile_50,2026-12-27,port_tile,signoff,10.2,0,6.9,0,0,4601,"release 1.6 build (clean clone of b7f7694) with make signoff and --record in 50 min; tile byte for byte as port_tile_49 (same final DEF); SIGNOFF PASS (27 passed); power 4.839 mW; 21,088 cells after synthesis, 26,147 placed; make check-floorplan PASS, utilization 52.42%; make check-tile-references 200/200 (worst +8.42 setup, +6.85 hold); mutants 29/30, 18/20 (survivors 4, 104, 106)"
router_61,2026-12-27,router,signoff,42.0,0,13.5,0,0,2867,"release 1.6 build of b7f7694, top byte for byte as router_60; SIGNOFF OPEN (28 passed, only the throughput goal); power 54.75 mW; shift setup +7,512 ps; flat +49.3 / +6.9 ps; check-clock insertion 557.3 ps, skew 60.2 ps at SS; SLVT 3.64% / 8.65%; IR 1.938% / 1.849%; check-tile-budgets PASS; bench-host-cycle PASS; mutants 27/30, 19/20; make signoff ended without a failure"
