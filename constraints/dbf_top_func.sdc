# clk_bf
create_clock -name clk_bf -period 6.666 [get_ports clk_bf]
set_clock_uncertainty -setup 0.20 [get_clocks clk_bf]

# clk_half and clk_qtr at the root gates, found by their wrapper instances
set half_gate [get_pins -hierarchical *g_half*/GCLK]
set qtr_gate [get_pins -hierarchical *g_qtr*/GCLK]
# g_half passes the clk_bf edges that start phases 0 and 2, each pulse one clk_bf high phase wide
create_generated_clock -name clk_half -source [get_ports clk_bf] -edges {1 2 5} $half_gate
# g_qtr passes the clk_bf edge that starts phase 0
create_generated_clock -name clk_qtr -source [get_ports clk_bf] -edges {1 2 9} $qtr_gate
set_clock_uncertainty -setup 0.40 [get_clocks clk_half]
set_clock_uncertainty -setup 0.80 [get_clocks clk_qtr]

# forwarded clocks, made by registers on the clk_bf tree at their ports
# cnv_clk rises with the clk_bf edge that starts phase 0 and is high in phases 0 and 1
create_generated_clock -name clk_qtr_cnv -source [get_ports clk_bf] -edges {1 5 9} [get_ports cnv_clk]
# beam_clk rises with the falling clk_bf edge in phases 1 and 3, half way through each beam word
create_generated_clock -name clk_half_beam -source [get_ports clk_bf] -edges {4 6 8} [get_ports beam_clk]
set_clock_uncertainty -setup 0.80 [get_clocks clk_qtr_cnv]
set_clock_uncertainty -setup 0.40 [get_clocks clk_half_beam]

# pclk
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.60 [get_clocks pclk]

set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode: the root muxes select the pads and the root gates follow their enables
set_case_analysis 0 [get_ports scan_mode]
# functional mode: shift off and the test enable of the beam gates low
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.050 [get_ports {beam_data* beam_index* beam_valid beam_clk}]
set_load 0.020 [get_ports {prdata* pready pslverr cnv_clk scan_out*}]

# converter block, notch edges, launched on the rising edge of cnv_clk at its pin
set_input_delay -clock clk_qtr_cnv -max 10.5 [get_ports {cnv_data* cnv_valid}]
set_input_delay -clock clk_qtr_cnv -min 1.5 [get_ports {cnv_data* cnv_valid}]

# link framer, east edge, sampled on the rising edge of beam_clk at its pin
set_output_delay -clock clk_half_beam -max 6.7 [get_ports {beam_data* beam_index* beam_valid}]
set_output_delay -clock clk_half_beam -min 0.0 [get_ports {beam_data* beam_index* beam_valid}]

# APB3, north edge, against the mean clock arrival at apb_slave
source /opt/signoff/sdc.tcl
set apb [at_mean_arrival pclk]
set_input_delay {*}$apb -max 9.0 [get_ports {psel penable pwrite paddr* pwdata*}]
set_input_delay {*}$apb -min 0.0 [get_ports {psel penable pwrite paddr* pwdata*}]
set_output_delay {*}$apb -max 9.0 [get_ports {prdata* pready pslverr}]
set_output_delay {*}$apb -min 0.0 [get_ports {prdata* pready pslverr}]

# Scan ports carry no meaning in func, but are timed against clk_bf so that no port is left
# unconstrained once the chains are stitched, with the tester's quarter of the period as in
# shift. Every scan output is gated with scan_mode, so in func its paths end at a constant.
set core [at_mean_arrival clk_bf]
set_input_delay {*}$core -max 1.67 [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max 1.67 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# crossings between pclk and the core clocks
set core_clocks [get_clocks {clk_bf clk_half clk_qtr}]
# pclk is asynchronous to the core, and its paths into the core end at two-register
# synchronizers or carry address and data held until the handshake returns, so they are
# bounded to one clk_bf period with no clock latency
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks pclk] -to $core_clocks
# hold has no meaning across the asynchronous crossing into the core
set_false_path -hold -from [get_clocks pclk] -to $core_clocks
# the core's paths into the pclk domain end at two-register synchronizers or carry read data
# held until the acknowledge, so they get the same bound
set_max_delay 6.666 -ignore_clock_latency -from $core_clocks -to [get_clocks pclk]
# hold has no meaning across the asynchronous crossing into the pclk domain
set_false_path -hold -from $core_clocks -to [get_clocks pclk]

# asynchronous resets
# rst_n and presetn assert asynchronously and are released through reset synchronizers,
# so only their route to the synchronizers is bounded
set_max_delay 6.666 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# the reset inputs have no hold relation to any clock
set_false_path -hold -from [get_ports {rst_n presetn}]
