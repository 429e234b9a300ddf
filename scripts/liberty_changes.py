#!/usr/bin/env python3
"""Liberty tables changed between two timing models of one level"""

import argparse
import re
import sys

TABLE = re.compile(
    r'(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)'
    r'|related_pin\s*:\s*"?([^";]+)"?\s*;'
    r'|timing_type\s*:\s*"?([^";]+)"?\s*;'
    r'|(\w+)\s*\(\s*"?\w*"?\s*\)\s*\{\s*(?:index_1[^;]*;\s*)?(?:index_2[^;]*;\s*)?values\s*\(([^)]*)\)')
NUMBER = re.compile(r'-?[\d.]+(?:e-?\d+)?')


# Tables by pin, related pin, arc type and table name
def read_tables(path):
    tables = {}
    pin = related = kind = None
    with open(path) as handle:
        text = handle.read()
    for match in TABLE.finditer(text):
        if match.group(1):
            pin, related, kind = match.group(2), None, None
        elif match.group(3):
            related = match.group(3)
        elif match.group(4):
            kind = match.group(4)
        else:
            key = (pin, related, kind, match.group(5))
            tables[key] = [float(value) for value in NUMBER.findall(match.group(6))]
    return tables


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--insertion", metavar="PIN", help="print the clock tree path tables of a clock pin")
    args = parser.parse_args()
    old = read_tables(args.old)
    new = read_tables(args.new)
    if not old or not new:
        print(f"liberty: no timing table read from {args.old if not old else args.new}")
        return 1

    # Compare the tables that both models hold, value by value
    changed = 0
    largest = (0.0, None)
    for key, values in old.items():
        if key not in new or len(new[key]) != len(values):
            continue
        change = max(abs(a - b) for a, b in zip(values, new[key]))
        if change > 0.0:
            changed += 1
        if change > largest[0]:
            largest = (change, key)
    only_old = len(set(old) - set(new))
    only_new = len(set(new) - set(old))
    where = "nowhere" if largest[1] is None else "{} from {} ({} {})".format(*largest[1])
    print(f"liberty: {len(old)} tables in {args.old}, {len(new)} in {args.new}")
    print(f"liberty: {changed} tables changed, the largest value by {largest[0]:.4f} at {where}")
    print(f"liberty: {only_old} tables only in the first, {only_new} only in the second")

    # Insertion delay of one clock pin, its smallest and largest table value in each model
    if args.insertion:
        keys = sorted(key for key in old if key[0] == args.insertion and key[2] and "clock_tree_path" in key[2])
        if not keys:
            print(f"liberty: no clock tree path table of {args.insertion}")
            return 1
        for key in keys:
            before = old[key]
            after = new.get(key, [])
            span = lambda values: f"{min(values):.5f} to {max(values):.5f}" if values else "missing"
            print(f"liberty: {key[0]} {key[2]} {key[3]}: {span(before)} ns before, {span(after)} ns after")
    return 0


if __name__ == "__main__":
    sys.exit(main())
