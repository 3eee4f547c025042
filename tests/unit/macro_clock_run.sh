#!/bin/sh
# Build and run the macro clock unit testbench
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/unit/macro_clock}
rtl=${RTL_DIR:-$root/rtl}
seed=${SEED:-1}

# The run takes under a second, so the C++ is built without optimization
# to keep the build short.
mkdir -p "$out"
verilator --binary --timing --timescale-override 1ns/1ps -Wno-lint -Wno-style -Wno-INITIALDLY \
  -j 3 --top-module macro_clock_tb --Mdir "$out" \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  -y "$rtl" -y "$root/sim" \
  "$root/tests/unit/macro_clock_tb.sv" > "$out/build.log" 2>&1 || {
    tail -n 30 "$out/build.log"
    echo "macro_clock_run: build failed"
    exit 1
  }
"$out/Vmacro_clock_tb" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$out/run.log" 2>&1 || true
grep -E "^(bank|lane|ERROR|[0-9]+ cycles)" "$out/run.log" || true
if ! grep -q "^macro_clock_tb PASS" "$out/run.log"; then
  tail -n 5 "$out/run.log"
  echo "macro_clock_run: FAIL"
  exit 1
fi
echo "macro_clock_run: PASS"
