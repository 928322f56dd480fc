# Scratch session of the ECO's routing. Every net that the ECO does not touch is held as special
# wiring, so the router can neither move nor rip it up, and only the new nets, the nets that lost a
# pin and the branches of tapped nets are routed, on Metal2 to Metal4. Its DEF serves only the splice.
source $::env(FLOW_DIR)/common.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach ram [list $::env(PART_RAM) $::env(TOP_RAM)] {
  read_lef $::env(SRAM_DIR)/lef/$ram.lef
}
read_lef $::env(PART_VIEWS)/$::env(PART_MASTER).lef
read_def $::results/eco_bind.def
set_thread_count $::env(THREADS)
set block [block]

set roles [dict create]
set loads [dict create]
set table [open $::results/eco_nets.tsv]
foreach line [split [read $table] \n] {
  if {$line eq "" || [string match #* $line]} { continue }
  lassign [split $line \t] name role count new_loads
  dict set roles $name $role
  if {$role eq "tap"} { dict set loads $name $new_loads }
}
close $table

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A tapped net is held whole but for the wire segments that its branches join. Each new load goes
# to a branch net with the net's segment on Metal2 to Metal4 nearest to it, which stands as a pin
# of the branch, so the branch is routed onto that segment and the net's wiring stays as it is.
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set branch_layers {Metal2 Metal3 Metal4}
set min_segment [dbu 2.0]
# Wire segments on Metal2 to Metal4 that reach the net's driver through Metal1 to Metal4 alone, so
# that a gate joined there sees the driver's diffusion before any upper layer is made, and its
# antenna ratio stays low. Shapes join where they touch on one layer or a via lands on them.
proc touches {a b} {
  lassign $a al ax0 ay0 ax1 ay1
  lassign $b bl bx0 by0 bx1 by1
  expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}
proc segments {net} {
  set lower {Metal1 Metal2 Metal3 Metal4}
  set shapes {}
  $::iterator begin [$net getWire]
  while {[$::iterator next $::shape]} {
    set box [list [$::shape xMin] [$::shape yMin] [$::shape xMax] [$::shape yMax]]
    if {[$::shape isVia]} {
      set via [$::shape getTechVia]
      if {$via eq "NULL"} { set via [$::shape getVia] }
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set layers [list [[$::shape getTechLayer] getName]]
    }
    if {[llength [lsearch -all -inline -not -exact $layers Metal5]] < [llength $layers] || [lsearch -glob $layers Top*] >= 0} { continue }
    lappend shapes [list $layers {*}$box [$::shape isVia]]
  }

  # the driver's pin joins the shapes over its cell on Metal1 and Metal2
  set driver ""
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
  if {$driver eq ""} { return {} }
  set cell [$driver getBBox]
  set reached {}
  set frontier {}
  foreach item $shapes {
    lassign $item layers x0 y0 x1 y1
    if {([lsearch $layers Metal1] >= 0 || [lsearch $layers Metal2] >= 0) && [touches [list - $x0 $y0 $x1 $y1] [list - [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]]} {
      lappend frontier $item
    }
  }
  while {[llength $frontier]} {
    set item [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {$item in $reached} { continue }
    lappend reached $item
    foreach other $shapes {
      if {$other in $reached} { continue }
      set shared 0
      foreach layer [lindex $item 0] { if {$layer in [lindex $other 0]} { set shared 1 } }
      if {$shared && [touches [lrange $item 0 4] [lrange $other 0 4]]} { lappend frontier $other }
    }
  }

  set found {}
  foreach item $reached {
    lassign $item layers x0 y0 x1 y1 is_via
    if {$is_via || [lindex $layers 0] ni $::branch_layers} { continue }
    # a short piece between two vias leaves the branch no room to land
    if {max($x1 - $x0, $y1 - $y0) < $::min_segment} { continue }
    lappend found [list [lindex $layers 0] $x0 $y0 $x1 $y1]
  }
  return $found
}
proc distance_to {segment x y} {
  lassign $segment layer x0 y0 x1 y1
  expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}
}

set branches [open $::results/eco_branches.tsv w]
puts $branches "# branch\ttapped net\tsegment joined\tnew loads"
set joined [dict create]
set count 0
dict for {name new_loads} $loads {
  set net [$block findNet $name]
  set candidates [segments $net]
  if {![llength $candidates]} { error "$name has no wire on $branch_layers that reaches its driver below Metal5" }
  set groups [dict create]
  foreach entry $new_loads {
    lassign [split $entry /] inst_name pin
    set iterm [[$block findInst $inst_name] findITerm $pin]
    lassign [center [$iterm getInst]] x y
    set best ""
    set best_distance inf
    foreach segment $candidates {
      set distance [distance_to $segment $x $y]
      if {$distance < $best_distance} { set best $segment; set best_distance $distance }
    }
    dict lappend groups $best $iterm
  }
  dict for {segment members} $groups {
    lassign $segment layer x0 y0 x1 y1
    set branch [odb::dbNet_create $block eco_branch_[incr count]]
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $branch
    }
    set bterm [odb::dbBTerm_create $branch eco_tap_$count]
    $bterm setIoType INPUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer $layer] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus FIRM
    dict lappend joined $name $segment
    dict set roles [$branch getName] branch
    puts $branches "[$branch getName]\t$name\t$segment\t[join [lmap m $members { string cat [[$m getInst] getName] / [[$m getMTerm] getName] }] { }]"
  }
  dict set roles $name held
}
close $branches

# held nets: the routed wire becomes special wiring of the same shapes
set held {}
foreach net [$block getNets] {
  if {([dict exists $roles [$net getName]] && [dict get $roles [$net getName]] ne "held") || [$net isSpecial]} { continue }
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  set swire [odb::dbSWire_create $net ROUTED]
  set open [expr {[dict exists $joined [$net getName]] ? [dict get $joined [$net getName]] : {}}]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {![$shape isVia] && [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] in $open} {
      continue
    }
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      odb::dbSBox_create $swire $via $x $y COREWIRE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] COREWIRE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held $net
}
puts "held as special wiring: [llength $held] nets"

set_routing_layers -signal Metal2-Metal4
global_route -verbose
detailed_route -output_drc $::results/reports/eco_route_drc.rpt \
  -bottom_routing_layer Metal2 -top_routing_layer Metal4 \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -skip_antennas -no_timing -verbose 1


# the held wiring is not written: the splice takes it from the bound DEF
foreach net $held {
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  $net clearSpecial
}
write_def $::results/eco_route.def
