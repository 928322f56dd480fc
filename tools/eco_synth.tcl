set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(SYNTH_MACROS) {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef

# logic only from the spare groups' gate types, so that every gate of a metal-only patch has a spare
# to take; registers map as in the layout's synthesis, since a patch that needs one fails anyway
set_dont_use {sg13g2_*}
unset_dont_use $::env(SYNTH_CELLS)
unset_dont_use {sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 sg13g2_tiehi sg13g2_tielo}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$::env(SYNTH_FILES)
foreach block [split [string trim $::env(SYNTH_BLACKBOXES)]] {
    read_rtl -blackbox $block
}
set_reset_inputs $::env(SYNTH_RESETS)
link_design $top

set clock_cells [get_cells -hierarchical -filter {ref_name == sg13g2_slgcp_1 || ref_name == sg13g2_mux2_2 || ref_name == sg13g2_inv_2} *]
set_dont_touch $clock_cells

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize

write_netlist $out/synth.v
report_cell_usage > $out/cells.rpt
