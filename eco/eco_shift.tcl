source $::env(FLOW_DIR)/common.tcl
source $::env(ECO_DIR)/eco_common.tcl
read_libraries
read_db $::results/eco_1_route.odb
set ::clock_tree_built 1
set ::env(SDC_FILE) $::env(SHIFT_SDC_FILE)
read_timing
set_thread_count $::env(THREADS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_extraction_rules_file $::env(RCX_RULES)
file mkdir $::results/reports
set block [block]

# Shift-mode hold of the new chain links, with the tester's margin of the release's own
# shift-mode ECO. Start cells are still locked and kept from repair.
set tester [at_mean_arrival scan_clk]
set_input_delay {*}$tester -min [expr {-$::env(SHIFT_ECO_INPUT_MARGIN)}] [all_inputs -no_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::results/final.spef
write_corner_spefs
read_corner_spefs
report_worst_slack -min
set known [dict create]
foreach inst [repair_cells] { dict set known [$inst getName] 1 }
index_fillers
repair_patch_hold $::env(SHIFT_ECO_HOLD_MARGIN) $known

drt::check_drc -output_file $::results/reports/drc_eco.rpt
check_antennas
check_placement -verbose

# the start cells as they were
set added 0
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch] && ![string match FILLER_* [$inst getName]]} { incr added }
  $inst setDoNotTouch 0
}
puts "cells added: $added"
foreach net [$block getNets] { $net setDoNotTouch 0 }
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![string match FILLER_* [$inst getName]]} { $inst setPlacementStatus PLACED }
}
set source [open $::results/start_status.txt r]
while {[gets $source line] >= 0} {
  lassign $line name status
  [$block findInst $name] setPlacementStatus $status
}
close $source

write_verilog $::results/eco.v
write_db $::results/eco.odb
write_def $::results/eco.def
