set results $::env(RESULTS_DIR)
file mkdir $results

# Layout stages time the slow and the fast corner together, so that hold is repaired where it binds.
# A timing view takes one corner a session.
proc read_libraries {{corners {slow fast}}} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach ram [list $::env(PART_RAM) $::env(TOP_RAM)] {
    read_lef $::env(SRAM_DIR)/lef/$ram.lef
  }
  if {$::env(LEVEL) eq "top"} {
    read_lef $::env(PART_VIEWS)/$::env(PART_MASTER).lef
  }

  set several [expr {[llength $corners] > 1}]
  if {$several} { define_corners {*}$corners }
  foreach corner $corners {
    set option [expr {$several ? [list -corner $corner] : {}}]
    set name $::env([string toupper $corner]_CORNER)
    set ram_name $name
    if {$corner eq "fast"} { set ram_name $::env(SRAM_FAST_CORNER) }
    read_liberty {*}$option $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$name.lib
    foreach ram [list $::env(PART_RAM) $::env(TOP_RAM)] {
      read_liberty {*}$option $::env(SRAM_DIR)/lib/${ram}_$ram_name.lib
    }
    if {$::env(LEVEL) eq "top"} {
      read_liberty {*}$option $::env(PART_VIEWS)/$::env(PART_MASTER)_$corner.lib
    }
  }
}

proc load_stage {stage} {
  read_libraries
  read_db $::results/$stage.odb
}

proc save_stage {stage} {
  write_db $::results/$stage.odb
  write_def $::results/$stage.def
}

# timing setup for the stages after the floorplan
proc read_timing {} {
  if {[info exists ::env(SDC_FILE)] && [file exists $::env(SDC_FILE)]} {
    read_sdc $::env(SDC_FILE)
  } else {
    puts "no constraints at $::env(SDC_FILE): the stage runs untimed"
  }
  set_timing_derate -early [expr {1 - $::env(OCV_DERATE)}]
  set_timing_derate -late [expr {1 + $::env(OCV_DERATE)}]
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  # A tighter slew limit than the kit's lets repairs on estimated wires keep the long nets of the
  # top clear of the limit that sign-off reads at maximum RC.
  if {[info exists ::env(MAX_TRANSITION)] && $::env(MAX_TRANSITION) ne ""} {
    set_max_transition $::env(MAX_TRANSITION) [current_design]
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} { set_propagated_clock [all_clocks] }
}

# Sign-off times the slow corner with 12% more wire capacitance than the extraction and the fast
# corner with 12% less, by the SPEF's capacitance unit, so the flow writes the same copies.
proc write_corner_spefs {} {
  foreach entry $::env(CORNER_C_UNITS) {
    lassign [split $entry :] corner unit
    set in [open $::results/final.spef r]
    set out [open $::results/final_$corner.spef w]
    while {[gets $in line] >= 0} {
      if {[string match {\*C_UNIT *} $line]} {
        puts $out "*C_UNIT $unit PF"
        break
      }
      puts $out $line
    }
    fcopy $in $out
    close $in
    close $out
  }
}

proc read_corner_spefs {} {
  foreach entry $::env(CORNER_C_UNITS) {
    set corner [lindex [split $entry :] 0]
    read_spef -corner $corner $::results/final_$corner.spef
  }
}

proc block {} { ord::get_db_block }

proc microns {dbu} { expr {double($dbu) / [[block] getDbUnitsPerMicron]} }
proc dbu {um} { expr {round($um * [[block] getDbUnitsPerMicron])} }

# round a length up or down to a whole number of steps
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }

proc insts_of_master {name} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $name} { lappend found $inst }
  }
  return [lsort -dictionary -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
  string compare -nocase [natural_key [$a getName]] [natural_key [$b getName]]
}

# pad numbers so that element 10 sorts after element 9
proc natural_key {name} {
  set key ""
  foreach token [regexp -all -inline {\d+|\D+} $name] {
    if {[string is digit $token]} { append key [format %08d [scan $token %d]] } else { append key $token }
  }
  return $key
}

proc bus_bits {pattern} {
  set bits {}
  foreach term [[block] getBTerms] {
    if {[string match $pattern [$term getName]]} { lappend bits $term }
  }
  lsort -command compare_bterm_bits $bits
}

proc compare_bterm_bits {a b} {
  string compare [natural_key [$a getName]] [natural_key [$b getName]]
}

proc report_utilization {label} {
  set cells 0.0
  set macros 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} { set macros [expr {$macros + $area}] } else { set cells [expr {$cells + $area}] }
  }
  set core [[block] getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  puts [format "%s: cells %.0f um2, macros %.0f um2, core %.0f um2, utilization %.2f%%" \
    $label $cells $macros $core_area [expr {100.0 * ($cells + $macros) / $core_area}]]
}
