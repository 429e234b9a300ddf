#!/usr/bin/env python3
"""Targets of the specification that sign-off does not measure."""

import argparse
import glob
import hashlib
import json
import os
import re
import subprocess
import sys

import check_floorplan

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

HOLD_SHARE_PCT = 2.0
HOLD_DELAY_CELL = "sg13g2_dlygate4sd2_1"
CHANNEL_UM = 25.0
STRIP_UM2 = 7.0e6
DIE_AREA_GOAL_UM2 = 6.35e6
DIE_ASPECT_RATIO = 4.5
DIE_ASPECT_TOLERANCE_PCT = 1.0
IR_DROP_LEVEL_PCT = 1.5
IR_DROP_RAIL_PCT = 3.0
CORE_SKEW_NS = 0.8
CHAIN_LENGTH = 1500
TOP_METAL2_WIDE_UM = 5.0
TOP_METAL2_SPACE_UM = 5.0
TOP_METAL2_RUN_UM = 50.0
LEVELS = ("fpv_chain", "fpv_top")


class Check:
    def __init__(self, name):
        self.name = name
        self.failures = 0

    def item(self, passed, text):
        print(("PASS  " if passed else "FAIL  ") + text)
        if not passed:
            self.failures += 1

    def readable(self, path, quiet=False):
        if path and os.path.isfile(path) and os.access(path, os.R_OK):
            if not quiet:
                print(f"reading {path}")
            return True
        self.item(False, f"cannot read {path}")
        return False

    def verdict(self):
        print(f"{self.name}: {self.failures} failures")
        return 1 if self.failures else 0


def build_dir(args):
    return args.build or os.path.join(ROOT, "build")


def platform_lef(name):
    return os.path.join(os.environ.get("FLOW_HOME", "FLOW_HOME is not set"), "platforms", "ihp-sg13g2", "lef", name)


def cell_lefs(extra):
    """The platform's cell LEF and the kit's SRAM views, as the flow reads them."""
    lefs = [platform_lef("sg13g2_stdcell.lef")]
    sram = os.path.join(os.environ.get("PDK_ROOT", "PDK_ROOT is not set"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    lefs += sorted(glob.glob(os.path.join(sram, "RM_IHPSG13_1P_*.lef"))) or [os.path.join(sram, "RM_IHPSG13_1P_*.lef")]
    return lefs + extra


def level_def(args, level):
    return args.def_file or os.path.join(build_dir(args), level, "final.def")


def partition_lef(args):
    return args.partition_lef or os.path.join(build_dir(args), "fpv_chain", "views", "fpv_chain.lef")


# Hold cells against the level's standard-cell area
def check_hold(args):
    check = Check("hold")
    def_file = level_def(args, args.level)
    lefs = cell_lefs(args.lef)
    if args.level == "fpv_top":
        lefs.append(partition_lef(args))
    if not check.readable(def_file) or not all(check.readable(path, quiet=True) for path in lefs):
        return check.verdict()
    print(f"reading {len(lefs)} LEF files for cell sizes")
    sizes = check_floorplan.lef_sizes(lefs)
    _, _, components, _, _ = check_floorplan.def_sections(def_file)

    # Standard cells are one row high; fill and decap carry no logic
    missing = sorted({c["master"] for c in components if c["master"] not in sizes})
    check.item(not missing, "every master has a size" + (f" (missing: {' '.join(missing[:5])})" if missing else ""))
    cells = [c for c in components if c["master"] in sizes and c["master"].startswith("sg13g2_")
             and not re.search(r"_(fill|decap)", c["master"])]
    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in cells)
    delay_cells = [c for c in cells if re.match(r"sg13g2_dly", c["master"])]
    hold_buffers = [c for c in cells if re.match(r"hold\d+$", check_floorplan.component_name(c["name"]))
                    and c not in delay_cells]
    hold_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in delay_cells + hold_buffers)
    share = 100.0 * hold_area / cell_area if cell_area else 100.0
    print(f"{len(cells)} standard cells of {cell_area:.0f} um2, {len(delay_cells)} delay cells and "
          f"{len(hold_buffers)} hold buffers of {hold_area:.1f} um2")
    masters = {}
    for cell in delay_cells + hold_buffers:
        masters[cell["master"]] = masters.get(cell["master"], 0) + 1
    print("hold cells by master: " + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())))
    check.item(cell_area > 0 and share < HOLD_SHARE_PCT,
               f"hold cells take {share:.3f}% of the cell area, limit {HOLD_SHARE_PCT}%")
    others = sorted({c["master"] for c in delay_cells if c["master"] != HOLD_DELAY_CELL})
    check.item(not others, f"{HOLD_DELAY_CELL} is the only delay cell" + (f" (found {' '.join(others)})" if others else ""))
    return check.verdict()


