#!/usr/bin/env python3
# Integration figures of a bpu build
import argparse
import collections
import csv
import fnmatch
import json
import os
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from model_ports import read_arcs, worst  # noqa: E402

CORNERS = ("SS", "TT", "FF")

# Folders of the block, its sign-off report and its project checks
BLOCK = "bpu"
REPORT = "bpu"
CHECKS = "signoff-checks"
CLOCKS = ("clk", "hclk")
SCAN_CHAINS = 8
# Flops left off the chains on purpose (the spare flops of a derivative)
SCAN_SKIP = os.environ.get("SCAN_SKIP", "").split()


class BadInput(Exception):
    pass


def need(path):
    if not path.is_file():
        raise BadInput(f"missing {path}")
    return path


def search(pattern, text, what, flags=0):
    found = re.search(pattern, text, flags)
    if not found:
        raise BadInput(f"no {what}")
    return found


def say(text):
    print(f"figures: {text}", flush=True)


def span(values):
    return min(values), max(values)


def min_step(values):
    values = sorted(values)
    steps = [b - a for a, b in zip(values, values[1:])]
    return min(steps) if steps else None


def port_and_bit(name):
    found = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


# Sign-off report
def read_report(build):
    path = need(build / "signoff" / REPORT / "report.json")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise BadInput(f"unreadable {path}: {error}")
    for key in ("verdict", "figures", "checks"):
        if key not in report:
            raise BadInput(f"no '{key}' in {path}")
    return report


def figure(report, name):
    if name not in report["figures"]:
        raise BadInput(f"no figure {name} in report.json")
    return report["figures"][name]


def item(report, check, name):
    if check not in report["checks"]:
        raise BadInput(f"no check {check} in report.json")
    for entry in report["checks"][check]["items"]:
        if entry["name"] == name:
            return entry
    raise BadInput(f"no item {check}/{name} in report.json")


def run_section(report):
    odb = report.get("inputs", {}).get(f"build/{BLOCK}/6_final.odb")
    if not odb:
        raise BadInput(f"no hash of build/{BLOCK}/6_final.odb in report.json")
    say(f"sign-off {report.get('version', '?')}, verdict {report['verdict']}, 6_final.odb sha256 {odb[:12]}")


# Abstract and pins
def read_lef(path):
    text = need(path).read_text()
    size = search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, f"SIZE in {path}")
    pins = {}
    for found in re.finditer(r"\n  PIN (\S+)\n(.*?)\n  END \1(?=\n)", text, re.S):
        body = found.group(2)
        use = search(r"USE (\w+)", body, f"USE of pin {found.group(1)}").group(1)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *map(float, words[1:5])))
        if not shapes:
            raise BadInput(f"no shape for pin {found.group(1)} in {path}")
        direction = search(r"DIRECTION (\w+)", body, f"DIRECTION of pin {found.group(1)}").group(1)
        pins[found.group(1)] = {"use": use, "direction": direction, "shapes": shapes}
    obstruction = search(r"\n  OBS\n(.*?)\n  END\n", text, f"OBS section in {path}", re.S).group(1)
    blocked = collections.defaultdict(list)
    layer = None
    for line in obstruction.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            blocked[layer].append(tuple(map(float, words[1:5])))
    if not pins or not blocked:
        raise BadInput(f"no pins or no obstructions in {path}")
    return (float(size.group(1)), float(size.group(2))), pins, blocked


