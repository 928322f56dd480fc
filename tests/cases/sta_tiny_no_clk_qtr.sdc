# breaks: no clock clk_qtr
# The small top's constraints without clk_qtr, so that its crossings cannot be reported.

# clocks
create_clock -name clk_bf -period 6.666 [get_ports clk_bf]
create_generated_clock -name clk_half -source [get_ports clk_bf] -edges {1 2 5} [get_pins u_clk_rst.g_half.u_cell/X]
create_generated_clock -name clk_qtr_cnv -source [get_ports clk_bf] -edges {1 5 9} [get_ports cnv_clk]
create_generated_clock -name clk_half_beam -source [get_ports clk_bf] -edges {1 3 5} [get_ports beam_clk]
set_clock_uncertainty -setup 0.20 [get_clocks clk_bf]
set_clock_uncertainty -setup 0.40 [get_clocks clk_half]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_input_delay -clock clk_bf -max 4.0 [get_ports d_in]
set_input_delay -clock clk_bf -min 0.5 [get_ports d_in]
set_input_delay -clock clk_bf -max 1.0 [get_ports rst_n]
set_input_delay -clock clk_bf -min 0.5 [get_ports rst_n]
set_output_delay -clock clk_half -max 2.0 [get_ports q_out]
set_output_delay -clock clk_half -min 0.0 [get_ports q_out]

# steer takes a converter sample only while enable u_steer.load_en is high, on every second clk_half edge
set_multicycle_path 2 -setup -from [get_pins u_cnv_in.data_reg/CLK] -to [get_pins u_steer.reload_reg/D]
# the hold check stays on the launching edge of the same enable u_steer.load_en
set_multicycle_path 1 -hold -from [get_pins u_cnv_in.data_reg/CLK] -to [get_pins u_steer.reload_reg/D]
