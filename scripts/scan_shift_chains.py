#!/usr/bin/env python3
# Scan chain tracer

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")
REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate\w*)_\d+")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)")
INSTANCE = re.compile(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", re.S)
DECLARATION = re.compile(r"(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(.+)", re.S)
ASSIGN = re.compile(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)")
SHELL = re.compile(r"^module\s+(\w+)\b.*?^endmodule\b", re.S | re.M)
UNKNOWN = re.compile(r"\d*'[bBhHoOdD][xXzZ?]+")


def plain(name):
    return name.lstrip("\\")


# Find the memory enables of every SRAM shell
# Only MEN and BIST_MEN are checked, because WEN and REN act only while a memory enable is high.
def read_shells(path):
    with open(path) as handle:
        text = handle.read()
    shells = {}
    for shell in SHELL.finditer(text):
        inputs = set(re.findall(r"^\s*input\s+(?:\[\d+:\d+\]\s*)?(\w+)\s*;", shell[0], re.M))
        ports = {}
        for letter in sorted(name[0] for name in inputs if re.fullmatch(r"[A-Z]_MEN", name)):
            ports[letter] = {
                "clock": f"{letter}_CLK",
                "enable": f"{letter}_MEN",
                "bist_clock": f"{letter}_BIST_CLK" if f"{letter}_BIST_CLK" in inputs else None,
                "bist_enable": f"{letter}_BIST_MEN" if f"{letter}_BIST_MEN" in inputs else None,
            }
            if ports[letter]["clock"] not in inputs:
                sys.exit(f"scan-shift: {shell[1]} has {letter}_MEN but no {letter}_CLK")
        if ports:
            shells[shell[1]] = ports
    if not shells:
        sys.exit(f"scan-shift: no SRAM shell with a memory enable in {path}")
    return shells


class Netlist:
    def __init__(self, path, top, shells=None):
        with open(path) as handle:
            self.text = handle.read()
        self.shells = shells or {}
        self.widths = {}
        self.flops = {}
        self.memories = {}
        self.q_net = {}
        self.loads = {}
        self.statements = {}

        # Find the top module's body
        start = re.search(r"^module\s+" + re.escape(top) + r"\b", self.text, re.M)
        if not start:
            sys.exit(f"scan-shift: no module {top} in {path}")
        end = self.text.index("endmodule", start.end())
        offset = self.text.index(";", start.end()) + 1
        last = self.text.rfind(";", offset, end)
        if self.text[last + 1:end].strip():
            sys.exit(f"scan-shift: unterminated statement before endmodule in {path}")

        # Read it one statement at a time
        while offset < last:
            stop = self.text.index(";", offset)
            self.read(self.text[offset:stop].strip(), offset, stop)
            offset = stop + 1

    def load(self, net, entry):
        self.loads.setdefault(net, []).append(entry)

    # Keep ports, scan flops, SRAM macros and the repeaters that a chain link can pass through
    # Any statement that cannot be read stops the run, so that a chain is never lost to the parser.
    def read(self, statement, start, stop):
        if not statement or statement.startswith(("wire", "inout", "tri", "supply")):
            return
        declaration = DECLARATION.fullmatch(statement)
        if declaration:
            width = 1 if declaration[2] is None else abs(int(declaration[2]) - int(declaration[3])) + 1
            for name in declaration[4].split(","):
                self.widths[name.strip()] = width
            return
        if statement.startswith("assign"):
            assign = ASSIGN.fullmatch(statement)
            if not assign:
                sys.exit(f"scan-shift: cannot read statement at offset {start}: {statement[:80]}")
            self.load(assign[2], ("assign", assign[1], False))
            return
        instance = INSTANCE.fullmatch(statement)
        if not instance:
            sys.exit(f"scan-shift: cannot read statement at offset {start}: {statement[:80]}")
        cell, name, body = instance.groups()
        pins = dict(CONNECTION.findall(body))
        if SCAN_FLOP.fullmatch(cell):
            self.flops[name] = pins
            self.statements[name] = (start, stop)
            if pins.get("Q"):
                self.q_net[name] = pins["Q"]
            if pins.get("SCD"):
                self.load(pins["SCD"], ("flop", name, False))
        elif cell in self.shells:
            self.memories[name] = (cell, pins)
            self.statements[name] = (start, stop)
        elif REPEATER.fullmatch(cell) and pins.get("A"):
            output = pins.get("X") or pins.get("Y")
            if output:
                self.load(pins["A"], ("repeater", output, cell.startswith("sg13g2_inv")))

    # Follow a net through repeaters and assigns to the scan inputs and ports it reaches
    def reach(self, net):
        found = []
        pending = [(net, False)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            port = re.fullmatch(r"scan_out\[(\d+)\]", current)
            if port:
                found.append(("port", int(port[1]), inverted))
            for kind, target, flips in self.loads.get(current, []):
                if kind == "flop":
                    found.append((kind, target, inverted))
                else:
                    pending.append((target, inverted ^ flips))
        return found

    # Walk one chain from scan_in to scan_out
    def chain(self, index, taken):
        net = f"scan_in[{index}]"
        members = []
        inverted = False
        while True:
            after = members[-1] if members else net
            found = self.reach(net)
            if not found:
                return members, inverted, f"stops after {after}"
            if len(found) > 1:
                return members, inverted, f"forks after {after}"
            kind, target, flips = found[0]
            inverted ^= flips
            if kind == "port":
                if target != index:
                    return members, inverted, f"reaches scan_out[{target}] after {after}"
                return members, inverted, None
            if target in taken:
                return members, inverted, f"meets {target} a second time"
            taken.add(target)
            members.append(target)
            net = self.q_net.get(target)
            if net is None:
                return members, inverted, f"{target} has no Q net"


def trace(arguments):
    shells = read_shells(arguments.memories)
    netlist = Netlist(arguments.netlist, arguments.top, shells)
    chains = netlist.widths.get("scan_in", 0)
    if chains == 0 or netlist.widths.get("scan_out") != chains:
        sys.exit("scan-shift: scan_in and scan_out are missing or differ in width")
    print(f"scan-shift: {arguments.netlist} has {len(netlist.flops)} scan flip-flops and {chains} chains")

    # Trace every chain and write the lengths that the simulation must see
    # A chain that does not close is written with length -1, and the simulation reports it as broken.
    taken = set()
    lines = [f"{chains} {len(netlist.flops)}"]
    for index in range(chains):
        members, inverted, fault = netlist.chain(index, taken)
        if fault:
            print(f"scan-shift: netlist chain {index} {fault}")
            lines.append(f"{index} -1 0")
        elif not members:
            print(f"scan-shift: netlist chain {index} has no flip-flops")
            lines.append(f"{index} -1 0")
        else:
            print(f"scan-shift: netlist chain {index} has {len(members)} flip-flops, {members[0]} to {members[-1]}")
            lines.append(f"{index} {len(members)} {int(inverted)}")
    print(f"scan-shift: {len(netlist.flops) - len(taken)} scan flip-flops on no traced chain")

    # List the SRAM ports whose enables the simulation watches
    # The simulation is two-state and reads a z constant as 0, so an enable that is left open or
    # tied to x or z is rejected here.
    ports = 0
    enables = 0
    open_enables = []
    for name, (cell, pins) in netlist.memories.items():
        letters = netlist.shells[cell]
        ports += len(letters)
        print(f"scan-shift: netlist memory {plain(name)} ({cell}), port {' and '.join(letters)}")
        for port in letters.values():
            for pin in filter(None, (port["enable"], port["bist_enable"])):
                enables += 1
                if not pins.get(pin) or UNKNOWN.fullmatch(pins[pin]):
                    open_enables.append(f"{plain(name)} {pin} ({pins.get(pin) or 'open'})")
    print(f"scan-shift: {len(netlist.memories)} SRAM macros with {ports} ports")
    for enable in open_enables:
        print(f"scan-shift: memory enable {enable} is not driven to 0 or 1")
    if open_enables:
        sys.exit(f"scan-shift: {len(open_enables)} of {enables} memory enables open or unknown")
    lines[0] += f" {len(netlist.memories)} {ports}"
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def corrupt(arguments):
    shells = read_shells(arguments.memories) if arguments.memories else None
    netlist = Netlist(arguments.netlist, arguments.top, shells)

    # Choose the connections to change
    if arguments.mode == "enable":
        if not netlist.memories:
            sys.exit("scan-shift: no SRAM macro to break")
        macro, (cell, pins) = next(iter(netlist.memories.items()))
        enable = next(iter(netlist.shells[cell].values()))["enable"]
        edits = {macro: (enable, pins.get(enable), "1'b1")}
        if arguments.macro_file:
            with open(arguments.macro_file, "w") as handle:
                handle.write(plain(macro) + "\n")
    else:
        first, _, fault = netlist.chain(arguments.chain, set())
        second, _, other_fault = netlist.chain(arguments.other, set())
        if fault or other_fault or len(first) < 4 or len(second) < 4:
            sys.exit("scan-shift: the chains to break are not intact")
        victim = first[len(first) // 3]
        partner = second[len(second) // 2]
        victim_input = netlist.flops[victim]["SCD"]
        partner_input = netlist.flops[partner]["SCD"]
        if arguments.mode == "cut":
            edits = {victim: ("SCD", victim_input, "1'b0")}
        else:
            edits = {victim: ("SCD", victim_input, partner_input), partner: ("SCD", partner_input, victim_input)}

    # Rewrite each chosen connection in a copy
    text = netlist.text
    pieces = []
    position = 0
    for name in sorted(edits, key=lambda instance: netlist.statements[instance][0]):
        pin, old, new = edits[name]
        start, stop = netlist.statements[name]
        statement = text[start:stop]
        pattern = r"\." + pin + r"\s*\(\s*" + re.escape(old or "") + r"\s*\)"
        changed = re.sub(pattern, lambda _: f".{pin}({new} )", statement, count=1)
        if changed == statement:
            sys.exit(f"scan-shift: cannot rewrite {pin} of {name}")
        pieces += [text[position:start], changed]
        position = stop
        print(f"scan-shift: {plain(name)} {pin} {old} -> {new}")
    pieces.append(text[position:])
    with open(arguments.output, "w") as handle:
        handle.write("".join(pieces))
    print(f"scan-shift: broken copy ({arguments.mode}) in {arguments.output}")


def monitor(arguments):
    shells = read_shells(arguments.shells)
    with open(arguments.shells) as handle:
        text = handle.read()

    # Place one enable monitor per port in every SRAM shell
    def add_monitors(shell):
        lines = []
        for letter, port in shells.get(shell[1], {}).items():
            connections = {
                "clock": port["clock"],
                "bist_clock": port["bist_clock"] or "1'b0",
                "enable": port["enable"],
                "bist_enable": port["bist_enable"] or "1'b0",
            }
            pins = ", ".join(f".{pin}({net})" for pin, net in connections.items())
            lines.append(f"  scan_shift_memory_port #(.PORT(\"{letter}\")) monitor_{letter.lower()} ({pins});\n")
        body = shell[0]
        end = body.rindex("endmodule")
        return body[:end] + "".join(lines) + body[end:]

    with open(arguments.output, "w") as handle:
        handle.write(SHELL.sub(add_monitors, text))
    print(f"scan-shift: {len(shells)} SRAM shells with enable monitors in {arguments.output}")


parser = argparse.ArgumentParser()
parser.add_argument("--top", default="iapetus_dfe")
commands = parser.add_subparsers(dest="command", required=True)
trace_command = commands.add_parser("trace")
trace_command.add_argument("netlist")
trace_command.add_argument("output")
trace_command.add_argument("--memories", required=True)
trace_command.set_defaults(run=trace)
break_command = commands.add_parser("break")
break_command.add_argument("netlist")
break_command.add_argument("output")
break_command.add_argument("--mode", choices=["swap", "cut", "enable"], default="swap")
break_command.add_argument("--chain", type=int, default=3)
break_command.add_argument("--other", type=int, default=9)
break_command.add_argument("--memories")
break_command.add_argument("--macro-file")
break_command.set_defaults(run=corrupt)
monitor_command = commands.add_parser("monitor")
monitor_command.add_argument("shells")
monitor_command.add_argument("output")
monitor_command.set_defaults(run=monitor)
arguments = parser.parse_args()
if arguments.command == "break" and arguments.mode == "enable" and not arguments.memories:
    parser.error("--mode enable needs --memories")
arguments.run(arguments)
