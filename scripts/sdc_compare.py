#!/usr/bin/env python3
# Timing under the view SDCs against their sources

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

LIMIT_NS = 0.0005
CLOCKS = ("clk", "hclk")
SCOPES = ("all", "inputs", "outputs")
CHECKS = ("setup", "hold")
KINDS = ("source", "view")
CORNER_LIBS = {"SS": "CELL_LIBS", "TT": "TYPICAL_LIBS", "FF": "FAST_LIBS"}
FIGURE = re.compile(
    r"^sdc_compare: figure (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) "
    r"wns (none|-?\d+\.\d+) tns (-?\d+\.\d+) failing (\d+)$")
REFERENCE = re.compile(r"^sdc_compare: (\S+) (\S+) (\S+) reference (\S+) (\S+)$")


def arguments():
    parser = argparse.ArgumentParser(description="Time the routed block under each view SDC and its source.")
    parser.add_argument("--block", required=True, help="folder with 6_final.odb and 6_final.spef")
    parser.add_argument("--views", required=True, help="folder with the view SDCs")
    parser.add_argument("--work", required=True, help="folder for the session logs")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"], type=str.upper,
                        choices=sorted(CORNER_LIBS))
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--sources", nargs="+", required=True, metavar="MODE=SDC",
                        help="source SDC of each mode, func=constraints/func.sdc for instance")
    parser.add_argument("--corner-views", action="store_true",
                        help="time each corner's own view, DESIGN_MODE_CORNER.sdc, at that corner only")
    parser.add_argument("--jobs", type=int, default=2, choices=[1, 2, 4])
    parser.add_argument("--sources-only", action="store_true",
                        help="time the block under the sources alone and print the figures")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one session")
    return parser.parse_args()


def run_session(args, corner, mode, kind, sdc):
    # Two sessions at a time share the four threads.
    log = os.path.join(args.work, f"{mode}_{corner}_{kind}.log")
    environment = dict(os.environ, COMPARE_CORNER=corner, COMPARE_MODE=mode, COMPARE_KIND=kind,
                       COMPARE_SDC=sdc, COMPARE_BLOCK=args.block,
                       COMPARE_LIBS=os.environ[CORNER_LIBS[corner]])
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(4 // args.jobs),
               "scripts/sdc_compare.tcl"]
    print(f"sdc_compare: {corner} {mode} {kind} started", flush=True)
    start = time.time()
    with open(log, "w") as output:
        try:
            code = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=environment,
                                  timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
    seconds = time.time() - start
    print(f"sdc_compare: {corner} {mode} {kind} ended in {seconds:.0f} s", flush=True)
    return log, code, seconds