def read_def_pins(path):
    pins = {}
    scale = None
    inside = False
    name = None
    with open(need(path)) as lines:
        for line in lines:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = float(words[3])
            elif words[:1] == ["PINS"]:
                inside = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif inside and words[:1] == ["-"]:
                name = words[1]
                pins[name] = {"rect": None, "at": None}
            elif inside and name and words[:2] == ["+", "LAYER"] and pins[name]["rect"] is None:
                numbers = re.findall(r"-?\d+", " ".join(words[3:]))
                pins[name]["rect"] = (words[2], *map(int, numbers[:4]))
            elif inside and name and words[:1] == ["+"] and words[1] in ("PLACED", "FIXED"):
                pins[name]["at"] = (int(words[3]), int(words[4]))
    if not inside or scale is None or not pins:
        raise BadInput(f"no PINS section in {path}")
    placed = {}
    for name, pin in pins.items():
        if pin["rect"] is None or pin["at"] is None:
            raise BadInput(f"pin {name} has no shape or location in {path}")
        layer, x0, y0, x1, y1 = pin["rect"]
        x, y = pin["at"]
        placed[name] = (layer, (x + x0) / scale, (y + y0) / scale, (x + x1) / scale, (y + y1) / scale)
    return placed


def edge_of(shape, size):
    _, x0, y0, x1, y1 = shape
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    width, height = size
    return min((("west", x), ("east", width - x), ("south", y), ("north", height - y)), key=lambda pair: pair[1])[0]


