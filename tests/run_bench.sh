#!/bin/bash
# Builds the top-level testbench with Verilator and runs each of its runs.
# Usage: tests/run_bench.sh [RUN ...]   (a run is a test name and its plusargs,
# such as workload or "random +seed=3")
set -u
cd "$(dirname "$0")/.."

build=build/bench/verilator
mkdir -p "$build"
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || exit 1

# build again only when a source is newer than the binary
if [ -x "$build/obj/sim" ] && [ -z "$(find tb/rp_tile_tb.sv $files sim -newer "$build/obj/sim" 2>/dev/null)" ]; then
  echo "testbench up to date in $build"
else
  echo "building in $build"
  rm -rf "$build/obj"
fi
if [ ! -x "$build/obj/sim" ] && ! verilator --binary --timing -j 3 -Wno-fatal --timescale 1ns/1ps \
    --top-module rp_tile_tb -Mdir "$build/obj" -o sim \
    tb/rp_tile_tb.sv $files sim/*.v > "$build/build.log" 2>&1; then
  grep -m 20 "%Error" "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 1
fi

# the runs of design.json; "random +seed=N" is an extra test outside them
if [ $# -eq 0 ]; then
  set -- workload peak latency collisions end_of_batch backpressure stalls \
         ring_config review_cases core_reset ring_reset handshake_resets
fi

passed=0
failed=0
for run in "$@"; do
  name=$(echo "$run" | tr ' +=' '_' | tr -s '_')
  log="$build/$name.log"
  start=$(date +%s.%N)
  timeout 300 "$build/obj/sim" +test=$run +period_ns=0.6896 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -v "^- \|^%\|^\[[0-9]*\] %" "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    result=pass
  else
    failed=$((failed + 1))
    result=FAIL
  fi
  printf "%-16s %-4s %6.2f s  %s\n" "$run" "$result" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  if [ $result = FAIL ]; then
    grep -m 3 "BENCH FAIL" "$log"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
