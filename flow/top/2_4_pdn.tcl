source $::env(FLOW_DIR)/common.tcl
load_stage 2_3_scan_replace

# supplies, the partitions' pins included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The top's straps on TopMetal2 run east to west across the whole L and are its supply pins. Over
# the top's own rows, TopMetal1 straps take them down to the rails.
define_pdn_grid -name core -voltage_domains CORE -pins $::env(TOP_SUPPLY_LAYER)
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer $::env(PART_SUPPLY_LAYER) -width $::env(PART_STRAP_WIDTH) \
  -pitch $::env(PART_STRAP_PITCH) -offset [expr {$::env(PART_STRAP_PITCH) / 2}]
add_pdn_stripe -grid core -layer $::env(TOP_SUPPLY_LAYER) -width $::env(TOP_STRAP_WIDTH) \
  -pitch $::env(TOP_STRAP_PITCH) -offset [expr {$::env(TOP_STRAP_PITCH) / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $::env(PART_SUPPLY_LAYER)]
add_pdn_connect -grid core -layers [list $::env(PART_SUPPLY_LAYER) $::env(TOP_SUPPLY_LAYER)]

# partitions: their own TopMetal1 straps are their supply pins, joined from above
define_pdn_grid -name part -macro -cells $::env(PART_MASTER) -halo 0
add_pdn_connect -grid part -layers [list $::env(PART_SUPPLY_LAYER) $::env(TOP_SUPPLY_LAYER)]

# trajectory RAMs, crossed on Metal5 as in the partitions
define_pdn_grid -name ram -macro -cells $::env(TOP_RAM) -halo 0
add_pdn_stripe -grid ram -layer Metal5 -width $::env(RAM_STRAP_WIDTH) -pitch $::env(RAM_STRAP_PITCH) \
  -offset [expr {$::env(RAM_STRAP_PITCH) / 2}]
add_pdn_connect -grid ram -layers {Metal4 Metal5}
add_pdn_connect -grid ram -layers [list Metal5 $::env(PART_SUPPLY_LAYER)]

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_4_pdn
