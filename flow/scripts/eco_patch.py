#!/usr/bin/env python3
# Functional ECO patch

import argparse
import hashlib
import os
import re
import subprocess
import sys
import time

WIDTH = 2048
MASK = (1 << WIDTH) - 1
FANOUT_LIMIT = 8
GATE_DELAY = 0.15
EARLY = 1.5
REPEATER = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")


STARTED = time.time()


def progress(message):
    print(f"eco-patch: {time.time() - STARTED:.0f} s: {message}", flush=True)


def fail(message):
    sys.exit(f"eco-patch: ERROR {message}")


def plain(name):
    return name.replace("\\", "")


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", plain(name))


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# Liberty

def liberty_cells(text):
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            depth += 1 if brace[0] == "{" else -1
            position = brace.end()
        yield match[1], text[match.end():position - 1]


def read_liberty(paths):
    """Cell name -> inputs, outputs with their functions, and whether the cell holds state."""
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        for name, body in liberty_cells(text):
            inputs = set()
            outputs = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]$]+)\"?\s*\)\s*\{", body):
                head = body[pin.end():pin.end() + 4000].split("timing", 1)[0]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", head)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", head)
                if direction is None:
                    continue
                if direction[1] == "input":
                    inputs.add(pin[1])
                elif direction[1] == "output":
                    outputs[pin[1]] = function[1] if function else None
            state = bool(re.search(r"\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(", body)) \
                or "clock_gating_integrated_cell" in body
            for function in outputs.values():
                if function is None or set(re.findall(r"[A-Za-z_]\w*", function)) - inputs:
                    state = True
            cells[name] = {"inputs": inputs, "outputs": outputs, "state": state}
    return cells


def python_function(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|").strip()
    if expression == "1":
        return lambda pins: MASK
    if expression == "0":
        return lambda pins: 0
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    code = compile(expression, function, "eval")
    return lambda pins: eval(code, {}, {name: pins[name] for name in names}) & MASK


# Netlists
# Instances and ports go by their plain names (odb escapes brackets), nets by the names of their own netlist.

class Netlist:
    def __init__(self, cells):
        self.cells = cells
        self.instances = {}
        self.masters = {}
        self.raw = {}
        self.places = {}
        self.untouchable = set()
        self.directions = {}
        self.ports = {}
        self.port_places = {}
        self.driver = {}
        self.loads = {}
        self.arrivals = {}

    def add(self, raw, master, pins, directions=None, place=None, untouchable=False):
        name = plain(raw)
        self.instances[name] = pins
        self.masters[name] = master
        self.raw[name] = raw
        if place:
            self.places[name] = place
        if untouchable:
            self.untouchable.add(name)
        if directions:
            self.directions[name] = directions

    def direction(self, name, pin):
        master = self.masters[name]
        if master == "$assign":
            return "output" if pin == "X" else "input"
        if master.startswith("$constant"):
            return "output"
        if master in self.cells:
            cell = self.cells[master]
            return "output" if pin in cell["outputs"] else "input" if pin in cell["inputs"] else "other"
        return self.directions.get(name, {}).get(pin, "other")

    def index(self):
        self.driver = {}
        self.loads = {}
        for port, (direction, net) in self.ports.items():
            if direction == "input":
                self.driver[net] = ("port", port)
            else:
                self.loads.setdefault(net, []).append(("port", port))
        for name, pins in self.instances.items():
            for pin, net in pins.items():
                direction = self.direction(name, pin)
                if direction == "output":
                    if net in self.driver:
                        fail(f"net {net} has two drivers, {self.driver[net]} and {name}/{pin}")
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))
        self.port_nets = {net for _, net in self.ports.values()}

    def is_block(self, name):
        return not self.masters[name].startswith("$") and self.masters[name] not in self.cells

    def is_state(self, name):
        master = self.masters[name]
        if master.startswith("$"):
            return False
        return master not in self.cells or self.cells[master]["state"]

    def is_diode(self, name):
        master = self.masters[name]
        return master in self.cells and not self.cells[master]["outputs"]

    def fanout(self, net):
        return sum(1 for owner, _ in self.loads.get(net, []) if owner == "port" or not self.is_diode(owner))

    def place_of_net(self, net):
        owner, pin = self.driver.get(net, (None, None))
        if owner == "port":
            return self.port_places.get(pin)
        return self.places.get(owner)


def read_database(path, cells):
    """Read the dump that eco_round.tcl writes of the start database."""
    netlist = Netlist(cells)
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "I":
                raw, master, x, y, untouchable = fields[1:6]
                pins = {}
                directions = {}
                for pin, net, direction in zip(fields[6::3], fields[7::3], fields[8::3]):
                    pins[pin] = net
                    directions[pin] = direction.lower()
                netlist.add(raw, master, pins, directions, (float(x), float(y)), untouchable == "1")
            elif fields[0] == "P":
                raw, direction, net, x, y = fields[1:6]
                netlist.ports[plain(raw)] = (direction.lower(), net)
                netlist.port_places[plain(raw)] = (float(x), float(y))
            elif fields[0] == "T":
                netlist.arrivals[fields[1]] = float(fields[2])
    netlist.index()
    return netlist


NET_TOKEN = re.compile(r"\\\S+(?:\s*\[\d+\])?|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+")


def net_name(token):
    return plain(re.sub(r"\s+", "", token))


def constant_bits(token):
    width, base, digits = re.fullmatch(r"(\d+)'([bhdo])([0-9a-fA-FxXzZ_]+)", token, re.I).groups()
    value = int(re.sub(r"[xXzZ]", "0", digits.replace("_", "")), {"b": 2, "h": 16, "d": 10, "o": 8}[base.lower()])
    return ["'1" if value >> bit & 1 else "'0" for bit in reversed(range(int(width)))]


