#!/usr/bin/env python3
# Port timing of a block model
import argparse
import re
import sys


def interpolate(index, values, load):
    if load <= index[0]:
        low = 0
    elif load >= index[-1]:
        low = len(index) - 2
    else:
        low = max(i for i in range(len(index) - 1) if index[i] <= load)
    share = (load - index[low]) / (index[low + 1] - index[low])
    return values[low] + share * (values[low + 1] - values[low])


def read_arcs(path):
    arcs = []
    pin = None
    arc = None
    index = None
    for line in open(path):
        line = line.strip()
        found = re.match(r'pin\("([^"]+)"\)', line)
        if found:
            pin = found.group(1)
            continue
        if line.startswith("timing()"):
            arc = {"pin": pin, "clock": None, "type": None, "tables": []}
            arcs.append(arc)
            continue
        found = re.match(r'(related_pin|timing_type)\s*:\s*"?([\w\[\]]+)"?', line)
        if found and arc is not None:
            arc["clock" if found.group(1) == "related_pin" else "type"] = found.group(2)
            continue
        found = re.match(r'(\w+)\(', line)
        if found and found.group(1) in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
            arc["tables"].append(None)
            index = None
            continue
        found = re.match(r'(index_1|values)\("([^"]+)"\)', line)
        if found and arc is not None and arc["tables"] and arc["tables"][-1] is None:
            numbers = [float(value) for value in found.group(2).split(",")]
            if found.group(1) == "index_1":
                index = numbers
            else:
                arc["tables"][-1] = (index, numbers)
    return arcs


def worst(arcs, kind, clock, load):
    best = None
    for arc in arcs:
        if arc["type"] != kind or arc["clock"] != clock:
            continue
        for index, values in arc["tables"]:
            value = interpolate(index, values, load) if index else values[0]
            if best is None or value > best[0]:
                best = (value, arc["pin"])
    return best


def main():
    parser = argparse.ArgumentParser(description="worst setup, hold and clock to output of each clock in a Liberty model")
    parser.add_argument("liberty")
    parser.add_argument("--load", type=float, default=4.0, help="output load in fF (constraints/func.sdc)")
    args = parser.parse_args()

    arcs = read_arcs(args.liberty)
    library = re.search(r"library\s*\((\w+)\)", open(args.liberty).read()).group(1)
    clocks = sorted({arc["clock"] for arc in arcs if arc["clock"]})
    if not clocks:
        print(f"model: FAIL no clocked arc in {args.liberty}")
        return 1

    for clock in clocks:
        words = []
        for label, kind in (("setup", "setup_rising"), ("hold", "hold_rising"),
                            (f"clock to output at {args.load:g} fF", "rising_edge")):
            found = worst(arcs, kind, clock, args.load)
            if found:
                words.append(f"{label} {found[0]:.1f} ps ({found[1]})")
        latency = [arc for arc in arcs if arc["pin"] == clock and arc["type"] and arc["type"].endswith("clock_tree_path")]
        values = [value for arc in latency for _, table in arc["tables"] for value in table]
        if values:
            words.append(f"latency {min(values):.1f} to {max(values):.1f} ps")
        print(f"model: {library} {clock}: " + ", ".join(words))
    return 0


if __name__ == "__main__":
    sys.exit(main())
