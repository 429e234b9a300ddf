#!/usr/bin/env python3
"""Cell check of a merged GDS."""

import argparse
import collections
import hashlib
import os
import sys

import klayout.db as db


class Unreadable(Exception):
    pass


def read_layout(path):
    if not os.path.isfile(path):
        raise Unreadable(f"cannot read {path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"cannot read {path}: {str(error).splitlines()[0]}")
    if layout.cells() == 0:
        raise Unreadable(f"cannot read {path}: no cells")
    return layout


def read_def(path, tech_file, map_file, lefs):
    for needed in [path, tech_file, map_file] + lefs:
        if not os.path.isfile(needed):
            raise Unreadable(f"cannot read {needed}: no such file")
    tech = db.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options
    options.lefdef_config.map_file = map_file
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    try:
        layout.read(path, options)
    except RuntimeError as error:
        raise Unreadable(f"cannot read {path}: {str(error).splitlines()[0]}")
    return layout


def shape_key(shape):
    if shape.is_box():
        text = str(shape.box)
    elif shape.is_polygon() or shape.is_simple_polygon():
        polygon = shape.polygon
        text = str(polygon.bbox()) if polygon.is_box() else str(polygon)
    elif shape.is_path():
        text = str(shape.path)
    elif shape.is_text():
        # Compare labels without their alignment, which the kit's SRAM files set differently
        label = shape.text
        text = f"text {label.string!r} {label.trans} {label.size}"
    else:
        text = str(shape)
    if shape.prop_id:
        text += repr(sorted(shape.properties().items()))
    return text


class Cells:
    """Contents of the cells of one layout. An instance names its child cell by the child's own
    content digest, so that a cell matches its source whatever its children are called."""

    def __init__(self, layout, by_name=False):
        self.layout = layout
        self.by_name = by_name
        self.contents = {}
        self.digests = {}
        self.names = {}

    def content(self, index):
        if index not in self.contents:
            cell = self.layout.cell(index)
            shapes = {}
            for layer in self.layout.layer_indexes():
                counts = collections.Counter(shape_key(shape) for shape in cell.shapes(layer).each())
                if counts:
                    info = self.layout.get_info(layer)
                    shapes.setdefault(f"{info.layer}/{info.datatype}", collections.Counter()).update(counts)
            instances = collections.Counter()
            for instance in cell.each_inst():
                array = instance.cell_inst
                placement = f"{array.cplx_trans}"
                if array.is_regular_array():
                    placement += f" array {array.a} {array.b} {array.na}x{array.nb}"
                if instance.prop_id:
                    placement += repr(sorted(instance.properties().items()))
                child = self.layout.cell(instance.cell_index).name if self.by_name else \
                    self.digest(instance.cell_index)
                instances[(child, placement)] += 1
            self.contents[index] = (shapes, instances)
        return self.contents[index]

    def digest(self, index):
        if index not in self.digests:
            shapes, instances = self.content(index)
            text = repr((sorted((layer, sorted(counts.items())) for layer, counts in shapes.items()),
                         sorted(instances.items())))
            self.digests[index] = hashlib.sha256(text.encode()).hexdigest()
            self.names[self.digests[index]] = self.layout.cell(index).name
        return self.digests[index]

    def describe(self, instance):
        child = instance[0] if self.by_name else self.names.get(instance[0], "a cell")
        return f"{child} {instance[1]}"


def repeats(name, cells, index, shape_limits, instance_limits):
    """Shapes and instances that the cell holds more often than any of its sources."""
    shapes, instances = cells.content(index)
    layers = {}
    for layer, counts in sorted(shapes.items()):
        keys = [key for key, count in counts.items() if count > shape_limits.get(layer, {}).get(key, 1)]
        if keys:
            layers[layer] = keys
    problems = []
    if layers:
        first = next(iter(layers))
        problems.append(f"{name}: {sum(len(keys) for keys in layers.values())} shapes appear twice or more "
                        f"on {' '.join(layers)}, for example {first} {layers[first][0]}")
    placed = [key for key, count in instances.items() if count > instance_limits.get(key, 1)]
    if placed:
        problems.append(f"{name}: {len(placed)} instances appear twice or more, "
                        f"for example {cells.describe(placed[0])}")
    return problems


def differences(name, path, cells, index, source_cells, source_index):
    merged_shapes, merged_instances = cells.content(index)
    source_shapes, source_instances = source_cells.content(source_index)
    extra = 0
    missing = 0
    layers = []
    example = None
    for layer in sorted(set(merged_shapes) | set(source_shapes)):
        more = merged_shapes.get(layer, collections.Counter()) - source_shapes.get(layer, collections.Counter())
        less = source_shapes.get(layer, collections.Counter()) - merged_shapes.get(layer, collections.Counter())
        if more or less:
            extra += sum(more.values())
            missing += sum(less.values())
            layers.append(layer)
            example = example or f"{layer} {next(iter(more or less))}"
    more = merged_instances - source_instances
    less = source_instances - merged_instances
    if not (layers or more or less):
        return []
    if example is None:
        example = f"instance of {cells.describe(next(iter(more)))}" if more else \
            f"instance of {source_cells.describe(next(iter(less)))}"
    return [f"{name} differs from its source in {path}: {extra} extra and {missing} missing shapes "
            f"on {' '.join(layers) or 'no layer'}, {sum(more.values())} extra and {sum(less.values())} "
            f"missing instances, for example {example}"]


def main():
    parser = argparse.ArgumentParser(description="Compare each cell of a merged GDS with its source cell.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", help="routed DEF, the source of the top cell and its vias")
    parser.add_argument("--tech", help="KLayout technology file, to read the DEF")
    parser.add_argument("--map", help="layer map of the LEF and DEF layers")
    parser.add_argument("--lef", action="append", default=[], help="LEF file that the DEF needs")
    parser.add_argument("merged", help="merged GDS of the level")
    parser.add_argument("sources", nargs="+", help="GDS files that the merge read, in its order")
    args = parser.parse_args()
    if args.def_file and not (args.tech and args.map and args.lef):
        parser.error("--def needs --tech, --map and the LEF files")
    tag = f"gds-check: {args.level}"

    # Read every file first, so that a missing one fails before any cell is compared
    failures = []
    layouts = {}
    for path in [args.merged] + args.sources:
        print(f"{tag}: reading {path}", flush=True)
        try:
            layouts[path] = read_layout(path)
        except Unreadable as error:
            failures.append(str(error))
    def_layout = None
    if args.def_file:
        print(f"{tag}: reading {args.def_file} with {len(args.lef)} LEF files", flush=True)
        try:
            def_layout = read_def(args.def_file, args.tech, args.map, args.lef)
        except Unreadable as error:
            failures.append(str(error))
    if failures:
        for line in failures:
            print(f"{tag}: FAIL {line}")
        print(f"{tag}: FAIL, {len(failures)} files could not be read")
        return 1
    merged = layouts[args.merged]
    tops = [cell.name for cell in merged.top_cells()]
    if len(tops) != 1:
        failures.append(f"{args.merged} has {len(tops)} top cells, not one: {' '.join(tops[:8])}")
    elif def_layout and not def_layout.has_cell(tops[0]):
        failures.append(f"top cell {tops[0]} of {args.merged} is not in {args.def_file}")
    for line in failures:
        print(f"{tag}: FAIL {line}", flush=True)
    merged_cells = Cells(merged)
    source_cells = {path: Cells(layouts[path]) for path in args.sources}
    merged_names = {cell.name for cell in merged.each_cell()}

    # Find the renamed copies. The merge names a source cell NAME_TOP when the layout already holds
    # another cell called NAME, where TOP is the single top cell of the source cell's file.
    renamed = {}
    for path in args.sources:
        tops = layouts[path].top_cells()
        if len(tops) != 1:
            continue
        for cell in layouts[path].each_cell():
            copy = f"{cell.name}_{tops[0].name}"
            if copy in merged_names:
                renamed[copy] = (path, cell.name)
    hidden = set(renamed.values())

    # The top cell and the vias come from the DEF, whose instances name LEF views of the cells
    def_cells = Cells(def_layout, by_name=True) if def_layout else None
    merged_by_name = Cells(merged, by_name=True)

    # Compare each merged cell with the cell of that name in every source
    compared = 0
    alone = []
    repeated = 0
    differing = 0
    for cell in sorted(merged.each_cell(), key=lambda item: item.name):
        name = cell.name
        index = cell.cell_index()
        if name in renamed:
            sources = [renamed[name]]
        else:
            sources = [(path, name) for path in args.sources
                       if layouts[path].has_cell(name) and (path, name) not in hidden]

        # Repeats that a source holds itself are the kit's own and allowed
        shape_limits = {}
        instance_limits = collections.Counter()
        mismatches = []
        for path, original in sources:
            source_index = layouts[path].cell(original).cell_index()
            shapes, instances = source_cells[path].content(source_index)
            for layer, counts in shapes.items():
                shape_limits[layer] = shape_limits.get(layer, collections.Counter()) | counts
            instance_limits |= instances
            mismatches += differences(name, path, merged_cells, index, source_cells[path], source_index)
        if not sources and def_layout and def_layout.has_cell(name):
            def_index = def_layout.cell(name).cell_index()
            shape_limits, instance_limits = def_cells.content(def_index)
            mismatches += differences(name, args.def_file, merged_by_name, index, def_cells, def_index)
            sources = [(args.def_file, name)]
            found = repeats(name, merged_by_name, index, shape_limits, instance_limits)
        else:
            found = repeats(name, merged_cells, index, shape_limits, instance_limits)

        if sources:
            compared += 1
        else:
            alone.append(name)
        repeated += bool(found)
        differing += bool(mismatches)
        for line in found + mismatches:
            print(f"{tag}: FAIL {line}", flush=True)
        failures += found + mismatches

    # Summary
    print(f"{tag}: {len(alone)} cells without a source cell, checked for repeated shapes alone: "
          f"{' '.join(alone[:8]) or '-'}{' ...' if len(alone) > 8 else ''}")
    print(f"{tag}: {len(renamed)} source cells kept under a new name: "
          f"{' '.join(f'{original} as {copy}' for copy, (_, original) in sorted(renamed.items())) or '-'}")
    verdict = "FAIL" if failures else "PASS"
    def_text = " and the DEF" if def_layout else ""
    print(f"{tag}: {verdict}, {merged.cells()} cells, {compared} compared with {len(args.sources)} GDS files"
          f"{def_text}, {differing} differ from a source, {repeated} hold repeated shapes or instances")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
