#!/usr/bin/env python3
"""Metal density of a routed level over its whole outline, from its GDS"""
import argparse
import sys

import klayout.db as db

LAYERS = {
    "Metal1": (8, 0),
    "Metal2": (10, 0),
    "Metal3": (30, 0),
    "Metal4": (50, 0),
    "Metal5": (67, 0),
    "TopMetal1": (126, 0),
    "TopMetal2": (134, 0),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    if top is None:
        sys.exit(f"layer density: {args.gds} has no top cell")
    outline = top.bbox().to_dtype(layout.dbu)
    outline_area = outline.width() * outline.height()
    print(f"layer density: {top.name}, outline {outline.width():.1f} x {outline.height():.1f} um")

    # Merge each layer's shapes over the hierarchy before taking its area
    for name, (layer, datatype) in LAYERS.items():
        index = layout.find_layer(layer, datatype)
        if index is None:
            sys.exit(f"layer density: {args.gds} has no {name} ({layer}/{datatype})")
        region = db.Region(top.begin_shapes_rec(index))
        region.merge()
        share = 100.0 * region.area() * layout.dbu * layout.dbu / outline_area
        print(f"layer density: {name} {share:.1f}%")


if __name__ == "__main__":
    main()
