# breaks: read
# level: part
set_input_delay -clock clk_bf -max 1.0 [get_ports no_such_port]
