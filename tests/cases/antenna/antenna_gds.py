#!/usr/bin/env python3
"""Antenna case layout."""

import argparse

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
GATE_WIDTH = 0.13
GATE_LENGTH = 1.0


def box(cell, layout, layer, left, bottom, right, top):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(left, bottom, right, top))


def add_gate(cell, layout, x, y, ratio):
    # Draw one transistor gate on its own Metal1 plate of the given ratio to the gate area
    box(cell, layout, ACTIV, x, y, x + 1.0, y + GATE_LENGTH)
    box(cell, layout, GATPOLY, x + 0.435, y - 0.3, x + 0.435 + GATE_WIDTH, y + GATE_LENGTH + 0.3)
    box(cell, layout, GATPOLY, x + 0.32, y + GATE_LENGTH + 0.3, x + 0.68, y + GATE_LENGTH + 0.66)
    box(cell, layout, CONT, x + 0.42, y + GATE_LENGTH + 0.4, x + 0.58, y + GATE_LENGTH + 0.56)
    plate = ratio * GATE_WIDTH * GATE_LENGTH
    box(cell, layout, METAL1, x + 0.3, y + GATE_LENGTH + 0.3, x + 0.3 + plate / 0.5, y + GATE_LENGTH + 0.8)


def main():
    parser = argparse.ArgumentParser(description="Write a layout whose gates carry Metal1 at given antenna ratios.")
    parser.add_argument("--top", default="antenna_case")
    parser.add_argument("--ratio", type=float, action="append", required=True, help="one gate for each ratio")
    parser.add_argument("--parent", help="draw the gates in a cell that this top places at each --at")
    parser.add_argument("--at", type=float, action="append", default=[], help="x of a placement, in um")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(options.top)
    for index, ratio in enumerate(options.ratio):
        add_gate(cell, layout, 0.0, index * 10.0, ratio)

    # Place the gate cell in a parent, where the deck keeps its items in the cell's coordinates
    if options.parent:
        parent = layout.create_cell(options.parent)
        for x in options.at:
            parent.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(x, 0.0)))
    layout.write(options.out)
    print(f"antenna case: {options.out}, gates at ratios {', '.join(str(ratio) for ratio in options.ratio)}")


if __name__ == "__main__":
    main()
