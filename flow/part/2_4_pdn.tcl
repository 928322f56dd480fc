source $::env(FLOW_DIR)/common.tcl
load_stage 2_3_scan_replace

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, Metal5 straps, and the straps that are the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $::env(PART_SUPPLY_LAYER)
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer Metal5 -width $::env(PART_METAL5_STRAP_WIDTH) \
  -pitch $::env(PART_METAL5_STRAP_PITCH) -offset $::env(PART_METAL5_STRAP_OFFSET)
add_pdn_stripe -grid core -layer $::env(PART_SUPPLY_LAYER) -width $::env(PART_STRAP_WIDTH) \
  -pitch $::env(PART_STRAP_PITCH) -offset [expr {$::env(PART_STRAP_PITCH) / 2}] -extend_to_boundary

# Metal5 runs horizontally like the rails, so a strap laid on a rail would be joined to it by via
# metal along the rail's whole length, which closes Metal2 to Metal4 there. The straps therefore
# stand between two rails and join TopMetal1 only, and the rails reach TopMetal1 through via stacks.
add_pdn_connect -grid core -layers [list Metal1 $::env(PART_SUPPLY_LAYER)]
add_pdn_connect -grid core -layers [list Metal5 $::env(PART_SUPPLY_LAYER)]

# The RAMs' supply pins run upright on Metal4, so Metal5 straps cross them and carry the supply up
# to the partition's straps.
define_pdn_grid -name ram -macro -cells $::env(PART_RAM) -halo 0
add_pdn_stripe -grid ram -layer Metal5 -width $::env(RAM_STRAP_WIDTH) -pitch $::env(RAM_STRAP_PITCH) \
  -offset [expr {$::env(RAM_STRAP_PITCH) / 2}]
add_pdn_connect -grid ram -layers {Metal4 Metal5}
add_pdn_connect -grid ram -layers [list Metal5 $::env(PART_SUPPLY_LAYER)]

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_4_pdn
