name,figure,value
dbf_part,bench_beam_samples_per_kcycle,2000
dbf_part,bench_workload_end_ns,53431
dbf_part,bench_workload_start_ns,15801
dbf_part,cell_area_um2,645288
dbf_part,core_area_um2,1.31522e+06
dbf_part,die_area_um2,1.32999e+06
dbf_part,excepted_endpoints,0
dbf_part,exceptions,2
dbf_part,hold_slack_ns,0.063874
dbf_part,period_ns,6.666
dbf_part,power_mw,44.9466
dbf_part,setup_slack_ns,0.382137
dbf_part,synth_cells,32936
dbf_part,timed_endpoints,30910
dbf_part,wire_length_um,1.45937e+06
dbf_part_160,bench_beam_samples_per_kcycle,2000
dbf_part_160,bench_workload_end_ns,53431
dbf_part_160,bench_workload_start_ns,15801
dbf_part_160,cell_area_um2,645288
dbf_part_160,core_area_um2,1.31522e+06
dbf_part_160,die_area_um2,1.32999e+06
dbf_part_160,excepted_endpoints,0
dbf_part_160,exceptions,2
dbf_part_160,hold_slack_ns,0.063874
dbf_part_160,period_ns,6.25
dbf_part_160,power_mw,47.7536
dbf_part_160,setup_slack_ns,0.176137
dbf_part_160,synth_cells,32936
dbf_part_160,timed_endpoints,30910
dbf_part_160,wire_length_um,1.45937e+06
dbf_top,bench_beam_samples_per_kcycle,2000
dbf_top,bench_latency_cycles,32
dbf_top,bench_workload_end_ns,53431
dbf_top,bench_workload_start_ns,15801
dbf_top,cell_area_um2,411121
dbf_top,core_area_um2,1.16426e+07
dbf_top,die_area_um2,1.16968e+07
dbf_top,excepted_endpoints,170
dbf_top,exceptions,10
dbf_top,hold_slack_ns,0.04201
dbf_top,max_delays_ns,6.666
dbf_top,period_ns,6.666
dbf_top,power_mw,197.885
dbf_top,setup_slack_ns,0.595444
dbf_top,synth_cells,17482
dbf_top,timed_endpoints,15889
dbf_top,wire_length_um,2.15665e+06
dbf_top_160,bench_beam_samples_per_kcycle,2000
dbf_top_160,bench_latency_cycles,32
dbf_top_160,bench_workload_end_ns,53431
dbf_top_160,bench_workload_start_ns,15801
dbf_top_160,cell_area_um2,411121
dbf_top_160,core_area_um2,1.16426e+07
dbf_top_160,die_area_um2,1.16968e+07
dbf_top_160,excepted_endpoints,170
dbf_top_160,exceptions,10
dbf_top_160,hold_slack_ns,0.04201
dbf_top_160,max_delays_ns,6.25
dbf_top_160,period_ns,6.25
dbf_top_160,power_mw,210.262
dbf_top_160,setup_slack_ns,0.289444
dbf_top_160,synth_cells,17482
dbf_top_160,timed_endpoints,15889
dbf_top_160,wire_length_um,2.15665e+06
dbf_top_eco,bench_beam_samples_per_kcycle,2000
dbf_top_eco,bench_latency_cycles,32
dbf_top_eco,bench_workload_end_ns,53431
dbf_top_eco,bench_workload_start_ns,15801
dbf_top_eco,cell_area_um2,391286
dbf_top_eco,cells_added,0
dbf_top_eco,cells_moved,0
dbf_top_eco,cells_removed,0
dbf_top_eco,cells_resized,0
dbf_top_eco,core_area_um2,1.16426e+07
dbf_top_eco,die_area_um2,1.16968e+07
dbf_top_eco,excepted_endpoints,176
dbf_top_eco,exceptions,10
dbf_top_eco,hold_slack_ns,0.019306
dbf_top_eco,ir_drop_pct,0.179917
dbf_top_eco,max_delays_ns,6.666
dbf_top_eco,nets_rerouted,60
dbf_top_eco,period_ns,6.666
dbf_top_eco,power_mw,245.317
dbf_top_eco,setup_slack_ns,0.242202
dbf_top_eco,synth_cells,17168
dbf_top_eco,timed_endpoints,15157
dbf_top_eco,wire_length_um,2.11504e+06
