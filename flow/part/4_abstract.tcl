source $::env(FLOW_DIR)/common.tcl
load_stage $::env(VIEW_STAGE)

file mkdir $::env(PART_VIEWS)
write_abstract_lef -bloat_occupied_layers $::env(PART_VIEWS)/$::env(PART_MASTER).lef
