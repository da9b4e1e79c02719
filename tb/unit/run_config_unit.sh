#!/usr/bin/env bash
# Builds and runs the configuration unit testbench. Arguments go to the simulation
# (for example +seed=7). RTL_DIR points at another copy of rtl/ to run against.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=${BUILD_DIR:-$root/build/config-unit}
mkdir -p "$out"

verilator --binary --timing -j 2 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module config_unit_tb -Mdir "$out/obj" \
  "$rtl/sync_2ff.sv" "$rtl/handshake_sender.sv" "$rtl/handshake_receiver.sv" \
  "$rtl/settings_link.sv" "$rtl/status_link.sv" "$rtl/reset_sync.sv" "$rtl/ahb_config.sv" \
  "$root/tb/unit/config_unit_tb.sv" > "$out/build.log" 2>&1 || {
  tail -n 40 "$out/build.log"
  echo "0 passed, 1 failed"
  exit 1
}

set +e
"$out/obj/Vconfig_unit_tb" "$@" > "$out/run.log" 2>&1
status=$?
set -e
grep -v '^- ' "$out/run.log" | grep -v 'passed, [0-9]* failed$' || true

summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/run.log" | tail -n 1 || true)
if [ -z "$summary" ]; then
  echo "0 passed, 1 failed"
  echo "no summary line from the testbench (exit status $status)"
  exit 1
fi
echo "$summary"
passed=${summary%% passed*}
failed=${summary#*passed, }
failed=${failed%% failed}
if [ "$status" -ne 0 ] || [ "$failed" -ne 0 ] || [ "$passed" -eq 0 ]; then
  exit 1
fi