# Channels beside the partitions, the die's area and its aspect ratio
def check_channels(args):
    check = Check("channels")
    def_file = level_def(args, "fpv_top")
    lef = partition_lef(args)
    if not (check.readable(def_file) and check.readable(lef)):
        return check.verdict()
    sizes = check_floorplan.lef_sizes([lef])
    die, _, components, _, _ = check_floorplan.def_sections(def_file)
    width, height = sizes["fpv_chain"]
    partitions = sorted((c for c in components if c["master"] == "fpv_chain"), key=lambda c: c["x"])
    check.item(len(partitions) == 4, f"{len(partitions)} partitions of {width:.1f} x {height:.1f} um")
    if not partitions:
        return check.verdict()
    for partition in partitions:
        if partition["orient"] in ("E", "W", "FE", "FW"):
            check.item(False, f"{partition['name']} is turned ({partition['orient']}), channels not measured")
            return check.verdict()

    # Gaps to the west, east and south edges and between neighbours; the top's band lies north
    boxes = [(p["x"], p["y"], p["x"] + width, p["y"] + height, check_floorplan.component_name(p["name"])) for p in partitions]
    channels = [("west edge", boxes[0][0] - die[0], boxes[0][4])]
    for left, right in zip(boxes, boxes[1:]):
        channels.append((f"{left[4]} to {right[4]}", right[0] - left[2], right[4]))
    channels.append(("east edge", die[2] - boxes[-1][2], boxes[-1][4]))
    for box in boxes:
        channels.append((f"south edge under {box[4]}", box[1] - die[1], box[4]))
    for name, gap, _ in channels:
        check.item(0.0 <= gap <= CHANNEL_UM, f"channel {name}: {gap:.2f} um, limit {CHANNEL_UM:.0f} um")

    # Hold the die to the specification's area and to the outline's own goals
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    area = die_width * die_height
    ratio = die_width / die_height if die_height > 0 else 0.0
    print(f"die {die_width:.2f} x {die_height:.2f} um, {area:.0f} um2, aspect ratio {ratio:.4f}:1")
    check.item(area <= STRIP_UM2, f"strip area {area / 1e6:.3f} mm2, limit {STRIP_UM2 / 1e6:.0f} mm2")
    check.item(area <= DIE_AREA_GOAL_UM2, f"die area {area / 1e6:.3f} mm2, goal {DIE_AREA_GOAL_UM2 / 1e6:.2f} mm2")
    lowest = DIE_ASPECT_RATIO * (1.0 - DIE_ASPECT_TOLERANCE_PCT / 100.0)
    highest = DIE_ASPECT_RATIO * (1.0 + DIE_ASPECT_TOLERANCE_PCT / 100.0)
    check.item(lowest <= ratio <= highest,
               f"die aspect ratio {ratio:.4f}:1, goal {DIE_ASPECT_RATIO}:1 within {DIE_ASPECT_TOLERANCE_PCT:.0f}% "
               f"({lowest:.3f} to {highest:.3f})")
    return check.verdict()


# Split a DEF section into words, with parentheses as words of their own
def def_words(text, section):
    block = re.search(r"^" + section + r"\s+\d+\s*;(.*?)^END " + section, text, re.M | re.S)
    return re.findall(r"\(|\)|[^\s()]+", block.group(1)) if block else []


# Read the numbers of one parenthesized point, with * for the last value
def def_point(words, index, last):
    end = words.index(")", index)
    values = words[index + 1:end]
    point = [last[k] if k < len(last) and values[k] == "*" else float(values[k]) for k in range(min(2, len(values)))]
    return point, end + 1


def orient_offset(dx, dy, orient):
    return {"N": (dx, dy), "S": (-dx, -dy), "E": (dy, -dx), "W": (-dy, dx),
            "FN": (-dx, dy), "FS": (dx, -dy), "FE": (dy, dx), "FW": (-dy, -dx)}[orient]


