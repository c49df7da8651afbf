name,figure,value
dstt_port,bench_ingress_burst_pct,100
dstt_port,bench_port_min_mbps,7115
dstt_port,cell_area_um2,9184.51
dstt_port,core_area_um2,29426.9
dstt_port,die_area_um2,30106.2
dstt_port,excepted_endpoints,0
dstt_port,exceptions,4
dstt_port,hold_slack_ns,0.011754
dstt_port,period_ns,0.909
dstt_port,power_mw,108.322
dstt_port,setup_slack_ns,0.0402
dstt_port,synth_cells,52507
dstt_port,timed_endpoints,47370
dstt_port,wire_length_um,469836
