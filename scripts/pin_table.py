#!/usr/bin/env python3
"""Signal pin table of a routed DEF."""

import argparse
import hashlib
import re
import sys


def read_pins(def_file, skip=()):
    """Signal pins of a DEF as (name, layer, centre x, centre y, width, depth) in um, and the file's bytes."""
    data = open(def_file, "rb").read()
    text = data.decode()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    start = text.index("\nPINS ")
    section = text[start:text.index("\nEND PINS", start)]

    # Read one port of each signal pin
    rows = []
    for entry in section.split("\n    - ")[1:]:
        name = entry.split()[0]
        if "+ USE POWER" in entry or "+ USE GROUND" in entry or name in skip:
            continue
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        placed = re.findall(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if len(layers) != 1 or len(placed) != 1:
            sys.exit(f"pins: {name} has {len(layers)} shapes and {len(placed)} places, not one of each")
        layer, x0, y0, x1, y1 = layers[0]
        x, y, orientation = placed[0]
        if orientation != "N":
            sys.exit(f"pins: {name} is placed {orientation}, and only N is read")
        x0, y0, x1, y1, x, y = (int(value) for value in (x0, y0, x1, y1, x, y))
        rows.append((name, layer, (x + (x0 + x1) / 2) / units, (y + (y0 + y1) / 2) / units,
                     (x1 - x0) / units, (y1 - y0) / units))
    return rows, data


def format_row(row):
    name, layer, centre_x, centre_y, width, depth = row
    return f"{name} {layer} {centre_x:.3f} {centre_y:.3f} {width:.3f} {depth:.3f}"


def main():
    parser = argparse.ArgumentParser(description="Write the signal pins of a DEF as a table that the floorplan stage reads.")
    parser.add_argument("def_file")
    parser.add_argument("--release", required=True, help="release that the DEF belongs to, for the table's header")
    parser.add_argument("--skip", action="append", default=[], help="pin left out of the table")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    rows, data = read_pins(args.def_file, args.skip)
    with open(args.out, "w") as out:
        out.write(f"# Signal pins of {args.release}, written by scripts/pin_table.py from its final DEF\n")
        out.write(f"# (sha256 {hashlib.sha256(data).hexdigest()}): name, layer, centre x and y, width and depth in um\n")
        for row in rows:
            out.write(format_row(row) + "\n")
    print(f"pin_table: {len(rows)} signal pins in {args.out}")


if __name__ == "__main__":
    main()
