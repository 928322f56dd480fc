source [file join [file dirname [info script]] common.tcl]

read_flat_design
set tree [clock_tree_state]
read_mode_constraints $::env(STA_SDC) $tree
set faults [annotation_faults $tree]

set clocks [env_list STA_CLOCKS]
foreach clock $clocks {
  if {![llength [get_clocks -quiet $clock]]} { error "the constraints define no clock $clock" }
}

# clock pins and inputs of each clock
set sinks {}
foreach pin [all_registers -clock_pins] {
  foreach clock [get_property $pin clocks] { dict lappend sinks [get_name $clock] $pin }
}
set inputs {}
foreach port [all_inputs] {
  set pin [sta::get_port_pin $port]
  foreach item [pin_arrivals $pin] {
    set clock [lindex $item 0]
    if {$clock in $clocks && (![dict exists $inputs $clock] || $pin ni [dict get $inputs $clock])} {
      dict lappend inputs $clock $pin
    }
  }
}

# latency midway between early and late
proc clock_latency {pin clock} {
  set key "[get_full_name $pin] $clock"
  if {![info exists ::latency($key)]} {
    set times [rising_latency $pin $clock]
    set ::latency($key) [expr {[llength $times] ? ([lindex $times 0] + [lindex $times 1]) / 2 : ""}]
  }
  return $::latency($key)
}

# clock pin behind a path's start or end
proc clocked_pin {pin clock} {
  if {[sta::is_clock $pin]} { return $pin }
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[sta::is_clock $other] && [clock_latency $other $clock] ne ""} { return $other }
  }
  return ""
}

proc is_port {pin} {
  set name [get_full_name $pin]
  expr {![string match */* $name] && [llength [get_ports -quiet $name]]}
}

# Read the path ends into plain lists at once, because the next search frees them.
proc search {launch capture min_max from} {
  set ends [find_timing_paths -from $from -to [get_clocks $capture] -path_delay $min_max \
    -group_path_count $::env(STA_MAX_PATHS) -endpoint_path_count 1 -sort_by_slack]
  set found {}
  foreach end $ends {
    if {[clock_name [get_property $end startpoint_clock]] ne $launch} continue
    set start [[[$end path] start_path] pin]
    lappend found [list [get_full_name [$end pin]] [expr {[$end slack] * 1e9}] $start [$end pin] \
      [expr {[$end is_output_delay] || [is_port $start]}]]
  }
  if {[llength $ends] >= $::env(STA_MAX_PATHS)} { error "$launch to $capture: $::env(STA_MAX_PATHS) paths or more" }
  return $found
}

proc summary {paths launch capture with_skew} {
  if {![llength $paths]} { return [json_object endpoints 0] }
  lassign [lindex $paths 0] endpoint slack start end
  set fields [list endpoints [llength $paths] slack [json_number $slack] \
    startpoint [json_string [get_full_name $start]] endpoint [json_string $endpoint]]
  if {!$with_skew} { return [json_object {*}$fields] }

  # skew of the worst path and range
  set skews {}
  foreach path $paths {
    lassign $path endpoint - start end
    set launch_pin [clocked_pin $start $launch]
    set capture_pin [clocked_pin $end $capture]
    if {$launch_pin eq "" || $capture_pin eq ""} {
      error "no clock pin behind [get_full_name $start] or [get_full_name $end]"
    }
    set skew [expr {[clock_latency $capture_pin $capture] - [clock_latency $launch_pin $launch]}]
    lappend skews [list $skew "[get_full_name $launch_pin] to [get_full_name $capture_pin]"]
  }
  set ranked [lsort -real -index 0 $skews]
  lappend fields skew [json_number [lindex $skews 0 0]] \
    skew_min [json_number [lindex $ranked 0 0]] skew_min_pins [json_string [lindex $ranked 0 1]] \
    skew_max [json_number [lindex $ranked end 0]] skew_max_pins [json_string [lindex $ranked end 1]]
  json_object {*}$fields
}

# Paths from the launching registers and inputs must cover every path of the crossing.
proc group {launch capture min_max} {
  set everything [search $launch $capture $min_max [get_clocks $launch]]
  set registers {}
  set ports {}
  if {[dict exists $::sinks $launch]} {
    foreach path [search $launch $capture $min_max [dict get $::sinks $launch]] {
      if {[lindex $path 4]} { lappend ports $path } else { lappend registers $path }
    }
  }
  if {[dict exists $::inputs $launch]} {
    lappend ports {*}[search $launch $capture $min_max [dict get $::inputs $launch]]
  }
  set ports [lsort -real -index 1 $ports]

  set missed {}
  set seen [lmap path [concat $registers $ports] { lindex $path 0 }]
  foreach path $everything {
    if {[lindex $path 0] ni $seen} { lappend missed [lindex $path 0] }
  }
  set worst [expr {[llength $everything] ? [lindex $everything 0 1] : ""}]
  set found [lmap path [concat [lrange $registers 0 0] [lrange $ports 0 0]] { lindex $path 1 }]
  if {$worst ne "" && (![llength $found] || abs($worst - [tcl::mathfunc::min {*}$found]) > 1e-4)} {
    lappend missed "worst slack [format %.4f $worst] ns is on neither kind of path"
  }

  json_object launch [json_string $launch] capture [json_string $capture] \
    check [json_string [expr {$min_max eq "max" ? "setup" : "hold"}]] \
    endpoints [llength $everything] missed [json_strings $missed] \
    registers [summary $registers $launch $capture 1] \
    ports [summary $ports $launch $capture 0]
}

set groups {}
foreach launch $clocks {
  foreach capture $clocks {
    if {$launch eq $capture} continue
    foreach min_max {max min} { lappend groups [group $launch $capture $min_max] }
  }
}

# the enables that the multicycle comments name
set enables {}
foreach name [env_list STA_ENABLES] {
  set found [expr {[llength [get_nets -quiet -hierarchical $name]] + [llength [get_pins -quiet -hierarchical $name]] \
    + [llength [get_cells -quiet -hierarchical $name]]}]
  lappend enables [json_object name [json_string $name] found $found]
}

write_result [list \
  corner [json_string $::env(STA_CORNER)] \
  {*}[tree_fields $tree] \
  annotation_faults [json_strings $faults] \
  groups [json_array $groups] \
  enables [json_array $enables]]