def pin_section(views, build, pin_table):
    size, pins, blocked = read_lef(views / "bpu.lef")
    say(f"abstract {size[0]:.3f} x {size[1]:.3f} um, {len(pins)} pins")

    # Check the abstract against the routed block
    placed = read_def_pins(build / BLOCK / "6_final.def")
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    if set(signals) != {name for name in placed if name not in ("VDD", "VSS")}:
        raise BadInput("the LEF's signal pins differ from those of 6_final.def")
    for name, pin in signals.items():
        lef_shape = pin["shapes"][0]
        if lef_shape[0] != placed[name][0] or any(abs(a - b) > 0.0005 for a, b in zip(lef_shape[1:], placed[name][1:])):
            raise BadInput(f"pin {name} lies elsewhere in the LEF than in 6_final.def, so the views are of another block")
    say(f"abstract pins match 6_final.def ({len(signals)} signal pins)")

    # Order along each edge
    rows = []
    for name, pin in signals.items():
        shape = pin["shapes"][0]
        edge = edge_of(shape, size)
        along = (shape[2] + shape[4]) / 2 if edge in ("west", "east") else (shape[1] + shape[3]) / 2
        port, bit = port_and_bit(name)
        rows.append({"edge": edge, "along": along, "name": name, "port": port, "bit": bit,
                     "layer": shape[0], "direction": pin["direction"],
                     "width": shape[3] - shape[1], "height": shape[4] - shape[2]})
    rows.sort(key=lambda row: (row["edge"], row["along"]))
    for edge in ("west", "north", "east", "south"):
        on_edge = [row for row in rows if row["edge"] == edge]
        if not on_edge:
            say(f"edge {edge}: no pins")
            continue
        layers = sorted({row["layer"] for row in on_edge})
        first, last = span([row["along"] for row in on_edge])
        axis = "y" if edge in ("west", "east") else "x"
        say(f"edge {edge}: {len(on_edge)} pins on {', '.join(layers)}, {axis} {first:.3f} to {last:.3f} um, "
            f"closest pitch {min_step([row['along'] for row in on_edge]):.3f} um")
        runs = []
        for row in on_edge:
            if runs and runs[-1][0] == row["port"]:
                runs[-1][1] += 1
            else:
                runs.append([row["port"], 1])
        say(f"edge {edge} order from {'south' if axis == 'y' else 'west'}: "
            + ", ".join(port if count == 1 else f"{port} x{count}" for port, count in runs))

    # Summary by port
    ports = collections.OrderedDict()
    for row in sorted(rows, key=lambda row: row["name"]):
        ports.setdefault(row["port"], []).append(row)
    for port, members in ports.items():
        edges = sorted({row["edge"] for row in members})
        layers = sorted({row["layer"] for row in members})
        first, last = span([row["along"] for row in members])
        step = min_step([row["along"] for row in members])
        bits = [row["bit"] for row in sorted(members, key=lambda row: row["along"])]
        if len(members) == 1:
            order = "single"
        elif bits == sorted(bits):
            order = "ascending"
        elif bits == sorted(bits, reverse=True):
            order = "descending"
        else:
            order = f"by placement, bit {bits[0]} first, bit {bits[-1]} last"
        pitch = f", closest pitch {step:.3f} um" if step is not None else ""
        say(f"port {port}: {len(members)} {members[0]['direction'].lower()} on {'/'.join(edges)} {'/'.join(layers)}, "
            f"{first:.3f} to {last:.3f} um{pitch}, {order}")
    sizes = sorted({(row["layer"], round(row["width"], 3), round(row["height"], 3)) for row in rows})
    say("pin shapes " + ", ".join(f"{layer} {width:.3f} x {height:.3f} um" for layer, width, height in sizes))

    if pin_table:
        with open(pin_table, "w", newline="") as file:
            writer = csv.writer(file)
            writer.writerow(["edge", "position", "pin", "direction", "layer", "along_um"])
            for edge in ("west", "north", "east", "south"):
                on_edge = [row for row in rows if row["edge"] == edge]
                for index, row in enumerate(on_edge):
                    writer.writerow([edge, index, row["name"], row["direction"].lower(), row["layer"], f"{row['along']:.3f}"])
        say(f"pin table written to {pin_table}")

    # Obstructions and supply pins
    width, height = size
    for layer, rects in sorted(blocked.items()):
        whole = any(abs(x0) < 0.001 and abs(y0) < 0.001 and abs(x1 - width) < 0.001 and abs(y1 - height) < 0.001
                    for x0, y0, x1, y1 in rects)
        say(f"obstruction {layer}: {len(rects)} rectangles{', whole outline' if whole else ''}")
    free_layers = sorted({shape[0] for pin in pins.values() for shape in pin["shapes"]} - set(blocked))
    say(f"layers with pins and no obstruction: {', '.join(free_layers) or 'none'}")
    supply_shapes = []
    for name, pin in pins.items():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        widths = collections.Counter(round(shape[3] - shape[1], 3) for shape in pin["shapes"])
        layers = sorted({shape[0] for shape in pin["shapes"]})
        say(f"supply {name}: {len(pin['shapes'])} shapes on {', '.join(layers)}, "
            + ", ".join(f"{count} of {value:.3f} um" for value, count in sorted(widths.items(), reverse=True)))
        supply_shapes += [(name, *shape[1:]) for shape in pin["shapes"] if shape[0] == "M9"]
    if not supply_shapes:
        raise BadInput("no M9 supply shapes in the LEF")
    straps = sorted((shape for shape in supply_shapes if shape[4] - shape[2] > 0.9 * height and shape[3] - shape[1] > 0.7),
                    key=lambda shape: shape[1])
    if len(straps) < 2:
        raise BadInput("no full-height M9 straps in the LEF")
    centres = [(shape[1] + shape[3]) / 2 for shape in straps]
    say(f"M9 straps {len(straps)} of {straps[0][3] - straps[0][1]:.3f} um, centres x {centres[0]:.3f} to {centres[-1]:.3f} um, "
        f"{min_step(centres):.3f} um apart, y {straps[0][2]:.3f} to {straps[0][4]:.3f} um")

    # Free M9 between neighbouring supply shapes
    def kind(shape):
        if shape in straps:
            return "strap"
        return "ring side" if shape[2] < 2 or shape[4] > height - 2 else "channel strap"

    gaps = collections.defaultdict(list)
    for shape in supply_shapes:
        right = [(other[1] - shape[3], other) for other in supply_shapes
                 if other[1] >= shape[3] and other[2] < shape[4] and other[4] > shape[2]]
        if right:
            gap, other = min(right)
            gaps[" and ".join(sorted((kind(shape), kind(other))))].append(gap)
    for pair, values in sorted(gaps.items()):
        say(f"M9 free between {pair}: {min(values):.3f} to {max(values):.3f} um, {len(values)} gaps")


