#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import statistics
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPTS = ["scripts/flat_timing.tcl", "scripts/clock_sinks.tcl", "scripts/clock_arrivals.tcl",
           "scripts/outside_clocks.tcl",
           "scripts/port_paths.tcl"]

# LIMITS
INSERTION_NS = 5.1
SKEW_NS = 0.8
TRUNK_NS = 0.15
OUTSIDE_NS = 5.1

# INPUT SETS
FINAL = {
    "label": "final",
    "note": "routed netlists with extracted SPEF",
    "top_netlist": "build/decode_engine/results/6_final.v",
    "top_spef": "build/decode_engine/results/6_final.spef",
    "pod_netlist": "build/decode_pod/results/6_final.v",
    "pod_spef": "build/decode_pod/results/6_final.spef",
    "modes": {"func": "constraints/decode_engine.func.sdc",
              "shift": "constraints/decode_engine.shift.sdc"},
    "corners": ["slow", "fast"],
    "outside_ns": OUTSIDE_NS,
}

# Placement estimates stand in for extraction, so every figure from them is marked ESTIMATE
ESTIMATE = dict(FINAL, label="estimate",
                note="ESTIMATE: netlists of the latest placed or clock-tree databases with "
                     "placement-estimated parasitics, not sign-off data",
                top_netlist="build/h_sta/estimate/decode_engine.v",
                top_spef="build/h_sta/estimate/decode_engine.spef",
                pod_netlist="build/h_sta/estimate/decode_pod.v",
                pod_spef="build/h_sta/estimate/decode_pod.spef")


def input_set(name):
    if name == "final":
        return dict(FINAL)
    if name == "estimate":
        return dict(ESTIMATE)
    with open(name) as handle:
        case = json.load(handle)
    folder = os.path.relpath(os.path.dirname(os.path.abspath(name)), ROOT)
    for key in ("top_netlist", "top_spef", "pod_netlist", "pod_spef"):
        case[key] = os.path.join(folder, case[key])
    case["modes"] = {mode: os.path.join(folder, sdc) for mode, sdc in case["modes"].items()}
    case["label"] = os.path.splitext(os.path.basename(name))[0]
    case["note"] = "Case: " + case["note"]
    case.setdefault("outside_ns", OUTSIDE_NS)
    return case


# SESSIONS
def stamp(paths, data):
    times = [f"{path} {os.path.getmtime(os.path.join(ROOT, path)) if os.path.isfile(os.path.join(ROOT, path)) else 'missing'}"
             for path in paths]
    return "\n".join(times + [f"outside_ns {data['outside_ns']}"]) + "\n"


def session(data, folder, mode, corner, task, threads, timeout):
    # A finished session is used again while its inputs and scripts are those it started with
    os.makedirs(folder, exist_ok=True)
    summary = os.path.join(folder, "summary.txt")
    stamp_path = os.path.join(folder, "inputs.txt")
    inputs = [data[key] for key in ("top_netlist", "top_spef", "pod_netlist", "pod_spef")]
    inputs += [data["modes"][mode]] + SCRIPTS
    start = stamp(inputs, data)
    if os.path.isfile(summary) and os.path.isfile(stamp_path) and "missing" not in start:
        with open(stamp_path) as handle:
            same = handle.read() == start
        with open(summary) as handle:
            lines = handle.read().splitlines()
        if same and lines and lines[-1] == "done":
            return folder, 0, "reused"
    environment = dict(os.environ,
                       FLOW_ROOT=ROOT,
                       FLAT_OUT=folder,
                       FLAT_DATA=data["label"],
                       FLAT_TASK=task,
                       FLAT_MODE=mode,
                       FLAT_CORNER=corner,
                       FLAT_SDC=data["modes"][mode],
                       FLAT_TOP_NETLIST=data["top_netlist"],
                       FLAT_TOP_SPEF=data["top_spef"],
                       FLAT_POD_NETLIST=data["pod_netlist"],
                       FLAT_POD_SPEF=data["pod_spef"],
                       FLAT_CLOCKS="1" if task == "timing" and mode == "func" else "0",
                       FLAT_OUTSIDE_NS=str(data["outside_ns"]))
    for path in (summary, stamp_path):
        if os.path.exists(path):
            os.remove(path)
    with open(stamp_path, "w") as handle:
        handle.write(start)
    with open(os.path.join(folder, "session.log"), "w") as log:
        try:
            status = subprocess.run(["sta", "-no_splash", "-exit", "-threads", str(threads),
                                     os.path.join(ROOT, "scripts/flat_timing.tcl")],
                                    cwd=ROOT, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    return folder, status, "ran"


def run_sessions(data, out, task, modes, jobs, threads, timeout):
    plan = []
    for mode in modes:
        for corner in data["corners"]:
            name = f"ports_{corner}" if task == "ports" else f"{mode}_{corner}"
            plan.append((os.path.join(out, name), mode, corner))
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(session, data, folder, mode, corner, task, threads, timeout)
                   for folder, mode, corner in plan]
        for future in futures:
            folder, status, how = future.result()
            print(f"{os.path.relpath(folder, ROOT)}: {how}, exit {status}")
            results[folder] = status
    return [(folder, mode, corner, results[folder]) for folder, mode, corner in plan]


