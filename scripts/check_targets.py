#!/usr/bin/env python3
"""Targets of the specification that sign-off does not measure."""

import argparse
import glob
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
IR_DROP_LEVEL_PCT = 1.5
IR_DROP_RAIL_PCT = 3.0
CORE_SKEW_NS = 0.8
CHAIN_LENGTH = 1500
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
        if path and os.path.isfile(path):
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


def cell_lefs(extra):
    """The platform's cell LEF and the kit's SRAM views, as the flow reads them."""
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    lefs = [os.path.join(platform, "sg13g2_stdcell.lef")]
    lefs += sorted(glob.glob(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef", "RM_IHPSG13_1P_*.lef")))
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
    check.item(cell_area > 0 and share < HOLD_SHARE_PCT,
               f"hold cells take {share:.3f}% of the cell area, limit {HOLD_SHARE_PCT}%")
    others = sorted({c["master"] for c in delay_cells if c["master"] != HOLD_DELAY_CELL})
    check.item(not others, f"{HOLD_DELAY_CELL} is the only delay cell" + (f" (found {' '.join(others)})" if others else ""))
    return check.verdict()


# Channels beside the partitions and the strip's area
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

    area = (die[2] - die[0]) * (die[3] - die[1])
    print(f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")
    check.item(area <= STRIP_UM2, f"strip area {area / 1e6:.3f} mm2, limit {STRIP_UM2 / 1e6:.0f} mm2")
    return check.verdict()


# Run the floorplan check and keep the lines of one kind
def floorplan_lines(check, args, level, pattern):
    command = [sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"), "--level", level, "--build", build_dir(args)]
    if args.def_file:
        command += ["--def", args.def_file]
    if getattr(args, "chains", None):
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


# TopMetal2 spacing, measured by the floorplan check
def check_top_metal2(args):
    check = Check("topmetal2")
    for line in floorplan_lines(check, args, "fpv_top", r"TopMetal2 supply lines"):
        check.item(line.startswith("PASS"), line[6:])
    return check.verdict()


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


# Static IR drop of each level, whose sum is the rail's drop
def check_ir(args):
    check = Check("ir")
    reports = args.report or [os.path.join(build_dir(args), "signoff", level, "report.json") for level in LEVELS]
    total = 0.0
    for report in reports:
        if not check.readable(report):
            continue
        try:
            data = json.load(open(report))
        except ValueError as error:
            check.item(False, f"{report} is not JSON ({error})")
            continue
        name = data.get("name", report)
        drop = (data.get("figures") or {}).get("ir_drop_pct")
        if drop is None:
            reason = "its ir check was not run" if "ir" in data.get("not_run", []) else "the report has no such figure"
            check.item(False, f"{name}: no figure ir_drop_pct, {reason}")
            continue
        total += float(drop)
        check.item(float(drop) <= IR_DROP_LEVEL_PCT, f"{name}: static drop {float(drop):.3f}%, limit {IR_DROP_LEVEL_PCT}% per level")
    if check.failures == 0:
        check.item(total <= IR_DROP_RAIL_PCT, f"levels together {total:.3f}%, limit {IR_DROP_RAIL_PCT}% per rail")
    return check.verdict()


# Core-clock skew over the core registers of the top and its partitions, from the flat timing reports
def check_skew(args):
    check = Check("skew")
    reports = args.report or sorted(glob.glob(os.path.join(build_dir(args), "flat_timing", "flat_timing_*.txt")))
    if not reports:
        check.item(False, f"no flat timing report in {os.path.join(build_dir(args), 'flat_timing')}")
    for report in reports:
        if not check.readable(report):
            continue
        figures = {}
        for line in open(report):
            words = line.split()
            if len(words) == 2:
                figures[words[0]] = words[1]
        corner = figures.get("corner", "?")
        if "core_clock_skew_ns" not in figures or "core_clock_registers" not in figures:
            check.item(False, f"{report} holds no core_clock_skew_ns or core_clock_registers")
            continue
        # Skew before the trees are built, or on ideal wires, says nothing of the target
        if figures.get("clock_tree_built") != "1" or figures.get("parasitics") != "extracted":
            check.item(False, f"{report} was timed with clock_tree_built {figures.get('clock_tree_built', '?')} "
                       f"and parasitics {figures.get('parasitics', '?')}, not with built trees and extracted parasitics")
        skew = float(figures["core_clock_skew_ns"])
        registers = int(figures["core_clock_registers"])
        print(f"{corner}: {registers} core registers, latest {figures.get('core_clock_latest_ns', '?')} ns "
              f"({figures.get('core_clock_latest_pin', '?')}), earliest {figures.get('core_clock_earliest_ns', '?')} ns "
              f"({figures.get('core_clock_earliest_pin', '?')})")
        check.item(registers > 0 and skew <= CORE_SKEW_NS,
                   f"{corner}: core-clock skew {skew:.3f} ns, limit {CORE_SKEW_NS} ns")
    return check.verdict()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", help="build folder (default: the repository's build)")
    commands = parser.add_subparsers(dest="command", required=True)

    hold = commands.add_parser("hold", help="hold-cell share of a level's cell area, from a DEF")
    hold.add_argument("--level", choices=LEVELS, required=True)
    hold.add_argument("--def", dest="def_file", help="DEF (default BUILD/LEVEL/final.def)")
    hold.add_argument("--lef", action="append", default=[])
    hold.add_argument("--partition-lef")
    hold.set_defaults(run=check_hold)

    channels = commands.add_parser("channels", help="top channel widths and strip area, from the top's DEF")
    channels.add_argument("--def", dest="def_file", help="DEF (default BUILD/fpv_top/final.def)")
    channels.add_argument("--partition-lef")
    channels.set_defaults(run=check_channels)

    top_metal2 = commands.add_parser("topmetal2", help="TopMetal2 spacing of the top's supply lines")
    top_metal2.add_argument("--def", dest="def_file", help="DEF (default BUILD/fpv_top/place.def, as the floorplan check reads)")
    top_metal2.set_defaults(run=check_top_metal2)

    chains = commands.add_parser("chains", help="scan chain lengths of a level")
    chains.add_argument("--level", choices=LEVELS, required=True)
    chains.add_argument("--def", dest="def_file")
    chains.add_argument("--chains")
    chains.set_defaults(run=check_chains)

    ir = commands.add_parser("ir", help="static IR drop of each level from its sign-off report")
    ir.add_argument("--report", action="append", help="report.json (default: both levels' sign-off reports)")
    ir.set_defaults(run=check_ir)

    skew = commands.add_parser("skew", help="core-clock skew from the flat timing reports")
    skew.add_argument("--report", action="append", help="flat timing report (default BUILD/flat_timing/flat_timing_*.txt)")
    skew.set_defaults(run=check_skew)

    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
