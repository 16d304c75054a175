#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

build=${BENCH_BUILD:-build/bench}
mkdir -p "$build"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

# Zero-delay models of the kit cells behind the clock wrappers
cat > "$build/kit_cells.v" <<'CELLS'
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  reg enable_latched;
  always @(CLK or GATE or SCE)
    if (!CLK) enable_latched = GATE | SCE;
  assign GCLK = CLK & enable_latched;
endmodule

module sg13g2_buf_4 (X, A);
  output X;
  input A;
  assign X = A;
endmodule

module sg13g2_mux2_2 (X, A0, A1, S);
  output X;
  input A0, A1, S;
  assign X = S ? A1 : A0;
endmodule

module sg13g2_a21o_1 (X, A1, A2, B1);
  output X;
  input A1, A2, B1;
  assign X = (A1 & A2) | B1;
endmodule

module sg13g2_and2_1 (X, A, B);
  output X;
  input A, B;
  assign X = A & B;
endmodule
CELLS

# BENCH_RTL replaces the design sources, for example by a stand-in model
rtl=${BENCH_RTL:-$(ls rtl/*.sv)}
macros=$(ls "$sram"/*_core_*.v "$sram"/RM_IHPSG13_*.v | sort -u)

# The lane settings check reads bit recovery's settings_take, which older RTL lacks
checks=
# shellcheck disable=SC2086
if grep -qw settings_take $rtl; then
  checks=-DLANE_SETTINGS_TAKE
fi

if [ -z "${BENCH_NO_BUILD:-}" ]; then
verilator --binary --timing -j 4 ${BENCH_VERILATOR_FLAGS:-} -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL $checks \
  --top-module decode_engine_tb -Mdir "$build/obj" -o decode_engine_tb \
  tb/decode_engine_tb.sv $rtl $macros "$build/kit_cells.v" > "$build/build.log" 2>&1 || {
  tail -n 40 "$build/build.log"
  exit 1
}
fi

# Tests named on the command line, or all of them
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(protocols workload latency frameheavy heavy_bits backpressure config_live
         reset_single reset_length corners timebase_guard)
fi

# A case passes only when it exits 0 within its time-out with BENCH PASS as its last
# line and no BENCH FAIL, because the bench ends every case in $finish, which exits 0
total=0
failed=0
for test in "${tests[@]}"; do
  start=$(date +%s.%N)
  status=0
  # shellcheck disable=SC2086
  timeout 600 "$build/obj/decode_engine_tb" +test="$test" ${BENCH_ARGS:-} +period_ns=5 > "$build/$test.log" 2>&1 || status=$?
  end=$(date +%s.%N)
  seconds=$(echo "$end - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  # Verilator closes with its own report lines, which start with a dash
  last=$(grep -v '^- ' "$build/$test.log" | tail -n 1 || true)
  verdict=pass
  if [ "$status" -ne 0 ]; then
    verdict="FAIL (exit status $status)"
  elif [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$build/$test.log"; then
    verdict=FAIL
  fi
  [ "$verdict" = pass ] || failed=$((failed + 1))
  printf '%-14s %6.2f s  %s: %s\n' "$test" "$seconds" "$verdict" "$last"
done
printf '%-14s %6.2f s\n' total "$total"
echo "$(( ${#tests[@]} - failed )) passed, $failed failed"
[ "$failed" -eq 0 ]
