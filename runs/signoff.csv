name,figure,value
port_tile,bench_accepted_ppm,617918
port_tile,bench_cycles,31394
port_tile,bench_head_latency_cycles,7
port_tile,bench_saturation_ppm,595250
port_tile,cell_area_um2,3238.32
port_tile,core_area_um2,6315.47
port_tile,die_area_um2,6725.46
port_tile,excepted_endpoints,0
port_tile,exceptions,2
port_tile,hold_slack_ns,0.00062
port_tile,period_ns,1
port_tile,power_mw,3.65256
port_tile,setup_slack_ns,0.008575
port_tile,synth_cells,13836
port_tile,timed_endpoints,24642
port_tile,wire_length_um,111395
router,bench_accepted_ppm,617918
router,bench_cycles,31394
router,bench_head_latency_cycles,7
router,bench_saturation_ppm,595250
router,cell_area_um2,3811.33
router,core_area_um2,89460.8
router,die_area_um2,90150.6
router,excepted_endpoints,0
router,exceptions,2
router,hold_slack_ns,0.004677
router,period_ns,1
router,power_mw,46.2101
router,setup_slack_ns,0.024643
router,synth_cells,11442
router,timed_endpoints,26750
router,wire_length_um,914886
