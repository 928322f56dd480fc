#!/bin/bash
# usage: tests/reset/run_step.sh [rst_n|presetn|shift|capture ...]
set -uo pipefail
cd "$(dirname "$0")/../.."

work=${RESET_BUILD:-build/reset_step}
design=${RESET_DESIGN:-design.json}
simulate=${RESET_SIM:-tools/reset_sim.sh}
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
  echo "tests/reset/tb_reset_step.sv"
} > "$work/files.f"

tests=("$@")
[ ${#tests[@]} -gt 0 ] || tests=(rst_n presetn shift capture)

# a run passes on exit 0 with its pass line and no failure line
failed=0
for test in "${tests[@]}"; do
  log=$work/$test.log
  start=$(date +%s%N)
  "$simulate" "$work/files.f" tb_reset_step "$work" "+test=$test" > "$log" 2>&1
  status=$?
  seconds=$(awk -v ns=$(( $(date +%s%N) - start )) 'BEGIN { printf "%.1f", ns / 1e9 }')
  summary=$(grep -E '^STEP (PASS|FAIL)' "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [[ "$summary" == "STEP PASS"* ]] && ! grep -q -e '^STEP FAIL' -e '^ERROR' -e 'Assertion failed' "$log"; then
    echo "PASS  reset in step, $test  $seconds s  ${summary#STEP PASS: }"
  else
    grep -E '^(violation|mismatch|ERROR):' "$log" | head -n 8
    reason=$summary
    [[ "$summary" == "STEP FAIL"* ]] || reason=$(grep -m 1 -E '^ERROR|Assertion failed' "$log")
    echo "FAIL  reset in step, $test  $seconds s  exit $status  ${reason:-no summary line, see $log}"
    failed=1
  fi
done
[ "$failed" -eq 0 ]
