source [file join [file dirname [info script]] common.tcl]

read_flat_design
set tree [clock_tree_state]
read_mode_constraints $::env(STA_SDC) $tree
set faults [annotation_faults $tree]

proc worst_paths {min_max count} {
  set rows {}
  set ends [find_timing_paths -path_delay $min_max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  foreach end [lrange $ends 0 [expr {$count - 1}]] {
    lappend rows [json_object \
      slack [ns [$end slack]] \
      startpoint [json_string [get_full_name [get_property $end startpoint]]] \
      endpoint [json_string [get_full_name [get_property $end endpoint]]] \
      launch [json_string [clock_name [get_property $end startpoint_clock]]] \
      capture [json_string [clock_name [get_property $end endpoint_clock]]]]
  }
  json_array $rows
}

proc check_summary {min_max} {
  json_object \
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
  mode [json_string $::env(STA_MODE)] \
  corner [json_string $::env(STA_CORNER)] \
  {*}[tree_fields $tree] \
  annotation_faults [json_strings $faults] \
  setup $setup \
  hold $hold]
