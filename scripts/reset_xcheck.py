#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import sim_models  # noqa: E402

CLOCK_PERIOD_NS = 5.0
RESET_CYCLES = 64
SETTLE_CYCLES = 4        # reset cycles before the outputs are first sampled
IDLE_CYCLES = 400
SIM_TIMEOUT_S = 1800

CONTROL_OUTPUTS = {
    "decode_pod": ["s_rec_tready", "pkt_tvalid", "pkt_tlast", "cfg_ack", "scan_out"],
    "decode_engine": ["s_rec0_tready", "s_rec1_tready", "s_rec2_tready", "s_rec3_tready",
                      "m_res_tvalid", "m_res_tlast", "trigger",
                      "s_axil_awready", "s_axil_wready", "s_axil_bvalid",
                      "s_axil_arready", "s_axil_rvalid",
                      "core_phase", "cfg_phase", "scan_out"],
}


def fail(out, message):
    print(message, file=sys.stderr)
    (out / "report.txt").write_text(f"RESET XCHECK FAIL: {message}\n")
    print(f"RESET XCHECK FAIL: {message}")
    sys.exit(1)


def cut_resets(text, instances):
    """Tie the reset pin of each named flop inactive."""
    for name in instances:
        head = re.search(rf"^\s*sg13g2_\w+\s+{re.escape(name)}\s+\(", text, flags=re.M)
        if not head:
            raise RuntimeError(f"flop {name} not found in the netlist")
        close = text.index(");", head.end())
        block = text[head.end():close]
        patched, count = re.subn(r"\.RESET_B\([^)]*\)", ".RESET_B(1'b1)", block)
        if count != 1:
            raise RuntimeError(f"{name} has no reset pin")
        text = text[:head.end()] + patched + text[close:]
    return text


def input_value(name):
    if name in ("rst_bit_n", "rst_core_n", "rst_cfg_n") or name.endswith("ready"):
        return "1'b1"
    return "0"


