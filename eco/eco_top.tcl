source $::env(FLOW_DIR)/common.tcl
source $::env(ECO_DIR)/eco_common.tcl
read_libraries
read_db $::env(START_DB)
set ::clock_tree_built 1
read_timing
set_thread_count $::env(THREADS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_extraction_rules_file $::env(RCX_RULES)
file mkdir $::results/reports
set block [block]
set db [ord::get_db]

# start cells
# Every cell of the release layout is locked in place, so that only the cells of the patch are
# placed. Their own status is kept for the last stage to restore.
set out [open $::results/start_status.txt w]
foreach inst [$block getInsts] {
  if {![string match FILLER_* [$inst getName]]} {
    puts $out [list [$inst getName] [$inst getPlacementStatus]]
  }
  $inst setPlacementStatus LOCKED
}
close $out

# patch
set plan {}
set source [open $::env(ECO_PLAN_FILE) r]
while {[gets $source line] >= 0} {
  if {[string trim $line] ne ""} { lappend plan $line }
}
close $source

global_route -start_incremental

foreach line $plan {
  if {[lindex $line 0] eq "net"} {
    odb::dbNet_create $block [lindex $line 1]
  }
}

set new_cells {}
set touched [dict create]
foreach line $plan {
  if {[lindex $line 0] ne "cell"} { continue }
  lassign $line _ name master_name x y pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "no cell $master_name in the libraries" }
  # The database keeps brackets in a name escaped, as the netlist reader stores them, so that the
  # DEF and the extraction name a new register as they name its neighbours.
  set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
  foreach {pin net_name} $pins {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "$name/$pin: no net $net_name" }
    [$inst findITerm $pin] connect $net
    dict set touched $net_name 1
  }
  $inst setLocation [dbu $x] [dbu $y]
  lappend new_cells $inst
}

set rewired 0
foreach line $plan {
  if {[lindex $line 0] ne "rewire"} { continue }
  lassign $line _ inst_name pin net_name
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} { error "cannot rewire $inst_name/$pin to $net_name" }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} { dict set touched [[$iterm getNet] getName] 1 }
  $iterm disconnect
  $iterm connect $net
  dict set touched $net_name 1
  incr rewired
}
puts "patch: [llength $new_cells] cells, $rewired rewired pins, [dict size $touched] nets touched"

# free sites, the widest cell first
index_fillers
set removed {}
foreach inst [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $new_cells] {
  lappend removed {*}[take_sites $inst]
}
puts "fillers removed: [llength $removed]"
check_placement -verbose
global_route -end_incremental

filler_placement -prefix FILLER_ECO_ $::env(FILL_CELLS)
global_connect
check_placement -verbose
route_changes

# hold on the patch alone
# Start cells and the start nets that the patch leaves alone are kept from repair, so that hold
# buffers go only on nets of the patch.
set known [dict create]
foreach inst $new_cells { dict set known [$inst getName] 1 }
foreach inst [$block getInsts] {
  if {![dict exists $known [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]]} { $net setDoNotTouch 1 }
}
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::results/final.spef
write_corner_spefs
read_corner_spefs
report_worst_slack -max
report_worst_slack -min
repair_patch_hold $::env(ECO_HOLD_MARGIN) $known

write_db $::results/eco_1_route.odb
