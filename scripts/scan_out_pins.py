#!/usr/bin/env python3
"""Place the top's partition scan_out ports on the north edge over their partitions' pins."""

import argparse
import re
import sys


def read_table(path):
    header, rows = [], []
    for line in open(path):
        if line.startswith("#"):
            header.append(line.rstrip("\n"))
        elif line.strip():
            name, layer, x, y, width, depth = line.split()
            rows.append([name, layer, float(x), float(y), float(width), float(depth)])
    return header, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's pin table, rewritten in place")
    parser.add_argument("--partition", required=True, help="the partition's pin table")
    parser.add_argument("--origin", type=float, nargs=2, required=True, help="first partition's origin in um")
    parser.add_argument("--pitch", type=float, required=True, help="distance between partition origins in um")
    parser.add_argument("--chains", type=int, default=4)
    parser.add_argument("--bits", type=int, default=6, help="scan_out bits of each partition")
    parser.add_argument("--slot", type=float, default=0.96, help="pin pitch on one layer")
    parser.add_argument("--slot-offset", type=float, default=0.48)
    parser.add_argument("--keep-within", type=float, default=2.0, help="leave a port that is this near its pin")
    parser.add_argument("--window", type=float, nargs=3, action="append", default=[], metavar=("CHAIN", "X0", "X1"),
                        help="place a partition's ports between these x in um, clear of a crowded pin group")
    args = parser.parse_args()

    header, rows = read_table(args.top)
    _, partition_rows = read_table(args.partition)
    partition_pins = {row[0]: row for row in partition_rows}
    ports = {f"scan_out[{args.bits * chain + bit}]" for chain in range(args.chains) for bit in range(args.bits)}
    missing = sorted(port for port in ports if port not in {row[0] for row in rows})
    if missing:
        sys.exit(f"scan_out_pins: the top's table has no {', '.join(missing)}")

    # Slots taken by every other pin of the north edge, by layer
    north_y = max(row[3] for row in rows)
    taken = {(row[1], round(row[2], 3)) for row in rows if row[3] == north_y and row[0] not in ports}

    # Put each port on the free slot of its partition pin's layer nearest that pin, unless it is
    # over that pin already
    current = {row[0]: row for row in rows}
    placed = {}
    for chain in range(args.chains):
        for bit in range(args.bits):
            pin = partition_pins.get(f"scan_out[{bit}]")
            if pin is None:
                sys.exit(f"scan_out_pins: the partition's table has no scan_out[{bit}]")
            target = args.origin[0] + chain * args.pitch + pin[2]
            port = f"scan_out[{args.bits * chain + bit}]"
            row = current[port]
            if row[3] == north_y and abs(row[2] - target) <= args.keep_within:
                taken.add((row[1], round(row[2], 3)))
                print(f"scan_out_pins: {port} stays on {row[1]} at x = {row[2]:.3f} um, {row[2] - target:+.3f} um from partition {chain}'s pin")
                continue
            index = round((target - args.slot_offset) / args.slot)
            windows = [(x0, x1) for number, x0, x1 in args.window if int(number) == chain]
            candidates = sorted((index + step for step in range(-40, 41)), key=lambda k: abs(args.slot_offset + k * args.slot - target))
            for k in candidates:
                x = round(args.slot_offset + k * args.slot, 3)
                if windows and not any(x0 <= x <= x1 for x0, x1 in windows):
                    continue
                if (pin[1], x) not in taken:
                    break
            else:
                sys.exit(f"scan_out_pins: no free slot near {target:.3f} um on {pin[1]}")
            taken.add((pin[1], x))
            placed[port] = (pin[1], x)
            print(f"scan_out_pins: {port} on {pin[1]} at x = {x:.3f} um, {x - target:+.3f} um from partition {chain}'s pin")

    # Rewrite the table with a note of this step
    with open(args.top, "w") as out:
        note = "# scan_out rows of the partitions' chains placed over the partitions' pins by scripts/scan_out_pins.py"
        for line in header:
            if line != note:
                out.write(line + "\n")
        out.write(note + "\n")
        for row in rows:
            if row[0] in placed:
                row[1], row[2] = placed[row[0]]
                row[3] = north_y
            out.write(f"{row[0]} {row[1]} {row[2]:.3f} {row[3]:.3f} {row[4]:.3f} {row[5]:.3f}\n")


if __name__ == "__main__":
    main()
