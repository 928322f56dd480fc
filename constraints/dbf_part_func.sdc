# clk_bf
create_clock -name clk_bf -period 6.666 [get_ports clk_bf]
set_clock_uncertainty -setup 0.20 [get_clocks clk_bf]

# clk_qtr arrives from the top's root gate as a pulse one clk_bf high phase wide, rising with clk_bf
create_clock -name clk_qtr -period 26.664 -waveform {0 3.333} [get_ports clk_qtr]
set_clock_uncertainty -setup 0.80 [get_clocks clk_qtr]

set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode: shift off and the test enable of the beam gates low
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# port budgets
#
# Each budget is the top's share of the path, counted from the mean clock arrival at the
# partition's registers, which the clock tree matches to the top's registers.
#
# reload_*, commit, phase and rst_n are launched by registers in the top region, on clk_half
# or clk_bf edges, and captured here at the next clk_bf edge. The top needs about 0.35 ns
# of clock-to-output and a repeated route of up to 3 mm around the notch to u_part0 and
# u_part2. It gets 3.3 ns, half the period, and the partition keeps 3.17 ns after the setup
# uncertainty for the port buffer, the address decode and the spread to the shadow registers
# across its width.
#
# part_* leave from the port register at the pin, so the partition needs only its
# clock-to-output and a port buffer, about 0.6 ns. beam_sum's first register in the top
# region captures them at the next clk_bf edge, at the end of the same long route. The top
# gets 4.0 ns and the partition keeps 2.47 ns.
#
# elem_data and elem_valid are launched by cnv_in on clk_qtr, from registers that stand at
# the element pins, so the top needs little more than its clock-to-output. It gets 4.0 ns,
# which also leaves 2.47 ns to a clk_bf register that takes elem_valid from the port, and
# the RAM write keeps the rest of the clk_qtr period.
#
# Every input minimum is 0.1 ns, just below the fast-corner clock-to-output of the launching
# register (0.12 ns). The write port's data hold time, about 1.0 ns at the slow corner, is
# therefore met inside the partition next to the RAM. The output minimum is 0 ns, because
# the route to beam_sum only adds delay.
source /opt/signoff/sdc.tcl
set bf [at_mean_arrival clk_bf]
set qtr [at_mean_arrival clk_qtr]

# steering engine and clock and reset unit
set_input_delay {*}$bf -max 3.3 [get_ports {reload_data* reload_addr* reload_valid commit* phase* rst_n}]
set_input_delay {*}$bf -min 0.1 [get_ports {reload_data* reload_addr* reload_valid commit* phase* rst_n}]

# partial beams to beam_sum
set_output_delay {*}$bf -max 4.0 [get_ports {part_i* part_q* part_beam* part_valid}]
set_output_delay {*}$bf -min 0.0 [get_ports {part_i* part_q* part_beam* part_valid}]

# element samples from cnv_in
set_input_delay {*}$qtr -max 4.0 [get_ports {elem_data* elem_valid}]
set_input_delay {*}$qtr -min 0.1 [get_ports {elem_data* elem_valid}]

# scan ports carry no meaning in func, but are timed against clk_bf so that no port is left
# unconstrained once the chains are stitched, with the tester's quarter of the period as in shift
set_input_delay {*}$bf -max 1.67 [get_ports scan_in*]
set_input_delay {*}$bf -min 0.0 [get_ports scan_in*]
set_output_delay {*}$bf -max 1.67 [get_ports scan_out*]
set_output_delay {*}$bf -min 0.0 [get_ports scan_out*]
