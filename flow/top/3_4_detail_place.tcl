source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/spares.tcl
load_stage 3_3_scan_stitch
read_timing
set_thread_count $::env(THREADS)
set_routing_layers -signal $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)

# Buffers for slew, load and fanout. The functional constraints hold scan_en at 0, and a port under
# case analysis keeps all its loads, so the case is lifted while the scan enable tree is built.
# The channels' partial blockages served global placement. Port buffers, repair buffers and clock
# taps may now stand in the channels.
foreach blockage [[block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}

# The forwarded clocks must reach their ports within 2.0 ns of the mean clock arrival at the
# registers that they pace, so their registers stand at the ports.
foreach port $::env(FORWARDED_CLOCKS) {
  # the register and any buffers that repairs put between it and the port
  set cells {}
  set net [get_nets -of_objects [get_ports $port]]
  while {1} {
    set cell [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    lappend cells [[block] findInst [get_full_name $cell]]
    if {![string match sg13g2_buf* [get_property [get_lib_cells -of_objects $cell] name]]} break
    set net [get_nets -of_objects [get_pins [get_full_name $cell]/A]]
  }
  set box [[lindex [[[block] findBTerm $port] getBPins] 0] getBBox]
  set x [microns [$box xCenter]]
  set y [microns [$box yCenter]]
  set offset $::env(FORWARDED_OFFSET)
  foreach step [list [list -$offset 0] [list $offset 0] [list 0 -$offset] [list 0 $offset]] {
    lassign $step dx dy
    set px [dbu [expr {$x + $dx}]]
    set py [dbu [expr {$y + $dy}]]
    set inside 0
    foreach row [[block] getRows] {
      set row_box [$row getBBox]
      if {$px >= [$row_box xMin] && $px < [$row_box xMax] && $py >= [$row_box yMin] && $py < [$row_box yMax]} { set inside 1; break }
    }
    if {$inside} {
      foreach inst $cells { $inst setLocation $px $py }
      break
    }
  }
  puts "[join [lmap inst $cells { $inst getName }] {, }] moved to the port $port"
}

# every port that switches meets a buffer of its own
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)

# Outputs that case analysis holds constant in func, such as the gated scan outputs, get no buffer
# from buffer_ports, so they get one here.
foreach port [get_ports -filter "direction == output"] {
  set net [get_nets -of_objects $port]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {![llength $driver]} continue
  if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $driver]] name] eq $::env(PORT_BUFFER)} continue
  regsub -all {[][]} [get_full_name $port] _ suffix
  insert_buffer -buffer_cell $::env(PORT_BUFFER) -net $net -buffer_name output_$suffix -net_name output_$suffix
}

estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports scan_en]

# setup repair by placement estimates, so that the figures below show what the tree stage inherits
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

detailed_placement
improve_placement
check_placement -verbose

# the spare flops' trees, judged as the floorplan check judges them
reclock_spare_flops 8 2

estimate_parasitics -placement
report_utilization placed
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end
file mkdir $::results/reports
global_route -verbose -congestion_report_file $::results/reports/congestion.rpt -allow_congestion

write_verilog $::results/3_4_detail_place.v
save_stage 3_4_detail_place
