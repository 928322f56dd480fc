#!/bin/sh
set -eu

here=$(cd "$(dirname "$0")" && pwd)
rm -rf "$EQ_DIR"
mkdir -p "$EQ_DIR/in"

libs=""
for lib in $EQ_LIBS; do libs="$libs --lib $lib"; done
boxes=""
for box in ${EQ_BLACKBOXES:-}; do boxes="$boxes --blackbox $box"; done
removed=""
for port in ${EQ_REMOVE:-}; do removed="$removed --remove-port $port"; done

# reference, with the added outputs taken off
gatesyn ref --top "$EQ_TOP" $libs $boxes $removed \
    --findings "$EQ_DIR/in/ref.findings" -o "$EQ_DIR/in/ref.v" $EQ_FILES
python3 "$here/strip_ports.py" "$EQ_NETLIST" "$EQ_DIR/in/netlist.v" ${EQ_REMOVE:-}
cp -r "$EQ_STAGES" "$EQ_DIR/in/stages"

# job
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/netlist.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: $EQ_TOP"
    echo "verilog_design2_top: $EQ_TOP"
    echo "liberty_files: [$(echo $EQ_LIBS | sed 's/ /, /g')]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: [$(echo $EQ_CLOCKS | sed 's/ /, /g')]"
    # several clocks: glitches and crossings are left to the crossing check and the bench
    echo "control_rule: off"
    if [ -n "${EQ_CONSTANTS:-}" ]; then echo "constants: {$EQ_CONSTANTS}"; fi
    echo "hints: [in/stages]"
    echo "threads: ${EQ_THREADS:-4}"
    echo "budget_wall_s: ${EQ_BUDGET:-3600}"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$EQ_DIR/job.yaml"

# the checker refuses inputs in its own folder and paths through links, so it runs in the real folder above them
cd "$EQ_DIR"
eqcheck --config job.yaml
