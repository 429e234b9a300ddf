#!/usr/bin/env python3
"""Reset check of macro drivers."""

import argparse
import fnmatch
import os
import re
import sys

# Macros that may keep asynchronously reset drivers: level, cell, instance pattern, reason
EXEMPT = [
    ("fpv_chain", "RM_IHPSG13_1P_256x64_c2_bm_bist", "u_banks.*",
     "CIR bank, whose contents do not outlive a core reset (specification, section Memories)"),
    ("fpv_top", "RM_IHPSG13_1P_512x32_c2_bm_bist", "u_intake.u_sign_buf*",
     "sign buffer, whose contents do not outlive a core reset (specification, section Memories)"),
]


class CheckError(Exception):
    pass


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def say(text):
    print(f"macro-resets: {text}", flush=True)


# Liberty reader

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\[ \t]*\r?\n|\n|[ \t\r]+|[{}();:,]'
                           r'|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.children = []

    def attribute(self, name, default=None):
        return self.attributes.get(name, default)

    def groups(self, kind):
        return [child for child in self.children if child.kind == kind]


def unquote(text):
    return text[1:-1] if len(text) >= 2 and text[0] == '"' and text[-1] == '"' else text


def liberty_tokens(path, text):
    line = 1
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            raise CheckError(f"{path}:{line}: cannot read '{text[position:match.start()][:40]}'")
        position = match.end()
        token = match.group()
        if token == "\n":
            yield token, line
            line += 1
        elif token.startswith("/*") or token.startswith("\\"):
            line += token.count("\n")
        elif not token.isspace():
            yield token, line
    if position != len(text):
        raise CheckError(f"{path}:{line}: cannot read '{text[position:][:40]}'")


def read_liberty(path):
    if not os.path.isfile(path):
        raise CheckError(f"no Liberty file {path}")
    with open(path) as handle:
        tokens = list(liberty_tokens(path, handle.read()))
    index = 0

    def fail(message):
        line = tokens[min(index, len(tokens) - 1)][1] if tokens else 0
        raise CheckError(f"{path}:{line}: {message}")

    def skip_newlines():
        nonlocal index
        while index < len(tokens) and tokens[index][0] == "\n":
            index += 1

    # Parse statements up to the closing brace of a group
    def statements(group, closing):
        nonlocal index
        while True:
            skip_newlines()
            if index >= len(tokens):
                if closing:
                    fail(f"group {group.kind} is not closed")
                return
            name = tokens[index][0]
            if name == "}":
                if not closing:
                    fail("unmatched '}'")
                index += 1
                return
            if name in "{}();:,":
                fail(f"unexpected '{name}'")
            index += 1
            if index >= len(tokens):
                fail(f"statement {name} is cut off")
            mark = tokens[index][0]
            if mark == ":":
                index += 1
                value = []
                while index < len(tokens) and tokens[index][0] not in (";", "\n", "}"):
                    value.append(tokens[index][0])
                    index += 1
                if index < len(tokens) and tokens[index][0] == ";":
                    index += 1
                if not value:
                    fail(f"attribute {name} has no value")
                group.attributes[name] = unquote(" ".join(value))
            elif mark == "(":
                index += 1
                arguments = []
                while index < len(tokens) and tokens[index][0] != ")":
                    token = tokens[index][0]
                    if token not in (",", "\n"):
                        arguments.append(unquote(token))
                    index += 1
                if index >= len(tokens):
                    fail(f"arguments of {name} are not closed")
                index += 1
                while index < len(tokens) and tokens[index][0] == "\n":
                    index += 1
                if index < len(tokens) and tokens[index][0] == "{":
                    index += 1
                    child = Group(name, arguments)
                    group.children.append(child)
                    statements(child, True)
                elif index < len(tokens) and tokens[index][0] == ";":
                    index += 1
                    group.attributes.setdefault(name, arguments)
                else:
                    group.attributes.setdefault(name, arguments)
            else:
                fail(f"statement {name} is followed by '{mark}'")

    root = Group("file", [])
    statements(root, False)
    libraries = root.groups("library")
    if len(libraries) != 1:
        raise CheckError(f"{path}: expected one library group, found {len(libraries)}")
    return libraries[0]


