proc scan_twins {} {
  set twins {}
  foreach pair $::env(SCAN_PAIRS) {
    lassign [split $pair :] plain scan
    dict set twins $plain $scan
  }
  return $twins
}

proc scan_enable_net {} {
  set term [[block] findBTerm scan_en]
  if {$term eq "NULL"} { error "the design has no scan_en port" }
  $term getNet
}

# Swap every plain flip-flop for its scan twin under the same name, so that register names stay as
# synthesis gave them. Scan data stays open until the chains are stitched after global placement.
proc replace_scan_flops {} {
  set twins [scan_twins]
  set lib [[ord::get_db] findLib sg13g2_stdcell]
  set enable [scan_enable_net]
  set count 0
  foreach inst [[block] getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $twins $plain]} continue
    if {[scan_excluded $inst]} {
      puts "[$inst getName] stays a plain flip-flop"
      continue
    }
    set master [[ord::get_db] findMaster [dict get $twins $plain]]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create [block] $master $name]
    if {$group ne "NULL"} { $group addInst $twin }
    dict for {pin net} $nets {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $enable
    incr count
  }
  puts "replaced $count flip-flops by scan flip-flops"
  return $count
}

# The beam_clk register takes the inverted clk_bf. In a chain of rising-edge flops it would shift
# half a cycle early and count as no stage, so it stays out of the chains.
proc scan_excluded {inst} {
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern [$inst getName]]} { return 1 }
  }
  return 0
}

proc is_scan_flop {inst} {
  expr {[lsearch -exact [dict values [scan_twins]] [[$inst getMaster] getName]] >= 0}
}

# clock of each scan flop in the functional constraints
proc scan_domains {} {
  set domains {}
  foreach inst [[block] getInsts] {
    if {![is_scan_flop $inst]} continue
    set clocks [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] clocks]
    set names [lsort [lmap clock $clocks { get_name $clock }]]
    if {![llength $names]} { set names unclocked }
    dict lappend domains [join $names +] $inst
  }
  return $domains
}

# Order a chain by nearest neighbour from the flop closest to its scan input. Each link then stays
# short, which matters because the link loads the flop's functional output.
proc nearest_order {insts start_x start_y} {
  set left {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend left [list $x $y $inst]
  }
  set order {}
  set x0 $start_x
  set y0 $start_y
  while {[llength $left]} {
    set best 0
    set best_distance inf
    set index 0
    foreach item $left {
      set distance [expr {abs([lindex $item 0] - $x0) + abs([lindex $item 1] - $y0)}]
      if {$distance < $best_distance} { set best $index; set best_distance $distance }
      incr index
    }
    lassign [lindex $left $best] x0 y0 inst
    lappend order $inst
    set left [lreplace $left $best $best]
  }
  return $order
}

# Flops of one domain from west to east
proc by_x {insts} {
  lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
  }}} $insts
}

# Chains of equal length. The domains follow one another, each from west to east, and the list is
# cut into equal parts, so a chain passes from one clock tree to the next at most a few times.
proc plan_chains {domains chain_count} {
  set all {}
  dict for {clock insts} $domains {
    foreach inst [by_x $insts] { lappend all [list $clock $inst] }
  }
  set total [llength $all]
  set chains {}
  set start 0
  for {set index 0} {$index < $chain_count} {incr index} {
    set end [expr {($index + 1) * $total / $chain_count}]
    lappend chains [lrange $all $start [expr {$end - 1}]]
    set start $end
  }
  return $chains
}

proc avoid_sync_ending {chain pattern} {
  set last [lindex $chain end]
  if {![string match $pattern [$last getName]]} { return $chain }
  for {set index [expr {[llength $chain] - 2}]} {$index >= 0} {incr index -1} {
    if {![string match $pattern [[lindex $chain $index] getName]]} {
      return [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
    }
  }
  error "chain holds only first synchronizer stages"
}

proc port_net {term} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] [$term getName]]
    $term connect $net
  }
  return $net
}

# Where a chain passes from one clock tree to another, a latch that is open while the launching
# clock is low holds the last bit of the first tree until the launching clock falls, so the link
# stands any skew between the trees under half the shift period.
set ::lockup_count 0

