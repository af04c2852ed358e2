#!/usr/bin/env python3
# Leakage by part, threshold and unit

import argparse
import math
import re
import sys

PARTS = ["macro", "clock", "logic", "physical"]
THRESHOLDS = ["R", "L", "SL"]
UNITS = ["u_pred_queue", "u_update", "u_history", "u_target", "u_perceptron",
         "u_block_table", "u_index", "u_control", "u_regs", "top", "-"]
SUFFIX = re.compile(r"_ASAP7_75t_([A-Z]+)$")


def fail(text):
    print(f"leakage_tables: FAIL, {text}", file=sys.stderr)
    sys.exit(1)


def rows_of(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines:
        fail(f"{path} is empty")
    header = lines[0].split("\t")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path} line {number} has {len(fields)} fields, the header {len(header)}: {line!r}")
        rows.append((number, dict(zip(header, fields))))
    if not rows:
        fail(f"{path} holds no instances")
    return header, rows


def read_classes(path):
    header, rows = rows_of(path)
    if header != ["instance", "master", "part", "threshold", "unit"]:
        fail(f"{path} is not a classification file (header {' '.join(header)})")
    classes = {}
    for number, row in rows:
        where = f"{path} line {number}"
        name = row["instance"]
        if not name or name in classes:
            fail(f"{where} repeats or lacks its instance name ({name!r})")
        if row["part"] not in PARTS:
            fail(f"{where} has unknown part {row['part']!r}")
        if row["unit"] not in UNITS:
            fail(f"{where} has unknown unit {row['unit']!r}")
        suffix = SUFFIX.search(row["master"])
        if row["part"] == "macro":
            if row["threshold"] != "-":
                fail(f"{where} gives macro {name} threshold {row['threshold']!r}")
        elif not suffix or suffix.group(1) not in THRESHOLDS:
            fail(f"{where} has master {row['master']} with an unknown threshold suffix")
        elif suffix.group(1) != row["threshold"]:
            fail(f"{where} gives {row['master']} threshold {row['threshold']!r}")
        classes[name] = row
    return classes


# Read sign-off's table (cell column) or the flow's (master column)
def read_leakage(path):
    header, rows = rows_of(path)
    master_column = "master" if "master" in header else "cell"
    if "instance" not in header or "leakage_w" not in header or master_column not in header:
        fail(f"{path} has no instance, master or leakage_w column (header {' '.join(header)})")
    leakage = {}
    for number, row in rows:
        where = f"{path} line {number}"
        name = row["instance"]
        if not name or name in leakage:
            fail(f"{where} repeats or lacks its instance name ({name!r})")
        try:
            watts = float(row["leakage_w"])
        except ValueError:
            fail(f"{where} has leakage {row['leakage_w']!r}, not a number")
        if not math.isfinite(watts) or watts < 0:
            fail(f"{where} has leakage {watts}")
        leakage[name] = (row[master_column], watts)
    return leakage


def join(classes_path, leakage_path):
    classes = read_classes(classes_path)
    leakage = read_leakage(leakage_path)
    for first, second, path in ((classes, leakage, leakage_path), (leakage, classes, classes_path)):
        missing = sorted(set(first) - set(second))
        if missing:
            fail(f"{path} lacks {len(missing)} of the instances, first {missing[0]}")
    cells = []
    for name, row in classes.items():
        master, watts = leakage[name]
        if master != row["master"]:
            fail(f"{name} is {row['master']} in {classes_path} and {master} in {leakage_path}")
        cells.append((row["part"], row["threshold"], row["unit"], watts * 1e6))
    print(f"leakage_tables: {len(cells)} instances from {classes_path} and {leakage_path}", file=sys.stderr)
    return cells


# Sum cells and microwatts by part, and the logic by threshold and unit
def summarize(cells):
    summary = {"part": {}, "threshold": {}, "unit": {}, "mix": {}, "clock": {}}

    def add(table, key, microwatts):
        count, total = table.get(key, (0, 0.0))
        table[key] = (count + 1, total + microwatts)

    for part, threshold, unit, microwatts in cells:
        add(summary["part"], part, microwatts)
        add(summary["part"], "total", microwatts)
        if part == "clock":
            add(summary["clock"], threshold, microwatts)
            add(summary["clock"], "total", microwatts)
        if part != "logic":
            continue
        add(summary["threshold"], threshold, microwatts)
        add(summary["threshold"], "total", microwatts)
        add(summary["unit"], unit, microwatts)
        add(summary["unit"], "total", microwatts)
        for key in (unit, "total"):
            mix = summary["mix"].setdefault(key, dict.fromkeys(THRESHOLDS, 0))
            mix[threshold] += 1
    return summary


