rtl/dbf_pkg.sv
rtl/sync_2ff.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/tie_cell.sv
rtl/ram_2p.sv
rtl/part_write.sv
rtl/part_ctrl.sv
rtl/delay_acc.sv
rtl/window_reader.sv
rtl/farrow.sv
rtl/cweight.sv
rtl/elem_sum.sv
rtl/dbf_part.sv
