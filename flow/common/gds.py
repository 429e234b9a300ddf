"""Stream a routed DEF to GDS and merge the layouts of its cells."""

import argparse
import hashlib
import re
import sys

import klayout.db as db

MACRO = re.compile(r"^\s*MACRO\s+(\S+)", re.MULTILINE)


class Clash(Exception):
    pass


def shape_key(shape):
    """Geometry of one shape, the same for a box and a rectangular polygon."""
    if shape.is_box():
        text = str(shape.box)
    elif shape.is_polygon() or shape.is_simple_polygon():
        polygon = shape.polygon
        text = str(polygon.bbox()) if polygon.is_box() else str(polygon)
    elif shape.is_text():
        # Leave out the text's alignment, which the kit's SRAM files set differently on one label
        label = shape.text
        text = f"text {label.string!r} {label.trans} {label.size}"
    else:
        text = str(shape)
    if shape.prop_id:
        text += repr(sorted(shape.properties().items()))
    return text


class Digests:
    """Content digest of each cell, with its child cells taken by their digests and not their names."""

    def __init__(self, layout):
        self.layout = layout
        self.known = {}

    def __call__(self, index):
        if index not in self.known:
            cell = self.layout.cell(index)
            shapes = {}
            for layer in self.layout.layer_indexes():
                keys = [shape_key(shape) for shape in cell.shapes(layer).each()]
                if keys:
                    info = self.layout.get_info(layer)
                    shapes.setdefault((info.layer, info.datatype), []).extend(keys)
            instances = []
            for instance in cell.each_inst():
                array = instance.cell_inst
                instances.append(f"{self(instance.cell_index)} {array.cplx_trans} {array.a} {array.b} "
                                 f"{array.na} {array.nb} {sorted(instance.properties().items())}")
            text = repr((sorted((pair, sorted(keys)) for pair, keys in shapes.items()), sorted(instances)))
            self.known[index] = hashlib.sha256(text.encode()).hexdigest()
        return self.known[index]


def merge(layout, path, defined, macros, digests):
    """Add the cells of one GDS file that the layout does not hold yet.

    A cell whose name is taken by another cell of different content keeps its own content under
    a new name, NAME_TOP, where TOP is the file's top cell. A macro of the LEF views must never
    differ, since the DEF places it by name."""
    source = db.Layout()
    source.read(path)
    source_digests = Digests(source)
    tops = source.top_cells()

    # Map the file's layers onto the layout's, by layer and datatype
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers.setdefault((info.layer, info.datatype), index)
    layer_mapping = db.LayerMapping()
    for index in source.layer_indexes():
        info = source.get_info(index)
        pair = (info.layer, info.datatype)
        if pair not in layers:
            layers[pair] = layout.insert_layer(db.LayerInfo(*pair))
        layer_mapping.map(index, layers[pair])

    # Decide each cell: new, filling an empty LEF view, the same as a cell already there, or renamed
    mapping = {}
    copies = []
    reused = 0
    for cell in source.each_cell():
        name = cell.name
        target = layout.cell(name)
        if target is not None and name in defined:
            if source_digests(cell.cell_index()) == digests(target.cell_index()):
                mapping[cell.cell_index()] = target.cell_index()
                reused += 1
                continue
            if name in macros:
                raise Clash(f"cell {name} in {path} differs from the one read from {defined[name]}")
            if len(tops) != 1:
                raise Clash(f"cell {name} in {path} differs from the one read from {defined[name]}, "
                            f"and the file has no single top cell to rename it by")
            name = f"{name}_{tops[0].name}"
            if layout.has_cell(name):
                if source_digests(cell.cell_index()) == digests(layout.cell(name).cell_index()):
                    mapping[cell.cell_index()] = layout.cell(name).cell_index()
                    reused += 1
                    continue
                raise Clash(f"cell {cell.name} in {path} differs from the one read from "
                            f"{defined[cell.name]}, and the name {name} is taken")
            print(f"renamed {cell.name} of {path} to {name}, since {defined[cell.name]} "
                  f"holds a different cell of that name")
            target = None
        if target is None:
            target = layout.create_cell(name)
        mapping[cell.cell_index()] = target.cell_index()
        defined[name] = path
        copies.append((cell, target))

    # Copy shapes and instances of the new cells, pointing instances at the mapped cells
    for cell, target in copies:
        target.copy_shapes(cell, layer_mapping)
        for instance in cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = mapping[instance.cell_index]
            placed = target.insert(array)
            for key, value in instance.properties().items():
                placed.set_property(key, value)
    print(f"{path}: {len(copies)} cells added, {reused} cells already defined and referenced")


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

    # Empty the cells that the LEF views made. The DEF's own cells (the top and its vias) keep
    # their layout, and each GDS cell of the same name must match them.
    macros = set()
    for path in args.lef:
        with open(path, errors="replace") as lef:
            macros.update(MACRO.findall(lef.read()))
    defined = {}
    for cell in layout.each_cell():
        if cell.name in macros and cell.cell_index() != top.cell_index():
            cell.clear()
        else:
            defined[cell.name] = args.def_file
    def_cells = set(defined) - {args.top}

    # Read the cell layouts, each cell once
    digests = Digests(layout)
    for path in args.gds:
        print(f"reading {path}")
        try:
            merge(layout, path, defined, macros, digests)
        except Clash as error:
            print(f"error: {error}")
            return 1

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
    vias = sum(1 for cell in merged.each_cell() if cell.name in def_cells)
    print(f"{merged.cells()} cells, {vias} via cells of the DEF")
    if vias == 0:
        print("error: the layout has no via cells, so the DEF's vias were lost")
        errors += 1
    if errors:
        return 1

    # Write no time stamps, so that the same layout streams to the same bytes
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    merged.write(args.out, options)
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
