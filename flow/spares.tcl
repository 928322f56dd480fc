# Spare cells in groups, placed after global placement at legal sites and fixed there, so that the
# reach to each type is known before the clock tree and stays as measured.

# group mix: master and count. The mix has two tie cells of each value, because one of each would
# drive up to 13 inputs, against the kit's fanout limit of 8.
set ::spare_mix {
  sdfrbpq sg13g2_sdfrbpq_1 2
  nand2 sg13g2_nand2_2 2
  nor2 sg13g2_nor2_2 2
  inv sg13g2_inv_2 1
  buf sg13g2_buf_2 1
  mux2 sg13g2_mux2_1 1
  xor2 sg13g2_xor2_1 1
  a21oi sg13g2_a21oi_1 1
  o21ai sg13g2_o21ai_1 1
  tielo sg13g2_tielo 2
  tiehi sg13g2_tiehi 2
}

# Cells of a group, row by row from the south, west to east. Four rows keep a group compact and fit
# the narrow channels of the top; two rows fit the channels that are only three rows high.
set ::spare_shapes {
  {
    {sdfrbpq:0 tielo:0}
    {sdfrbpq:1 tiehi:0}
    {nand2:0 nand2:1 nor2:0 nor2:1 inv:0 buf:0}
    {mux2:0 xor2:0 a21oi:0 o21ai:0 tielo:1 tiehi:1}
  }
  {
    {sdfrbpq:0 sdfrbpq:1 tielo:0 tiehi:0}
    {nand2:0 nand2:1 nor2:0 nor2:1 inv:0 buf:0 mux2:0 xor2:0 a21oi:0 o21ai:0 tielo:1 tiehi:1}
  }
}

# inputs of each cell and the tie net that holds them, each net at most 8 loads
set ::spare_ties {
  sdfrbpq {D lo0 RESET_B hi0}
  nand2 {A lo0 B lo0}
  nor2 {A hi0 B hi0}
  inv {A lo0}
  buf {A lo0}
  mux2 {A0 lo1 A1 lo1 S lo1}
  xor2 {A lo1 B lo1}
  a21oi {A1 lo1 A2 lo1 B1 hi1}
  o21ai {A1 hi1 A2 hi1 B1 hi1}
}

proc spare_master {type} {
  foreach {name master count} $::spare_mix {
    if {$name eq $type} { return [[ord::get_db] findMaster $master] }
  }
  error "no spare type $type"
}

proc shape_width {shape} {
  tcl::mathfunc::max {*}[lmap row $shape { spare_row_width $row }]
}

