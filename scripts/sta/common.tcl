sta::set_thread_count $::env(STA_THREADS)

proc env_list {name} {
  if {![info exists ::env($name)]} { return {} }
  return $::env($name)
}

proc require_file {path what} {
  if {$path eq "" || ![file isfile $path] || [file size $path] == 0} {
    error "cannot read $what: '$path'"
  }
  return $path
}

# one corner a session, so that every view and parasitic belongs to that corner
proc read_flat_design {} {
  foreach lib [env_list STA_LIBERTY] { read_liberty [require_file $lib "Liberty"] }
  read_verilog [require_file $::env(STA_PART_NETLIST) "partition netlist"]
  read_verilog [require_file $::env(STA_TOP_NETLIST) "top netlist"]
  link_design $::env(STA_TOP)

  set ::partitions {}
  foreach cell [get_cells -filter "ref_name == $::env(STA_PART_MASTER)"] {
    lappend ::partitions [get_full_name $cell]
  }
  if {![llength $::partitions]} { error "no instance of $::env(STA_PART_MASTER) in $::env(STA_TOP)" }

  read_spef [require_file $::env(STA_TOP_SPEF) "top parasitics"]
  foreach path $::partitions {
    read_spef -path $path [require_file [partition_spef $path] "parasitics of $path"]
  }
}

# STA_PART_SPEF holds one file for every instance, or pairs of instance and file
proc partition_spef {path} {
  set files $::env(STA_PART_SPEF)
  if {[llength $files] == 1} { return [lindex $files 0] }
  foreach {name file} $files {
    if {$name eq $path} { return $file }
  }
  return ""
}

# A net that hands a clock to more register clock pins than a leaf cluster can hold has no
# tree above it. The placed design has only the root gates and the ports there.
proc clock_tree_state {} {
  set fanout {}
  foreach pin [all_registers -clock_pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net]} { dict incr fanout [get_full_name $net] }
  }
  if {![dict size $fanout]} { error "no register clock pin on any net" }
  set ranked [lsort -integer -decreasing -stride 2 -index 1 $fanout]
  lassign [lrange $ranked 0 1] net count
  set built [expr {$count <= $::env(STA_LEAF_FANOUT)}]
  return [dict create built $built net $net fanout $count]
}

proc read_mode_constraints {sdc tree} {
  if {[dict get $tree built]} { set ::clock_tree_built 1 }
  read_sdc [require_file $sdc "constraints"]
  if {[dict get $tree built]} { set_propagated_clock [all_clocks] }
}

# Drivers without parasitics are faults, except outputs that drive nothing and, while the
# clocks are ideal, the clock nets that the estimate leaves out.
proc annotation_faults {tree} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set faults {}
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
      set section full
      continue
    }
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
      set section partial
      continue
    }
    if {[string trim $line] eq ""} continue
    if {$section eq "partial"} {
      if {![string match "  *" $line]} { lappend faults "partially annotated: [string trim $line]" }
      continue
    }
    if {$section ne "full"} { error "unexpected line in the annotation report: $line" }
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set port [get_ports -quiet $name]
      if {[llength $port]} { set pin [sta::get_port_pin $port] }
    }
    if {![llength $pin]} { error "unannotated driver $name not found" }
    if {![has_loads $pin]} continue
    if {![dict get $tree built] && [sta::is_clock $pin]} continue
    lappend faults "no parasitics: $name"
  }
  if {$section eq ""} { error "the annotation report is empty" }
  return $faults
}

# a pin of another level counts as a load, since the net goes on behind it
proc has_loads {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} { return 0 }
  expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1}
}

proc ns {seconds} { format %.4f [expr {$seconds * 1e9}] }

proc clock_name {clock} {
  if {$clock eq "NULL" || $clock eq ""} { return "" }
  get_name $clock
}

# ideal clock times in ns
proc clock_period {clock} { expr {[[lindex [get_clocks $clock] 0] period] * 1e9} }
proc clock_edge {clock edge} {
  set waveform [[lindex [get_clocks $clock] 0] waveform]
  expr {[lindex $waveform [expr {$edge eq "^" ? 0 : 1}]] * 1e9}
}

# Arrivals as {clock edge rise_early rise_late fall_early fall_late} in ns. An arrival that no
# clock launches, such as a reset port's, has neither clock nor edge.
proc pin_arrivals {pin} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set found {}
  foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} continue
    if {![regexp {^(?:\((\S+) ([v^])\) )?r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> clock edge re rl fe fl]} {
      error "unexpected line in the arrival report of [get_full_name $pin]: $line"
    }
    lappend found [list $clock $edge {*}[lmap value [list $re $rl $fe $fl] {
      if {$value eq "---"} { string cat } else { set value }
    }]]
  }
  return $found
}

# early and late rising latency, from either clock edge
proc rising_latency {pin clock} {
  foreach item [pin_arrivals $pin] {
    lassign $item name edge rise_early rise_late
    if {$name eq $clock && $rise_early ne ""} {
      set start [clock_edge $clock $edge]
      return [list [expr {$rise_early - $start}] [expr {$rise_late - $start}]]
    }
  }
  return {}
}

# JSON without a package, which not every timer has
proc json_string {text} {
  set escaped [string map {\\ \\\\ \" \\\" \n \\n \r \\r \t \\t} $text]
  return "\"$escaped\""
}
proc json_object {args} {
  set fields {}
  foreach {key value} $args { lappend fields "[json_string $key]: $value" }
  return "\{[join $fields ", "]\}"
}
proc json_array {items} { return "\[[join $items ", "]\]" }
proc json_strings {items} { json_array [lmap item $items { json_string $item }] }
proc json_bool {value} { expr {$value ? "true" : "false"} }
proc json_number {value} {
  if {$value eq ""} { return null }
  format %.4f $value
}

proc tree_fields {tree} {
  list tree_built [json_bool [dict get $tree built]] tree_net [json_string [dict get $tree net]] \
    tree_fanout [dict get $tree fanout] partitions [json_strings $::partitions]
}

proc write_result {fields} {
  set out [open $::env(STA_RESULT) w]
  puts $out [json_object {*}$fields complete true]
  close $out
}
