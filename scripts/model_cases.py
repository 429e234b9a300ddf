#!/usr/bin/env python3
"""Bad inputs of the timing model check."""

import argparse
import concurrent.futures
import glob
import os
import re
import subprocess
import sys

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def say(text):
    print(f"model_cases: {text}", flush=True)


class CaseError(Exception):
    pass


def read_case(path):
    case = {"related_pin": "-", "group": "any", "mode": "func"}
    with open(path) as text:
        for line in text:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            key, value = line.split(None, 1)
            case[key] = value
    for key in ("level", "corner", "edit", "pin", "timing_type", "expect"):
        if key not in case:
            raise CaseError(f"{path} has no {key}")
    return case


def group_end(text, start):
    """Index just past the brace that closes the group whose header begins at start."""
    depth = 0
    index = text.index("{", start)
    while index < len(text):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise CaseError("unbalanced braces")


def pin_span(text, pin):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise CaseError(f"the model has no pin {pin}")
    return start, group_end(text, start)


def timing_groups(text, start, end):
    """Spans of the timing groups of one pin, with each group's header fields."""
    groups = []
    for match in re.finditer(r"timing\(\) \{", text[start:end]):
        first = start + match.start()
        last = group_end(text, first)
        body = text[first:last]
        related = re.search(r'related_pin : "([^"]+)";', body)
        kind = re.search(r"timing_type : (\w+);", body)
        groups.append({
            "start": first,
            "end": last,
            "related_pin": related.group(1) if related else "-",
            "timing_type": kind.group(1) if kind else "",
            "early": "sdf_cond" in body,
        })
    return groups


def find_group(text, pin, related_pin, timing_type, group="any"):
    start, end = pin_span(text, pin)
    found = [entry for entry in timing_groups(text, start, end)
             if entry["related_pin"] == related_pin and entry["timing_type"] == timing_type
             and (group == "any" or entry["early"] == (group == "early"))]
    if len(found) != 1:
        raise CaseError(f"{len(found)} {group} {timing_type} groups of {pin} to {related_pin}, not one")
    return found[0]


def shift_tables(body, shift):
    """Add the shift to every entry of the delay and constraint tables of one group."""
    def shift_values(match):
        numbers = re.sub(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?",
                         lambda number: f"{float(number.group(0)) + shift:.5f}", match.group(2))
        return match.group(1) + numbers + ");"
    pattern = r"((?:%s)\([^)]*\) \{\s*(?:index_[12]\([^)]*\);\s*)*values\()([^;]*)\);" % "|".join(TABLES)
    moved, count = re.subn(pattern, shift_values, body)
    if not count:
        raise CaseError("the group has no delay or constraint table")
    return moved


def edit_model(text, case):
    pin, related, kind = case["pin"], case["related_pin"], case["timing_type"]
    edit = case["edit"]

    # Move one group's tables
    if edit == "shift":
        entry = find_group(text, pin, related, kind, case["group"])
        body = shift_tables(text[entry["start"]:entry["end"]], float(case["shift_ns"]))
        return text[:entry["start"]] + body + text[entry["end"]:]

    # Take one group out
    if edit == "drop":
        entry = find_group(text, pin, related, kind, case["group"])
        line_start = text.rindex("\n", 0, entry["start"])
        return text[:line_start] + text[entry["end"]:]

    # Give the pin a copy of another pin's group, turned to the case's clock pin
    if edit == "copy":
        source_pin, source_related = case["copy_from"].split()
        entry = find_group(text, source_pin, source_related, kind, case["group"])
        body = text[entry["start"]:entry["end"]]
        body = body.replace(f'related_pin : "{source_related}";', f'related_pin : "{related}";')
        start, end = pin_span(text, pin)
        closing = text.rindex("}", start, end)
        return text[:closing] + "  " + body + "\n    " + text[closing:]

    raise CaseError(f"no edit named {edit}")


def run_case(path, args):
    name = os.path.splitext(os.path.basename(path))[0]
    try:
        case = read_case(path)
        level, corner, mode = case["level"], case["corner"], case["mode"]
        view = {"func": "", "shift": "shift_"}[mode] + CORNERS[corner]
        model = f"{args.build}/{level}/views/{level}_{view}.lib"
        with open(model) as text:
            original = text.read()
        edited = edit_model(original, case)
    except (CaseError, OSError, KeyError, ValueError) as error:
        return name, False, f"cannot make the case: {error}"
    if edited == original:
        return name, False, "the edit left the model as it was"

    work = f"{args.out}/{name}"
    os.makedirs(work, exist_ok=True)
    with open(f"{work}/model.lib", "w") as text:
        text.write(edited)
    say(f"{name}: {level} at {corner} in {mode} mode, {case['edit']} {case['timing_type']} of {case['pin']}")
    environment = dict(os.environ, MODEL=f"{work}/model.lib", REPORT=f"{work}/arcs.rpt",
                       LEVEL=level, CORNER=corner, MODE=mode, LEVEL_BUILD=f"{args.build}/{level}",
                       PARTITION_BUILD=f"{args.build}/fpv_chain", KIT_DIR=f"{args.build}/kit",
                       SDC=f"constraints/{level}.{mode}.sdc", THREADS=os.environ.get("THREADS", "2"))
    run = subprocess.run([args.openroad, "-exit", "-no_init", "scripts/check_model.tcl"],
                         env=environment, capture_output=True, text=True)
    with open(f"{work}/check.log", "w") as log:
        log.write(run.stdout + run.stderr)

    # The case passes when the check fails and names the fault among its reasons
    reasons = [line[len("model: reason: "):] for line in run.stdout.splitlines()
               if line.startswith("model: reason: ")]
    named = [reason for reason in reasons if re.search(case["expect"], reason)]
    if run.returncode == 1 and "model: FAIL" in run.stdout.splitlines() and named:
        return name, True, f"fails as it must: {named[0]}"
    return name, False, f"exit {run.returncode}, {len(reasons)} reasons, none matches '{case['expect']}'"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--out", default="build/model_check/cases")
    parser.add_argument("--cases", default="tests/cases/model")
    parser.add_argument("--jobs", type=int, default=1)
    args = parser.parse_args()

    cases = sorted(glob.glob(f"{args.cases}/*.txt"))
    if not cases:
        sys.exit(f"model_cases: no cases in {args.cases}")
    missed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for name, caught, note in pool.map(lambda path: run_case(path, args), cases):
            say(f"{name}: {note}")
            missed += not caught
    say(f"{missed} of {len(cases)} cases missed")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
