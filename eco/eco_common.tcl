# procedures that both ECO stages share

# Runs of abutting fillers in each row, which are the free sites of the routed layout.
proc index_fillers {} {
  global runs row_orient
  set block [block]
  set row_orient [dict create]
  foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
  }
  set by_row [dict create]
  foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]} {
      set box [$inst getBBox]
      dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }
  set runs [dict create]
  dict for {y fillers} $by_row {
    set row_runs {}
    set run {}
    foreach filler [lsort -integer -index 0 $fillers] {
      if {[llength $run] && [lindex $run end 1] != [lindex $filler 0]} {
        lappend row_runs $run
        set run {}
      }
      lappend run $filler
    }
    if {[llength $run]} { lappend row_runs $run }
    dict set runs $y $row_runs
  }
}

# A new cell takes the run of fillers nearest its place that is wide enough for it, from a
# filler edge on, and only the fillers under it are removed. Returns their names.
proc take_sites {inst} {
  global runs row_orient
  set box [$inst getBBox]
  set width [[$inst getMaster] getWidth]
  set x_want [$box xMin]
  set y_want [$box yMin]
  set best {}
  dict for {y row_runs} $runs {
    set dy [expr {abs($y - $y_want)}]
    if {[llength $best] && $dy >= [lindex $best 0]} { continue }
    set index 0
    foreach run $row_runs {
      set low [lindex $run 0 0]
      set high [lindex $run end 1]
      if {$high - $low >= $width} {
        set x [expr {min(max($x_want, $low), $high - $width)}]
        set cost [expr {$dy + abs($x - $x_want)}]
        if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $y $index $x] }
      }
      incr index
    }
  }
  if {![llength $best]} { error "no free sites for [$inst getName]" }
  lassign $best _ y index x
  set row_runs [dict get $runs $y]
  set run [lindex $row_runs $index]

  set left {}
  foreach filler $run {
    if {[lindex $filler 1] <= $x} { lappend left $filler } else { break }
  }
  set start [expr {[llength $left] ? [lindex $left end 1] : [lindex $run 0 0]}]
  if {$start + $width > [lindex $run end 1]} {
    set left [lrange $left 0 end-1]
    set start [expr {[llength $left] ? [lindex $left end 1] : [lindex $run 0 0]}]
  }
  set removed {}
  set right {}
  foreach filler [lrange $run [llength $left] end] {
    lassign $filler low high filler_inst
    if {$low < $start + $width} {
      lappend removed [$filler_inst getName]
      odb::dbInst_destroy $filler_inst
    } else {
      lappend right $filler
    }
  }
  set row_runs [lreplace $row_runs $index $index]
  if {[llength $left]} { lappend row_runs $left }
  if {[llength $right]} { lappend row_runs $right }
  dict set runs $y $row_runs
  $inst setOrient [dict get $row_orient $y]
  $inst setLocation $start $y
  $inst setPlacementStatus PLACED
  return $removed
}

# cells that a repair added, which are neither kept from repair nor fillers
proc repair_cells {} {
  set found {}
  foreach inst [[block] getInsts] {
    if {![$inst isDoNotTouch] && ![string match FILLER_* [$inst getName]] && [$inst getPlacementStatus] ne "LOCKED"} {
      lappend found $inst
    }
  }
  return $found
}

# Hold repair on the cells of the patch alone: the buffers that it adds take free sites as the
# patch did, and their nets are routed again.
proc repair_patch_hold {margin known} {
  global_route -start_incremental
  repair_timing -hold -hold_margin $margin -skip_pin_swap
  set added {}
  foreach inst [repair_cells] {
    if {[dict exists $known [$inst getName]]} { continue }
    take_sites $inst
    $inst setPlacementStatus LOCKED
    lappend added [$inst getName]
  }
  global_route -end_incremental
  puts "hold buffers added: [llength $added]"

  # the repair unwires the nets that it changes, buffers or not
  if {[llength $added]} {
    filler_placement -prefix FILLER_ECO_ $::env(FILL_CELLS)
    global_connect
  }
  route_changes
  return $added
}

proc route_changes {} {
  detailed_route -output_drc $::results/reports/route_drc_eco.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
}
