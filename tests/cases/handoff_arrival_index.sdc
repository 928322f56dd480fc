# breaks: resolve
# level: part
create_clock -name clk_bf -period 6.666 [get_ports clk_bf]
source /opt/signoff/sdc.tcl
set_input_delay -clock clk_bf -reference_pin [lindex [at_mean_arrival clk_bf] 3] -max 3.3 [get_ports rst_n]
