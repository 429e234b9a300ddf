#!/usr/bin/env python3
"""Strict antenna report."""

import argparse
import bisect
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METALS = ["m1", "m2", "m3", "m4", "m5", "tm1", "tm2"]
METAL_NAMES = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["v1", "v2", "v3", "v4", "tv1", "tv2"]
VIA_NAMES = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
SUPPLY_PINS = {"VDD", "VSS", "VDD!", "VSS!", "VDDARRAY!"}

# Listed gates may exceed a cumulative rule's limit by this factor (220 against 200)
LISTED_FACTOR = 1.1


def say(text):
    print(f"antenna: {text}", flush=True)


class Unreadable(Exception):
    pass


def layer_sums(category):
    """Per-layer ratio names that a cumulative rule adds up, or None for another rule."""
    match = re.fullmatch(r"Ant\.([bd])_(\w+)", category)
    if not match:
        return None
    names, keys = (METAL_NAMES, METALS) if match.group(1) == "b" else (VIA_NAMES, VIAS)
    if match.group(2) not in names:
        raise Unreadable(f"unknown layer in category {category}")
    return [f"{key}_ratio" for key in keys[:names.index(match.group(2)) + 1]]


def read_report(path, top):
    """Each item of the report as (category, limit, gate box in the top, ratios)."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Unreadable(f"cannot read {path} ({error})")
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        raise Unreadable(f"{path} is no report database")

    # Limits from the category descriptions
    limits = {}
    for category in root.find("categories").iter("category"):
        name = category.findtext("name", "").strip("'")
        match = re.search(r"[=:]\s*([0-9.]+?)\.?\s*$", category.findtext("description", ""))
        if not name:
            raise Unreadable("a category without a name")
        limits[name] = float(match.group(1)) if match else None
    if not any(name.startswith("Ant.b_") and limits[name] for name in limits):
        raise Unreadable(f"{path} has no metal antenna rule")

    # One placement of each cell other than the top, which the report keeps as a sample
    samples = {}
    cells = root.find("cells")
    for cell in cells if cells is not None else []:
        name = cell.findtext("name", "")
        for reference in cell.iter("ref"):
            if reference.findtext("parent", "") != top:
                raise Unreadable(f"cell {name} sits in {reference.findtext('parent', '')}, not in {top}")
            samples.setdefault(name, []).append(db.DCplxTrans.from_s(reference.findtext("trans", "")))

    items = []
    for item in root.find("items"):
        category = item.findtext("category", "").strip("'")
        cell = item.findtext("cell", "")
        if category not in limits:
            raise Unreadable(f"item of unknown category {category}")
        boxes = []
        ratios = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            tagged = re.fullmatch(r"\[#(\w+)\]\s+float:\s+(\S+)", text)
            if tagged:
                try:
                    ratios[tagged.group(1)] = float(tagged.group(2))
                except ValueError:
                    raise Unreadable(f"value '{text}'")
                continue
            kind, _, shape = text.partition(": ")
            if kind == "polygon":
                boxes.append(db.DPolygon.from_s(shape).bbox())
            elif kind == "box":
                boxes.append(db.DBox.from_s(shape))
            elif kind == "edge-pair":
                boxes.append(db.DEdgePair.from_s(shape).bbox())
            else:
                raise Unreadable(f"value '{text[:80]}' in {category}")
        if not boxes:
            raise Unreadable(f"item of {category} with no shape")
        if cell != top and cell not in samples:
            raise Unreadable(f"item in cell {cell}, which has no placement in {top}")
        box = boxes[0]
        for other in boxes[1:]:
            box += other
        items.append((category, limits[category], cell, box, ratios))
    return items, samples


class Placement:
    """Components of one DEF, found by the points they cover."""

    def __init__(self, path, sizes):
        with open(path) as handle:
            self.text = handle.read()
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", self.text, re.M)
        self.scale = 1.0 / int(units.group(1)) if units else 0.001
        section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", self.text, re.M | re.S)
        if not section:
            raise Unreadable(f"no COMPONENTS in {path}")
        self.components = []
        for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
                                 section.group(1)):
            name, master, x, y, orient = match.groups()
            if master not in sizes:
                continue
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            left, bottom = int(x) * self.scale, int(y) * self.scale
            self.components.append((left, bottom, left + width, bottom + height, name, master, orient))
        self.components.sort()
        self.lefts = [component[0] for component in self.components]
        self.widest = max((component[2] - component[0] for component in self.components), default=0.0)

    def find(self, x, y):
        """The smallest component that covers the point."""
        found = None
        start = bisect.bisect_left(self.lefts, x - self.widest)
        for component in self.components[start:bisect.bisect_right(self.lefts, x)]:
            left, bottom, right, top = component[:4]
            if left <= x <= right and bottom <= y <= top:
                if found is None or (right - left) * (top - bottom) < (found[2] - found[0]) * (found[3] - found[1]):
                    found = component
        return found

    def pins(self, instances):
        """Signal nets on the pins of the given instances."""
        wanted = set(instances)
        found = {name: {} for name in wanted}
        section = re.search(r"^\s*NETS\s+\d+\s*;(.*?)^\s*END\s+NETS", self.text, re.M | re.S)
        if section:
            for entry in re.finditer(r"^\s*-\s+(\S+)(.*?)(?:\+|;)", section.group(1), re.M | re.S):
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.group(2)):
                    if instance in wanted:
                        found[instance][pin] = entry.group(1)
        return found


def local_point(component, x, y, sizes):
    """A point of the top in the coordinates of the component's own layout."""
    left, bottom, right, top, _, master, orient = component
    width, height = sizes[master]
    dx, dy = x - left, y - bottom
    return {
        "N": (dx, dy), "S": (width - dx, height - dy), "FN": (width - dx, dy), "FS": (dx, height - dy),
        "E": (height - dy, dx), "W": (dy, width - dx), "FE": (dy, dx), "FW": (height - dy, width - dx),
    }[orient]


