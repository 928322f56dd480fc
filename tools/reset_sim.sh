#!/bin/bash
# usage: tools/reset_sim.sh FILES.f TOP WORK [PLUSARG ...]
set -uo pipefail

files=$1
top=$2
work=$3
shift 3
mkdir -p "$work/cache"

# no two-state or register start option, so every register and memory word begins unknown
exec poppy sim -f "$files" --top "$top" --seed 1 --threads 1 --build-threads 3 --cache "$work/cache" "$@"
