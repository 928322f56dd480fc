sta::set_thread_count $::env(HANDOFF_THREADS)

proc env_value {name} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return ""
}

proc file_lines {path} {
  set file [open [require_file $path "file"]]
  set lines [split [read -nonewline $file] \n]
  close $file
  return $lines
}

proc require_file {path what} {
  if {$path eq "" || ![file isfile $path] || [file size $path] == 0} {
    error "cannot read $what: '$path'"
  }
  return $path
}

# HANDOFF_LIBERTY and HANDOFF_SPEF hold pairs of corner and file, of which the session takes
# those of HANDOFF_CORNERS
proc corner_files {name} {
  set pairs $::env($name)
  if {[llength $pairs] % 2} { error "$name is not a list of corner and file pairs" }
  set taken {}
  foreach {corner file} $pairs {
    if {$corner in $::env(HANDOFF_CORNERS)} { lappend taken $corner $file }
  }
  foreach corner $::env(HANDOFF_CORNERS) {
    if {![dict exists $taken $corner]} { error "$name holds no file for $corner" }
  }
  return $taken
}

proc read_level_files {} {
  define_corners {*}$::env(HANDOFF_CORNERS)
  foreach {corner file} [corner_files HANDOFF_LIBERTY] {
    read_liberty -corner $corner [require_file $file "Liberty of $corner"]
  }
  read_verilog [require_file $::env(HANDOFF_NETLIST) "netlist"]
  link_design $::env(HANDOFF_DESIGN)

  set spef [corner_files HANDOFF_SPEF]
  if {[llength $spef] != 2 * [llength $::env(HANDOFF_CORNERS)]} { error "HANDOFF_SPEF holds more than one file for a corner" }
  foreach {corner file} $spef {
    read_spef -corner $corner [require_file $file "parasitics of $corner"]
  }
}

proc message_lines {text} {
  lmap line [split $text \n] { if {![regexp {^\s*(Warning|Error)} $line]} continue; string trim $line }
}

# the views, netlist and parasitics, with the warnings and errors that reading them gave
proc read_level {} {
  set status [with_output_to_variable text {catch read_level_files ::load_error}]
  puts -nonewline $text
  if {$status} { error $::load_error }
  message_lines $text
}

# the source's complete Tcl commands, each with the comment and blank lines above it
proc sdc_commands {path} {
  set lines [file_lines $path]
  set commands {}
  set above {}
  set pending ""
  foreach line $lines {
    if {$pending eq "" && [regexp {^\s*(#.*)?$} $line]} {
      lappend above $line
      continue
    }
    append pending [expr {$pending eq "" ? "" : "\n"}] $line
    if {![info complete "$pending\n"]} continue
    lappend commands [list $above $pending]
    set above {}
    set pending ""
  }
  if {$pending ne ""} { error "$path ends inside a command: [lindex [split $pending \n] 0]" }
  if {[llength $above]} { lappend commands [list $above ""] }
  return $commands
}
