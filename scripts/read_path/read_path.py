#!/usr/bin/env python3
"""SRAM read path of a yeppoon_chip gate-level netlist

Exit status 0 when every macro output bit is on the D pin of its capture flop,
1 when one is not, 2 when the check cannot run.
"""

import argparse
import os
import re
import sys
from collections import defaultdict

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg"}
CAPTURE_MASTER = re.compile(r"^sg13g2_s?df")

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:\#=])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


class CannotRun(Exception):
    pass


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise CannotRun(f"unexpected character {match.group()!r} on line {line}")
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.instances = {}
        self.aliases = []


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        if self.position >= len(self.tokens):
            return (None, None)
        return self.tokens[self.position]

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise CannotRun("netlist ends in the middle of a statement")
        kind, value = self.tokens[self.position]
        if expected is not None and value != expected:
            raise CannotRun(f"expected '{expected}' but found '{value}' (token {self.position})")
        self.position += 1
        return kind, value

    def skip_to(self, symbol):
        while self.take()[1] != symbol:
            pass

    def modules(self):
        found = []
        while self.peek()[0] is not None:
            kind, value = self.take()
            if value != "module":
                raise CannotRun(f"expected 'module' but found '{value}'")
            found.append(self.module())
        return found

    def module(self):
        module = Module(self.take()[1])
        self.skip_to(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in DECLARATIONS:
                self.declaration(module)
            elif value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise CannotRun("assign with sides of different widths")
                module.aliases.extend(zip(left, right))
            elif kind == "name":
                self.instance(module)
            else:
                raise CannotRun(f"unparsed statement starting with '{value}'")

    def bit_range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def declaration(self, module):
        self.take()
        bits = None
        if self.peek()[1] in ("wire", "reg"):
            self.take()
        if self.peek()[1] == "[":
            bits = self.bit_range()
        while True:
            module.ranges[self.take()[1]] = bits
            if self.take()[1] == ";":
                return

    def instance(self, module):
        master = self.take()[1]
        if self.peek()[1] == "#":
            raise CannotRun(f"parameters on an instance of {master}")
        name = self.take()[1]
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                raise CannotRun(f"positional connection on {name}")
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        if name in module.instances:
            raise CannotRun(f"instance {name} appears twice")
        module.instances[name] = (master, pins)

    # Bits of an expression, most significant first, with None for a constant bit
    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take()[1] == "}":
                    return bits
        self.take()
        if kind == "constant":
            width = value.split("'")[0]
            return [None] * (int(width) if width else 1)
        if kind != "name":
            raise CannotRun(f"unexpected '{value}' in a connection")
        if self.peek()[1] == "[":
            self.take()
            first = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take()
                last = int(self.take()[1])
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{value}[{bit}]" for bit in range(first, last + step, step)]
            self.take("]")
            return [f"{value}[{first}]"]
        bits = module.ranges.get(value)
        if bits is None:
            return [value]
        msb, lsb = bits
        step = -1 if msb >= lsb else 1
        return [f"{value}[{bit}]" for bit in range(msb, lsb + step, step)]


def macro_plan(settings):
    try:
        text = open(settings).read()
    except OSError as error:
        raise CannotRun(f"cannot read {settings}: {error.strerror}")
    match = re.search(r"^set macro_plan \{(.*?)^\}", text, re.MULTILINE | re.DOTALL)
    if not match:
        raise CannotRun(f"no macro_plan in {settings}")
    plan = []
    for line in match.group(1).splitlines():
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 4:
            raise CannotRun(f"unparsed macro_plan line: {line.strip()}")
        plan.append((fields[0], fields[1]))
    return plan


def dout_width(lef_dir, master):
    path = os.path.join(lef_dir, f"{master}.lef")
    try:
        text = open(path).read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    bits = {int(bit) for bit in re.findall(r"^\s*PIN\s+A_DOUT\[(\d+)\]", text, re.MULTILINE)}
    if not bits or bits != set(range(len(bits))):
        raise CannotRun(f"A_DOUT pins of {master} in {path} are not a whole bus")
    return len(bits)


def glob_pattern(pattern):
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


def check(netlist, settings, lef_dir):
    failures = []
    notes = []
    plan = macro_plan(settings)
    widths = {master: dout_width(lef_dir, master) for _, master in plan}

    try:
        text = open(netlist).read()
    except OSError as error:
        raise CannotRun(f"cannot read {netlist}: {error.strerror}")
    modules = Parser(tokenize(text)).modules()
    if not modules:
        raise CannotRun(f"no module in {netlist}")

    # Module with the macros
    masters = {master for _, master in plan}
    holders = [module for module in modules
               if any(master in masters for master, _ in module.instances.values())]
    if len(holders) != 1:
        failures.append(f"the SRAM macros are in {len(holders)} modules of {netlist}, not in one flat module")
        return failures, notes
    module = holders[0]

    # Nets joined by assign are one net
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in module.aliases:
        if left is not None and right is not None:
            parent[root(left)] = root(right)

    loads = defaultdict(list)
    for name, (master, pins) in module.instances.items():
        for pin, bits in pins.items():
            for index, net in enumerate(bits):
                if net is not None:
                    loads[root(net)].append((name, master, pin, index, len(bits)))

    expected = defaultdict(int)
    checked = defaultdict(int)
    for pattern, master in plan:
        width = widths[master]
        expected[master] += width
        matcher = glob_pattern(pattern)
        found = [name for name, (cell, _) in module.instances.items() if matcher.match(name)]
        if len(found) != 1:
            failures.append(f"{len(found)} instances match {pattern} of the macro plan, not 1")
            continue
        macro = found[0]
        cell, pins = module.instances[macro]
        if cell != master:
            failures.append(f"{macro} is a {cell}, not the {master} of the macro plan")
            continue
        dout = pins.get("A_DOUT", [])
        if len(dout) != width:
            failures.append(f"{macro} A_DOUT connects {len(dout)} bits, not {width}")
            continue

        port = macro[:-len("u_macro")] + "u_port" if macro.endswith("u_macro") else None
        if port is None:
            failures.append(f"{macro} does not end in u_macro, so its capture register is unknown")
            continue

        for index, net in enumerate(dout):
            bit = width - 1 - index
            where = f"{macro} A_DOUT[{bit}]"
            capture = f"{port}.rdata[{bit}]"
            if net is None:
                failures.append(f"{where} is tied to a constant")
                continue
            on_net = [load for load in loads[root(net)] if load[0] != macro]
            data_pins = [load for load in on_net if load[2] == "D"]
            others = [load for load in on_net if load[2] != "D"]

            if capture not in module.instances:
                failures.append(f"{where}: capture flop {capture} is not in the netlist")
                continue
            capture_master, capture_pins = module.instances[capture]
            if not CAPTURE_MASTER.match(capture_master):
                failures.append(f"{where}: {capture} is a {capture_master}, not a flip-flop")
                continue
            if not any(load[0] == capture for load in data_pins):
                failures.append(f"{where}: net {net} misses the D pin of {capture}"
                                + between(module, loads, root, net, capture_pins, macro, capture))
                continue
            if len(data_pins) > 1:
                extra = ", ".join(load[0] for load in data_pins if load[0] != capture)
                failures.append(f"{where}: net {net} also reaches the D pin of {extra}")
                continue
            if others:
                listed = ", ".join(f"{load[1]} {load[0]} {load[2]}" for load in others)
                notes.append(f"{where}: net {net} also loads {listed}")
            checked[master] += 1

    for master in sorted(expected):
        notes.append(f"{master}: {checked[master]} of {expected[master]} A_DOUT bits land on their capture flop D pin")
    total = sum(checked.values())
    if total != sum(expected.values()):
        failures.append(f"{total} of {sum(expected.values())} A_DOUT bits pass")
    return failures, notes


# Cells found between the macro output net and the capture flop D net, by a
# short search through the cells on each net
def between(module, loads, root, net, capture_pins, macro, capture):
    data = capture_pins.get("D", [])
    if len(data) != 1 or data[0] is None:
        return ", whose D pin is not on a single net"
    target = root(data[0])
    paths = {root(net): []}
    frontier = [root(net)]
    for depth in range(4):
        following = []
        for current in frontier:
            for name, *_ in loads[current]:
                if name in (macro, capture):
                    continue
                for bits in module.instances[name][1].values():
                    for bit in bits:
                        if bit is None or root(bit) in paths:
                            continue
                        paths[root(bit)] = paths[current] + [name]
                        following.append(root(bit))
        if target in paths:
            cells = ", ".join(f"{module.instances[name][0]} {name}" for name in paths[target])
            return f" and reaches it through {cells}"
        frontier = following
    return f" and its D pin is on net {data[0]}"


def main():
    arguments = argparse.ArgumentParser(description="SRAM read path of a gate-level netlist")
    arguments.add_argument("netlist")
    arguments.add_argument("-settings", default="flow/settings.tcl")
    arguments.add_argument("-lef_dir", default=os.path.join(
        os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef"))
    options = arguments.parse_args()

    try:
        failures, notes = check(options.netlist, options.settings, options.lef_dir)
    except CannotRun as error:
        print(f"READ PATH ERROR: {error}")
        return 2

    for note in notes:
        print(f"note {note}")
    for failure in failures:
        print(f"READ PATH FAIL: {failure}")
    if failures:
        print(f"READ PATH FAIL: {len(failures)} problems in {options.netlist}")
        return 1
    print(f"READ PATH PASS: {options.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
