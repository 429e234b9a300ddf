#!/usr/bin/env python3
"""Pin comparison of two abstracts"""

import argparse
import re
import sys


def read_pins(path):
    pins = {}
    name = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "PIN":
                name = words[1]
                pins[name] = {"direction": None, "shapes": []}
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif name and words[0] == "DIRECTION":
                pins[name]["direction"] = words[1]
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and words[0] == "RECT":
                numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*", line)]
                pins[name]["shapes"].append((layer, tuple(numbers)))
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()

    before = read_pins(args.before)
    after = read_pins(args.after)
    print(f"lef-pins: {len(before)} pins in {args.before}, {len(after)} in {args.after}")
    if not before:
        print("lef-pins: FAIL, no pin read")
        return 1

    faults = []
    for name in sorted(set(before) | set(after)):
        if name not in after:
            faults.append(f"{name} is gone")
        elif name not in before:
            faults.append(f"{name} is new")
        elif before[name] != after[name]:
            faults.append(f"{name} has other shapes or direction")
    for fault in faults:
        print(f"lef-pins: {fault}")
    if faults:
        print(f"lef-pins: FAIL, {len(faults)} pins differ")
        return 1
    print("lef-pins: PASS, every pin keeps its direction, layers and shapes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
