source [file join [file dirname [info script]] session.tcl]

set source_path $::env(HANDOFF_SDC)
set arrival_file [file normalize $::env(HANDOFF_ARRIVAL_TCL)]

set messages [read_level]
if {[llength $messages]} { error "the level reads with [llength $messages] warnings or errors, the first: [lindex $messages 0]" }
set ::clock_tree_built 1

# what the arrival procedures returned, by the variable that holds it
set word_values {}
set number_values {}

proc quoted_object {object} {
  switch [sta::object_type $object] {
    Pin {
      set command [expr {[$object is_top_level_port] ? "get_ports" : "get_pins"}]
      set name [get_full_name $object]
    }
    Port {
      set command get_ports
      set name [get_full_name $object]
    }
    Clock {
      set command get_clocks
      set name [get_name $object]
    }
    default { error "cannot write a [sta::object_type $object] object" }
  }
  if {[regexp {[{}\\\s]} $name]} { error "cannot quote the name '$name'" }
  set found [$command -quiet $name]
  if {[llength $found] != 1 || [get_full_name [lindex $found 0]] ne $name} { error "'$name' does not find exactly one object" }
  return "\[$command {$name}\]"
}

proc quoted_words {words} {
  set text {}
  foreach word $words {
    if {[sta::is_object $word]} {
      lappend text [quoted_object $word]
    } elseif {[regexp {^[-\w.:]+$} $word]} {
      lappend text $word
    } else {
      error "cannot write the word '$word'"
    }
  }
  join $text " "
}

proc quoted_number {value} {
  if {![string is double -strict $value]} { error "'$value' is not a number" }
  format %.6f $value
}

proc propagated_clocks {} {
  lsort [lmap clock [all_clocks] { if {![$clock is_propagated]} continue; get_name $clock }]
}

# Replace every match of pattern in text by what convert returns for the whole match and its
# first two submatches.
proc replace_matches {text pattern convert} {
  set out ""
  set start 0
  while {[regexp -start $start -indices -- $pattern $text whole first second]} {
    lassign $whole from to
    append out [string range $text $start [expr {$from - 1}]]
    set pieces [lmap range [list $whole $first $second] { string range $text {*}$range }]
    append out [{*}$convert {*}$pieces]
    set start [expr {$to + 1}]
  }
  append out [string range $text $start end]
}

proc expanded_variable {whole braced plain} {
  set name [expr {$braced ne "" ? $braced : $plain}]
  if {![dict exists $::word_values $name]} { return $whole }
  quoted_words [dict get $::word_values $name]
}

proc number_variable {whole braced plain} {
  set name [expr {$braced ne "" ? $braced : $plain}]
  if {![dict exists $::number_values $name]} { return $whole }
  quoted_number [dict get $::number_values $name]
}

# A call inside a loop or proc would see other variables here than where it stands.
proc literal_call {call} {
  if {[string first "\$" $call] >= 0} { error "cannot resolve a call with variable arguments: $call" }
  uplevel #0 $call
}
proc expanded_call {whole call unused} { quoted_words [literal_call $call] }
proc number_call {whole call unused} { quoted_number [literal_call $call] }

