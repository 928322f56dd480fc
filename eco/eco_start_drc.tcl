# Release 1.2's routed top read from its DEF, as the ECO's layout is, and checked by the router in
# the same way, so that the ECO's check can leave out what the DEF round trip alone brings.
source $::env(FLOW_DIR)/common.tcl
read_libraries
read_def $::env(START_DEF)
file mkdir $::results/reports
drt::check_drc -output_file $::results/reports/start_drc.rpt
