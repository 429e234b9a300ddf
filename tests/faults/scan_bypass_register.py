#!/usr/bin/env python3
"""Scan chain fault: one register bypassed in a netlist copy."""

import argparse
import re
import sys


def chain_members(path, index):
    members = []
    current = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            current = int(words[1])
        elif words[0] == "end":
            current = None
        elif current == index:
            members.append(words[0].replace("\\", ""))
    return members


def instance_block(text, name):
    """Span of one instance in a netlist that write_verilog wrote (escaped names)."""
    pattern = re.compile(r"^\s*\w+\s+\\" + re.escape(name) + r"\s+\((.*?)\);", re.M | re.S)
    match = pattern.search(text)
    if not match:
        pattern = re.compile(r"^\s*\w+\s+" + re.escape(name) + r"\s+\((.*?)\);", re.M | re.S)
        match = pattern.search(text)
    if not match:
        sys.exit(f"instance {name} not found")
    return match


def main():
    parser = argparse.ArgumentParser(description="Bypass one scan register: its successor takes its scan input.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, default=1)
    parser.add_argument("--position", type=int, default=500)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    members = chain_members(args.chains, args.chain)
    victim, successor = members[args.position], members[args.position + 1]
    text = open(args.netlist).read()

    # Scan input of the bypassed register
    victim_pins = instance_block(text, victim).group(1)
    scan_input = re.search(r"\.SCD\(([^()]*)\)", victim_pins).group(1)

    # Hand it to the next register of the chain
    block = instance_block(text, successor)
    pins = block.group(1)
    damaged = re.sub(r"\.SCD\([^()]*\)", lambda match: f".SCD({scan_input})", pins, count=1)
    text = text[:block.start(1)] + damaged + text[block.end(1):]
    open(args.out, "w").write(text)
    print(f"bypassed {victim} (chain {args.chain}, position {args.position}): {successor} now takes SCD from {scan_input.strip()}")


if __name__ == "__main__":
    main()
