# breaks: check_setup
# level: part
create_clock -name clk_bf_copy -period 6.666 -add [get_ports clk_bf]
