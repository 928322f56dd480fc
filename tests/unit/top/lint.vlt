`verilator_config
lint_off -file "*/sg13g2_sram/verilog/*"
lint_off -rule DECLFILENAME -file "*kit_cells.sv"
lint_off -rule UNUSEDPARAM -file "*rtl/dbf_pkg.sv"
// reserved partition outputs, read by nothing until a metal-only change
lint_off -rule PINCONNECTEMPTY -file "*rtl/dbf_top.sv" -match "*spare_out*"
