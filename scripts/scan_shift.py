#!/usr/bin/env python3
import argparse
import json
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_cone  # noqa: E402
import sim_models  # noqa: E402

SCAN_PERIOD_NS = 40.0
MARGIN = 64              # bits shifted past the longest chain
LEADER = "0011" * 4      # every pattern starts with this, the rest is pseudo-random
SIM_TIMEOUT_S = 1800
POD_SCAN_WIDTH = 4


class CheckError(Exception):
    pass


def port_bit(name, port):
    match = re.fullmatch(rf"{port}\[(\d+)\]", name)
    if not match:
        raise CheckError(f"chain port {name} is not a bit of {port}")
    return int(match.group(1))


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return f"\\{name} "


def load_chains(level, chain_file, pod_chain_file):
    """Chains of a level as (index, scan_in bit, scan_out bit, [(instance path, cell)]).

    At the top, a pod chain that the chain file leaves out is taken from the pod's chain
    file by the assignment in the interface note (Block ports): pod i carries chains 4i
    to 4i+3."""
    data = json.loads(Path(chain_file).read_text())
    if data.get("level") != level:
        raise CheckError(f"{chain_file} describes {data.get('level')}, not {level}")
    entries = list(data["chains"])
    assigned = []
    pod_chains = {}
    if level == "decode_engine":
        pod_data = json.loads(Path(pod_chain_file).read_text())
        if pod_data.get("level") != "decode_pod":
            raise CheckError(f"{pod_chain_file} is not the chain file of decode_pod")
        pod_chains = {entry["index"]: entry for entry in pod_data["chains"]}
        listed = {entry["index"] for entry in entries}
        for index in range(4 * POD_SCAN_WIDTH):
            if index not in listed:
                entries.append({"index": index, "scan_in": f"scan_in[{index}]",
                                "scan_out": f"scan_out[{index}]",
                                "instance": f"u_pod{index // POD_SCAN_WIDTH}",
                                "pod_chain": index % POD_SCAN_WIDTH})
                assigned.append(index)

    chains = []
    for chain in entries:
        scan_in = port_bit(chain["scan_in"], "scan_in")
        scan_out = port_bit(chain["scan_out"], "scan_out")
        if "cells" in chain:
            cells = [("", name) for name in chain["cells"]]
        else:
            inner = pod_chains.get(chain["pod_chain"])
            if inner is None:
                raise CheckError(f"decode_pod has no chain {chain['pod_chain']}")
            cells = [(chain["instance"], name) for name in inner["cells"]]
        if not cells:
            raise CheckError(f"chain {chain['index']} has no cells")
        chains.append((chain["index"], scan_in, scan_out, cells))
    return chains, assigned


def patterns(chains, cycles):
    bits = {}
    for index, _, _, _ in chains:
        draw = random.Random(1000 + index)
        tail = "".join(draw.choice("01") for _ in range(cycles - len(LEADER)))
        bits[index] = [int(bit) for bit in LEADER + tail]
    return bits


def bypass(text, chains, chain_index, position):
    """Feed one cell's scan input from the cell before it, so the chain skips a flop."""
    chain = next((chain for chain in chains if chain[0] == chain_index), None)
    if chain is None or not 2 <= position < len(chain[3]):
        raise CheckError(f"chain {chain_index} has no cell {position} to bypass")
    if chain[3][position][0]:
        raise CheckError(f"chain {chain_index} runs through a pod; bypass a cell of this level")

    def scan_input(name, replacement=None):
        head = re.search(rf"^\s*sg13g2_sdf\w+\s+{re.escape(verilog_name(name))}\s*\(",
                         text, flags=re.M)
        if not head:
            raise CheckError(f"scan flop {name} not found in the netlist")
        close = text.index(");", head.end())
        pin = re.search(r"\.SCD\(([^()]*)\)", text[head.end():close])
        if not pin:
            raise CheckError(f"scan flop {name} has no scan input")
        if replacement is None:
            return pin.group(1)
        start = head.end() + pin.start(1)
        return text[:start] + replacement + text[head.end() + pin.end(1):]

    previous = scan_input(chain[3][position - 1][1])
    return scan_input(chain[3][position][1], previous)


