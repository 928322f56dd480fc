source [file join [file dirname [info script]] common.tcl]

read_flat_design
set tree [clock_tree_state]
if {![dict get $tree built]} { error "no clock tree, so the forwarded clocks have no arrival at their ports" }
read_mode_constraints $::env(STA_SDC) $tree
set faults [annotation_faults $tree]

# Clock uncertainty and the common-path credit are taken off, because the far side's own
# figures stand in for the margins.
set_clock_uncertainty 0 [all_clocks]
sta::set_crpr_enabled 0

proc port_pins {patterns} {
  set pins {}
  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if {![llength $ports]} { error "no port matches $pattern" }
    foreach port $ports { lappend pins [sta::get_port_pin $port] }
  }
  return $pins
}

# forwarded clock at its port
proc forwarded_clock {port_name} {
  set pin [lindex [port_pins [list $port_name]] 0]
  set found {}
  foreach clock [all_clocks] {
    foreach source [$clock sources] {
      if {[get_full_name $source] eq $port_name} { lappend found [get_name $clock] }
    }
  }
  if {[llength $found] != 1} { error "[llength $found] clocks are created at port $port_name, expected one" }
  set clock [lindex $found 0]
  set latency [rising_latency $pin $clock]
  if {![llength $latency]} { error "the rising edge of $clock does not reach port $port_name" }

  # A generated clock that the timer cannot trace from its master stays ideal at its port.
  if {[lindex $latency 0] < 0.001} {
    error "$clock has no latency at port $port_name, so no path from its master gives its rising edge"
  }
  dict create clock $clock start [clock_edge $clock ^] period [clock_period $clock] \
    early [lindex $latency 0] late [lindex $latency 1]
}

# sampling and launching edges
proc edge_after {forwarded time} {
  set start [dict get $forwarded start]
  set period [dict get $forwarded period]
  expr {$start + (floor(($time - $start) / $period + 1e-6) + 1) * $period}
}
proc edge_up_to {forwarded time} {
  set start [dict get $forwarded start]
  set period [dict get $forwarded period]
  expr {$start + floor(($time - $start) / $period + 1e-6) * $period}
}

proc forwarded_fields {forwarded port} {
  list port [json_string $port] clock [json_string [dict get $forwarded clock]] \
    edge [json_number [dict get $forwarded start]] period [json_number [dict get $forwarded period]] \
    early [json_number [dict get $forwarded early]] late [json_number [dict get $forwarded late]]
}

# A word is sampled on the first rising edge after its launch, taken early against the word's
# latest arrival and late against the next word's earliest.
proc output_window {clock_port patterns} {
  set forwarded [forwarded_clock $clock_port]
  set rows {}
  foreach pin [port_pins $patterns] {
    set launched 0
    foreach item [pin_arrivals $pin] {
      lassign $item clock edge rise_early rise_late fall_early fall_late
      if {$clock eq "" || $clock eq [dict get $forwarded clock]} continue
      set lates [lsearch -all -inline -not -exact [list $rise_late $fall_late] ""]
      set earlies [lsearch -all -inline -not -exact [list $rise_early $fall_early] ""]
      if {![llength $lates]} continue
      set launch [clock_edge $clock $edge]
      set sample [edge_after $forwarded $launch]
      set settle [expr {[tcl::mathfunc::max {*}$lates] - ($sample + [dict get $forwarded early])}]
      set change [expr {$launch + [clock_period $clock] + [tcl::mathfunc::min {*}$earlies] \
        - ($sample + [dict get $forwarded late])}]
      lappend rows [json_object port [json_string [get_full_name $pin]] launch [json_string "$clock $edge"] \
        settle [json_number $settle] change [json_number $change]]
      set launched 1
    }
    if {!$launched} { error "no clock launches data at port [get_full_name $pin]" }
  }
  json_object {*}[forwarded_fields $forwarded $clock_port] ports [json_array $rows]
}

# accepted arrivals from each path's arrival and slack
proc input_window {clock_port patterns} {
  set forwarded [forwarded_clock $clock_port]
  set pins [port_pins $patterns]
  set rows {}
  foreach min_max {max min} {
    set ends [find_timing_paths -from $pins -path_delay $min_max -group_path_count $::env(STA_MAX_PATHS) \
      -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} { error "no timed path starts at [join $patterns {, }]" }
    if {[llength $ends] >= $::env(STA_MAX_PATHS)} { error "$::env(STA_MAX_PATHS) paths or more start at the inputs" }
    foreach end $ends {
      set start [[$end path] start_path]
      set port [get_full_name [$start pin]]
      set clock [clock_name [get_property $end startpoint_clock]]
      if {$clock eq ""} { error "the path from $port to [get_full_name [$end pin]] has no launching clock" }
      set launch [clock_edge $clock ^]
      set edge [edge_up_to $forwarded $launch]
      set arrival [expr {[$start arrival] * 1e9}]
      set slack [expr {[$end slack] * 1e9}]
      if {$min_max eq "max"} {
        set accepted [expr {$arrival + $slack - ($edge + [dict get $forwarded late])}]
      } else {
        set accepted [expr {$arrival - $slack - ($edge + [dict get $forwarded early])}]
      }
      lappend rows [json_object check [json_string [expr {$min_max eq "max" ? "latest" : "earliest"}]] \
        port [json_string $port] endpoint [json_string [get_full_name [$end pin]]] \
        launch [json_string $clock] accepted [json_number $accepted]]
    }
  }

  # rising launch edges only
  foreach pin $pins {
    foreach item [pin_arrivals $pin] {
      if {[lindex $item 0] ne "" && [lindex $item 1] ne "^"} { error "[get_full_name $pin] is launched on a falling edge of [lindex $item 0]" }
    }
  }
  json_object {*}[forwarded_fields $forwarded $clock_port] ends [json_array $rows]
}

set outputs {}
foreach {clock_port patterns} [env_list STA_OUTPUT_WINDOWS] {
  lappend outputs [output_window $clock_port [split $patterns ,]]
}
set inputs {}
foreach {clock_port patterns} [env_list STA_INPUT_WINDOWS] {
  lappend inputs [input_window $clock_port [split $patterns ,]]
}

write_result [list \
  corner [json_string $::env(STA_CORNER)] \
  {*}[tree_fields $tree] \
  annotation_faults [json_strings $faults] \
  outputs [json_array $outputs] \
  inputs [json_array $inputs]]
