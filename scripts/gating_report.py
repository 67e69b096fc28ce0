#!/usr/bin/env python3
# Clock gating report

import argparse
import math
import os
import re
import sys
import time
from collections import Counter, defaultdict

GATE_CELL = re.compile(r"sg13g2_s?lgcp_\d+$")
FLOP_CELL = re.compile(r"sg13g2_s?df\w*$")
MUX_CELL = re.compile(r"sg13g2_mux2_\d+$")

# Keep the enable cone small, because a register's own load mux sits within a few cells of its D pin
CONE_DEPTH = 4
CONE_LEAVES = 12

WIDTH_BUCKETS = [(0, 0), (1, 1), (2, 3), (4, 7), (8, 15), (16, 31), (32, 63), (64, 127), (128, None)]
DUTY_BUCKETS = [0.0, 0.05, 0.1, 0.25, 0.5, 0.75, 1.0]
BREAK_EVEN_DUTIES = [0.1, 0.25, 0.5, 0.75, 0.9]
MINIMUM_WIDTHS = [1, 2, 4, 8, 16]

started = time.monotonic()


class ReportError(Exception):
    pass


def progress(message):
    print(f"gating-report: {message} ({time.monotonic() - started:.1f} s)", flush=True)


def emit(record, *fields):
    print(" ".join([record] + [str(field) for field in fields]), flush=True)


def bucket_label(low, high):
    if high is None:
        return f"{low}+"
    return str(low) if low == high else f"{low}-{high}"


def width_bucket(width):
    for low, high in WIDTH_BUCKETS:
        if width >= low and (high is None or width <= high):
            return bucket_label(low, high)
    raise ReportError(f"width {width} fits no bucket")


def duty_bucket(duty):
    for index in range(len(DUTY_BUCKETS) - 1):
        low, high = DUTY_BUCKETS[index], DUTY_BUCKETS[index + 1]
        if low <= duty < high or (high == 1.0 and duty <= high):
            return f"{low:.2f}-{high:.2f}"
    raise ReportError(f"duty {duty} outside 0 to 1")


def pin_name(instance, pin):
    return f"{instance}.{pin}"


def registers(flop_names):
    # Name registers without the synthesis suffix and bit indices
    counts = Counter(re.sub(r"(\[\d+\])+$", "", re.sub(r"\$_\w+$", "", name)) for name in flop_names)
    return ",".join(f"{name}:{counts[name]}" for name in sorted(counts))


# Liberty functions

