# Leakage classes of a routed block

import os
import re
import sys
import time

import odb

UNITS = ["u_pred_queue", "u_update", "u_history", "u_target", "u_perceptron",
         "u_block_table", "u_index", "u_control", "u_regs", "top"]
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
ANONYMOUS = re.compile(r"^(_\d+_|(place|hold|input|output|load_slew|wire|rebuffer|split|clone|max_length|eco)\d.*)$")

start = time.time()
database_path, classes_path = sys.argv[1], sys.argv[2]


def say(text):
    print(f"leakage_classes: {text} ({time.time() - start:.0f} s)", flush=True)


def fail(text):
    print(f"leakage_classes: FAIL, {text}", flush=True)
    sys.exit(1)


# Find the unit in a flattened name
# The unit's name must be followed by a hierarchy separator, because
# wrappers such as u_update_gate share its first characters and belong to
# top.
def name_unit(name):
    for unit in UNITS[:-1]:
        if name.startswith(unit) and name[len(unit):len(unit) + 1] in (".", "/"):
            return unit
    return "top"


# Read the block
# A missing file aborts read_db, so it is checked first.
if not os.path.isfile(database_path):
    fail(f"no database {database_path}")
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
if database.getChip() is None:
    fail(f"{database_path} holds no block")
block = database.getChip().getBlock()
instances = list(block.getInsts())
say(f"read {len(instances)} instances from {database_path}")

# Sort every instance into its part
rows = {}
logic = []
for inst in instances:
    master = inst.getMaster()
    master_name = master.getName()
    if master.isBlock():
        rows[inst] = [master_name, "macro", "-"]
        continue
    found = THRESHOLD.search(master_name)
    if not found:
        fail(f"{inst.getName()} has master {master_name} without an R, L or SL suffix")
    if PHYSICAL.match(master_name) or master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP"):
        rows[inst] = [master_name, "physical", found.group(1)]
        continue
    driven = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
    inputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet()]
    on_clock = any(net.getSigType() == "CLOCK" for net in driven)
    dummy_load = not driven and inputs and all(net.getSigType() == "CLOCK" for net in inputs)
    part = "clock" if on_clock or dummy_load else "logic"
    rows[inst] = [master_name, part, found.group(1)]
    if part == "logic":
        logic.append(inst)
parts = {}
for master_name, part, threshold in rows.values():
    parts[part] = parts.get(part, 0) + 1
say("parts " + ", ".join(f"{part} {count}" for part, count in sorted(parts.items())))

# Count the clock tree by kind
kinds = {}
for inst, (master_name, part, threshold) in rows.items():
    if part != "clock":
        continue
    name = inst.getName()
    if name.startswith("clkbuf"):
        kind = "clkbuf"
    elif name.startswith("clkload"):
        kind = "clkload"
    elif master_name.startswith("ICG"):
        kind = "ICG"
    else:
        kind = "other"
    kinds[kind] = kinds.get(kind, 0) + 1
say("clock tree " + ", ".join(f"{kind} {kinds.get(kind, 0)}" for kind in ("clkbuf", "clkload", "ICG", "other")))

# Number the endpoints
# Registers, clock gates and macros are the cells with a clock pin. Each
# endpoint is one bit, so that a cone's endpoints are an integer.
endpoint_bit = {}
unit_mask = dict.fromkeys(UNITS, 0)
for inst, (master_name, part, threshold) in rows.items():
    if part == "physical":
        continue
    if any(mterm.getSigType() == "CLOCK" for mterm in inst.getMaster().getMTerms()):
        bit = 1 << len(endpoint_bit)
        endpoint_bit[inst] = bit
        unit_mask[name_unit(inst.getName().replace("\\", ""))] |= bit
port_bit = {}
for bterm in block.getBTerms():
    if bterm.getIoType() in ("OUTPUT", "INOUT"):
        bit = 1 << (len(endpoint_bit) + len(port_bit))
        port_bit[bterm.getName()] = bit
        unit_mask["top"] |= bit
say(f"{len(endpoint_bit)} registers, clock gates and macros, {len(port_bit)} output ports")

# List each logic cell's loads
# Clock-tree cells are not traced through, so a logic cell that reaches
# only the tree is left unattributed.
loads = {}
driving = set()
for inst in logic:
    bits = 0
    gates = []
    for iterm in inst.getITerms():
        if not iterm.isOutputSignal() or not iterm.getNet():
            continue
        net = iterm.getNet()
        for sink in net.getITerms():
            if not sink.isInputSignal():
                continue
            load = sink.getInst()
            if load in endpoint_bit:
                bits |= endpoint_bit[load]
            elif rows[load][1] == "logic":
                gates.append(load)
        for bterm in net.getBTerms():
            bits |= port_bit.get(bterm.getName(), 0)
        if net.getITermCount() + net.getBTermCount() > 1:
            driving.add(inst)
    loads[inst] = (bits, gates)

# Gather each cone's endpoints, loads first
# A cell found again on the stack closes a loop and adds nothing.
cones = {}
for root in logic:
    if root in cones or root in endpoint_bit:
        continue
    stack = [root]
    open_cells = set()
    while stack:
        inst = stack[-1]
        if inst in cones:
            stack.pop()
            continue
        bits, gates = loads[inst]
        if inst not in open_cells:
            open_cells.add(inst)
            stack.extend(gate for gate in gates if gate not in cones and gate not in open_cells)
            continue
        for gate in gates:
            bits |= cones.get(gate, 0)
        cones[inst] = bits
        stack.pop()
say(f"traced {len(cones)} combinational cones")

# Give each logic cell its unit
# A cell named after a unit belongs to it, as do the cells that the tools
# name (_NNNNN_, repair buffers), which take the unit of most registers,
# macros and output ports that they reach. Ties go to the unit earlier in
# the list, and a named cell outside the units is top-level glue.
sources = {}
unattributed = {}
for inst in logic:
    name = inst.getName().replace("\\", "")
    unit = name_unit(name)
    source = "named"
    if unit == "top" and ANONYMOUS.match(name):
        bits, gates = loads[inst]
        for gate in gates:
            bits |= cones.get(gate, 0)
        counts = [(unit_mask[candidate] & bits).bit_count() for candidate in UNITS]
        if max(counts) == 0:
            unit = "-"
            reason = "drives no load" if inst not in driving else "reaches no register, macro or port"
            unattributed[reason] = unattributed.get(reason, 0) + 1
        else:
            unit = UNITS[counts.index(max(counts))]
        source = "traced"
    rows[inst].append(unit)
    sources[(unit, source)] = sources.get((unit, source), 0) + 1

# Name the units of the other parts
# Macros, clock-tree and physical cells take their unit from the name alone.
for inst, row in rows.items():
    if len(row) == 3:
        row.append(name_unit(inst.getName().replace("\\", "")))

# Report the units
say("logic cells by unit (named, traced)")
for unit in UNITS + ["-"]:
    named = sources.get((unit, "named"), 0)
    traced = sources.get((unit, "traced"), 0)
    print(f"leakage_classes:   {unit:<14} {named + traced:6d} ({named}, {traced})")
say(f"unattributed {sum(unattributed.values())}"
    + "".join(f", {count} {reason}" for reason, count in sorted(unattributed.items())))

# Write the classes
with open(classes_path, "w") as table:
    table.write("instance\tmaster\tpart\tthreshold\tunit\n")
    for inst, row in rows.items():
        table.write("\t".join([inst.getName().replace("\\", "")] + row) + "\n")
say(f"wrote {len(rows)} rows to {classes_path}")
