source [file join [file dirname [info script]] common.tcl]

foreach lef [env_list STA_LEF] { read_lef [require_file $lef "LEF"] }
foreach lib [env_list STA_LIBERTY] { read_liberty [require_file $lib "Liberty"] }
read_def [require_file $::env(STA_DEF) "placed layout"]

# clock nets get their own wire estimate only once they are propagated, that is after the tree
set tree [clock_tree_state]
read_mode_constraints $::env(STA_SDC) $tree
source [require_file $::env(STA_RC) "wire RC settings"]

file mkdir [file dirname $::env(STA_SPEF)]
estimate_parasitics -placement -spef_file $::env(STA_SPEF)
require_file $::env(STA_SPEF) "estimated parasitics"
puts "estimated parasitics of [[ord::get_db_block] getName] in $::env(STA_SPEF), clock tree [dict get $tree built]"
