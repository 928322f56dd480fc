#!/bin/sh
# lint every top-level unit on its own, then the whole top
set -e
cd "$(dirname "$0")/../../.."
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
common="tests/unit/top/lint.vlt rtl/dbf_pkg.sv rtl/sync_2ff.sv rtl/clock_gate.sv rtl/clock_mux.sv rtl/clock_inv.sv rtl/tie_cell.sv rtl/revision_bit.sv
  tests/unit/top/kit_cells.sv tb/cells/sg13g2_inv_2.v tb/cells/sg13g2_tiehi.v tb/cells/sg13g2_tielo.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
for unit in ram_1p clk_rst cnv_in apb_slave regs trig_table steer beam_sum beam_out; do
  extra=""
  [ "$unit" = steer ] && extra="rtl/ram_1p.sv rtl/trig_table.sv"
  echo "lint $unit"
  verilator --lint-only -Wall +define+FUNCTIONAL --top-module "$unit" $common $extra "rtl/$unit.sv"
done
echo "lint dbf_top"
verilator --lint-only -Wall +define+FUNCTIONAL +define+DBF_TOP_SCAN_MODE --top-module dbf_top $common \
  $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(python3 scripts/design_info.py design.json files | tr ' ' '\n' | grep -v -e dbf_pkg -e sync_2ff -e clock_gate -e clock_mux -e clock_inv -e tie_cell -e revision_bit)
