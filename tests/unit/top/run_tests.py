#!/usr/bin/env python3
import os
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
RTL = ROOT / "rtl"
BUILD = Path(os.environ.get("TOP_BUILD", ROOT / "build" / "top"))
SRAM = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

SRAM_MODELS = [
    SRAM / "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    SRAM / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]
CLOCK = [RTL / "clock_gate.sv", RTL / "clock_mux.sv", RTL / "clock_buffer.sv",
         RTL / "synchronizer.sv", RTL / "reset_synchronizer.sv", HERE / "cell_models.sv"]

# The pod is replaced by a model that turns records into packet words: bits 31:0 are
# the word, bit 32 is tlast. Its 128 registers answer the four-phase bus after a delay.
STAND_IN_POD = """\
module decode_pod (
  input  logic        clk_bit,
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        rst_bit_n,
  input  logic        rst_core_n,
  input  logic [63:0] s_rec_tdata,
  input  logic        s_rec_tvalid,
  output logic        s_rec_tready,
  output logic [31:0] pkt_tdata,
  output logic        pkt_tlast,
  output logic        pkt_tvalid,
  input  logic        pkt_tready,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [6:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);
  logic [32:0] queue [16];
  logic [4:0]  head;
  logic [4:0]  tail;
  logic        core_n;
  assign core_n = rst_n & rst_core_n;
  assign s_rec_tready = core_n && (5'(tail - head) < 5'd16);
  assign pkt_tvalid = core_n && (tail != head);
  assign pkt_tdata = queue[head[3:0]][31:0];
  assign pkt_tlast = queue[head[3:0]][32];
  always_ff @(posedge clk_core or negedge core_n) begin
    if (!core_n) begin
      head <= '0;
      tail <= '0;
    end else begin
      if (s_rec_tvalid && s_rec_tready) begin
        queue[tail[3:0]] <= s_rec_tdata[32:0];
        tail <= tail + 5'd1;
      end
      if (pkt_tvalid && pkt_tready) begin
        head <= head + 5'd1;
      end
    end
  end
  logic [31:0] registers [128];
  logic [1:0]  delay;
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= '0;
      delay     <= '0;
      for (int i = 0; i < 128; i++) registers[i] <= 32'h1000 + i;
    end else if (cfg_req && !cfg_ack) begin
      delay <= delay + 2'd1;
      if (delay == 2'd3) begin
        cfg_ack <= 1'b1;
        if (cfg_write) begin
          registers[cfg_addr] <= cfg_wdata;
          cfg_rdata <= '0;
        end else begin
          cfg_rdata <= registers[cfg_addr];
        end
      end
    end else if (!cfg_req) begin
      cfg_ack <= 1'b0;
      delay   <= '0;
    end
  end
  assign scan_out = scan_in;
endmodule
"""

TESTS = {
    "tb_clock_reset": [RTL / "clock_reset_unit.sv"],
    "tb_packet_arbiter": [RTL / "packet_arbiter.sv"],
    "tb_predicate_matcher": [RTL / "predicate_matcher.sv"],
    "tb_result_fifo": [RTL / "result_fifo.sv", RTL / "sram_2p_512x32.sv"] + SRAM_MODELS,
}
TESTS["tb_decode_engine"] = [RTL / name for name in (
    "decode_engine.sv", "clock_reset_unit.sv", "packet_arbiter.sv", "predicate_matcher.sv",
    "result_fifo.sv", "axil_registers.sv", "sram_2p_512x32.sv")] + SRAM_MODELS + [BUILD / "stand_in_pod.sv"]
# Opt-in: the same top with the real pods, to check the configuration bus against them
POD_RTL = sorted(p for p in RTL.glob("*.sv") if p.name not in ("clock_gate.sv", "clock_mux.sv",
    "clock_buffer.sv", "synchronizer.sv", "reset_synchronizer.sv"))
POD_SRAM = [SRAM / name for name in ("RM_IHPSG13_2P_1024x32_c2_bm_bist.v", "RM_IHPSG13_1P_64x64_c2_bm_bist.v",
                                     "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
OPTIONAL = {"tb_engine_pods": POD_RTL + SRAM_MODELS + POD_SRAM}
TESTS["tb_predicate_matcher@8"] = TESTS["tb_predicate_matcher"]
TESTS["tb_predicate_matcher@16"] = TESTS["tb_predicate_matcher"]
TESTS["tb_decode_engine@8"] = TESTS["tb_decode_engine"]
TESTS["tb_decode_engine@16"] = TESTS["tb_decode_engine"]


def run(name, sources):
    bench, _, predicates = name.partition("@")
    work = BUILD / name.replace("@", "_")
    work.mkdir(parents=True, exist_ok=True)
    files = [str(HERE / f"{bench}.sv")] + [str(s) for s in CLOCK + sources]
    build = ["verilator", "--binary", "--timing", "-j", "4", "-DFUNCTIONAL",
             "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--top-module", bench, "--Mdir", str(work / "obj"), "-o", bench] + files
    if predicates:
        build.append(f"-GPREDICATES={predicates}")
    result = subprocess.run(build, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:] + result.stderr[-4000:])
        return False
    try:
        result = subprocess.run([str(work / "obj" / bench)], capture_output=True, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        print("  ERROR simulation timed out")
        return False
    (work / "sim.log").write_text(result.stdout + result.stderr)
    for line in result.stdout.splitlines():
        if line.startswith(("ERROR", "PASS", "FAIL", "  ")) or "clk_bit edge" in line or "latency" in line:
            print(f"  {line}")
    return result.returncode == 0 and f"PASS {bench}" in result.stdout


def main():
    BUILD.mkdir(parents=True, exist_ok=True)
    (BUILD / "stand_in_pod.sv").write_text(STAND_IN_POD)
    selected = sys.argv[1:] or list(TESTS)
    passed = 0
    failed = 0
    for name in selected:
        ok = run(name, TESTS.get(name) or OPTIONAL[name])
        print(f"{'ok  ' if ok else 'FAIL'} {name}")
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