# Clock latency
def clock_section(report, views):
    pattern = (r"([\d.]+) ns \(at most ([\d.]+)\), (\S+) at ([\d.]+), mean ([\d.]+); "
               r"(\d+) of (\d+) port registers over")
    for clock in CLOCKS:
        for corner in CORNERS:
            mean = figure(report, f"clock_arrival_{clock}_func_{corner}_ns") * 1000
            entry = item(report, "clocks", f"port_skew/func/{corner}/{clock}")
            found = search(pattern, entry["text"], f"port register figures in clocks item port_skew/func/{corner}/{clock}")
            skew, limit, pin, arrival, _, over, count = found.groups()
            say(f"{clock} {corner} mean register arrival {mean:.1f} ps, {count} port registers within "
                f"{float(skew) * 1000:.1f} ps of it (limit {float(limit) * 1000:.1f} ps, {over} over), "
                f"furthest {pin} at {float(arrival) * 1000:.1f} ps, {entry['status']}")
    for corner in ("ss", "ff"):
        path = need(views / f"bpu_{corner}.lib")
        arcs = read_arcs(path)
        for clock in CLOCKS:
            latency = {}
            for arc in arcs:
                if arc["pin"] != clock or not arc["type"] or not arc["type"].endswith("clock_tree_path"):
                    continue
                bound = arc["type"].split("_")[0]
                if len(arc["tables"]) != 2 or None in arc["tables"]:
                    raise BadInput(f"unread {arc['type']} of {clock} in {path}")
                latency[bound] = [table[1][0] for table in arc["tables"]]
            if set(latency) != {"min", "max"}:
                raise BadInput(f"no clock tree latency of {clock} in {path}")
            say(f"model bpu_{corner} {clock} latency, rising edge {latency['min'][0]:.1f} to {latency['max'][0]:.1f} ps, "
                f"falling edge {latency['min'][1]:.1f} to {latency['max'][1]:.1f} ps")


# Port figures of the models
def model_section(views):
    for corner in ("ss", "ff"):
        path = need(views / f"bpu_{corner}.lib")
        arcs = read_arcs(path)
        for clock in CLOCKS:
            words = []
            for label, kind, keep in (
                    ("setup", "setup_rising", lambda pin: True),
                    ("hold", "hold_rising", lambda pin: True),
                    ("hold without scan", "hold_rising", lambda pin: not pin.startswith("scan_")),
                    ("hold of data inputs", "hold_rising",
                     lambda pin: not pin.startswith("scan_") and pin not in ("rst_n", "hresetn")),
                    ("clock to output at 4 fF", "rising_edge", lambda pin: True)):
                chosen = [arc for arc in arcs if keep(arc["pin"])]
                found = worst(chosen, kind, clock, 4.0)
                if not found:
                    raise BadInput(f"no {kind} arc of {clock} in {path}")
                words.append(f"{label} {found[0]:.1f} ps ({found[1]})")
            say(f"model bpu_{corner} {clock}: " + ", ".join(words))


# Scan chains of the final netlist
def read_netlist(path):
    text = need(path).read_text()
    body = text[text.find(");") + 2:]
    inputs = set()
    for found in re.finditer(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", body, re.M):
        if found.group(1):
            low, high = sorted((int(found.group(1)), int(found.group(2))))
            inputs.update(f"{found.group(3)}[{bit}]" for bit in range(low, high + 1))
        else:
            inputs.add(found.group(3))
    cells = {}
    drivers = {}
    outputs = ("Y", "QN", "Q", "GCLK", "CON", "SN")
    for statement in body.split(";"):
        found = re.match(r"\s*([A-Za-z]\w*)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not found or found.group(1) in ("input", "output", "wire", "assign", "module", "endmodule"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", found.group(3))}
        name = found.group(2)
        cells[name] = (found.group(1), pins)
        for pin in outputs:
            if pins.get(pin):
                drivers[pins[pin]] = (name, pin)
    if not cells or not inputs:
        raise BadInput(f"no cells or no inputs read from {path}")
    return inputs, cells, drivers


