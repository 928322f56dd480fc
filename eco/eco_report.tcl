source $::env(FLOW_DIR)/common.tcl
read_libraries
set eco_odb $::results/eco.odb
if {$::env(ECO_REPORT_MODE) eq "func"} {
  read_def $::results/eco.def
} else {
  read_db $eco_odb
}
set ::clock_tree_built 1
read_timing
set_thread_count $::env(THREADS)
set_extraction_rules_file $::env(RCX_RULES)
file mkdir $::results/reports

# the spliced layout as the router sees it: connections, spacing and antennas
if {$::env(ECO_REPORT_MODE) eq "func"} {
  detailed_route -check_only -output_drc $::results/reports/eco_drc.rpt -verbose 1
  check_antennas -report_file $::results/reports/eco_antennas.rpt
  check_placement -verbose
  write_db $eco_odb
  write_verilog $::results/eco.v
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::results/final.spef
  write_corner_spefs
}
read_corner_spefs

# the new paths in this mode: into the changed register and out of the patch's gates
set block [block]
set patch_pins {}
foreach line [split [read [open $::env(ECO_USED_SPARES)]] \n] {
  if {$line eq "" || [string match #* $line]} { continue }
  set inst [lindex [split $line \t] 0]
  foreach pin [get_pins -of_objects [get_cells $inst] -filter "direction == output"] { lappend patch_pins $pin }
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -through $patch_pins -format full_clock_expanded -fields {slew cap} -digits 3
report_checks -path_delay min -through $patch_pins -format full_clock_expanded -fields {slew cap} -digits 3
foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -corner $corner -path_delay max -through $patch_pins -format end
  report_checks -corner $corner -path_delay min -through $patch_pins -format end
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
