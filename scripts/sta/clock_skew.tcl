source [file join [file dirname [info script]] common.tcl]

read_flat_design
set tree [clock_tree_state]
set fields [list \
  corner [json::write string $::env(STA_CORNER)] \
  tree_built [expr {[dict get $tree built] ? "true" : "false"}] \
  tree_net [json::write string [dict get $tree net]] \
  tree_fanout [dict get $tree fanout] \
  partitions [json_string_list $::partitions]]

# an ideal clock has no skew to measure
if {![dict get $tree built]} {
  write_result $fields
  exit
}

read_mode_constraints $::env(STA_SDC) $tree
set faults [annotation_faults $tree]

# a generated clock has its waveform once the timing is updated
proc clock_rise {name} {
  if {![info exists ::rise($name)]} {
    set ::rise($name) [expr {[lindex [[lindex [get_clocks $name] 0] waveform] 0] * 1e9}]
  }
  return $::rise($name)
}

# {clock {early late}} of the rising clock edges at a pin, from the start of each clock's period
proc rising_arrivals {pin} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r (\S+):(\S+)} $line -> clock early late]} {
      if {$early eq "---"} continue
      set edge [clock_rise $clock]
      dict set found $clock [list [expr {$early - $edge}] [expr {$late - $edge}]]
    } elseif {[string trim $line] ne "" && ![regexp {^\(\S+ [v^]\) r } $line]} {
      error "unexpected line in the arrival report of [get_full_name $pin]: $line"
    }
  }
  return $found
}

proc is_clock_source {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $pin]} { return 1 }
  }
  return 0
}

proc region {name} {
  foreach path $::partitions {
    if {[string match "$path/*" $name]} { return $path }
  }
  return top
}

# register and macro clock pins; clock gates pass the clock on and are no sinks
set sinks {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[is_clock_source $cell]} continue
  set name [get_full_name $pin]
  set arrivals [rising_arrivals $pin]
  if {![dict size $arrivals]} {
    lappend unclocked $name
    continue
  }
  dict for {clock times} $arrivals {
    lassign $times early late
    lappend sinks [json::write object \
      pin [json::write string $name] \
      cell [json::write string [get_full_name $cell]] \
      region [json::write string [region $name]] \
      clock [json::write string $clock] \
      early [format %.4f $early] \
      late [format %.4f $late]]
  }
}

# forwarded clocks at their ports
set forwarded {}
foreach port_name [env_list STA_FORWARDED_PORTS] {
  set port [get_ports -quiet $port_name]
  if {![llength $port]} { error "no port $port_name" }
  dict for {clock times} [rising_arrivals [sta::get_port_pin $port]] {
    lassign $times early late
    lappend forwarded [json::write object \
      port [json::write string $port_name] \
      clock [json::write string $clock] \
      early [format %.4f $early] \
      late [format %.4f $late]]
  }
}

write_result [concat $fields [list \
  annotation_faults [json_string_list $faults] \
  unclocked [json_string_list $unclocked] \
  sinks [json::write array {*}$sinks] \
  forwarded [json::write array {*}$forwarded]]]