def trace_back(net, inputs, cells, drivers):
    inversions = 0
    for _ in range(200):
        if net in inputs:
            return "port", net, inversions
        if net not in drivers:
            return "open", net, inversions
        name, _ = drivers[net]
        master, pins = cells[name]
        if master.startswith("SDFH"):
            return "flop", name, inversions
        if re.match(r"(BUF|HB)", master):
            net = pins.get("A")
        elif re.match(r"(INV|CKINV)", master):
            inversions ^= 1
            net = pins.get("A")
        else:
            return "gate", name, inversions
        if not net:
            return "open", name, inversions
    return "open", net, inversions


def clock_port(net, inputs, cells, drivers):
    for _ in range(100):
        if net in inputs:
            return net
        if net not in drivers:
            return "none"
        master, pins = cells[drivers[net][0]]
        net = pins.get("CLK") or pins.get("A")
        if not net:
            return "none"
    return "none"


def scan_section(build):
    path = build / BLOCK / "6_final.v"
    inputs, cells, drivers = read_netlist(path)
    flops = [name for name, (master, _) in cells.items() if master.startswith("SDFH")]
    say(f"netlist {len(cells)} instances, {len(flops)} scan flops")
    total = 0
    chained = set()
    for chain in range(SCAN_CHAINS):
        out = f"scan_out[{chain}]"
        kind, gate, _ = trace_back(out, inputs, cells, drivers)
        if kind != "gate" or not cells[gate][0].startswith("AND2"):
            raise BadInput(f"{out} is not driven by an AND2 gate in {path}")
        tail = None
        for pin, net in cells[gate][1].items():
            if pin in ("Y",):
                continue
            found = trace_back(net, inputs, cells, drivers)
            if found[:2] != ("port", "scan_en"):
                tail = found
        if tail is None:
            raise BadInput(f"the gate of {out} has no chain input")
        order = []
        seen = set()
        link = tail
        while link[0] == "flop":
            if link[1] in seen:
                raise BadInput(f"chain {chain} meets {link[1]} twice")
            seen.add(link[1])
            order.append(link[1])
            link = trace_back(cells[link[1]][1].get("SI", ""), inputs, cells, drivers)
        if link[:2] != ("port", f"scan_in[{chain}]"):
            raise BadInput(f"chain {chain} starts at {link[0]} {link[1]}, not at scan_in[{chain}]")
        domains = collections.Counter(clock_port(cells[flop][1].get("CLK", ""), inputs, cells, drivers) for flop in order)
        total += len(order)
        chained.update(order)
        say(f"chain {chain}: scan_in[{chain}] to scan_out[{chain}], {len(order)} flops, clock "
            + ", ".join(f"{clock} {count}" if len(domains) > 1 else clock for clock, count in domains.most_common()))
    say(f"chains hold {total} of {len(flops)} scan flops")
    skipped = sorted(flop for flop in flops if any(fnmatch.fnmatchcase(flop, pattern) for pattern in SCAN_SKIP))
    if chained.intersection(skipped):
        raise BadInput(f"{len(chained.intersection(skipped))} flops named in SCAN_SKIP sit on a chain")
    if skipped:
        say(f"{len(skipped)} scan flops left off the chains by SCAN_SKIP ({' '.join(SCAN_SKIP)}): "
            + ", ".join(skipped[:4]) + (" and more" if len(skipped) > 4 else ""))
    if total + len(skipped) != len(flops):
        raise BadInput(f"{len(flops) - total - len(skipped)} scan flops are on no chain")


# Supply feed points and static drop
def read_sources(path):
    text = need(path).read_text()
    line = search(r"^set ::so::sources (.*)$", text, f"sources in {path}", re.M).group(1)
    volts = float(search(r'^set ::so::volts "([\d.]+)"', text, f"supply voltage in {path}", re.M).group(1))
    boxes = re.findall(r'\[list "(\w+)" \[list "(\d+)" "(\d+)" "(\d+)" "(\d+)"\]\]', line)
    if not boxes:
        raise BadInput(f"no source boxes in {path}")
    return volts, [(layer, (int(x0) + int(x1)) / 2000, (int(y0) + int(y1)) / 2000) for layer, x0, y0, x1, y1 in boxes]


