#!/usr/bin/env python3
"""Pins of a layout against the committed pin table."""

import argparse
import sys

from pin_table import format_row, read_pins


def main():
    parser = argparse.ArgumentParser(description="Fail unless every signal pin of a DEF is as the pin table gives it.")
    parser.add_argument("--table", required=True)
    parser.add_argument("--moved", action="append", default=[], help="pin that the table leaves out on purpose")
    parser.add_argument("def_file")
    args = parser.parse_args()

    expected = {}
    for line in open(args.table):
        if line.strip() and not line.startswith("#"):
            expected[line.split()[0]] = line.strip()
    rows, _ = read_pins(args.def_file)
    found = {row[0]: format_row(row) for row in rows}

    # Compare pin by pin
    problems = []
    for name, line in expected.items():
        if name not in found:
            problems.append(f"{name} is missing")
        elif found[name] != line:
            problems.append(f"{name} is at '{found[name]}', the table gives '{line}'")
    for name in found:
        if name not in expected and name not in args.moved:
            problems.append(f"{name} is not in the table")
    for name in args.moved:
        if name not in found:
            problems.append(f"{name} is missing")
        else:
            print(f"pins: {found[name]} (not in the table)")

    for problem in problems[:10]:
        print(f"pins: FAIL {problem}")
    verdict = "FAIL" if problems else "PASS"
    print(f"pins: {verdict}, {len(found)} signal pins in {args.def_file}, {len(expected)} in the table, {len(problems)} differ")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
