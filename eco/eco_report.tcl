source $::env(FLOW_DIR)/common.tcl
read_libraries
read_db $::results/eco.odb
set ::clock_tree_built 1
read_timing
set_thread_count $::env(THREADS)
set_extraction_rules_file $::env(RCX_RULES)

# func at both corners, on extracted wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::results/final.spef
write_corner_spefs
read_corner_spefs
report_utilization eco
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
