name,figure,value
ifb,bench_bunch_interval_cycles,55
ifb,bench_lanes,32
ifb,bench_latency_cycles,25
ifb,bench_train_bunches,512
ifb,bench_train_end_ns,2.34526e+06
ifb,bench_train_start_ns,2.11971e+06
ifb,cell_area_um2,1.93114e+06
ifb,core_area_um2,5.90994e+06
ifb,die_area_um2,6.1206e+06
ifb,die_aspect,1.5
ifb,excepted_endpoints,2738
ifb,exceptions,32
ifb,hold_slack_ns,0.119467
ifb,latency_margin_cycles,5
ifb,max_delays_ns,8
ifb,multicycles,3
ifb,period_ns,8
ifb,power_mw,96.1667
ifb,setup_slack_ns,0.138263
ifb,synth_cells,102561
ifb,timed_endpoints,149547
ifb,wire_length_um,8.80688e+06
