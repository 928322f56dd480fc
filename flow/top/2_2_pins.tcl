source $::env(FLOW_DIR)/common.tcl
load_stage 2_1_floorplan

proc place_row {terms layers start step edge position} {
  set index 0
  foreach term $terms {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [expr {$start + $index * $step}]
    if {$edge eq "horizontal"} { set location [list $along $position] } else { set location [list $position $along] }
    place_pin -pin_name [$term getName] -layer $layer -location $location
    incr index
  }
}

proc ports {patterns} {
  set terms {}
  foreach pattern $patterns { lappend terms {*}[bus_bits $pattern] }
  return $terms
}

set die [[block] getDieArea]
set die_ux [microns [$die xMax]]
set die_uy [microns [$die yMax]]
set parts [insts_of_master $::env(PART_MASTER)]
set rams [insts_of_master $::env(TOP_RAM)]
set ver_step $::env(SITE_WIDTH)
set hor_step [expr {$::env(ROW_HEIGHT) / 9}]

# The placer's pull to the boundary goes by the bounding box and would move notch pins to the outer
# edges, so each pin is given its centre half a pin length inside its own edge.
set inset [expr {$::env(PIN_LENGTH) / 2}]

# notch corner, from the die polygon
set notch_x 0
set notch_y 0
set polygon [[[block] getDieAreaPolygon] getPoints]
foreach point $polygon {
  lassign $point x y
  if {$x > 0 && $x < [$die xMax] && $y > 0 && $y < [$die yMax]} {
    set notch_x [microns $x]
    set notch_y [microns $y]
  }
}
puts [format "notch corner at %.2f %.2f um" $notch_x $notch_y]

# North edge: APB, clocks and resets in the gap between u_part1 and u_part3, which leads down to the
# top region. Two pins share each position, one on each vertical layer, so that the row fits the gap.
set north_row_ux 0
set east_lx $die_ux
foreach part $parts {
  set box [$part getBBox]
  if {[microns [$box yMax]] < $die_uy - $::env(TOP_CORE_MARGIN_Y) - 1} continue
  if {[microns [$box xMax]] < $notch_x + 1} {
    set north_row_ux [expr {max($north_row_ux, [microns [$box xMax]])}]
  } else {
    set east_lx [expr {min($east_lx, [microns [$box xMin]])}]
  }
}
set north [ports {clk_bf rst_n pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr}]
set layers $::env(PIN_VER_LAYERS)
set span [expr {(([llength $north] + [llength $layers] - 1) / [llength $layers] - 1) * $ver_step}]
set start [snap_down [expr {($north_row_ux + $east_lx - $span) / 2}] $ver_step]
if {$start < $north_row_ux + $::env(PART_HALO) || $start + $span > $east_lx - $::env(PART_HALO)} {
  error "the north pins do not fit the gap between the partitions"
}
set index 0
foreach term $north {
  set layer [lindex $layers [expr {$index % [llength $layers]}]]
  set x [expr {$start + ($index / [llength $layers]) * $ver_step}]
  place_pin -pin_name [$term getName] -layer $layer -location [list $x [expr {$die_uy - $inset}]]
  incr index
}

# East edge: beam outputs below the trajectory RAMs, scan ports above them
set ram_ly [tcl::mathfunc::min {*}[lmap ram $rams { microns [[$ram getBBox] yMin] }]]
set ram_uy [tcl::mathfunc::max {*}[lmap ram $rams { microns [[$ram getBBox] yMax] }]]
set region_ly 0
set region_uy $die_uy
foreach part $parts {
  set box [$part getBBox]
  if {[microns [$box xMin]] < $notch_x} continue
  if {[microns [$box yMax]] < $ram_ly} { set region_ly [microns [$box yMax]] } else { set region_uy [microns [$box yMin]] }
}
set east [ports {beam_data* beam_index* beam_valid beam_clk}]
set span [expr {([llength $east] - 1) * $hor_step}]
set start [snap_down [expr {($region_ly + $ram_ly - $span) / 2}] $hor_step]
place_row $east $::env(PIN_HOR_LAYERS) $start $hor_step vertical [expr {$die_ux - $inset}]
set scan [ports {scan_clk scan_mode scan_en scan_in* scan_out*}]
set span [expr {([llength $scan] - 1) * $hor_step}]
set start [snap_down [expr {($ram_uy + $region_uy - $span) / 2}] $hor_step]
place_row $scan $::env(PIN_HOR_LAYERS) $start $hor_step vertical [expr {$die_ux - $inset}]

# Notch, north edge: each element bit stands right below the partition pin that takes it, on the
# same layer, so that the channel carries straight wires through the converter registers.
set bits_per_part [expr {[llength [bus_bits cnv_data*]] / [llength $parts]}]
foreach part $parts index [lsort -integer [lmap part $parts { regexp -inline {\d+$} [$part getName] }]] {
  set box [$part getBBox]
  if {[microns [$box yMin]] < $notch_y || [microns [$box xMax]] > $notch_x + 1} continue
  foreach bit [lsearch -all -inline -glob [lmap term [[$part getMaster] getMTerms] { $term getName }] elem_data*] {
    set mterm [[$part getMaster] findMTerm $bit]
    set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set layer [[$shape getTechLayer] getName]
    set x [microns [expr {[$box xMin] + ([$shape xMin] + [$shape xMax]) / 2}]]
    regexp {\[(\d+)\]} $bit -> element_bit
    set global [expr {$index * $bits_per_part + $element_bit}]
    place_pin -pin_name "cnv_data\[$global\]" -layer $layer -location [list $x [expr {$notch_y + $inset}]]
  }
}

