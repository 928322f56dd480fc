# breaks: unmatched_names
source build/pnr/part/constraints.sdc
set_false_path -to [get_ports no_such_port]
