# breaks: same
# level: part
set_load 0.030 [get_ports part_valid]