def main():
    args = arguments()
    failures = []
    start = time.time()

    # Check the inputs
    design = os.environ.get("DESIGN", "bpu")
    sources = dict(pair.split("=", 1) for pair in args.sources if "=" in pair)
    for mode in args.modes:
        if not sources.get(mode):
            failures.append(f"no source SDC for {mode} in --sources")
    sdcs = {}
    kinds = ("source",) if args.sources_only else KINDS
    for mode in args.modes:
        for corner in args.corners:
            sdcs[corner, mode, "source"] = sources.get(mode, "")
            if args.sources_only:
                continue
            name = f"{design}_{mode}_{corner.lower()}.sdc" if args.corner_views else f"{design}_{mode}.sdc"
            sdcs[corner, mode, "view"] = os.path.join(args.views, name)
    inputs = [os.path.join(args.block, "6_final.odb"), os.path.join(args.block, "6_final.spef"),
              "scripts/sdc_compare.tcl", *sorted(set(sdcs.values()) - {""})]
    for path in inputs:
        if not os.path.isfile(path):
            failures.append(f"missing file {path}")
    for corner in args.corners:
        names = os.environ.get(CORNER_LIBS[corner], "").split()
        if not names:
            failures.append(f"{CORNER_LIBS[corner]} is empty, so {corner} has no Liberty")
        failures += [f"missing file {name}" for name in names if not os.path.isfile(name)]
    if not os.environ.get("MACRO_LIBS", "").split():
        failures.append("MACRO_LIBS is empty")
    if failures:
        for text in failures:
            print(f"FAIL {text}")
        print("sdc_compare: FAIL, inputs missing")
        return 1
    os.makedirs(args.work, exist_ok=True)

    # Run every corner, mode and SDC
    sessions = [(corner, mode, kind) for mode in args.modes for corner in args.corners for kind in kinds]
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_session, args, *session, sdcs[session]): session for session in sessions}
        for future in concurrent.futures.as_completed(futures):
            results[futures[future]] = future.result()

    # Read the figures
    # A session that stops early leaves no done line, and every figure that
    # is absent or unreadable counts as a failure.
    figures = {}
    references = {}
    for session in sessions:
        corner, mode, kind = session
        log, code, seconds = results[session]
        label = f"{corner} {mode} {kind}"
        with open(log, errors="replace") as file:
            lines = file.read().splitlines()
        if code != 0:
            failures.append(f"{label} openroad ended with status {code}, see {log}")
        if f"sdc_compare: {label} done" not in lines:
            failures.append(f"{label} has no done line, see {log}")
        for line in lines:
            if line.startswith("sdc_compare: figure "):
                match = FIGURE.match(line)
                if not match or match.group(1, 2, 3) != session:
                    failures.append(f"{label} unparsed line: {line}")
                    continue
                key = match.group(1, 2, 3, 4, 5, 6)
                wns = None if match.group(7) == "none" else float(match.group(7))
                figures[key] = (wns, float(match.group(8)), int(match.group(9)))
            elif line.startswith("sdc_compare: ") and " reference " in line:
                match = REFERENCE.match(line)
                if not match or match.group(1, 2, 3) != session:
                    failures.append(f"{label} unparsed line: {line}")
                    continue
                references[corner, mode, kind, match.group(4)] = match.group(5)

    # Print the block's own figures when no view is compared
    if args.sources_only:
        print()
        print(f"WNS and TNS in ns under {' and '.join(sources[mode] for mode in args.modes)}")
        row_format = "{:<6} {:<5} {:<5} {:<7} {:>10} {:>10} {:>10} {:>10}"
        print(row_format.format("corner", "mode", "clock", "paths", "setup WNS", "setup TNS", "hold WNS", "hold TNS"))
        for mode in args.modes:
            for corner in args.corners:
                for clock in CLOCKS:
                    for scope in SCOPES:
                        cells = []
                        for check in CHECKS:
                            value = figures.get((corner, mode, "source", clock, scope, check))
                            if value is None:
                                failures.append(f"{corner} {mode} {clock} {scope} {check} figure missing")
                                cells += ["-", "-"]
                                continue
                            cells += ["none" if value[0] is None else f"{value[0]:.4f}", f"{value[1]:.4f}"]
                        print(row_format.format(corner, mode, clock, scope, *cells))
        print()
        for text in failures:
            print(f"FAIL {text}")
        minutes = (time.time() - start) / 60
        if failures:
            print(f"sdc_compare: FAIL, {len(failures)} failures in {minutes:.1f} min, logs in {args.work}")
            return 1
        print(f"sdc_compare: every figure read in {minutes:.1f} min, logs in {args.work}")
        return 0

    # Take the view's reference pins from its text
    for mode in args.modes:
        for corner in args.corners:
            with open(sdcs[corner, mode, "view"]) as file:
                for line in file:
                    match = re.search(r"-clock \[get_clocks \{(\S+?)\}\].*-reference_pin \[get_pins \{([^}]+)\}\]", line)
                    if match:
                        references[corner, mode, "view", match.group(1)] = match.group(2)

    # Compare and print the figures
    print()
    print(f"WNS and TNS in ns, source SDC / view SDC, limit {LIMIT_NS} ns")
    header = ("corner", "mode", "clock", "paths", "setup WNS", "setup TNS", "hold WNS", "hold TNS", "result")
    row_format = "{:<6} {:<5} {:<5} {:<7} {:>19} {:>19} {:>19} {:>19}  {}"
    print(row_format.format(*header))
    for mode in args.modes:
        for corner in args.corners:
            for clock in CLOCKS:
                for scope in SCOPES:
                    cells = []
                    result = "pass"
                    for check in CHECKS:
                        pair = [figures.get((corner, mode, kind, clock, scope, check)) for kind in KINDS]
                        name = f"{corner} {mode} {clock} {scope} {check}"
                        if None in pair:
                            missing = [kind for kind, value in zip(KINDS, pair) if value is None]
                            failures.append(f"{name} figure missing from the {' and '.join(missing)} session")
                            cells += ["-", "-"]
                            result = "FAIL"
                            continue
                        (source_wns, source_tns, _), (view_wns, view_tns, _) = pair
                        for figure, source, view in (("WNS", source_wns, view_wns), ("TNS", source_tns, view_tns)):
                            shown = "/".join("none" if value is None else f"{value:.4f}" for value in (source, view))
                            cells.append(shown)
                            if source is None or view is None:
                                if source is not view:
                                    failures.append(f"{name} {figure} has paths under one SDC only ({shown})")
                                    result = "FAIL"
                            elif abs(source - view) > LIMIT_NS:
                                failures.append(f"{name} {figure} differs by {abs(source - view):.4f} ns ({shown})")
                                result = "FAIL"
                    print(row_format.format(corner, mode, clock, scope, *cells, result))

    # Print the reference pins
    print()
    print("reference pins, source SDC / view SDC")
    for mode in args.modes:
        for corner in args.corners:
            for clock in CLOCKS:
                pins = [references.get((corner, mode, kind, clock), "-") for kind in KINDS]
                print(f"{corner:<6} {mode:<5} {clock:<5} {pins[0]} / {pins[1]}")

    # Give the verdict
    print()
    for text in failures:
        print(f"FAIL {text}")
    minutes = (time.time() - start) / 60
    if failures:
        print(f"sdc_compare: FAIL, {len(failures)} failures in {minutes:.1f} min, logs in {args.work}")
        return 1
    print(f"sdc_compare: every figure within {LIMIT_NS} ns in {minutes:.1f} min, logs in {args.work}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