# Notch, east edge, beside the top region: u_part2's elements at the bottom, u_part3's at the top, with
# valid and the forwarded clock above them
set east_parts {}
foreach part $parts index [lsort -integer [lmap part $parts { regexp -inline {\d+$} [$part getName] }]] {
  set box [$part getBBox]
  if {[microns [$box xMin]] < $notch_x} continue
  lappend east_parts [list [microns [$box yMin]] $index]
}
set east_parts [lsort -real -index 0 $east_parts]
lassign [lindex $east_parts 0] - low_index
lassign [lindex $east_parts 1] - high_index
set low [lrange [bus_bits cnv_data*] [expr {$low_index * $bits_per_part}] [expr {($low_index + 1) * $bits_per_part - 1}]]
set high [lrange [bus_bits cnv_data*] [expr {$high_index * $bits_per_part}] [expr {($high_index + 1) * $bits_per_part - 1}]]
lappend high {*}[ports {cnv_valid cnv_clk}]
set start [snap_up [expr {$region_ly + $::env(PART_GAP) + 4}] $hor_step]
place_row $low $::env(PIN_HOR_LAYERS) $start $hor_step vertical [expr {$notch_x + $inset}]
set start [snap_down [expr {$notch_y - 4 - ([llength $high] - 1) * $hor_step}] $hor_step]
place_row $high $::env(PIN_HOR_LAYERS) $start $hor_step vertical [expr {$notch_x + $inset}]

# The router takes the die's bounding box as its grid, so every layer is obstructed over the notch,
# where the converter block stands. The database's own obstruction there would touch the converter
# pins, which abut the notch, so it gives way to one that reaches the die edge everywhere but for a
# pocket of one spacing around each pin's outer end, too small for any wire.
set notch_ux [dbu $notch_x]
set notch_uy [dbu $notch_y]
foreach obstruction [[block] getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] <= $notch_ux && [$box yMax] <= $notch_uy} { odb::dbObstruction_destroy $obstruction }
}
set pocket [dbu $::env(NOTCH_POCKET)]
foreach layer [[[ord::get_db] getTech] getLayers] {
  # the cut layers keep the whole notch, so that no via stands within a cut spacing of the edge
  if {[$layer getType] eq "CUT"} {
    odb::dbObstruction_create [block] $layer 0 0 $notch_ux $notch_uy
    continue
  }
  if {[$layer getType] ne "ROUTING"} continue
  set east_cuts {}
  set north_cuts {}
  foreach term [[block] getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box getTechLayer] ne $layer} continue
        if {[$box xMin] == $notch_ux && [$box yMax] <= $notch_uy} {
          lappend east_cuts [list [expr {[$box yMin] - $pocket}] [expr {[$box yMax] + $pocket}]]
        } elseif {[$box yMin] == $notch_uy && [$box xMax] <= $notch_ux} {
          lappend north_cuts [list [expr {[$box xMin] - $pocket}] [expr {[$box xMax] + $pocket}]]
        }
      }
    }
  }
  set floor_x [expr {$notch_ux - $pocket}]
  set floor_y [expr {$notch_uy - $pocket}]
  odb::dbObstruction_create [block] $layer 0 0 $floor_x $floor_y
  set low 0
  foreach cut [lsort -integer -index 0 $east_cuts] {
    lassign $cut cut_low cut_high
    if {$cut_low > $low} { odb::dbObstruction_create [block] $layer $floor_x $low $notch_ux $cut_low }
    set low [expr {max($low, $cut_high)}]
  }
  if {$low < $notch_uy} { odb::dbObstruction_create [block] $layer $floor_x $low $notch_ux $notch_uy }
  set low 0
  foreach cut [lsort -integer -index 0 $north_cuts] {
    lassign $cut cut_low cut_high
    if {$cut_low > $low} { odb::dbObstruction_create [block] $layer $low $floor_y [expr {min($cut_low, $floor_x)}] $notch_uy }
    set low [expr {max($low, $cut_high)}]
  }
  if {$low < $floor_x} { odb::dbObstruction_create [block] $layer $low $floor_y $floor_x $notch_uy }
  if {[llength $east_cuts] || [llength $north_cuts]} {
    puts "[$layer getName]: notch obstruction with [expr {[llength $east_cuts] + [llength $north_cuts]}] pin pockets"
  }
}

# every signal port must have been placed
foreach term [[block] getBTerms] {
  if {[[$term getNet] getSigType] ne "SIGNAL"} continue
  if {[$term getFirstPinPlacementStatus] eq "NONE" || [$term getFirstPinPlacementStatus] eq "UNPLACED"} {
    error "port [$term getName] has no place"
  }
}

save_stage 2_2_pins
