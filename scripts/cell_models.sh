#!/bin/bash
# Run-time copies of the ASAP7 cell models for every threshold voltage
#
# Usage: scripts/cell_models.sh FOLDER tables|function
#
# The kit ships RVT models only, so each copy renames the cells to its
# voltage. "tables" keeps every group with its UDP tables, for a four-state
# simulator. "function" leaves out the sequential group and the tables, which
# Verilator does not take; the scan flops then come from tests/scan/scan_cells.v.
set -u -o pipefail

folder=${1:-}
kind=${2:-}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
case $kind in
  tables)   groups="AO INVBUF OA SIMPLE SEQ" ;;
  function) groups="AO INVBUF OA SIMPLE" ;;
  *) echo "usage: cell_models.sh FOLDER tables|function"; exit 2 ;;
esac

rm -rf "$folder"
mkdir -p "$folder"
for group in $groups; do
  source_file=$(ls "$cells"/asap7sc7p5t_${group}_RVT_TT_*.v 2>/dev/null | head -n 1)
  if [ -z "$source_file" ]; then
    echo "cell_models: no models for $group in $cells"
    exit 1
  fi
  for vt in R L SL; do
    if [ "$kind" = function ]; then
      sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\([ (]\)/_ASAP7_75t_${vt}\1/" \
        "$source_file" > "$folder/${group}_${vt}.v" || exit 1
    else
      sed -e "s/_ASAP7_75t_R\([ (]\)/_ASAP7_75t_${vt}\1/" "$source_file" > "$folder/${group}_${vt}.v" || exit 1
    fi
  done
done
