`verilator_config
lint_off -file "*/sg13g2_sram/verilog/*"
lint_off -rule DECLFILENAME -file "*kit_cells.sv"
lint_off -rule UNUSEDPARAM -file "*rtl/dbf_pkg.sv"