def testbench(level, ports, chains, bits, cycles):
    half = SCAN_PERIOD_NS / 2
    scan_width = ports["scan_in"][1]
    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;", ""]

    # CLOCKS AND INPUTS
    # Shift mode with every reset inactive. The pod's two clock ports both carry the
    # scan clock, and at the top clk_bit is held low because test_mode selects scan_clk.
    fixed = {"test_mode": "1'b1", "scan_en": "1'b1", "rst_n": "1'b1", "rst_bit_n": "1'b1",
             "rst_core_n": "1'b1", "rst_cfg_n": "1'b1"}
    lines += ["  reg clock = 1'b0;",
              f"  reg [{scan_width - 1}:0] stimulus [0:{cycles - 1}];",
              "  integer cycle;", ""]
    for name, (direction, width) in ports.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if name in ("clk_core", "scan_clk") or (name == "clk_bit" and "clk_core" in ports):
            lines.append(f"  wire {name} = clock;")
        elif direction == "input" and name == "scan_in":
            lines.append(f"  reg {vector}{name} = 0;")
        elif direction == "input":
            lines.append(f"  wire {vector}{name} = {fixed.get(name, '0')};")
        else:
            lines.append(f"  wire {vector}{name};")
    lines.append("")

    # DESIGN
    lines += [f"  {level} dut (", ",\n".join(f"    .{name}({name})" for name in ports), "  );", ""]

    # COUNTERS
    for index, _, _, _ in chains:
        lines += [f"  integer out_checked_{index} = 0;", f"  integer out_errors_{index} = 0;",
                  f"  integer out_first_{index} = -1;", f"  integer cell_errors_{index} = 0;",
                  f"  integer cell_first_{index} = -1;"]
    lines.append("")

    # The chain's last cell drives scan_out, so after k edges it shows the bit shifted
    # in at cycle k - length
    lines += ["  task check_outputs;", "    begin"]
    for index, scan_in, scan_out, cells in chains:
        length = len(cells)
        lines += [f"      if (cycle >= {length}) begin",
                  f"        out_checked_{index} = out_checked_{index} + 1;",
                  f"        if (scan_out[{scan_out}] !== stimulus[cycle - {length}][{scan_in}]) begin",
                  f"          out_errors_{index} = out_errors_{index} + 1;",
                  f"          if (out_first_{index} < 0) out_first_{index} = cycle;",
                  "        end",
                  "      end"]
    lines += ["    end", "  endtask", ""]

    # SHIFT
    lines += ["  initial begin",
              '    $readmemb("stimulus.mem", stimulus);',
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "      scan_in = stimulus[cycle];",
              f"      #{half};",
              "      check_outputs;",
              "      clock = 1'b1;",
              f"      #{half} clock = 1'b0;",
              "    end",
              f"    #{half};",
              "    check_outputs;", ""]

    # CELLS
    # After the last edge, cell p of a chain holds the bit shifted in p cycles before it
    for index, _, _, cells in chains:
        pattern = bits[index]
        for position, (instance, name) in enumerate(cells):
            path = f"dut.{instance + '.' if instance else ''}{verilog_name(name)}.Q"
            expected = pattern[cycles - 1 - position]
            lines += [f"    if ({path} !== 1'b{expected}) begin",
                      f"      cell_errors_{index} = cell_errors_{index} + 1;",
                      f"      if (cell_first_{index} < 0) cell_first_{index} = {position};",
                      "    end"]
    lines.append("")
    for index, _, _, cells in chains:
        lines.append(f'    $display("chain {index} {len(cells)} %0d %0d %0d %0d %0d", '
                     f"out_checked_{index}, out_errors_{index}, out_first_{index}, "
                     f"cell_errors_{index}, cell_first_{index});")
    lines += ['    $display("cycles %0d", cycle);', "    $finish;", "  end", "", "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(
        description="Shift a pattern through every scan chain of a level's netlist and check "
                    "the scan outputs and every chain cell.")
    parser.add_argument("level", choices=["decode_pod", "decode_engine"])
    parser.add_argument("--netlist", help="netlist of the level "
                        "(default build/LEVEL/results/6_final.v)")
    parser.add_argument("--chains", help="chain file of the level "
                        "(default build/LEVEL/reports/scan_chains.json)")
    parser.add_argument("--pod-netlist", help="netlist of decode_pod, read with the top "
                        "(default build/decode_pod/results/6_final.v)")
    parser.add_argument("--pod-chains", help="chain file of decode_pod, read with the top "
                        "(default build/decode_pod/reports/scan_chains.json)")
    parser.add_argument("--bypass", help="file naming a chain and a cell position whose flop "
                        "is left out of the chain in a copy of the netlist")
    parser.add_argument("--out", help="work folder (default build/h_checks/scan_LEVEL)")
    args = parser.parse_args()

    level = args.level
    out = Path(args.out or f"build/h_checks/scan_{level}").absolute()
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("report.txt", "sim.log", "sim"):
        (out / stale).unlink(missing_ok=True)

    def fail(message):
        print(message, file=sys.stderr)
        (out / "report.txt").write_text(f"SCAN SHIFT FAIL: {message}\n")
        print(f"SCAN SHIFT FAIL: {message}")
        sys.exit(1)

    netlists = [Path(args.netlist or f"build/{level}/results/6_final.v")]
    chain_file = Path(args.chains or f"build/{level}/reports/scan_chains.json")
    pod_chain_file = Path(args.pod_chains or "build/decode_pod/reports/scan_chains.json")
    inputs = netlists + [chain_file]
    if level == "decode_engine":
        netlists.append(Path(args.pod_netlist or "build/decode_pod/results/6_final.v"))
        inputs += [netlists[1], pod_chain_file]

    # INPUTS
    for path in inputs + [sim_models.CELLS, sim_models.PRIMITIVES]:
        if not path.is_file():
            fail(f"{path} is missing")
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")

    # Netlists and chain files are copied first, because the flow may rewrite them meanwhile
    sources = [path.read_text() for path in netlists]
    shutil.copyfile(chain_file, out / "chains.json")
    if level == "decode_engine":
        shutil.copyfile(pod_chain_file, out / "pod_chains.json")
    try:
        chains, assigned = load_chains(level, out / "chains.json", out / "pod_chains.json")
        ports = sim_models.module_ports(sources[0], level)
        if args.bypass:
            fields = Path(args.bypass).read_text().split()
            if len(fields) != 4 or fields[0] != "chain" or fields[2] != "cell":
                raise CheckError(f"{args.bypass} must read: chain INDEX cell POSITION")
            sources[0] = bypass(sources[0], chains, int(fields[1]), int(fields[3]))
    except (CheckError, RuntimeError, KeyError, ValueError) as error:
        fail(str(error))
    scan_width = ports.get("scan_in", ("", 0))[1]
    if ports.get("scan_out", ("", 0))[1] != scan_width or scan_width == 0:
        fail(f"{level} has no matching scan_in and scan_out ports")
    for port, position in (("scan_in", 1), ("scan_out", 2)):
        used = sorted(chain[position] for chain in chains)
        if used != list(range(scan_width)):
            fail(f"the chain file does not give exactly one chain on each bit of {port}")

    # MODELS AND BENCH
    cells = out / "cells.v"
    try:
        sim_models.kit_cells(cells)
    except RuntimeError as error:
        fail(str(error))
    srams = sorted(set(sum((sim_models.sram_models(text) for text in sources), [])))
    for path in srams:
        if not path.is_file():
            fail(f"SRAM model {path} is missing")

    # Only the cones that shift mode uses are simulated: with scan_en high a scan flop's
    # data input is not selected, so it is tied low and the logic behind it dropped
    directions = scan_cone.cell_directions(cells.read_text())
    for path in srams:
        directions.update(scan_cone.cell_directions(path.read_text()))
    copies = []
    sizes = []
    keep_inputs = None
    try:
        modules = [scan_cone.Module(text) for text in sources]
        for module in modules[1:]:
            directions[module.name] = module.ports
            reduced, kept, total, used = scan_cone.reduce_module(module, directions)
            keep_inputs = {module.name: used}
            copies.append(out / f"{module.name}.scan.v")
            copies[-1].write_text(reduced)
            sizes.append((module.name, kept, total))
        reduced, kept, total, _ = scan_cone.reduce_module(modules[0], directions, keep_inputs)
    except RuntimeError as error:
        fail(str(error))
    copies.insert(0, out / f"{level}.scan.v")
    copies[0].write_text(reduced)
    sizes.insert(0, (level, kept, total))

    cycles = max(len(chain[3]) for chain in chains) + MARGIN
    bits = patterns(chains, cycles)
    rows = []
    for cycle in range(cycles):
        row = ["0"] * scan_width
        for index, scan_in, _, _ in chains:
            row[scan_width - 1 - scan_in] = str(bits[index][cycle])
        rows.append("".join(row))
    (out / "stimulus.mem").write_text("\n".join(rows) + "\n")
    bench = out / "tb.v"
    bench.write_text(testbench(level, ports, chains, bits, cycles))

    # SIMULATION
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb",
                       "-o", str(out / "sim"), str(bench), str(cells),
                       str(sim_models.PRIMITIVES)] + [str(p) for p in srams + copies]
    with open(out / "sim.log", "w") as log:
        log.write(" ".join(compile_command) + "\n")
        log.flush()
        try:
            result = subprocess.run(compile_command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=SIM_TIMEOUT_S)
            if result.returncode != 0:
                fail(f"iverilog failed, see {out / 'sim.log'}")
            result = subprocess.run(["vvp", "-n", str(out / "sim")], cwd=out,
                                    stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                    text=True, timeout=SIM_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            fail(f"simulation timed out after {SIM_TIMEOUT_S} s")
        log.write(result.stdout)

    # RESULTS
    found = {}
    simulated = None
    for line in result.stdout.splitlines():
        fields = line.split()
        if len(fields) == 8 and fields[0] == "chain":
            found[int(fields[1])] = [int(field) for field in fields[2:]]
        elif len(fields) == 2 and fields[0] == "cycles":
            simulated = int(fields[1])
    if simulated != cycles or any(chain[0] not in found for chain in chains):
        fail(f"simulation ended early, see {out / 'sim.log'}")

    report = [
        f"Scan shift simulation of {level} (Icarus Verilog, kit cell and SRAM models)",
        "Netlists: " + ", ".join(str(path) for path in netlists),
        "Chain files: " + ", ".join(str(path) for path in inputs if path.suffix == ".json"),
    ]
    if assigned:
        report.append(f"Chains {assigned[0]} to {assigned[-1]} are not in the top's chain file, so "
                      "they are taken from the pod's, pod i carrying chains 4i to 4i+3.")
    if args.bypass:
        report.append(f"One flop bypassed as given in {args.bypass}")
    report += [
        "Cells simulated (fan-in of scan, clock, scan enable and reset pins and of scan_out): "
        + ", ".join(f"{name} {kept} of {total}" for name, kept, total in sizes),
        f"test_mode and scan_en high, resets inactive, {cycles} shift cycles of "
        f"{SCAN_PERIOD_NS:g} ns on every chain together.",
        "A chain passes when scan_out gives each bit exactly its length in cycles after "
        "scan_in took it, and every cell holds its bit after the last edge.",
        "",
        f"{'chain':>5} {'through':<8} {'length':>6} {'scan_out bits':>13} {'wrong':>6} "
        f"{'first wrong':>11} {'wrong cells':>11} {'first wrong cell':>16}  result",
    ]
    failed = []
    for index, _, _, cells in sorted(chains):
        length, checked, out_errors, out_first, cell_errors, cell_first = found[index]
        through = cells[0][0] or level.replace("decode_", "")
        ok = out_errors == 0 and cell_errors == 0 and checked > 0 and length == len(cells)
        if not ok:
            failed.append(str(index))
        report.append(
            f"{index:>5} {through:<8} {length:>6} {checked:>13} {out_errors:>6} "
            f"{out_first if out_first >= 0 else '-':>11} {cell_errors:>11} "
            f"{cell_first if cell_first >= 0 else '-':>16}  {'pass' if ok else 'FAIL'}")
    report.append("")
    report.append("SCAN SHIFT PASS" if not failed
                  else f"SCAN SHIFT FAIL: chains {' '.join(failed)}")
    (out / "report.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
