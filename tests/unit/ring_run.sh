#!/usr/bin/env bash
# Builds and runs the register ring testbench in Verilator.
# Usage: tests/unit/ring_run.sh [build folder] [seed]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/unit/ring}
seed=${2:-1}
mkdir -p "$out"

sources=(
  "$root/rtl/rp_sync_bit.v"
  "$root/rtl/rp_clock_gate.v"
  "$root/sim/ICGx2_ASAP7_75t_L.v"
  "$root/rtl/rp_ring_node.v"
  "$root/rtl/rp_counters.v"
  "$root/rtl/rp_config.v"
  "$root/tests/unit/ring_tb.sv"
)

verilator --binary --timing -j 2 -Wno-fatal --top-module ring_tb \
  -Mdir "$out/obj" -o ring_tb "${sources[@]}" > "$out/build.log" 2>&1 \
  || { tail -40 "$out/build.log"; echo "ring_tb: build failed"; exit 1; }

"$out/obj/ring_tb" +seed="$seed" | tee "$out/run.log"

# Only a run that reaches its closing line with no failure passes
grep -q '^ring_tb: [0-9]* passed, 0 failed$' "$out/run.log"