proc lockup_latch {launch net} {
  set name scan_lockup_[incr ::lockup_count]
  set latch [odb::dbInst_create [block] [[ord::get_db] findMaster $::env(LOCKUP_LATCH)] $name]
  [$latch findITerm D] connect $net
  [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
  set tie [odb::dbInst_create [block] [[ord::get_db] findMaster $::env(LOCKUP_TIE)] ${name}_tie]
  set high [odb::dbNet_create [block] ${name}_reset_b]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  set out [odb::dbNet_create [block] ${name}_q]
  [$latch findITerm Q] connect $out
  lassign [$launch getLocation] x y
  foreach inst [list $latch $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return $out
}

proc connect_chain {chain clocks in_term out_term} {
  set net [port_net $in_term]
  set previous ""
  foreach inst $chain {
    if {$previous ne "" && [dict get $clocks $inst] ne [dict get $clocks $previous]} {
      set net [lockup_latch $previous $net]
      puts "lockup latch from [dict get $clocks $previous] to [dict get $clocks $inst] before [$inst getName]"
    }
    [$inst findITerm SCD] connect $net
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [block] "scan_[$inst getName]_q"]
      $q connect $net
    }
    set previous $inst
  }

  # Synthesis drives each scan output from a buffer on a constant. That buffer now takes the last
  # flop, so that the port does not load the flop's functional net. Where the level has a scan_mode
  # port, an AND gate with it takes the buffer's place, so that in func the output stays low and
  # the chain's last flop, which may sit in any domain, reaches no port.
  set out_net [port_net $out_term]
  set driver ""
  set old {}
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    if {[[$iterm getInst] findITerm A] ne "NULL"} { set driver [$iterm getInst] } else { $iterm disconnect }
  }
  set mode [[block] findBTerm scan_mode]
  regsub -all {[][]} [$out_term getName] _ suffix
  if {$mode ne "NULL"} {
    if {$driver ne ""} {
      lappend old [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
    }
    set driver [odb::dbInst_create [block] [[ord::get_db] findMaster $::env(SCAN_OUT_GATE)] scan_out_gate_$suffix]
    [$driver findITerm X] connect $out_net
    [$driver findITerm B] connect [$mode getNet]
  } elseif {$driver eq ""} {
    set driver [odb::dbInst_create [block] [[ord::get_db] findMaster $::env(SCAN_BUFFER)] scan_out_buf_$suffix]
    [$driver findITerm X] connect $out_net
  }
  set input [$driver findITerm A]
  if {[$input getNet] ne "NULL"} {
    lappend old [$input getNet]
    $input disconnect
  }
  $input connect $net
  lassign [[lindex $chain end] getLocation] x y
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  foreach net $old { if {$net ne "NULL"} { remove_dangling $net } }
}

# a constant that no longer drives anything goes, with its tie cell
proc remove_dangling {net} {
  set sinks 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend ties [$iterm getInst] } else { incr sinks }
  }
  if {$sinks || [llength [$net getBTerms]]} return
  foreach tie $ties { odb::dbInst_destroy $tie }
  odb::dbNet_destroy $net
}

proc stitch_chains {chain_count {first {}}} {
  set found [scan_domains]
  set domains {}
  foreach clock [concat $first [lsort [dict keys $found]]] {
    if {[dict exists $found $clock] && ![dict exists $domains $clock]} { dict set domains $clock [dict get $found $clock] }
  }
  set chain_index 0
  foreach part [plan_chains $domains $chain_count] {
    set in_term [[block] findBTerm "scan_in\[$chain_index\]"]
    set start [[lindex [$in_term getBPins] 0] getBBox]
    set x [$start xCenter]
    set y [$start yCenter]

    # each domain's share in nearest-neighbour order, from where the last one ended
    set groups {}
    set clocks {}
    foreach item $part {
      lassign $item clock inst
      dict lappend groups $clock $inst
      dict set clocks $inst $clock
    }
    set chain {}
    set names {}
    # Each group ends where a lockup latch or the scan output follows, so none ends on the first
    # stage of a synchronizer, which must feed its second stage alone.
    dict for {clock insts} $groups {
      set order [avoid_sync_ending [nearest_order $insts $x $y] $::env(SYNC_FIRST_STAGE)]
      lassign [[lindex $order end] getLocation] x y
      set chain [concat $chain $order]
      lappend names "$clock [llength $insts]"
    }
    set out_term [[block] findBTerm "scan_out\[$chain_index\]"]
    connect_chain $chain $clocks $in_term $out_term
    puts [format "chain %d: %d flops (%s)" $chain_index [llength $chain] [join $names {, }]]
    incr chain_index
  }
}
