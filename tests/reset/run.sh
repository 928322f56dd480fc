#!/bin/bash
# usage: tests/reset/run.sh [+skip_reset=rst_n|presetn]
set -uo pipefail
cd "$(dirname "$0")/../.."

work=${RESET_BUILD:-build/reset}
design=${RESET_DESIGN:-design.json}
simulate=${RESET_SIM:-tools/reset_sim.sh}
bench=${RESET_BENCH:-tests/reset/tb_reset.sv}
log=$work/reset.log
mkdir -p "$work"

sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
{
  echo "+define+FUNCTIONAL"
  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join("+define+" + name for name in d.get("defines", []) + d.get("bench", {}).get("defines", [])))' "$design"
  echo "tb/cells/sg13g2_slgcp_1.v"
  echo "tb/cells/sg13g2_mux2_2.v"
  echo "tb/cells/sg13g2_inv_2.v"
  echo "tb/cells/sg13g2_tiehi.v"
  echo "tb/cells/sg13g2_tielo.v"
  echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design"
  echo "$bench"
} > "$work/files.f"

start=$(date +%s%N)
"$simulate" "$work/files.f" tb_reset "$work" "$@" > "$log" 2>&1
status=$?
seconds=$(awk -v ns=$(( $(date +%s%N) - start )) 'BEGIN { printf "%.1f", ns / 1e9 }')

# a pass needs exit 0, the pass line and no failure line
summary=$(grep -E '^RESET (PASS|FAIL)' "$log" | tail -n 1)
if [ "$status" -eq 0 ] && [[ "$summary" == "RESET PASS"* ]] && ! grep -q '^RESET FAIL' "$log"; then
  echo "PASS  four-state reset  $seconds s  ${summary#RESET PASS: }"
  exit 0
fi
grep -E '^(unknown|mismatch):' "$log" | head -n 8
echo "FAIL  four-state reset  $seconds s  exit $status  ${summary:-no summary line, see $log}"
exit 1
