# Clocks of the small partition, for the estimate of its wires.
create_clock -name clk_bf -period 6.666 [get_ports clk_bf]
create_clock -name clk_qtr -period 26.664 -waveform {0 3.333} [get_ports clk_qtr]
