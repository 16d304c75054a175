#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "")
PDK_ROOT = os.environ.get("PDK_ROOT", "")

# CORNERS
CORNERS = ["slow", "typ", "fast"]
CELL_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
# The kit characterizes its SRAMs at -55 C for the fast corner
MACRO_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m55C"}


class HandoffError(Exception):
    pass


def cell_library(corner):
    return os.path.join(FLOW_HOME, "platforms/ihp-sg13g2/lib", f"sg13g2_stdcell_{CELL_CORNERS[corner]}.lib")


def libraries(args, mode, corner):
    paths = [cell_library(corner)]
    paths += [os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_sram/lib", f"{macro}_{MACRO_CORNERS[corner]}.lib")
              for macro in args.macros]
    paths += [os.path.join(args.root, block, f"{block}_{mode}_{corner}.lib") for block in args.blocks]
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        raise HandoffError(f"no Liberty file {', '.join(missing)}")
    return paths


def modes(args):
    return {os.path.basename(sdc).split(".")[-2]: os.path.join(ROOT, sdc) for sdc in args.sdc}


def run(tool, script, log, variables, args):
    environment = dict(os.environ, FLOW_ROOT=ROOT, **variables)
    command = [tool, "-no_splash", "-exit", "-threads", str(args.threads), os.path.join(ROOT, script)]
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, cwd=ROOT, env=environment, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    return status


def require(status, log, what):
    if status != 0:
        raise HandoffError(f"{what} ended with {status} (see {os.path.relpath(log, ROOT)})")


# LEVEL
def extract(args, out, work):
    log = os.path.join(work, "extract.log")
    variables = {"HANDOFF_LIBS": cell_library("slow"),
                 "HANDOFF_DB": args.db, "HANDOFF_LEVEL": args.level, "HANDOFF_OUT": out,
                 "HANDOFF_ESTIMATE": "1" if args.estimate else "0",
                 "RCX_RULES": os.path.join(FLOW_HOME, "platforms/ihp-sg13g2/rcx_patterns.rules")}
    require(run("openroad", "flow/handoff_extract.tcl", log, variables, args), log, "extraction")
    lef = os.path.join(out, f"{args.level}.lef")
    subprocess.run([sys.executable, os.path.join(ROOT, "scripts/abstract_obs.py"), lef,
                    "--layers", *args.obs_layers], check=True)


def scenario(args, out, work, mode, sdc, corner):
    name = f"{args.level}_{mode}_{corner}"
    libs = " ".join(libraries(args, mode, corner))
    spef = os.path.join(out, f"{args.level}_{corner}.spef")
    written_sdc = os.path.join(out, f"{name}.sdc")
    summary = os.path.join(work, f"{name}.written.txt")
    log = os.path.join(work, f"{name}.timing.log")
    variables = {"HANDOFF_LIBS": libs, "HANDOFF_DB": args.db, "HANDOFF_SPEF": spef, "HANDOFF_SDC": sdc,
                 "HANDOFF_OUT_SDC": written_sdc, "HANDOFF_SUMMARY": summary}
    require(run("openroad", "flow/handoff_timing.tcl", log, variables, args), log, f"{name} timing")

    log = os.path.join(work, f"{name}.view.log")
    variables = {"HANDOFF_LIBS": libs, "HANDOFF_DB": args.db, "HANDOFF_SPEF": spef, "HANDOFF_SDC": written_sdc,
                 "HANDOFF_VIEW_SDC": os.path.join(work, f"{name}.view.sdc"),
                 "HANDOFF_LIB": os.path.join(out, f"{name}.lib")}
    require(run("openroad", "flow/handoff_view.tcl", log, variables, args), log, f"{name} view")
    return check(args, out, work, mode, corner, written_sdc)


