#!/usr/bin/env python3
"""Copy a design file with one clock's period and target set to another value."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design")
    parser.add_argument("--clock", required=True)
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    design = json.load(open(args.design))
    clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
    if len(clocks) != 1:
        sys.exit(f"design_period: {args.design} has {len(clocks)} clocks on port {args.clock}")
    clocks[0]["period_ns"] = args.period
    clocks[0]["target_ns"] = args.period
    with open(args.out, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")
    print(f"design_period: {args.out} has {args.clock} at {args.period} ns")


if __name__ == "__main__":
    main()
