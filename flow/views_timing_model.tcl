source $::env(FLOW_DIR)/common.tcl

# One corner a session: with several loaded, every view takes the slow clock-to-output, which
# would hide hold misses at the top.
set corner $::env(VIEW_CORNER)
read_libraries $corner
read_db $::results/$::env(VIEW_STAGE).odb
set ::clock_tree_built 1
read_timing
if {[file exists $::results/$::env(VIEW_STAGE)_$corner.spef]} {
  read_spef $::results/$::env(VIEW_STAGE)_$corner.spef
} elseif {[file exists $::results/$::env(VIEW_STAGE).spef]} {
  read_spef $::results/$::env(VIEW_STAGE).spef
} else {
  estimate_parasitics -placement
}

file mkdir $::env(VIEWS_DIR)
write_timing_model -library_name $::env(VIEW_MASTER)_$corner $::env(VIEWS_DIR)/$::env(VIEW_MASTER)_$corner.lib