def read_summary(folder, status, failures):
    name = os.path.relpath(folder, ROOT)
    path = os.path.join(folder, "summary.txt")
    lines = []
    if os.path.isfile(path):
        with open(path) as handle:
            lines = [line.split() for line in handle.read().splitlines() if line.strip()]
    if status != 0:
        failures.append(f"{name}: sta ended with {status} (see session.log)")
    for words in lines:
        if words[0] == "missing":
            failures.append(f"{name}: missing input {words[1]} {' '.join(words[2:])}")
    if not lines or lines[-1] != ["done"]:
        failures.append(f"{name}: session did not finish")
        return None
    records = {}
    for words in lines:
        records.setdefault(words[0], []).append(words[1:])
    expected = ["black_boxes", "unannotated_drivers", "partial_drivers", "pods", "clocks"]
    if records.get("task") == [["timing"]]:
        expected += ["setup_groups", "setup_wns", "setup_tns", "hold_groups", "hold_wns", "hold_tns"]
    absent = [key for key in expected if key not in records]
    if absent:
        failures.append(f"{name}: no record of {', '.join(absent)}")
        return None
    if records["black_boxes"][0] != ["0"]:
        failures.append(f"{name}: {records['black_boxes'][0][0]} instances have no Liberty cell")
    for key, what in (("unannotated_drivers", "no parasitics"), ("partial_drivers", "parasitics on part of their net")):
        if records[key][0] != ["0"]:
            failures.append(f"{name}: {records[key][0][0]} drivers have {what} (annotation.txt)")
    if not records.get("pods", [[]])[0]:
        failures.append(f"{name}: no pod instance found")
    return records


def slack_value(text):
    return None if text == "none" else float(text)


# FLAT TIMING
def flat(data, out, args):
    sessions = run_sessions(data, out, "timing", list(data["modes"]), args.jobs, args.threads, args.timeout)
    failures = []
    rows, paths, crossings = [], [], []
    for folder, mode, corner, status in sessions:
        records = read_summary(folder, status, failures)
        if records is None:
            continue
        where = f"{mode} {corner}"
        values = {}
        for key in ("setup_wns", "setup_tns", "hold_wns", "hold_tns"):
            value = float(records[key][0][0])
            values[key] = value
        for check in ("setup", "hold"):
            if int(records[f"{check}_groups"][0][0]) == 0:
                failures.append(f"{where}: no {check} path at all")
            elif values[f"{check}_wns"] > 1e20:
                failures.append(f"{where}: no constrained {check} path")
            elif values[f"{check}_wns"] < 0:
                failures.append(f"{where}: {check} WNS {values[f'{check}_wns']:.3f} ns")
        rows.append((mode, corner, values))
        for check, slack, start, end in records.get("path", []):
            paths.append((mode, corner, check, float(slack), start, end))
        if mode == "func":
            pods = records["pods"][0]
            found = {}
            for pod, source, target, check, slack, *ends in records.get("crossing", []):
                value = slack_value(slack)
                crossings.append((corner, pod, source, target, check, value, ends))
                if value is not None:
                    found[pod] = found.get(pod, 0) + 1
                    if value < 0:
                        failures.append(f"{where}: {pod} {source} to {target} {check} slack {value:.3f} ns")
            for pod in pods:
                if not found.get(pod):
                    failures.append(f"{where}: no crossing between clk_bit and clk_core found in {pod}")

    lines = [f"Flat timing of decode_engine ({data['label']})", "", data["note"], ""]
    lines += inputs_table(data)
    lines += ["", "Slack (ns):", ""]
    lines += table(["mode", "corner", "setup WNS", "setup TNS", "hold WNS", "hold TNS"],
                   [[mode, corner] + [f"{values[key]:.3f}" for key in
                                      ("setup_wns", "setup_tns", "hold_wns", "hold_tns")]
                    for mode, corner, values in rows])
    lines += ["", "Worst path of each path group (ns):", ""]
    lines += table(["mode", "corner", "check", "slack", "startpoint", "endpoint"],
                   [[mode, corner, check, f"{slack:.3f}", start, end]
                    for mode, corner, check, slack, start, end in paths])
    lines += ["", "Crossings between clk_bit and clk_core inside the pods, func mode (ns):", ""]
    lines += table(["corner", "pod", "from", "to", "check", "slack", "startpoint", "endpoint"],
                   [[corner, pod, source, target, check, "none" if value is None else f"{value:.3f}"] +
                    (ends + ["", ""])[:2] for corner, pod, source, target, check, value, ends in crossings])
    lines += ["", "Paths: MODE_CORNER/setup_paths.txt, hold_paths.txt and crossing_paths.txt beside this file."]
    return finish(lines, failures, os.path.join(out, "flat_timing.txt"))