def read_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^[ \t]*MACRO[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\1[ \t]*$", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_listed(path, key):
    """Instance names in the pending row of the key, or None without that row."""
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words and words[0] == key:
                    return {word.strip(",;:()") for word in words[1:]}
    except FileNotFoundError:
        pass
    return None


def main():
    parser = argparse.ArgumentParser(description="Judge a strict antenna report against the limits and the pending list.")
    parser.add_argument("--report", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="defs", action="append", default=[], metavar="DESIGN=DEF",
                        help="placement of a level, to name the cell under each gate")
    parser.add_argument("--lef", action="append", default=[], help="LEF files with the sizes of the placed cells")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--show", type=int, default=12, help="worst gates to print")
    options = parser.parse_args()

    try:
        items, samples = read_report(options.report, options.top)
    except Unreadable as error:
        say(f"FAIL: {error}")
        return 1
    say(f"{len(items)} items in {options.report}")
    sizes = read_sizes(options.lef)
    placements = {}
    for entry in options.defs:
        design, _, path = entry.partition("=")
        try:
            placements[design] = Placement(path, sizes)
        except (OSError, Unreadable) as error:
            say(f"FAIL: cannot read the placement of {design} ({error})")
            return 1

    # Place each item in the top. A report keeps an item of a cell once, in that cell's own
    # coordinates, for all its placements, which the top's DEF then gives.
    contexts = {}
    for _, _, cell, _, _ in items:
        if cell in contexts:
            continue
        if cell == options.top:
            contexts[cell] = [("", cell, db.DCplxTrans())]
        elif options.top in placements:
            contexts[cell] = [(component[4], cell, None) for component in placements[options.top].components
                              if component[5] == cell]
            if not contexts[cell]:
                say(f"FAIL: the report holds items of {cell}, which the placement of {options.top} lacks")
                return 1
        else:
            contexts[cell] = [("", options.top, transform) for transform in samples[cell]]
            say(f"note: items of {cell} are shown at the report's sample placement, without a placement of {options.top}")

    # Take each gate's worst ratio against its rule's limit
    gates = {}
    for category, limit, cell, box, ratios in items:
        try:
            names = layer_sums(category)
        except Unreadable as error:
            say(f"FAIL: {error}")
            return 1
        if names is None:
            ratio = None
        elif any(name not in ratios for name in names):
            say(f"FAIL: {category} item at {box.center()} lacks {', '.join(n for n in names if n not in ratios)}")
            return 1
        else:
            ratio = sum(ratios[name] for name in names)
        if ratio is not None and not limit:
            say(f"FAIL: {category} has no limit")
            return 1
        weight = float("inf") if ratio is None else ratio / limit
        for instance, design, transform in contexts[cell]:
            where = box.transformed(transform) if transform else box
            key = (instance, design, round(where.left, 3), round(where.bottom, 3), round(where.right, 3), round(where.top, 3))
            if key not in gates or weight > gates[key]["weight"]:
                gates[key] = {"category": category, "limit": limit, "ratio": ratio, "weight": weight, "box": where,
                              "within": instance, "start": design}

    # Name the cell under each gate, through the partitions
    for gate in gates.values():
        point = gate["box"].center()
        x, y = point.x, point.y
        design = gate["start"]
        prefix = gate["within"] + "/" if gate["within"] else ""
        gate["instance"], gate["master"], gate["design"] = None, None, None
        if gate["within"] and design not in placements:
            gate["instance"], gate["master"], gate["design"] = gate["within"], design, options.top
            gate["local"] = gate["within"]
        while design in placements:
            component = placements[design].find(x, y)
            if component is None:
                break
            gate["instance"], gate["master"], gate["design"] = prefix + component[4], component[5], design
            gate["local"] = component[4]
            if component[5] not in placements:
                break
            x, y = local_point(component, x, y, sizes)
            prefix += component[4] + "/"
            design = component[5]
    by_design = {}
    for gate in gates.values():
        if gate["design"]:
            by_design.setdefault(gate["design"], set()).add(gate["local"])
    nets = {}
    for design, instances in by_design.items():
        nets[design] = placements[design].pins(instances)

    # Judge each gate
    listed_names = read_listed(options.pending, f"{options.top}_antenna")
    failed = listed = 0
    for gate in gates.values():
        allowed = gate["ratio"] is not None and gate["ratio"] <= gate["limit"] * LISTED_FACTOR
        if gate["ratio"] is not None and gate["ratio"] < gate["limit"]:
            gate["verdict"] = "below"
        elif allowed and listed_names and gate["instance"] in listed_names:
            gate["verdict"] = "listed"
            listed += 1
        else:
            gate["verdict"] = "FAIL"
            failed += 1

    # Print the worst inputs, once for the several gates of one cell input
    worst = []
    shown_keys = set()
    for gate in sorted(gates.values(), key=lambda gate: -gate["weight"]):
        key = (gate["instance"] or (gate["within"], gate["box"].center().to_s()), gate["category"],
               None if gate["ratio"] is None else round(gate["ratio"], 1))
        if key not in shown_keys:
            shown_keys.add(key)
            worst.append(gate)
    for gate in worst[:options.show]:
        ratio = "no ratio" if gate["ratio"] is None else f"ratio {gate['ratio']:.1f}"
        where = f"at ({gate['box'].center().x:.2f}, {gate['box'].center().y:.2f})"
        if gate["within"]:
            where += f" of {gate['within']}"
        cell = "no placed cell found"
        if gate["instance"]:
            inputs = sorted((pin, net) for pin, net in nets[gate["design"]][gate["local"]].items()
                            if pin not in OUTPUT_PINS and pin not in SUPPLY_PINS)
            shown = ", ".join(f"{pin}={net}" for pin, net in inputs[:4]) + (" ..." if len(inputs) > 4 else "")
            cell = f"{gate['instance']} ({gate['master']}) {shown}"
        limit = "no limit" if gate["limit"] is None else f"limit {gate['limit']:g}"
        say(f"  {gate['verdict']:6} {gate['category']:16} {ratio:12} {limit} {where} {cell}")
    if not gates:
        say("no gate reported")

    # Verdict
    over = [gate for gate in gates.values() if gate["verdict"] != "below"]
    top_ratio = max((gate["ratio"] for gate in gates.values() if gate["ratio"] is not None), default=None)
    say(f"{len(gates)} gates on {len(worst)} cell inputs reported, {len(over)} gates at or over their limit,"
        f" {listed} listed, {failed} failing;"
        f" worst ratio {'none' if top_ratio is None else f'{top_ratio:.1f}'}")
    if listed_names is not None and listed == 0:
        say(f"FAIL: {options.pending} lists {options.top}_antenna, but no gate needs it; remove that row")
        failed += 1
    if failed:
        say(f"ANTENNA FAIL: {options.top}")
        return 1
    say(f"ANTENNA PASS: {options.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
