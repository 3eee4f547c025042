#!/bin/bash
# Puts each listed one-line fault of the input stage's gearbox into a copy of
# release 1.3's RTL and runs on it tests/lanes_run.sh (the tile's testbench
# at two and three lanes) and tests/unit/search_run.sh (the search-path unit
# testbench at three and two lanes). A fault is detected when either fails;
# the script fails when a fault is not detected, when its text is not found
# once, or when a build fails. A listed survivor (below) is one that no
# output can show; the script fails when it is detected, so that the list
# states what is true.
#
# Usage: tests/lanes_mutants.sh [FAULT ...]   (default all)
# Environment: RTL_DIR (default build/eco_1_3/src/rtl), BUILD_DIR, JOBS
# (faults run side by side, default 3; each build uses 4 threads).
set -u
cd "$(dirname "$0")/.."
root=$PWD

rtl=${RTL_DIR:-$root/build/eco_1_3/src/rtl}
build=${BUILD_DIR:-$root/build/lanes_mutants}
jobs=${JOBS:-3}
[ -f "$rtl/rp_in_stage.v" ] || { echo "lanes_mutants: no $rtl/rp_in_stage.v"; exit 1; }

# Each fault replaces one text of rp_in_stage.v: name, text of the design,
# text of the fault
fault() {
  python3 - "$1" "$2" <<'PY'
import sys
faults = {
    # the fault of issue 31: the end marker is dropped on any advance
    "end_clear_or": ("(end_pending_q & ~(advance & group_end))",
                     "(end_pending_q & ~(advance | group_end))"),
    "end_clear_without_advance": ("(end_pending_q & ~(advance & group_end))",
                                  "(end_pending_q & ~group_end)"),
    "end_clear_on_advance": ("(end_pending_q & ~(advance & group_end))",
                             "(end_pending_q & ~advance)"),
    "end_set_without_accept": ("end_pending_q <= (accept & s_axis_tlast)",
                               "end_pending_q <= (s_axis_tvalid & s_axis_tlast)"),
    "end_with_first_group": ("assign group_end = end_pending_q & (count_q <= GROUP_ROWS);",
                             "assign group_end = end_pending_q;"),
    "end_after_last_group": ("assign group_end = end_pending_q & (count_q <= GROUP_ROWS);",
                             "assign group_end = end_pending_q & (count_q < GROUP_ROWS);"),
    "room_one_more": ("localparam [3:0] ROOM_LIMIT = LANES[3:0] + 4'd2;",
                      "localparam [3:0] ROOM_LIMIT = LANES[3:0] + 4'd3;"),
    "room_one_less": ("localparam [3:0] ROOM_LIMIT = LANES[3:0] + 4'd2;",
                      "localparam [3:0] ROOM_LIMIT = LANES[3:0] + 4'd1;"),
    "take_full_group": ("((count_q > GROUP_ROWS) ? GROUP_ROWS : count_q)",
                        "GROUP_ROWS"),
    "three_rows_as_four": ("beat_present[2] ? 4'd3", "beat_present[2] ? 4'd4"),
    "rows_without_accept": ("wire [3:0] rows_in = accept ? beat_rows : 4'd0;",
                            "wire [3:0] rows_in = s_axis_tvalid ? beat_rows : 4'd0;"),
    "fill_index_added": ("POSITION[1:0] - count_mid[1:0]", "POSITION[1:0] + count_mid[1:0]"),
    "shift_without_take": ("wire         shift = (take != 4'd0) && (POSITION < count_mid);",
                           "wire         shift = (POSITION < count_mid);"),
    "shift_short_of_tail": ("(slot + step < DEPTH)", "(slot + step < DEPTH - 1)"),
    "fill_one_past": ("(POSITION < count_mid + rows_in)", "(POSITION <= count_mid + rows_in)"),
    "valid_one_more": ("assign group_valid[lane] = (count_q > LANE_INDEX);",
                       "assign group_valid[lane] = (count_q >= LANE_INDEX);"),
}
name, rtl = sys.argv[1], sys.argv[2]
if name == "list":
    print(" ".join(faults))
    sys.exit(0)
if name not in faults:
    sys.exit("no fault named %s" % name)
good, bad = faults[name]
path = rtl + "/rp_in_stage.v"
text = open(path).read()
if text.count(good) != 1:
    sys.exit("the design text of %s is not found exactly once in rp_in_stage.v" % name)
open(path, "w").write(text.replace(good, bad))
PY
}

