#!/bin/bash
# Usage: tb/unit/run_lane_unit.sh [lane counts], run from the repository root. RTL_DIR points at
# another copy of rtl/ to check, SEED and CYCLES change the lane comparison's stimulus and length.
set -euo pipefail

rtl=${RTL_DIR:-rtl}
seed=${SEED:-1}
cycles=${CYCLES:-200000}
build=${BUILD:-build}/lane-unit
mkdir -p "$build"

# verilator 5.046 drops counter updates across a delay in an unrolled loop (its V3Life pass), which
# left the saturation check with no checks counted, so that pass is off
verilate="verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -fno-life
  -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_GLOBAL=-O1 -y $rtl +libext+.sv"

status=0

# every 19-bit value of each residual component through the combine
objects="$build/combine"
if $verilate --top-module combine_saturation_tb --Mdir "$objects" -o combine_saturation_tb \
    tb/unit/combine_saturation_tb.sv > "$objects.build.log" 2>&1; then
  "$objects/combine_saturation_tb" +seed="$seed" > "$objects.log" 2>&1 || status=1
  grep "^FAIL" "$objects.log" || true
  grep "^residual combine: " "$objects.log" || {
    echo "residual combine: no result line, see $objects.log"
    status=1
  }
  grep -q "^residual combine: .* 0 mismatches$" "$objects.log" || status=1
else
  echo "residual combine: build failed, see $objects.build.log"
  status=1
fi

# the lane against the released lane, every lane index of each count
for lanes in ${*:-2 3 4}; do
  objects="$build/lanes$lanes"
  $verilate -GLANES="$lanes" --top-module lane_compare_tb --Mdir "$objects" -o lane_compare_tb \
    tb/unit/reference/reference_*.sv tb/unit/lane_compare_tb.sv > "$objects.build.log" 2>&1 || {
    echo "LANES $lanes: build failed, see $objects.build.log"
    status=1
    continue
  }
  "$objects/lane_compare_tb" +seed="$seed" +cycles="$cycles" > "$objects.log" 2>&1 || status=1
  grep "^FAIL" "$objects.log" | head -n 10 || true
  grep "^LANES $lanes lane " "$objects.log" || true
  matched=$(grep -c "^LANES $lanes lane [0-9]*: .* 0 mismatches$" "$objects.log" || true)
  if [ "$matched" -ne "$lanes" ]; then
    echo "LANES $lanes: $matched of $lanes lanes matched, see $objects.log"
    status=1
  fi
done
exit $status
