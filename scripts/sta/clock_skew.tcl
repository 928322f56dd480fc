source [file join [file dirname [info script]] common.tcl]

read_flat_design
set tree [clock_tree_state]
set fields [list corner [json_string $::env(STA_CORNER)] {*}[tree_fields $tree]]

# an ideal clock has no skew to measure
if {![dict get $tree built]} {
  write_result $fields
  exit
}

read_mode_constraints $::env(STA_SDC) $tree
set faults [annotation_faults $tree]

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

# Sinks take the rising transition, which an inverted clock also gives. Clock gates are no sinks.
set sinks {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[is_clock_source $cell]} continue
  set name [get_full_name $pin]
  set clocked 0
  foreach item [pin_arrivals $pin] {
    lassign $item clock edge early late
    if {$clock eq "" || $early eq ""} continue
    set start [clock_edge $clock $edge]
    lappend sinks [json_object \
      pin [json_string $name] \
      cell [json_string [get_full_name $cell]] \
      region [json_string [region $name]] \
      clock [json_string $clock] \
      edge [json_string $edge] \
      early [json_number [expr {$early - $start}]] \
      late [json_number [expr {$late - $start}]]]
    set clocked 1
  }
  if {!$clocked} { lappend unclocked $name }
}

write_result [concat $fields [list \
  annotation_faults [json_strings $faults] \
  unclocked [json_strings $unclocked] \
  sinks [json_array $sinks]]]
