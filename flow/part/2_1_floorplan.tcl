source $::env(FLOW_DIR)/common.tcl
set_thread_count $::env(THREADS)

read_libraries
read_verilog $::env(NETLIST)
link_design $::env(PART_MASTER)

# core height from the synthesized netlist before scan
set cell_area 0.0
set ram_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} { set ram_area [expr {$ram_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}

set width $::env(PART_WIDTH)
set margin_x $::env(PART_CORE_MARGIN_X)
set margin_y $::env(PART_CORE_MARGIN_Y)
set core_width [expr {$width - 2 * $margin_x}]
set core_height [snap_up [expr {($cell_area + $ram_area) / ($::env(CORE_UTILIZATION) / 100.0) / $core_width}] $::env(ROW_HEIGHT)]
puts [format "cells %.0f um2 and RAMs %.0f um2 need a core %.2f um high at %s%%" $cell_area $ram_area $core_height $::env(CORE_UTILIZATION)]

# The outline stays the one frozen at RTL freeze, so that the top and the chip keep their floorplan.
set height $::env(PART_HEIGHT)
if {$core_height + 2 * $margin_y > $height + 0.001} {
  error [format "the cells need %.2f um, over the frozen height of %.2f um" [expr {$core_height + 2 * $margin_y}] $height]
}
puts [format "partition %.2f x %.2f um, cells %.0f um2, RAMs %.0f um2" $width $height $cell_area $ram_area]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]
source $::env(FLOW_DIR)/tracks.tcl
report_utilization floorplan

# RAM rows
# Each RAM has its pins on the bottom edge. The south row is flipped (MX) so that both rows face the
# logic band between them. The south row's two RAMs stand at the core's corners, which leaves the
# port window between them. The north row takes the remaining elements, one RAM in the middle or
# two at the corners.
set rams [insts_of_master $::env(PART_RAM)]
if {[llength $rams] < 2 || [llength $rams] > 4} { error "the floorplan takes two to four $::env(PART_RAM), found [llength $rams]" }
set core [[block] getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]
set ram_master [[lindex $rams 0] getMaster]
set ram_width [microns [$ram_master getWidth]]
set ram_height [microns [$ram_master getHeight]]
set east_x [expr {$core_ux - $ram_width}]
set north_y [expr {$core_uy - $ram_height}]
set window [expr {$east_x - $core_lx - $ram_width}]
if {$window < $::env(PORT_WINDOW_MIN)} { error [format "port window %.2f um is under %s um" $window $::env(PORT_WINDOW_MIN)] }

set slots [list [list $core_lx $core_ly MX] [list $east_x $core_ly MX]]
switch [llength $rams] {
  3 { lappend slots [list [snap_down [expr {($core_lx + $core_ux - $ram_width) / 2}] $::env(SITE_WIDTH)] $north_y R0] }
  4 { lappend slots [list $core_lx $north_y R0] [list $east_x $north_y R0] }
}
foreach ram $rams slot $slots {
  lassign $slot x y orient
  place_macro -macro_name [$ram getName] -location [list $x $y] -orientation $orient -exact
  $ram setPlacementStatus FIRM
}

cut_rows -halo_width_x $::env(PART_RAM_HALO_X) -halo_width_y $::env(PART_RAM_HALO_Y)
set_routing_layers -signal $::env(PART_MIN_ROUTING_LAYER)-$::env(PART_MAX_ROUTING_LAYER)

save_stage 2_1_floorplan