def parse_function(text, cell):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ReportError(f"Liberty cell {cell}: cannot parse function {text}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            inner = primary()
            return lambda values, mask: mask ^ inner(values, mask)
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ReportError(f"Liberty cell {cell}: unbalanced function {text}")
            node = inner
        elif token == "0":
            node = lambda values, mask: 0
        elif token == "1":
            node = lambda values, mask: mask
        elif re.match(r"[A-Za-z_]", token):
            node = lambda values, mask, name=token: values[name]
        else:
            raise ReportError(f"Liberty cell {cell}: unexpected {token} in function {text}")
        while peek() == "'":
            take()
            node = (lambda inner: lambda values, mask: mask ^ inner(values, mask))(node)
        return node

    def conjunction():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            right = primary()
            node = (lambda left, right: lambda values, mask: left(values, mask) & right(values, mask))(node, right)
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            right = conjunction()
            node = (lambda left, right: lambda values, mask: left(values, mask) ^ right(values, mask))(node, right)
        return node

    def disjunction():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            right = exclusive()
            node = (lambda left, right: lambda values, mask: left(values, mask) | right(values, mask))(node, right)
        return node

    tree = disjunction()
    if position != len(tokens):
        raise ReportError(f"Liberty cell {cell}: trailing text in function {text}")
    return tree, sorted(set(token for token in tokens if re.match(r"[A-Za-z_]", token)))


class Cell:
    def __init__(self, name):
        self.name = name
        self.area = None
        self.sequential = False
        self.pins = {}
        self.output = None
        self.inputs = []
        self.evaluate = None
        self.kind = None


def read_liberty(path):
    cells = {}
    voltage = None
    capacitance_scale = None
    depth = 0
    cell = None
    pin = None
    cell_depth = pin_depth = None
    pending = ""
    with open(path) as handle:
        lines = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.DOTALL).splitlines()
    for line in lines:
        if line.rstrip().endswith("\\"):
            pending += line.rstrip()[:-1]
            continue
        line = pending + line
        pending = ""
        statement = line.strip()
        group = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", statement)
        attribute = re.match(r"(\w+)\s*:\s*(.*?)\s*;", statement)
        if group:
            kind, argument = group.group(1), group.group(2).strip().strip('"')
            if kind == "cell" and depth == 1:
                cell = cells[argument] = Cell(argument)
                cell_depth = depth + 1
            elif cell is not None and kind == "pin" and depth == cell_depth:
                pin = cell.pins[argument] = {}
                pin_depth = depth + 1
            elif cell is not None and kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank"):
                cell.sequential = True
        elif attribute:
            key, value = attribute.group(1), attribute.group(2).strip('"')
            if depth == 1 and key == "nom_voltage":
                voltage = float(value)
            elif cell is not None and depth == cell_depth:
                if key == "area":
                    cell.area = float(value)
                elif key == "clock_gating_integrated_cell":
                    cell.sequential = True
            elif pin is not None and depth == pin_depth:
                pin[key] = value
        unit = re.match(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", statement)
        if unit:
            scale = {"pf": 1e-12, "ff": 1e-15}.get(unit.group(2).lower())
            if scale is None:
                raise ReportError(f"Liberty {path}: unknown capacitance unit {unit.group(2)}")
            capacitance_scale = float(unit.group(1)) * scale
        depth += statement.count("{") - statement.count("}")
        if pin is not None and depth < pin_depth:
            pin = None
        if cell is not None and depth < cell_depth:
            cell = None
    if depth != 0:
        raise ReportError(f"Liberty {path}: unbalanced braces")
    if voltage is None or capacitance_scale is None:
        raise ReportError(f"Liberty {path}: no nom_voltage or capacitive_load_unit")

    # Compile single-output combinational functions
    for cell in cells.values():
        outputs = [name for name, pin in cell.pins.items() if pin.get("direction") == "output"]
        cell.inputs = [name for name, pin in cell.pins.items() if pin.get("direction") == "input"]
        if len(outputs) == 1:
            cell.output = outputs[0]
        output = cell.pins.get(cell.output, {})
        if cell.sequential or cell.output is None or "function" not in output or "three_state" in output:
            continue
        cell.evaluate, variables = parse_function(output["function"], cell.name)
        if variables == [] and output["function"].strip() in ("0", "1"):
            cell.kind = "tie"
        elif len(variables) == 1 and re.fullmatch(r"\(?\s*\w+\s*\)?", output["function"].strip()):
            cell.kind = "buffer"
        elif len(variables) == 1 and re.fullmatch(r"!\s*\(?\s*\w+\s*\)?", output["function"].strip()):
            cell.kind = "inverter"
        else:
            cell.kind = "logic"
    return cells, voltage, capacitance_scale


# Netlist

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punctuation>[()\[\]{}:;,.=\#])
""", re.VERBOSE | re.DOTALL)


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.driver = {}
        self.sinks = defaultdict(list)


def tokenize(text, path):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        tokens.append((kind, value, match.start()))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise ReportError(f"netlist {path} line {line}: cannot parse {text[position:position + 40].splitlines()[0]!r}")
    return tokens


def constant_bits(value):
    if "'" not in value:
        return [f"'const:{bit}" for bit in format(int(value), "032b")]
    size, literal = value.split("'")
    literal = literal.lstrip("sS")
    base = {"b": 1, "o": 3, "h": 4}.get(literal[0].lower())
    digits = literal[1:].replace("_", "")
    if base is None:
        bits = format(int(digits), "b")
    else:
        bits = "".join(digit * base if digit.lower() in "xz?" else format(int(digit, 16), f"0{base}b")
                       for digit in digits)
    width = int(size) if size else len(bits)
    bits = bits.rjust(width, "0")[-width:].lower().replace("?", "z")
    return [f"'const:{bit}" for bit in bits]


def read_netlist(path, cells):
    with open(path) as handle:
        text = handle.read()
    tokens = tokenize(text, path)
    netlist = Netlist()
    index = 0

    def fail(message):
        offset = tokens[min(index, len(tokens) - 1)][2]
        line = text.count("\n", 0, offset) + 1
        raise ReportError(f"netlist {path} line {line}: {message}")

    def peek(offset=0):
        return tokens[index + offset][1] if index + offset < len(tokens) else None

    def expect(value):
        nonlocal index
        if peek() != value:
            fail(f"expected {value!r}, found {peek()!r}")
        index += 1

    def take_name():
        nonlocal index
        if index >= len(tokens) or tokens[index][0] not in ("name", "escaped"):
            fail(f"expected a name, found {peek()!r}")
        index += 1
        return tokens[index - 1][1]

    def take_number():
        nonlocal index
        if index >= len(tokens) or not tokens[index][1].isdigit():
            fail(f"expected a number, found {peek()!r}")
        index += 1
        return int(tokens[index - 1][1])

    def take_range():
        if peek() != "[":
            return None
        expect("[")
        high = take_number()
        expect(":")
        low = take_number()
        expect("]")
        return high, low

    def bits(name, selected):
        if selected is not None:
            high, low = selected
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        width = netlist.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def expression():
        nonlocal index
        if peek() == ")":
            return []
        if peek() == "{":
            expect("{")
            nets = []
            while True:
                nets.extend(expression())
                if peek() == ",":
                    expect(",")
                    continue
                expect("}")
                return nets
        if tokens[index][0] == "constant":
            index += 1
            return constant_bits(tokens[index - 1][1])
        name = take_name()
        if peek() == "[":
            expect("[")
            high = take_number()
            if peek() == ":":
                expect(":")
                low = take_number()
                expect("]")
                return bits(name, (high, low))
            expect("]")
            return [f"{name}[{high}]"]
        return bits(name, None)

    def declaration(kind):
        selected = take_range()
        while True:
            name = take_name()
            if selected is not None:
                netlist.widths[name] = selected
            if kind in ("input", "output", "inout"):
                for net in bits(name, selected):
                    netlist.ports[net] = kind
            if peek() == ",":
                expect(",")
                continue
            expect(";")
            return

    while index < len(tokens):
        word = peek()
        if word == "module":
            if netlist.module is not None:
                fail("a second module, so the netlist is not flat")
            expect("module")
            netlist.module = take_name()
            expect("(")
            while peek() != ")":
                take_name()
                if peek() == ",":
                    expect(",")
            expect(")")
            expect(";")
        elif word in ("input", "output", "inout", "wire"):
            index += 1
            declaration(word)
        elif word == "assign":
            expect("assign")
            left = expression()
            expect("=")
            right = expression()
            expect(";")
            if len(left) != len(right):
                fail("assign widths differ")
            for target, source in zip(left, right):
                netlist.instances.append(("assign", f"assign:{target}", {"A": source, "X": target}))
        elif word == "endmodule":
            expect("endmodule")
        elif tokens[index][0] in ("name", "escaped"):
            cell = take_name()
            if peek() == "#":
                fail("parameterized instances are not expected in a gate-level netlist")
            name = take_name().replace("/", ".")
            expect("(")
            pins = {}
            while peek() != ")":
                expect(".")
                pin = take_name()
                expect("(")
                nets = expression()
                expect(")")
                pins[pin] = nets[0] if len(nets) == 1 else nets
                if peek() == ",":
                    expect(",")
            expect(")")
            expect(";")
            netlist.instances.append((cell, name, pins))
        else:
            fail(f"unexpected {word!r}")
    if netlist.module is None or not netlist.instances:
        raise ReportError(f"netlist {path}: no module or no instances")

    # Connect drivers and sinks
    for number, (cell_name, name, pins) in enumerate(netlist.instances):
        cell = cells.get(cell_name)
        for pin, nets in pins.items():
            for net in nets if isinstance(nets, list) else [nets]:
                if net.startswith("'const:"):
                    continue
                if cell_name == "assign":
                    output = pin == "X"
                elif cell is not None and pin in cell.pins:
                    output = cell.pins[pin].get("direction") == "output"
                else:
                    output = None
                if output:
                    if net in netlist.driver:
                        raise ReportError(f"netlist {path}: net {net} has two drivers")
                    netlist.driver[net] = (number, pin)
                else:
                    netlist.sinks[net].append((number, pin))
    return netlist


# Activity and power

def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            if line.startswith("foreach "):
                break
            match = pattern.match(line)
            if not match:
                raise ReportError(f"activity {path} line {number}: cannot parse")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                activity[name] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise ReportError(f"activity {path} line {number}: bad numbers")
    if not activity:
        raise ReportError(f"activity {path}: no entries")
    return activity


def read_power(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            raise ReportError(f"power table {path}: header is not {' '.join(expected)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(expected):
                raise ReportError(f"power table {path} line {number}: {len(fields)} columns")
            try:
                power[fields[0]] = (fields[1], float(fields[2]), float(fields[3]))
            except ValueError:
                raise ReportError(f"power table {path} line {number}: bad numbers")
    if not power:
        raise ReportError(f"power table {path}: no rows")
    return power


def lookup(activity, key, what):
    if key not in activity:
        raise ReportError(f"no activity entry for {what} {key}")
    return activity[key]


def least_squares(rows):
    # Fit the last column as a sum of the others, without intercept
    count = len(rows[0]) - 1 if rows else 0
    if len(rows) < 2 * count + 1:
        return None
    matrix = [[sum(row[i] * row[j] for row in rows) for j in range(count)]
              + [sum(row[i] * row[count] for row in rows)] for i in range(count)]
    for column in range(count):
        pivot = max(range(column, count), key=lambda row: abs(matrix[row][column]))
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        if abs(matrix[column][column]) <= 1e-12 * max(abs(value) for value in matrix[column][:count]):
            return None
        for row in range(count):
            if row != column:
                factor = matrix[row][column] / matrix[column][column]
                matrix[row] = [left - factor * right for left, right in zip(matrix[row], matrix[column])]
    solution = [matrix[i][count] / matrix[i][i] for i in range(count)]
    mean = sum(row[count] for row in rows) / len(rows)
    total = sum((row[count] - mean) ** 2 for row in rows)
    residual = sum((row[count] - sum(x * value for x, value in zip(solution, row))) ** 2 for row in rows)
    return solution, 1.0 - residual / total if total > 0 else 1.0


# Design queries

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells

    def cell_of(self, number):
        return self.cells.get(self.netlist.instances[number][0])

    def driver(self, net):
        return self.netlist.driver.get(net)

    def driver_kind(self, net):
        driver = self.driver(net)
        if driver is None:
            return None
        if self.netlist.instances[driver[0]][0] == "assign":
            return "buffer"
        cell = self.cell_of(driver[0])
        return cell.kind if cell is not None and driver[1] == cell.output else None

    def input_net(self, number, pin):
        net = self.netlist.instances[number][2].get(pin)
        return net if isinstance(net, str) else None

    def source(self, number, pin):
        net = self.input_net(number, pin)
        return net if net is not None else f"'open:{self.netlist.instances[number][1]}.{pin}"

    def root(self, net):
        # Walk back through buffers and inverters, counting inversions
        inverted = False
        seen = set()
        while net not in seen:
            seen.add(net)
            kind = self.driver_kind(net)
            if kind not in ("buffer", "inverter"):
                break
            number, _ = self.driver(net)
            source = self.input_net(number, "A")
            if source is None:
                break
            inverted ^= kind == "inverter"
            net = source
        return net, inverted

    def net_activity(self, activity, net, what):
        # Read the driver pin, or any sink pin when the driver is a macro without Liberty
        if net in self.netlist.ports:
            keys = [net]
        elif self.driver(net) is not None:
            number, pin = self.driver(net)
            keys = [pin_name(self.netlist.instances[number][1], pin)]
        else:
            keys = [pin_name(self.netlist.instances[number][1], pin) for number, pin in self.netlist.sinks.get(net, [])]
        for key in keys:
            if key in activity:
                return key, activity[key]
        raise ReportError(f"no activity entry for {what} {net} ({' '.join(keys[:1]) or 'no pins'})")


def clock_root(design, net):
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = design.driver(net)
        if driver is None:
            return net
        number, pin = driver
        cell_name = design.netlist.instances[number][0]
        kind = design.driver_kind(net)
        if kind in ("buffer", "inverter"):
            net = design.input_net(number, "A")
        elif GATE_CELL.match(cell_name) and pin == "GCLK":
            net = design.input_net(number, "CLK")
        else:
            return net
        if net is None:
            return None
    return net


def gated_flops(design, gate_number):
    netlist = design.netlist
    start = design.input_net(gate_number, "GCLK")
    if start is None:
        raise ReportError(f"gate {netlist.instances[gate_number][1]} has no GCLK net")
    flops = []
    others = []
    queue = [start]
    seen = {start}
    while queue:
        net = queue.pop()
        for number, pin in netlist.sinks.get(net, []):
            cell_name = netlist.instances[number][0]
            cell = design.cell_of(number)
            if FLOP_CELL.match(cell_name) and pin == "CLK":
                flops.append(number)
            elif cell_name == "assign" or (cell is not None and cell.kind in ("buffer", "inverter") and pin == "A"):
                output = netlist.instances[number][2].get("X" if cell_name == "assign" else cell.output)
                if isinstance(output, str) and output not in seen:
                    seen.add(output)
                    queue.append(output)
            else:
                others.append(number)
    return flops, others


# Truth tables of cone leaves, one bit for each assignment
_variable_tables = {}


def variable_tables(count):
    if count not in _variable_tables:
        size = 1 << count
        tables = []
        for variable in range(count):
            block = 1 << variable
            table = ((1 << block) - 1) << block
            period = 2 * block
            while period < size:
                table |= table << period
                period *= 2
            tables.append(table)
        _variable_tables[count] = ((1 << size) - 1, tables)
    return _variable_tables[count]


def is_constant(net):
    return net.startswith("'")


def cone_inputs(design, net):
    number, _ = design.driver(net)
    if design.netlist.instances[number][0] == "assign":
        return [design.source(number, "A")]
    return [design.source(number, pin) for pin in design.cell_of(number).inputs]


def paths_to(design, net, targets, depth, memo):
    key = (net, depth)
    if key in memo:
        return memo[key]
    memo[key] = False
    if net in targets:
        memo[key] = True
        return True
    kind = design.driver_kind(net)
    if kind not in ("buffer", "inverter", "logic") or (kind == "logic" and depth == 0):
        return False

    # Count only logic cells, so that buffer chains from synthesis do not hide the mux
    found = False
    for source in cone_inputs(design, net):
        if paths_to(design, source, targets, depth - (kind == "logic"), memo):
            found = True
    memo[key] = found
    return found


def recirculation(design, flop_number):
    netlist = design.netlist
    q_net = design.source(flop_number, "Q")
    d_net = design.source(flop_number, "D")
    if is_constant(q_net) or is_constant(d_net):
        return None

    # Collect Q and its buffered copies
    aliases = {q_net}
    for number, pin in netlist.sinks.get(q_net, []):
        cell = design.cell_of(number)
        if cell is not None and cell.kind == "buffer" and pin in cell.inputs:
            aliases.add(design.source(number, cell.output))

    memo = {}
    if not paths_to(design, d_net, aliases, CONE_DEPTH, memo):
        return None
    expanded = {net for (net, _), found in memo.items() if found and net not in aliases}

    def leaves_of(nets):
        return {source for net in nets for source in cone_inputs(design, net) if source not in nets}

    def expand_repeaters():
        grown = True
        while grown:
            grown = False
            for leaf in leaves_of(expanded):
                if leaf not in aliases and design.driver_kind(leaf) in ("buffer", "inverter", "tie"):
                    expanded.add(leaf)
                    grown = True

    # Take side inputs through buffers and inverters, then one cell further while the budget allows
    expand_repeaters()
    for leaf in sorted(leaves_of(expanded)):
        if leaf not in aliases and design.driver_kind(leaf) == "logic":
            if len(leaves_of(expanded | {leaf})) <= CONE_LEAVES:
                expanded.add(leaf)
    expand_repeaters()
    leaves = sorted(leaves_of(expanded) - aliases)
    variables = [leaf for leaf in leaves if not is_constant(leaf)]
    if len(variables) + 1 > CONE_LEAVES + 4:
        return None

    # Evaluate every net of the cone over its leaves, Q last
    mask, tables = variable_tables(len(variables) + 1)
    q_table = tables[-1]
    values = dict(zip(variables, tables))
    for leaf in leaves:
        if is_constant(leaf):
            values[leaf] = mask if leaf == "'const:1" else 0
    for alias in aliases:
        values[alias] = q_table
    depth_of = {}

    def evaluate(net, depth):
        if net in values:
            return values[net]
        number, _ = design.driver(net)
        depth_of[net] = depth
        if netlist.instances[number][0] == "assign":
            result = evaluate(design.source(number, "A"), depth + 1)
        else:
            cell = design.cell_of(number)
            arguments = {pin: evaluate(design.source(number, pin), depth + 1) for pin in cell.inputs}
            result = cell.evaluate(arguments, mask)
        values[net] = result
        return result

    d_table = evaluate(d_net, 0)
    follows = mask ^ (d_table ^ q_table)
    if follows == mask:
        return ("constant", None, None)

    # Pick the net, free of Q, whose one value makes D follow Q over the most assignments
    half = 1 << len(variables)
    best = None
    for net, table in values.items():
        if net in aliases or is_constant(net):
            continue
        if (table & (mask ^ q_table)) << half != table & q_table:
            continue
        for level, region in ((0, mask ^ table), (1, table)):
            if region == 0 or region & ~follows:
                continue
            rank = (bin(region).count("1"), -depth_of.get(net, CONE_DEPTH + 1), net)
            if best is None or rank > best[0]:
                best = (rank, net, level)
    if best is None:
        return ("feedback", None, None)
    _, select, level = best
    return ("enable", select, level)


def mux_form(design, flop_number, select):
    netlist = design.netlist
    d_net = netlist.instances[flop_number][2].get("D")
    driver = design.driver(d_net)
    if driver is None:
        return "logic"
    number, _ = driver
    if MUX_CELL.match(netlist.instances[number][0]) and design.input_net(number, "S") == select:
        return "mux2"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description="Report gated and enabled flip-flops and the pay-off of gating them.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--flop-cell", default="sg13g2_sdfrbpq_1")
    parser.add_argument("--gate-cell", default="sg13g2_slgcp_1")
    arguments = parser.parse_args()

    for what, path in (("netlist", arguments.netlist), ("activity", arguments.activity),
                       ("power table", arguments.power), ("Liberty", arguments.liberty)):
        if not os.path.isfile(path):
            raise ReportError(f"no {what} {path}")

    progress(f"reading Liberty {arguments.liberty}")
    cells, voltage, capacitance_scale = read_liberty(arguments.liberty)
    progress(f"reading netlist {arguments.netlist}")
    netlist = read_netlist(arguments.netlist, cells)
    progress(f"reading activity {arguments.activity}")
    activity = read_activity(arguments.activity)
    progress(f"reading power table {arguments.power}")
    power = read_power(arguments.power)
    design = Design(netlist, cells)

    names = [name for _, name, _ in netlist.instances]
    flops = [number for number, (cell, _, _) in enumerate(netlist.instances) if FLOP_CELL.match(cell)]
    gates = [number for number, (cell, _, _) in enumerate(netlist.instances) if GATE_CELL.match(cell)]
    unknown = sorted({cell for cell, _, _ in netlist.instances if cell != "assign" and cell not in cells})
    progress(f"{len(netlist.instances)} instances, {len(flops)} flip-flops, {len(gates)} clock gates, "
             f"cells without Liberty: {' '.join(unknown) or 'none'}")
    if not flops:
        raise ReportError("no flip-flops in the netlist")

    # Clock domains
    domain_of = {}
    frequency = {}
    for number in flops:
        clock = design.input_net(number, "CLK")
        root = clock_root(design, clock) if clock is not None else None
        if root is None:
            raise ReportError(f"flip-flop {names[number]} has no clock")
        if root not in frequency:
            frequency[root] = design.net_activity(activity, root, "clock")[1][0] / 2
        domain_of[number] = root
    for root, count in sorted(Counter(domain_of.values()).items()):
        emit("domain", root, f"flops={count}", f"frequency_mhz={frequency[root] / 1e6:.3f}")

    # Fit the flip-flop clock energy over the power table
    # Data toggles cost about as much as a clock cycle, so a plain mean would overstate the clock share.
    progress("reading clock energies from the power table")
    flop_rows = []
    gate_energies = []
    for name, (cell, internal, _) in sorted(power.items()):
        if cell == arguments.flop_cell:
            cycles = lookup(activity, pin_name(name, "CLK"), "flip-flop clock")[0] / 2
            output = lookup(activity, pin_name(name, "Q"), "flip-flop output")[0]
            data = lookup(activity, pin_name(name, "D"), "flip-flop input")[0]
            flop_rows.append((cycles, output, data, internal))
        elif cell == arguments.gate_cell:
            cycles = lookup(activity, pin_name(name, "CLK"), "gate clock")[0] / 2
            if cycles > 0:
                gate_energies.append(internal / cycles)
    flop_fit = least_squares(flop_rows)
    if flop_fit is None:
        raise ReportError(f"no fit of {arguments.flop_cell} internal power ({len(flop_rows)} instances)")
    (clock_energy, output_energy, data_energy), flop_quality = flop_fit
    quiet = [row[3] / row[0] for row in flop_rows if row[0] > 0 and row[1] + row[2] < 1e-4 * row[0]]
    if not gate_energies:
        raise ReportError(f"no clocked {arguments.gate_cell} in the power table")
    gate_energy = sum(gate_energies) / len(gate_energies)

    # Take the clock pin load and gate area from Liberty
    flop_cell = cells.get(arguments.flop_cell)
    if flop_cell is None or "capacitance" not in flop_cell.pins.get("CLK", {}):
        raise ReportError(f"Liberty has no CLK capacitance of {arguments.flop_cell}")
    pin_energy = float(flop_cell.pins["CLK"]["capacitance"]) * capacitance_scale * voltage ** 2
    gate_area = cells[arguments.gate_cell].area if arguments.gate_cell in cells else None
    if gate_area is None:
        raise ReportError(f"Liberty has no area of {arguments.gate_cell}")
    if clock_energy <= 0 or gate_energy <= 0:
        raise ReportError("clock energies are not positive")
    femto = 1e15
    emit("energy", f"flop_cell={arguments.flop_cell}", f"flops={len(flop_rows)}",
         f"e_ck_fj={clock_energy * femto:.3f}", f"e_q_fj={output_energy * femto:.3f}",
         f"e_d_fj={data_energy * femto:.3f}", f"r2={flop_quality:.3f}", f"quiet_flops={len(quiet)}",
         f"quiet_fj={sum(quiet) / len(quiet) * femto:.3f}" if quiet else "quiet_fj=none")
    emit("energy", f"gate_cell={arguments.gate_cell}", f"gates={len(gate_energies)}",
         f"e_gate_fj={gate_energy * femto:.3f}", f"e_pin_fj={pin_energy * femto:.3f}", f"voltage_v={voltage:g}",
         f"gate_area_um2={gate_area:g}")

    # Charge a gate its own clock energy and, on enabled cycles, its output into the flip-flop clock pins.
    # The tree switching that gating removes is not credited, so the saving is a low estimate.
    def saving(width, duty):
        return width * clock_energy * (1.0 - duty) - (gate_energy + duty * width * pin_energy)

    # Gated flip-flops
    progress("tracing clock gate outputs")
    gated = set()
    gate_records = []
    for number in gates:
        name = names[number]
        members, others = gated_flops(design, number)
        if design.input_net(number, "GATE") is None:
            raise ReportError(f"clock gate {name} has no GATE net")
        toggles, duty = lookup(activity, pin_name(name, "GATE"), "gate enable")
        clock = design.input_net(number, "CLK")
        domain = clock_root(design, clock) if clock is not None else None
        if domain not in frequency:
            raise ReportError(f"clock gate {name} is not on a flip-flop clock")
        # A gate that clocks only other gates (a register array's word gates behind its block gate) has width 0
        if not members and not others:
            raise ReportError(f"clock gate {name} clocks nothing")
        gated.update(members)
        gate_records.append({
            "name": name, "width": len(members), "duty": duty, "toggles": toggles, "domain": domain,
            "others": len(others), "registers": registers([names[member] for member in members]),
            "saving": saving(len(members), duty) * frequency[domain],
        })
    for record in gate_records:
        emit("gate", record["name"], f"width={record['width']}", f"duty={record['duty']:.4f}",
             f"toggles_per_s={record['toggles']:.4g}", f"domain={record['domain']}",
             f"other_sinks={record['others']}", f"saving_uw={record['saving'] * 1e6:.3f}",
             f"registers={record['registers']}")
    gated_count = sum(record["width"] for record in gate_records)
    if gated_count == 0:
        raise ReportError("no clock gates or no gated flip-flops")
    for low, high in WIDTH_BUCKETS:
        label = bucket_label(low, high)
        members = [record for record in gate_records if width_bucket(record["width"]) == label]
        emit("gate-width", label, f"gates={len(members)}", f"flops={sum(r['width'] for r in members)}")
    gated_duty = sum(record["width"] * record["duty"] for record in gate_records) / gated_count
    emit("gated-total", f"gates={len(gate_records)}", f"flops={gated_count}", f"mean_duty={gated_duty:.4f}",
         f"saving_uw={sum(record['saving'] for record in gate_records) * 1e6:.2f}")

    # Enabled flip-flops
    progress(f"searching {len(flops)} flip-flop inputs for load enables")
    groups = defaultdict(list)
    classes = Counter()
    for count, number in enumerate(flops, 1):
        if count % 2000 == 0:
            progress(f"{count} of {len(flops)} flip-flops searched")
        found = recirculation(design, number)
        kind = found[0] if found is not None else "none"
        if number in gated:
            classes["gated_with_enable"] += kind == "enable"
            continue
        classes[kind] += 1
        if kind == "enable":
            _, select, level = found
            root, inverted = design.root(select)
            groups[(root, level ^ int(inverted), domain_of[number])].append((number, mux_form(design, number, select)))
    if not groups:
        raise ReportError("no enabled flip-flops found")

    group_records = []
    for (root, level, domain), members in groups.items():
        key, (toggles, duty) = design.net_activity(activity, root, "enable")
        load_duty = duty if level == 0 else 1.0 - duty
        forms = Counter(form for _, form in members)
        group_records.append({
            "net": root, "pin": key, "width": len(members), "hold": "q-when-low" if level == 0 else "q-when-high",
            "duty": load_duty, "toggles": toggles, "domain": domain,
            "form": ",".join(f"{form}:{forms[form]}" for form in sorted(forms)),
            "registers": registers([names[number] for number, _ in members]),
            "saving": saving(len(members), load_duty) * frequency[domain],
        })
    group_records.sort(key=lambda record: (-record["width"], record["net"]))
    for record in group_records:
        emit("group", record["net"], f"pin={record['pin']}", f"width={record['width']}", f"hold={record['hold']}",
             f"load_duty={record['duty']:.4f}", f"toggles_per_s={record['toggles']:.4g}",
             f"domain={record['domain']}", f"form={record['form']}", f"saving_uw={record['saving'] * 1e6:.3f}",
             f"registers={record['registers']}")
    enabled_count = sum(record["width"] for record in group_records)
    for low, high in WIDTH_BUCKETS:
        label = bucket_label(low, high)
        members = [record for record in group_records if width_bucket(record["width"]) == label]
        emit("enabled-width", label, f"groups={len(members)}", f"flops={sum(r['width'] for r in members)}",
             f"saving_uw={sum(r['saving'] for r in members) * 1e6:.2f}")
    for index in range(len(DUTY_BUCKETS) - 1):
        label = f"{DUTY_BUCKETS[index]:.2f}-{DUTY_BUCKETS[index + 1]:.2f}"
        members = [record for record in group_records if duty_bucket(record["duty"]) == label]
        emit("enabled-duty", label, f"groups={len(members)}", f"flops={sum(r['width'] for r in members)}",
             f"saving_uw={sum(r['saving'] for r in members) * 1e6:.2f}")
    enabled_duty = sum(record["width"] * record["duty"] for record in group_records) / enabled_count
    emit("enabled-total", f"groups={len(group_records)}", f"flops={enabled_count}", f"mean_duty={enabled_duty:.4f}")
    without_enable = classes["none"] + classes["feedback"]
    emit("flops", f"total={len(flops)}", f"gated={gated_count}", f"gated_with_enable={classes['gated_with_enable']}",
         f"enabled={enabled_count}", f"without_enable={without_enable}", f"feedback_only={classes['feedback']}",
         f"constant={classes['constant']}")
    if gated_count + enabled_count + without_enable + classes["constant"] != len(flops):
        raise ReportError("flip-flop classes do not add up to the total")

    # Pay-off
    for duty in BREAK_EVEN_DUTIES:
        margin = clock_energy * (1.0 - duty) - duty * pin_energy
        if margin <= 0:
            emit("break-even", f"duty={duty:.2f}", "width=never")
            continue
        width = gate_energy / margin
        emit("break-even", f"duty={duty:.2f}", f"width={width:.2f}", f"min_width={math.floor(width) + 1}")
    for minimum in MINIMUM_WIDTHS:
        members = [record for record in group_records if record["width"] >= minimum]
        paying = [record for record in members if record["saving"] > 0]
        emit("saving", f"min_width={minimum}", f"groups={len(members)}", f"flops={sum(r['width'] for r in members)}",
             f"saving_uw={sum(r['saving'] for r in members) * 1e6:.2f}", f"paying_groups={len(paying)}",
             f"paying_saving_uw={sum(r['saving'] for r in paying) * 1e6:.2f}",
             f"gate_area_um2={len(members) * gate_area:.1f}")
    print("gating-report: done", flush=True)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ReportError as error:
        print(f"gating-report: FAIL {error}", flush=True)
        sys.exit(1)
    except (OSError, UnicodeDecodeError) as error:
        print(f"gating-report: FAIL cannot read an input: {error}", flush=True)
        sys.exit(1)