# The command with every result of the arrival procedures written out. Any other use of them
# stops the run, because the written file would still need the sign-off command's Tcl.
proc resolved_text {command} {
  set variable {\$(?:\{(\w+)\}|(\w+))}
  set text [replace_matches $command [string cat {\{\*\}} $variable] expanded_variable]
  set text [replace_matches $text {\{\*\}\[\s*(at_mean_arrival\s[^][]*)\]} expanded_call]
  set text [replace_matches $text {\[\s*(mean_clock_arrival\s[^][]*)\]} number_call]
  set text [replace_matches $text $variable number_variable]

  if {[regexp {\m(at_mean_arrival|mean_clock_arrival)\M|::clock_arrival} $text]} {
    error "cannot resolve the arrival procedure in: $command"
  }
  dict for {name words} $::word_values {
    if {[regexp [string cat {\$\{?} $name {\M}] $text]} { error "cannot resolve \$$name, used without {*}, in: $command" }
  }
  return $text
}

proc calls_arrival {command} { regexp {\m(at_mean_arrival|mean_clock_arrival)\M} $command }

# the source, command by command
set lines {}
foreach entry [sdc_commands $source_path] {
  lassign $entry above command
  lappend lines {*}$above
  if {$command eq ""} continue
  set before [propagated_clocks]

  if {[string is list $command] && [lindex $command 0] in {source read_sdc include}} {
    set sourced [file normalize [uplevel #0 [list subst [lindex $command end]]]]
    if {[lindex $command 0] ne "source" || $sourced ne $arrival_file} { error "cannot follow: $command" }
    uplevel #0 $command
    continue
  }

  if {[regexp {^\s*set\s+(\w+)\s+\[\s*((at_mean_arrival|mean_clock_arrival)\s[^][]*)\]\s*$} $command -> name call procedure]} {
    set value [uplevel #0 $command]
    if {$procedure eq "at_mean_arrival"} {
      dict set word_values $name $value
      puts "resolved $name: [quoted_words $value]"
    } else {
      dict set number_values $name $value
      puts "resolved $name: [quoted_number $value] ns"
    }
    set text ""
  } else {
    foreach name [concat [dict keys $word_values] [dict keys $number_values]] {
      if {[regexp "^\\s*set\\s+$name\\s" $command]} { error "$name holds an arrival and is set again in: $command" }
    }
    set text [resolved_text $command]
    uplevel #0 $command
  }

  # at_mean_arrival propagates every clock once the tree is built
  set added [lmap clock [propagated_clocks] { if {$clock in $before} continue; set clock }]
  if {[llength $added] && [calls_arrival $command]} {
    lappend lines "# the arrivals below count from the propagated clock tree"
    lappend lines "set_propagated_clock \[get_clocks {$added}\]"
  }
  if {$text ne ""} { lappend lines $text }
}

# how far each reference pin stands from its clock's mean arrival, at each corner
proc reference_offsets {words} {
  set clock [lindex $words [expr {[lsearch -exact $words -clock] + 1}]]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} { return "" }
  set pin [lindex $words $at+1]
  set rise [sta::time_sta_ui [lindex [[sta::find_clock $clock] waveform] 0]]
  set offsets {}
  foreach corner $::env(HANDOFF_CORNERS) {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} { error "no rising arrival of $clock at [get_full_name $pin]: $text" }
    set latency [expr {($early + $late) / 2 - $rise}]
    set mean [mean_clock_arrival $clock $corner]
    lappend offsets "$corner [format %+.1f [expr {($latency - $mean) * 1000}]] ps"
  }
  return "[get_full_name $pin] against the mean of $clock: [join $offsets {, }]"
}
dict for {name words} $word_values { puts "offset $name: [reference_offsets $words]" }

# written file, after the timer's own record of what it read
write_sdc -no_timestamp $::env(HANDOFF_REFERENCE)

if {[catch {exec git log -1 --format=%h} commit]} { set commit "an unknown commit" }
if {![catch {exec git status --porcelain -- $source_path} changes] && $changes ne ""} { append commit " with local changes" }
set header [list \
  "# Generated by scripts/handoff/resolve_sdc.tcl from $source_path of $commit. Do not edit." \
  "# The sign-off command's arrival procedures are resolved on the routed netlist with the extracted" \
  "# parasitics of [join $::env(HANDOFF_CORNERS) {, }], all in one session." \
  ""]

set out [open $::env(HANDOFF_OUT).part w]
puts $out [join [concat $header $lines] \n]
close $out
file rename -force $::env(HANDOFF_OUT).part $::env(HANDOFF_OUT)
puts "wrote $::env(HANDOFF_OUT)"
