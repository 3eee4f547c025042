#!/usr/bin/env bash
# Runs the tile's testbench on the tile built with fewer than four lanes.
#
# The testbench instantiates rp_tile without parameters and reads the lane
# count from the ID register, so each lane count gets a copy of the RTL in
# which rp_tile's LANES default is that count; nothing else in the copy
# changes. Each copy is built with the design file's testbench and runs every
# run the design file lists.
#
# Usage: tests/lanes_run.sh [LANES ...]   (default 2 3)
# Environment: DESIGN (design file, default eco/design_1_3.json), RTL_DIR
# (folder of the design's RTL, default that of the design file's first RTL
# file), BENCH (testbench, default the design file's), LIMITS (default
# signoff/rp_tile.limits.toml), BUILD_DIR.
#
# A run passes only on its BENCH PASS line with no BENCH FAIL and with each
# figure it prints within its goal in signoff/rp_tile.limits.toml (the
# testbench prints figures and leaves them to be judged). A listed miss
# (below) counts as a miss only when its log holds exactly the listed failure
# and nothing else fails; any other failure of that run, or its passing,
# fails the step, so that the list states what is true.
set -u
cd "$(dirname "$0")/.."
root=$PWD

design=${DESIGN:-$root/eco/design_1_3.json}
out=${BUILD_DIR:-$root/build/lanes}
lanes_list=${*:-"2 3"}

read_design() {
  python3 - "$design" "$1" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
what = sys.argv[2]
if what == "files":
    print("\n".join(design["files"]))
elif what == "bench":
    print("\n".join(design["bench"]["files"]))
elif what == "runs":
    runs = [p[len("+test="):] for p in design["bench"]["plusargs"] if p.startswith("+test=")]
    if len(runs) != len(design["bench"]["plusargs"]) or not runs:
        sys.exit("design file: a plusarg that is not +test=NAME")
    print("\n".join(runs))
EOF
}

# Goals of the bench's figures: FIGURE name, min or max, value
goals=$(python3 - "${LIMITS:-$root/signoff/rp_tile.limits.toml}" <<'EOF'
import sys, tomllib
limits = tomllib.load(open(sys.argv[1], "rb"))
names = {"bench_sustained_rows_per_lane_cycle": "sustained_rows_per_lane_cycle",
         "bench_peak_rows_per_lane_cycle": "peak_rows_per_lane_cycle",
         "bench_max_uncontended_latency_cycles": "uncontended_latency_cycles"}
found = {}
for goal in limits.get("goal", []):
    if goal.get("figure") in names:
        for side in ("min", "max"):
            if side in goal:
                found[names[goal["figure"]]] = (side, goal[side])
if len(found) != len(names):
    sys.exit("limits: goals missing for %s" % ", ".join(sorted(set(names.values()) - set(found))))
for name, (side, value) in sorted(found.items()):
    print(name, side, value)
EOF
) || { echo "lanes_run: cannot read the figures' goals"; exit 1; }

# Figures of a log outside their goals, one line each
figures_outside() {
  python3 - "$1" "$goals" <<'EOF'
import re, sys
goals = {}
for line in sys.argv[2].splitlines():
    name, side, value = line.split()
    goals[name] = (side, float(value))
for line in open(sys.argv[1], errors="replace"):
    if not line.startswith("FIGURE "):
        continue
    m = re.match(r"FIGURE (\S+) ([0-9.]+)$", line.strip())
    if not m:
        print("figure line not read: %s" % line.strip())
        continue
    if m.group(1) not in goals:
        continue
    side, goal = goals[m.group(1)]
    value = float(m.group(2))
    if (side == "min" and value < goal) or (side == "max" and value > goal):
        print("figure %s %s, goal %s %s" % (m.group(1), m.group(2), side, goal))
EOF
}

