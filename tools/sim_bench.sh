#!/bin/bash
# usage: tools/sim_bench.sh [-s SEED] [-o FOLDER] [TEST ...]
set -uo pipefail
cd "$(dirname "$0")/.."

seed=1
work=build/tb/poppy
while getopts "s:o:" option; do
  case "$option" in
    s) seed="$OPTARG" ;;
    o) work="$OPTARG" ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))

logs=$work/logs
mkdir -p "$logs" "$work/cache"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
{
  echo "+define+FUNCTIONAL"
  python3 -c 'import json, os; d = json.load(open(os.environ.get("BENCH_DESIGN", "design.json"))); print("\n".join("+define+" + name for name in d.get("defines", []) + d.get("bench", {}).get("defines", [])))'
  echo "tb/cells/sg13g2_slgcp_1.v"
  echo "tb/cells/sg13g2_mux2_2.v"
  echo "tb/cells/sg13g2_inv_2.v"
  echo "tb/cells/sg13g2_tiehi.v"
  echo "tb/cells/sg13g2_tielo.v"
  echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  python3 -c 'import json, os; d = json.load(open(os.environ.get("BENCH_DESIGN", "design.json"))); print("\n".join(d["files"] + d["bench"]["files"]))'
} > "$work/files.f"

period=$(python3 -c 'import json, os; print(json.load(open(os.environ.get("BENCH_DESIGN", "design.json")))["clocks"][0]["period_ns"])')
mapfile -t runs < <(python3 -c 'import json, os; print("\n".join(json.load(open(os.environ.get("BENCH_DESIGN", "design.json")))["bench"]["plusargs"]))')

passed=0
failed=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g' -e 's|=[^,]*/|=|g')
  if [ $# -gt 0 ]; then
    wanted=0
    for pick in "$@"; do [[ "$plusargs" == *"test=$pick"* ]] && wanted=1; done
    [ "$wanted" -eq 1 ] || continue
  fi
  log="$logs/$name.log"
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  poppy sim -f "$work/files.f" --top tb_dbf --seed "$seed" --threads 1 --build-threads "${BUILD_JOBS:-4}" \
    --cache "$work/cache" $plusargs "+period_ns=$period" > "$log" 2>&1
  status=$?
  seconds=$(awk -v ns=$(( $(date +%s%N) - start )) 'BEGIN { printf "%.1f", ns / 1e9 }')
  last=$(grep -v '^\s*$' "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    printf "PASS  %-16s %6.1f s\n" "$name" "$seconds"
    passed=$((passed + 1))
  else
    printf "FAIL  %-16s %6.1f s  exit %d  %s\n" "$name" "$seconds" "$status" "$(grep -m 1 'BENCH FAIL' "$log" || tail -n 1 "$log")"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
