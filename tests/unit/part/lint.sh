#!/bin/sh
# lint every partition unit and dbf_part with the kit SRAM model and the cell models
set -e
cd "$(dirname "$0")/../../.."
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="tests/unit/part/cell_models.sv tb/cells/sg13g2_tiehi.v tb/cells/sg13g2_tielo.v $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for top in sync_2ff clock_gate clock_mux ram_2p part_write part_ctrl delay_acc window_reader farrow cweight elem_sum dbf_part; do
  echo "lint $top"
  verilator --lint-only -Wall +define+FUNCTIONAL tests/unit/part/kit.vlt -f tests/unit/part/part_files.f $models --top-module $top
done
