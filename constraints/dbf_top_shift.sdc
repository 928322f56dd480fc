# scan_clk
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.20 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# shift mode: the root muxes select scan_clk and the root gates are held open, so scan_clk
# reaches every register of both levels
set_case_analysis 1 [get_ports scan_mode]
# shift mode: every register shifts and the beam gates are held open
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.050 [get_ports {beam_data* beam_index* beam_valid beam_clk}]
set_load 0.020 [get_ports {prdata* pready pslverr cnv_clk scan_out*}]

# tester budgets
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival scan_clk]
set_input_delay {*}$tester -max 10.0 [all_inputs -no_clocks]
set_input_delay {*}$tester -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$tester -max 10.0 [all_outputs]
set_output_delay {*}$tester -min 0.0 [all_outputs]
