source $::env(FLOW_DIR)/common.tcl
load_stage $::env(VIEW_STAGE)

file mkdir $::env(VIEWS_DIR)
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(VIEW_MASTER).lef