def figures(summary, group, key):
    return summary[group].get(key, (0, 0.0))


def mix(summary, key):
    counts = summary["mix"].get(key, dict.fromkeys(THRESHOLDS, 0))
    return "/".join(str(counts[threshold]) for threshold in THRESHOLDS)


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "-"


def ratio(before, after):
    return f"{after / before:.3f}" if before else "-"


def label(key):
    return "unattributed" if key == "-" else key


def table(title, header, rows):
    widths = [max(len(line[column]) for line in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(name.ljust(width) for name, width in zip(header, widths)).rstrip(), rule]
    for line in rows:
        lines.append("  ".join(value.ljust(width) for value, width in zip(line, widths)).rstrip())
    lines.append(rule)
    print("\n".join(lines) + "\n")


def report(cells):
    summary = summarize(cells)
    whole = figures(summary, "part", "total")[1]
    rows = []
    for part in PARTS + ["total"]:
        count, microwatts = figures(summary, "part", part)
        rows.append([part, f"{count:,}", f"{microwatts:.3f}", share(microwatts, whole)])
    table("Leakage by part", ["part", "cells", "leakage (uW)", "share"], rows)

    logic = figures(summary, "part", "logic")[1]
    rows = []
    for threshold in THRESHOLDS + ["total"]:
        count, microwatts = figures(summary, "threshold", threshold)
        rows.append([threshold, f"{count:,}", f"{microwatts:.3f}", share(microwatts, logic)])
    table("Logic leakage by threshold", ["threshold", "cells", "leakage (uW)", "share of logic"], rows)

    rows = []
    for unit in UNITS + ["total"]:
        count, microwatts = figures(summary, "unit", unit)
        rows.append([label(unit), f"{count:,}", f"{microwatts:.3f}", share(microwatts, logic), mix(summary, unit)])
    table("Logic leakage by unit", ["unit", "cells", "leakage (uW)", "share of logic", "cells R/L/SL"], rows)

    # The clock tree keeps its masters through the threshold swap
    clock = figures(summary, "part", "clock")[1]
    rows = []
    for threshold in THRESHOLDS + ["total"]:
        count, microwatts = figures(summary, "clock", threshold)
        rows.append([threshold, f"{count:,}", f"{microwatts:.3f}", share(microwatts, clock)])
    table("Clock-tree leakage by threshold", ["threshold", "cells", "leakage (uW)", "share of clock"], rows)


def compare(before, after):
    summaries = [summarize(before), summarize(after)]
    header = ["cells before", "cells after", "before (uW)", "after (uW)", "ratio"]

    def row(group, key):
        old, new = (figures(summary, group, key) for summary in summaries)
        return [label(key), f"{old[0]:,}", f"{new[0]:,}", f"{old[1]:.3f}", f"{new[1]:.3f}", ratio(old[1], new[1])]

    table("Leakage by part, before and after", ["part"] + header,
          [row("part", part) for part in PARTS + ["total"]])
    table("Logic leakage by threshold, before and after", ["threshold"] + header,
          [row("threshold", threshold) for threshold in THRESHOLDS + ["total"]])
    table("Logic leakage by unit, before and after", ["unit"] + header + ["R/L/SL before", "R/L/SL after"],
          [row("unit", unit) + [mix(summary, unit) for summary in summaries] for unit in UNITS + ["total"]])


# Read the tables and print them
parser = argparse.ArgumentParser(description="Print a block's leakage by part, threshold and unit.")
parser.add_argument("classes", help="classification file of scripts/leakage_classes.py")
parser.add_argument("leakage", help="leakage table: sign-off's instances.tsv or scripts/leakage_corner.tcl's")
parser.add_argument("--after-classes", help="classification file after the change")
parser.add_argument("--after-leakage", help="leakage table after the change")
parser.add_argument("--title", help="line printed above the tables")
arguments = parser.parse_args()
if bool(arguments.after_classes) != bool(arguments.after_leakage):
    fail("--after-classes and --after-leakage go together")

before = join(arguments.classes, arguments.leakage)
if arguments.title:
    print(arguments.title + "\n")
if arguments.after_classes:
    compare(before, join(arguments.after_classes, arguments.after_leakage))
else:
    report(before)
