source $::env(FLOW_DIR)/common.tcl
read_libraries
read_db $::env(START_DB)
set block [block]
file mkdir $::results/reports

set patch [read [open $::env(ECO_PATCH_FILE)]]
if {[llength [dict get $patch added_registers]]} {
  error "the patch adds registers [dict get $patch added_registers], which a metal-only change cannot"
}
puts "changed registers: [dict get $patch changed_registers]"
puts "tie moves: [llength [dict get $patch tie_moves]]"

proc find_inst {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} { error "no instance $name" }
  return $inst
}

proc find_net {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} { error "no net $name" }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc gate_type {master} {
  regsub {^sg13g2_(.*)_[0-9]+$} $master {\1}
}

# layers of a net's routed wire, vias by name
proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      dict set layers [[$decoder getLayer] getName] 1
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      dict set layers [[[$decoder getTechVia] getBottomLayer] getName] 1
      dict set layers [[[$decoder getTechVia] getTopLayer] getName] 1
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      dict set layers [[[$decoder getVia] getBottomLayer] getName] 1
      dict set layers [[[$decoder getVia] getTopLayer] getName] 1
    }
  }
  lsort -dictionary [dict keys $layers]
}

# spares still as placed: gate inputs on their own group's tie nets and the output open
set spare_pattern {^(spare_top_g[0-9]+)_([a-z0-9]+)_[0-9]+$}
proc spare_is_unused {inst} {
  if {![regexp $::spare_pattern [$inst getName] -> group type]} { return 0 }
  if {$type in {sdfrbpq tielo tiehi}} { return 0 }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} { continue }
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || ![regexp "^${group}_(lo|hi)\[0-9\]+\$" [$net getName]]} { return 0 }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
  }
  return 1
}

# spares whose pins the router cannot reach while every other wire is held
set blocked {}
foreach line [split [read [open $::env(ECO_BLOCKED_SPARES)]] \n] {
  if {$line eq "" || [string match #* $line]} { continue }
  lappend blocked [lindex [split $line \t] 0]
}

set free [dict create]
foreach inst [$block getInsts] {
  if {[$inst getName] in $blocked} { continue }
  if {[spare_is_unused $inst]} {
    dict lappend free [gate_type [[$inst getMaster] getName]] $inst
  }
}
dict for {type insts} $free { puts "unused spares: $type [llength $insts]" }

# A placed net may have copies behind buffers, which carry its value. The tap takes the copy with a
# pin nearest to the gate, and never a port's own net, which runs to the die edge.
set equivalents [dict get $patch equivalents]
proc tap_candidates {name} {
  set names [expr {[dict exists $::equivalents $name] ? [dict get $::equivalents $name] : [list $name]}]
  set inside [lmap candidate $names { expr {[llength [[find_net $candidate] getBTerms]] ? [continue] : $candidate} }]
  expr {[llength $inside] ? $inside : $names}
}
proc nearest_pin {names point} {
  lassign $point x y
  set best ""
  set best_distance inf
  foreach name $names {
    foreach iterm [[find_net $name] getITerms] {
      lassign [center [$iterm getInst]] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$distance < $best_distance} { set best [list $name $px $py]; set best_distance $distance }
    }
  }
  return $best
}

# touched nets of the start layout and their layers, before anything is bound
set cells [dict get $patch cells]
set rewired [dict get $patch rewired]
set taps [dict get $patch placed_nets_used]
set listing [open $::results/reports/eco_layers.txt w]
puts $listing "# net\trole\tlayers in the start layout"
foreach name $taps {
  foreach candidate [lsort -unique [concat $name [tap_candidates $name]]] {
    puts $listing "$candidate\ttap ($name)\t[join [wire_layers [find_net $candidate]] { }]"
  }
}
foreach entry $rewired {
  set iterm [[find_inst [dict get $entry inst]] findITerm [dict get $entry pin]]
  set old [$iterm getNet]
  puts $listing "[$old getName]\tloses [dict get $entry inst]/[dict get $entry pin]\t[join [wire_layers $old] { }]"
}
foreach move [dict get $patch tie_moves] {
  foreach side {from to} {
    set inst [find_inst [dict get $move $side]]
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set net [$iterm getNet] } }
    if {$net ne "NULL"} { puts $listing "[$net getName]\ttie move $side\t[join [wire_layers $net] { }]" }
  }
}
close $listing
puts [read [open $::results/reports/eco_layers.txt]]