# CLOCK REPORT
def clocks(data, out, args):
    sessions = run_sessions(data, out, "timing", ["func"], args.jobs, args.threads, args.timeout)
    failures = []
    lines = [f"Clock report of decode_engine ({data['label']})", "", data["note"], ""]
    lines += inputs_table(data)
    lines += ["",
              "Insertion counts from the clk_bit port to each flop and SRAM clock pin, through the divider",
              "for clk_core and clk_cfg, and is the midpoint of the early and late arrival of the active edge.",
              f"Limits: insertion {INSERTION_NS} ns, skew {SKEW_NS} ns, trunk mismatch {TRUNK_NS} ns.", ""]
    for folder, mode, corner, status in sessions:
        records = read_summary(folder, status, failures)
        if records is None:
            continue
        sinks_path = os.path.join(folder, "sinks.txt")
        groups = {}
        with open(sinks_path) as handle:
            for line in handle:
                group, clock, early, late, cell, pin = line.split()
                groups.setdefault((group, clock), []).append(((float(early) + float(late)) / 2, float(late), pin))
        if not groups:
            failures.append(f"{corner}: no clock sink found")
            continue
        pods = records["pods"][0]
        for pod in pods:
            for clock in ("clk_bit", "clk_core"):
                if (pod, clock) not in groups:
                    failures.append(f"{corner}: {pod} has no {clock} sink")
        rows = []

        def row(name, domain, members):
            times = [time for time, _, _ in members]
            worst = max(members)
            skew = max(times) - min(times)
            rows.append([name, domain, len(members), f"{min(times):.3f}", f"{statistics.fmean(times):.3f}",
                         f"{max(times):.3f}", f"{skew:.3f}", f"{max(late for _, late, _ in members):.3f}"])
            if worst[0] > INSERTION_NS:
                failures.append(f"{corner}: {name} {domain} insertion {worst[0]:.3f} ns at {worst[2]}")
            if skew > SKEW_NS:
                failures.append(f"{corner}: {name} {domain} skew {skew:.3f} ns")

        for name in pods + ["top"]:
            domains = sorted(clock for group, clock in groups if group == name)
            for clock in domains:
                row(name, clock, groups[(name, clock)])
            if "clk_bit" in domains and "clk_core" in domains:
                row(name, "clk_bit+clk_core", groups[(name, "clk_bit")] + groups[(name, "clk_core")])
        for clock in sorted({clock for _, clock in groups}):
            row("block", clock, [member for (group, domain), members in groups.items() if domain == clock
                                 for member in members])
        row("block", "clk_bit+clk_core", [member for (group, domain), members in groups.items()
                                          if domain in ("clk_bit", "clk_core") for member in members])
        lines += [f"Insertion and skew at the {corner} corner (ns):", ""]
        lines += table(["instance", "domain", "sinks", "min", "mean", "max", "skew", "late max"], rows)
        unclocked = records.get("unclocked_sinks", [["not counted"]])[0][0]
        lines += ["", f"Register clock pins that no clock reaches in func mode: {unclocked}."]

        arrivals = {}
        for pod, port, clock, *times in records.get("trunk", []):
            if clock == "none":
                failures.append(f"{corner}: nothing clocked behind {pod}/{port}")
                continue
            early, late, pin = float(times[0]), float(times[1]), times[2]
            middle = (early + late) / 2
            key = (pod, port)
            if key not in arrivals or middle < arrivals[key][0]:
                arrivals[key] = (middle, clock, pin)
        trunk_rows = []
        for pod in pods:
            bit, core = arrivals.get((pod, "clk_bit")), arrivals.get((pod, "clk_core"))
            if bit is None or core is None or bit[1] != "clk_bit" or core[1] != "clk_core":
                failures.append(f"{corner}: {pod} clock pins not both reached by their own clock")
                continue
            difference = core[0] - bit[0]
            inside = [max(time for time, _, _ in groups[(pod, clock)]) - pin[0]
                      for clock, pin in (("clk_bit", bit), ("clk_core", core)) if (pod, clock) in groups]
            trunk_rows.append([pod, f"{bit[0]:.3f}", f"{core[0]:.3f}", f"{difference:+.3f}"] +
                              [f"{time:.3f}" for time in inside] + [bit[2], core[2]])
            if abs(difference) > TRUNK_NS:
                failures.append(f"{corner}: {pod} trunk mismatch {difference:+.3f} ns")
        lines += ["", f"Trunks at the pod clock pins, {corner} corner (ns):", ""]
        lines += table(["pod", "clk_bit", "clk_core", "core - bit", "clk_bit inside", "clk_core inside",
                        "first clk_bit load", "first clk_core load"], trunk_rows)
        lines += ["", "Inside is the latest sink's insertion less the arrival at the pod pin."]
        lines += [""]
    return finish(lines, failures, os.path.join(out, "clock_report.txt"))


