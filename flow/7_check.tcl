source $::env(FLOW_DIR)/common.tcl
load_stage final
set ::clock_tree_built 1
if {[info exists ::env(CHECK_SDC)]} { set ::env(SDC_FILE) $::env(CHECK_SDC) }
with_output_to_variable sdc_text { read_timing }
puts $sdc_text
set_extraction_rules_file $::env(RCX_RULES)
read_spef $::results/final.spef
set checks [dict create]

# constraints: every endpoint timed, and each mode's constraints read without a name that matches nothing
dict set checks unmatched_names [regexp -all -nocase -line {^.*warning.*(not found|match)} $sdc_text]
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops }
puts "check_setup:\n$text"
# A forwarded clock's own output port is its source, so the timer leaves it out, and the flat skew
# script bounds it instead.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
# The first stage of a reset synchronizer takes an input that only a maximum delay bounds, which
# the timer times as a path delay but lists as unconstrained.
proc bounded_by_max_delay {name} {
  foreach end [find_timing_paths -to [get_pins -quiet $name] -path_delay max] {
    if {[$end is_path_delay] && ![$end is_unconstrained]} { return 1 }
  }
  return 0
}
set warnings 0
set listed 0
foreach line [split $text "\n"] {
  if {[regexp -nocase {^warning: there are \d+ unconstrained endpoints} $line]} { set listed 1; continue }
  if {[regexp -nocase {^warning} $line]} { set listed 0; incr warnings; continue }
  if {$listed && [regexp {^\s+(\S+)$} $line -> name] && [lsearch -exact $clock_ports $name] < 0} {
    if {[bounded_by_max_delay $name]} {
      puts "endpoint bounded by a maximum delay $name"
      continue
    }
    puts "unconstrained endpoint $name"
    incr warnings
  }
}
dict set checks setup_warnings $warnings

# placement, macros included
dict set checks placement_ok [expr {![catch {check_placement -verbose}]}]

# supplies: every instance's supply pins on a supply net, and both grids in one piece
set unconnected 0
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} { incr unconnected }
  }
}
dict set checks unconnected_supply $unconnected
foreach net {VDD VSS} {
  dict set checks grid_$net [expr {![catch {check_power_grid -net $net}]}]
}

# routing: every signal net with two pins or more has wires, and the wires are clean
set unrouted 0
foreach net [[block] getNets] {
  if {[$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
dict set checks unrouted $unrouted
dict set checks wiring_faults [check_wiring]
file mkdir $::results/reports
set drc_report $::results/reports/check_drc_$::env(LEVEL).rpt
file delete $drc_report
drt::check_drc -output_file $drc_report
set markers 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set markers [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
dict set checks router_drc $markers

# slack on extracted wires, both corners
with_output_to_variable setup_text { report_worst_slack -max }
regexp {worst slack max (\S+)} $setup_text -> setup
with_output_to_variable hold_text { report_worst_slack -min }
regexp {worst slack min (\S+)} $hold_text -> hold
dict set checks setup_slack $setup
dict set checks hold_slack $hold

set out [open $::env(CHECK_REPORT) w]
dict for {key value} $checks { puts $out "$key $value" }
close $out
dict for {key value} $checks { puts "check $key $value" }
