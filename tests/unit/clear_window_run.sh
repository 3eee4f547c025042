#!/bin/sh
# Build and run the core_reset clear window unit testbench
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/unit/clear_window}
rtl=${RTL_DIR:-$root/build/eco_1_3/src/rtl}
seed=${SEED:-1}

# The run takes a second or two, so the C++ is built without optimization to
# keep the build short.
mkdir -p "$out"
verilator --binary --timing --timescale 1ps/100fs -Wno-lint -Wno-style -Wno-INITIALDLY \
  -j 2 --top-module clear_window_tb --Mdir "$out" \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  -y "$rtl" -y "$root/sim" \
  "$root/tests/unit/clear_window_tb.sv" > "$out/build.log" 2>&1 || {
    tail -n 30 "$out/build.log"
    echo "clear_window_run: build failed"
    exit 1
  }
"$out/Vclear_window_tb" +seed="$seed" +verilator+seed+"$seed" +verilator+rand+reset+2 \
  > "$out/run.log" 2>&1 || true
grep -E "^(A = |bring-up|  ERROR|  errors|clear_window_tb)" "$out/run.log" || true

# Only the bench's own closing line with no failure passes, and it must
# count exactly the case lines that passed
passed=$(sed -n 's/^clear_window_tb: \([0-9][0-9]*\) passed, 0 failed$/\1/p' "$out/run.log")
cases=$(grep -c '^A = .*: PASS$' "$out/run.log" || true)
if [ -z "$passed" ] || [ "$passed" -eq 0 ] || [ "$passed" -ne "$cases" ]; then
  tail -n 5 "$out/run.log"
  echo "clear_window_run: FAIL"
  exit 1
fi
echo "clear_window_run: PASS"
