#!/usr/bin/env python3
"""Cell counts of a synthesized level and of its units."""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile


def say(text):
    print(f"unit_counts: {text}", file=sys.stderr, flush=True)


def gatesyn_counts(libraries, top, netlists):
    """Cells and area of top, flattened, with the count of each cell."""
    command = ["gatesyn", "counts"] + libraries + ["--top", top] + netlists
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"unit_counts: FAIL: {' '.join(command)}\n{result.stderr}")
    cells = {}
    total = None
    for line in result.stdout.splitlines():
        words = line.split()
        if len(words) == 3 and words[2] == "cells":
            total = (int(words[0]), float(words[1]))
        elif len(words) == 3 and re.fullmatch(r"\d+", words[0]):
            cells[words[2]] = (int(words[0]), float(words[1]))
    if total is None:
        sys.exit(f"unit_counts: FAIL: no total in the counts of {top}")
    return total, cells


def stub(source, module, folder):
    """A port-only module for a hardened block that has no Liberty yet."""
    ports_file = os.path.join(folder, f"{module}.ports.json")
    command = ["gatesyn", "ports", "--top", module, "-o", ports_file, source]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"unit_counts: FAIL: {' '.join(command)}\n{result.stderr}")
    ports = json.load(open(ports_file))["modules"][module]["ports"]
    lines = [f"module {module}({', '.join(ports)});"]
    for name, port in ports.items():
        width = len(port["bits"])
        lines.append(f"  {port['direction']} {f'[{width - 1}:0] ' if width > 1 else ''}{name};")
    lines.append("endmodule")
    path = os.path.join(folder, f"{module}_stub.v")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def children(hier, top):
    """Instances of modules that the hierarchical netlist defines, directly under top."""
    text = open(hier).read()
    modules = set(re.findall(r"^module\s+(\S+?)\s*\(", text, re.M))
    body = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)^endmodule", text, re.M | re.S)
    if not body:
        sys.exit(f"unit_counts: FAIL: {hier} has no module {top}")
    found = []
    for master, name in re.findall(r"^\s+(\S+)\s+(\S+)\s*\(", body.group(1), re.M):
        if master in modules:
            found.append((name.lstrip("\\"), master))
    return found


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a level and of each of its units.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--flat", required=True, help="flat netlist")
    parser.add_argument("--hier", required=True, help="netlist with the units as modules")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--macro-lib", action="append", default=[])
    parser.add_argument("--blackbox", action="append", default=[], metavar="FILE:MODULE",
                        help="a block without Liberty, declared in this RTL file")
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    libraries = [word for lib in options.lib for word in ("--lib", lib)]
    libraries += [word for lib in options.macro_lib for word in ("--macro-lib", lib)]
    with tempfile.TemporaryDirectory() as folder:
        stubs = [stub(*entry.split(":"), folder) for entry in options.blackbox]
        blocks = [entry.split(":")[1] for entry in options.blackbox]

        # Count the whole level
        say(f"counting {options.flat}")
        (cells, area), usage = gatesyn_counts(libraries, options.top, [options.flat] + stubs)
        macros = {name: value for name, value in usage.items() if not name.startswith("sg13g2_")}
        macro_cells = sum(count for count, _ in macros.values())
        macro_area = sum(area for _, area in macros.values())
        buffers = sum(count for name, (count, _) in usage.items() if re.match(r"sg13g2_(buf|inv)_", name))

        # Count each unit
        rows = []
        for name, master in children(options.hier, options.top):
            if master in blocks:
                continue
            say(f"counting {name} ({master})")
            (unit_cells, unit_area), unit_usage = gatesyn_counts(libraries, master, [options.hier] + stubs)
            unit_macros = sum(count for cell, (count, _) in unit_usage.items() if not cell.startswith("sg13g2_"))
            unit_macro_area = sum(value for cell, (_, value) in unit_usage.items() if not cell.startswith("sg13g2_"))
            rows.append((name, master.split("$")[0], unit_cells - unit_macros, unit_area - unit_macro_area))

    # Write the table
    rows.sort(key=lambda row: -row[2])
    glue = cells - macro_cells - sum(row[2] for row in rows)
    glue_area = area - macro_area - sum(row[3] for row in rows)
    lines = [
        f"# Cell counts of {options.top} by gatesyn counts, from {options.flat}",
        f"standard cells {cells - macro_cells}, area {area - macro_area:.1f} um2",
        f"buffers and inverters {buffers}",
        f"macros and blocks {macro_cells}, area {macro_area:.1f} um2: "
        + ", ".join(f"{count} {name}" for name, (count, _) in sorted(macros.items())),
        "",
        f"{'unit':<24} {'module':<24} {'cells':>8} {'area_um2':>12}",
    ]
    for name, module, unit_cells, unit_area in rows:
        lines.append(f"{name:<24} {module:<24} {unit_cells:>8} {unit_area:>12.1f}")
    lines.append(f"{'(top level logic)':<24} {options.top:<24} {glue:>8} {glue_area:>12.1f}")
    with open(options.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    say(f"wrote {options.output}: {cells - macro_cells} standard cells")


if __name__ == "__main__":
    main()