# the shape and site of a new group nearest to a point: {distance shape x y}
proc group_site {x y gap} {
  set best {}
  foreach shape $::spare_shapes {
    set width [shape_width $shape]
    if {[catch {nearest_site $x $y $width [llength $shape] $gap} site]} continue
    lassign $site sx sy
    set distance [expr {abs($sx + $width / 2 - $x) + abs($sy + [llength $shape] * [row_height] / 2 - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $shape $sx $sy] }
  }
  if {$best eq ""} { error "no free site for a spare group near [microns $x] [microns $y]" }
  return $best
}

proc add_group {level x y gap flops} {
  lassign [group_site $x $y $gap] distance shape sx sy
  set width [shape_width $shape]
  take_site [expr {$sx - $gap}] $sy [expr {$width + 2 * $gap}] [llength $shape]
  lassign [place_group $level [llength $::spare_clocks] $sx $sy $shape $flops] name cells clock
  lappend ::spare_clocks $clock
  add_reach $cells
  return $distance
}

proc spare_row_width {row} {
  set width 0
  foreach cell $row { incr width [[spare_master [lindex [split $cell :] 0]] getWidth] }
  return $width
}

# Free stretches of each row, as a dict from the row's y to a list of {x0 x1}, less hard blockages
# and, where asked, the placement regions of fenced logic.
proc subtract_interval {intervals x0 x1} {
  set result {}
  foreach interval $intervals {
    lassign $interval a b
    if {$x1 <= $a || $x0 >= $b} { lappend result $interval; continue }
    if {$x0 > $a} { lappend result [list $a $x0] }
    if {$x1 < $b} { lappend result [list $x1 $b] }
  }
  return $result
}

proc blocked_boxes {with_regions} {
  set boxes {}
  foreach blockage [[block] getBlockages] {
    if {[$blockage getMaxDensity] > 0 || [$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {$with_regions} {
    foreach region [[block] getRegions] {
      foreach box [$region getBoundaries] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc free_rows {with_regions} {
  set rows {}
  foreach row [[block] getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set height [[lindex [[block] getRows] 0] getBBox]
  set height [$height dy]
  foreach box [blocked_boxes $with_regions] {
    lassign $box x0 y0 x1 y1
    dict for {y intervals} $rows {
      if {$y + $height <= $y0 || $y >= $y1} continue
      dict set rows $y [subtract_interval $intervals $x0 $x1]
    }
  }
  return $rows
}

proc row_height {} {
  [[lindex [[block] getRows] 0] getBBox] dy
}

proc row_orient {y} {
  foreach row [[block] getRows] {
    if {[[$row getBBox] yMin] == $y} { return [$row getOrient] }
  }
  error "no row at $y"
}

proc intersect_intervals {first second} {
  set result {}
  foreach a $first {
    foreach b $second {
      set x0 [expr {max([lindex $a 0], [lindex $b 0])}]
      set x1 [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$x1 > $x0} { lappend result [list $x0 $x1] }
    }
  }
  return $result
}

# The nearest site for a footprint of width dbu on count rows, bottom-left corner returned, with the
# footprint's centre as close as it can be to the target. Each footprint keeps gap dbu to the next.
proc nearest_site {target_x target_y width count gap} {
  set height [row_height]
  set site [[[lindex [[block] getRows] 0] getSite] getWidth]
  set origin [[[lindex [[block] getRows] 0] getBBox] xMin]
  set best {}
  set best_distance inf
  dict for {y intervals} $::spare_free {
    set free $intervals
    for {set k 1} {$k < $count} {incr k} {
      set above [expr {$y + $k * $height}]
      if {![dict exists $::spare_free $above]} { set free {}; break }
      set free [intersect_intervals $free [dict get $::spare_free $above]]
    }
    set center_y [expr {$y + $count * $height / 2}]
    foreach interval $free {
      lassign $interval x0 x1
      set x0 [expr {$x0 + $gap}]
      set x1 [expr {$x1 - $gap}]
      if {$x1 - $x0 < $width} continue
      set x [expr {min(max($target_x - $width / 2, $x0), $x1 - $width)}]
      set x [expr {$origin + (($x - $origin) / $site) * $site}]
      if {$x < $x0} { incr x $site }
      if {$x + $width > $x1} continue
      set distance [expr {abs($x + $width / 2 - $target_x) + abs($center_y - $target_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $x $y]
      }
    }
  }
  if {$best eq ""} { error "no free site of [microns $width] um on $count rows near [microns $target_x] [microns $target_y]" }
  return $best
}

proc take_site {x y width count} {
  set height [row_height]
  for {set k 0} {$k < $count} {incr k} {
    set row [expr {$y + $k * $height}]
    dict set ::spare_free $row [subtract_interval [dict get $::spare_free $row] $x [expr {$x + $width}]]
  }
}

proc place_fixed {inst x y} {
  $inst setOrient [row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# a single cell, such as a reserved port's tie cell, at the nearest free site to a point
proc place_beside {inst target_x target_y} {
  set width [[$inst getMaster] getWidth]
  lassign [nearest_site $target_x $target_y $width 1 0] x y
  place_fixed $inst $x $y
  take_site $x $y $width 1
}

proc spare_net {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create [block] $name] }
  return $net
}

# a clock gate whose enable is a constant, such as the top's clk_bf root gate beside the dividers
# (through the buffers and inverters that repair put on the tie net)
proc constant_enable {gate} {
  set net [[$gate findITerm GATE] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return 1 }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_tie* $master]} { return 1 }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

# Root net of the tree that clocks a register. The walk goes back through the clock gates of
# functional enables, so that a spare flop runs free, and stops at a divider's output, at a root
# gate whose enable is constant, and at ports.
proc clock_root {inst} {
  set clocks [lsort [lmap clock [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] clocks] { get_name $clock }]]
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [$driver findITerm GCLK] eq "NULL" || [constant_enable $driver]} break
    set input [$driver findITerm CLK]
    set in_clocks [lsort [lmap clock [get_property [get_pins -of_objects [get_cells [$driver getName]] -filter "name == CLK"] clocks] { get_name $clock }]]
    if {$in_clocks ne $clocks} break
    set net [$input getNet]
  }
  return [list [join $clocks +] $net]
}

# functional scan flops and their places, for the spare flops' clock
proc functional_flops {} {
  set flops {}
  foreach inst [[block] getInsts] {
    if {[string match spare_* [$inst getName]] || ![is_scan_flop $inst] || [scan_excluded $inst]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
  return $flops
}

# the tree that clocks most of the registers nearest to a point: {clock root}
proc nearest_tree {flops x y count} {
  set ranked {}
  foreach flop $flops {
    lappend ranked [list [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}] [lindex $flop 2]]
  }
  set votes {}
  set trees {}
  foreach item [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {
    set tree [clock_root [lindex $item 1]]
    set net [[lindex $tree 1] getName]
    dict incr votes $net
    if {![dict exists $trees $net]} { dict set trees $net $tree }
  }
  set best ""
  dict for {net count} $votes {
    if {$best eq "" || $count > [dict get $votes $best]} { set best $net }
  }
  return [dict get $trees $best]
}

# votes of the trees that clock the registers nearest to a point: {root net name} -> {count tree}
proc tree_votes {flops x y count} {
  set ranked {}
  foreach flop $flops {
    lappend ranked [list [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}] [lindex $flop 2]]
  }
  set votes {}
  foreach item [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {
    set tree [clock_root [lindex $item 1]]
    set net [[lindex $tree 1] getName]
    if {[dict exists $votes $net]} {
      dict set votes $net [list [expr {[lindex [dict get $votes $net] 0] + 1}] $tree]
    } else {
      dict set votes $net [list 1 $tree]
    }
  }
  return $votes
}

# the flop that the scan input of a flop's chain successor takes from its Q, if it is one
proc chain_successor {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { return [$iterm getInst] }
  }
  return ""
}

# Spare flops take their tree at global placement, but detailed placement can move registers by
# tens of um. A spare flop whose tree clocks fewer than share of its count nearest registers after
# detailed placement moves to the tree of most of them, leaves its chain and joins the chain of
# its nearest register on that tree, behind it, so that no chain gains a change of tree.
proc reclock_spare_flops {count share} {
  set flops [functional_flops]
  foreach inst [[block] getInsts] {
    if {![string match spare_*_sdfrbpq_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set votes [tree_votes $flops $x $y $count]
    set own [[lindex [clock_root $inst] 1] getName]
    if {[dict exists $votes $own] && [lindex [dict get $votes $own] 0] >= $share} continue
    set best ""
    dict for {net vote} $votes {
      if {$best eq "" || [lindex $vote 0] > [lindex [dict get $votes $best] 0]} { set best $net }
    }
    set root [lindex [dict get $votes $best] 1 1]

    # the nearest register on the new tree whose chain successor is on that tree too
    set ranked {}
    foreach flop $flops {
      lappend ranked [list [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}] [lindex $flop 2]]
    }
    set after ""
    foreach item [lsort -real -index 0 $ranked] {
      set candidate [lindex $item 1]
      if {[[lindex [clock_root $candidate] 1] getName] ne $best} continue
      set next [chain_successor $candidate]
      if {$next eq "" || [[lindex [clock_root $next] 1] getName] ne $best} continue
      set after $candidate
      break
    }
    if {$after eq ""} { error "no chain on $best takes [$inst getName]" }

    # out of its chain: what its Q fed takes its scan input's net
    set scan_in [[$inst findITerm SCD] getNet]
    set scan_out [[$inst findITerm Q] getNet]
    foreach iterm [$scan_out getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $scan_in
    }
    [$inst findITerm SCD] disconnect

    # into the new chain behind the register, and onto its tree
    set next [chain_successor $after]
    set link [$next findITerm SCD]
    set link_net [$link getNet]
    $link disconnect
    [$inst findITerm SCD] connect $link_net
    $link connect $scan_out
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $root
    puts "[$inst getName] moves from $own to $best, [lindex [dict get $votes $best] 0] of its $count nearest registers, behind [$after getName] in its chain"
  }
}

# one group with its cells fixed from the bottom-left corner x y
proc place_group {level index x y shape flops} {
  set group [format "spare_%s_g%03d" $level $index]
  set height [row_height]
  set nets {}
  foreach tie {lo0 hi0 lo1 hi1} { dict set nets $tie [spare_net ${group}_$tie] }
  set cells {}
  set row_y $y
  foreach row $shape {
    set cell_x $x
    foreach cell $row {
      lassign [split $cell :] type number
      set inst [odb::dbInst_create [block] [spare_master $type] ${group}_${type}_$number]
      place_fixed $inst $cell_x $row_y
      set cell_x [expr {$cell_x + [[$inst getMaster] getWidth]}]
      dict set cells $type:$number $inst
    }
    set row_y [expr {$row_y + $height}]
  }

  # ties
  [[dict get $cells tielo:0] findITerm L_LO] connect [dict get $nets lo0]
  [[dict get $cells tiehi:0] findITerm L_HI] connect [dict get $nets hi0]
  [[dict get $cells tielo:1] findITerm L_LO] connect [dict get $nets lo1]
  [[dict get $cells tiehi:1] findITerm L_HI] connect [dict get $nets hi1]
  dict for {key inst} $cells {
    set type [lindex [split $key :] 0]
    if {![dict exists $::spare_ties $type]} continue
    foreach {pin tie} [dict get $::spare_ties $type] {
      [$inst findITerm $pin] connect [dict get $nets $tie]
    }
  }

  # Flops join the tree of most of the eight nearest functional registers, and the scan enable;
  # the chains are stitched through them in the next stage.
  set enable [scan_enable_net]
  set clock ""
  foreach number {0 1} {
    set flop [dict get $cells sdfrbpq:$number]
    lassign [$flop getLocation] fx fy
    lassign [nearest_tree $flops $fx $fy 8] clock root
    [$flop findITerm CLK] connect $root
    [$flop findITerm SCE] connect $enable
  }

  # gates and ties stay as placed and connected through every repair; flops stay free for the tree
  dict for {key inst} $cells {
    if {![string match sdfrbpq:* $key]} { $inst setDoNotTouch 1 }
  }
  dict for {tie net} $nets { $net setDoNotTouch 1 }
  return [list $group $cells $clock]
}

# Target points: the middle of every second row, every step dbu, where any cell can stand
proc reach_targets {step} {
  set targets {}
  set height [row_height]
  set free [free_rows 0]
  set index 0
  foreach y [lsort -integer [dict keys $free]] {
    if {[incr index] % 2} continue
    set center_y [expr {$y + $height / 2}]
    foreach interval [dict get $free $y] {
      lassign $interval x0 x1
      for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} { lappend targets [list $x $center_y] }
    }
  }
  return $targets
}

proc spare_types {} {
  set types {}
  foreach {name master count} $::spare_mix { lappend types $name }
  return $types
}

# nearest distance from each target to a cell of each type, updated group by group
proc add_reach {cells} {
  set centers {}
  dict for {key inst} $cells {
    set type [lindex [split $key :] 0]
    set box [$inst getBBox]
    dict lappend centers $type [list [$box xCenter] [$box yCenter]]
  }
  set index 0
  foreach target $::spare_targets {
    lassign $target tx ty
    set row [lindex $::spare_reach $index]
    set column 0
    foreach type $::spare_type_list {
      set best [lindex $row $column]
      foreach center [dict get $centers $type] {
        set distance [expr {abs([lindex $center 0] - $tx) + abs([lindex $center 1] - $ty)}]
        if {$distance < $best} { set best $distance }
      }
      lset row $column $best
      incr column
    }
    lset ::spare_reach $index $row
    incr index
  }
}

proc worst_target {} {
  set worst -1
  set worst_distance -1
  set index 0
  foreach row $::spare_reach {
    set distance [tcl::mathfunc::max {*}$row]
    if {$distance > $worst_distance} { set worst_distance $distance; set worst $index }
    incr index
  }
  return [list $worst $worst_distance]
}

# Groups on a staggered grid whose diamonds of the given radius tile the free rows, each moved to
# its nearest free site, then more groups at the worst target until every target lies within the
# reach of a cell of each type.
proc place_spares {level reach radius} {
  set ::spare_type_list [spare_types]
  set ::spare_targets [reach_targets [dbu 12]]
  set far [expr {[dbu 1e6]}]
  set ::spare_reach [lrepeat [llength $::spare_targets] [lrepeat [llength $::spare_type_list] $far]]
  set flops [functional_flops]
  set gap [dbu 1.92]
  set core [[block] getCoreArea]
  set pitch [dbu [expr {2.0 * $radius}]]
  set step [dbu $radius]

  # a grid point whose free rows lie beyond half its radius is left to the filling below
  set ::spare_clocks {}
  set grid_row 0
  for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax] + $step / 2} {incr y $step} {
    set offset [expr {($grid_row % 2) * $pitch / 2}]
    for {set x [expr {[$core xMin] + $offset}]} {$x < [$core xMax] + $pitch / 2} {incr x $pitch} {
      if {[catch {group_site $x $y $gap} site] || [lindex $site 0] > $step / 2} continue
      add_group $level $x $y $gap $flops
    }
    incr grid_row
  }
  set grid_groups [llength $::spare_clocks]

  set limit [dbu $reach]
  while {1} {
    lassign [worst_target] worst distance
    if {$distance <= $limit} break
    lassign [lindex $::spare_targets $worst] x y
    add_group $level $x $y $gap $flops
    set after [tcl::mathfunc::max {*}[lindex $::spare_reach $worst]]
    if {$after > $limit} {
      error [format "the target at %.2f %.2f um stays %.1f um from a spare of some type" [microns $x] [microns $y] [microns $after]]
    }
  }
  set clocks $::spare_clocks

  set counts {}
  foreach clock $clocks { dict incr counts $clock }
  lassign [worst_target] worst distance
  puts [format "spare groups: %d on the grid, %d added for reach, %d in all; worst target %.1f um from a spare of each type (target %.0f um)" \
    $grid_groups [expr {[llength $clocks] - $grid_groups}] [llength $clocks] [microns $distance] $reach]
  dict for {clock count} $counts { puts "spare groups with flops on $clock: $count" }
}

# the cell that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "net [$net getName] has no driving cell"
}

# a tie cell of a reserved port beside the pin that it drives or feeds
proc place_port_tie {inst pin_box} {
  place_beside $inst [$pin_box xCenter] [$pin_box yCenter]
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
  }
  puts [format "%s at %.2f %.2f um" [$inst getName] {*}[lmap v [$inst getLocation] { microns $v }]]
}

# each revision bit's two tie cells side by side, where global placement left the driving one
proc place_revision_ties {pattern} {
  set count 0
  foreach inst [[block] getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    if {[[$inst getMaster] getName] ne "sg13g2_tiehi"} continue
    set name [$inst getName]
    set twin [[block] findInst [string range $name 0 end-6]u_low]
    if {$twin eq "NULL"} { error "$name has no tie cell of the other value" }
    set driver $inst
    foreach candidate [list $inst $twin] {
      foreach iterm [$candidate getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} { set driver $candidate }
      }
    }
    lassign [$driver getLocation] x y
    set width [expr {[[$inst getMaster] getWidth] + [[$twin getMaster] getWidth]}]
    lassign [nearest_site $x $y $width 1 0] sx sy
    place_fixed $inst $sx $sy
    place_fixed $twin [expr {$sx + [[$inst getMaster] getWidth]}] $sy
    take_site $sx $sy $width 1
    $inst setDoNotTouch 1
    $twin setDoNotTouch 1
    incr count
  }
  puts "revision tie cells: $count pairs placed side by side"
  return $count
}