# fill_one_past also writes the slot just past the rows held. That slot holds
# no row, and a slot comes to hold a row only in a cycle that writes it (a
# fill, or a shift from a slot that holds a row), so the extra write never
# reaches group_valid, group_end or a valid row of group_row; only rows the
# lanes mark invalid differ. Argued, not proved (runs/lanes.rst).
listed_survivor() {
  case $1 in
    fill_one_past) return 0 ;;
    *) return 1 ;;
  esac
}

names=${*:-$(fault list -)}
[ -n "$names" ] || { echo "lanes_mutants: no faults to run"; exit 1; }
mkdir -p "$build"

one() {
  local name=$1
  local tree=$build/$name
  rm -rf "$tree"
  mkdir -p "$tree/rtl"
  cp "$rtl"/*.v "$tree/rtl/"
  if ! fault "$name" "$tree/rtl" > "$tree/result.txt" 2>&1; then
    echo "fault $name: ERROR $(tail -n 1 "$tree/result.txt")" > "$tree/result.txt"
    return
  fi
  RTL_DIR=$tree/rtl BUILD_DIR=$tree/out tests/lanes_run.sh 2 3 > "$tree/run.txt" 2>&1
  local status=$?
  RTL_DIR=$tree/rtl BUILD_DIR=$tree/search tests/unit/search_run.sh 3 2 > "$tree/search.txt" 2>&1
  local search_status=$?
  if ! grep -q "^lanes_run: [0-9]" "$tree/run.txt"; then
    echo "fault $name: ERROR $(grep -m 1 '^lanes_run:' "$tree/run.txt")" > "$tree/result.txt"
    return
  fi
  if grep -q "build failed" "$tree/search.txt"; then
    echo "fault $name: ERROR $(grep -m 1 'build failed' "$tree/search.txt")" > "$tree/result.txt"
    return
  fi
  local tile unit
  if [ $status -eq 0 ]; then
    tile="tile bench passes"
  else
    tile="tile bench: $(grep -c '^LANES .*FAIL' "$tree/run.txt") of 24 runs fail, first $(grep -m 1 '^LANES .*FAIL' "$tree/run.txt" | sed 's/  */ /g')"
  fi
  if [ $search_status -eq 0 ]; then
    unit="search bench passes"
  else
    unit="search bench: $(grep -m 1 '^ERROR\|^search_run: FAIL' "$tree/search.txt")"
  fi
  if [ $status -eq 0 ] && [ $search_status -eq 0 ]; then
    echo "fault $name: NOT detected ($tile; $unit)" > "$tree/result.txt"
  else
    echo "fault $name: detected; $tile; $unit" > "$tree/result.txt"
  fi
}

running=0
for name in $names; do
  one "$name" &
  running=$((running + 1))
  if [ $running -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

failed=0
survived=0
for name in $names; do
  if [ -f "$build/$name/result.txt" ]; then
    line=$(cat "$build/$name/result.txt")
  else
    line="fault $name: ERROR no result"
  fi
  if listed_survivor "$name"; then
    case $line in
      *": NOT detected"*)
        line="${line/NOT detected/survives (listed)}"
        survived=$((survived + 1)) ;;
      *)
        line="$line (listed survivor, other outcome)"
        failed=$((failed + 1)) ;;
    esac
  else
    case $line in *": detected;"*) ;; *) failed=$((failed + 1)) ;; esac
  fi
  echo "$line"
done

total=$(echo $names | wc -w)
if [ $failed -ne 0 ]; then
  echo "lanes_mutants: FAIL, $failed of $total not detected, not run or not as listed"
  exit 1
fi
echo "lanes_mutants: PASS, $((total - survived)) of $total detected, $survived listed survivors"
