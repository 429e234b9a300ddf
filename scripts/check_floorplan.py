#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""

import argparse
import fnmatch
import glob
import os
import re
import sys
import tomllib

SIDES = {"N": "north", "S": "south", "E": "east", "W": "west"}
LEVEL_LABELS = {"fpv_chain": "Partition", "fpv_top": "Top"}
SPARE_SECTION = "Spare set"


def tcl_settings(path):
    """Read the plain `set name value` lines of a settings file."""
    settings = {}
    text = open(path).read()
    position = 0
    pattern = re.compile(r"^set\s+(\w+)\s+", re.M)
    while True:
        match = pattern.search(text, position)
        if not match:
            break
        start = match.end()
        if text[start] == "{":
            depth = 0
            end = start
            while True:
                if text[end] == "{":
                    depth += 1
                elif text[end] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            value = text[start + 1:end]
            position = end + 1
        else:
            end = text.index("\n", start)
            value = text[start:end].strip()
            position = end
        settings[match.group(1)] = value
    return settings


def tcl_list(value):
    """Split a Tcl list of words and braced sublists."""
    items = []
    word = ""
    depth = 0
    for char in value:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                items.append(word)
                word = ""
        elif char.isspace() and depth == 0:
            if word:
                items.append(word)
                word = ""
        else:
            word += char
    if word:
        items.append(word)
    return items


def lef_sizes(paths):
    """Width and height of every LEF macro."""
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def lef_pin_x(path, macro, pin):
    """Centre in x of a macro pin's first shape, from its LEF."""
    text = open(path).read()
    body = re.search(r"^MACRO\s+" + re.escape(macro) + r"\b(.*?)^END\s+" + re.escape(macro), text, re.M | re.S)
    if not body:
        return None
    shapes = re.search(r"^\s*PIN\s+" + re.escape(pin) + r"\b(.*?)^\s*END\s+" + re.escape(pin), body.group(1), re.M | re.S)
    if not shapes:
        return None
    rect = re.search(r"RECT\s+([-\d.]+)\s+[-\d.]+\s+([-\d.]+)", shapes.group(1))
    if not rect:
        return None
    return (float(rect.group(1)) + float(rect.group(2))) / 2.0


def lef_pins(paths, direction):
    """Signal pins of one direction of every LEF macro."""
    pins = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                pins[macro] = set()
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION" and words[1] == direction:
                pins[macro].add(pin)
            elif macro and pin and len(words) >= 2 and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                pins[macro].discard(pin)
            elif words[:2] == ["END", pin]:
                pin = None
    return pins


def spec_spares(path, level):
    """Spare set of one level from the specification's table: {cell: (count, reach in um or None)}."""
    lines = open(path).read().splitlines()
    start = next((i for i in range(len(lines) - 1) if lines[i].strip() == SPARE_SECTION
                  and set(lines[i + 1].strip()) <= set("=-~^") and lines[i + 1].strip()), None)
    if start is None:
        raise ValueError(f"no section '{SPARE_SECTION}'")
    borders = [i for i in range(start + 2, len(lines)) if re.fullmatch(r"=+( +=+)+", lines[i].strip() or "x")]
    if len(borders) < 3:
        raise ValueError(f"no table in section '{SPARE_SECTION}'")
    border = lines[borders[0]]
    columns = [(m.start(), m.end()) for m in re.finditer(r"=+", border)]

    def cells(line):
        return [line[a:b if k + 1 < len(columns) else None].strip() for k, (a, b) in enumerate(columns)]

    header = cells(lines[borders[0] + 1])
    label = LEVEL_LABELS[level]
    try:
        count_column = header.index(f"{label} count")
        reach_column = header.index(f"{label} reach (um)")
        cell_column = header.index("Cell")
    except ValueError as error:
        raise ValueError(f"table header {header}: {error}")
    spares = {}
    for line in lines[borders[1] + 1:borders[2]]:
        if not line.strip():
            continue
        row = cells(line)
        cell = row[cell_column].strip("`")
        count = int(row[count_column].replace(",", ""))
        reach = None if row[reach_column] in ("", "-", "none") else float(row[reach_column].replace(",", ""))
        if count:
            spares[cell] = (count, reach)
    if not spares:
        raise ValueError(f"the table in section '{SPARE_SECTION}' lists no spare of {level}")
    return spares


