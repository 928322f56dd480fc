source $::env(FLOW_DIR)/common.tcl
load_stage 5_1_global_route
set ::clock_tree_built 1
read_timing
set_thread_count $::env(THREADS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
read_guides $::results/5_1_global_route.guide

# Fillers go in before the wires, so that the router sees their supply pins.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

file mkdir $::results/reports
detailed_route -output_drc $::results/reports/route_drc_$::env(LEVEL).rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
set markers [finish_route]
puts "router markers left: $markers"
set faults [check_wiring]
puts "wiring faults: $faults"
check_antennas

save_stage 5_2_detail_route
