"""Stream a routed DEF to GDS and merge the layouts of its cells."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Merge a routed DEF with the GDS of its cells.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--map", required=True, help="layer map of the LEF and DEF layers")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, by absolute path")
    parser.add_argument("--gds", action="append", default=[], help="GDS of cells and blocks")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Name every LEF by its full path: the technology file's own list counts from the DEF's
    # folder, and a via that is not found is dropped with a warning only
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.map_file = args.map
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    print(f"reading {args.def_file} with {len(args.lef)} LEF files")
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        print(f"error: no cell {args.top} in {args.def_file}")
        return 1

    # Empty the cells that the LEF views made, keeping the vias, and read their real layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        print(f"reading {path}")
        layout.read(path)

    # Copy the design's tree alone into the output, so that unused library cells stay out
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    # Every cell that the DEF places must have a layout; cells deeper in a memory may be empty
    errors = 0
    for index in merged_top.each_child_cell():
        cell = merged.cell(index)
        if cell.is_empty():
            print(f"error: cell {cell.name} has no layout")
            errors += 1
    for cell in merged.each_cell():
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"error: cell {cell.name} is not placed in {args.top}")
            errors += 1
    vias = sum(1 for cell in merged.each_cell() if cell.name.startswith("VIA_"))
    print(f"{sum(1 for _ in merged.each_cell())} cells, {vias} via cells")
    if vias == 0:
        print("error: the layout has no via cells, so the DEF's vias were lost")
        errors += 1
    if errors:
        return 1

    merged.write(args.out)
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