def read_synth(path, cells, database):
    """Read a flat Yosys netlist. Macros take their pin directions from their twins in the database."""
    with open(path) as handle:
        text = re.sub(r"\(\*.*?\*\)", "", handle.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    netlist = Netlist(cells)
    buses = {}
    start = text.index(";", text.index("module")) + 1
    for statement in text[start:text.rindex("endmodule")].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.fullmatch(r"(input|output|wire|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.+)", statement, re.S)
        if declaration:
            for name in declaration[4].split(","):
                name = net_name(name)
                if declaration[2] is None:
                    bits = [name]
                else:
                    high, low = int(declaration[2]), int(declaration[3])
                    step = -1 if high >= low else 1
                    bits = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                    buses[name] = bits
                if declaration[1] in ("input", "output"):
                    for bit in bits:
                        netlist.ports[bit] = (declaration[1], bit)
            continue
        if statement.startswith("assign"):
            assign = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, re.S)
            source = assign[2].strip()
            source = constant_bits(source)[0] if "'" in source else net_name(source)
            netlist.add(f"$assign:{net_name(assign[1])}", "$assign", {"A": source, "X": net_name(assign[1])})
            continue
        instance = re.fullmatch(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", statement, re.S)
        if not instance:
            fail(f"cannot read a statement of {path}: {statement[:100]}")
        master, name, connections = instance[1], plain(instance[2]), instance[3]
        twin = database.instances.get(name)
        if master not in cells and twin is None:
            fail(f"{name} ({master}) has no Liberty cell and no twin in the database")
        pins = {}
        for connection in re.finditer(r"\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)", connections):
            pin, value = connection[1], connection[2].strip()
            if not value:
                continue
            bits = []
            for token in NET_TOKEN.findall(value):
                if re.fullmatch(r"\d+'\w+", token):
                    bits.extend(constant_bits(token))
                else:
                    bits.extend(buses.get(net_name(token), [net_name(token)]))
            if len(bits) == 1 and (master in cells or pin in twin):
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
        netlist.add(name, master, pins, None if master in cells else database.directions[name])
    netlist.add("$constant:1", "$constant1", {"X": "'1"})
    netlist.add("$constant:0", "$constant0", {"X": "'0"})
    netlist.index()
    return netlist


# Random-pattern values
# Both netlists get the same pattern on each port and state output of the same name, so equal values mark
# candidate matches, which are proved before use.

class Values:
    def __init__(self, netlist):
        self.netlist = netlist
        self.values = {}
        self.supports = {}
        self.functions = {}
        self.aliases = {}
        self.cuts = {}

    @staticmethod
    def pattern(key):
        seed = hashlib.sha256(key.encode()).digest()
        value = 0
        for word in range((WIDTH + 255) // 256):
            value |= int.from_bytes(seed, "little") << (256 * word)
            seed = hashlib.sha256(seed).digest()
        return value & MASK

    def leaf(self, net):
        """The port, state output or constant that a net is, or None where a gate drives it."""
        if net in ("'1", "'0"):
            return net
        if net in self.cuts:
            return self.cuts[net]
        driver = self.netlist.driver.get(net)
        if driver is None:
            return f"undriven:{net}"
        owner, pin = driver
        if owner == "port":
            return f"port:{pin}"
        master = self.netlist.masters[owner]
        if master == "$constant1":
            return "'1"
        if master == "$constant0":
            return "'0"
        if self.netlist.is_state(owner):
            return f"state:{self.aliases.get(owner, owner)}:{pin}"
        return None

    def sources(self, net):
        owner, pin = self.netlist.driver[net]
        master = self.netlist.masters[owner]
        pins = self.netlist.instances[owner]
        if master == "$assign":
            return [pins["A"]]
        return [pins[name] for name in sorted(self.netlist.cells[master]["inputs"]) if name in pins]

    def evaluate(self, net):
        owner, pin = self.netlist.driver[net]
        master = self.netlist.masters[owner]
        pins = self.netlist.instances[owner]
        if master == "$assign":
            return self.values[pins["A"]]
        key = (master, pin)
        if key not in self.functions:
            self.functions[key] = python_function(self.netlist.cells[master]["outputs"][pin])
        inputs = {name: self.values[pins[name]] if name in pins else 0 for name in self.netlist.cells[master]["inputs"]}
        return self.functions[key](inputs)

    def __getitem__(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.values[current] = MASK if leaf == "'1" else 0 if leaf == "'0" else self.pattern(leaf)
                self.supports[current] = 0 if leaf in ("'1", "'0") else self.support_bits(leaf)
                stack.pop()
                continue
            sources = self.sources(current)
            pending = [source for source in sources if source not in self.values]
            if pending:
                if len(stack) > 500000:
                    fail(f"combinational loop through {current}")
                stack.extend(pending)
                continue
            self.values[current] = self.evaluate(current)
            support = 0
            for source in sources:
                support |= self.supports[source]
            self.supports[current] = support
            stack.pop()
        return self.values[net]

    # A leaf's bits in a 1024-bit set of the leaves that a net's cone reaches
    @staticmethod
    def support_bits(leaf):
        digest = hashlib.sha256(("support:" + leaf).encode()).digest()
        return sum(1 << (int.from_bytes(digest[2 * index:2 * index + 2], "little") % 1024) for index in range(4))

    def support(self, net):
        self[net]
        return self.supports[net]

    def repeated_leaf(self, net):
        """The leaf behind a chain of buffers, or None."""
        for _ in range(64):
            leaf = self.leaf(net)
            if leaf is not None:
                return leaf
            owner, pin = self.netlist.driver[net]
            master = self.netlist.masters[owner]
            if master != "$assign" and not REPEATER.fullmatch(master):
                return None
            net = self.netlist.instances[owner]["A"]
        return None


# Patch

class Patch:
    def __init__(self, database, synth, prefix, ignore_ports):
        self.database = database
        self.synth = synth
        self.prefix = prefix
        self.ignore_ports = ignore_ports
        self.unmatched = set()

        # Duplicate registers of the database count as one leaf: the flow gives each SRAM a register set of its
        # own, so several flip-flops hold one function, and the revision's synthesis may merge them under
        # another name than the one that the database's logic reads. A group whose member is a changed endpoint
        # is taken apart again, since its members no longer stay equal.
        excluded = set()
        for attempt in range(20):
            self.duplicate_of = self.duplicate_registers(excluded)
            self.database_values = Values(database)
            self.database_values.aliases = dict(self.duplicate_of)
            self.synth_values = Values(synth)

            # Index every database net by its value, constants aside
            self.by_value = {}
            for net in set(database.driver) | set(database.loads):
                value = self.database_values[net]
                if value not in (0, MASK):
                    self.by_value.setdefault(value, []).append(net)
            self.match_registers()
            self.find_endpoints()
            grouped = set(self.duplicate_of) | set(self.duplicate_of.values())
            broken = {owner for owner, _, _ in self.changed if owner in grouped}
            if not broken:
                break
            for owner in broken:
                representative = self.duplicate_of.get(owner, owner)
                excluded |= {name for name, other in self.duplicate_of.items() if other == representative}
                excluded.add(representative)
            progress(f"duplicate registers: {len(broken)} changed, their groups taken apart")
        else:
            fail("duplicate registers: the groups did not settle")
        groups = len(set(self.duplicate_of.values()))
        progress(f"duplicate registers: {len(self.duplicate_of) + groups} flip-flops in {groups} groups of equal ones")

    def duplicate_registers(self, excluded):
        """Map each flip-flop of the database to the first of its group of equal ones (same clock, data and
        reset, found again until the groups settle, since a pipeline's second stages match only once its
        first have)."""
        database = self.database
        flops = sorted(name for name in database.instances if database.is_state(name) and not database.is_block(name)
                       and not CLOCK_GATE.fullmatch(database.masters[name]) and name not in excluded)
        aliases = {}
        for _ in range(50):
            values = Values(database)
            values.aliases = aliases
            groups = {}
            for name in flops:
                groups.setdefault(self.register_key(database, values, name), []).append(name)
            found = {name: group[0] for group in groups.values() if len(group) > 1 for name in group[1:]}
            if found == aliases:
                return aliases
            aliases = found
        fail("duplicate registers: the groups did not settle in 50 passes")

    # Pair flip-flops of the new netlist with those of the database that have the same inputs
    # Synthesis merges equal registers and keeps one name of each group, not always the same one, so a register
    # can look new under one name while the database holds it under another. Where the database's register of
    # that name takes a changed function instead, the pair holds and the changed function gets a new flip-flop
    # (the database's register is renamed after the function that it keeps). Pairs are found again after each
    # round, because a pipeline's second stage matches only once its first has.
    def register_key(self, netlist, values, name):
        pins = netlist.instances[name]
        family = re.sub(r"_\d+$", "", netlist.masters[name].replace("sg13g2_sdf", "sg13g2_df", 1))
        return (family,) + tuple((pin, values[pins[pin]]) for pin in ("CLK", "D", "RESET_B", "SET_B", "GATE") if pin in pins)

    # Clock gates are paired like registers, by their clock and enable: synthesis names the gates that it infers
    # anew in each run, so a gate of the database seldom has the name of its twin.
    def match_registers(self):
        database, synth = self.database, self.synth
        registers = [name for name in synth.instances if synth.is_state(name) and not synth.is_block(name)]
        database_keys = {name: self.register_key(database, self.database_values, name)
                         for name in database.instances
                         if SCAN_FLOP.fullmatch(database.masters[name]) or CLOCK_GATE.fullmatch(database.masters[name])}
        holder = {name: name if name in database_keys else None for name in registers}
        paired = set()
        self.synth_values.aliases = {name: self.duplicate_of[name] for name in registers if name in self.duplicate_of}
        self.synth_values.aliases.update({name: f"{name}#new" for name in registers if holder[name] is None})
        self.synth_values.values = {}
        self.synth_values.supports = {}
        for _ in range(50):
            changed_names = {name for name, held in holder.items() if held == name and name not in paired
                             and self.register_key(synth, self.synth_values, name) != database_keys[name]}
            taken = {held for held in holder.values() if held is not None}
            free = {}
            for name, key in database_keys.items():
                if name not in taken or name in changed_names:
                    free.setdefault(key, name)
            found = 0
            for name in sorted(registers):
                if holder[name] is not None:
                    continue
                key = self.register_key(synth, self.synth_values, name)
                twin = free.get(key)
                if twin is None or twin in paired:
                    continue
                if holder.get(twin) == twin:
                    holder[twin] = None
                holder[name] = twin
                paired.add(twin)
                found += 1
            if not found:
                break
            self.synth_values.aliases = {name: self.duplicate_of.get(held, held) if held is not None else f"{name}#new"
                                         for name, held in holder.items()
                                         if held != name or held in self.duplicate_of}
            self.synth_values.values = {}
            self.synth_values.supports = {}
        self.holder = holder
        self.renames = {}
        for name, held in sorted(holder.items()):
            if held is not None and held != name:
                progress(f"{name} is held by {held} in the database")
                # A clock gate keeps its name, since the clock tree is frozen. Synthesis numbers the gates that
                # it infers among its other cells, so a database gate's name often belongs to another synthesized
                # cell, which the patch never creates under that name.
                if held in synth.instances and not (CLOCK_GATE.fullmatch(database.masters[held])
                                                    and not synth.is_state(held)):
                    self.renames[held] = name

    def twin_of(self, name):
        held = self.holder.get(name, name)
        return held if held is not None else f"{name}#new"

    def find_endpoints(self):
        database, synth = self.database, self.synth
        self.changed = []
        self.doubtful = []
        for name, pins in synth.instances.items():
            held = self.twin_of(name)
            if not synth.is_state(name) or held not in database.instances:
                continue
            for pin, net in sorted(pins.items()):
                if synth.direction(name, pin) != "input":
                    continue
                # Synthesis ties a gate's test enable low, and the flow connects it to scan_en
                if pin == "SCE" and CLOCK_GATE.fullmatch(synth.masters[name]):
                    continue
                if pin not in database.instances[held]:
                    fail(f"{name}/{pin} is connected in synthesis but not in the database")
                other = database.instances[held][pin]
                if self.synth_values[net] != self.database_values[other]:
                    self.changed.append((held, pin, net))
                elif self.synth_values.support(net) != self.database_values.support(other):
                    self.doubtful.append((held, pin, net))
        for port, (direction, net) in sorted(synth.ports.items()):
            if direction != "output" or any(re.fullmatch(pattern, port) for pattern in self.ignore_ports):
                continue
            if port not in database.ports:
                fail(f"port {port} is not in the database")
            other = database.ports[port][1]
            if self.synth_values[net] != self.database_values[other]:
                self.changed.append(("port", port, net))
            elif self.synth_values.support(net) != self.database_values.support(other):
                self.doubtful.append(("port", port, net))
        self.added = sorted(name for name in synth.instances
                            if synth.is_state(name) and self.twin_of(name) not in database.instances)
        held = set(self.holder.values())
        self.gone = sorted(name for name in database.instances if SCAN_FLOP.fullmatch(database.masters[name])
                           and name not in held)

    # Drive a whole repeater tree from its root where every pin that it reaches takes the same new value
    def lift(self):
        wanted = {(owner, pin): self.synth_values[net] for owner, pin, net in self.changed if owner != "port"}
        covered = {}

        def covers(net, value):
            if (net, value) in covered:
                return covered[(net, value)]
            covered[(net, value)] = False
            loads = [(owner, pin) for owner, pin in self.database.loads.get(net, [])
                     if owner == "port" or not self.database.is_diode(owner)]
            result = bool(loads)
            for owner, pin in loads:
                if owner == "port":
                    result = False
                elif wanted.get((owner, pin)) == value:
                    continue
                elif pin == "A" and REPEATER.fullmatch(self.database.masters[owner]) \
                        and owner not in self.database.untouchable:
                    result = result and covers(self.database.instances[owner]["X"], value)
                else:
                    result = False
            covered[(net, value)] = result
            return result

        groups = {}
        for owner, pin, net in self.changed:
            if owner == "port":
                continue
            value = wanted[(owner, pin)]
            root = self.database.instances[owner][pin]
            if covers(root, value):
                while True:
                    driver, _ = self.database.driver.get(root, (None, None))
                    if driver in (None, "port") or not REPEATER.fullmatch(self.database.masters[driver]):
                        break
                    above = self.database.instances[driver]["A"]
                    if not covers(above, value):
                        break
                    root = above
                groups.setdefault(root, net)
            else:
                groups.setdefault((owner, pin), net)
        return groups

    def levels(self, net):
        """Gate levels from the database's registers and ports to a net."""
        if not hasattr(self, "level_cache"):
            self.level_cache = {}
        values = self.database_values
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.level_cache:
                stack.pop()
                continue
            if current not in self.database.driver or values.leaf(current) is not None:
                self.level_cache[current] = 0
                stack.pop()
                continue
            sources = values.sources(current)
            pending = [source for source in sources if source not in self.level_cache]
            if pending:
                stack.extend(pending)
                continue
            self.level_cache[current] = 1 + max([self.level_cache[source] for source in sources], default=0)
            stack.pop()
        return self.level_cache[net]

    def loads_now(self, net):
        return self.database.fanout(net) + self.extra_loads.get(net, 0) - self.lost_loads.get(net, 0)

    def choose(self, candidates, reference):
        return min(candidates, key=lambda net: (self.loads_now(net) >= FANOUT_LIMIT,
                                                distance(self.database.place_of_net(net) or reference, reference)))

    def new_name(self, kind):
        self.counter += 1
        return f"{self.prefix}_{kind}_{self.counter}"

    def build(self):
        self.counter = 0
        self.cells = {}
        self.nets = []
        self.connects = []
        self.realized = {}
        self.matches = {}
        self.extra_matches = []
        self.constant_matches = {}
        self.extra_loads = {}
        self.lost_loads = {}
        self.moved_to = {}
        self.flops = {}
        self.ties = 0
        self.tie_nets = []
        self.inverted_matches = {}

        # Nets inside a lifted tree and at a changed port take the new function, so none of them may stand for
        # an old value. A tree's root net keeps its driver and its old value, so the new logic can start from it
        # (the subtractor's output in front of the change registers' trees).
        groups = self.lift()
        self.forbidden = {self.database.ports[pin][1] for owner, pin, _ in self.changed if owner == "port"}
        for root in groups:
            if isinstance(root, tuple):
                continue
            pending = [root]
            while pending:
                current = pending.pop()
                if current != root:
                    self.forbidden.add(current)
                for owner, pin in self.database.loads.get(current, []):
                    if owner != "port" and pin == "A" and REPEATER.fullmatch(self.database.masters[owner]):
                        pending.append(self.database.instances[owner]["X"])
        for owner, pin, net in self.changed:
            if owner == "port":
                reference = self.database.port_places[pin]
                self.reconnect_port(pin, self.realize(net, reference), reference)
        self.roots = 0
        for root, net in groups.items():
            if isinstance(root, tuple):
                owner, pin = root
                reference = self.database.places[owner]
                self.reconnect(owner, pin, self.realize(net, reference), reference)
                continue
            loads = [(owner, pin) for owner, pin in self.database.loads[root] if not self.database.is_diode(owner)]
            reference = (sum(self.database.places[owner][0] for owner, _ in loads) / len(loads),
                         sum(self.database.places[owner][1] for owner, _ in loads) / len(loads))
            target = self.realize(net, reference)
            self.roots += 1
            for owner, pin in loads:
                self.reconnect(owner, pin, target, reference)
        for name in self.added:
            self.realize_flop(name, self.reference_of(name))
        self.flop_inputs()

    def reference_of(self, name):
        """The middle of the database registers that feed a new flip-flop, or of those that it feeds where none
        feeds it. Its data input carries the new logic, and its output has a whole cycle to reach its loads (a
        new symbol register goes beside the slicer, not beside the SRAMs that its output reaches)."""
        places = []
        stack = [net for pin, net in self.synth.instances[name].items()
                 if self.synth.direction(name, pin) == "input" and pin not in ("CLK", "RESET_B", "SET_B")]
        seen = set()
        while stack and len(seen) < 2000:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            leaf = self.synth_values.leaf(net)
            if leaf is not None:
                owner = leaf.split(":")[1] if leaf.startswith("state:") else None
                if owner in self.database.places:
                    places.append(self.database.places[owner])
                continue
            stack.extend(self.synth_values.sources(net))
        stack = [net for pin, net in self.synth.instances[name].items() if self.synth.direction(name, pin) == "output"]
        if places:
            stack = []
        while stack and len(seen) < 4000:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for owner, pin in self.synth.loads.get(net, []):
                if owner == "port":
                    continue
                held = self.twin_of(owner)
                if self.synth.is_state(owner):
                    if held in self.database.places:
                        places.append(self.database.places[held])
                    continue
                stack.extend(other for other_pin, other in self.synth.instances[owner].items()
                             if self.synth.direction(owner, other_pin) == "output")
        if not places:
            places = list(self.database.places.values())
        xs = sorted(x for x, _ in places)
        ys = sorted(y for _, y in places)
        return (xs[len(xs) // 2], ys[len(ys) // 2])

    def reconnect(self, owner, pin, target, reference):
        if isinstance(target, tuple):
            target = self.tie(target[1], reference)
        old = self.database.instances[owner].get(pin)
        if old == target:
            return
        if old is not None:
            self.lost_loads[old] = self.lost_loads.get(old, 0) + 1
            self.moved_to[old] = target
        self.extra_loads[target] = self.extra_loads.get(target, 0) + 1
        self.connects.append((owner, pin, target))

    def reconnect_port(self, port, target, reference):
        owner, pin = self.database.driver.get(self.database.ports[port][1], ("port", None))
        if owner == "port" or not REPEATER.fullmatch(self.database.masters[owner]):
            fail(f"output port {port} has no buffer to reconnect")
        self.reconnect(owner, "A", target, reference)

    def tie(self, high, reference):
        # A tie cell serves up to the fanout limit of loads within 40 um of it: a new one, or one of the
        # database's own tie cells that still has room
        if not hasattr(self, "database_ties"):
            master = {True: "sg13g2_tiehi", False: "sg13g2_tielo"}
            self.database_ties = []
            for owner, pins in self.database.instances.items():
                for flag, name in master.items():
                    if self.database.masters[owner] == name:
                        net = pins.get("L_HI" if flag else "L_LO")
                        if net is not None and self.database.places.get(owner) is not None:
                            self.database_ties.append({"net": net, "high": flag, "reference": self.database.places[owner]})
        nearby = [entry for entry in self.database_ties if entry["high"] == high
                  and entry["net"] not in self.forbidden and self.loads_now(entry["net"]) < FANOUT_LIMIT
                  and distance(entry["reference"], reference) < 40]
        if nearby:
            entry = min(nearby, key=lambda entry: distance(entry["reference"], reference))
            self.extra_loads[entry["net"]] = self.extra_loads.get(entry["net"], 0) + 1
            return entry["net"]
        for entry in self.tie_nets:
            if entry["high"] == high and entry["loads"] < FANOUT_LIMIT and distance(entry["reference"], reference) < 40:
                entry["loads"] += 1
                return entry["net"]
        name = self.new_name("tie")
        net = self.new_name("net")
        self.cells[name] = {"master": "sg13g2_tiehi" if high else "sg13g2_tielo", "reference": reference}
        self.nets.append(net)
        self.connects.append((name, "L_HI" if high else "L_LO", net))
        self.ties += 1
        self.tie_nets.append({"net": net, "high": high, "reference": reference, "loads": 1})
        return net

    def realize(self, net, reference):
        """The database net that carries a synthesized net, copying its driver where none does."""
        value = self.synth_values[net]
        candidates = [] if net in self.unmatched else \
            [other for other in self.by_value.get(value, []) if other not in self.forbidden]
        if net in self.realized:
            target = self.realized[net]
            if net not in self.matches or self.loads_now(target) < FANOUT_LIMIT:
                return target
            roomy = [other for other in candidates if self.loads_now(other) < FANOUT_LIMIT]
            if not roomy:
                return target
            target = self.choose(roomy, reference)
            self.realized[net] = target
            self.matches.setdefault(net, target)
            self.extra_matches.append((net, target))
            return target
        # A net whose patterns are all 0 or all 1 is tied off only once that is proved: a term that patterns
        # never set (ECO 1's damped change of -1) is not a constant
        if value in (0, MASK) and net not in self.unmatched:
            if self.synth_values.leaf(net) not in ("'1", "'0"):
                self.constant_matches[net] = "'1" if value == MASK else "'0"
            return ("constant", value == MASK)
        if candidates:
            target = self.choose(candidates, reference)
            self.matches[net] = target
            self.realized[net] = target
            return target
        # A database net that carries the complement takes an inverter, where synthesis merged the net into
        # the gates that read it and only its complement was left (bits of ECO 1's slicer output)
        inverted = [] if net in self.unmatched or self.synth_values.leaf(net) is not None else \
            [other for other in self.by_value.get(value ^ MASK, []) if other not in self.forbidden]
        if inverted:
            source = self.choose(inverted, reference)
            name = self.new_name("cell")
            target = self.new_name("net")
            self.nets.append(target)
            self.cells[name] = {"master": INVERTER, "reference": reference}
            self.connects.append((name, "Y", target))
            self.connect_new(name, "A", source, reference)
            self.inverted_matches[net] = source
            self.realized[net] = target
            return target
        leaf = self.synth_values.leaf(net)
        if leaf is not None and leaf.startswith("state:"):
            owner = self.synth.driver[net][0]
            if self.twin_of(owner) in self.database.instances:
                fail(f"no database net carries the output of {owner}")
            return self.realize_flop(owner, self.reference_of(owner))
        if leaf is not None:
            fail(f"no database net carries {leaf}")
        owner, pin = self.synth.driver[net]
        master = self.synth.masters[owner]
        # Skip the buffers of synthesis, as the floorplan stage removes them
        if master == "$assign" or REPEATER.fullmatch(master):
            self.realized[net] = self.realize(self.synth.instances[owner]["A"], reference)
            return self.realized[net]
        name = self.new_name("cell")
        target = self.new_name("net")
        self.nets.append(target)
        self.cells[name] = {"master": master, "reference": reference}
        self.realized[net] = target
        self.connects.append((name, pin, target))
        for input_pin in sorted(self.synth.cells[master]["inputs"]):
            source = self.synth.instances[owner].get(input_pin)
            if source is not None:
                self.connect_new(name, input_pin, self.realize(source, reference), reference)
        return target

    def connect_new(self, name, pin, target, reference):
        if isinstance(target, tuple):
            target = self.tie(target[1], reference)
        else:
            self.extra_loads[target] = self.extra_loads.get(target, 0) + 1
        self.connects.append((name, pin, target))

    def realize_flop(self, owner, reference):
        if owner in self.flops:
            return self.flops[owner]["q"]
        master = self.synth.masters[owner]
        scan_master = master.replace("sg13g2_df", "sg13g2_sdf", 1)
        if not master.startswith("sg13g2_df") or scan_master not in self.database.cells:
            fail(f"new state element {owner} is a {master}, which has no scan twin")
        outputs = {pin: net for pin, net in self.synth.instances[owner].items() if self.synth.direction(owner, pin) == "output"}
        if set(outputs) != {"Q"}:
            fail(f"new flip-flop {owner} uses the outputs {sorted(outputs)}; only Q is handled")
        net = escaped(outputs["Q"])
        if net in self.database.driver or net in self.database.loads:
            net = self.new_name("net")
        self.nets.append(net)
        name = escaped(owner)
        if owner in self.database.instances and owner not in self.renames:
            fail(f"new flip-flop {owner} has the name of a database cell")
        self.flops[owner] = {"name": name, "master": scan_master, "q": net, "reference": reference}
        self.cells[name] = {"master": scan_master, "reference": reference}
        self.realized[outputs["Q"]] = net
        self.connects.append((name, "Q", net))
        return net

    def flop_inputs(self):
        done = set()
        while set(self.flops) - done:
            for owner in sorted(set(self.flops) - done):
                done.add(owner)
                flop = self.flops[owner]
                for pin, net in sorted(self.synth.instances[owner].items()):
                    if self.synth.direction(owner, pin) == "input" and pin != "CLK":
                        self.connect_new(flop["name"], pin, self.realize(net, flop["reference"]), flop["reference"])

    def needs_proof(self, net, target):
        leaf = self.synth_values.repeated_leaf(net)
        return leaf is None or leaf != self.database_values.repeated_leaf(target)


# Proofs of the matched nets

def cone(netlist, values, net, prefix, gates, leaves, names):
    stack = [net]
    while stack:
        current = stack.pop()
        if (prefix, current) in names:
            continue
        leaf = values.leaf(current)
        if leaf == "'1" or leaf == "'0":
            names[(prefix, current)] = "1'b1" if leaf == "'1" else "1'b0"
        elif leaf is not None:
            leaves.setdefault(leaf, f"leaf{len(leaves)}")
            names[(prefix, current)] = leaves[leaf]
        else:
            names[(prefix, current)] = f"{prefix}{len(names)}"
            gates.append((prefix, current))
            stack.extend(values.sources(current))


def expression(netlist, net, prefix, names):
    owner, pin = netlist.driver[net]
    master = netlist.masters[owner]
    pins = netlist.instances[owner]
    if master == "$assign":
        return names[(prefix, pins["A"])]
    function = netlist.cells[master]["outputs"][pin].replace("!", "~").replace("*", "&").replace("+", "|").strip()
    if function in ("0", "1"):
        return "1'b" + function
    return re.sub(r"[A-Za-z_]\w*", lambda match: names[(prefix, pins[match[0]])] if match[0] in pins else "1'b0", function)


def abc_prove(source, folder, timeout, output=None):
    """Prove the miter of eco_proof (every miss bit 0) with ABC's iprove: "proved", "failed" or "undecided".

    With output, only that miss bit's cone is taken. Anything but ABC's own verdict line is undecided."""
    aiger = os.path.join(folder, "proof.aig")
    if os.path.exists(aiger):
        os.remove(aiger)
    result = subprocess.run(["yosys", "-q", "-p", f"read_verilog {source}; hierarchy -top eco_proof; proc; opt_clean; "
                             f"techmap; opt -fast; aigmap; write_aiger -zinit {aiger}"],
                            stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
    if result.returncode != 0 or not os.path.exists(aiger):
        fail(f"the proof's AIG was not written: {result.stderr.strip()[-400:]}")
    commands = f"read_aiger {aiger}; " + (f"strash; cone -O {output}; " if output is not None else "") + "iprove -N 12"
    try:
        result = subprocess.run(["yosys-abc", "-c", commands], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return "undecided"
    if result.returncode != 0:
        return "undecided"
    lines = [line for line in result.stdout.splitlines() if "SATISFIABLE" in line or "UNDECIDED" in line]
    if len(lines) != 1:
        return "undecided"
    if lines[0].startswith("UNSATISFIABLE"):
        return "proved"
    if lines[0].startswith("SATISFIABLE"):
        return "failed"
    return "undecided"


def prove(patch, pairs, folder, timeout=900):
    """Prove pairs of nets equal with Yosys's SAT solver; returns one verdict a pair.

    All pairs go into one proof. Where it fails, the pairs that differ in the counterexample are refuted and
    the rest are proved again."""
    verdicts = {}
    pending = list(dict.fromkeys(pairs))
    for _ in range(64):
        if not pending:
            break
        gates = []
        leaves = {}
        names = {}
        for net, target in pending:
            cone(patch.synth, patch.synth_values, net, "s", gates, leaves, names)
            cone(patch.database, patch.database_values, target.removeprefix("!"), "d", gates, leaves, names)
        ports = [f"    input {name}" for name in leaves.values()] + [f"    output [{len(pending) - 1}:0] miss"]
        lines = ["module eco_proof (", ",\n".join(ports), ");"]
        lines += [f"    wire {names[gate]};" for gate in gates]
        for prefix, net in gates:
            netlist = patch.synth if prefix == "s" else patch.database
            lines.append(f"    assign {names[(prefix, net)]} = {expression(netlist, net, prefix, names)};")
        for index, (net, target) in enumerate(pending):
            invert = "~" if target.startswith("!") else ""
            lines.append(f"    assign miss[{index}] = {names[('s', net)]} ^ {invert}{names[('d', target.removeprefix('!'))]};")
        lines.append("endmodule")
        source = os.path.join(folder, "proof.v")
        with open(source, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        # ABC's SAT sweeping first: it proves two mappings of one multiplier where plain SAT runs out of time
        if abc_prove(source, folder, timeout) == "proved":
            for pair in pending:
                verdicts[pair] = True
            break
        result_file = os.path.join(folder, "proof.txt")
        if os.path.exists(result_file):
            os.remove(result_file)
        script = (f"read_verilog {source}; hierarchy -top eco_proof; proc; opt_clean; "
                  f"tee -o {result_file} sat -timeout {timeout} -prove miss 0 -show-outputs")
        result = subprocess.run(["yosys", "-q", "-p", script], stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
        if result.returncode != 0 or not os.path.exists(result_file):
            fail(f"the proof run failed: {result.stderr.strip()[-400:]}")
        with open(result_file) as handle:
            text = handle.read()
        if "no model found: SUCCESS" in text:
            for pair in pending:
                verdicts[pair] = True
            break
        model = re.search(r"^\s*\\miss\s+\S+\s+\S+\s+([01]+)\s*$", text, re.M)
        if "model found: FAIL" not in text or model is None:
            # One pair at a time on ABC before a pair is left undecided
            progress(f"the proof of {len(pending)} pairs was not decided in {timeout} s; ABC takes each pair")
            for index, pair in enumerate(pending):
                outcome = abc_prove(source, folder, timeout, output=index)
                verdicts[pair] = {"proved": True, "failed": False}.get(outcome)
            break
        bits = model[1].rjust(len(pending), "0")
        differing = [pair for index, pair in enumerate(pending) if bits[len(bits) - 1 - index] == "1"]
        if not differing:
            fail("the proof failed without a differing pair")
        for pair in differing:
            verdicts[pair] = False
        pending = [pair for pair in pending if pair not in verdicts]
    return [verdicts.get(pair) for pair in pairs]


# Clock tree and scan chains of the database

class Layout:
    def __init__(self, database):
        self.database = database

    def clock_root(self, net):
        """The port or clock gate that drives a clock net, through buffers."""
        for _ in range(64):
            owner, pin = self.database.driver.get(net, (None, None))
            if owner is None:
                return None
            if owner == "port":
                return f"port:{pin}"
            master = self.database.masters[owner]
            if CLOCK_GATE.fullmatch(master):
                return f"gate:{owner}"
            if not REPEATER.fullmatch(master):
                return None
            net = self.database.instances[owner]["A"]
        return None

    def clock_port(self, net):
        """The clock port behind a clock net, through buffers and clock gates."""
        for _ in range(16):
            root = self.clock_root(net)
            if root is None or root.startswith("port:"):
                return root
            net = self.database.instances[root.split(":", 1)[1]]["CLK"]
        return None

    def leaves(self, root):
        found = []
        for net, (owner, _) in self.database.driver.items():
            if owner == "port":
                continue
            # A leaf behind a delay cell is a useful-skew leaf (flow/scripts/useful_skew.tcl), late on purpose for
            # the flip-flops that it holds, so it takes no new one. The useful-skew cell can also be a buffer, so
            # its name (useful_skew, or an ECO round's <revision>_useful_skew) marks it too.
            if self.database.masters[owner].startswith("sg13g2_dlygate") or "useful_skew" in owner:
                continue
            if any(load != "port" and pin == "CLK" and SCAN_FLOP.fullmatch(self.database.masters[load])
                   for load, pin in self.database.loads.get(net, [])) and self.clock_root(net) == root:
                found.append(net)
        return found

    def scan_link(self, flop):
        """The net that reaches the next scan input from a flip-flop's output, and the flip-flop it feeds."""
        net = self.database.instances[flop].get("Q")
        for _ in range(16):
            loads = [(owner, pin) for owner, pin in self.database.loads.get(net, []) if owner != "port"]
            following = [owner for owner, pin in loads if pin == "SCD"]
            if len(following) == 1:
                return net, following[0]
            repeaters = [owner for owner, pin in loads
                         if pin == "A" and REPEATER.fullmatch(self.database.masters[owner])
                         and self.reaches_scan(self.database.instances[owner].get("X"), 16)]
            if len(repeaters) != 1:
                return None
            net = self.database.instances[repeaters[0]].get("X")
        return None

    def reaches_scan(self, net, depth):
        if net is None or depth == 0:
            return False
        for owner, pin in self.database.loads.get(net, []):
            if owner == "port":
                continue
            if pin == "SCD":
                return True
            if pin == "A" and REPEATER.fullmatch(self.database.masters[owner]) \
                    and self.reaches_scan(self.database.instances[owner].get("X"), depth - 1):
                return True
        return False


# Delay mapping of the copied logic
# Synthesis maps the whole block for area, and the copied cone of a change can sit after the deepest logic of
# the base (the halving after the subtractor). The new gates are mapped again by ABC for delay. ABC sees every
# input arrive at once, so the inputs that arrive last (a subtractor's sign) are taken out by Shannon
# expansion: the copy is mapped for each of their values and a multiplexer at the end selects. Arrivals come
# from the start database's timing at the slow corner, counted in gate delays, and a mapping is kept where its
# outputs, latest first, come earlier. Random patterns check the mapping against the copy before it is used.

def depth(gates, start, outputs=None):
    """Latest level of any net, in gate levels from the inputs' own levels; gates maps a net to its inputs.
    With outputs given, the levels of those nets from the latest down."""
    levels = dict(start)

    def level(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in levels:
                stack.pop()
                continue
            pending = [source for source in gates.get(current, ()) if source in gates and source not in levels]
            if pending:
                stack.extend(pending)
                continue
            levels[current] = 1 + max([levels.get(source, 0) for source in gates[current]], default=0)
            stack.pop()
        return levels[net]
    if outputs is not None:
        return sorted((level(net) if net in gates else levels.get(net, 0) for net in outputs), reverse=True)
    return max((level(net) for net in gates), default=0)


MUX_CELL = "sg13g2_mux2_2"
INVERTER = "sg13g2_inv_1"


def remap(patch, cells, liberty, dont_use, folder, levels):
    comb = {name for name, cell in patch.cells.items()
            if not cells[cell["master"]]["state"] and not cell["master"].startswith("sg13g2_tie")}
    if not comb:
        return
    pins = {}
    for owner, pin, net in patch.connects:
        if owner in comb:
            pins.setdefault(owner, {})[pin] = net
    driven = {}
    for name in comb:
        for pin, net in pins[name].items():
            if pin in cells[patch.cells[name]["master"]]["outputs"]:
                driven[net] = (name, pin)
    inputs = sorted({net for name in comb for pin, net in pins[name].items()
                     if pin in cells[patch.cells[name]["master"]]["inputs"] and net not in driven})
    outputs = sorted({net for owner, pin, net in patch.connects if net in driven and owner not in comb})
    gates = {net: [pins[name][pin] for pin in cells[patch.cells[name]["master"]]["inputs"] if pin in pins[name]]
             for net, (name, _) in driven.items()}

    # Write the copied gates as a module and map it again
    names = {net: f"in{index}" for index, net in enumerate(inputs)}
    names.update({net: f"out{index}" for index, net in enumerate(outputs)})
    for net in driven:
        names.setdefault(net, f"wire{len(names)}")
    lines = ["module eco_logic (" + ", ".join(f"{names[net]}" for net in inputs + outputs) + ");"]
    lines += [f"    input {names[net]};" for net in inputs] + [f"    output {names[net]};" for net in outputs]
    lines += [f"    wire {names[net]};" for net in driven if net not in outputs]
    for name in sorted(comb):
        connections = ", ".join(f".{pin}({names[net]})" for pin, net in sorted(pins[name].items()))
        lines.append(f"    {patch.cells[name]['master']} {name} ({connections});")
    lines.append("endmodule")
    source = os.path.join(folder, "copied.v")
    with open(source, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    port_nets = {value: net for net, value in names.items() if value.startswith(("in", "out"))}
    with open(os.path.join(folder, "copied_ports.txt"), "w") as handle:
        for value, net in sorted(port_nets.items()):
            handle.write(f"{value}\t{net}\t{levels(net):.1f}\n")
    options = " ".join(f"-dont_use {cell}" for cell in dont_use)

    def copy_support(net, seen=None):
        """The copy's inputs that reach net"""
        seen = set() if seen is None else seen
        if net in seen:
            return set()
        seen.add(net)
        if net not in gates:
            return {net}
        found = set()
        for source in gates[net]:
            found |= copy_support(source, seen)
        return found

    def map_copy(late):
        """Map the copy with each late input cofactored out, so that it enters through one multiplexer at the end."""
        ports = [names[net] for net in inputs + outputs]
        wrapper = ["module eco_top (" + ", ".join(ports) + ");"]
        wrapper += [f"    input {names[net]};" for net in inputs] + [f"    output {names[net]};" for net in outputs]
        combinations = [tuple((index >> bit) & 1 for bit in range(len(late))) for index in range(1 << len(late))]
        for combination in combinations:
            suffix = "".join(str(bit) for bit in combination)
            fixed = {names[net]: f"1'b{bit}" for net, bit in zip(late, combination)}
            wrapper += [f"    wire {names[net]}_{suffix};" for net in outputs]
            connections = [f".{names[net]}({fixed.get(names[net], names[net])})" for net in inputs]
            connections += [f".{names[net]}({names[net]}_{suffix})" for net in outputs]
            wrapper.append(f"    eco_logic copy_{suffix} (" + ", ".join(connections) + ");")

        # Each selection is a multiplexer cell that the mapper cannot take apart, so that the latest input
        # stays one multiplexer from the output (a selection written as logic was mapped again into gates
        # that took the late input at their first level).
        muxes = []

        def select(output, prefix, support):
            if len(prefix) == len(late):
                return f"{output}_{''.join(str(bit) for bit in prefix)}"
            if late[len(prefix)] not in support:
                return select(output, prefix + (0,), support)
            control = names[late[len(prefix)]]
            one, zero = select(output, prefix + (1,), support), select(output, prefix + (0,), support)
            result = f"{output}_m{''.join(str(bit) for bit in prefix)}"
            muxes.append(f"    wire {result};")
            muxes.append(f"    eco_mux mux_{result} (.A0({zero}), .A1({one}), .S({control}), .X({result}));")
            return result
        for net in outputs:
            top_net = select(names[net], (), copy_support(net))
            wrapper += muxes
            muxes.clear()
            wrapper.append(f"    assign {names[net]} = {top_net};")
        wrapper.append("endmodule")
        wrapper.append("(* blackbox *) module eco_mux (input A0, input A1, input S, output X); endmodule")
        top = os.path.join(folder, "cofactored.v")
        with open(top, "w") as handle:
            handle.write("\n".join(wrapper) + "\n")
        mapped = os.path.join(folder, "mapped.v")
        run_yosys(f"read_liberty -ignore_miss_func {liberty}; read_verilog {source} {top}; hierarchy -top eco_top; "
                  f"flatten; opt -full; techmap; opt -fast; opt_clean -purge; abc -liberty {liberty} -D 1 {options}; "
                  f"hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO; opt_clean -purge; "
                  f"select eco_top; write_verilog -selected -noattr -noexpr {mapped}")
        return read_mapped(mapped)

    def run_yosys(script):
        result = subprocess.run(["yosys", "-q", "-p", script], stdout=subprocess.DEVNULL, stderr=subprocess.PIPE,
                                text=True)
        if result.returncode != 0:
            fail(f"the delay mapping failed: {result.stderr.strip()[-400:]}")

    def read_mapped(mapped):
        with open(mapped) as handle:
            text = handle.read()
        head = text.index("module eco_top")
        body = text[text.index(";", head) + 1:text.index("endmodule", head)]
        new_gates = []
        assigns = []
        for statement in body.split(";"):
            statement = " ".join(statement.split())
            if not statement or statement.startswith(("input", "output", "wire")):
                continue
            assign = re.fullmatch(r"assign (\S+) = (\S+)", statement)
            if assign:
                assigns.append((plain(assign[1]), plain(assign[2])))
                continue
            instance = re.fullmatch(r"(\S+) (\S+) \((.*)\)", statement)
            if instance and instance[1] == "eco_mux":
                connections = {pin: plain(net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", instance[3])}
                new_gates.append((MUX_CELL, connections))
                continue
            if not instance or instance[1] not in cells:
                fail(f"cannot read the mapped statement {statement[:100]}")
            connections = {pin: plain(net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", instance[3])}
            new_gates.append((instance[1], connections))
        new_driven = {}
        for master, connections in new_gates:
            for pin, net in connections.items():
                if pin in cells[master]["outputs"]:
                    new_driven[net] = [connections[other] for other in cells[master]["inputs"] if other in connections]
        for target, source_net in assigns:
            new_driven[target] = [source_net]
        start = {names[net]: levels(net) for net in inputs}
        return new_gates, assigns, depth(new_driven, start), depth(new_driven, start, [names[net] for net in outputs])

    # Take the latest inputs out one by one while the outputs' levels, latest first, come earlier
    # Each expansion can double the logic behind its input, so the ten latest inputs are tried, at most four are
    # taken, and the copy may grow by at most 30%.
    before = depth(gates, {net: levels(net) for net in inputs})
    new_gates, assigns, after, order = map_copy([])
    late = []
    for candidate in sorted(inputs, key=lambda net: -levels(net))[:10]:
        if len(late) == 4:
            break
        trial = map_copy(late + [candidate])
        progress(f"delay mapping with {len(late) + 1} inputs cofactored ({candidate} at level {levels(candidate):.1f}): "
                 f"{len(trial[0])} gates, latest at level {trial[2]:.1f}, "
                 f"outputs at {' '.join(f'{level:.1f}' for level in trial[3][:6])}")
        if trial[3] < order and len(trial[0]) <= 1.3 * len(comb):
            new_gates, assigns, after, order = trial
            late.append(candidate)
    progress(f"delay mapping of {len(comb)} copied gates: {len(new_gates)} gates, latest at level {after:.1f} against "
             f"{before:.1f}, {len(late)} inputs cofactored")
    if after >= before:
        return

    # Check the mapping on random patterns before it replaces the copy
    def simulate(gate_list, extra, port_of):
        values = {names[net]: Values.pattern(f"remap:{net}") for net in inputs}
        functions = {}
        pending = list(gate_list)
        for _ in range(len(gate_list) + len(extra) + 1):
            left = []
            for master, connections in pending:
                sources = {pin: connections[pin] for pin in cells[master]["inputs"] if pin in connections}
                if any(port_of(net) not in values for net in sources.values()):
                    left.append((master, connections))
                    continue
                for pin, net in connections.items():
                    if pin in cells[master]["outputs"]:
                        key = (master, pin)
                        functions.setdefault(key, python_function(cells[master]["outputs"][pin]))
                        values[port_of(net)] = functions[key]({name: values[port_of(source)] for name, source in sources.items()})
            for target, source in extra:
                if port_of(source) in values:
                    values[port_of(target)] = values[port_of(source)]
            pending = left
            if not pending:
                break
        return [values.get(names[net]) for net in outputs]

    original = simulate([(patch.cells[name]["master"], {pin: names[net] for pin, net in pins[name].items()})
                         for name in comb], [], lambda net: net)
    remapped = simulate(new_gates, assigns, lambda net: net)
    if original != remapped or None in remapped:
        fail("the delay mapping differs from the copied gates on random patterns")

    # Replace the copied gates
    centre = (sum(patch.cells[name]["reference"][0] for name in comb) / len(comb),
              sum(patch.cells[name]["reference"][1] for name in comb) / len(comb))
    patch.connects = [edit for edit in patch.connects if edit[0] not in comb]
    for name in comb:
        del patch.cells[name]
    internal = {}

    def net_of(local):
        if local in port_nets:
            return port_nets[local]
        if local not in internal:
            internal[local] = patch.new_name("net")
            patch.nets.append(internal[local])
        return internal[local]
    for master, connections in new_gates:
        name = patch.new_name("cell")
        patch.cells[name] = {"master": master, "reference": centre}
        for pin, local in connections.items():
            patch.connects.append((name, pin, net_of(local)))
    for target, source in assigns:
        name = patch.new_name("cell")
        patch.cells[name] = {"master": "sg13g2_buf_1", "reference": centre}
        patch.connects.append((name, "A", net_of(source)))
        patch.connects.append((name, "X", net_of(target)))
    patch.nets = [net for net in patch.nets if net in internal.values() or net not in driven or net in outputs]


def spread(edits, places, database, fixed=()):
    """Place each new cell at the weighted middle of what it connects to.

    The driver of a database net that settles long before the latest one (a mode register across the block)
    pulls only lightly, so that the logic stays beside the late nets that it extends."""
    net_owners = {}
    for owner, _, net in edits:
        net_owners.setdefault(net, set()).add(plain(owner))
    by_owner = {}
    for owner, _, net in edits:
        by_owner.setdefault(plain(owner), []).append(net)
    read = [database.arrivals[net] for net in net_owners if net in database.arrivals]
    latest = max(read, default=0)

    def weight(net):
        return 1.0 if net not in database.arrivals or database.arrivals[net] > latest - EARLY else 0.1
    for _ in range(20):
        for name in places:
            if name in fixed:
                continue
            # Each net pulls with the weight of one pin, spread over its pins, so that a net with many loads
            # (an enable that also reaches 32 flip-flops) does not draw a cell away from its data path
            points = []
            for net in by_owner.get(name, []):
                net_points = []
                for other in net_owners[net] - {name}:
                    point = places.get(other) or database.places.get(other)
                    if point:
                        net_points.append((point, 1.0))
                point = database.place_of_net(net)
                if point:
                    net_points.append((point, weight(net)))
                total = sum(share for _, share in net_points)
                if total > 0:
                    scale = max(share for _, share in net_points) / total
                    points.extend((point, share * scale) for point, share in net_points)
            if points:
                total = sum(share for _, share in points)
                places[name] = (sum(x * share for (x, _), share in points) / total,
                                sum(y * share for (_, y), share in points) / total)


def buffer_fanout(patch, edits, places, database):
    """Split the loads of every net that the patch takes over the fanout limit onto new buffers."""
    def is_load(owner, pin):
        name = plain(owner)
        cell = patch.cells.get(owner) or patch.cells.get(name)
        if cell is not None:
            return pin in database.cells[cell["master"]]["inputs"]
        return database.direction(name, pin) == "input"

    def place(owner):
        return places.get(plain(owner)) or database.places.get(plain(owner))

    added = 0
    nets = {}
    for edit in edits:
        if is_load(edit[0], edit[1]):
            nets.setdefault(edit[2], []).append(edit)
    # A pin that any edit connects leaves its old net, scan links included: counted as an old load there, it
    # could be taken onto that net's buffer tree and so lose its own edit (eco1 at 2c10be1 joined two scan inputs)
    moved = {(plain(edit[0]), edit[1]) for edit in edits}
    for net, new_loads in sorted(nets.items()):
        old_loads = [(owner, pin) for owner, pin in database.loads.get(net, [])
                     if owner != "port" and not database.is_diode(owner) and (owner, pin) not in moved]
        if len(old_loads) + len(new_loads) <= FANOUT_LIMIT:
            continue
        leaves = list(new_loads)
        room = FANOUT_LIMIT - len(old_loads)

        # Free one slot of a full net by moving its old load nearest to the new ones onto the tree
        if room < 1:
            centre = (sum(place(edit[0])[0] for edit in leaves) / len(leaves),
                      sum(place(edit[0])[1] for edit in leaves) / len(leaves))
            owner, pin = min(old_loads, key=lambda load: distance(database.places[load[0]], centre))
            edit = [database.raw[owner], pin, net]
            edits.append(edit)
            leaves.append(edit)
            room = 1
        while len(leaves) > room:
            leaves.sort(key=lambda edit: (round(place(edit[0])[0] / 50), place(edit[0])[1]))
            groups = [leaves[index:index + FANOUT_LIMIT] for index in range(0, len(leaves), FANOUT_LIMIT)]
            leaves = []
            for group in groups:
                name = patch.new_name("buffer")
                output = patch.new_name("net")
                patch.nets.append(output)
                centre = (sum(place(edit[0])[0] for edit in group) / len(group),
                          sum(place(edit[0])[1] for edit in group) / len(group))
                patch.cells[name] = {"master": "sg13g2_buf_2", "reference": centre}
                places[name] = centre
                for edit in group:
                    edit[2] = output
                edits.append([name, "X", output])
                edit = [name, "A", net]
                edits.append(edit)
                leaves.append(edit)
                added += 1
    return added


# Proof of the whole patch
# The edits are applied to a copy of the database, and every changed endpoint, every new flip-flop's inputs and
# every flip-flop or port whose connection the patch touched are proved equal to synthesis. Nets that the build
# rounds proved equal (or that are buffered copies of one leaf) are first cut points on both sides, so that the
# proof covers the new logic and its joins; a refuted or undecided pair stops the round before any edit is
# applied.

def patched_netlist(database, patch, edits, removed):
    """The database with the edits applied in the order in which eco_round.tcl applies them: renames, new
    cells, connections, removals. Instances go by their plain names, as the edits name them."""
    netlist = Netlist(database.cells)
    for name, pins in database.instances.items():
        netlist.instances[name] = dict(pins)
        netlist.masters[name] = database.masters[name]
        netlist.raw[name] = database.raw[name]
        if name in database.directions:
            netlist.directions[name] = database.directions[name]
    netlist.ports = dict(database.ports)
    renamed = {}
    for old, new in sorted(patch.renames.items()):
        if new in netlist.instances:
            fail(f"{old} is renamed {new}, which names another cell")
        for table in (netlist.instances, netlist.masters, netlist.raw, netlist.directions):
            if old in table:
                table[new] = table.pop(old)
        renamed[old] = new
    for name, cell in patch.cells.items():
        if plain(name) in netlist.instances:
            fail(f"new cell {name} has the name of a kept cell")
        netlist.instances[plain(name)] = {}
        netlist.masters[plain(name)] = cell["master"]
        netlist.raw[plain(name)] = name
    for owner, pin, net in edits:
        name = plain(owner)
        if name not in netlist.instances:
            fail(f"an edit names {owner}, which is neither kept nor new")
        netlist.instances[name][pin] = net
    for name in removed:
        if name not in netlist.instances:
            fail(f"the patch removes {name}, which is not there")
        for table in (netlist.instances, netlist.masters, netlist.raw, netlist.directions):
            table.pop(name, None)
    netlist.index()
    return netlist, renamed


def prove_patch(patch, edits, removed, folder):
    database, synth = patch.database, patch.synth
    patched, renamed = patched_netlist(database, patch, edits, removed)
    patched_values = Values(patched)
    patched_values.aliases = {name: other for name, other in patch.duplicate_of.items() if name not in renamed}
    patched_values.aliases.update({new: patch.duplicate_of.get(old, old) for old, new in renamed.items()})
    for owner, flop in patch.flops.items():
        patched_values.aliases[plain(flop["name"])] = f"{owner}#new"
    cut_synth = {}
    cut_patched = {}
    for net, target in patch.proved_matches:
        cut_synth[net] = f"cut:{target}"
        cut_patched[target] = f"cut:{target}"
    pairs = []
    for owner, pin, net in patch.changed + patch.doubtful:
        if owner == "port":
            pairs.append((net, patched.ports[pin][1], f"port {pin}"))
        else:
            name = renamed.get(owner, owner)
            pairs.append((net, patched.instances[name][pin], f"{name}/{pin}"))
    for owner, flop in patch.flops.items():
        for pin, net in sorted(synth.instances[owner].items()):
            if synth.direction(owner, pin) == "input" and pin != "CLK":
                pairs.append((net, patched.instances[plain(flop["name"])][pin], f"{owner}/{pin}"))
    # Every kept flip-flop input and output port that the edits reconnected
    touched = {(plain(owner), pin) for owner, pin, _ in edits}
    holder_of = {held: name for name, held in patch.holder.items() if held is not None}
    for name, pin in sorted(touched):
        if name in patch.cells or plain(name) in {plain(cell) for cell in patch.cells}:
            continue
        if name not in database.instances or not database.is_state(name) or database.is_block(name):
            continue
        synth_name = holder_of.get(name)
        if synth_name is None or pin not in synth.instances.get(synth_name, {}) or pin == "CLK":
            continue
        patched_name = renamed.get(name, name)
        pairs.append((synth.instances[synth_name][pin], patched.instances[patched_name][pin], f"{patched_name}/{pin}"))
    pairs = list({(net, target): label for net, target, label in pairs}.items())
    view = argparse.Namespace(synth=synth, synth_values=Values(synth), database=patched, database_values=patched_values)
    view.synth_values.aliases = patch.synth_values.aliases
    view.synth_values.cuts = cut_synth
    patched_values.cuts = cut_patched
    # Cut points make a proof short but can fail it falsely, since the solver may give a cut a value that its
    # own cone cannot take. A pair that fails with cuts is proved again on whole cones.
    verdicts = prove(view, [pair for pair, _ in pairs], folder, timeout=1200)
    again = [index for index, verdict in enumerate(verdicts) if verdict is not True]
    if again:
        progress(f"patch proof: {len(again)} of {len(pairs)} points fail with cut points, proved again on whole cones")
        view.synth_values.cuts = {}
        patched_values.cuts = {}
        view.synth_values.values, view.synth_values.supports = {}, {}
        patched_values.values, patched_values.supports = {}, {}
        for index, verdict in zip(again, prove(view, [pairs[index][0] for index in again], folder, timeout=1200)):
            verdicts[index] = verdict
    misses = [(label, verdict) for (_, label), verdict in zip(pairs, verdicts) if verdict is not True]
    for label, verdict in misses[:40]:
        progress(f"patch proof: {label} {'differs from synthesis' if verdict is False else 'undecided'}")
    if misses:
        fail(f"the patched netlist is not proved equal to synthesis at {len(misses)} of {len(pairs)} points")
    progress(f"patch proof: {len(pairs)} points of the patched netlist proved equal to synthesis")
    return len(pairs)


def self_test(folder):
    """Run the ABC prover on two small miters, one equal and one not; each must give its verdict."""
    os.makedirs(folder, exist_ok=True)
    source = os.path.join(folder, "self_test.v")
    cases = {"proved": "assign miss[0] = (a & b) ^ ~(~a | ~b);\n    assign miss[1] = (a ^ c) ^ (c ^ a);",
             "failed": "assign miss[0] = (a & b) ^ (a | b);\n    assign miss[1] = 1'b0;"}
    for expected, body in cases.items():
        with open(source, "w") as handle:
            handle.write(f"module eco_proof (input a, input b, input c, output [1:0] miss);\n    {body}\nendmodule\n")
        verdict = abc_prove(source, folder, 60)
        progress(f"self-test: {expected} case gives {verdict}")
        if verdict != expected:
            fail(f"self-test: the {expected} case gave {verdict}")
        for index in range(2):
            single = abc_prove(source, folder, 60, output=index)
            wanted = "failed" if expected == "failed" and index == 0 else "proved"
            if single != wanted:
                fail(f"self-test: output {index} of the {expected} case gave {single}, not {wanted}")
    progress("self-test passed")


def main():
    if sys.argv[1:2] == ["--self-test"]:
        self_test(sys.argv[2] if len(sys.argv) > 2 else "build/eco_patch_self_test")
        return
    parser = argparse.ArgumentParser(description="Compute a functional patch of a routed database from the new synthesis")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--database", required=True, help="netlist dump of the start database")
    parser.add_argument("--synth", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--prefix", required=True, help="prefix of new cell and net names")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--remap", action="store_true",
                        help="map the copied logic again for delay, with its latest inputs cofactored")
    parser.add_argument("--ignore-port", action="append", default=[],
                        help="output ports that layout rewires, as a regular expression")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    # Read both netlists
    cells = read_liberty(arguments.liberty)
    progress(f"{len(cells)} Liberty cells")
    database = read_database(arguments.database, cells)
    progress(f"database: {len(database.instances)} instances, {len(database.driver)} driven nets")
    synth = read_synth(arguments.synth, cells, database)
    progress(f"synthesis: {len(synth.instances)} instances, {len(synth.driver)} driven nets")

    # Compare every state input and output port
    patch = Patch(database, synth, arguments.prefix, arguments.ignore_port)
    progress(f"{len(patch.by_value)} distinct net values in the database")

    # Settle the endpoints whose patterns agree but whose cones reach other leaves
    # Random patterns rarely hit a change behind a wide decode (an address compare). An endpoint whose cone
    # reaches a new or removed flip-flop counts as changed. The others are proved one by one; where a proof
    # is undecided, the endpoint counts as changed and takes the synthesized logic, which is right by
    # construction. Left as it was, such an endpoint would go unpatched where patterns miss the change (the
    # sign bit of ECO 1's halved change differs from the old one only for a change of -1).
    for owner, pin, net in patch.doubtful:
        other = database.ports[pin][1] if owner == "port" else database.instances[owner][pin]
        gates, leaves, names = [], {}, {}
        cone(synth, patch.synth_values, net, "s", gates, leaves, names)
        synth_leaves = set(leaves)
        leaves = {}
        cone(database, patch.database_values, other, "d", gates, leaves, names)
        database_leaves = set(leaves)
        unknown = [leaf for leaf in synth_leaves - database_leaves
                   if leaf.startswith("state:") and leaf.split(":")[1] not in database.instances]
        unknown += [leaf for leaf in database_leaves - synth_leaves
                    if leaf.startswith("state:") and leaf.split(":")[1] in patch.gone]
        if unknown:
            verdict = False
        else:
            verdict = prove(patch, [(net, other)], arguments.work, timeout=120)[0]
        state = {True: "proved equal", False: "changed", None: "undecided, patched from synthesis"}[verdict]
        progress(f"endpoint {owner}/{pin} reaches other leaves: {state}")
        if verdict is not True:
            patch.changed.append((owner, pin, net))

    progress(f"{len(patch.changed)} changed endpoints, {len(patch.added)} new flip-flops, {len(patch.gone)} flip-flops gone")
    for owner, pin, _ in patch.changed:
        progress(f"changed endpoint {owner}/{pin}")
    for name in patch.added:
        progress(f"new flip-flop {name} ({synth.masters[name]})")
    if not patch.changed and not patch.added and not patch.gone:
        fail("the synthesized netlist equals the database; there is nothing to patch")

    # Build the patch, then prove every match that is more than a buffered copy of one leaf
    # A refuted net is copied from its own gates in the next round.
    proved = set()
    for round_number in range(1, 21):
        patch.build()
        pairs = [(net, target) for net, target in list(patch.matches.items()) + patch.extra_matches
                 if (net, target) not in proved and patch.needs_proof(net, target)]
        pairs += [pair for pair in patch.constant_matches.items() if pair not in proved]
        pairs += [(net, "!" + target) for net, target in patch.inverted_matches.items()
                  if (net, "!" + target) not in proved]
        pairs = list(dict.fromkeys(pairs))
        progress(f"round {round_number}: {len(patch.cells)} new cells, {len(patch.matches)} matched nets, "
                 f"{len(patch.constant_matches)} constant nets, {len(pairs)} to prove")
        if not pairs:
            break
        verdicts = prove(patch, pairs, arguments.work, timeout=600)
        refuted = [pair for pair, verdict in zip(pairs, verdicts) if not verdict]
        proved.update(pair for pair, verdict in zip(pairs, verdicts) if verdict)
        progress(f"round {round_number}: {len(pairs) - len(refuted)} matches proved, {len(refuted)} refuted")
        if not refuted:
            break
        patch.unmatched.update(net for net, _ in refuted)
    else:
        fail("matches were still refuted after 20 rounds")
    patch.proved_matches = [(net, target) for net, target in dict.fromkeys(list(patch.matches.items()) + patch.extra_matches)
                            if (net, target) in proved or not patch.needs_proof(net, target)]

    # Count a net's arrival at the slow corner in gate delays where the database gives it
    def arrival_levels(net):
        if net in database.arrivals:
            return database.arrivals[net] / GATE_DELAY
        return patch.levels(net)
    if arguments.remap:
        remap(patch, cells, arguments.liberty[0], os.environ.get("DONT_USE_CELLS", "").split(), arguments.work,
              arrival_levels)
    else:
        progress("the copied logic keeps the mapping of synthesis")

    layout = Layout(database)
    scan_edits = []

    # Give each new flip-flop a clock leaf with room and a place in its clock's scan chain
    if patch.flops and "scan_en" not in database.ports:
        fail("the database has no scan_en port")
    leaf_loads = {}
    links = {}
    for owner, flop in sorted(patch.flops.items()):
        clock = synth.driver.get(synth.instances[owner].get("CLK"))
        if clock is None:
            fail(f"the clock of {owner} has no driver")
        if clock[0] == "port":
            root = f"port:{clock[1]}"
        elif CLOCK_GATE.fullmatch(synth.masters[clock[0]]) and patch.twin_of(clock[0]) in database.instances:
            root = f"gate:{patch.twin_of(clock[0])}"
        else:
            fail(f"the clock of {owner} comes from {clock}, neither a port nor an existing clock gate")
        reference = flop["reference"]
        leaves = [net for net in layout.leaves(root) if database.fanout(net) + leaf_loads.get(net, 0) < FANOUT_LIMIT]
        if not leaves:
            fail(f"no clock leaf of {root} has room for {owner}")
        leaf = min(leaves, key=lambda net: distance(database.place_of_net(net), reference))
        leaf_loads[leaf] = leaf_loads.get(leaf, 0) + 1
        flop["leaf"] = leaf
        scan_edits.append((flop["name"], "CLK", leaf))
        progress(f"{owner}: clock leaf {leaf} of {root}, {database.fanout(leaf) + leaf_loads[leaf] - 1} sinks before, "
                 f"driver {distance(database.place_of_net(leaf), reference):.0f} um from its logic")

        # Place the flip-flop among the leaf's sinks, so that the leaf's wire grows little and its other sinks
        # keep their clock arrival. Its data nets take the distance instead.
        sinks = [database.places[load] for load, pin in database.loads.get(leaf, []) if load != "port" and pin == "CLK"]
        if sinks:
            reference = (sum(x for x, _ in sinks) / len(sinks), sum(y for _, y in sinks) / len(sinks))
            flop["reference"] = reference
            patch.cells[flop["name"]]["reference"] = reference

        # Follow the nearest flip-flop of the same clock port whose scan output reaches another flip-flop
        port = layout.clock_port(leaf)
        best = None
        for name, master in database.masters.items():
            if not SCAN_FLOP.fullmatch(master) or name in patch.gone or "stage1" in name:
                continue
            gap = distance(database.places[name], reference)
            if best is not None and gap >= best[0]:
                continue
            if layout.clock_port(database.instances[name]["CLK"]) != port:
                continue
            link = links.get(name) or layout.scan_link(name)
            if link is None:
                continue
            best = (gap, name, link)
        if best is None:
            fail(f"no scan flip-flop of {port} for {owner} to follow")
        _, previous, (link_net, following) = best
        scan_edits.append((flop["name"], "SCD", link_net))
        scan_edits.append((database.raw.get(following, following), "SCD", flop["q"]))
        links[previous] = (link_net, flop["name"])
        links[flop["name"]] = (flop["q"], following)
        enables = patch.by_value[patch.database_values[database.ports["scan_en"][1]]]
        enable = patch.choose(enables, reference)
        patch.extra_loads[enable] = patch.extra_loads.get(enable, 0) + 1
        scan_edits.append((flop["name"], "SCE", enable))
        progress(f"{owner}: scan chain of {port}, after {previous} and before {following}")

    # Sweep the logic that no longer drives anything
    loads = {}
    for net in set(database.driver) | set(database.loads):
        loads[net] = database.fanout(net) + patch.extra_loads.get(net, 0) - patch.lost_loads.get(net, 0)
    removed = []
    pending = list(patch.lost_loads)
    for name in patch.gone:
        output = database.instances[name].get("Q")
        scan_loads = sum(1 for _, pin in database.loads.get(output, []) if pin == "SCD")
        if loads.get(output, 0) - scan_loads > 0:
            progress(f"{name} is gone from synthesis but still drives logic, so it stays")
            continue
        removed.append(name)
    for name in removed:
        for pin, net in database.instances[name].items():
            if database.direction(name, pin) == "input":
                loads[net] -= 1
                pending.append(net)
    while pending:
        net = pending.pop()
        if loads.get(net, 0) > 0 or net in database.port_nets:
            continue
        owner, _ = database.driver.get(net, (None, None))
        if owner in (None, "port") or owner in removed or owner in database.untouchable:
            continue
        if database.is_state(owner) or database.is_block(owner):
            continue
        outputs = [other for pin, other in database.instances[owner].items() if database.direction(owner, pin) == "output"]
        if any(loads.get(other, 0) > 0 for other in outputs):
            continue
        removed.append(owner)
        for pin, other in database.instances[owner].items():
            if database.direction(owner, pin) == "input":
                loads[other] -= 1
                pending.append(other)
        # Diodes of a dead net follow the pins that it fed (an SRAM input's diode), or go with it
        for other in outputs:
            for diode, pin in database.loads.get(other, []):
                if diode == "port" or not database.is_diode(diode) or diode in removed:
                    continue
                if other in patch.moved_to:
                    scan_edits.append((database.raw[diode], pin, patch.moved_to[other]))
                else:
                    removed.append(diode)

    # Close each scan chain over a removed flip-flop
    for name in removed:
        if SCAN_FLOP.fullmatch(database.masters[name]):
            link = layout.scan_link(name)
            if link is None:
                fail(f"removed flip-flop {name} has no traceable scan output")
            scan_edits.append((database.raw[link[1]], "SCD", database.instances[name]["SCD"]))

    # Start each new cell at the mean place of what it connects to, then give every net over the fanout limit a
    # tree of buffers, and place again
    edits = [[database.raw.get(owner, owner), pin, net] for owner, pin, net in patch.connects] + \
        [list(edit) for edit in scan_edits]
    places = {plain(name): cell["reference"] for name, cell in patch.cells.items()}
    spread(edits, places, database, {plain(flop['name']) for flop in patch.flops.values()})
    buffers = buffer_fanout(patch, edits, places, database)
    spread(edits, places, database, {plain(flop['name']) for flop in patch.flops.values()})
    progress(f"{buffers} buffers for nets over the fanout limit of {FANOUT_LIMIT}")

    # Prove the patched netlist before any edit is written
    proved_points = prove_patch(patch, edits, set(removed), arguments.work)

    # Write the edits
    with open(arguments.edits, "w") as handle:
        for old, new in sorted(patch.renames.items()):
            handle.write(f"rename\t{database.raw[old]}\t{escaped(new)}\n")
        for net in patch.nets:
            handle.write(f"net\t{net}\n")
        for name, cell in patch.cells.items():
            x, y = places[plain(name)]
            handle.write(f"cell\t{name}\t{cell['master']}\t{x:.3f}\t{y:.3f}\n")
        for owner, pin, net in edits:
            handle.write(f"connect\t{owner}\t{pin}\t{net}\n")
        for name in removed:
            handle.write(f"remove\t{database.raw[name]}\n")
        for flop in patch.flops.values():
            handle.write(f"flop\t{flop['name']}\n")
        handle.write(f"figure\tchanged_endpoints\t{len(patch.changed)}\n")
        handle.write(f"figure\tnew_flops\t{len(patch.flops)}\n")
        handle.write(f"figure\tnew_cells\t{len(patch.cells)}\n")
        handle.write(f"figure\tmatched_nets\t{len(patch.matches)}\n")
        handle.write(f"figure\tremoved_cells\t{len(removed)}\n")
        handle.write(f"figure\tproved_points\t{proved_points}\n")
    progress(f"{len(patch.cells)} new cells ({len(patch.flops)} flip-flops, {patch.ties} ties), "
             f"{len(patch.matches)} matched nets, {len(removed)} cells removed; edits in {arguments.edits}")


if __name__ == "__main__":
    main()
