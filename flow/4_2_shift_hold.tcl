source $::env(FLOW_DIR)/common.tcl
load_stage 4_1_cts
set ::clock_tree_built 1
set ::env(SDC_FILE) $::env(SHIFT_SDC_FILE)
read_timing
set_thread_count $::env(THREADS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The tester's inputs get a margin of their own for hold, because the estimate of these port paths
# read up to 0.1 ns better than the flat timing of the extracted layout.
set tester [at_mean_arrival scan_clk]
set_input_delay {*}$tester -min [expr {-$::env(SHIFT_INPUT_MARGIN)}] [all_inputs -no_clocks]

# Shift mode runs every tree from scan_clk and gives the tester's inputs no minimum delay, so its
# hold paths differ from func's and get a repair of their own.
estimate_parasitics -placement
report_worst_slack -min
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -min
report_checks -path_delay min -group_path_count 5 -format end

save_stage 4_2_shift_hold