# Nets of the start layout that gain a load are tapped: their wiring stays and only a branch is
# added. Nets that lose a pin are routed again, so they must lie below Metal5 already.
set upper {Metal5 TopMetal1 TopMetal2}
proc check_below_upper {net why} {
  set high {}
  foreach layer [wire_layers $net] { if {$layer in $::upper} { lappend high $layer } }
  if {[llength $high]} { error "[$net getName] $why and is routed on $high, which a metal-only change must keep" }
}

# where a net is: for a new net the bound spare that drives it, else the pin of it or of its copies
# nearest to the registers that the patch feeds
proc net_place {name} {
  if {[dict exists $::bound_net $name]} { return [center [dict get $::bound_net $name]] }
  lrange [nearest_pin [tap_candidates $name] $::sink_center] 1 2
}

# every gate is bound after the gates that drive it, to the unused spare of its type nearest to the
# middle of its inputs and of the registers that the patch feeds
set sinks {}
foreach entry $rewired { lappend sinks [center [find_inst [dict get $entry inst]]] }
proc middle {points} {
  set count [llength $points]
  list [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / $count}] \
    [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / $count}]
}
set ::sink_center [middle $sinks]
set ::bound_net [dict create]
set binding [dict create]
set pending $cells
while {[llength $pending]} {
  set next {}
  set progress 0
  foreach cell $pending {
    set master [dict get $cell master]
    set type [gate_type $master]
    set points $sinks
    set ready 1
    foreach {pin net} [dict get $cell pins] {
      if {$pin in {Y X Z} || $net in {const0 const1}} { continue }
      if {[string match eco_net_* $net] && ![dict exists $::bound_net $net]} { set ready 0; break }
      lappend points [net_place $net]
    }
    if {!$ready} { lappend next $cell; continue }
    lassign [middle $points] x y
    if {![dict exists $free $type] || ![llength [dict get $free $type]]} { error "no unused spare $type left for [dict get $cell name]" }
    set best ""
    set best_distance inf
    foreach inst [dict get $free $type] {
      lassign [center $inst] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$distance < $best_distance} { set best $inst; set best_distance $distance }
    }
    dict set free $type [lsearch -all -inline -not -exact [dict get $free $type] $best]
    dict set binding [dict get $cell name] $best
    foreach {pin net} [dict get $cell pins] {
      if {$pin in {Y X Z} && $net ne ""} { dict set ::bound_net $net $best }
    }
    puts [format "bound %s (%s) to %s, %.1f um from its target" [dict get $cell name] $type [$best getName] [microns $best_distance]]
    set progress 1
  }
  if {!$progress} { error "gates wait on each other: [lmap c $next { dict get $c name }]" }
  set pending $next
}

# Every change of a pin goes through here. dont_touch on the spares and their tie nets refuses a
# connection, so it is lifted for the change and set again.
set ::changed [dict create]
set ::new_loads [dict create]
proc note_net {net role} {
  set name [$net getName]
  if {![dict exists $::changed $name] || $role eq "route"} { dict set ::changed $name $role }
}
proc connect_pin {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  if {$old ne "NULL" && $old eq $net} { return }
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    note_net $old route
  }
  $iterm connect $net
  foreach object $held { $object setDoNotTouch 1 }
  puts "  [$inst getName]/[[$iterm getMTerm] getName]: [expr {$old eq "NULL" ? "open" : [$old getName]}] -> [$net getName]"
}

proc group_tie {inst value} {
  regexp $::spare_pattern [$inst getName] -> group
  foreach suffix {0 1} {
    set net [[block] findNet ${group}_[expr {$value ? "hi" : "lo"}]$suffix]
    if {$net ne "NULL"} { return $net }
  }
  error "group $group has no tie net at $value"
}

proc patch_net {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    note_net $net route
  }
  return $net
}

