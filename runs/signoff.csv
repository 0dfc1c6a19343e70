name,figure,value
dabih_teq,bench_lanes,2
dabih_teq,bench_pass_cycles_per_symbol,8
dabih_teq,bench_turnaround_cycles,20
dabih_teq,cell_area_um2,694668
dabih_teq,core_area_um2,3.63416e+06
dabih_teq,die_area_um2,3.72126e+06
dabih_teq,excepted_endpoints,11784
dabih_teq,exceptions,18
dabih_teq,hold_slack_ns,0.147902
dabih_teq,max_delays_ns,32.138
dabih_teq,multicycles,3
dabih_teq,pass_cycles_times_lanes,16
dabih_teq,period_ns,8.138
dabih_teq,power_mw,26.6968
dabih_teq,setup_slack_ns,0.557391
dabih_teq,synth_cells,33598
dabih_teq,timed_endpoints,35676
dabih_teq,wire_length_um,2.20305e+06
dabih_teq4,bench_lanes,4
dabih_teq4,bench_pass_cycles_per_symbol,4
dabih_teq4,bench_turnaround_cycles,19
dabih_teq4,cell_area_um2,824086
dabih_teq4,core_area_um2,3.89108e+06
dabih_teq4,die_area_um2,3.9812e+06
dabih_teq4,excepted_endpoints,12650
dabih_teq4,exceptions,18
dabih_teq4,hold_slack_ns,0.112131
dabih_teq4,max_delays_ns,32.138
dabih_teq4,multicycles,3
dabih_teq4,pass_cycles_times_lanes,16
dabih_teq4,period_ns,8.138
dabih_teq4,power_mw,33.7747
dabih_teq4,setup_slack_ns,0.66233
dabih_teq4,synth_cells,42918
dabih_teq4,timed_endpoints,38304
dabih_teq4,wire_length_um,2.44522e+06
dabih_teq_eco,bench_lanes,2
dabih_teq_eco,bench_pass_cycles_per_symbol,8
dabih_teq_eco,bench_turnaround_cycles,20
dabih_teq_eco,cell_area_um2,694668
dabih_teq_eco,core_area_um2,3.63416e+06
dabih_teq_eco,die_area_um2,3.72126e+06
dabih_teq_eco,excepted_endpoints,11784
dabih_teq_eco,exceptions,18
dabih_teq_eco,hold_slack_ns,0.147902
dabih_teq_eco,max_delays_ns,32.138
dabih_teq_eco,multicycles,3
dabih_teq_eco,pass_cycles_times_lanes,16
dabih_teq_eco,period_ns,8.138
dabih_teq_eco,power_mw,26.7082
dabih_teq_eco,setup_slack_ns,0.556398
dabih_teq_eco,synth_cells,33754
dabih_teq_eco,timed_endpoints,35676
dabih_teq_eco,wire_length_um,2.23186e+06
dabih_teq_fix,bench_lanes,2
dabih_teq_fix,bench_pass_cycles_per_symbol,8
dabih_teq_fix,bench_turnaround_cycles,20
dabih_teq_fix,cell_area_um2,694668
dabih_teq_fix,core_area_um2,3.63416e+06
dabih_teq_fix,die_area_um2,3.72126e+06
dabih_teq_fix,excepted_endpoints,11784
dabih_teq_fix,exceptions,18
dabih_teq_fix,hold_slack_ns,0.147902
dabih_teq_fix,max_delays_ns,32.138
dabih_teq_fix,multicycles,3
dabih_teq_fix,pass_cycles_times_lanes,16
dabih_teq_fix,period_ns,8.138
dabih_teq_fix,power_mw,26.6871
dabih_teq_fix,setup_slack_ns,0.556337
dabih_teq_fix,synth_cells,33754
dabih_teq_fix,timed_endpoints,35676
dabih_teq_fix,wire_length_um,2.23146e+06
