set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# libraries, slow corner
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(SYNTH_MACROS) {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef

# cells kept out of synthesis
# scan flops are swapped in after the floorplan, and the utilization target counts the netlist before that
set_dont_use {sg13g2_sdf*}
# delay cells stay free for hold repair in layout
set_dont_use {sg13g2_dlygate4sd*}
# the design has no latch outside the clock gates and no three-state bus, so an inferred one must not be mapped silently
set_dont_use {sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold}
# the pad library is not read here, and its pads must never serve as buffers if it is added
set_dont_use -quiet {sg13g2_IOPad*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# registers keep their names and polarity for the register-by-register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
read_rtl -top $top {*}$::env(SYNTH_FILES)
foreach block [split [string trim $::env(SYNTH_BLACKBOXES)]] {
    read_rtl -blackbox $block
}
set_reset_inputs $::env(SYNTH_RESETS)
link_design $top

# clock gates, clock muxes and the clock inverter stay as instantiated, including the always-open g_bf
set clock_cells [get_cells -hierarchical -filter {ref_name == sg13g2_slgcp_1 || ref_name == sg13g2_mux2_2 || ref_name == sg13g2_inv_2} *]
if {![llength $clock_cells]} {
    error "no clock gate or clock mux instance found in $top"
}
set_dont_touch $clock_cells
puts "kept [llength $clock_cells] clock gate and clock mux instances"

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

write_netlist $out/synth.v
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_memories > $out/memories.rpt
report_checks -path_count 20 > $out/timing.rpt

# flops by cell type
set counts [dict create]
set flops [lmap cell [all_registers -cells -edge_triggered] {
    if {[get_property $cell is_macro]} continue
    set cell
}]
foreach flop $flops {
    dict incr counts [get_property $flop ref_name]
}
set report [open $out/flops.rpt w]
dict for {cell count} $counts {
    puts $report "$cell $count"
}
puts $report "total [llength $flops]"
close $report
