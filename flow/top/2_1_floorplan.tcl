source $::env(FLOW_DIR)/common.tcl
set_thread_count $::env(THREADS)

read_libraries
read_verilog $::env(NETLIST)
link_design $::env(TOP_MASTER)

# partitions by the element data they take, u_part0 first
set parts [insts_of_master $::env(PART_MASTER)]
if {[llength $parts] != 4} { error "expected four $::env(PART_MASTER), found [llength $parts]" }
set part_master [[lindex $parts 0] getMaster]
set part_width [microns [$part_master getWidth]]
set part_height [microns [$part_master getHeight]]

# top region, sized from the top's own cells and RAMs at the starting utilization
set cell_area 0.0
set ram_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getName] eq $::env(PART_MASTER)} continue
  if {[$master isBlock]} { set ram_area [expr {$ram_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set region_height [expr {($cell_area + $ram_area) / ($::env(TOP_UTILIZATION) / 100.0) / $part_width}]

# The trajectory RAMs are wider than half a partition, so their stack keeps a clearance above and
# below it, through which the buses from u_part3's and u_part2's port windows turn west.
set ram_master [[lindex [insts_of_master $::env(TOP_RAM)] 0] getMaster]
set ram_height [microns [$ram_master getHeight]]
set clearance $::env(TOP_RAM_CLEARANCE)
set stack_height [expr {4 * $ram_height + 2 * $::env(TOP_RAM_BAND) + $::env(TOP_RAM_BACK_GAP)}]
set region_height [expr {max($region_height, $stack_height + 2 * $clearance + 4 * $::env(ROW_HEIGHT))}]
puts [format "top region %.2f x %.2f um, cells %.0f um2, RAMs %.0f um2" $part_width $region_height $cell_area $ram_area]

# outline
# u_part0, u_part1 and u_part3 stand in the north row, u_part3 in the north-east corner above the notch's
# east edge. The top region lies below u_part3 and above u_part2, whose ports face it, so that no bus
# passes a neck. The 60 um channel between the north row and the notch takes u_part0's and u_part1's
# ports east into the top region, and the 40 um gap between u_part1 and u_part3 takes the APB, clock
# and reset pins of the north edge down to it.
set margin_x $::env(TOP_CORE_MARGIN_X)
set margin_y $::env(TOP_CORE_MARGIN_Y)
set row $::env(ROW_HEIGHT)
set site $::env(SITE_WIDTH)
set gap $::env(PART_GAP)
set part1_x [snap_up [expr {$margin_x + $part_width + $gap}] $site]
set notch_x [expr {$part1_x + $part_width}]
set east_x [snap_down [expr {$notch_x + $::env(NORTH_GAP)}] $site]
set die_ux [snap_up [expr {$east_x + $part_width + $margin_x}] $site]
set part2_y $margin_y
set region_y [snap_up [expr {$part2_y + $part_height + $gap}] $row]
set region_uy [snap_up [expr {$region_y + $region_height}] $row]
set north_y [snap_up [expr {$region_uy + $gap}] $row]
set die_uy [snap_up [expr {$north_y + $part_height + $margin_y}] $row]
set notch_y [snap_down [expr {$north_y - $::env(NOTCH_CHANNEL)}] $row]
if {$notch_y < $region_y} { error "the notch's east edge does not reach the top region" }

set die [list $notch_x 0 $die_ux 0 $die_ux $die_uy 0 $die_uy 0 $notch_y $notch_x $notch_y]
set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$die_ux - $margin_x}]
set core_uy [expr {$die_uy - $margin_y}]
set core [list [expr {$notch_x + $margin_x}] $core_ly $core_ux $core_ly $core_ux $core_uy $core_lx $core_uy \
  $core_lx [expr {$notch_y + $margin_y}] [expr {$notch_x + $margin_x}] [expr {$notch_y + $margin_y}]]
set area [expr {($die_ux * $die_uy - $notch_x * $notch_y) / 1e6}]
puts [format "die %.2f x %.2f um less the notch %.2f x %.2f um: %.3f mm2 against %s mm2" \
  $die_ux $die_uy $notch_x $notch_y $area $::env(MAX_L_AREA)]

initialize_floorplan -site $::env(PLACE_SITE) -die_area $die -core_area $core
source $::env(FLOW_DIR)/tracks.tcl

# partitions, port edges toward the top region or the notch channel
set slots [list \
  [list $margin_x $north_y R0] \
  [list $part1_x $north_y R0] \
  [list $east_x $part2_y MX] \
  [list $east_x $north_y R0]]
foreach part $parts slot $slots {
  lassign $slot x y orient
  place_macro -macro_name [$part getName] -location [list $x $y] -orientation $orient -exact
  $part setPlacementStatus FIRM
}

# trajectory RAMs along the top region's east edge, in two pairs whose pin edges face a logic band
set rams [insts_of_master $::env(TOP_RAM)]
set ram_width [microns [$ram_master getWidth]]
set ram_x [snap_down [expr {$core_ux - $ram_width}] $site]
set band $::env(TOP_RAM_BAND)
set back $::env(TOP_RAM_BACK_GAP)
set ram0_y [snap_down [expr {$region_uy - $clearance - $ram_height}] $row]
set ram1_y [snap_down [expr {$ram0_y - $band - $ram_height}] $row]
set ram2_y [snap_down [expr {$ram1_y - $back - $ram_height}] $row]
set ram3_y [snap_down [expr {$ram2_y - $band - $ram_height}] $row]
if {$ram3_y < $region_y + $clearance - 0.01} { error "the trajectory RAMs do not fit in the top region" }
set ram_slots [list [list $ram0_y R0] [list $ram1_y MX] [list $ram2_y R0] [list $ram3_y MX]]
foreach ram $rams slot $ram_slots {
  lassign $slot y orient
  place_macro -macro_name [$ram getName] -location [list $ram_x $y] -orientation $orient -exact
  $ram setPlacementStatus FIRM
}

# Channels carry wires, the converter registers and repeaters, so a partial blockage keeps the top's
# other logic out of them.
# The element registers of u_part0 and u_part1 stand in a fence in front of their partition's port
# window, between the converter pins and the partition pins that they join, and the channel's
# partial blockage leaves those fences out.
set density $::env(CHANNEL_DENSITY)
set bits_per_part [expr {[llength [bus_bits cnv_data*]] / [llength $parts]}]
set channel_lx 0
set fence_ly [expr {$notch_y + $margin_y}]
set fence_uy [expr {$north_y - $::env(PART_HALO)}]
foreach part [lrange $parts 0 1] index {0 1} {
  set window_lx inf
  set window_ux -inf
  foreach mterm [[$part getMaster] getMTerms] {
    if {![string match elem_* [$mterm getName]]} continue
    set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set x [microns [expr {[[$part getBBox] xMin] + [$shape xMin]}]]
    set window_lx [expr {min($window_lx, $x)}]
    set window_ux [expr {max($window_ux, $x)}]
  }
  set fence_lx [snap_down [expr {$window_lx - $::env(CNV_FENCE_MARGIN)}] $site]
  set fence_ux [snap_up [expr {$window_ux + $::env(CNV_FENCE_MARGIN)}] $site]
  create_blockage -region [list $channel_lx $notch_y $fence_lx $north_y] -max_density $density
  set channel_lx $fence_ux

  set fence [odb::dbRegion_create [block] cnv_part$index]
  $fence setRegionType INCLUSIVE
  odb::dbBox_create $fence [dbu $fence_lx] [dbu $fence_ly] [dbu $fence_ux] [dbu $fence_uy]
  set group [odb::dbGroup_create $fence cnv_part$index]
  set first [expr {$index * $bits_per_part}]
  set last [expr {$first + $bits_per_part - 1}]
  set members 0
  foreach inst [[block] getInsts] {
    if {[regexp {^u_cnv_in\.elem_data\\?\[(\d+)\\?\]} [$inst getName] -> bit] && $bit >= $first && $bit <= $last} {
      $group addInst $inst
      incr members
    } elseif {[regexp {^u_cnv_in\.elem_valid\\?\[(\d+)\\?\]} [$inst getName] -> part_index] && $part_index == $index} {
      $group addInst $inst
      incr members
    }
  }
  puts [format "cnv_part%d fence %.2f to %.2f um holds %d registers" $index $fence_lx $fence_ux $members]
}
create_blockage -region [list $channel_lx $notch_y $notch_x $north_y] -max_density $density
create_blockage -region [list $notch_x $north_y $east_x $die_uy] -max_density $density
create_blockage -region [list $notch_x 0 $east_x $notch_y] -max_density $density

# The 20 um gap between u_part0 and u_part1 faces no port and carries nothing, and repeaters placed
# there would pull wires into it, so it gets no cells at all.
create_blockage -region [list [expr {$margin_x + $part_width}] $north_y $part1_x $core_uy]

# The partial beams cross to the top in a cycle of their own, so beam_sum's registers are held in one
# box in the middle of the top region, between the port windows of u_part2 below and u_part3 above
# and the channel from u_part0 and u_part1.
set sum_width $::env(SUM_REGION_WIDTH)
set sum_height $::env(SUM_REGION_HEIGHT)
set sum_lx [snap_down [expr {$east_x + $::env(SUM_REGION_OFFSET)}] $site]
set sum_ly [snap_down [expr {($region_y + $region_uy - $sum_height) / 2}] $row]
set region [odb::dbRegion_create [block] beam_sum]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [dbu $sum_lx] [dbu $sum_ly] [dbu [expr {$sum_lx + $sum_width}]] [dbu [expr {$sum_ly + $sum_height}]]
set group [odb::dbGroup_create $region beam_sum]
set members 0
foreach inst [[block] getInsts] {
  if {[string match $::env(SUM_REGISTERS) [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
puts "beam_sum region holds $members registers"

cut_rows -halo_width_x $::env(PART_HALO) -halo_width_y $::env(PART_HALO)
report_utilization floorplan

save_stage 2_1_floorplan
