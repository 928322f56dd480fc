#!/bin/sh
# build and run one partition testbench in the simulator: run.sh dbf_part_tb [seed]
set -e
top=${1:-dbf_part_tb}
seed=${2:-1}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
out=$root/build/rtl_part/$top
mkdir -p "$out"
cd "$root"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
  tests/unit/part/kit.vlt -f tests/unit/part/part_files.f tests/unit/part/cell_models.sv \
  tb/cells/sg13g2_tiehi.v tb/cells/sg13g2_tielo.v \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "tests/unit/part/$top.sv" --top-module "$top" --Mdir "$out" -o "$top" > "$out/build.log" 2>&1 \
  || { tail -40 "$out/build.log"; exit 1; }
"$out/$top" +verilator+seed+"$seed" +verilator+rand+reset+2
