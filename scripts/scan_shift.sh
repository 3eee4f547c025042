#!/bin/bash
# Scan shift simulation of the placed or routed netlist in Verilator
#
# Usage: scripts/scan_shift.sh [--def FILE | --netlist FILE] [--chains DIR] [--out DIR] [--seed N]
#
# By default the routed netlist of build/layout is taken where it exists, else
# the placed DEF, with the chain files that the layout flow wrote beside it.
set -u -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

layout=build/layout
results=$layout/results/asap7/rp_tile/base
def=""
netlist=""
chains=$results
out=build/scan_shift
seed=1
threads=${SCAN_THREADS:-3}
platform=${SCAN_PLATFORM:-build/platform/asap7_m7}

while [ $# -gt 0 ]; do
  case $1 in
    --def)     def=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --chains)  chains=$2; shift 2 ;;
    --out)     out=$2; shift 2 ;;
    --seed)    seed=$2; shift 2 ;;
    *) echo "scan_shift: unknown argument $1"; exit 2 ;;
  esac
done
if [ -z "$def" ] && [ -z "$netlist" ]; then
  if [ -f $layout/rp_tile_final.v ]; then
    netlist=$layout/rp_tile_final.v
  else
    def=$results/3_place.def
  fi
fi
mkdir -p "$out"
out=$(cd "$out" && pwd)
start=$(date +%s)

# Netlist from the DEF
if [ -n "$def" ]; then
  if [ ! -f "$def" ]; then
    echo "scan_shift: no DEF $def"
    exit 1
  fi
  netlist=$out/netlist.v
  lefs=$platform/lef
  cat > "$out/def_to_verilog.tcl" <<EOF
read_lef $lefs/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $lefs/asap7sc7p5t_28_\${vt}_1x_220121a.lef }
foreach macro {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} { read_lef $lefs/\$macro.lef }
read_def $(realpath "$def")
write_verilog $netlist
EOF
  if ! openroad -exit -no_init -threads "$threads" "$out/def_to_verilog.tcl" > "$out/def_to_verilog.log" 2>&1 ||
     [ ! -s "$netlist" ]; then
    tail -n 20 "$out/def_to_verilog.log"
    echo "scan_shift: no netlist written from $def"
    exit 1
  fi
fi
if [ ! -f "$netlist" ]; then
  echo "scan_shift: no netlist $netlist"
  exit 1
fi
echo "netlist $netlist"

# Cell models
models=$out/models
scripts/cell_models.sh "$models" function || exit 1

# Every cell of the netlist needs a model. Scan flops and clock gates take
# theirs from tests/scan/scan_cells.v, and cells without pins an empty one.
grep -ohE '^ *module +[A-Za-z0-9_]+' "$models"/*.v sim/fake*.v | awk '{print $2}' | sort -u > "$out/modeled.txt"
grep -oE '^ +[A-Za-z][A-Za-z0-9_]+ +\\?[^ ]+ +\(' "$netlist" | awk '{print $1}' | sort -u > "$out/masters.txt"
: > "$models/sequential.v"
missing=0
for master in $(comm -23 "$out/masters.txt" "$out/modeled.txt"); do
  case $master in
    SDFH*) echo "\`RP_SCAN_FLOP($master)" >> "$models/sequential.v" ;;
    ICG*) echo "\`RP_CLOCK_GATE($master)" >> "$models/sequential.v" ;;
    TAPCELL*|FILLER*|DECAP*) echo "module $master; endmodule" >> "$models/sequential.v" ;;
    *) echo "scan_shift: no model for cell $master"; missing=1 ;;
  esac
done
if [ $missing -ne 0 ]; then
  exit 1
fi

# Chain description
tclsh scripts/scan_chains.tcl "$chains" "$out/scan_chains.svh" || exit 1

# Build. The scoped DFG pass and C++ optimization each cost over half a
# minute at this size, and the run takes seconds without them.
obj=$out/obj
rm -rf "$obj"
echo "building in $obj"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --timescale 1ns/1ps --x-initial unique --x-assign unique -fno-dfg-scoped \
    --top-module scan_shift_tb -Mdir "$obj" -o scan_shift -j "$threads" -I"$out" \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
    tests/scan/scan_shift_tb.sv "$netlist" tests/scan/scan_cells.v "$models"/*.v \
    sim/fakeram_256x128.v sim/fakeregfile_64x64.v sim/fakeregfile_128x64.v \
    > "$out/build.log" 2>&1; then
  grep -m 20 "%Error" "$out/build.log"
  echo "scan_shift: build failed, see $out/build.log"
  exit 1
fi
built=$(date +%s)

# Run from a random start
"$obj/scan_shift" +verilator+rand+reset+2 +verilator+seed+"$seed" > "$out/run.log" 2>&1
status=$?
finish=$(date +%s)
grep "^chain\|flops in" "$out/run.log" | tail -n 40
verdict=$(grep -v '^- ' "$out/run.log" | grep -v '^\s*$' | tail -n 1)
echo "build $((built - start)) s, run $((finish - built)) s"
if [ $status -ne 0 ] || [ "$verdict" != "SCAN PASS" ]; then
  grep -m 5 "SCAN FAIL\|%Error" "$out/run.log"
  echo "scan_shift: FAIL (exit $status), see $out/run.log"
  exit 1
fi
echo "scan_shift: PASS"
