source $::env(FLOW_DIR)/common.tcl

# Shift hold is judged at the fast corner alone. With both corners in one session, a clock that
# passes a root mux or a gate takes the slow corner's latency at the fast one too, and the repair
# then adds delay that sign-off does not need, such as a slow delay cell on a scan input's path
# that has a func-mode setup budget.
read_libraries fast
read_db $::results/6_1_routed.odb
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

# Flat timing counts the partitions' registers into the mean arrival that the tester's budget
# follows, which reads the converter inputs about 15 ps tighter than the top alone, so they take a
# larger margin. The scan inputs keep the smaller one: their path to a chain's first flop also
# carries a func-mode setup budget.
set converter [get_ports -quiet $::env(SHIFT_ECO_CONVERTER_PORTS)]
if {[llength $converter]} {
  set_input_delay {*}$tester -min [expr {-$::env(SHIFT_ECO_CONVERTER_MARGIN)}] $converter
}

# The scan inputs' port buffers keep their size. Turned into a delay cell, such a buffer drives the
# long wire to its chain's first flop with a slow edge, and that path's func budget is then missed.
set_dont_touch [get_cells -of_objects [get_pins -of_objects [get_nets scan_in*] -filter "direction == input"]]

# Func repairs on the routed layout may take back delay that only shift mode needs, such as on the
# path from a scan input to its chain's first flop, so shift-mode hold is mended last, on
# extracted wires, with the router's incremental repair.
repair_routed_timing -rounds 2 -hold_margin $::env(SHIFT_ECO_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -droute_end_iter $::env(ROUTE_ITERATIONS)]
set markers [finish_route]
puts "router markers left: $markers"
check_placement -verbose

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::results/final.spef
write_corner_spefs
read_spef $::results/final_fast.spef
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -group_path_count 5 -format end

write_verilog $::results/final.v
write_db $::results/final.odb
write_def $::results/final.def
