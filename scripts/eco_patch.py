#!/usr/bin/env python3
"""Functional ECO patch from two synthesized netlists

Compares the base and the patched netlist point by point (registers, output
ports, clock-gate enables, macro inputs) with a Yosys proof, and writes the
fan-in cones of the changed points, cut at registers, macros, clock gates and
ports, as a Tcl patch for the routed database.
"""

import argparse
import os
import re
import subprocess
import sys


# Liberty cells: pin directions, functions, and whether the cell holds state
def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = block_at(text, match.end() - 1)
            cell = {'inputs': [], 'outputs': {}, 'state': False}
            if re.search(r'\n\s*(ff|latch|statetable|ff_bank|latch_bank)\s*\(', body):
                cell['state'] = True
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
                pin_body = block_at(body, pin.end() - 1)
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', strip_groups(pin_body))
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', strip_groups(pin_body))
                if direction is None:
                    continue
                if direction.group(1) == 'output':
                    cell['outputs'][pin.group(1)] = function.group(1) if function else None
                elif direction.group(1) == 'input':
                    cell['inputs'].append(pin.group(1))
            cells[name] = cell
    return cells


def block_at(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ValueError('unbalanced Liberty group')


def strip_groups(body):
    """Keep the pin's own attributes, dropping nested timing and power groups"""
    inner = body[1:-1]
    out = []
    depth = 0
    for char in inner:
        if char == '{':
            depth += 1
        elif char == '}':
            depth -= 1
        elif depth == 0:
            out.append(char)
    return ''.join(out)


# Structural Verilog as written by Yosys
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    return TOKEN.findall(text)


def bare(name):
    return name[1:] if name.startswith('\\') else name


class Netlist:
    def __init__(self, path):
        self.ports = {}      # bit name -> 'input' or 'output'
        self.widths = {}     # declared vector -> (msb, lsb)
        self.instances = []  # (master, name, {pin: [bits]})
        self.assigns = []    # (lhs bits, rhs bits)
        self.parse(tokens(open(path).read()))

    def parse(self, toks):
        position = 0

        def expression():
            nonlocal position
            bits = []
            if toks[position] == '{':
                position += 1
                while toks[position] != '}':
                    if toks[position] == ',':
                        position += 1
                        continue
                    bits.extend(expression())
                position += 1
                return bits
            token = toks[position]
            position += 1
            if "'" in token:
                width, value = token.split("'")
                base = value[0].lower()
                digits = value[1:].replace('_', '')
                if base == 'h':
                    binary = ''.join('x' if d in 'xX' else format(int(d, 16), '04b') for d in digits)
                elif base == 'b':
                    binary = digits
                else:
                    binary = format(int(digits), 'b')
                binary = binary.rjust(int(width), binary[0] if binary[0] in 'xX' else '0')[-int(width):]
                return ['const:' + bit.lower() for bit in binary]
            name = bare(token)
            if position < len(toks) and toks[position] == '[':
                msb = int(toks[position + 1])
                if toks[position + 2] == ':':
                    lsb = int(toks[position + 3])
                    position += 5
                    step = -1 if msb >= lsb else 1
                    return [f'{name}[{i}]' for i in range(msb, lsb + step, step)]
                position += 3
                return [f'{name}[{msb}]']
            if name in self.widths:
                msb, lsb = self.widths[name]
                step = -1 if msb >= lsb else 1
                return [f'{name}[{i}]' for i in range(msb, lsb + step, step)]
            return [name]

        while position < len(toks):
            token = toks[position]
            if token in ('input', 'output', 'wire', 'inout'):
                kind = token
                position += 1
                msb = lsb = None
                if toks[position] == '[':
                    msb, lsb = int(toks[position + 1]), int(toks[position + 3])
                    position += 5
                while toks[position] != ';':
                    if toks[position] != ',':
                        name = bare(toks[position])
                        if msb is not None:
                            self.widths[name] = (msb, lsb)
                        if kind in ('input', 'output'):
                            if msb is None:
                                self.ports[name] = kind
                            else:
                                step = -1 if msb >= lsb else 1
                                for i in range(msb, lsb + step, step):
                                    self.ports[f'{name}[{i}]'] = kind
                    position += 1
                position += 1
            elif token == 'assign':
                position += 1
                lhs = expression()
                position += 1
                rhs = expression()
                position += 1
                self.assigns.append((lhs, rhs))
            elif token in ('module', 'endmodule'):
                while token == 'module' and toks[position] != ';':
                    position += 1
                position += 1
            elif re.match(r'[A-Za-z_\\]', token) and toks[position + 2] == '(':
                master = token
                name = bare(toks[position + 1])
                position += 3
                pins = {}
                while toks[position] != ')':
                    if toks[position] == '.':
                        pin = toks[position + 1]
                        position += 3
                        if toks[position] == ')':
                            pins[pin] = []
                        else:
                            pins[pin] = expression()
                        position += 1
                    else:
                        position += 1
                position += 2
                self.instances.append((master, name, pins))
            else:
                position += 1


# Liberty function to a Verilog expression
def verilog_function(function, pins):
    if "'" in function:
        raise ValueError(f'postfix negation in {function}')
    text = function.replace('!', ' ~ ').replace('*', ' & ').replace('+', ' | ')
    out = []
    previous = None
    for token in re.findall(r"[A-Za-z_]\w*|[~&|^()]|[01]", text):
        operand = token not in ('&', '|', '^', ')')
        if operand and previous is not None and previous not in ('~', '&', '|', '^', '('):
            out.append('&')
        if re.match(r'[A-Za-z_]', token):
            out.append(pins[token])
        elif token in ('0', '1'):
            out.append("1'b" + token)
        else:
            out.append(token)
        previous = token
    return ' '.join(out)


def escaped(name):
    return '\\' + name + ' '


class Cut:
    """A netlist as combinational logic between named cut points"""

    def __init__(self, netlist, cells, prefix):
        self.netlist = netlist
        self.prefix = prefix
        self.leaves = {}     # leaf name -> net
        self.points = {}     # point name -> net
        self.drivers = {}    # net -> (instance index, output pin)
        self.logic = []      # instance indices of combinational cells
        alias = {}
        for lhs, rhs in netlist.assigns:
            for left, right in zip(lhs, rhs):
                alias[left] = right
        self.alias = alias
        for bit, kind in netlist.ports.items():
            if kind == 'input':
                self.leaves['port:' + bit] = bit
        for index, (master, name, pins) in enumerate(netlist.instances):
            cell = cells.get(master)
            combinational = bool(cell and not cell['state'] and cell['outputs'] and all(cell['outputs'].values()))
            for pin, bits in pins.items():
                for position, bit in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 else f'{pin}[{len(bits) - 1 - position}]'
                    if cell and cell['outputs']:
                        output = pin in cell['outputs']
                    else:
                        output = self.macro_output(pin)
                    if output:
                        self.drivers[bit] = (index, pin_bit)
                        if not combinational:
                            self.leaves[f'inst:{name}/{pin_bit}'] = bit
                    elif not combinational:
                        self.points[f'inst:{name}/{pin_bit}'] = bit
            if combinational:
                self.logic.append(index)
        for bit, kind in netlist.ports.items():
            if kind == 'output':
                self.points['port:' + bit] = bit

    @staticmethod
    def macro_output(pin):
        return pin.endswith('_out') or pin in ('Q', 'QN', 'GCLK')

    def resolve(self, bit):
        seen = 0
        while bit in self.alias and seen < 100:
            bit = self.alias[bit]
            seen += 1
        return bit

    def net(self, bit):
        bit = self.resolve(bit)
        if bit.startswith('const:'):
            return "1'b" + ('0' if bit[-1] in 'xz' else bit[-1])
        return escaped(self.prefix + bit)

    def write(self, path, module, cells, leaves, points):
        lines = []
        ports = [escaped(name) for name in sorted(leaves)] + [escaped(name) for name in sorted(points)]
        lines.append(f'module {module} (' + ', '.join(ports) + ');')
        for name in sorted(leaves):
            lines.append(f'  input {escaped(name)};')
        for name in sorted(points):
            lines.append(f'  output {escaped(name)};')
        lines.extend(self.body(cells, leaves, points, ''))
        lines.append('endmodule')
        open(path, 'w').write('\n'.join(lines) + '\n')

    def body(self, cells, leaves, points, tag):
        lines = []
        wires = set()
        for index in self.logic:
            for bits in self.netlist.instances[index][2].values():
                for bit in bits:
                    if not self.resolve(bit).startswith('const:'):
                        wires.add(self.net(bit))
        for net in set(self.leaves.values()) | set(self.points.values()):
            if not self.resolve(net).startswith('const:'):
                wires.add(self.net(net))
        for wire in sorted(wires):
            lines.append(f'  wire {wire};')
        for name in sorted(leaves):
            if name in self.leaves:
                lines.append(f'  assign {self.net(self.leaves[name])} = {escaped(name)};')
        for index in self.logic:
            master, name, pins = self.netlist.instances[index]
            cell = cells[master]
            operands = {pin: self.net(pins[pin][0]) if pins.get(pin) else "1'b0" for pin in cell['inputs']}
            for pin, function in cell['outputs'].items():
                if pins.get(pin):
                    lines.append(f'  assign {self.net(pins[pin][0])} = {verilog_function(function, operands)};')
        for name in sorted(points):
            source = self.net(self.points[name]) if name in self.points else "1'b0"
            lines.append(f'  assign {escaped(tag + name)} = {source};')
        return lines

    def signatures(self):
        """Structural hash of every point, with leaves known by name"""
        leaf_nets = {self.resolve(net): 'leaf:' + name for name, net in self.leaves.items()}
        memo = {}

        def signature(bit):
            stack = [self.resolve(bit)]
            while stack:
                top = stack[-1]
                if top in memo:
                    stack.pop()
                    continue
                if top.startswith('const:'):
                    memo[top] = top
                    stack.pop()
                    continue
                if top in leaf_nets:
                    memo[top] = leaf_nets[top]
                    stack.pop()
                    continue
                if top not in self.drivers:
                    memo[top] = 'undriven'
                    stack.pop()
                    continue
                index, pin = self.drivers[top]
                master, _, pins = self.netlist.instances[index]
                inputs = [self.resolve(pins[name][0]) if pins.get(name) else 'const:0' for name in self._cells[master]['inputs']]
                missing = [item for item in inputs if item not in memo]
                if missing:
                    stack.extend(missing)
                    continue
                memo[top] = hash((master, pin, tuple(memo[item] for item in inputs)))
                stack.pop()
            return memo[self.resolve(bit)]

        return {name: signature(net) for name, net in self.points.items()}

    def cone(self, point):
        """Combinational instances behind a point, and the leaves that it reads"""
        instances = []
        leaves = set()
        stack = [self.resolve(self.points[point])]
        seen = set()
        leaf_nets = {self.resolve(net): name for name, net in self.leaves.items()}
        while stack:
            bit = stack.pop()
            if bit in seen or bit.startswith('const:'):
                continue
            seen.add(bit)
            if bit in leaf_nets:
                leaves.add(leaf_nets[bit])
                continue
            if bit not in self.drivers:
                raise ValueError(f'{bit} in the cone of {point} has no driver')
            index, _ = self.drivers[bit]
            if index in instances:
                continue
            instances.append(index)
            master, name, pins = self.netlist.instances[index]
            for pin, bits in pins.items():
                if pin not in self.outputs_of(master):
                    stack.extend(self.resolve(b) for b in bits)
        return instances, leaves

    def outputs_of(self, master):
        return self._cells[master]['outputs']


def sweep(folder, base_cut, patched_cut, cells, leaves, points):
    """Points whose two sides an ABC sweep leaves on different nodes"""
    lines = ['module both (' + ', '.join(escaped(name) for name in sorted(leaves)) + ', '
             + ', '.join(escaped(tag + name) for tag in ('base|', 'patched|') for name in points) + ');']
    for name in sorted(leaves):
        lines.append(f'  input {escaped(name)};')
    for tag in ('base|', 'patched|'):
        for name in points:
            lines.append(f'  output {escaped(tag + name)};')
    lines.extend(base_cut.body(cells, leaves, points, 'base|'))
    lines.extend(patched_cut.body(cells, leaves, points, 'patched|'))
    lines.append('endmodule')
    open(os.path.join(folder, 'both.v'), 'w').write('\n'.join(lines) + '\n')
    script = os.path.join(folder, 'both.ys')
    open(script, 'w').write(
        f'read_verilog {folder}/both.v\n'
        'proc\nopt_clean\ntechmap\nopt_clean\naigmap\nopt_clean\n'
        f'write_aiger -map {folder}/both.map {folder}/both.aig\n')
    result = subprocess.run(['yosys', '-q', '-l', os.path.join(folder, 'both.log'), script],
                            capture_output=True, text=True)
    if result.returncode:
        sys.exit('eco_patch: FAIL yosys stopped, see both.log\n' + result.stderr[-2000:])
    result = subprocess.run(['yosys-abc', '-c', f'read_aiger {folder}/both.aig; strash; fraig; write_aiger {folder}/swept.aig'],
                            capture_output=True, text=True)
    if result.returncode or not os.path.exists(os.path.join(folder, 'swept.aig')):
        sys.exit('eco_patch: FAIL the ABC sweep stopped\n' + result.stdout[-2000:] + result.stderr[-2000:])
    names = {}
    for line in open(os.path.join(folder, 'both.map')):
        fields = line.split()
        if fields and fields[0] == 'output':
            names[int(fields[1])] = fields[3]
    literals = aiger_outputs(os.path.join(folder, 'swept.aig'))
    if len(literals) != 2 * len(points) or len(names) != len(literals):
        sys.exit(f'eco_patch: FAIL the sweep gave {len(literals)} outputs for {len(points)} points')
    by_name = {names[index]: literal for index, literal in enumerate(literals)}
    apart = []
    for name in points:
        base_literal = by_name.get('base|' + name)
        patched_literal = by_name.get('patched|' + name)
        if base_literal is None or patched_literal is None:
            sys.exit(f'eco_patch: FAIL {name} is missing from the swept network')
        if base_literal != patched_literal:
            apart.append(name)
    return apart


def aiger_outputs(path):
    with open(path, 'rb') as file:
        header = file.readline().split()
        if header[0] != b'aig':
            sys.exit(f'eco_patch: FAIL {path} is not a binary AIGER file')
        latches, outputs = int(header[3]), int(header[4])
        for _ in range(latches):
            file.readline()
        return [int(file.readline().split()[0]) for _ in range(outputs)]


def prove(folder, count):
    script = os.path.join(folder, 'compare.ys')
    open(script, 'w').write(
        f'read_verilog {folder}/base_cut.v\n'
        f'read_verilog {folder}/patched_cut.v\n'
        'proc\nopt_clean\n'
        'equiv_make base patched equiv\n'
        'hierarchy -top equiv\n'
        'equiv_simple\n'
        'tee -o ' + os.path.join(folder, 'equiv_status.txt') + ' equiv_status\n')
    result = subprocess.run(['yosys', '-q', '-l', os.path.join(folder, 'compare.log'), script],
                            capture_output=True, text=True)
    if result.returncode:
        sys.exit('eco_patch: FAIL yosys stopped, see compare.log\n' + result.stderr[-2000:])
    status = open(os.path.join(folder, 'equiv_status.txt')).read()
    total = re.search(r'Found (\d+) \$equiv cells', status)
    unproven = re.search(r'Of those cells (\d+) are proven and (\d+) are unproven', status)
    if not total or not unproven:
        sys.exit('eco_patch: FAIL equiv_status unreadable')
    if int(total.group(1)) != count:
        sys.exit(f'eco_patch: FAIL {total.group(1)} equivalence cells for {count} points')
    changed = set()
    for line in status.splitlines():
        match = re.search(r'Unproven \$equiv \S+: \\(\S+) \\(\S+)', line)
        if match:
            name = match.group(1)
            changed.add(name[:-len('_gold')] if name.endswith('_gold') else name)
    if len(changed) != int(unproven.group(2)):
        sys.exit(f'eco_patch: FAIL read {len(changed)} of {unproven.group(2)} unproven points')
    return changed


def tcl_quote(text):
    return '{' + text + '}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True)
    parser.add_argument('--patched', required=True)
    parser.add_argument('--libs', required=True, nargs='+')
    parser.add_argument('--out', required=True)
    parser.add_argument('--prefix', default='eco1')
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Read both netlists and their cells
    print('eco_patch: reading the netlists')
    base = Netlist(args.base)
    patched = Netlist(args.patched)
    masters = {m for m, _, _ in base.instances} | {m for m, _, _ in patched.instances}
    cells = read_liberty(args.libs, masters)
    unknown = sorted(m for m in masters if m not in cells)
    print(f'eco_patch: {len(base.instances)} base and {len(patched.instances)} patched instances, '
          f'cut at {", ".join(unknown)} and every cell that holds state')
    base_cut = Cut(base, cells, 'b:')
    patched_cut = Cut(patched, cells, 'p:')
    base_cut._cells = patched_cut._cells = cells

    # Write both sides over the union of cut points
    leaves = set(base_cut.leaves) | set(patched_cut.leaves)
    points = set(base_cut.points) | set(patched_cut.points)
    only = sorted((set(base_cut.points) ^ set(patched_cut.points)) | (set(base_cut.leaves) ^ set(patched_cut.leaves)))
    print(f'eco_patch: {len(points)} points and {len(leaves)} leaves, {len(only)} in one netlist only')
    # Prove only the points whose cones differ in structure
    base_signatures = base_cut.signatures()
    patched_signatures = patched_cut.signatures()
    points = sorted(point for point in points if base_signatures.get(point) != patched_signatures.get(point))
    print(f'eco_patch: {len(points)} points differ in structure')

    # Merge equal points by SAT sweeping, then prove the rest one by one
    changed = set()
    if points:
        print(f'eco_patch: sweeping {len(points)} points')
        points = sweep(args.out, base_cut, patched_cut, cells, leaves, points)
        print(f'eco_patch: {len(points)} points left apart by the sweep')
    if points:
        base_cut.write(os.path.join(args.out, 'base_cut.v'), 'base', cells, leaves, points)
        patched_cut.write(os.path.join(args.out, 'patched_cut.v'), 'patched', cells, leaves, points)
        print(f'eco_patch: proving {len(points)} points')
        changed = prove(args.out, len(points))
    changed |= set(p for p in only if p in points)
    print(f'eco_patch: {len(points)} points proved, {len(changed)} changed')
    for point in sorted(changed):
        print(f'eco_patch: changed {point}')
    new_leaves = [leaf for leaf in patched_cut.leaves if leaf not in base_cut.leaves]
    if new_leaves:
        sys.exit('eco_patch: FAIL the patch needs cut points that the base lacks: ' + ' '.join(sorted(new_leaves)))

    # Collect the cones of the changed points
    instances = []
    used = set()
    for point in sorted(changed):
        if point not in patched_cut.points:
            sys.exit(f'eco_patch: FAIL {point} is gone from the patched netlist')
        cone, cone_leaves = patched_cut.cone(point)
        for index in cone:
            if index not in instances:
                instances.append(index)
        used |= cone_leaves
    print(f'eco_patch: {len(instances)} cells in the changed cones, reading {len(used)} leaves')

    # Write the Tcl patch
    nets = {}

    def net_name(bit):
        bit = patched_cut.resolve(bit)
        if bit.startswith('const:'):
            return 'const:' + bit[-1]
        if bit not in nets:
            nets[bit] = f'{args.prefix}_net_{len(nets)}'
        return nets[bit]

    leaf_of = {patched_cut.resolve(net): name for name, net in patched_cut.leaves.items()}
    lines = ['# Generated by scripts/eco_patch.py from ' + args.base + ' and ' + args.patched]
    lines.append('set eco_cells {')
    for count, index in enumerate(sorted(instances)):
        master, name, pins = patched.instances[index]
        connections = []
        for pin, bits in sorted(pins.items()):
            if not bits:
                continue
            bit = patched_cut.resolve(bits[0])
            if bit in leaf_of and pin not in cells[master]['outputs']:
                connections.append(f'{pin} leaf {tcl_quote(leaf_of[bit])}')
            else:
                connections.append(f'{pin} net {net_name(bits[0])}')
        lines.append(f'  {{{args.prefix}_cell_{count} {master} {tcl_quote(name)} {{{" ".join(connections)}}}}}')
    lines.append('}')
    lines.append('set eco_points {')
    for point in sorted(changed):
        bit = patched_cut.resolve(patched_cut.points[point])
        if bit in leaf_of:
            source = f'leaf {tcl_quote(leaf_of[bit])}'
        elif bit.startswith('const:'):
            sys.exit(f'eco_patch: FAIL {point} is tied to a constant; tie cells are not handled')
        else:
            source = f'net {net_name(bit)}'
        lines.append(f'  {{{tcl_quote(point)} {source}}}')
    lines.append('}')
    open(os.path.join(args.out, 'patch.tcl'), 'w').write('\n'.join(lines) + '\n')
    print(f'eco_patch: wrote {args.out}/patch.tcl with {len(instances)} cells, {len(nets)} nets and {len(changed)} points')


if __name__ == '__main__':
    main()