def check(args, out, work, mode, corner, sdc):
    name = f"{args.level}_{mode}_{corner}"
    label = os.path.splitext(os.path.basename(sdc))[0]
    log = os.path.join(work, f"{label}.check.log")
    variables = {"CHECK_LIBS": " ".join(libraries(args, mode, corner)),
                 "CHECK_NETLIST": os.path.join(out, f"{args.level}.v"), "CHECK_TOP": args.level,
                 "CHECK_SPEF": os.path.join(out, f"{args.level}_{corner}.spef"), "CHECK_SDC": sdc,
                 "CHECK_EXPECTED": os.path.join(work, f"{name}.written.txt"),
                 "CHECK_SUMMARY": os.path.join(work, f"{label}.loaded.txt")}
    status = run("sta", "scripts/sdc_check.tcl", log, variables, args)
    with open(log) as handle:
        verdicts = [line.rstrip() for line in handle if line.startswith("SDC CHECK")]
    if status != 0 and not any(line.startswith("SDC CHECK FAIL") for line in verdicts):
        verdicts.append(f"SDC CHECK FAIL: sta ended with {status} (see {os.path.relpath(log, ROOT)})")
    return status == 0, verdicts


def build(args):
    out = os.path.join(args.root, args.level)
    work = os.path.abspath(args.work)
    for path in [args.db] + ([args.gds] if args.gds else []):
        if not os.path.isfile(path):
            raise HandoffError(f"no {path}")
    if os.path.isdir(out):
        shutil.rmtree(out)
    os.makedirs(out)
    os.makedirs(work, exist_ok=True)
    if args.gds:
        shutil.copyfile(args.gds, os.path.join(out, f"{args.level}.gds"))
    extract(args, out, work)

    plan = [(mode, sdc, corner) for mode, sdc in modes(args).items() for corner in CORNERS]
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(scenario, args, out, work, mode, sdc, corner) for mode, sdc, corner in plan]
        for (mode, sdc, corner), future in zip(plan, futures):
            try:
                passed, verdicts = future.result()
            except HandoffError as error:
                passed, verdicts = False, [f"SDC CHECK FAIL: {error}"]
            results.append((mode, corner, passed))
            print("\n".join(verdicts))
    failed = [f"{mode} {corner}" for mode, corner, passed in results if not passed]
    print(f"handoff {args.level}: {len(results) - len(failed)} of {len(results)} SDC checks passed")
    if args.estimate:
        print(f"handoff {args.level}: ESTIMATE, parasitics from placement, not extracted")
    return 1 if failed else 0


def check_one(args):
    out = os.path.join(args.root, args.level)
    passed, verdicts = check(args, out, os.path.abspath(args.work), args.mode, args.corner,
                             os.path.abspath(args.file))
    print("\n".join(verdicts))
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("task", choices=["build", "check"])
    parser.add_argument("level")
    parser.add_argument("--db", help="final database of the level")
    parser.add_argument("--gds", help="final GDS of the level")
    parser.add_argument("--sdc", nargs="+", default=[], help="sign-off SDC of each mode, LEVEL.MODE.sdc")
    parser.add_argument("--macros", nargs="*", default=[], help="kit SRAMs of the level")
    parser.add_argument("--blocks", nargs="*", default=[], help="hardened blocks, timed by their own hand-off views")
    parser.add_argument("--obs-layers", nargs="+", default=[])
    parser.add_argument("--estimate", action="store_true", help="placement estimates for an unrouted database")
    parser.add_argument("--root", default="build/handoff")
    parser.add_argument("--work", required=True, help="folder for logs and slack summaries")
    parser.add_argument("--mode", help="check: the mode of the file")
    parser.add_argument("--corner", choices=CORNERS, help="check: the corner of the file")
    parser.add_argument("--file", help="check: the SDC to load")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for each session")
    args = parser.parse_args()
    args.root = os.path.abspath(args.root)
    args.db = args.db and os.path.abspath(args.db)
    args.gds = args.gds and os.path.abspath(args.gds)
    try:
        return build(args) if args.task == "build" else check_one(args)
    except HandoffError as error:
        print(f"handoff {args.level}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
