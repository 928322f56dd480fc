source [file join [file dirname [info script]] common.tcl]

read_flat_design
set tree [clock_tree_state]
read_mode_constraints $::env(STA_SDC) $tree
set faults [annotation_faults $tree]

# the latency of a clock's rising edge at a pin, midway between early and late
proc clock_latency {pin clock} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp -line "^\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] || $early eq "---"} {
    return ""
  }
  set edge [expr {[lindex [[lindex [get_clocks $clock] 0] waveform] 0] * 1e9}]
  expr {($early + $late) / 2 - $edge}
}

# the clock pin of a register or macro that the clock reaches, none for a port
proc clocked_pin {pin clock} {
  set name [get_full_name $pin]
  if {![string match */* $name] && [llength [get_ports -quiet $name]]} { return "" }
  if {[sta::is_clock $pin]} { return $pin }
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[sta::is_clock $other] && [clock_latency $other $clock] ne ""} { return $other }
  }
  return ""
}

proc group {launch capture min_max} {
  set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $min_max \
    -group_path_count $::env(STA_MAX_PATHS) -endpoint_path_count 1 -sort_by_slack]
  set fields [list launch [json::write string $launch] capture [json::write string $capture] \
    check [json::write string [expr {$min_max eq "max" ? "setup" : "hold"}]] endpoints [llength $ends]]
  if {![llength $ends]} { return [json::write object {*}$fields] }

  # read the worst path before any other report, which frees the path ends
  set worst [lindex $ends 0]
  set slack [$worst slack]
  set start [get_property $worst startpoint]
  set end [get_property $worst endpoint]
  set skew null
  set launch_pin [clocked_pin $start $launch]
  set capture_pin [clocked_pin $end $capture]
  if {$launch_pin ne "" && $capture_pin ne ""} {
    set skew [format %.4f [expr {[clock_latency $capture_pin $capture] - [clock_latency $launch_pin $launch]}]]
  }
  lappend fields \
    slack [ns $slack] \
    skew $skew \
    startpoint [json::write string [get_full_name $start]] \
    endpoint [json::write string [get_full_name $end]]
  json::write object {*}$fields
}

set clocks [env_list STA_CLOCKS]
foreach clock $clocks {
  if {![llength [get_clocks -quiet $clock]]} { error "the constraints define no clock $clock" }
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
  lappend enables [json::write object name [json::write string $name] found $found]
}

write_result [list \
  corner [json::write string $::env(STA_CORNER)] \
  tree_built [expr {[dict get $tree built] ? "true" : "false"}] \
  tree_net [json::write string [dict get $tree net]] \
  tree_fanout [dict get $tree fanout] \
  annotation_faults [json_string_list $faults] \
  groups [json::write array {*}$groups] \
  enables [json::write array {*}$enables]]
