source [file join [file dirname [info script]] common.tcl]

read_flat_design
set tree [clock_tree_state]
read_mode_constraints $::env(STA_SDC) $tree
set faults [annotation_faults $tree]

proc clock_name {clock} {
  if {$clock eq "NULL" || $clock eq ""} { return "" }
  get_name $clock
}

proc worst_paths {min_max count} {
  set rows {}
  set ends [find_timing_paths -path_delay $min_max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  foreach end [lrange $ends 0 [expr {$count - 1}]] {
    lappend rows [json::write object \
      slack [ns [$end slack]] \
      startpoint [json::write string [get_full_name [get_property $end startpoint]]] \
      endpoint [json::write string [get_full_name [get_property $end endpoint]]] \
      launch [json::write string [clock_name [get_property $end startpoint_clock]]] \
      capture [json::write string [clock_name [get_property $end endpoint_clock]]]]
  }
  json::write array {*}$rows
}

proc check_summary {min_max} {
  json::write object \
    wns [ns [sta::worst_slack_cmd $min_max]] \
    tns [ns [sta::total_negative_slack_cmd $min_max]] \
    violations [sta::endpoint_violation_count $min_max] \
    paths [worst_paths $min_max $::env(STA_PATHS)]
}

set setup [check_summary max]
set hold [check_summary min]

report_checks -path_delay max -group_path_count $::env(STA_PATHS) -format full_clock_expanded > $::env(STA_REPORT)
report_checks -path_delay min -group_path_count $::env(STA_PATHS) -format full_clock_expanded >> $::env(STA_REPORT)

write_result [list \
  mode [json::write string $::env(STA_MODE)] \
  corner [json::write string $::env(STA_CORNER)] \
  tree_built [expr {[dict get $tree built] ? "true" : "false"}] \
  tree_net [json::write string [dict get $tree net]] \
  tree_fanout [dict get $tree fanout] \
  partitions [json_string_list $::partitions] \
  annotation_faults [json_string_list $faults] \
  setup $setup \
  hold $hold]
