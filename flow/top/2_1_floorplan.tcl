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
puts [format "top region %.2f x %.2f um, cells %.0f um2, RAMs %.0f um2" $part_width $region_height $cell_area $ram_area]

# outline
# u_part0 and u_part1 stand in the north row above the notch. The east column holds u_part2 on the
# south channel, u_part3 above it and the top region in the north-east corner. Channels: 60 um
# between the north row and the notch, 60 um along the south edge, 40 um up the east edge; gaps of
# 20 um between partitions and between the notch and the east column.
set margin_x $::env(TOP_CORE_MARGIN_X)
set margin_y $::env(TOP_CORE_MARGIN_Y)
set row $::env(ROW_HEIGHT)
set site $::env(SITE_WIDTH)
set part1_x [snap_up [expr {$margin_x + $part_width + $::env(PART_GAP)}] $site]
set notch_x [expr {$part1_x + $part_width}]
set east_x [snap_down [expr {$notch_x + $::env(NOTCH_GAP)}] $site]
set die_ux [snap_up [expr {$east_x + $part_width + $::env(EAST_CHANNEL) + $margin_x}] $site]
set part2_y [snap_up [expr {$margin_y + $::env(SOUTH_CHANNEL)}] $row]
set part3_y [snap_up [expr {$part2_y + $part_height + $::env(PART_GAP)}] $row]
set region_y [snap_up [expr {$part3_y + $part_height + $::env(PART_GAP)}] $row]
set die_uy [snap_up [expr {$region_y + $region_height + $margin_y}] $row]
set north_y [expr {$die_uy - $margin_y - $part_height}]
set notch_y [snap_down [expr {$north_y - $::env(NOTCH_CHANNEL)}] $row]
if {$notch_y < $part2_y} { error "the east column is shorter than the north row and its channel" }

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

# partitions, port edges toward their channels
set slots [list \
  [list $margin_x $north_y R0] \
  [list $part1_x $north_y R0] \
  [list $east_x $part2_y R0] \
  [list $east_x $part3_y MX]]
foreach part $parts slot $slots {
  lassign $slot x y orient
  place_macro -macro_name [$part getName] -location [list $x $y] -orientation $orient -exact
  $part setPlacementStatus FIRM
}

# trajectory RAMs in the north-east corner, stacked in two pairs whose pin edges face a logic band
set rams [insts_of_master $::env(TOP_RAM)]
set ram_master [[lindex $rams 0] getMaster]
set ram_width [microns [$ram_master getWidth]]
set ram_height [microns [$ram_master getHeight]]
set ram_x [snap_down [expr {$core_ux - $ram_width}] $site]
set band $::env(TOP_RAM_BAND)
set back $::env(TOP_RAM_BACK_GAP)
set top $core_uy
set ram0_y [snap_down [expr {$top - $ram_height}] $row]
set ram1_y [snap_down [expr {$ram0_y - $band - $ram_height}] $row]
set ram2_y [snap_down [expr {$ram1_y - $back - $ram_height}] $row]
set ram3_y [snap_down [expr {$ram2_y - $band - $ram_height}] $row]
set ram_slots [list [list $ram0_y R0] [list $ram1_y MX] [list $ram2_y R0] [list $ram3_y MX]]
foreach ram $rams slot $ram_slots {
  lassign $slot y orient
  place_macro -macro_name [$ram getName] -location [list $ram_x $y] -orientation $orient -exact
  $ram setPlacementStatus FIRM
}

# Channels carry wires, the converter registers and repeaters. A partial blockage below the top
# region's floor keeps the top's logic out of them, so that the 40 um column between u_part1 and the
# east column is left to the buses that must pass it.
set density $::env(CHANNEL_DENSITY)
create_blockage -region [list $notch_x 0 $die_ux $region_y] -max_density $density
create_blockage -region [list 0 $notch_y $notch_x $region_y] -max_density $density

# The 20 um gaps between partitions that no port faces carry nothing, and repeaters placed there
# would pull wires into them, so they get no cells at all.
create_blockage -region [list [expr {$margin_x + $part_width}] $north_y $part1_x $core_uy]
create_blockage -region [list $east_x [expr {$part2_y + $part_height}] [expr {$east_x + $part_width}] $part3_y]

# The partial beams cross to the top in a cycle of their own, so beam_sum's registers are held in one
# box on the top region's floor, where the partials of all four partitions meet, and the adder tree
# between them stays short.
set sum_width $::env(SUM_REGION_WIDTH)
set sum_height $::env(SUM_REGION_HEIGHT)
set sum_lx [snap_down [expr {$east_x + $::env(SUM_REGION_OFFSET)}] $site]
set sum_ly $region_y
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