def placement_blockages(path):
    """Hard placement blockages of a DEF file as x0, y0, x1, y1 in um."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    block = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    boxes = []
    if not block:
        return boxes
    for entry in block.group(1).split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-" or words[1] != "PLACEMENT" or "PARTIAL" in words or "SOFT" in words:
            continue
        rect = re.search(r"RECT\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", entry)
        if rect:
            boxes.append(tuple(float(v) / units for v in rect.groups()))
    return boxes


def cell_segments(rows, sizes, blockages):
    """Stretches of the cell rows outside hard placement blockages: x0, x1 and the row's centre y."""
    segments = []
    for site, x, y, count_x, count_y, step_x in rows:
        height = sizes.get(site, (step_x, 3.78))[1]
        for index in range(count_y):
            y0 = y + index * height
            pieces = [(x, x + count_x * step_x)]
            for bx0, by0, bx1, by1 in blockages:
                if by0 >= y0 + height - 1e-6 or by1 <= y0 + 1e-6:
                    continue
                cut = []
                for a, b in pieces:
                    if bx1 <= a or bx0 >= b:
                        cut.append((a, b))
                        continue
                    if bx0 > a:
                        cut.append((a, bx0))
                    if bx1 < b:
                        cut.append((bx1, b))
                pieces = cut
            segments += [(a, b, y0 + height / 2.0) for a, b in pieces if b - a > 1e-6]
    return segments


def farthest_point(segments, points, step=1.0):
    """Largest Manhattan distance from a point of the segments to the nearest of the points, and where.
    Each segment is sampled every step um, and two passes along it carry the distance at a slope of one,
    which is exact at the samples."""
    worst, where = 0.0, None
    for x0, x1, y in segments:
        count = int((x1 - x0) / step) + 1
        xs = [min(x0 + i * step, x1) for i in range(count)]
        if xs[-1] < x1:
            xs.append(x1)
            count += 1
        distance = [float("inf")] * count
        for px, py in points:
            rise = abs(y - py)
            index = min(max(int((px - x0) / step), 0), count - 1)
            for i in (index, min(index + 1, count - 1)):
                distance[i] = min(distance[i], abs(xs[i] - px) + rise)
        for i in range(1, count):
            distance[i] = min(distance[i], distance[i - 1] + xs[i] - xs[i - 1])
        for i in range(count - 2, -1, -1):
            distance[i] = min(distance[i], distance[i + 1] + xs[i + 1] - xs[i])
        for i in range(count):
            if distance[i] > worst:
                worst, where = distance[i], (xs[i], y)
    return worst, where


