#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
work=${BUILD_DIR:-$root/build/framer/unit}
mkdir -p "$work"
cd "$work"
verilator --binary --timing -j 4 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module frame_decoder_tb -o frame_decoder_tb \
  "$here/frame_decoder_tb.sv" "$here/clock_gate_model.sv" \
  "$root/rtl/frame_decoder.sv" "$root/rtl/frame_segment.sv" "$root/rtl/can_stuff_scan.sv" "$root/rtl/packet_writer.sv" \
  "$root/rtl/sram_1p_64x64.sv" "$root/rtl/sram_2p_512x32.sv" \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
./obj_dir/frame_decoder_tb "$@"