# PORT TIMING
def ports(data, out, args):
    if args.outside is not None:
        data["outside_ns"] = args.outside
    sessions = run_sessions(data, out, "ports", ["func"], args.jobs, args.threads, args.timeout)
    failures = []
    rows = []
    for folder, mode, corner, status in sessions:
        records = read_summary(folder, status, failures)
        if records is None:
            continue
        if not records.get("outside_clock"):
            failures.append(f"{corner}: no outside clock was made")
        for direction, check, slack, *ends in records.get("port", []):
            value = slack_value(slack)
            rows.append([corner, direction, check, slack if value is None else f"{value:.3f}"] + (ends + ["", ""])[:2])
            if value is None:
                failures.append(f"{corner}: no {direction} port path for {check}")
            elif value < 0:
                failures.append(f"{corner}: {direction} port {check} slack {value:.3f} ns")
        if len(records.get("port", [])) != 4:
            failures.append(f"{corner}: port section incomplete")
    lines = [f"Port timing of decode_engine with the outside clocks at {data['outside_ns']} ns ({data['label']})", "",
             data["note"], ""]
    lines += inputs_table(data)
    lines += ["",
              f"Every at_mean_arrival of the func SDC names a virtual copy of its clock with a latency of "
              f"{data['outside_ns']} ns,",
              "with the SDC's port delays and uncertainty. Worst port paths (ns):", ""]
    lines += table(["corner", "ports", "check", "slack", "startpoint", "endpoint"], rows)
    lines += ["", "Paths: ports_CORNER/port_paths.txt beside this file."]
    return finish(lines, failures, os.path.join(out, "port_timing.txt"))


# REPORTS
def inputs_table(data):
    rows = [[key.replace("_", " "), data[key]] for key in ("top_netlist", "top_spef", "pod_netlist", "pod_spef")]
    if data["label"] == "estimate":
        for level in ("top", "pod"):
            source = os.path.join(ROOT, data[f"{level}_netlist"] + ".source")
            if os.path.isfile(source):
                with open(source) as handle:
                    rows.append([f"{level} estimated from", handle.read().strip()])
    rows += [[f"{mode} SDC", sdc] for mode, sdc in data["modes"].items()]
    return table(["input", "file"], rows)


def table(header, rows):
    rows = [[str(cell) for cell in row] for row in rows]
    if not rows:
        return ["(none)"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines


def finish(lines, failures, path):
    lines += ["", "Result: " + ("FAIL" if failures else "PASS")]
    lines += [f"FAIL {failure}" for failure in failures]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"written: {os.path.relpath(path, ROOT)}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("task", choices=["flat", "clocks", "ports"])
    parser.add_argument("--data", default="final", help="final, estimate or a case's JSON file")
    parser.add_argument("--outside", type=float, help="outside clock latency for port timing, ns")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for each sta session")
    args = parser.parse_args()
    data = input_set(args.data)
    if data["label"] in ("final", "estimate"):
        out = os.path.join(ROOT, "build/h_sta", data["label"])
    else:
        out = os.path.join(ROOT, "build/h_sta/cases", data["label"])
    os.makedirs(out, exist_ok=True)
    return {"flat": flat, "clocks": clocks, "ports": ports}[args.task](data, out, args)


if __name__ == "__main__":
    sys.exit(main())