set used [open $::results/used_spares.tsv w]
puts $used "# spares that the ECO uses, as eco/eco_bind.tcl binds them to the patch's gates"
puts $used "# cell\ttype\ttied inputs\tuse"
foreach cell $cells {
  set inst [dict get $binding [dict get $cell name]]
  set tied {}
  foreach {pin name} [dict get $cell pins] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
    if {$name in {const0 const1}} {
      set value [expr {$name eq "const1"}]
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match *_[expr {$value ? "hi" : "lo"}]* [$net getName]]} {
        connect_pin $iterm [group_tie $inst $value]
      }
      lappend tied $pin=$value
    } elseif {[string match eco_net_* $name]} {
      connect_pin $iterm [patch_net $name]
    } else {
      set net [find_net [lindex [nearest_pin [tap_candidates $name] [center $inst]] 0]]
      connect_pin $iterm $net
      note_net $net tap
      dict lappend ::new_loads [$net getName] [$inst getName]/$pin
    }
  }
  set outputs [lmap {pin name} [dict get $cell pins] { expr {$pin in {Y X Z} ? $name : [continue]} }]
  puts $used "[$inst getName]\t[gate_type [[$inst getMaster] getName]]\t[expr {[llength $tied] ? [join $tied ,] : "-"}]\t[dict get $cell name] -> [join $outputs ,]"
}
close $used

# the changed registers take their new next state
foreach entry $rewired {
  set iterm [[find_inst [dict get $entry inst]] findITerm [dict get $entry pin]]
  set net [dict get $entry net]
  connect_pin $iterm [expr {[string match eco_net_* $net] ? [patch_net $net] : [find_net $net]}]
}

# tie moves: every load leaves the tie cell for its twin of the other value
foreach move [dict get $patch tie_moves] {
  set from [find_inst [dict get $move from]]
  set to [find_inst [dict get $move to]]
  set from_net "NULL"
  foreach iterm [$from getITerms] { if {[$iterm isOutputSignal]} { set from_net [$iterm getNet] } }
  foreach iterm [$to getITerms] { if {[$iterm isOutputSignal]} { set to_iterm $iterm } }
  set to_net [$to_iterm getNet]
  if {$to_net eq "NULL"} {
    set to_net [odb::dbNet_create $block [$to getName]_value]
    connect_pin $to_iterm $to_net
  }
  note_net $to_net route
  foreach iterm [$from_net getITerms] {
    if {[$iterm isInputSignal]} { connect_pin $iterm $to_net }
  }
}

# Nets that lost a pin are routed again whole; nets that only gained loads keep their wiring.
set table [open $::results/eco_nets.tsv w]
puts $table "# net\trole\tpins\tnew loads of a tapped net"
dict for {name role} $::changed {
  set net [find_net $name]
  if {$role eq "route"} {
    check_below_upper $net "loses or moves a pin"
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  set loads [expr {$role eq "tap" ? [join [dict get $::new_loads $name] " "] : "-"}]
  puts $table "$name\t$role\t[llength [$net getITerms]]\t$loads"
}
close $table
puts "nets: [llength [dict keys $::changed]], tapped [llength [lsearch -all [dict values $::changed] tap]], routed again or new [llength [lsearch -all [dict values $::changed] route]]"

# the list in eco/ names the spares that this binding uses
set listed [lsort [lmap line [split [read [open $::env(ECO_USED_SPARES)]] \n] {
  expr {[string match #* $line] || $line eq "" ? [continue] : [join [lrange [split $line \t] 0 2] \t]}
}]]
set found [lsort [lmap line [split [read [open $::results/used_spares.tsv]] \n] {
  expr {[string match #* $line] || $line eq "" ? [continue] : [join [lrange [split $line \t] 0 2] \t]}
}]]
foreach line $listed { if {$line ni $found} { puts "listed, not used: $line" } }
foreach line $found { if {$line ni $listed} { puts "used, not listed: $line" } }

write_db $::results/eco_bind.odb
write_def $::results/eco_bind.def
if {$listed ne $found} { error "update $::env(ECO_USED_SPARES) from $::results/used_spares.tsv" }
