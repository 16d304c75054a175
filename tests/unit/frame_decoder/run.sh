#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
work=${BUILD_DIR:-$root/build/framer/unit}
mkdir -p "$work"
cd "$work"
if [ -z "${UNIT_NO_BUILD:-}" ]; then
verilator --binary --timing -j 4 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module frame_decoder_tb -o frame_decoder_tb \
  "$here/frame_decoder_tb.sv" "$here/clock_gate_model.sv" \
  "$root/rtl/frame_decoder.sv" "$root/rtl/frame_segment.sv" "$root/rtl/can_stuff_scan.sv" "$root/rtl/packet_writer.sv" \
  "$root/rtl/sram_1p_64x64.sv" "$root/rtl/sram_2p_512x32.sv" \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
fi

# VERDICT
# A run passes only with status 0 and its PASS line, because a testbench that ends in
# $finish exits 0 whatever it printed
status=0
timeout 600 ./obj_dir/frame_decoder_tb "$@" > run.log 2>&1 || status=$?
cat run.log
if [ "$status" -ne 0 ]; then
  echo "FAIL frame_decoder: exit status $status"
  exit 1
fi
if ! grep -qx PASS run.log; then
  echo "FAIL frame_decoder: no PASS line"
  exit 1
fi
