source $::env(FLOW_DIR)/common.tcl
load_stage 2_4_pdn
read_timing
set_thread_count $::env(THREADS)
set_routing_layers -signal $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)

global_placement -timing_driven -routability_driven -virtual_cts -density $::env(TOP_PLACE_DENSITY)

save_stage 3_1_global_place
