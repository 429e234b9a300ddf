#!/usr/bin/env python3
"""Power of a sign-off run by group."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

GROUPS = ["clock", "sequential", "combinational", "macro", "pad"]
KINDS = ["internal", "switching", "leakage"]
TOLERANCE_MW = 0.001
BLOCK_NOTE = re.compile(r"each (\S+) counts with the ([0-9.]+) mW of its own run")


def fail(message):
    sys.exit(f"power_table: FAIL {message}")


def read_power_check(folder):
    path = folder / "report.json"
    print(f"power_table: reading {path}")
    try:
        check = json.loads(path.read_text())["checks"]["power"]
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON: {error}")
    except (KeyError, TypeError):
        fail(f"{path} has no power check")

    names = ["power_mw"] + [f"{name}_power_mw" for name in KINDS + GROUPS]
    try:
        figures = {name: float(check["figures"][name]["value"]) for name in names}
    except (KeyError, TypeError, ValueError):
        fail(f"{path}: the power check lacks one of the figures {', '.join(names)}")
    return check, figures


def read_instances(folder):
    path = folder / "power" / "instances.tsv"
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path}: unexpected heading")

    instances = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            values = [float(value) * 1e3 for value in fields[2:5]]
            if not all(math.isfinite(value) for value in values):
                raise ValueError
        except ValueError:
            fail(f"{path}:{number}: cannot read '{line}'")
        instances.append((fields[0], fields[1], values))
    if not instances:
        fail(f"{path} lists no instance")
    return instances


def read_group_lists(folder):
    path = folder / "power" / "clocks.log"
    try:
        text = path.read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if "SCRIPT FINISHED" not in text:
        fail(f"{path} did not finish")

    members = {"clock": set(), "sequential": set()}
    for line in text.splitlines():
        fields = line.split()
        if fields[:1] == ["GROUP"]:
            if len(fields) != 3 or fields[1] not in members:
                fail(f"{path}: cannot read '{line}'")
            members[fields[1]].add(fields[2])
    return members


def macro_cells(folder):
    cells = set()
    for path in sorted((folder / "power").glob("macro*.lib")):
        cells.update(re.findall(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', path.read_text(), re.M))
    return cells


# Find the hardened blocks and their own runs' power
def read_blocks(folder, check):
    blocks = {}
    for note in check.get("notes", []):
        match = BLOCK_NOTE.search(note)
        if not match:
            continue
        name, noted_mw = match.group(1), float(match.group(2))
        _, figures = read_power_check(folder.parent / name)
        if abs(figures["power_mw"] - noted_mw) > 0.01:
            fail(f"{name}: its run gives {figures['power_mw']:.3f} mW, the note {noted_mw} mW")
        blocks[name] = [figures[f"{kind}_power_mw"] for kind in KINDS]
    return blocks


def row(label, values, width=30):
    return f"{label:<{width}}" + "".join(f"{value:>12.4f}" for value in values)


def table(folder):
    check, figures = read_power_check(folder)
    instances = read_instances(folder)
    members = read_group_lists(folder)
    macros = macro_cells(folder)
    blocks = read_blocks(folder, check)
    level = folder.name

    print(f"power_table: {level}: power check {check.get('status', 'without a status')}")
    for item in check.get("items", []):
        print(f"power_table: {level}: {item.get('name')}: {item.get('text')}")
    for note in check.get("notes", []):
        print(f"power_table: {level}: note: {note}")

    # Sum the instances by the groups of the power run
    sums = {group: [0.0] * 3 for group in GROUPS}
    macro_rows = []
    for name, cell, values in instances:
        # A hardened block's Liberty carries no power, so its row is zero. Take its own run's
        # figures instead, as the report does for the total.
        if cell in blocks:
            values = blocks[cell]
            macro_rows.append((name, cell, values, f"{cell} run, derived"))
        elif cell in macros:
            macro_rows.append((name, cell, values, "instances.tsv"))
        if cell in macros or cell in blocks:
            group = "macro"
        elif name in members["clock"]:
            group = "clock"
        elif name in members["sequential"]:
            group = "sequential"
        else:
            group = "combinational"
        sums[group] = [total + value for total, value in zip(sums[group], values)]

    # Hold the derived sums to the report's figures
    for group in GROUPS:
        if abs(sum(sums[group]) - figures[f"{group}_power_mw"]) > TOLERANCE_MW:
            fail(f"{level}: the {group} group sums to {sum(sums[group]):.4f} mW, the report gives "
                 f"{figures[f'{group}_power_mw']:.4f} mW")
    total = [sum(values) for values in zip(*sums.values())]
    if abs(sum(total) - figures["power_mw"]) > TOLERANCE_MW:
        fail(f"{level}: the groups sum to {sum(total):.4f} mW, the report gives {figures['power_mw']:.4f} mW")

    print()
    print(f"{level}, mW" + " " * (30 - len(level) - 4) + "".join(f"{name:>12}" for name in KINDS + ["total", "report"]))
    for group in GROUPS:
        print(row(group, sums[group] + [sum(sums[group]), figures[f"{group}_power_mw"]]))
    print(row("sum", total + [sum(total), figures["power_mw"]]))
    print(row("report", [figures[f"{kind}_power_mw"] for kind in KINDS] + [figures["power_mw"]]))
    print("Each group's internal, switching and leakage power is derived from power/instances.tsv and")
    print("the groups that power/clocks.log lists. The report gives each group's total alone.")
    if blocks:
        print(f"The report's internal, switching and leakage power leave out {', '.join(blocks)}, which "
              "the report adds to the total as its own run's power.")

    print()
    width = max(len(f"{name} ({cell})") for name, cell, _, _ in macro_rows) + 2 if macro_rows else 30
    print(f"{level} macro group, mW".ljust(width) + "".join(f"{name:>12}" for name in KINDS + ["total"]) + "  source")
    for name, cell, values, source in sorted(macro_rows):
        print(row(f"{name} ({cell})", values + [sum(values)], width) + f"  {source}")
    for cell in sorted({cell for _, cell, _, _ in macro_rows}):
        rows = [values for _, other, values, _ in macro_rows if other == cell]
        kinds = [sum(column) for column in zip(*rows)]
        print(row(f"{cell}, {len(rows)} in all", kinds + [sum(kinds)], width))
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", type=Path, help="sign-off output of a level (build/signoff/NAME)")
    for folder in parser.parse_args().folders:
        table(folder)


if __name__ == "__main__":
    main()