def top_metal2_shapes(def_file, tech_lef):
    """Rectangles of every TopMetal2 wire, strap, ring and pin: x0, y0, x1, y1 in um, and a label."""
    text = open(def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    layer = re.search(r"^LAYER TopMetal2\b(.*?)^END TopMetal2", open(tech_lef).read(), re.M | re.S)
    default_width = float(re.search(r"^\s*WIDTH\s+([\d.]+)", layer.group(1), re.M).group(1)) * units
    rules = {}
    block = re.search(r"^NONDEFAULTRULES.*?^END NONDEFAULTRULES", text, re.M | re.S)
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", block.group(0) if block else "", re.M | re.S):
        width = re.search(r"LAYER TopMetal2 WIDTH (\d+)", match.group(2))
        if width:
            rules[match.group(1)] = float(width.group(1))
    shapes = []
    unresolved = 0

    def add(x0, y0, x1, y1, label):
        shapes.append((min(x0, x1) / units, min(y0, y1) / units, max(x0, x1) / units, max(y0, y1) / units, label))

    def add_path(points, width, extension, label):
        half = width / 2.0
        for (ax, ay), (bx, by) in zip(points, points[1:]):
            if ay == by:
                add(min(ax, bx) - extension, ay - half, max(ax, bx) + extension, ay + half, label)
            elif ax == bx:
                add(ax - half, min(ay, by) - extension, ax + half, max(ay, by) + extension, label)

    # Walk the wiring of signal and supply nets. A supply wire states its width, a signal wire
    # takes its rule's or the layer's and reaches half a width past its ends.
    for section, special in (("SPECIALNETS", True), ("NETS", False)):
        words = def_words(text, section)
        index = 0
        net = None
        rule = None
        while index < len(words):
            word = words[index]
            if word == "-" and (index == 0 or words[index - 1] == ";"):
                net = words[index + 1]
                rule = None
                index += 2
                continue
            if word == "NONDEFAULTRULE":
                rule = words[index + 1]
                index += 2
                continue
            if word == "RECT" and special and words[index - 1] == "+":
                name = words[index + 1]
                first, index = def_point(words, index + 2, [])
                second, index = def_point(words, index, first)
                if name == "TopMetal2":
                    add(first[0], first[1], second[0], second[1], f"{net} rectangle")
                continue
            if word not in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD"):
                index += 1
                continue

            # One wiring statement: layer, width of a supply wire, then points, vias and patches
            index += 2 if word == "SHIELD" else 1
            name = words[index]
            index += 1
            width = default_width
            if special:
                width = float(words[index])
                index += 1
            elif rule in rules:
                width = rules[rule]
            points = []
            after_via = False
            while index < len(words) and words[index] not in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD", ";"):
                current = words[index]
                if current == "+" and words[index + 1] not in ("SHAPE", "STYLE", "MASK"):
                    break
                if current == "(":
                    point, index = def_point(words, index, points[-1] if points else [])
                    if after_via:
                        unresolved += 1
                    points.append(point)
                elif current in ("RECT", "VIRTUAL"):
                    end = words.index(")", index)
                    values = [float(v) for v in words[index + 2:end]]
                    if current == "RECT" and name == "TopMetal2" and points and len(values) == 4:
                        x, y = points[-1]
                        add(x + values[0], y + values[1], x + values[2], y + values[3], f"{net} patch")
                    index = end + 1
                elif current in ("+", "SHAPE", "STYLE", "MASK", "TAPER", "TAPERRULE", "DO", "BY", "STEP") or \
                        re.match(r"-?[\d.]+$", current) or words[index - 1] in ("SHAPE", "STYLE", "MASK", "TAPERRULE"):
                    if current == "TAPER":
                        width = default_width
                    elif words[index - 1] == "TAPERRULE":
                        width = rules.get(current, default_width)
                    index += 1
                else:
                    after_via = not special
                    index += 1
            if name == "TopMetal2":
                add_path(points, width, 0.0 if special else width / 2.0, f"{net} wire")

    # Add the pin shapes on TopMetal2 at their ports' places
    words = def_words(text, "PINS")
    index = 0
    pin = None
    rectangles = []
    while index < len(words):
        word = words[index]
        if word == "-" and (index == 0 or words[index - 1] == ";"):
            pin = words[index + 1]
            rectangles = []
            index += 2
        elif word in ("PORT", ";"):
            rectangles = []
            index += 1
        elif word == "LAYER":
            name = words[index + 1]
            index += 2
            while words[index] != "(":
                index += 2
            first, index = def_point(words, index, [])
            second, index = def_point(words, index, first)
            if name == "TopMetal2":
                rectangles.append((first, second))
        elif word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
            place, index = def_point(words, index + 1, [])
            orient = words[index]
            for first, second in rectangles:
                ax, ay = orient_offset(first[0], first[1], orient)
                bx, by = orient_offset(second[0], second[1], orient)
                add(place[0] + ax, place[1] + ay, place[0] + bx, place[1] + by, f"pin {pin}")
            index += 1
        else:
            index += 1
    return shapes, unresolved


# TopMetal2 spacing of wide lines, in wires, straps, rings and pins alike (the kit's TM2.bR)
def check_top_metal2(args):
    check = Check("topmetal2")
    def_file = level_def(args, "fpv_top")
    tech_lef = args.tech_lef or platform_lef("sg13g2_tech.lef")
    if not (check.readable(def_file) and check.readable(tech_lef)):
        return check.verdict()
    shapes, unresolved = top_metal2_shapes(def_file, tech_lef)
    check.item(unresolved == 0, f"every wire segment has a known layer ({unresolved} after a via)")
    check.item(len(shapes) > 0, f"{len(shapes)} TopMetal2 shapes found")

    # Pair every line wider than the limit with every other line beside it
    def width(shape):
        return min(shape[2] - shape[0], shape[3] - shape[1])

    wide = [shape for shape in shapes if width(shape) > TOP_METAL2_WIDE_UM + 1e-6]
    close = []
    seen = set()
    for a in wide:
        for b in shapes:
            if b is a or (id(b), id(a)) in seen:
                continue
            seen.add((id(a), id(b)))
            run_x = min(a[2], b[2]) - max(a[0], b[0])
            run_y = min(a[3], b[3]) - max(a[1], b[1])
            gap_x = max(a[0], b[0]) - min(a[2], b[2])
            gap_y = max(a[1], b[1]) - min(a[3], b[3])
            if run_x > TOP_METAL2_RUN_UM and 0.0 < gap_y < TOP_METAL2_SPACE_UM:
                close.append((gap_y, a, b))
            elif run_y > TOP_METAL2_RUN_UM and 0.0 < gap_x < TOP_METAL2_SPACE_UM:
                close.append((gap_x, a, b))
    widest = max((width(shape) for shape in shapes), default=0.0)
    print(f"{len(wide)} of {len(shapes)} TopMetal2 shapes are wider than {TOP_METAL2_WIDE_UM:.0f} um, the widest {widest:.2f} um")
    for gap, a, b in sorted(close, key=lambda entry: entry[0])[:5]:
        print(f"  {gap:.2f} um between {a[4]} ({width(a):.2f} um wide at {a[0]:.2f}, {a[1]:.2f}) "
              f"and {b[4]} ({width(b):.2f} um at {b[0]:.2f}, {b[1]:.2f})")
    check.item(not close, f"no TopMetal2 line beside one wider than {TOP_METAL2_WIDE_UM:.0f} um within "
               f"{TOP_METAL2_SPACE_UM:.0f} um over {TOP_METAL2_RUN_UM:.0f} um ({len(close)} pairs found)")
    return check.verdict()


# Run the floorplan check and keep the lines of one kind
def floorplan_lines(check, args, level, pattern):
    command = [sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"), "--level", level, "--build", build_dir(args),
               "--def", level_def(args, level)]
    if args.chains:
        command += ["--chains", args.chains]
    print("running " + " ".join(command))
    result = subprocess.run(command, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    for line in lines:
        if line.startswith("reading ") or "cannot read" in line:
            print(line)
    found = [line for line in lines if re.search(pattern, line)]
    if not found:
        check.item(False, f"the floorplan check printed no line on {pattern} (exit {result.returncode})")
        for line in (result.stderr or "").splitlines()[-5:]:
            print("  " + line)
    return found


# Scan chain lengths, counted by the floorplan check and held to the specification's limit
def check_chains(args):
    check = Check("chains")
    lines = floorplan_lines(check, args, args.level, r"^(PASS|FAIL)  chain \d+ on \S+ \S+: \d+ registers")
    for line in lines:
        match = re.search(r"chain (\d+) on (\S+) (\S+): (\d+) registers", line)
        length = int(match.group(4))
        check.item(line.startswith("PASS") and 0 < length <= CHAIN_LENGTH,
                   f"chain {match.group(1)} on {match.group(2)} {match.group(3)}: {length} registers, limit {CHAIN_LENGTH}")
    return check.verdict()


# Static drop of each level's sign-off run. The levels' drops add up on each rail.
def check_ir(args):
    check = Check("ir")
    runs = args.runs or [os.path.join(build_dir(args), "signoff", level) for level in LEVELS]
    rails = {}
    levels = []
    for run in runs:
        report = os.path.join(run, "report.json")
        if not check.readable(report):
            continue
        try:
            with open(report) as handle:
                data = json.load(handle)
        except ValueError as error:
            check.item(False, f"{report} is not JSON ({error})")
            continue
        # A run names its configuration, and its top is the level (fpv_chain_eco1 signs off fpv_chain)
        name = data.get("name", run)
        levels.append(data.get("top", name))

        # Judge only a run of the layout that the build holds now
        for path, digest in (data.get("inputs") or {}).items():
            if path.endswith(".def"):
                current = os.path.join(args.project or ROOT, path)
                if not os.path.isfile(current):
                    check.item(False, f"{name}: the run read {path}, which is gone")
                else:
                    with open(current, "rb") as handle:
                        same = hashlib.sha256(handle.read()).hexdigest() == digest
                    check.item(same, f"{name}: the run read the present {path}" if same else
                               f"{name}: the run read an older {path}")

        # Take each supply net's drop from the run's ir items
        result = (data.get("checks") or {}).get("ir")
        if "ir" in (data.get("not_run") or []) or result is None:
            check.item(False, f"{name}: its ir check was not run")
            continue
        if result.get("status") not in ("pass", "fail"):
            texts = "; ".join(item.get("text", "") for item in result.get("items", []))
            check.item(False, f"{name}: its ir check ended {result.get('status')}: {texts[:300]}")
            continue
        drops = {}
        for item in result.get("items", []):
            match = re.match(r"drop/(\S+)$", item.get("name", ""))
            value = re.match(r"\s*([\d.eE+-]+)\s*%", item.get("text", ""))
            if match and value:
                drops[match.group(1)] = float(value.group(1))
        if not drops:
            check.item(False, f"{name}: no drop/NET item with a percentage in {report}")
            continue
        logs = os.path.join(run, "ir")
        print(f"{name}: drops of {' and '.join(sorted(drops))} from the run's ir items"
              + (f", analysis logs in {logs}" if os.path.isdir(logs) else ""))
        for net in sorted(drops):
            check.item(drops[net] <= IR_DROP_LEVEL_PCT,
                       f"{name}: {net} static drop {drops[net]:.3f}%, limit {IR_DROP_LEVEL_PCT}% per level")
            rails.setdefault(net, {})[name] = drops[net]

    # Show each rail's sum, which the split holds under the rail's limit
    missing = [level for level in LEVELS if level not in levels]
    check.item(not missing, "runs of both levels read" + (f" (missing {' '.join(missing)})" if missing else ""))
    for net, drops in sorted(rails.items()):
        print(f"{net}: levels together {sum(drops.values()):.3f}% of the {IR_DROP_RAIL_PCT}% rail "
              f"({', '.join(f'{level} {drop:.3f}%' for level, drop in sorted(drops.items()))})")
    return check.verdict()


# Core-clock skew over the core registers of the top and its partitions, from the flat timing reports
def check_skew(args):
    check = Check("skew")
    folder = args.folder or os.path.join(build_dir(args), "flat_timing")
    reports = args.report or sorted(glob.glob(os.path.join(folder, "flat_timing_*.txt")))
    if not reports:
        check.item(False, f"no flat timing report in {folder}")
    for report in reports:
        if not check.readable(report):
            continue
        figures = {}
        inputs = []
        for line in open(report):
            words = line.split()
            if len(words) == 2 and words[0] == "input":
                inputs.append(words[1])
            elif len(words) == 2:
                figures[words[0]] = words[1]
        session = f"{figures.get('mode', '?')} {figures.get('corner', '?')}"
        needed = ("core_clock_skew_ns", "core_clock_registers", "unannotated_drivers", "partially_unannotated_drivers")
        absent = [key for key in needed if key not in figures]
        if absent:
            check.item(False, f"{report} holds no {' or '.join(absent)}")
            continue

        # Figures older than the layout they came from say nothing of it
        stale = [path for path in inputs if not os.path.isfile(path) or os.path.getmtime(path) > os.path.getmtime(report)]
        check.item(inputs and not stale, f"{session}: timed after its {len(inputs)} inputs were written"
                   + (f" ({stale[0]} is newer or gone)" if stale else ""))

        # Skew on ideal or partly annotated wires says nothing of the target
        annotated = figures.get("parasitics") == "extracted" and figures["unannotated_drivers"] == "0" \
            and figures["partially_unannotated_drivers"] == "0"
        check.item(annotated, f"{session}: parasitics {figures.get('parasitics', '?')}, {figures['unannotated_drivers']} "
                   f"drivers unannotated and {figures['partially_unannotated_drivers']} partly")
        skew = float(figures["core_clock_skew_ns"])
        registers = int(figures["core_clock_registers"])
        print(f"{session}: {registers} core registers, latest {figures.get('core_clock_latest_ns', '?')} ns "
              f"({figures.get('core_clock_latest_pin', '?')}), earliest {figures.get('core_clock_earliest_ns', '?')} ns "
              f"({figures.get('core_clock_earliest_pin', '?')})")
        check.item(registers > 0 and skew <= CORE_SKEW_NS,
                   f"{session}: core-clock skew {skew:.3f} ns, limit {CORE_SKEW_NS} ns")
    return check.verdict()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", help="build folder (default: the repository's build)")
    commands = parser.add_subparsers(dest="command", required=True)

    hold = commands.add_parser("hold", help="hold-cell share of a level's cell area, from its final DEF")
    hold.add_argument("--level", choices=LEVELS, required=True)
    hold.add_argument("--def", dest="def_file", help="DEF (default BUILD/LEVEL/final.def)")
    hold.add_argument("--lef", action="append", default=[])
    hold.add_argument("--partition-lef")
    hold.set_defaults(run=check_hold)

    channels = commands.add_parser("channels", help="top channel widths, die area and aspect ratio, from the top's DEF")
    channels.add_argument("--def", dest="def_file", help="DEF (default BUILD/fpv_top/final.def)")
    channels.add_argument("--partition-lef")
    channels.set_defaults(run=check_channels)

    top_metal2 = commands.add_parser("topmetal2", help="TopMetal2 spacing beside wide lines, from the top's DEF")
    top_metal2.add_argument("--def", dest="def_file", help="DEF (default BUILD/fpv_top/final.def)")
    top_metal2.add_argument("--tech-lef", help="technology LEF (default: the platform's)")
    top_metal2.set_defaults(run=check_top_metal2)

    chains = commands.add_parser("chains", help="scan chain lengths of a level")
    chains.add_argument("--level", choices=LEVELS, required=True)
    chains.add_argument("--def", dest="def_file", help="DEF (default BUILD/LEVEL/final.def)")
    chains.add_argument("--chains", help="chain list (default BUILD/LEVEL/scan_chains.txt)")
    chains.set_defaults(run=check_chains)

    ir = commands.add_parser("ir", help="static drop of each level from its sign-off run")
    ir.add_argument("runs", nargs="*", help="sign-off run folders (default BUILD/signoff/fpv_chain and BUILD/signoff/fpv_top)")
    ir.add_argument("--project", help="checkout whose layouts the runs must have read (default: this one)")
    ir.set_defaults(run=check_ir)

    skew = commands.add_parser("skew", help="core-clock skew from the flat timing reports")
    skew.add_argument("--report", action="append", help="flat timing figures (default FOLDER/flat_timing_*.txt)")
    skew.add_argument("--folder", help="flat timing folder (default BUILD/flat_timing)")
    skew.set_defaults(run=check_skew)

    args = parser.parse_args()
    try:
        return args.run(args)
    except (OSError, ValueError, KeyError, IndexError, AttributeError) as error:
        print(f"FAIL  {args.command}: an input could not be read ({type(error).__name__}: {error})")
        return 1


if __name__ == "__main__":
    sys.exit(main())
