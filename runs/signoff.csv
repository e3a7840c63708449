name,figure,value
port_tile,bench_accepted_ppm,741856
port_tile,bench_cycles,24511
port_tile,bench_head_latency_cycles,7
port_tile,bench_saturation_ppm,749700
port_tile,cell_area_um2,4600.73
port_tile,core_area_um2,8839.85
port_tile,die_area_um2,9323.62
port_tile,excepted_endpoints,0
port_tile,exceptions,1
port_tile,hold_slack_ns,0.006854
port_tile,period_ns,1
port_tile,power_mw,4.83855
port_tile,setup_slack_ns,0.010157
port_tile,synth_cells,21088
port_tile,timed_endpoints,41945
port_tile,wire_length_um,176446
router,bench_accepted_ppm,741856
router,bench_cycles,24511
router,bench_head_latency_cycles,7
router,bench_saturation_ppm,749700
router,cell_area_um2,2866.66
router,core_area_um2,116109
router,die_area_um2,116901
router,excepted_endpoints,0
router,exceptions,1
router,hold_slack_ns,0.013536
router,period_ns,1
router,power_mw,54.7492
router,setup_slack_ns,0.042002
router,synth_cells,12691
router,timed_endpoints,29003
router,wire_length_um,974062
