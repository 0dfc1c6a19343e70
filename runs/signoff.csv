name,figure,value
dabih_teq,bench_lanes,2
dabih_teq,bench_pass_cycles_per_symbol,8
dabih_teq,bench_turnaround_cycles,20
dabih_teq,cell_area_um2,740362
dabih_teq,core_area_um2,3.63416e+06
dabih_teq,die_area_um2,3.72126e+06
dabih_teq,excepted_endpoints,11784
dabih_teq,exceptions,18
dabih_teq,hold_slack_ns,0.139521
dabih_teq,max_delays_ns,32.138
dabih_teq,multicycles,3
dabih_teq,pass_cycles_times_lanes,16
dabih_teq,period_ns,8.138
dabih_teq,power_mw,30.7241
dabih_teq,setup_slack_ns,0.807351
dabih_teq,synth_cells,39137
dabih_teq,timed_endpoints,35614
dabih_teq,wire_length_um,2.34847e+06
dabih_teq_eco,bench_lanes,2
dabih_teq_eco,bench_pass_cycles_per_symbol,8
dabih_teq_eco,bench_turnaround_cycles,20
dabih_teq_eco,cell_area_um2,740362
dabih_teq_eco,core_area_um2,3.63416e+06
dabih_teq_eco,die_area_um2,3.72126e+06
dabih_teq_eco,excepted_endpoints,11784
dabih_teq_eco,exceptions,18
dabih_teq_eco,hold_slack_ns,0.139516
dabih_teq_eco,max_delays_ns,32.138
dabih_teq_eco,multicycles,3
dabih_teq_eco,pass_cycles_times_lanes,16
dabih_teq_eco,period_ns,8.138
dabih_teq_eco,power_mw,30.7369
dabih_teq_eco,setup_slack_ns,0.807351
dabih_teq_eco,synth_cells,39137
dabih_teq_eco,timed_endpoints,35614
dabih_teq_eco,wire_length_um,2.34735e+06
