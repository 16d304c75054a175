#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
build=${BUILD_DIR:-$root/build/bitrec/unit}
mkdir -p "$build"
if [ -z "${UNIT_NO_BUILD:-}" ]; then
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module bit_recovery_tb -Mdir "$build" -o bit_recovery_tb \
  "$here/bit_recovery_tb.sv" \
  "$root/rtl/bit_recovery.sv" "$root/rtl/bit_intake.sv" "$root/rtl/bit_timing.sv" \
  "$root/rtl/bit_lane.sv" "$root/rtl/chunk_builder.sv" "$root/rtl/chunk_server.sv" \
  "$root/rtl/clock_gate.sv" "$root/rtl/carry_select.sv" "$root/rtl/carry_tree.sv" "$root/rtl/threshold.sv" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
fi

# VERDICT
# A run passes only with status 0 and its PASSED line, because a testbench that ends
# in $finish exits 0 whatever it printed
status=0
timeout 600 "$build/bit_recovery_tb" > "$build/run.log" 2>&1 || status=$?
cat "$build/run.log"
if [ "$status" -ne 0 ]; then
  echo "FAIL bit_recovery: exit status $status"
  exit 1
fi
if ! grep -qx PASSED "$build/run.log"; then
  echo "FAIL bit_recovery: no PASSED line"
  exit 1
fi
