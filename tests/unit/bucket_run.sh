#!/bin/sh
# Build and run the bucket engine unit testbench for each lane count given (default 4)
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/bucket}
seed=${SEED:-1}
lanes_list=${*:-4}

for lanes in $lanes_list; do
  out=$build/lanes$lanes
  mkdir -p "$out"
  verilator --binary --timing --timescale-override 1ns/1ps -Wno-lint -Wno-style \
    -j 3 --top-module bucket_engine_tb -GLANES="$lanes" --Mdir "$out" \
    -y "$root/rtl" -y "$root/sim" \
    "$root/tests/unit/bucket_engine_tb.sv" > "$out/build.log" 2>&1 || {
      tail -n 30 "$out/build.log"
      echo "bucket_run: build failed for LANES $lanes"
      exit 1
    }
  timeout 600 "$out/Vbucket_engine_tb" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$out/run.log" 2>&1 || true
  grep -E "^(FIGURE|case|ERROR)" "$out/run.log" || true
  if ! grep -q "^bucket_engine_tb PASS" "$out/run.log"; then
    tail -n 5 "$out/run.log"
    echo "bucket_run: FAIL for LANES $lanes"
    exit 1
  fi
done
echo "bucket_run: PASS"