def def_sections(path):
    """Die, rows, components, pins and blockages of a DEF file."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\S+)\s+(\S+)", text, re.M):
        site, x, y, _, count_x, count_y, step_x, step_y = match.groups()
        rows.append((site, float(x) / units, float(y) / units, int(count_x), int(count_y), float(step_x) / units))

    components = []
    block = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in block.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        component = {"name": words[1], "master": words[2], "status": None, "halo": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                component["status"] = word
                component["x"] = float(words[index + 2]) / units
                component["y"] = float(words[index + 3]) / units
                component["orient"] = words[index + 5]
            elif word == "HALO":
                halo_words = words[index + 1:index + 5]
                if halo_words and halo_words[0] == "SOFT":
                    halo_words = words[index + 2:index + 6]
                component["halo"] = [float(v) / units for v in halo_words]
        components.append(component)

    pins = []
    block = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if block:
        for entry in block.group(1).split(";\n"):
            words = entry.split()
            if len(words) < 2 or words[0] != "-":
                continue
            pin = {"name": words[1].replace("\\", ""), "layers": [], "use": "SIGNAL", "x": None}
            for index, word in enumerate(words):
                if word == "LAYER":
                    pin["layers"].append(words[index + 1])
                elif word == "USE":
                    pin["use"] = words[index + 1]
                elif word in ("PLACED", "FIXED") and words[index + 1] == "(":
                    pin["x"] = float(words[index + 2]) / units
                    pin["y"] = float(words[index + 3]) / units
            pins.append(pin)

    nets_text = ""
    block = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if block:
        nets_text = block.group(1)
    return die, rows, components, pins, nets_text


def top_metal2_lines(path):
    """Rectangles of the TopMetal2 supply wires: x0, y0, x1, y1 and width in um."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    block = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    lines = []
    if not block:
        return lines
    wire = re.compile(r"(?:ROUTED|NEW)\s+TopMetal2\s+(\d+)\s+\+\s+SHAPE\s+\w+\s+"
                      r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")
    for match in wire.finditer(block.group(1)):
        width = float(match.group(1)) / units
        x0, y0 = float(match.group(2)) / units, float(match.group(3)) / units
        x1 = x0 if match.group(4) == "*" else float(match.group(4)) / units
        y1 = y0 if match.group(5) == "*" else float(match.group(5)) / units
        half = width / 2.0
        if y0 == y1:
            lines.append((min(x0, x1), y0 - half, max(x0, x1), y0 + half, width))
        else:
            lines.append((x0 - half, min(y0, y1), x0 + half, max(y0, y1), width))
    return lines


def component_name(name):
    return name.replace("\\", "")


class Check:
    def __init__(self):
        self.failures = 0

    def item(self, passed, text):
        print(("PASS  " if passed else "FAIL  ") + text)
        if not passed:
            self.failures += 1


def pin_side(pin, die):
    x0, y0, x1, y1 = die
    tolerance = 1.0
    if abs(pin["y"] - y1) < tolerance:
        return "north"
    if abs(pin["y"] - y0) < tolerance:
        return "south"
    if abs(pin["x"] - x0) < tolerance:
        return "west"
    if abs(pin["x"] - x1) < tolerance:
        return "east"
    return "inside"


def main():
    parser = argparse.ArgumentParser(description="Check the placed floorplan and scan chains of one level.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--build", default="build")
    parser.add_argument("--def", dest="def_file", help="placed DEF (default BUILD/LEVEL/place.def)")
    parser.add_argument("--settings", help="flow settings (default flow/LEVEL/settings.tcl)")
    parser.add_argument("--chains", help="scan chain list (default BUILD/LEVEL/scan_chains.txt)")
    parser.add_argument("--limits", help="locked limits (default signoff/LEVEL.limits.toml)")
    parser.add_argument("--lef", action="append", default=[], help="further LEF files for cell sizes")
    parser.add_argument("--specification", help="specification with the spare set (default doc/specification.rst)")
    args = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    def_file = args.def_file or os.path.join(args.build, args.level, "place.def")
    settings_file = args.settings or os.path.join(root, "flow", args.level, "settings.tcl")
    chains_file = args.chains or os.path.join(args.build, args.level, "scan_chains.txt")
    limits_file = args.limits or os.path.join(root, "signoff", args.level + ".limits.toml")
    specification_file = args.specification or os.path.join(root, "doc", "specification.rst")
    # Cell sizes from the platform's LEF, which the flow reads, and the kit's memories it lacks
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    pdk = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(platform, "sg13g2_stdcell.lef")]
    lefs += sorted(glob.glob(os.path.join(pdk, "sg13g2_sram", "lef", "RM_IHPSG13_1P_*.lef")))
    lefs += args.lef

    for path in [def_file, settings_file, chains_file, limits_file, specification_file] + lefs:
        if not os.path.isfile(path):
            print(f"FAIL  cannot read {path}")
            return 1
    print(f"reading {def_file}")
    print(f"reading {settings_file}")
    print(f"reading {chains_file}")
    print(f"reading {limits_file}")
    print(f"reading {specification_file}")
    print(f"reading {len(lefs)} LEF files for cell sizes")

    settings = tcl_settings(settings_file)
    if "partition_master" in settings and not args.lef:
        lefs.append(os.path.join(args.build, "fpv_chain", "views", settings["partition_master"] + ".lef"))
        if not os.path.isfile(lefs[-1]):
            print(f"FAIL  cannot read {lefs[-1]}")
            return 1
    limits = tomllib.load(open(limits_file, "rb"))
    sizes = lef_sizes(lefs)
    die, rows, components, pins, nets_text = def_sections(def_file)
    check = Check()

    # Outline
    width = die[2] - die[0]
    height = die[3] - die[1]
    print(f"die {width:.2f} x {height:.2f} um, {len(components)} components, {len(pins)} pins, {len(rows)} rows")
    check.item(abs(width - float(settings["die_width"])) < 0.01 and abs(height - float(settings["die_height"])) < 0.01,
               f"die matches the settings' {settings['die_width']} x {settings['die_height']} um")

    # Core from the rows
    core = [min(r[1] for r in rows), min(r[2] for r in rows), 0.0, 0.0]
    for site, x, y, count_x, count_y, step_x in rows:
        site_width, site_height = sizes.get(site, (step_x, 3.78))
        core[2] = max(core[2], x + count_x * step_x)
        core[3] = max(core[3], y + count_y * site_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Cell and macro areas
    missing = sorted({c["master"] for c in components if c["master"] not in sizes})
    check.item(not missing, "every master has a size in the LEF files" + (f" (missing: {' '.join(missing[:5])})" if missing else ""))
    macros = [c for c in components if c["master"] in sizes and sizes[c["master"]][1] > 20.0]
    cells = [c for c in components if c["master"] in sizes and c not in macros
             and not re.search(r"_(fill|decap)_", c["master"])]
    unplaced = [c["name"] for c in components if c["status"] is None]
    check.item(not unplaced, f"every component is placed ({len(unplaced)} unplaced)")
    macro_area = 0.0
    for macro in macros:
        macro_width, macro_height = sizes[macro["master"]]
        macro_area += macro_width * macro_height
    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in cells)
    utilization = 100.0 * cell_area / (core_area - macro_area)
    print(f"core {core_area:.0f} um2, macros {len(macros)} of {macro_area:.0f} um2, "
          f"cells {len(cells)} of {cell_area:.0f} um2, utilization {utilization:.2f}%")
    # The target holds after the clock tree and repair; a placed DEF is held to the placed share
    key = "target_utilization"
    if os.path.basename(def_file).startswith("place") and "placed_utilization" in settings:
        key = "placed_utilization"
    if key in settings:
        target = float(settings[key])
        check.item(abs(utilization - target) <= 2.0,
                   f"utilization {utilization:.2f}% within 2 points of {target:.1f}% ({key})")

    # Macro orientation, halos and keep-outs
    for macro in macros:
        name = component_name(macro["name"])
        halo = float(settings["macro_halo"])
        if macro["master"] == settings.get("partition_master"):
            halo = float(settings["partition_halo"])
        macro_width, macro_height = sizes[macro["master"]]
        if macro["orient"] in ("E", "W", "FE", "FW"):
            macro_width, macro_height = macro_height, macro_width
        box = (macro["x"], macro["y"], macro["x"] + macro_width, macro["y"] + macro_height)
        if macro["master"].startswith("RM_IHPSG13"):
            # Pins lie on the master's south edge, so they face the nearer die edge's inside
            nearest = "north" if die[3] - box[3] < box[1] - die[1] else "south"
            expected = "N" if nearest == "north" else "FS"
            check.item(macro["orient"] == expected,
                       f"{name} along the {nearest} edge is {macro['orient']}, pins facing the logic needs {expected}")
        else:
            check.item(macro["orient"] == "N", f"{name} ({macro['master']}) is {macro['orient']}, expected N (R0)")
        check.item(macro["status"] in ("FIXED", "FIRM"), f"{name} is fixed ({macro['status']})")
        check.item(macro["halo"] is not None and min(macro["halo"]) >= halo - 1e-6,
                   f"{name} has a halo of at least {halo} um ({macro['halo']})")
        keep_out = (box[0] - halo + 1e-3, box[1] - halo + 1e-3, box[2] + halo - 1e-3, box[3] + halo - 1e-3)
        intruders = []
        for cell in cells:
            if cell["status"] is None:
                continue
            cell_width, cell_height = sizes[cell["master"]]
            if (cell["x"] < keep_out[2] and cell["x"] + cell_width > keep_out[0]
                    and cell["y"] < keep_out[3] and cell["y"] + cell_height > keep_out[1]):
                intruders.append(component_name(cell["name"]))
        check.item(not intruders, f"no cell inside the keep-out of {name} ({len(intruders)} found"
                   + (f", such as {intruders[0]})" if intruders else ")"))
    if "bank_master" in settings:
        banks = [m for m in macros if m["master"] == settings["bank_master"]]
        check.item(len(banks) == 2, f"two CIR banks of {settings['bank_master']} ({len(banks)} found)")

    # Pin sides, with each chain's sample pins under its own partition
    partition_spans = []
    clock_midway = None
    if "partition_master" in settings:
        partitions = sorted((m for m in macros if m["master"] == settings["partition_master"]),
                            key=lambda m: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", m["name"])])
        for partition in partitions:
            partition_spans.append((partition["x"], partition["x"] + sizes[partition["master"]][0]))
        partition_lef = lefs[-1] if not args.lef else next((l for l in lefs if os.path.basename(l) == settings["partition_master"] + ".lef"), lefs[-1])
        clock_offset = lef_pin_x(partition_lef, settings["partition_master"], "clk_rx")
        if clock_offset is not None:
            clock_midway = sum(p["x"] + clock_offset for p in partitions) / len(partitions)
            print(f"partition clk_rx pins midway at x {clock_midway:.1f}")
        print("partitions " + ", ".join(f"{component_name(p['name'])} at {p['x']:.1f} {p['y']:.1f}" for p in partitions))
    south_patterns = tcl_list(settings.get("south_pins", ""))
    region = []
    if "bank_master" in settings:
        # The chain's pins lie east of its banks, on both edges
        bank_east = max((m["x"] + sizes[m["master"]][0] for m in macros if m["master"] == settings["bank_master"]), default=die[0])
        region = [bank_east + float(settings["pin_margin"]), die[2] - float(settings["pin_margin"])]
    wrong = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            wrong.append(pin["name"] + " (unplaced)")
            continue
        side = pin_side(pin, die)
        if any(fnmatch.fnmatchcase(pin["name"], pattern) for pattern in south_patterns):
            expected = "south"
            inside_region = not region or region[0] - 1e-3 <= pin["x"] <= region[1] + 1e-3
            chain = re.match(r"rx(\d)_", pin["name"])
            if chain and partition_spans:
                span = partition_spans[int(chain.group(1))]
                inside_region = span[0] <= pin["x"] <= span[1]
            elif pin["name"] == "clk_rx" and partition_spans:
                # The port sits midway between the partitions' clk_rx pins, where the margin tree balances them
                inside_region = clock_midway is not None and abs(pin["x"] - clock_midway) <= 10.0
        else:
            expected = "north"
            inside_region = not region or region[0] - 1e-3 <= pin["x"] <= region[1] + 1e-3
        if side != expected or not inside_region:
            wrong.append(f"{pin['name']} on {side} at {pin['x']:.2f}")
    signal_pins = [p for p in pins if p["use"] not in ("POWER", "GROUND")]
    check.item(not wrong, f"{len(signal_pins)} signal pins on their edges ({len(wrong)} wrong"
               + (f", such as {wrong[0]})" if wrong else ")"))

    # Routing layers
    layer_order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    top_layer = limits["routing"]["top_layer"]
    flow_top = settings["top_signal_layer"]
    check.item(layer_order.index(flow_top) <= layer_order.index(top_layer),
               f"flow's top signal layer {flow_top} within the limit {top_layer}")
    low, high = settings["signal_layers"].split("-")
    check.item(high == flow_top and layer_order.index(low) <= layer_order.index(high),
               f"signal layers {settings['signal_layers']} end at {flow_top}")
    above = [p["name"] for p in signal_pins
             if any(layer_order.index(layer) > layer_order.index(flow_top) for layer in p["layers"] if layer in layer_order)]
    check.item(not above, f"no signal pin above {flow_top} ({len(above)} found)")
    used = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", nets_text))
    beyond = sorted(layer for layer in used if layer in layer_order and layer_order.index(layer) > layer_order.index(flow_top))
    check.item(not beyond, f"no signal wiring above {flow_top}" + (f" (found on {' '.join(beyond)})" if beyond else ""))

    # TopMetal2 spacing of the supply straps (TM2.bR)
    lines = top_metal2_lines(def_file)
    close = []
    for first in range(len(lines)):
        for second in range(first + 1, len(lines)):
            a, b = lines[first], lines[second]
            if a[4] <= 5.0 and b[4] <= 5.0:
                continue
            run_x = min(a[2], b[2]) - max(a[0], b[0])
            run_y = min(a[3], b[3]) - max(a[1], b[1])
            gap_y = max(a[1], b[1]) - min(a[3], b[3])
            gap_x = max(a[0], b[0]) - min(a[2], b[2])
            if (run_x > 50.0 and 0.0 < gap_y < 5.0) or (run_y > 50.0 and 0.0 < gap_x < 5.0):
                close.append((a, b))
    widest = max((line[4] for line in lines), default=0.0)
    check.item(not close, f"{len(lines)} TopMetal2 supply lines up to {widest:.2f} um wide, "
               f"none wider than 5 um within 5 um of another over 50 um ({len(close)} pairs found)")

    # Scan chains
    limit = int(settings["scan_chain_limit"])
    specs = [tcl_list(spec) for spec in tcl_list(settings["scan_chains"])]
    expected_chains = sum(int(spec[2]) for spec in specs)
    chains = []
    current = None
    for line in open(chains_file):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            current = {"index": int(words[1]), "clock": words[3], "edge": words[5], "members": []}
            chains.append(current)
        elif words[0] == "end":
            current = None
        elif current is not None:
            current["members"].append(component_name(words[0]))
    masters = {component_name(c["name"]): c["master"] for c in components}
    check.item(len(chains) == expected_chains, f"{len(chains)} scan chains, the settings ask for {expected_chains}")
    listed = set()
    for chain in chains:
        members = chain["members"]
        listed.update(members)
        check.item(0 < len(members) <= limit,
                   f"chain {chain['index']} on {chain['clock']} {chain['edge']}: {len(members)} registers, limit {limit}")
        strangers = [m for m in members if not masters.get(m, "").startswith("sg13g2_sdf")]
        check.item(not strangers, f"chain {chain['index']} holds only placed scan registers"
                   + (f" ({strangers[0]} is not)" if strangers else ""))
        if members:
            check.item(not re.search(r"stage1[^.]*$", members[-1]),
                       f"chain {chain['index']} does not end on a synchronizer's first stage ({members[-1]})")
    for spec in specs:
        clock, edge, count, first = spec[0], spec[1], int(spec[2]), int(spec[3])
        indices = sorted(c["index"] for c in chains if c["clock"] == clock and c["edge"] == edge)
        check.item(indices == list(range(first, first + count)),
                   f"chains {indices} on {clock} {edge}, expected {first} to {first + count - 1}")
    scan_registers = {component_name(c["name"]) for c in components if c["master"].startswith("sg13g2_sdf")}
    plain_registers = [component_name(c["name"]) for c in components if re.match(r"sg13g2_dfrbp", c["master"])]
    check.item(not plain_registers, f"no register left without scan ({len(plain_registers)} found)")
    check.item(scan_registers == listed, f"{len(scan_registers)} scan registers, {len(listed)} on chains")

    # Spare cells against the specification's set
    try:
        wanted = spec_spares(specification_file, args.level)
    except ValueError as error:
        check.item(False, f"spare set of {args.level} in {specification_file}: {error}")
        wanted = {}
    spares = [c for c in components if component_name(c["name"]).startswith("spare_")]
    found = {}
    for spare in spares:
        found.setdefault(spare["master"], []).append(spare)
    for cell in sorted(set(wanted) | set(found)):
        count = len(found.get(cell, []))
        expected = wanted.get(cell, (0, None))[0]
        check.item(count == expected, f"{cell}: {count} spare cells, the specification gives {expected}")
    segments = cell_segments(rows, sizes, placement_blockages(def_file))
    print(f"cell rows: {len(segments)} stretches of {sum(b - a for a, b, _ in segments):.0f} um outside hard blockages")
    for cell, (count, limit) in sorted(wanted.items()):
        if limit is None:
            continue
        centres = [(s["x"] + sizes[cell][0] / 2.0, s["y"] + sizes[cell][1] / 2.0)
                   for s in found.get(cell, []) if s["status"] is not None and cell in sizes]
        if not centres or not segments:
            check.item(False, f"{cell}: no placed spare or no cell row to measure its reach")
            continue
        reach, where = farthest_point(segments, centres)
        check.item(reach <= limit, f"{cell}: every point of the cell rows within {reach:.1f} um of a spare "
                   f"(Manhattan), the specification gives {limit:.0f} um; farthest at {where[0]:.1f} {where[1]:.2f}")

    # Spare inputs tied or wired
    nets = []
    for entry in nets_text.split(";"):
        members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        nets.append([(component_name(instance), pin) for instance, pin in members])
    net_of = {member: index for index, net in enumerate(nets) for member in net}
    inputs = lef_pins(lefs, "INPUT")
    outputs = lef_pins(lefs, "OUTPUT")
    open_inputs = [f"{component_name(s['name'])}/{pin}" for s in spares
                   for pin in sorted(inputs.get(s["master"], ())) if (component_name(s["name"]), pin) not in net_of]
    check.item(not open_inputs, f"{len(spares)} spare cells with every input connected ({len(open_inputs)} open"
               + (f", such as {open_inputs[0]})" if open_inputs else ")"))

    # Count the spares still unused. A gate is unused while no output has a load. A register always
    # drives its chain, so it is unused while its D is on a tie net.
    def loads(member):
        return len(nets[net_of[member]]) - 1 if member in net_of else 0

    tie_cells = {"sg13g2_tiehi", "sg13g2_tielo"}

    def on_tie_net(member):
        return member in net_of and any(masters.get(instance) in tie_cells and pin in outputs[masters[instance]]
                                        for instance, pin in nets[net_of[member]])

    unused = {}
    for spare in spares:
        name, master = component_name(spare["name"]), spare["master"]
        if master in tie_cells:
            continue
        if "D" in inputs.get(master, ()) and "CLK" in inputs.get(master, ()):
            free = on_tie_net((name, "D"))
        else:
            free = not any(loads((name, pin)) for pin in outputs.get(master, ()))
        unused.setdefault(master, []).append(free)
    order = [cell for cell in wanted if cell in unused] + sorted(set(unused) - set(wanted))
    for cell in order:
        print(f"{cell}: {sum(unused[cell])} of {len(unused[cell])} spares still unused")
    print(f"{sum(sum(flags) for flags in unused.values())} of {sum(len(flags) for flags in unused.values())} "
          f"spare gates and registers still unused, tie cells not counted")

    print(f"{check.failures} failures")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
