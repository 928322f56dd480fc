#!/bin/bash
# usage: tools/scan_sim.sh FILES.f TOP SEED THREADS
set -uo pipefail

files=$1
top=$2
seed=$3
threads=$4

# four states without timing, so every register starts unknown and only the shifted data can
# clear it
exec poppy sim -f "$files" --top "$top" --timescale 1ns/1ps -nospecify --seed "$seed" \
  --threads 1 --build-threads "$threads"
