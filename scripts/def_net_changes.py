#!/usr/bin/env python3
"""Nets whose connections or wiring differ between two DEF files"""

import argparse
import sys


def read_nets(path):
    nets = {}
    with open(path) as handle:
        inside = False
        name = None
        text = []
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                text = [stripped]
            else:
                text.append(stripped)
            if stripped.endswith(";") and name is not None:
                nets[name] = " ".join(text)
                name = None
    return nets


def split_net(text):
    """Connections and wiring of one net's DEF text"""
    head, _, wiring = text.partition("+ ROUTED")
    return head.split("+ USE")[0], wiring


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--touched", default="", help="file with the nets that the change touched, one a line")
    args = parser.parse_args()

    before = read_nets(args.before)
    after = read_nets(args.after)
    if not before or not after:
        print("def-nets: FAIL, no NETS section read")
        return 1
    touched = set()
    if args.touched:
        with open(args.touched) as handle:
            touched = {line.strip() for line in handle if line.strip()}

    changed = []
    for name in sorted(set(before) | set(after)):
        if name not in before:
            changed.append((name, "new"))
        elif name not in after:
            changed.append((name, "removed"))
        else:
            old_pins, old_wires = split_net(before[name])
            new_pins, new_wires = split_net(after[name])
            if old_pins != new_pins:
                changed.append((name, "connections and wiring" if old_wires != new_wires else "connections"))
            elif old_wires != new_wires:
                changed.append((name, "wiring"))

    print(f"def-nets: {len(before)} nets before, {len(after)} after, {len(changed)} differ")
    beyond = 0
    for name, kind in changed:
        mark = "touched" if name in touched else "beyond"
        if args.touched and name not in touched:
            beyond += 1
        print(f"def-nets: {name:40s} {kind:24s} {mark if args.touched else ''}")
    if args.touched:
        print(f"def-nets: {beyond} nets changed beyond the {len(touched)} touched")
    return 0


if __name__ == "__main__":
    sys.exit(main())
