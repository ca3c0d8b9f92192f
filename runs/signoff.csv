name,figure,value
ttb_pair,bench_cycles_per_crossing,25
ttb_pair,bench_release_to_bank_cycles,29
ttb_pair,bench_traffic_end_ns,96926
ttb_pair,bench_traffic_start_ns,94078
ttb_pair,cell_area_um2,2585.43
ttb_pair,core_area_um2,4364.9
ttb_pair,die_area_um2,4598.42
ttb_pair,excepted_endpoints,472
ttb_pair,exceptions,15
ttb_pair,hold_slack_ns,0.008403
ttb_pair,max_delays_ns,1.2
ttb_pair,period_ns,1
ttb_pair,power_mw,3.55429
ttb_pair,setup_slack_ns,0.007686
ttb_pair,synth_cells,14327
ttb_pair,timed_endpoints,13288
ttb_pair,wire_length_um,71286
ttb_top,bench_cycles_per_crossing,25
ttb_top,bench_release_to_bank_cycles,29
ttb_top,bench_traffic_end_ns,96926
ttb_top,bench_traffic_start_ns,94078
ttb_top,cell_area_um2,4384.47
ttb_top,core_area_um2,96164.4
ttb_top,die_area_um2,97653.9
ttb_top,excepted_endpoints,280
ttb_top,exceptions,13
ttb_top,hold_slack_ns,0.004278
ttb_top,max_delays_ns,0.9
ttb_top,period_ns,1
ttb_top,power_mw,162.545
ttb_top,setup_slack_ns,0.067564
ttb_top,synth_cells,20196
ttb_top,timed_endpoints,31452
ttb_top,wire_length_um,584217
