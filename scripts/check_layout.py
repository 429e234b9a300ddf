#!/usr/bin/env python3
"""Layout check of a routed level."""

import argparse
import os
import re
import sys

KINDS = ["unconstrained", "unmatched", "macros", "placement", "supply", "unrouted", "drc", "slack"]

# Warnings of the timer for an object name that a constraint gives and the design lacks
NOT_FOUND = re.compile(r"^\[WARNING STA-\d+\] (.* not found\.)\s*$")

# Warnings of the timer's own check of the constraints
SETUP_WARNING = re.compile(r"^Warning: There (?:is|are) (\d+) (.+?)\.\s*$")


class Unreadable(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    return open(path, errors="replace").read()


def read_checks(path, stage):
    """Counts and listed faults of the stage's checks file."""
    counts = {}
    listed = {}
    grids = {}
    bounded = set()
    for number, line in enumerate(need(path).splitlines(), 1):
        words = line.split(None, 2)
        if not words:
            continue
        if words[0] == "fault" and len(words) == 3:
            listed.setdefault(words[1], []).append(words[2])
        elif words[0] == "bounded" and len(words) == 3:
            bounded.add((words[1], words[2]))
        elif words[0] == "grid" and len(words) == 3:
            grids[words[1]] = words[2]
        elif words[0] == "modes" and len(words) >= 2:
            counts["modes"] = line.split()[1:]
        elif len(words) == 2:
            counts[words[0]] = words[1]
        else:
            raise Unreadable(f"{path} line {number} is not understood: {line!r}")
    for key in ["stage", "modes", "supply_pins_open", "placement", "macros", "macro_faults",
                "signal_nets", "nets_unrouted", "pins_unreached"]:
        if key not in counts:
            raise Unreadable(f"{path} has no {key} line (was the stage routed?)")
    for key in ["supply_pins_open", "macros", "macro_faults", "signal_nets", "nets_unrouted", "pins_unreached"]:
        if not counts[key].isdigit():
            raise Unreadable(f"{path}: {key} is {counts[key]!r}, not a count")
    if counts["stage"] != stage:
        raise Unreadable(f"{path} was written by the {counts['stage']} stage")
    if counts["placement"] not in ("legal", "illegal"):
        raise Unreadable(f"{path}: placement is {counts['placement']!r}")
    if not grids:
        raise Unreadable(f"{path} names no supply net")
    return counts, listed, grids, bounded


def read_setup(path):
    """Warnings of one mode's constraint check, each with the objects listed under it."""
    warnings = []
    for line in need(path).splitlines():
        match = SETUP_WARNING.match(line)
        if match:
            warnings.append([int(match.group(1)), match.group(2), []])
        elif line.startswith("  ") and warnings:
            warnings[-1][2].append(line.strip())
        elif line.startswith("Warning") or line.startswith("Error"):
            raise Unreadable(f"{path}: line not understood: {line!r}")
    for count, what, objects in warnings:
        if objects and len(objects) != count:
            raise Unreadable(f"{path}: '{what}' counts {count} but lists {len(objects)}")
    return warnings


def read_metrics(path):
    """Setup and hold slack of each scene."""
    values = {}
    for line in need(path).splitlines():
        words = line.split()
        if len(words) == 2:
            values[words[0]] = words[1]
    if values.get("parasitics") != "extracted":
        raise Unreadable(f"{path}: slack is not from extracted wires (parasitics {values.get('parasitics')})")
    slacks = {}
    for key, value in values.items():
        match = re.fullmatch(r"(hold_)?wns_(\w+)_ns", key)
        if not match:
            continue
        try:
            slacks[(match.group(2), "hold" if match.group(1) else "setup")] = float(value)
        except ValueError:
            raise Unreadable(f"{path}: {key} is {value!r}")
    scenes = {scene for scene, _ in slacks}
    if not scenes or any((scene, side) not in slacks for scene in scenes for side in ("setup", "hold")):
        raise Unreadable(f"{path} lacks setup or hold slack of a scene")
    return slacks


def read_drc(path):
    """Violations in the router's report."""
    text = need(path)
    count = len(re.findall(r"^violation type:", text, re.M))
    if text.strip() and not count:
        raise Unreadable(f"{path} holds no violation in the router's form")
    kinds = {}
    for name in re.findall(r"^violation type: *(.+?)\s*$", text, re.M):
        kinds[name] = kinds.get(name, 0) + 1
    return count, kinds


def read_log(path):
    """Log lines that say a constraint names nothing."""
    return [line.strip() for line in need(path).splitlines() if NOT_FOUND.match(line)]


def shown_list(names):
    return ", ".join(names[:4]) + (" ..." if len(names) > 4 else "")


def read_pending(path):
    """Rows of the pending list, keyed by their first word."""
    rows = {}
    if not os.path.isfile(path):
        return rows
    for line in open(path):
        words = line.split(None, 1)
        if words and not words[0].startswith("#"):
            rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--build", default="build")
    parser.add_argument("--dir", help="folder of the level's stage files (default BUILD/LEVEL)")
    parser.add_argument("--stage", default="final")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    folder = args.dir or os.path.join(args.build, args.level)
    stage = os.path.join(folder, args.stage)
    faults = {kind: [] for kind in KINDS}
    notes = []
    print(f"layout: {args.level} {args.stage} stage in {folder}")

    try:
        counts, listed, grids, bounded = read_checks(stage + ".checks", args.stage)
        modes = counts["modes"]
        setups = {mode: read_setup(f"{stage}.setup_{mode}.rpt") for mode in modes}
        slacks = read_metrics(stage + ".metrics")
        drc_count, drc_kinds = read_drc(stage + "_drc.rpt")
        unmatched = read_log(stage + ".log")
    except Unreadable as error:
        print(f"layout: {args.level} cannot be checked: {error}")
        print(f"LAYOUT FAIL {args.level}: a report is missing or unreadable")
        return 1

    # Constraint gaps of each mode. Endpoints that only a path delay bounds are constrained.
    for mode in modes:
        for count, what, objects in setups[mode]:
            if "unconstrained endpoint" in what:
                free = [name for name in objects if (mode, name) not in bounded]
                if count and not objects:
                    free = [f"{count} not named"]
                if len(objects) > len(free):
                    notes.append(f"{mode} mode: endpoints that no clock reaches but a path delay bounds: "
                                 f"{len(objects) - len(free)} ({shown_list(objects)})")
                if free:
                    faults["unconstrained"].append(f"{mode} mode: unconstrained endpoints: {len(free)} ({shown_list(free)})")
            elif "unclocked" in what:
                faults["unconstrained"].append(f"{mode} mode: {count} {what} ({shown_list(objects)})")
            else:
                notes.append(f"{mode} mode: {count} {what} ({shown_list(objects)})")
    for line in unmatched:
        faults["unmatched"].append(line)

    # Macros, cells and supplies
    if int(counts["macro_faults"]):
        faults["macros"].append(f"{counts['macro_faults']} of {counts['macros']} macros: "
                                + "; ".join(listed.get("macro", [])[:4]))
    if counts["placement"] != "legal":
        faults["placement"].append("cells are placed illegally: " + "; ".join(listed.get("placement", [])[:2]))
    if int(counts["supply_pins_open"]):
        faults["supply"].append(f"{counts['supply_pins_open']} supply pins on no supply net: "
                                + ", ".join(listed.get("supply", [])[:4]))
    for net, state in sorted(grids.items()):
        if state != "joined":
            faults["supply"].append(f"supply net {net} is {state}")

    # Wires
    if int(counts["nets_unrouted"]):
        faults["unrouted"].append(f"{counts['nets_unrouted']} of {counts['signal_nets']} nets have no wire: "
                                  + ", ".join(listed.get("unrouted", [])[:4]))
    if int(counts["pins_unreached"]):
        faults["unrouted"].append(f"{counts['pins_unreached']} pins are touched by no wire of their net: "
                                  + ", ".join(listed.get("unreached", [])[:4]))
    if drc_count:
        faults["drc"].append(f"{drc_count} router violations: "
                             + ", ".join(f"{n} {kind}" for kind, n in sorted(drc_kinds.items())))

    # Slack of each scene
    for (scene, side), slack in sorted(slacks.items()):
        if slack < 0.0:
            faults["slack"].append(f"{side} slack {slack:.3f} ns at {scene}")
    worst_setup = min(slack for (scene, side), slack in slacks.items() if side == "setup")
    worst_hold = min(slack for (scene, side), slack in slacks.items() if side == "hold")

    # Antenna faults, which sign-off judges
    antenna = stage + "_antenna.rpt"
    if os.path.isfile(antenna):
        nets = len(re.findall(r"^Net:", open(antenna, errors="replace").read(), re.M))
        if nets:
            notes.append(f"{nets} nets break an antenna rule ({antenna})")

    # Verdict of each kind, against the pending list
    pending = read_pending(args.pending)
    failed = []
    for kind in KINDS:
        key = f"{args.level}_layout_{kind}"
        if faults[kind]:
            for text in faults[kind]:
                print(f"layout: {args.level} {kind}: {text}")
            if key in pending:
                print(f"layout: {args.level} {kind} listed in {args.pending}: {pending[key]}")
            else:
                failed.append(kind)
        elif key in pending:
            print(f"layout: {args.level} {kind} passes but {args.pending} lists {key}; remove that row")
            failed.append(kind)
        else:
            print(f"layout: {args.level} {kind} clean")
    for note in notes:
        print(f"layout: {args.level} note: {note}")
    print(f"layout: {args.level} worst setup slack {worst_setup:.3f} ns, worst hold slack {worst_hold:.3f} ns, "
          f"{drc_count} router violations, {counts['nets_unrouted']} unrouted nets")
    if failed:
        print(f"LAYOUT FAIL {args.level}: {', '.join(failed)}")
        return 1
    print(f"LAYOUT PASS {args.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