# Liberty functions, evaluated in three values (None is unknown)

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[!'*&+|^()])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise CheckError(f"cannot read function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def expression():
        node = term()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, term())
        return node

    def term():
        node = factor()
        while True:
            if peek() in ("*", "&"):
                take()
                node = ("and", node, factor())
            elif peek() == "^":
                take()
                node = ("xor", node, factor())
            elif peek() is not None and peek() not in ("+", "|", ")"):
                node = ("and", node, factor())
            else:
                return node

    def factor():
        token = peek()
        if token is None:
            raise CheckError(f"cannot read function '{text}'")
        take()
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = expression()
            if take() != ")":
                raise CheckError(f"cannot read function '{text}'")
        elif token in ("0", "1"):
            node = ("const", token == "1")
        elif token[0].isalpha() or token[0] == "_":
            node = ("pin", token)
        else:
            raise CheckError(f"cannot read function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = expression()
    if index != len(tokens):
        raise CheckError(f"cannot read function '{text}'")
    return tree


def function_pins(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(function_pins(node) for node in tree[1:]))


def evaluate(tree, values):
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "pin":
        return values.get(tree[1])
    if kind == "not":
        value = evaluate(tree[1], values)
        return None if value is None else not value
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        if left is False or right is False:
            return False
        return None if left is None or right is None else True
    if kind == "or":
        if left is True or right is True:
            return True
        return None if left is None or right is None else False
    return None if left is None or right is None else left != right


# Cell models

class Pin:
    def __init__(self, name, direction, bits, clock, function):
        self.name = name
        self.direction = direction
        self.bits = bits
        self.clock = clock
        self.function = function


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.kind = None
        self.async_controls = []


def bus_bits(group, types, path, cell_name):
    type_name = group.attribute("bus_type")
    if type_name not in types:
        raise CheckError(f"{path}: bus {group.arguments[0]} of {cell_name} has no type '{type_name}'")
    first, last = types[type_name]
    step = 1 if last >= first else -1
    return list(range(first, last + step, step))


def read_cells(path, role):
    library = read_liberty(path)
    types = {}
    for group in library.groups("type"):
        try:
            types[group.arguments[0]] = (int(group.attribute("bit_from")), int(group.attribute("bit_to")))
        except (TypeError, ValueError, IndexError):
            raise CheckError(f"{path}: type {group.arguments} has no bit range")
    cells = {}
    for group in library.groups("cell"):
        cell = Cell(group.arguments[0])
        for pin_group in group.groups("pin") + group.groups("bus"):
            direction = pin_group.attribute("direction")
            if direction is None:
                raise CheckError(f"{path}: pin {pin_group.arguments[0]} of {cell.name} has no direction")
            bits = bus_bits(pin_group, types, path, cell.name) if pin_group.kind == "bus" else None
            for name in pin_group.arguments:
                cell.pins[name] = Pin(name, direction, bits, pin_group.attribute("clock") == "true",
                                      pin_group.attribute("function"))
        storage = group.groups("ff") + group.groups("latch")
        for storage_group in storage:
            for name in ("clear", "preset"):
                if storage_group.attribute(name):
                    tree = parse_function(storage_group.attribute(name))
                    cell.async_controls.append((name, storage_group.attribute(name), tree))
        outputs = [pin for pin in cell.pins.values() if pin.direction in ("output", "inout")]
        if role == "partition":
            cell.kind = "partition"
        elif group.groups("memory"):
            cell.kind = "macro"
        elif storage:
            cell.kind = "register"
        elif group.groups("statetable") or group.attribute("clock_gating_integrated_cell"):
            cell.kind = "sequential"
        elif not outputs:
            cell.kind = "load"
        elif all(pin.function for pin in outputs):
            cell.kind = "logic"
            for pin in outputs:
                pin.tree = parse_function(pin.function)
        else:
            cell.kind = "unknown"
        cells[cell.name] = cell
    if not cells:
        raise CheckError(f"{path}: no cells")
    return cells


# Netlist reader

VERILOG_TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\\\S+|[A-Za-z_][A-Za-z0-9_$]*"
                           r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[(){}\[\]:;,.=#]|\s+|.", re.S)
DECLARATIONS = {"input", "output", "inout", "wire"}
BEHAVIOUR = {"always", "initial", "reg", "parameter", "localparam", "defparam", "generate", "function",
             "task", "specify", "supply0", "supply1", "tri", "integer", "genvar"}


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.vectors = {}
        self.instances = []
        self.aliases = []


def verilog_tokens(path, text):
    line = 1
    position = 0
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        if match.start() != position:
            break
        token = match.group()
        position = match.end()
        if token[0].isspace() or token.startswith("//") or token.startswith("/*") or token.startswith("(*"):
            line += token.count("\n")
            continue
        tokens.append((token, line))
    if position != len(text):
        raise CheckError(f"{path}:{line}: cannot read '{text[position:].splitlines()[0][:40]}'")
    return tokens


def literal_bits(token):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", token)
    if not match:
        return None
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "d":
        if not digits.isdigit():
            return ["<x>"] * width
        binary = bin(int(digits))[2:]
    else:
        size = {"b": 1, "o": 3, "h": 4}[base]
        binary = ""
        for digit in digits:
            if digit in "xz?":
                binary += "x" * size
            else:
                binary += bin(int(digit, 16))[2:].zfill(size)
    binary = binary.zfill(width)[-width:]
    return ["<x>" if bit == "x" else f"<{bit}>" for bit in binary]


def read_netlist(path):
    if not os.path.isfile(path):
        raise CheckError(f"no netlist {path}")
    with open(path) as handle:
        tokens = verilog_tokens(path, handle.read())
    netlist = Netlist()
    index = 0
    modules = 0

    def fail(message):
        line = tokens[min(index, len(tokens) - 1)][1] if tokens else 0
        raise CheckError(f"{path}:{line}: {message}")

    def peek():
        return tokens[index][0] if index < len(tokens) else None

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            fail("file ends inside a statement")
        token = tokens[index][0]
        if expected is not None and token != expected:
            fail(f"expected '{expected}', found '{token}'")
        index += 1
        return token

    def identifier():
        token = take()
        if token.startswith("\\"):
            return token
        if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", token):
            fail(f"expected a name, found '{token}'")
        return token

    def number():
        token = take()
        if not token.isdigit():
            fail(f"expected a number, found '{token}'")
        return int(token)

    def net_bits(name, left=None, right=None):
        if name in netlist.vectors:
            first, last = netlist.vectors[name]
            if left is None:
                left, right = first, last
            step = 1 if right >= left else -1
            indices = list(range(left, right + step, step))
            for value in indices:
                if not min(first, last) <= value <= max(first, last):
                    fail(f"bit {value} of {name} is out of its range")
            return [f"{name}[{value}]" for value in indices]
        if left is not None:
            fail(f"{name} is not declared as a vector")
        return [name]

    # Expression of a connection, as a list of bits from the most significant
    def expression():
        token = peek()
        if token == "{":
            take()
            bits = []
            while True:
                bits.extend(expression())
                if peek() == ",":
                    take()
                    continue
                take("}")
                return bits
        if token is not None and "'" in token:
            take()
            bits = literal_bits(token)
            if bits is None:
                fail(f"cannot read literal '{token}'")
            return bits
        name = identifier()
        if peek() == "[":
            take()
            left = number()
            right = left
            if peek() == ":":
                take()
                right = number()
            take("]")
            return net_bits(name, left, right)
        return net_bits(name)

    while index < len(tokens):
        token = take()
        if token == "module":
            modules += 1
            if modules > 1:
                fail("more than one module; the check reads a flat netlist")
            netlist.module = identifier().lstrip("\\")
            if peek() == "(":
                take()
                while peek() != ")":
                    identifier()
                    if peek() == ",":
                        take()
                take(")")
            take(";")
        elif token == "endmodule":
            continue
        elif token in DECLARATIONS:
            vector = None
            if peek() == "[":
                take()
                first = number()
                take(":")
                last = number()
                take("]")
                vector = (first, last)
            while True:
                name = identifier()
                if vector:
                    netlist.vectors[name] = vector
                if token != "wire":
                    netlist.ports[name] = token
                if peek() == ",":
                    take()
                    continue
                take(";")
                break
        elif token == "assign":
            target = expression()
            take("=")
            source = expression()
            take(";")
            if len(target) != len(source):
                fail("assignment of unequal widths")
            netlist.aliases.extend(zip(target, source))
        elif re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", token) and token not in BEHAVIOUR:
            cell_name = token
            if peek() == "#":
                fail("parameters on an instance are not expected in a gate netlist")
            instance_name = identifier()
            take("(")
            connections = {}
            while peek() != ")":
                take(".")
                pin_name = identifier()
                take("(")
                connections[pin_name] = [] if peek() == ")" else expression()
                take(")")
                if peek() == ",":
                    take()
            take(")")
            take(";")
            netlist.instances.append((cell_name, instance_name.lstrip("\\"), connections))
        else:
            fail(f"cannot read statement starting '{token}'")
    if modules == 0:
        raise CheckError(f"{path}: no module")
    return netlist


# Connectivity

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.alias = {}
        for target, source in netlist.aliases:
            self.alias[self.resolve(target)] = self.resolve(source)
        self.drivers = {}
        self.pins = []

        # Drive each input port's bits
        for name, direction in netlist.ports.items():
            if direction in ("input", "inout"):
                for bit in self.port_bits(name):
                    self.add_driver(bit, ("port", bit.lstrip("\\"), None))

        # Map every instance pin bit to its net
        for number, (cell_name, instance_name, connections) in enumerate(netlist.instances):
            cell = cells.get(cell_name)
            if cell is None:
                raise CheckError(f"cell {cell_name} of {instance_name} has no Liberty entry")
            if cell.kind == "unknown":
                raise CheckError(f"cell {cell_name} of {instance_name}: its Liberty gives no function, "
                                 "storage or memory, so the check cannot trace through it")
            pins = {}
            for pin_name, bits in connections.items():
                pin = cell.pins.get(pin_name)
                if pin is None:
                    raise CheckError(f"{instance_name} connects {pin_name}, which {cell_name} does not have")
                width = len(pin.bits) if pin.bits else 1
                if bits and len(bits) != width:
                    raise CheckError(f"{instance_name}.{pin_name} gets {len(bits)} bits for a pin of {width}")
                names = [f"{pin_name}[{bit}]" for bit in pin.bits] if pin.bits else [pin_name]
                for bit_name, net in zip(names, bits):
                    net = self.resolve(net)
                    pins[bit_name] = net
                    if pin.direction in ("output", "inout"):
                        self.add_driver(net, ("cell", number, bit_name))
            self.pins.append(pins)
        self.constants = {}

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def port_bits(self, name):
        if name in self.netlist.vectors:
            first, last = self.netlist.vectors[name]
            step = 1 if last >= first else -1
            return [f"{name}[{value}]" for value in range(first, last + step, step)]
        return [name]

    def add_driver(self, net, driver):
        if net.startswith("<"):
            raise CheckError(f"a constant is connected to a driver ({self.describe(driver)})")
        if net in self.drivers:
            raise CheckError(f"net {net.lstrip(chr(92))} has two drivers: "
                             f"{self.describe(self.drivers[net])} and {self.describe(driver)}")
        self.drivers[net] = driver

    def describe(self, driver):
        if driver[0] == "port":
            return f"port {driver[1]}"
        cell_name, instance_name, _ = self.netlist.instances[driver[1]]
        return f"{instance_name}/{driver[2]} ({cell_name})"

    def instance(self, number):
        cell_name, instance_name, _ = self.netlist.instances[number]
        return self.cells[cell_name], instance_name

    def base_pin(self, pin_bit):
        return pin_bit.split("[")[0]

    # Find the constant level of a net, or None
    def constant(self, net):
        if net.startswith("<"):
            return {"<0>": False, "<1>": True}.get(net)
        if net in self.constants:
            return self.constants[net]
        self.constants[net] = None
        driver = self.drivers.get(net)
        value = None
        if driver and driver[0] == "cell":
            cell, _ = self.instance(driver[1])
            if cell.kind == "logic":
                tree = cell.pins[self.base_pin(driver[2])].tree
                pins = self.pins[driver[1]]
                inputs = function_pins(tree)
                value = evaluate(tree, {pin: self.constant(pins[pin]) for pin in inputs if pin in pins})
        self.constants[net] = value
        return value

    # Collect the start points of the combinational fan-in of some nets. A partition's outputs end
    # a cone, since its netlist is not read here, and the report names every one reached.
    def cone(self, nets):
        found = {"register": set(), "sequential": set(), "port": set(), "macro": set(), "partition": set(),
                 "constant": set(), "undriven": set()}
        logic = set()
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("<"):
                found["constant"].add(net)
                continue
            driver = self.drivers.get(net)
            if driver is None:
                found["undriven"].add(net)
                continue
            if driver[0] == "port":
                found["port"].add(driver[1])
                continue
            cell, instance_name = self.instance(driver[1])
            if cell.kind == "logic":
                tree = cell.pins[self.base_pin(driver[2])].tree
                pins = self.pins[driver[1]]
                inputs = function_pins(tree)
                if not inputs:
                    found["constant"].add(instance_name)
                    continue
                logic.add(driver[1])
                for pin in inputs:
                    if pin not in pins:
                        found["undriven"].add(f"{instance_name}/{pin}")
                    else:
                        stack.append(pins[pin])
            elif cell.kind in ("register", "sequential"):
                found[cell.kind].add(driver[1])
            else:
                found[cell.kind].add(f"{instance_name}/{driver[2]}")
        return found, logic

    # List the asynchronous controls of a register that are not held at their inactive level
    def live_controls(self, number):
        cell, _ = self.instance(number)
        pins = self.pins[number]
        live = []
        for _, text, tree in cell.async_controls:
            values = {pin: self.constant(pins[pin]) for pin in function_pins(tree) if pin in pins}
            if evaluate(tree, values) is not False:
                live.append((text, sorted(function_pins(tree))))
        return live


# Report

def register_name(instance_name):
    return re.sub(r"\$.*$", "", instance_name)


def group_names(names):
    groups = {}
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if match:
            groups.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            groups.setdefault(name, [])
    text = []
    for base in sorted(groups):
        indices = sorted(set(groups[base]))
        if not indices:
            text.append(base)
            continue
        runs = []
        start = previous = indices[0]
        for value in indices[1:] + [None]:
            if value is not None and value == previous + 1:
                previous = value
                continue
            runs.append(f"{start}..{previous}" if previous > start else f"{start}")
            if value is not None:
                start = previous = value
        text.append(f"{base}[{','.join(runs)}]")
    return text


# Trace every input but the clocks. The BIST inputs take over the port while A_BIST_EN is high, and
# A_DLY sets the read timing, so they are held to the same rule as the enables, address and data.
def traced_pins(cell):
    return sorted(name for name, pin in cell.pins.items() if pin.direction == "input" and not pin.clock)


def check(arguments):
    cells = {}
    for path in arguments.liberty:
        for name, cell in read_cells(path, "cells").items():
            cells.setdefault(name, cell)
    for path in arguments.partition:
        for name, cell in read_cells(path, "partition").items():
            cells[name] = cell
    say(f"read {len(cells)} cells from {len(arguments.liberty) + len(arguments.partition)} Liberty files")

    netlist = read_netlist(arguments.netlist)
    level = netlist.module
    say(f"read {arguments.netlist}: module {level}, {len(netlist.instances)} instances")
    design = Design(netlist, cells)

    macros = [number for number, instance in enumerate(netlist.instances) if cells[instance[0]].kind == "macro"]
    if not macros:
        raise CheckError(f"no macro in {level}")
    say(f"{count(len(macros), 'macro')}; traced pins are all inputs that the Liberty does not mark as a clock")
    for cell_name in sorted({netlist.instances[number][0] for number in macros}):
        cell = cells[cell_name]
        clocks = sorted(name for name, pin in cell.pins.items() if pin.clock)
        say(f"  {cell_name}: {' '.join(traced_pins(cell))} (not {' '.join(clocks)})")

    breaches = 0
    for number in macros:
        cell, instance_name = design.instance(number)
        exemption = next((reason for exempt_level, exempt_cell, pattern, reason in EXEMPT
                          if exempt_level == level and exempt_cell == cell.name
                          and fnmatch.fnmatchcase(instance_name, pattern)), None)
        say(f"{instance_name} ({cell.name}){', exempt: ' + exemption if exemption else ''}")

        # Trace each pin group on its own, to name the pins that a register reaches
        pins = design.pins[number]
        reached = {}
        totals = {}
        logic_cells = set()
        unconnected = []
        for pin_name in traced_pins(cell):
            pin = cell.pins[pin_name]
            bit_names = [f"{pin_name}[{bit}]" for bit in pin.bits] if pin.bits else [pin_name]
            nets = [pins[bit] for bit in bit_names if bit in pins]
            unconnected += [bit for bit in bit_names if bit not in pins]
            found, logic = design.cone(nets)
            logic_cells |= logic
            for kind, items in found.items():
                totals.setdefault(kind, set()).update(items)
            for register in found["register"]:
                reached.setdefault(register, []).append(pin_name)
        registers = sorted(totals["register"], key=lambda item: netlist.instances[item][1])
        say(f"  cone: {count(len(logic_cells), 'logic cell')}, {count(len(registers), 'register')}, "
            f"{count(len(totals['sequential']), 'clock gate')}, {count(len(totals['port']), 'port')}, "
            f"{count(len(totals['macro']), 'macro output')}, "
            f"{count(len(totals['partition']), 'partition output')}")
        for kind, label in (("port", "ports"), ("macro", "macro outputs"), ("partition", "partition outputs")):
            if totals[kind]:
                names = group_names(item.replace("/", ".") for item in totals[kind])
                say(f"  {label}: {', '.join(names)}")
        problems = []
        if unconnected:
            problems.append(f"unconnected pins {', '.join(group_names(unconnected))}")
        if totals["undriven"]:
            names = sorted(name.lstrip("\\") for name in totals["undriven"])
            problems.append(f"undriven nets {', '.join(names)}")

        # Group the live registers by name, reset source and pins reached
        groups = {}
        for register in registers:
            live = design.live_controls(register)
            if not live:
                continue
            register_instance = design.instance(register)[1]
            register_pins = design.pins[register]
            sources, _ = design.cone([register_pins[pin] for _, control_pins in live for pin in control_pins
                                      if pin in register_pins])
            source_names = [design.instance(item)[1] for item in sources["register"] | sources["sequential"]]
            source_names += sources["port"] | sources["macro"] | sources["partition"] | sources["undriven"]
            key = (", ".join(text for text, _ in live),
                   ", ".join(group_names(register_name(item) for item in source_names)),
                   " ".join(sorted(set(reached[register]))))
            groups.setdefault(key, []).append(register_name(register_instance))
        found = sum(len(names) for names in groups.values())
        label = "exempt" if exemption else "async"
        for (controls, sources, pin_names), names in sorted(groups.items(), key=lambda item: sorted(item[1])):
            for text in group_names(names):
                say(f"  {label}: {text} -> {pin_names}; {controls} from {sources or 'nothing'}")
        if problems:
            for problem in problems:
                say(f"  cannot check: {problem}")
            breaches += 1
            say("  FAIL")
        elif found and not exemption:
            breaches += 1
            say(f"  FAIL: {count(found, 'asynchronously reset register')} in the fan-in of its pins")
        elif found:
            say(f"  pass: {count(found, 'asynchronously reset register')}, exempt")
        else:
            say("  pass: no asynchronously reset register reaches its pins")

    if breaches:
        say(f"{level} FAIL: {breaches} of {count(len(macros), 'macro')}")
        return 1
    say(f"{level} PASS: {count(len(macros), 'macro')}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat gate netlist of one level")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty of cells and macros")
    parser.add_argument("--partition", action="append", default=[], help="Liberty of a hardened partition")
    arguments = parser.parse_args()
    sys.setrecursionlimit(20000)
    try:
        return check(arguments)
    except CheckError as error:
        say(f"FAIL, cannot check: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
