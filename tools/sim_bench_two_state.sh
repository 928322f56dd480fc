#!/bin/bash
# usage: tools/sim_bench_two_state.sh [-o FOLDER] [TEST ...]
set -uo pipefail
cd "$(dirname "$0")/.."

work=build/tb/two_state
while getopts "o:" option; do
  case "$option" in
    o) work="$OPTARG" ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))

logs=$work/logs
mkdir -p "$logs"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
{
  echo "+define+FUNCTIONAL"
  python3 -c 'import json, os; d = json.load(open(os.environ.get("BENCH_DESIGN", "design.json"))); print("\n".join("+define+" + name for name in d.get("defines", []) + d.get("bench", {}).get("defines", [])))'
  printf '%s\n' tb/cells/*.v
  echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  python3 -c 'import json, os; d = json.load(open(os.environ.get("BENCH_DESIGN", "design.json"))); print("\n".join(d["files"] + d["bench"]["files"]))'
} > "$work/files.f"

mapfile -t settings < <(python3 - <<'EOF'
import json
import os
design = json.load(open(os.environ.get("BENCH_DESIGN", "design.json")))
bench = design["bench"]
print(design["clocks"][0]["period_ns"])
print(bench.get("seconds", 40))
for run in bench["plusargs"]:
    print(run)
EOF
)
period=${settings[0]}
budget=${settings[1]}
runs=("${settings[@]:2}")

# same verdict as tb/run_bench.sh, whose failure words poppy prints under --messages verilator
judge() {
  local log=$1 status=$2
  local last
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
  [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] &&
    ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"
}

selected=()
if [ $# -gt 0 ]; then
  for wanted in "$@"; do
    for run in "${runs[@]}"; do
      [[ "$run" == *"test=$wanted"* ]] && selected+=("$run")
    done
  done
else
  selected=("${runs[@]}")
fi

# the whole bench runs in two states from zero, as Verilator starts it
results=$logs/results.txt
: > "$results"
for plusargs in "${selected[@]}"; do
  name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g' -e 's|=[^,]*/|=|g')
  log="$logs/$name.log"
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  poppy sim -f "$work/files.f" --top tb_dbf --two-state=0 --two-state-module tb_dbf --messages verilator \
    --seed 1 --threads 1 --build-threads "${BUILD_JOBS:-2}" \
    $plusargs "+period_ns=$period" > "$log" 2>&1
  status=$?
  seconds=$(awk -v ns=$(( $(date +%s%N) - start )) 'BEGIN { printf "%.1f", ns / 1e9 }')
  if judge "$log" "$status"; then
    printf "PASS  %-16s %6.1f s\n" "$name" "$seconds"
  else
    printf "FAIL  %-16s %6.1f s  exit %d  %s\n" "$name" "$seconds" "$status" \
      "$(grep -m 1 -e 'BENCH FAIL' -e '%Error' "$log" || tail -n 1 "$log")"
  fi | tee -a "$results"
done

passed=$(grep -c '^PASS' "$results")
failed=$(grep -c '^FAIL' "$results")
sum=$(awk '{ total += $3 } END { printf "%.1f", total }' "$results")
echo "run time: $sum s in all runs, budget $budget s"
over=0
if awk -v sum="$sum" -v budget="$budget" 'BEGIN { exit !(sum > budget) }' && [ ${#selected[@]} -eq ${#runs[@]} ]; then
  echo "the runs take longer than the bench's budget"
  over=1
fi

# failures listed in signoff/pending are known misses, as in tb/run_bench.sh
unlisted=0
while read -r outcome name _; do
  [ "$outcome" = FAIL ] || continue
  if grep -q "^dbf_top:bench:run/$name " signoff/pending 2>/dev/null; then
    echo "listed miss: $name (signoff/pending)"
  else
    unlisted=$((unlisted + 1))
  fi
done < "$results"
echo "$passed passed, $failed failed"
[ "${#selected[@]}" -gt 0 ] && [ "$unlisted" -eq 0 ] && [ "$over" -eq 0 ]
