source $::env(FLOW_DIR)/common.tcl
load_stage 6_1_routed
set ::clock_tree_built 1
set ::env(SDC_FILE) $::env(SHIFT_SDC_FILE)
read_timing
set_thread_count $::env(THREADS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_extraction_rules_file $::env(RCX_RULES)

# The tester's inputs get a hold margin here, on extracted wires, because the router's repair
# extracts at nominal capacitance, which reads the converter pins' long input paths slower than
# sign-off's fast corner. The same margin at the tree stage, on placement estimates, took three
# times the delay cells.
set tester [at_mean_arrival scan_clk]
set_input_delay {*}$tester -min [expr {-$::env(SHIFT_ECO_INPUT_MARGIN)}] [all_inputs -no_clocks]

# Func repairs on the routed layout may take back delay that only shift mode needs, such as on the
# path from a scan input to its chain's first flop, so shift-mode hold is mended last, on
# extracted wires, with the router's incremental repair.
repair_routed_timing -rounds 2 -hold_margin $::env(SHIFT_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -droute_end_iter $::env(ROUTE_ITERATIONS)]
set markers [finish_route]
puts "router markers left: $markers"
check_placement -verbose

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::results/final.spef
write_corner_spefs
read_corner_spefs
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -group_path_count 5 -format end

write_verilog $::results/final.v
write_db $::results/final.odb
write_def $::results/final.def
