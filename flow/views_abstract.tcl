source $::env(FLOW_DIR)/common.tcl
load_stage $::env(VIEW_STAGE)

file mkdir $::env(VIEWS_DIR)
set lef $::env(VIEWS_DIR)/$::env(VIEW_MASTER).lef
write_abstract_lef -bloat_occupied_layers $lef

# The abstract ties each input's gate area to the layer on which the block's own wiring reaches
# the gate, so the router's antenna check leaves out the metal below it that the top adds at the
# pin. Sign-off's check counts that metal, and found a hold buffer's Metal3 wire to a partition
# input at a ratio of 354. Without the layer the gate area counts on every layer.
set file [open $lef r]
set text [read $file]
close $file
regsub -all {(ANTENNAGATEAREA [0-9.]+) LAYER [A-Za-z0-9]+ ;} $text {\1 ;} text
set file [open $lef w]
puts -nonewline $file $text
close $file