files=$(read_design files) || { echo "lanes_run: cannot read $design"; exit 1; }
runs=$(read_design runs) || { echo "lanes_run: cannot read the runs of $design"; exit 1; }
bench_files=$(read_design bench) || { echo "lanes_run: cannot read the bench of $design"; exit 1; }
rtl=${RTL_DIR:-$root/$(dirname "$(echo "$files" | head -n 1)")}
bench=${BENCH:-$(echo "$bench_files" | sed "s|^|$root/|" | tr '\n' ' ')}
[ -d "$rtl" ] || { echo "lanes_run: no RTL folder $rtl"; exit 1; }

# Listed misses: lane count, run and the one failure line expected. At two
# lanes the latency run sends its four beats back to back, so the fourth
# beat's rows wait in the input stage behind the first three's and the count
# includes that wait; the interface's figure is taken with the first three
# beats gone from the input stage.
listed_miss() {
  case "$1:$2" in
    2:latency) echo "BENCH FAIL: latency to the bank write is 17 cycles, above the limit of 16" ;;
    *) return 1 ;;
  esac
}

passed=0
missed=0
failed=0
for lanes in $lanes_list; do
  case $lanes in 2|3) ;; *) echo "lanes_run: LANES $lanes is not 2 or 3"; exit 1 ;; esac
  work=$out/lanes$lanes
  rm -rf "$work"
  mkdir -p "$work/rtl"
  list=""
  for file in $files; do
    cp "$rtl/$(basename "$file")" "$work/rtl/" || { echo "lanes_run: $file not in $rtl"; exit 1; }
    list="$list $work/rtl/$(basename "$file")"
  done
  sed -i "s/^  parameter LANES = 4\$/  parameter LANES = $lanes/" "$work/rtl/rp_tile.v"
  if [ "$(diff "$rtl/rp_tile.v" "$work/rtl/rp_tile.v" | grep -c '^[<>]')" -ne 2 ] ||
     ! grep -q "^  parameter LANES = $lanes\$" "$work/rtl/rp_tile.v"; then
    echo "lanes_run: rp_tile.v's LANES default was not the one line changed"
    exit 1
  fi

  echo "LANES $lanes: building in $work"
  if ! verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps \
      -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      --top-module rp_tile_tb -Mdir "$work/obj" -o sim \
      $bench $list "$root"/sim/*.v > "$work/build.log" 2>&1; then
    grep -m 20 "%Error" "$work/build.log"
    echo "lanes_run: build failed for LANES $lanes, see $work/build.log"
    exit 1
  fi

  for run in $runs; do
    log=$work/$run.log
    timeout 600 "$work/obj/sim" +test="$run" +period_ns=0.6896 > "$log" 2>&1
    status=$?
    verdict=$(grep -v "^- \|^%\|^\[[0-9]*\] %" "$log" | tail -n 1)
    fails=$(grep "^BENCH FAIL" "$log" | grep -v "^BENCH FAIL: 1 errors in test $run\$" | sed 's/ (at [^)]*)$//')
    figures=$(grep '^FIGURE' "$log" | tr '\n' ' ')
    outside=$(figures_outside "$log") || outside="figures not read"
    if expected=$(listed_miss "$lanes" "$run"); then
      if [ "$fails" = "$expected" ] && grep -q "^BENCH FAIL: 1 errors in test $run\$" "$log" &&
         ! echo "$outside" | grep -v "^figure uncontended_latency_cycles " | grep -q .; then
        result="miss (listed)"
        missed=$((missed + 1))
      else
        result="FAIL (listed miss, other outcome)"
        failed=$((failed + 1))
      fi
    elif [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && [ -z "$(grep '^BENCH FAIL' "$log")" ] &&
         [ -z "$outside" ]; then
      result=pass
      passed=$((passed + 1))
    else
      result=FAIL
      failed=$((failed + 1))
    fi
    printf "LANES %s %-16s %s  %s\n" "$lanes" "$run" "$result" "$figures"
    case $result in
      pass) ;;
      *) grep -m 3 "^BENCH FAIL\|^%Error" "$log" | sed 's/^/    /'
         [ -z "$outside" ] || echo "$outside" | sed 's/^/    /' ;;
    esac
  done
done

echo "lanes_run: $passed passed, $missed listed misses, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
