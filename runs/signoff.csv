name,figure,value
dbf_part,bench_beam_samples_per_kcycle,2000
dbf_part,bench_workload_end_ns,53431
dbf_part,bench_workload_start_ns,15801
dbf_part,cell_area_um2,643395
dbf_part,core_area_um2,1.31522e+06
dbf_part,die_area_um2,1.32999e+06
dbf_part,excepted_endpoints,0
dbf_part,exceptions,2
dbf_part,hold_slack_ns,0.0303
dbf_part,period_ns,6.666
dbf_part,power_mw,51.8686
dbf_part,setup_slack_ns,0.334188
dbf_part,synth_cells,34605
dbf_part,timed_endpoints,30544
dbf_part,wire_length_um,1.41464e+06
dbf_top,bench_beam_samples_per_kcycle,2000
dbf_top,bench_latency_cycles,32
dbf_top,bench_workload_end_ns,53431
dbf_top,bench_workload_start_ns,15801
dbf_top,cell_area_um2,360380
dbf_top,core_area_um2,1.16426e+07
dbf_top,die_area_um2,1.16968e+07
dbf_top,excepted_endpoints,174
dbf_top,exceptions,10
dbf_top,hold_slack_ns,0.018738
dbf_top,max_delays_ns,6.666
dbf_top,period_ns,6.666
dbf_top,power_mw,229.376
dbf_top,setup_slack_ns,0.961667
dbf_top,synth_cells,17517
dbf_top,timed_endpoints,14723
dbf_top,wire_length_um,2.02024e+06
