source [file join [file dirname [info script]] common.tcl]

# The partition alone, or both levels flat, at one corner with one mode's constraints. Every
# endpoint whose worst path has less than STA_SLACK_MAX ns of slack is listed with that path's
# ends and clocks, for the classes that path_classes.py draws from them.
if {[info exists ::env(STA_ALONE)] && $::env(STA_ALONE) eq "1"} {
  foreach lib [env_list STA_LIBERTY] { read_liberty [require_file $lib "Liberty"] }
  read_verilog [require_file $::env(STA_PART_NETLIST) "partition netlist"]
  link_design $::env(STA_PART_MASTER)
  read_spef [require_file $::env(STA_PART_SPEF) "partition parasitics"]
  set ::partitions {}
} else {
  read_flat_design
}
set tree [clock_tree_state]
read_mode_constraints $::env(STA_SDC) $tree
set faults [annotation_faults $tree]

proc pin_kind {pin} {
  if {[llength [get_ports -quiet [get_full_name $pin]]] && ![llength [get_pins -quiet [get_full_name $pin]]]} {
    return port
  }
  set cell [get_cells -quiet -of_objects $pin]
  if {[llength $cell] && [string match RM_IHPSG13_* [get_property $cell ref_name]]} { return ram }
  return cell
}

set out [open $::env(STA_ENDPOINTS) w]
puts $out "check\tslack\tstartpoint\tstart_kind\tendpoint\tend_kind\tlaunch\tcapture"
foreach {check min_max} {setup max hold min} {
  set ends [find_timing_paths -path_delay $min_max -group_path_count 1000000 -endpoint_path_count 1 \
              -slack_max $::env(STA_SLACK_MAX) -sort_by_slack]
  foreach end $ends {
    set start [get_property $end startpoint]
    set stop [get_property $end endpoint]
    puts $out [join [list $check [ns [$end slack]] [get_full_name $start] [pin_kind $start] \
                       [get_full_name $stop] [pin_kind $stop] \
                       [clock_name [get_property $end startpoint_clock]] \
                       [clock_name [get_property $end endpoint_clock]]] "\t"]
  }
}
close $out

report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} > $::env(STA_REPORT)
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} >> $::env(STA_REPORT)

write_result [list \
  mode [json_string $::env(STA_MODE)] \
  corner [json_string $::env(STA_CORNER)] \
  {*}[tree_fields $tree] \
  annotation_faults [json_strings $faults] \
  setup_wns [ns [sta::worst_slack_cmd max]] \
  setup_tns [ns [sta::total_negative_slack_cmd max]] \
  setup_violations [sta::endpoint_violation_count max] \
  hold_wns [ns [sta::worst_slack_cmd min]] \
  hold_tns [ns [sta::total_negative_slack_cmd min]] \
  hold_violations [sta::endpoint_violation_count min]]
