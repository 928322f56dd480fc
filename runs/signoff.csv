name,figure,value
dbf_part,bench_beam_samples_per_kcycle,2000
dbf_part,bench_workload_end_ns,53431
dbf_part,bench_workload_start_ns,15801
dbf_part,cell_area_um2,640080
dbf_part,core_area_um2,1.30953e+06
dbf_part,die_area_um2,1.32428e+06
dbf_part,excepted_endpoints,0
dbf_part,exceptions,2
dbf_part,hold_slack_ns,0.017133
dbf_part,period_ns,6.666
dbf_part,power_mw,50.4961
dbf_part,setup_slack_ns,0.415492
dbf_part,synth_cells,34605
dbf_part,timed_endpoints,30544
dbf_part,wire_length_um,1.4221e+06
