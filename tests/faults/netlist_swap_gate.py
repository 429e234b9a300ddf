#!/usr/bin/env python3
"""Netlist fault: one NAND gate turned into a NOR gate."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Swap the master of one two-input NAND gate for a NOR gate.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--under", default="u_first_path", help="instance name prefix of the gate to change")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    pattern = re.compile(r"^(\s*)sg13g2_nand2_1(\s+\\?" + re.escape(args.under) + r"\S*)", re.M)
    match = pattern.search(text)
    if not match:
        sys.exit(f"no sg13g2_nand2_1 under {args.under} in {args.netlist}")
    text = text[:match.start()] + match.group(1) + "sg13g2_nor2_1" + match.group(2) + text[match.end():]
    open(args.out, "w").write(text)
    print(f"{match.group(2).strip()} is now sg13g2_nor2_1 in {args.out}")


if __name__ == "__main__":
    main()
