#!/bin/sh
# Build and run the search-path unit testbench for each lane count given (default 4 3 2)
# Environment: RTL_DIR (default rtl), BUILD_DIR, SEED
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/search}
rtl=${RTL_DIR:-$root/rtl}
seed=${SEED:-1}
lanes_list=${*:-"4 3 2"}

for lanes in $lanes_list; do
  out=$build/lanes$lanes
  mkdir -p "$out"
  verilator --binary --timing --timescale-override 1ns/1ps -Wno-lint -Wno-style -Wno-INITIALDLY \
    -j 2 --top-module search_tb -GLANES="$lanes" --Mdir "$out" \
    -y "$rtl" -y "$root/sim" \
    "$root/tests/unit/search_tb.sv" > "$out/build.log" 2>&1 || {
      tail -n 30 "$out/build.log"
      echo "search_run: build failed for LANES $lanes"
      exit 1
    }
  # A run that hangs ends at the time limit and fails below
  timeout 300 "$out/Vsearch_tb" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$out/run.log" 2>&1 || true
  grep -E "^(LANES|case|ERROR)" "$out/run.log" || true
  if ! grep -q "^search_tb PASS" "$out/run.log"; then
    tail -n 5 "$out/run.log"
    echo "search_run: FAIL for LANES $lanes"
    exit 1
  fi
done
echo "search_run: PASS"
