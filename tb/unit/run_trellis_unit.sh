#!/bin/bash
# Usage: tb/unit/run_trellis_unit.sh [lane counts], run from the repository root.
set -euo pipefail

build=${BUILD:-build}/trellis-unit
mkdir -p "$build"

python3 tb/unit/trellis_vectors.py "$build/vectors.txt"

sources="rtl/trellis.sv rtl/trellis_control.sv rtl/transition_lane.sv rtl/acs_state_bank.sv
  rtl/acs_select.sv rtl/residual_combine.sv rtl/carry_save_tree.sv rtl/subset_slicer.sv
  rtl/branch_metric.sv tb/unit/trellis_unit_tb.sv"

status=0
for lanes in ${*:-2 3 4}; do
  objects="$build/lanes$lanes"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    -GLANES="$lanes" --top-module trellis_unit_tb --Mdir "$objects" -o trellis_unit_tb \
    $sources > "$objects.build.log" 2>&1 || { echo "LANES $lanes: build failed, see $objects.build.log"; status=1; continue; }
  log="$objects.log"
  if ! "$objects/trellis_unit_tb" +vectors="$build/vectors.txt" > "$log" 2>&1; then
    status=1
  fi
  grep -E "FAIL|passed" "$log" || { echo "LANES $lanes: no result line, see $log"; status=1; }
  grep -q " 0 failed" "$log" || status=1
done
exit $status