def testbench(level, ports, controls):
    # The pod's clk_core is held low in reset and started as the top's divider starts
    # it, rising with the fourth clk_bit rising edge after rst_n is released
    divided = "clk_core" in ports
    half = CLOCK_PERIOD_NS / 2
    outputs = [name for name, (direction, _) in ports.items() if direction == "output"]

    # CLOCKS AND INPUTS
    lines = ["`timescale 1ns/10ps", "module reset_xcheck_tb;", "",
             "  reg clk_bit = 1'b0;", "  reg rst_n = 1'b0;"]
    if divided:
        lines += ["  reg clk_core = 1'b0;", "  reg core_run = 1'b0;"]
    lines += ["  reg in_reset = 1'b1;", "  reg sampling = 1'b0;", "  integer cycle = 0;", "",
              "  always begin", f"    #{half} clk_bit = 1'b1;"]
    if divided:
        lines.append("    if (core_run) clk_core = ~clk_core;")
    lines += [f"    #{half} clk_bit = 1'b0;", "  end", ""]
    for name, (direction, width) in ports.items():
        if name in ("clk_bit", "clk_core", "rst_n"):
            continue
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            lines.append(f"  reg {vector}{name} = {input_value(name)};")
        else:
            lines.append(f"  wire {vector}{name};")
    lines.append("")

    # DESIGN
    lines += [f"  {level} dut (", ",\n".join(f"    .{name}({name})" for name in ports), "  );", ""]

    # MONITOR
    for name in outputs:
        lines += [f"  integer reset_x_{name} = 0;", f"  integer idle_x_{name} = 0;",
                  f"  integer first_x_{name} = -1;"]
    lines += ["", "  always @(negedge clk_bit) begin", "    cycle = cycle + 1;",
              "    if (sampling) begin"]
    for name in outputs:
        lines += [f"      if ((^{name}) === 1'bx) begin",
                  f"        if (in_reset) reset_x_{name} = reset_x_{name} + 1;",
                  f"        else idle_x_{name} = idle_x_{name} + 1;",
                  f"        if (first_x_{name} < 0) first_x_{name} = cycle;",
                  "      end"]
    lines += ["    end", "  end", ""]

    # SEQUENCE
    lines += ["  initial begin",
              f"    repeat ({SETTLE_CYCLES}) @(negedge clk_bit);",
              "    sampling = 1'b1;",
              f"    repeat ({RESET_CYCLES - SETTLE_CYCLES}) @(negedge clk_bit);",
              "    #0.1 rst_n = 1'b1;",
              "    in_reset = 1'b0;"]
    if divided:
        lines += ["    repeat (3) @(posedge clk_bit);", "    core_run = 1'b1;"]
    lines += [f"    repeat ({IDLE_CYCLES}) @(negedge clk_bit);", "    #0.1;"]
    for name in outputs:
        kind = "control" if name in controls else "data"
        lines.append(f'    $display("port {name} {kind} %0d %0d %0d %h", '
                     f"reset_x_{name}, idle_x_{name}, first_x_{name}, {name});")
    lines += ['    $display("cycles %0d", cycle);', "    $finish;", "  end", "", "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(
        description="Four-state simulation from power-up through rst_n: no control output "
                    "may be unknown after the reset has taken hold.")
    parser.add_argument("level", choices=sorted(CONTROL_OUTPUTS))
    parser.add_argument("--netlist", help="gate netlist of the level "
                        "(default build/LEVEL/results/1_2_yosys.v)")
    parser.add_argument("--pod-netlist", help="gate netlist of decode_pod, read with the top "
                        "(default build/decode_pod/results/1_2_yosys.v)")
    parser.add_argument("--cut-resets", help="file naming flops whose reset is cut in a copy of "
                        "the netlist, one a line")
    parser.add_argument("--out", help="work folder (default build/h_checks/reset_LEVEL)")
    args = parser.parse_args()

    level = args.level
    out = Path(args.out or f"build/h_checks/reset_{level}")
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("report.txt", "sim.log", "sim"):
        (out / stale).unlink(missing_ok=True)

    netlist = Path(args.netlist or f"build/{level}/results/1_2_yosys.v")
    netlists = [netlist]
    if level == "decode_engine":
        netlists.append(Path(args.pod_netlist or "build/decode_pod/results/1_2_yosys.v"))

    # INPUTS
    for path in netlists:
        if not path.is_file():
            fail(out, f"netlist {path} is missing")
    for path in (sim_models.CELLS, sim_models.PRIMITIVES):
        if not path.is_file():
            fail(out, f"kit model {path} is missing")
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(out, f"{tool} is not installed")

    # Netlists are copied first, because the flow may rewrite its results meanwhile
    copies = []
    sources = []
    for index, path in enumerate(netlists):
        copy = out / f"netlist{index}.v"
        text = path.read_text()
        if index == 0 and args.cut_resets:
            names = [line.strip() for line in Path(args.cut_resets).read_text().splitlines()
                     if line.strip() and not line.startswith("#")]
            try:
                text = cut_resets(text, names)
            except RuntimeError as error:
                fail(out, str(error))
        copy.write_text(text)
        copies.append(copy)
        sources.append(text)

    # MODELS
    cells = out / "cells.v"
    try:
        sim_models.kit_cells(cells)
        ports = sim_models.module_ports(sources[0], level)
    except RuntimeError as error:
        fail(out, str(error))
    srams = sorted(set(sum((sim_models.sram_models(text) for text in sources), [])))
    for path in srams:
        if not path.is_file():
            fail(out, f"SRAM model {path} is missing")

    controls = CONTROL_OUTPUTS[level]
    missing = [name for name in controls if ports.get(name, ("", 0))[0] != "output"]
    if missing:
        fail(out, f"no output port {', '.join(missing)} on {level}")

    bench = out / "tb.v"
    bench.write_text(testbench(level, ports, controls))

    # SIMULATION
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "reset_xcheck_tb",
                       "-o", str(out / "sim"), str(bench), str(cells),
                       str(sim_models.PRIMITIVES)] + [str(p) for p in srams + copies]
    with open(out / "sim.log", "w") as log:
        log.write(" ".join(compile_command) + "\n")
        log.flush()
        try:
            result = subprocess.run(compile_command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=SIM_TIMEOUT_S)
            if result.returncode != 0:
                fail(out, f"iverilog failed, see {out / 'sim.log'}")
            result = subprocess.run(["vvp", "-n", str(out / "sim")], stdout=subprocess.PIPE,
                                    stderr=subprocess.STDOUT, text=True, timeout=SIM_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            fail(out, f"simulation timed out after {SIM_TIMEOUT_S} s")
        log.write(result.stdout)

    # RESULTS
    found = {}
    cycles = None
    for line in result.stdout.splitlines():
        fields = line.split()
        if len(fields) == 7 and fields[0] == "port":
            found[fields[1]] = (fields[2], int(fields[3]), int(fields[4]), int(fields[5]),
                                fields[6])
        elif len(fields) == 2 and fields[0] == "cycles":
            cycles = int(fields[1])
    outputs = [name for name, (direction, _) in ports.items() if direction == "output"]
    if cycles is None or any(name not in found for name in outputs):
        fail(out, f"simulation ended early, see {out / 'sim.log'}")

    report = [
        f"Four-state reset simulation of {level} (Icarus Verilog, kit cell and SRAM models)",
        "Netlists: " + ", ".join(str(path) for path in netlists),
    ]
    if args.cut_resets:
        report.append(f"Resets cut as listed in {args.cut_resets}")
    report += [
        f"Power-up with every flop and memory unknown, rst_n low for {RESET_CYCLES} clk_bit "
        f"cycles of {CLOCK_PERIOD_NS:g} ns, then {IDLE_CYCLES} cycles of idle.",
        "Other resets high, valid and request inputs low, ready inputs high, test_mode, "
        "scan_en and scan_clk low.",
        f"Outputs sampled at every clk_bit falling edge from cycle {SETTLE_CYCLES} of the "
        f"reset; {cycles} cycles simulated.",
        "",
        f"{'port':<16} {'kind':<8} {'unknown in reset':>17} {'unknown after':>14} {'first':>6}"
        f"  {'last value':<16}",
    ]
    failed = []
    for name in outputs:
        kind, in_reset, after, first, value = found[name]
        report.append(f"{name:<16} {kind:<8} {in_reset:>17} {after:>14} "
                      f"{first if first >= 0 else '-':>6}  {value}")
        if kind == "control" and in_reset + after > 0:
            failed.append(name)
    report.append("")
    report.append("RESET XCHECK PASS" if not failed else f"RESET XCHECK FAIL: {' '.join(failed)}")
    (out / "report.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
