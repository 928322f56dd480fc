source [file join [file dirname [info script]] session.tcl]

set failures 0
proc result {passed name text} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $text"
  if {!$passed} { incr ::failures }
}

set messages [read_level]
foreach line [lrange $messages 0 19] { puts "  $line" }
result [expr {![llength $messages]}] load "[llength $messages] warnings or errors while reading the views, netlist and parasitics"

# every file as a timer reads it, with no warning or error
set sdc_files [concat [list $::env(HANDOFF_SDC)] [env_value HANDOFF_EXTRA_SDC]]
set commands 0
set messages {}
foreach file $sdc_files {
  incr commands [llength [lmap entry [sdc_commands $file] { if {[lindex $entry 1] eq ""} continue; set entry }]]
  # the timer's redirection runs its body in a frame of its own
  set status [with_output_to_variable text [list catch [list read_sdc $file] ::read_error]]
  lappend messages {*}[message_lines $text]
  if {$status} { lappend messages "Error: $::read_error" }
}
puts "read [join $sdc_files {, }]"
foreach line $messages { puts "  $line" }
result [expr {![llength $messages]}] read "$commands commands, [llength $messages] warnings or errors"

# check_setup groups its findings by kind, each followed by the ports or pins it names. A finding
# listed for this SDC in the expected file, with its reason, is printed and not counted. A listed
# finding that no longer appears is counted too, so the list cannot go stale.
with_output_to_variable text { check_setup -verbose }
set found {}
set kind ""
set unparsed {}
foreach line [split $text \n] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^Warning: There (?:is|are) \d+ (.+?)\.$} $line -> kind]} continue
  if {$kind ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
    lappend found [list $kind $name]
  } else {
    lappend unparsed $line
  }
}
set sdc_name [file tail $::env(HANDOFF_SDC)]
set listed {}
foreach line [file_lines $::env(HANDOFF_EXPECTED)] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign [split $line \t] file name listed_kind reason
  if {$file eq $sdc_name} { lappend listed [list $listed_kind $name] }
}
set unexpected {}
foreach finding $found {
  if {[lsearch -exact $listed $finding] >= 0} {
    puts "  expected: [lindex $finding 0]: [lindex $finding 1]"
  } else {
    lappend unexpected $finding
  }
}
set stale [lmap entry $listed { if {[lsearch -exact $found $entry] >= 0} continue; set entry }]
foreach finding $unexpected { puts "  [lindex $finding 0]: [lindex $finding 1]" }
foreach entry $stale { puts "  listed but not found: [lindex $entry 0]: [lindex $entry 1]" }
foreach line $unparsed { puts "  unparsed: $line" }
set faults [expr {[llength $unexpected] + [llength $stale] + [llength $unparsed]}]
result [expr {!$faults}] check_setup "[llength $found] findings, [expr {[llength $found] - [llength $unexpected]}] of them expected, $faults faults"

# the constraints as the timer holds them, against those from the source with the arrival procedures
write_sdc -no_timestamp $::env(HANDOFF_WRITTEN)
set expected [file_lines $::env(HANDOFF_REFERENCE)]
set written [file_lines $::env(HANDOFF_WRITTEN)]
set differ {}
for {set index 0} {$index < max([llength $expected], [llength $written])} {incr index} {
  if {[lindex $expected $index] ne [lindex $written $index]} { lappend differ $index }
}
if {[llength $differ]} {
  set first [lindex $differ 0]
  puts "  line [expr {$first + 1}] of the source's: [lindex $expected $first]"
  puts "  line [expr {$first + 1}] of this read:    [lindex $written $first]"
}
result [expr {![llength $differ]}] same "[llength $written] lines written back, [llength $differ] differ from the source's"

# worst slack for the record, not judged here
foreach corner $::env(HANDOFF_CORNERS) {
  set figures {}
  foreach {side label} {max setup min hold} {
    set ends [find_timing_paths -path_delay $side -scenes [list $corner] -group_path_count 1]
    set slacks [lmap end $ends { $end slack }]
    lappend figures "$label [expr {[llength $slacks] ? [format %.3f [expr {[tcl::mathfunc::min {*}$slacks] * 1e9}]] : "none"}] ns"
  }
  puts "slack $corner: [join $figures {, }]"
}

if {$failures} {
  puts "$failures checks failed"
  exit 1
}
puts "all checks passed"
