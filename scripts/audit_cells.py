#!/usr/bin/env python3
"""Cell-list audit of netlists and DEF."""

import argparse
import gzip
import os
import re
import sys

KEYWORDS = {
    "input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign", "parameter",
    "localparam", "defparam", "always", "initial", "genvar", "integer", "specify", "function", "task",
    "generate", "endgenerate", "timeunit", "timeprecision", "logic", "module", "endmodule",
}
OUTPUT_PINS = {"X", "Y", "GCLK", "Q", "Q_N"}
CLOCK_SINKS = {"flop": {"CLK"}, "clock_gate": {"CLK"}}


def say(text):
    print(f"audit: {text}", flush=True)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def read_approved(path):
    cells = {}
    for line in read_text(path).splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        cells[words[0]] = {"class": words[1] if len(words) > 1 else "logic", "extra": words[2:]}
    return cells


class Design:
    """One netlist or DEF: its top name and its leaf instances with their connections."""

    def __init__(self, path, top):
        self.path = path
        self.top = top
        self.instances = {}

    def add(self, name, master, pins):
        self.instances[name] = (master, pins)


def verilog_designs(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|[A-Za-z_][\w$]*)(.*?)\bendmodule\b", text, re.S):
        modules[match.group(1)] = match.group(2)
    if not modules:
        raise ValueError("no module found")

    # Collect instances of each module
    cells = {}
    for name, body in modules.items():
        found = []
        for statement in split_statements(body):
            instance = parse_instance(statement)
            if instance:
                found.append(instance)
        cells[name] = found
    used = {master for found in cells.values() for master, _, _ in found}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise ValueError(f"expected one top module, found {tops}")

    # Flatten from the top
    design = Design(path, tops[0])

    def expand(module, prefix, nets):
        for master, name, pins in cells[module]:
            full = prefix + name
            bound = {pin: nets.get(net, prefix + net) for pin, net in pins.items()}
            if master in modules:
                expand(master, full + "/", bound)
            else:
                design.add(full, master, bound)

    expand(tops[0], "", {})
    return [design]


def split_statements(body):
    depth, start = 0, 0
    for index, char in enumerate(body):
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
        elif char == ";" and depth == 0:
            yield body[start:index].strip()
            start = index + 1


INSTANCE = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\\\S+|[A-Za-z_][\w$]*(?:\s*\[[^\]]*\])?)\s*\((.*)\)$", re.S)


def parse_instance(statement):
    match = INSTANCE.match(statement)
    if not match or match.group(1) in KEYWORDS:
        return None
    master, name, body = match.group(1), match.group(2).strip(), match.group(3)
    pins = {}
    for pin in re.finditer(r"\.\s*(\\\S+|\w+)\s*\(\s*((?:[^()]|\([^()]*\))*?)\s*\)", body):
        pins[pin.group(1)] = pin.group(2)
    return master, name, pins


def def_designs(path):
    text = read_text(path)
    top = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    if not top:
        raise ValueError("no DESIGN statement")
    design = Design(path, top.group(1))
    components = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not components:
        raise ValueError("no COMPONENTS section")
    entries = re.findall(r"-\s+(\S+)\s+(\S+)[^;]*;", components.group(2))
    if len(entries) != int(components.group(1)):
        raise ValueError(f"COMPONENTS says {components.group(1)}, read {len(entries)}")
    pins = {name: {} for name, _ in entries}
    clock_nets = set()
    nets = re.search(r"^\s*NETS\s+\d+\s*;(.*?)^\s*END\s+NETS", text, re.M | re.S)
    if nets:
        for entry in re.finditer(r"-\s+(\S+)(.*?);", nets.group(1), re.S):
            net, rest = entry.group(1), entry.group(2)
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0]):
                if instance in pins:
                    pins[instance][pin] = net
            if re.search(r"\+\s*USE\s+CLOCK", rest):
                clock_nets.add(net)
    for name, master in entries:
        design.add(name, master, pins[name])
    design.clock_nets = clock_nets
    return [design]


def clock_tree_cells(design, approved):
    """Buffers and inverters that carry a clock, traced back from the clock pins of registers, gates and macros."""
    drivers = {}
    for name, (master, pins) in design.instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers.setdefault(net, []).append(name)
    seeds = set(getattr(design, "clock_nets", set()))
    for name, (master, pins) in design.instances.items():
        kind = approved.get(master, {}).get("class")
        for pin, net in pins.items():
            if pin in CLOCK_SINKS.get(kind, ()) or kind in ("macro", "block") and re.search(r"(?i)clk", pin):
                seeds.add(net)
    tree, seen, todo = set(), set(), list(seeds)
    while todo:
        net = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        for name in drivers.get(net, []):
            master, pins = design.instances[name]
            kind = approved.get(master, {}).get("class")
            if kind in ("buffer", "inverter"):
                tree.add(name)
                todo.append(pins.get("A", ""))
            elif kind == "clock_gate":
                todo.append(pins.get("CLK", ""))
    return tree


def audit(design, approved):
    faults = []
    counts = {}
    for name, (master, _) in design.instances.items():
        counts[master] = counts.get(master, 0) + 1
        entry = approved.get(master)
        if entry is None:
            faults.append(f"{name} is a {master}, which is not on the approved list")
        elif entry["class"] in ("macro", "block") and design.top not in entry["extra"]:
            faults.append(f"{name} is a {master}, which {design.top} may not hold")
    for name in sorted(clock_tree_cells(design, approved)):
        master = design.instances[name][0]
        if master in approved and "clock" not in approved[master]["extra"]:
            faults.append(f"{name} is a {master} in a clock tree, where drive 1 is barred")
    return counts, faults


def gather(paths):
    files = []
    for path in paths:
        if os.path.isdir(path):
            for folder, _, names in sorted(os.walk(path)):
                files += [os.path.join(folder, name) for name in sorted(names)
                          if re.search(r"\.(v|def)(\.gz)?$", name)]
        else:
            files.append(path)
    return files


def main():
    parser = argparse.ArgumentParser(description="Fail on any cell outside the approved list.")
    parser.add_argument("--approved", default="kit/approved_cells.txt")
    parser.add_argument("paths", nargs="*", help="netlists, DEF files or folders that hold them")
    options = parser.parse_args()

    approved = read_approved(options.approved)
    say(f"{len(approved)} approved names in {options.approved}")
    files = gather(options.paths)
    if not files:
        say("FAIL: no netlist or DEF to read")
        return 1

    failed = 0
    for path in files:
        if not os.path.isfile(path):
            say(f"FAIL: {path} is missing")
            failed += 1
            continue
        try:
            reader = def_designs if re.search(r"\.def(\.gz)?$", path) else verilog_designs
            designs = reader(path)
        except (OSError, ValueError, UnicodeDecodeError) as error:
            say(f"FAIL: {path}: cannot read it ({error})")
            failed += 1
            continue
        for design in designs:
            counts, faults = audit(design, approved)
            total = sum(counts.values())
            spares = sum(1 for name in design.instances if name.lstrip("\\").startswith("spare_"))
            say(f"read {path}: {design.top}, {total} instances of {len(counts)} cells, {spares} of them spares")
            for fault in faults[:50]:
                say(f"  {fault}")
            if len(faults) > 50:
                say(f"  ... and {len(faults) - 50} more")
            failed += bool(faults) or total == 0
            if total == 0:
                say(f"  FAIL: {path} holds no instance")
    say(f"{len(files) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