def supply_section(report, build):
    ir = build / "signoff" / REPORT / "ir"
    volts = None
    for net in ("VDD", "VSS"):
        volts, points = read_sources(ir / f"{net}.tcl")
        layers = sorted({layer for layer, _, _ in points})
        straps = collections.defaultdict(list)
        for _, x, y in points:
            straps[x].append(y)
        spacing = max(max(b - a for a, b in zip(sorted(ys), sorted(ys)[1:])) for ys in straps.values() if len(ys) > 1)
        counts = collections.Counter(len(ys) for ys in straps.values())
        say(f"feed {net}: {len(points)} points on {', '.join(layers)}, {len(straps)} straps ("
            + ", ".join(f"{straps_with} with {count}" for count, straps_with in sorted(counts.items(), reverse=True))
            + f"), at most {spacing:.3f} um apart along a strap, x {min(straps):.3f} to {max(straps):.3f} um")
        log = need(ir / f"{net}.log").read_text()
        power = float(search(r"Total power\s*:\s*([\d.eE+-]+) W", log, f"total power in {net}.log").group(1))
        drop = float(search(r"Worstcase IR drop\s*:\s*([\d.eE+-]+) V", log, f"worst drop in {net}.log").group(1))
        entry = item(report, "ir", f"drop/{net}")
        found = search(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)",
                       entry["text"], f"drop figures in ir item drop/{net}")
        percent, limit, millivolts, where, x, y = found.groups()
        say(f"drop {net}: {float(percent):.2f}% ({float(millivolts):.1f} mV) of {volts} V at {where} ({x}, {y}), "
            f"limit {limit}%, {entry['status']}; solver {drop * 1000:.1f} mV at {power * 1000:.1f} mW")
    percent = figure(report, "ir_drop_pct")
    millivolts = figure(report, "ir_drop_mv")
    limit = float(found.group(2))
    say(f"block drop {percent:.2f}% ({millivolts:.1f} mV), leaving {limit - percent:.2f}% "
        f"({(limit - percent) / 100 * volts * 1000:.1f} mV) of the {limit:g}% rail budget to the core")


