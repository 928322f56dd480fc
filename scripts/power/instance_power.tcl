sta::set_thread_count $::env(POWER_THREADS)

proc require_file {path what} {
  if {$path eq "" || ![file isfile $path] || [file size $path] == 0} {
    error "cannot read $what: '$path'"
  }
  return $path
}

# design at the typical corner
foreach lib $::env(POWER_LIBERTY) { read_liberty [require_file $lib "Liberty"] }
read_verilog [require_file $::env(POWER_NETLIST) "netlist"]
link_design $::env(POWER_TOP)

# The extraction names its hierarchy with its own divider, so the divider is set for the read
# alone, as sign-off does.
set spef [require_file $::env(POWER_SPEF) "parasitics"]
set spef_channel [open $spef]
set divider ""
while {[gets $spef_channel line] >= 0} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
}
close $spef_channel
if {$divider eq ""} { error "no *DIVIDER line in $spef" }
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source [require_file $::env(POWER_PORTS) "port loads"]

# the activity file keeps its table in sign-off's namespace
namespace eval ::so {}
source [require_file $::env(POWER_ACTIVITY) "activity"]

# instances, their power and their pins
set out [open $::env(POWER_RESULT).tmp w]
set user 0
set other 0
foreach port [get_ports *] {
  puts $out [join [list port [get_full_name $port] [get_property $port direction]] \t]
}
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set cell [get_property $inst ref_name]
  set lib_cell [$inst liberty_cell]
  if {$lib_cell eq "NULL"} { error "no Liberty cell for $name ($cell)" }
  set kind [expr {[get_property $lib_cell is_memory] ? "memory" : ""}]
  puts $out [join [list inst $name $cell $kind {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd]} continue
    set net [$pin net]
    if {$net eq "NULL"} continue
    set port [$pin liberty_port]
    set clock [expr {$port ne "NULL" && [get_property $port is_clock]}]
    puts $out [join [list pin [$port name] [get_property $pin direction] $clock \
      [string map {\\ {}} [get_full_name $net]]] \t]
    if {[lindex [get_property $pin activity] 2] eq "user"} { incr user } else { incr other }
  }
}

if {$user == 0} { error "no pin has an activity from $::env(POWER_ACTIVITY)" }
puts $out [join [list activity $user $other] \t]
puts $out "end"
close $out
file rename -force $::env(POWER_RESULT).tmp $::env(POWER_RESULT)
