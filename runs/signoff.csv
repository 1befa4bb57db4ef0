name,figure,value
gimbalring,bench_cycles,19506
gimbalring,bench_drop_count,0
gimbalring,bench_eb_errors,0
gimbalring,bench_gate_offset0,4
gimbalring,bench_gate_offset1,4
gimbalring,bench_packets,120
gimbalring,bench_te_identical0,39
gimbalring,bench_te_identical1,39
gimbalring,bench_turnaround_cycles,54
gimbalring,cell_area_um2,897894
gimbalring,core_area_um2,5.02607e+06
gimbalring,die_area_um2,5.14679e+06
gimbalring,excepted_endpoints,790
gimbalring,exceptions,15
gimbalring,hold_slack_ns,0.070176
gimbalring,max_delays_ns,8
gimbalring,multicycles,3
gimbalring,period_ns,12.5
gimbalring,power_mw,143.705
gimbalring,setup_slack_ns,0.177416
gimbalring,synth_cells,97400
gimbalring,timed_endpoints,56040
gimbalring,wire_length_um,4.9691e+06
