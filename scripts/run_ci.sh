#!/usr/bin/env bash
# CI steps in order; every step runs, and the last line counts them
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "   ok ($((SECONDS - start)) s)"
        grep -h "^figures:\|^SIGNOFF\|^pass \|^open " "$log_dir/$name.log" | sed 's/^/   | /'
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAILED ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
        tail -n 25 "$log_dir/$name.log" | sed 's/^/   | /'
    fi
}

# RTL and testbench
step model        python3 model/rp_model.py selftest
step sources      tclsh scripts/landing_sources.tcl --check signoff/rp_tile_sources.toml
step function     make function
step macro-clocks tests/unit/macro_clock_run.sh
step bench-4state make sim-bench-4state
step reset-x      make sim-reset-x

# Synthesis
step synthesis    make synth
step equivalence  make equivalence

# Layout at full size
step placement    make layout-place
step early        make early
step floorplan    make layout-check
step routing      make routed-check
step layout-equivalence make equivalence-layout
step clock-tree   make layout-clock-report
step scan-shift   make sim-scan-shift
step views        make views

# Release 1.2's ECO on the base's routed database, which is release 1.3's base
step eco-layout        make eco-layout
step eco13-base        make eco13-base

# Release 1.3: the patched copy, and the ECO on release 1.2's routed database
step eco13-model       make eco13-model
step eco13-function    make eco13-function
step eco13-macro-clocks make eco13-macro-clocks
step eco13-clear-window make eco13-clear-window
step eco13-lanes       make eco13-lanes
step eco13-search      make eco13-search
step eco13-bench-4state make eco13-bench-4state
step eco13-reset-x     make eco13-reset-x
step eco13-equivalence make eco13-equivalence
step eco13-layout      make eco13-layout
step eco13-floorplan   make eco13-layout-check
step eco13-routing     make eco13-routed-check
step eco13-layout-equivalence make eco13-equivalence-layout
step eco13-clock-tree  make eco13-clock-report
step eco13-scan-shift  make eco13-scan-shift
step eco13-views       make eco13-views

echo
[ ${#failures[@]} -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
