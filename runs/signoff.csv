name,figure,value
dstt_port,bench_ingress_burst_pct,100
dstt_port,bench_port_min_mbps,7115
dstt_port,cell_area_um2,8953.61
dstt_port,core_area_um2,29426.9
dstt_port,die_area_um2,30106.2
dstt_port,excepted_endpoints,8
dstt_port,exceptions,6
dstt_port,hold_slack_ns,0.012113
dstt_port,period_ns,0.909
dstt_port,power_mw,37.6835
dstt_port,setup_slack_ns,0.038641
dstt_port,synth_cells,52225
dstt_port,timed_endpoints,48532
dstt_port,wire_length_um,453348
dstt_port_eco,bench_ingress_burst_pct,100
dstt_port_eco,bench_port_min_mbps,7115
dstt_port_eco,cell_area_um2,8852.19
dstt_port_eco,core_area_um2,29426.9
dstt_port_eco,die_area_um2,30106.2
dstt_port_eco,excepted_endpoints,8
dstt_port_eco,exceptions,6
dstt_port_eco,hold_slack_ns,0.011812
dstt_port_eco,period_ns,0.909
dstt_port_eco,power_mw,37.2851
dstt_port_eco,setup_slack_ns,0.041803
dstt_port_eco,synth_cells,51985
dstt_port_eco,timed_endpoints,47446
dstt_port_eco,wire_length_um,444858
dstt_top,bench_ingress_burst_pct,100
dstt_top,bench_port_min_mbps,7115
dstt_top,cell_area_um2,7926.37
dstt_top,core_area_um2,239513
dstt_top,die_area_um2,242514
dstt_top,excepted_endpoints,350
dstt_top,exceptions,14
dstt_top,hold_slack_ns,0.00114
dstt_top,max_delays_ns,14.909
dstt_top,period_ns,0.909
dstt_top,power_mw,245.736
dstt_top,setup_slack_ns,0.010793
dstt_top,synth_cells,34608
dstt_top,timed_endpoints,50494
dstt_top,wire_length_um,883018
dstt_top_eco,bench_ingress_burst_pct,100
dstt_top_eco,bench_port_min_mbps,7115
dstt_top_eco,cell_area_um2,7815.39
dstt_top_eco,core_area_um2,239513
dstt_top_eco,die_area_um2,242514
dstt_top_eco,excepted_endpoints,350
dstt_top_eco,exceptions,14
dstt_top_eco,hold_slack_ns,0.009311
dstt_top_eco,max_delays_ns,14.909
dstt_top_eco,period_ns,0.909
dstt_top_eco,power_mw,243.781
dstt_top_eco,setup_slack_ns,0.021555
dstt_top_eco,synth_cells,33634
dstt_top_eco,timed_endpoints,50254
dstt_top_eco,wire_length_um,884340
