source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl
load_stage 2_2_pins

replace_scan_flops
report_utilization "with scan flops"

save_stage 2_3_scan_replace
