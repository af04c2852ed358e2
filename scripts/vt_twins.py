#!/usr/bin/env python3
# Threshold twins of the standard cells
#
# Usage: vt_twins.py --slow SS.lib... --typical TT.lib... --out twins.tcl
#
# Writes a Tcl file for flow/eco2.tcl with, for each cell, its leakage at TT
# and, for each pair of twins one threshold apart, the largest ratio of their
# delays and the largest growth of their setup times at SS, over the table
# points with input slews up to 80 ps.

import argparse
import re
import sys
from pathlib import Path

SUFFIXES = ("_SL", "_L", "_R")
STEPS = (("_SL", "_L"), ("_L", "_R"))


def fail(message):
    print(f"vt_twins: {message}")
    print("vt_twins: FAIL")
    sys.exit(1)


def cells(path):
    text = Path(path).read_text()
    starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text, re.M)]
    for number, match in enumerate(starts):
        end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
        yield match.group(1), text[match.end():end]


def leakage(body):
    # Take the leakage without a state condition, summed over the supplies
    total = None
    for group in re.finditer(r"leakage_power\s*\(\s*\)\s*\{([^}]*)\}", body):
        if "when" in group.group(1):
            continue
        value = re.search(r"value\s*:\s*([-\d.eE+]+)", group.group(1))
        if value:
            total = (total or 0.0) + float(value.group(1))
    if total is None:
        value = re.search(r"cell_leakage_power\s*:\s*([-\d.eE+]+)", body)
        if value:
            total = float(value.group(1))
    return total


def tables(body):
    # List each delay and constraint table in order, keyed by pin, arc and kind
    found = []
    pin = related = kind = None
    current = None
    reading = False
    for line in body.splitlines():
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"\s*related_pin\s*:\s*\"?(\w+)\"?", line)
        if match:
            related = match.group(1)
            continue
        match = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
        if match:
            kind = match.group(1)
            continue
        match = re.match(r"\s*(\w+)\s*\([^)]*\)\s*\{", line)
        if match:
            current = None
            if match.group(1) in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                current = [pin, related, kind, match.group(1), []]
                found.append(current)
            continue
        if current is not None and re.match(r"\s*values\s*\(", line):
            reading = True
        if reading:
            numbers = re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", line.split("values")[-1])
            current[4].extend(float(number) for number in numbers)
            if ");" in line:
                reading = False
                current = None
    return [tuple(item) for item in found]


def read(paths):
    library = {}
    for path in paths:
        for name, body in cells(path):
            library[name] = body
    return library


def twin(name, source, target):
    if not name.endswith("_ASAP7_75t" + source):
        return None
    return name[: -len(source)] + target


def compare(source_body, target_body):
    source_tables = tables(source_body)
    target_tables = tables(target_body)
    if len(source_tables) != len(target_tables):
        return None
    ratio = 1.0
    setup = 0.0
    for (pin, related, kind, table, values), (pin2, related2, kind2, table2, values2) in zip(source_tables, target_tables):
        if (pin, related, kind, table) != (pin2, related2, kind2, table2) or len(values) != len(values2):
            return None
        # Skip input slews above 80 ps, the last two rows of a 7x7 table
        points = list(zip(values, values2))
        if len(points) == 49:
            points = points[:35]
        if table.startswith("cell_"):
            for before, after in points:
                if before > 0.5:
                    ratio = max(ratio, after / before)
        elif kind and kind.startswith("setup"):
            for before, after in points:
                setup = max(setup, after - before)
    return ratio, setup


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", nargs="+", required=True)
    parser.add_argument("--typical", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read the libraries
    slow = read(arguments.slow)
    typical = read(arguments.typical)
    print(f"vt_twins: {len(slow)} cells at SS, {len(typical)} at TT")
    if not slow or not typical:
        fail("no cells read")

    # Leakage at TT, in pW
    lines = ["# Threshold twins, written by scripts/vt_twins.py from the kit's Liberty. Do not edit.", ""]
    count = 0
    for name in sorted(typical):
        value = leakage(typical[name])
        if value is None:
            continue
        lines.append(f"dict set ::twin_leakage {name} {value:.4f}")
        count += 1
    print(f"vt_twins: leakage of {count} cells at TT")

    # Delay ratio and setup growth, one threshold step at a time
    pairs = 0
    unmatched = []
    for name in sorted(slow):
        for source, target in STEPS:
            other = twin(name, source, target)
            if other is None or other not in slow:
                continue
            result = compare(slow[name], slow[other])
            if result is None:
                unmatched.append(f"{name} {other}")
                continue
            ratio, setup = result
            lines.append(f"dict set ::twin_step {name} [list {other} {ratio:.4f} {setup:.3f}]")
            pairs += 1
    print(f"vt_twins: {pairs} twin steps, {len(unmatched)} with tables that differ and left out")
    for pair in unmatched:
        print(f"vt_twins: tables differ, left out: {pair}")
    if not pairs:
        fail("no twin steps found")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"vt_twins: wrote {arguments.out}")


if __name__ == "__main__":
    main()
