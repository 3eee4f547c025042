#!/bin/bash
# Puts each known fault into a copy of the bucket engine and runs the unit testbench on it; every one must fail
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/bucket_mutants}
lanes=${LANES:-4}

# Each fault replaces one place of the design: file, text of the design, text of the fault
patch() {
  python3 - "$1" "$2" <<'PY'
import sys
faults = {
    "bypass": ("rp_slot_assign.v",
               "assign read_bypass[i] = announce_valid & announce_bucket == bucket;",
               "assign read_bypass[i] = 1'b0;"),
    "snoop": ("rp_slot_assign.v",
              "assign hold_snoop[i] = s2_valid[i] & ~s2_move_rows & announce_valid",
              "assign hold_snoop[i] = 1'b0 & ~s2_move_rows & announce_valid"),
    "forward": ("rp_slot_assign.v",
                "assign read_forward[i] = |forward_hit | |written_hit;",
                "assign read_forward[i] = 1'b0;"),
    "inflight": ("rp_flush_reader.v",
                 "assign proceed = candidate_valid & (candidate_started | ~query_hit);",
                 "assign proceed = candidate_valid;"),
    "depth": ("rp_bucket_engine.v",
              "localparam DEPTH       = 4;",
              "localparam DEPTH       = 5;"),
    "hold": ("rp_out_stage.v",
             "always @(posedge out_clk) begin\n    if (take) begin",
             "always @(posedge out_clk) begin\n    if (1'b1) begin"),
}
name, rtl = sys.argv[1], sys.argv[2]
if name == "list":
    print(" ".join(faults))
    sys.exit(0)
file, good, bad = faults[name]
path = rtl + "/" + file
text = open(path).read()
if text.count(good) != 1:
    print("the design text of %s is not found exactly once in %s" % (name, file))
    sys.exit(1)
open(path, "w").write(text.replace(good, bad))
PY
}

names=$(patch list -) || exit 1
failed=0
for name in $names; do
  tree=$build/$name
  rm -rf "$tree"
  mkdir -p "$tree/tests/unit"
  cp -r "$root/rtl" "$tree/rtl"
  ln -s "$root/sim" "$tree/sim"
  cp "$root/tests/unit/bucket_engine_tb.sv" "$root/tests/unit/bucket_run.sh" "$tree/tests/unit/"
  if ! patch "$name" "$tree/rtl"; then
    failed=1
    continue
  fi

  BUILD_DIR=$tree/out "$tree/tests/unit/bucket_run.sh" "$lanes" > "$tree/run.txt" 2>&1
  if grep -q "build failed" "$tree/run.txt"; then
    echo "mutant $name: build failed, see $tree/run.txt"
    failed=1
  elif grep -q "^bucket_run: PASS" "$tree/run.txt"; then
    echo "mutant $name: NOT detected"
    failed=1
  else
    echo "mutant $name: detected, $(grep -m 1 '^ERROR' "$tree/run.txt" || echo 'no ERROR line')"
  fi
done

if [ $failed -ne 0 ]; then
  echo "bucket_mutants: FAIL"
  exit 1
fi
echo "bucket_mutants: PASS"