# Power
def power_section(report, build, limits_path):
    log = need(build / CHECKS / "power.log").read_text()
    corners = re.findall(r"power: \d+ standard-cell libraries at (\w+) \(([\d.]+) V, (-?[\d.]+) C\)", log)
    if not corners:
        raise BadInput("no corner in power.log")
    netlist = search(r"power: netlist (\S+),", log, "netlist in power.log").group(1)
    spef = search(r"power: \w+ parasitics from (\S+) on", log, "parasitics in power.log").group(1)
    windows = search(r"power: full (\d+) to (\d+) ns, partial (\d+) to (\d+) ns, idle (\d+) to (\d+) ns",
                     log, "windows in power.log").groups()
    verdict = search(r"power: (PASS|FAIL)$", log, "verdict in power.log", re.M).group(1)
    say(f"cell power judged at {corners[0][0]}, {netlist} with {spef}, full {windows[0]} to {windows[1]} ns, "
        f"partial {windows[2]} to {windows[3]} ns, idle {windows[4]} to {windows[5]} ns, {verdict}")
    by_corner = {}
    for corner, volts, celsius in corners:
        cells = by_corner[corner] = {}
        for window in ("full", "partial", "idle"):
            cells[window] = float(search(rf"power: {corner} {window}\s+([\d.]+) mW standard cells", log,
                                         f"{window} power at {corner} in power.log").group(1))
        for window in ("full", "partial", "idle"):
            say(f"cells {corner} ({volts} V, {celsius} C) {window}: {cells[window]:.3f} mW, "
                f"{cells[window] / cells['full'] * 100:.1f}% of full load")

    # Whole workload from sign-off
    entry = item(report, "power", "total")
    found = search(r"([\d.]+) mW on the run (.+), mode (\w+), corner (\w+)", entry["text"], "run and corner in power item total")
    span_note = next((note for note in report["checks"]["power"].get("notes", []) if note.startswith("activity is counted")), None)
    if span_note is None:
        raise BadInput("no activity span in the power check's notes")
    total = figure(report, "power_mw")
    macros = figure(report, "macro_power_mw")
    cell_total = sum(figure(report, f"{kind}_power_mw") for kind in ("clock", "sequential", "combinational"))
    say(f"sign-off {found.group(3)} {found.group(4)}, run {found.group(2)}, {span_note}")
    mean_corner = found.group(4).upper() if found.group(4).upper() in by_corner else corners[0][0]
    mean = sum(by_corner[mean_corner].values()) / 3
    say(f"sign-off total {total:.2f} mW, cells {cell_total:.3f} mW (mean of the three windows at {mean_corner} {mean:.3f}), "
        f"macros {macros:.3f} mW")

    # Macros by master
    table = need(build / "signoff" / REPORT / "power" / "instances.tsv")
    by_master = collections.defaultdict(lambda: [0, 0.0])
    with open(table) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            if "_ASAP7_" not in row["cell"]:
                by_master[row["cell"]][0] += 1
                by_master[row["cell"]][1] += float(row["total_w"]) * 1000
    if not by_master:
        raise BadInput(f"no macro rows in {table}")
    liberty = sum(power for _, power in by_master.values())
    for master, (count, power) in sorted(by_master.items()):
        say(f"macro {master}: {count} instances, {power:.3f} mW from Liberty, {power / count:.3f} mW each")
    stated_table = tomllib.loads(need(limits_path).read_text()).get("power", {}).get("macro_mw")
    if not stated_table:
        raise BadInput(f"no [power] macro_mw in {limits_path}")
    stated = sum(count * stated_table[master] for master, (count, _) in by_master.items() if master in stated_table)
    say(f"macros {liberty:.3f} mW from Liberty and {macros - liberty:.3f} mW beside it; "
        f"the stated SRAM powers of {limits_path.name} add up to {stated:.3f} mW")
    say("macro power by window: not reported (power.log covers standard cells only, sign-off the whole span)")


def main():
    parser = argparse.ArgumentParser(description="print the figures of the integration notes from a build folder")
    parser.add_argument("build", type=Path, help="build folder of the run, holding bpu/ and signoff/")
    parser.add_argument("--views", type=Path, help="hand-off views (default BUILD/bpu/views)")
    parser.add_argument("--limits", type=Path, help="limits file (default signoff/bpu.limits.toml of the checkout that holds BUILD)")
    parser.add_argument("--pins", type=Path, help="also write every signal pin, edge by edge, to this CSV file")
    parser.add_argument("--eco", help="read an ECO's block, report and checks (eco1) in place of 1.0's")
    parser.add_argument("--grade", help="read a speed grade's swapped block, report, checks and limits (g950)")
    args = parser.parse_args()
    global BLOCK, REPORT, CHECKS
    limits_name = "bpu.limits.toml"
    if args.eco:
        BLOCK, REPORT, CHECKS = args.eco, f"bpu_{args.eco}", f"signoff-checks-bpu_{args.eco}"
    if args.grade:
        BLOCK, REPORT, CHECKS = f"{args.grade}/swap", f"bpu_{args.grade}", f"signoff-checks-bpu_{args.grade}"
        limits_name = f"bpu_{args.grade}.limits.toml"
    views = args.views or args.build / BLOCK / "views"
    # Take the checkout from BUILD's own path, because build/ is often a link
    limits = args.limits or args.build.absolute().parent / "signoff" / limits_name

    try:
        say(f"build {args.build.resolve()}, views {views.resolve()}")
        report = read_report(args.build)
        run_section(report)
        pin_section(views, args.build, args.pins)
        clock_section(report, views)
        model_section(views)
        scan_section(args.build)
        supply_section(report, args.build)
        power_section(report, args.build, limits)
    except (BadInput, OSError, KeyError, ValueError) as error:
        print(f"integration_figures: FAIL {error}", file=sys.stderr)
        return 1
    print("integration_figures: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
