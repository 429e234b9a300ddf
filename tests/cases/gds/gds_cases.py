#!/usr/bin/env python3
"""Merged GDS cases."""

import argparse
import os

import klayout.db as db

KIT_CELLS = ["sg13g2_inv_1", "sg13g2_nand2_1"]
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
METAL3 = (30, 0)


def copy_cell(layout, source, name, new_name=None):
    cell = layout.create_cell(new_name or name)
    mapping = db.LayerMapping()
    mapping.create_full(layout, source)
    cell.copy_shapes(source.cell(name), mapping)
    return cell


def box(layout, cell, layer, left, bottom, right, top):
    cell.shapes(layout.layer(*layer)).insert(db.Box(left, bottom, right, top))


def via(layout, name, metal2_half):
    cell = layout.create_cell(name)
    box(layout, cell, METAL1, -145, -105, 145, 105)
    box(layout, cell, VIA1, -95, -95, 95, 95)
    box(layout, cell, METAL2, -100, -metal2_half, 100, metal2_half)
    return cell


def place(cell, child, x, y):
    cell.insert(db.CellInstArray(child.cell_index(), db.Trans(x, y)))


def block(kit, metal2_half=145, stale=False):
    """A block as its own GDS holds it: copies of kit cells, its own via and its top cell."""
    layout = db.Layout()
    layout.dbu = kit.dbu
    cells = {name: copy_cell(layout, kit, name) for name in KIT_CELLS}
    if stale:
        shape = next(iter(cells["sg13g2_inv_1"].shapes(layout.layer(*METAL1)).each()))
        shape.transform(db.Trans(0, 20))
    top = layout.create_cell("case_block")
    place(top, cells["sg13g2_inv_1"], 0, 0)
    place(top, cells["sg13g2_nand2_1"], 2000, 0)
    place(top, via(layout, "VIA_case", metal2_half), 500, 1000)
    box(layout, top, METAL2, 0, 3000, 4000, 3200)
    return layout


def merged(kit, block_layout, renamed=False):
    """The level's merged layout: kit cells once, the block's own cells, the top's via and top cell."""
    layout = db.Layout()
    layout.dbu = kit.dbu
    cells = {name: copy_cell(layout, kit, name) for name in KIT_CELLS}
    top_via = via(layout, "VIA_case", 145)
    block_via = copy_cell(layout, block_layout, "VIA_case", "VIA_case_case_block") if renamed else top_via
    block_top = layout.create_cell("case_block")
    mapping = db.LayerMapping()
    mapping.create_full(layout, block_layout)
    block_top.copy_shapes(block_layout.cell("case_block"), mapping)
    place(block_top, cells["sg13g2_inv_1"], 0, 0)
    place(block_top, cells["sg13g2_nand2_1"], 2000, 0)
    place(block_top, block_via, 500, 1000)
    top = layout.create_cell("case_top")
    place(top, block_top, 0, 0)
    place(top, block_top, 10000, 0)
    place(top, cells["sg13g2_inv_1"], 0, 6000)
    place(top, top_via, 3000, 6500)
    box(layout, top, METAL3, 0, 7000, 14000, 7200)
    return layout


def first_shape(layout, name, layer):
    return next(iter(layout.cell(name).shapes(layout.layer(*layer)).each()))


def main():
    parser = argparse.ArgumentParser(description="Write merged GDS cases beside a block and the kit.")
    parser.add_argument("--kit", required=True, help="standard cell GDS of the kit")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    kit = db.Layout()
    kit.read(args.kit)

    def write(layout, name):
        path = os.path.join(args.out, name)
        layout.write(path)
        print(f"gds cases: wrote {path}")

    # Blocks: as merged, with a via that differs from the top's, with a moved kit shape
    clean_block = block(kit)
    write(clean_block, "block.gds")
    wide_block = block(kit, metal2_half=300)
    write(wide_block, "block_wide_via.gds")
    write(block(kit, stale=True), "block_stale.gds")

    # Clean merges
    write(merged(kit, clean_block), "clean.gds")
    write(merged(kit, wide_block, renamed=True), "renamed.gds")

    # One shape of a kit cell doubled
    layout = merged(kit, clean_block)
    shape = first_shape(layout, "sg13g2_inv_1", METAL1)
    layout.cell("sg13g2_inv_1").shapes(layout.layer(*METAL1)).insert(shape)
    write(layout, "doubled_shape.gds")

    # One shape of a kit cell moved by 10 nm
    layout = merged(kit, clean_block)
    first_shape(layout, "sg13g2_inv_1", METAL1).transform(db.Trans(10, 0))
    write(layout, "moved_shape.gds")

    # Every Metal1 shape of a kit cell lost
    layout = merged(kit, clean_block)
    layout.cell("sg13g2_nand2_1").shapes(layout.layer(*METAL1)).clear()
    write(layout, "lost_layer.gds")

    # The block's inverter placed twice at one spot
    layout = merged(kit, clean_block)
    place(layout.cell("case_block"), layout.cell("sg13g2_inv_1"), 0, 0)
    write(layout, "doubled_instance.gds")

    # The top's own via, which no GDS holds, with its cut doubled
    layout = merged(kit, clean_block)
    shape = first_shape(layout, "VIA_case", VIA1)
    layout.cell("VIA_case").shapes(layout.layer(*VIA1)).insert(shape)
    write(layout, "doubled_via.gds")

    # The block's renamed via with the top's content instead of its own
    layout = merged(kit, wide_block, renamed=True)
    renamed = layout.cell("VIA_case_case_block")
    renamed.clear()
    box(layout, renamed, METAL1, -145, -105, 145, 105)
    box(layout, renamed, VIA1, -95, -95, 95, 95)
    box(layout, renamed, METAL2, -100, -145, 100, 145)
    write(layout, "wrong_rename.gds")

    # A kit cell left unplaced beside the top
    layout = merged(kit, clean_block)
    copy_cell(layout, kit, "sg13g2_buf_1")
    write(layout, "stray_cell.gds")

    # A file that is not GDS
    path = os.path.join(args.out, "garbled.gds")
    with open(path, "w") as garbled:
        garbled.write("not a layout\n")
    print(f"gds cases: wrote {path}")


if __name__ == "__main__":
    main()
