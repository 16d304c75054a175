#!/usr/bin/env bash
# Builds and runs the pod unit testbenches with Verilator.
# Usage: tests/unit/pod/run.sh [record_ingest pod_registers pod_reset_control decode_pod]
set -uo pipefail
cd "$(dirname "$0")/../../.."

build=${POD_UNIT_BUILD:-build/unit/pod}
mkdir -p "$build"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
cells=("$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v")
sram=("$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"
      "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
pod_sram=("${sram[@]}"
          "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
          "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
          "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
top_only="decode_engine|clock_reset_unit|axil_registers|packet_arbiter|predicate_matcher|result_fifo"

declare -A sources
sources[record_ingest]="rtl/record_ingest.sv rtl/sram_2p_1024x32.sv rtl/clock_gate.sv ${sram[*]}"
sources[pod_registers]="rtl/pod_registers.sv rtl/clock_gate.sv"
sources[pod_reset_control]="rtl/pod_reset_control.sv rtl/record_ingest.sv rtl/synchronizer.sv rtl/reset_synchronizer.sv rtl/sram_2p_1024x32.sv rtl/clock_gate.sv ${sram[*]}"
sources[decode_pod]="$(ls rtl/*.sv | grep -v -E "/($top_only)\.sv$" | tr '\n' ' ') ${pod_sram[*]}"

tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(record_ingest pod_registers pod_reset_control decode_pod)
fi

passed=0
failed=0
for test in "${tests[@]}"; do
  # shellcheck disable=SC2086
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
      --top-module "${test}_tb" -Mdir "$build/$test" -o "${test}_tb" \
      "tests/unit/pod/${test}_tb.sv" ${sources[$test]} "${cells[@]}" > "$build/$test.build.log" 2>&1; then
    tail -n 30 "$build/$test.build.log"
    echo "FAIL $test (build)"
    failed=$((failed + 1))
    continue
  fi
  timeout 600 "$build/$test/${test}_tb" > "$build/$test.log" 2>&1
  grep -E '^(FAIL|PASS)' "$build/$test.log" | head -n 12
  if grep -q "^PASS $test" "$build/$test.log"; then
    passed=$((passed + 1))
  else
    tail -n 5 "$build/$test.log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
