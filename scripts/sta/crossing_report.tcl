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

# reset inputs, their synchronizers and the registers that they clear
set async_pins {}
foreach pin [all_registers -async_pins] { dict set async_pins [get_full_name $pin] $pin }
set data_pins {}
foreach pin [all_registers -data_pins] { dict set data_pins [get_full_name $pin] 1 }
set macro_cells {}
set macro_inputs {}
foreach master [env_list STA_MACROS] {
  if {![llength [get_lib_cells -quiet */$master]]} continue
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
    dict set macro_cells [get_full_name $cell] $master
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {![sta::is_clock $pin]} { lappend macro_inputs $pin }
    }
  }
}

# A scan input carries no data in functional mode, so a synchronizer's neighbour on the chain is no
# load of it. Some timers give the scan type on the cell's own pins, others only on its test cell.
proc is_scan_pin {pin} {
  set port [$pin liberty_port]
  if {$port eq "NULL"} { return 0 }
  set type [sta::LibertyPort_scan_signal_type $port]
  if {$type eq "none"} {
    set test [sta::LibertyCell_test_cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
    if {$test ne "NULL"} {
      set test_port [$test find_liberty_port [get_name $port]]
      if {$test_port ne "NULL"} { set type [sta::LibertyPort_scan_signal_type $test_port] }
    }
  }
  regexp {in|enable} $type
}

# cells by name, since a name with a bus index is no safe pattern
set cells {}

proc clock_pins {names} {
  set found {}
  foreach name $names {
    foreach pin [get_pins -of_objects [dict get $::cells $name]] {
      if {[sta::is_clock $pin]} { lappend found $pin }
    }
  }
  return $found
}

proc register_clocks {name} {
  if {![info exists ::register_clocks($name)]} {
    set found {}
    foreach pin [clock_pins [list $name]] {
      foreach clock [get_property $pin clocks] { lappend found [get_name $clock] }
    }
    set ::register_clocks($name) [lsort -unique $found]
  }
  return $::register_clocks($name)
}

# Every endpoint that the sources reach, as {pin kind cell clocks slack} for the worst path to it.
# The slack is empty where nothing constrains the endpoint.
proc reach {from min_max {to {}}} {
  set options [list -from $from -path_delay $min_max -unconstrained \
    -group_path_count $::env(STA_MAX_PATHS) -endpoint_path_count 1]
  if {[llength $to]} { lappend options -to $to }
  set ends [find_timing_paths {*}$options]
  if {[llength $ends] >= $::env(STA_MAX_PATHS)} { error "resets: $::env(STA_MAX_PATHS) paths or more" }
  set found {}
  foreach end $ends {
    set pin [$end pin]
    set name [get_full_name $pin]
    set slack [expr {[$end is_unconstrained] ? "" : [$end slack] * 1e9}]
    set clock [clock_name [get_property $end endpoint_clock]]
    if {[is_port $pin]} {
      lappend found [list $name port "" {} $slack]
      continue
    }
    set object [get_cells -of_objects $pin]
    set cell [get_full_name $object]
    dict set ::cells $cell $object
    if {[dict exists $::macro_cells $cell]} {
      set kind macro
    } elseif {[dict exists $::async_pins $name]} {
      set kind clear
    } elseif {[is_scan_pin $pin]} {
      set kind scan
    } elseif {[dict exists $::data_pins $name]} {
      set kind data
    } else {
      set kind other
    }
    set clocks [expr {$clock ne "" ? [list $clock] : [register_clocks $cell]}]
    lappend found [list $name $kind $cell $clocks $slack]
  }
  return $found
}

proc of_kind {loads kind} {
  lmap load $loads { if {[lindex $load 1] ne $kind} continue; set load }
}

proc registers_of {loads kind} {
  lsort -unique [lmap load [of_kind $loads $kind] { lindex $load 2 }]
}

proc pins_of {loads kind} {
  json_strings [lmap load [of_kind $loads $kind] { lindex $load 0 }]
}

# The first register of a synchronizer drives only the second, on the same single clock.
proc synchronizer {first} {
  set clocks [lsort -unique [concat {*}[lmap cell $first { register_clocks $cell }]]]
  set second {}
  set stray {}
  if {[llength $first]} {
    foreach load [reach [clock_pins $first] max] {
      lassign $load pin kind cell load_clocks
      if {$kind eq "scan"} continue
      if {$kind eq "data" && [llength $clocks] == 1 && $load_clocks eq $clocks} {
        lappend second $cell
      } else {
        lappend stray $pin
      }
    }
  }
  list $clocks [lsort -unique $second] $stray
}

proc synchronizer_fields {first} {
  lassign [synchronizer $first] clocks second stray
  list first [json_strings $first] second [json_strings $second] clocks [json_strings $clocks] \
    stray [json_strings $stray]
}

# worst recovery and removal over the clear pins of each clock
proc clear_summary {late early} {
  set removal {}
  foreach load [of_kind $early clear] { dict set removal [lindex $load 0] [lindex $load 4] }
  set groups {}
  foreach load [of_kind $late clear] {
    lassign $load pin kind cell clocks slack
    set clock [expr {[llength $clocks] ? [join $clocks " "] : "none"}]
    dict lappend groups $clock [list $pin $slack [expr {[dict exists $removal $pin] ? [dict get $removal $pin] : ""}]]
  }
  set rows {}
  dict for {clock items} $groups {
    set fields [list clock [json_string $clock] pins [llength $items]]
    foreach {check index} {recovery 1 removal 2} {
      set timed [lmap item $items { if {[lindex $item $index] eq ""} continue; set item }]
      lappend fields ${check}_unconstrained [expr {[llength $items] - [llength $timed]}]
      if {[llength $timed]} {
        set worst [lindex [lsort -real -index $index $timed] 0]
        lappend fields $check [json_number [lindex $worst $index]] ${check}_pin [json_string [lindex $worst 0]]
      }
    }
    lappend rows [json_object {*}$fields]
  }
  json_array $rows
}

set reset_inputs {}
set pending {}
foreach port [env_list STA_RESETS] {
  if {![llength [get_ports -quiet $port]]} {
    lappend reset_inputs [json_object port [json_string $port] found false]
    continue
  }
  set loads [reach [get_ports $port] max]
  set first [registers_of $loads data]
  lassign [synchronizer $first] - second
  foreach cell $second { lappend pending [list $cell $port ""] }
  lappend reset_inputs [json_object port [json_string $port] found true \
    clears [pins_of $loads clear] ports [pins_of $loads port] macro_pins [pins_of $loads macro] \
    others [pins_of $loads other] {*}[synchronizer_fields $first]]
}

# From each synchronizer output on through the registers of its clock that take it, every register
# whose output reaches a clear pin drives the reset.
set reset_drivers {}
set cleared {}
set seen {}
while {[llength $pending]} {
  set pending [lassign $pending item]
  lassign $item cell origin feeder
  if {[dict exists $seen $cell]} continue
  dict set seen $cell 1
  set launch [clock_pins [list $cell]]
  set late [reach $launch max]
  set clears [of_kind $late clear]
  if {$feeder ne "" && ![llength $clears]} continue
  set clocks [register_clocks $cell]
  set crossings {}
  foreach load_cell [registers_of $late data] {
    if {[register_clocks $load_cell] eq $clocks} {
      lappend pending [list $load_cell $origin $cell]
    } else {
      lappend crossings [json_object {*}[synchronizer_fields [list $load_cell]]]
    }
  }
  if {![llength $clears]} continue
  foreach load $clears { dict set cleared [lindex $load 0] 1 }
  set early [reach $launch min]
  lappend reset_drivers [list $cell $launch [list register [json_string $cell] \
    clocks [json_strings $clocks] origin [json_string $origin] feeder [json_string $feeder] \
    clears [llength $clears] by_clock [clear_summary $late $early] crossings [json_array $crossings] \
    ports [pins_of $late port]]]
}

# clear pins that no reset driver reaches, unless tied
set loose {}
dict for {name pin} $async_pins {
  if {[dict exists $cleared $name]} continue
  if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
  lappend loose $name
}

# The timer follows no clear-to-output arc until told, so the paths that a reset takes through the
# registers it clears are timed last, after every other figure of this session.
if {[llength [info commands sta::set_preset_clr_arcs_enabled]]} {
  sta::set_preset_clr_arcs_enabled 1
} else {
  set ::sta_preset_clear_arcs_enabled 1
}
set drivers {}
foreach item $reset_drivers {
  lassign $item cell launch fields
  set pins {}
  if {[llength $macro_inputs]} {
    set hold {}
    foreach load [reach $launch min $macro_inputs] { dict set hold [lindex $load 0] [lindex $load 4] }
    foreach load [reach $launch max $macro_inputs] {
      lassign $load pin kind load_cell clocks slack
      lappend pins [json_array [list [json_string $pin] [json_string [dict get $macro_cells $load_cell]] \
        [json_strings $clocks] [json_number $slack] \
        [json_number [expr {[dict exists $hold $pin] ? [dict get $hold $pin] : ""}]]]]
    }
  }
  lappend drivers [json_object {*}$fields macro_paths [json_array $pins]]
}

write_result [list \
  corner [json_string $::env(STA_CORNER)] \
  {*}[tree_fields $tree] \
  annotation_faults [json_strings $faults] \
  groups [json_array $groups] \
  enables [json_array $enables] \
  reset_inputs [json_array $reset_inputs] \
  reset_drivers [json_array $drivers] \
  loose_clears [json_strings $loose]]
