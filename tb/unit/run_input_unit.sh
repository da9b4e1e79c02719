#!/bin/sh
# input buffer, burst estimator and front end against the model
set -e
cd "$(dirname "$0")/../.."
out=build/input-unit
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p $out
python3 tb/unit/input_vectors.py $out/vectors
verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
  +define+FUNCTIONAL --top-module input_unit_tb -Mdir $out/obj \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  rtl/sram_256x48.sv rtl/derotator.sv rtl/input_buffer.sv rtl/pipelined_multiplier.sv \
  rtl/rsqrt_serial.sv rtl/burst_estimator.sv rtl/front_end.sv tb/unit/input_unit_tb.sv \
  >$out/build.log 2>&1 || { cat $out/build.log; exit 1; }
$out/obj/Vinput_unit_tb +verilator+quiet +vectors=$out/vectors >$out/run.log 2>&1 || status=$?
grep -v -e '^- ' -e ' passed, ' $out/run.log || true
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' $out/run.log || echo "0 passed, 1 failed")
echo "$summary"
case "$summary" in
  *" 0 failed") [ -z "$status" ] ;;
  *) exit 1 ;;
esac
