#!/usr/bin/env python3
"""Bad inputs of the top's timing model check."""

import argparse
import glob
import os
import re
import subprocess
import sys


def say(text):
    print(f"top_model_cases: {text}", flush=True)


def read_case(path):
    case = {}
    with open(path) as text:
        for line in text:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            key, value = line.split(None, 1)
            case[key] = value
    for key in ("pin", "related_pin", "timing_type", "shift_ns", "expect"):
        if key not in case:
            sys.exit(f"top_model_cases: {path} has no {key}")
    return case


def shift_arc(text, case):
    """Add the shift to every table entry of one timing group of one pin."""
    start = text.find(f'pin("{case["pin"]}")')
    if start < 0:
        sys.exit(f"top_model_cases: the model has no pin {case['pin']}")
    end = text.find("\n    pin(", start + 1)
    end = len(text) if end < 0 else end
    body = text[start:end]
    shift = float(case["shift_ns"])
    moved = 0
    groups = re.split(r"(?=\n      timing\(\) \{)", body)
    for index, group in enumerate(groups):
        if f'related_pin : "{case["related_pin"]}";' in group and f"timing_type : {case['timing_type']};" in group:
            groups[index] = re.sub(
                r'values\(([^;]*)\);',
                lambda match: "values(" + re.sub(
                    r"-?\d+\.?\d*(?:[eE][-+]?\d+)?",
                    lambda number: f"{float(number.group(0)) + shift:.5f}",
                    match.group(1)) + ");",
                group)
            moved += 1
    if moved != 1:
        sys.exit(f"top_model_cases: {moved} timing groups match {case}")
    return text[:start] + "".join(groups) + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build")
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()

    corners = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
    model = f"{args.build}/fpv_top/views/fpv_top_{corners[args.corner]}.lib"
    with open(model) as text:
        original = text.read()

    cases = sorted(glob.glob("tests/cases/top_model/*.txt"))
    if not cases:
        sys.exit("top_model_cases: no cases in tests/cases/top_model")
    missed = 0
    for path in cases:
        name = os.path.splitext(os.path.basename(path))[0]
        case = read_case(path)
        work = f"{args.build}/top_model_cases/{name}"
        os.makedirs(work, exist_ok=True)
        with open(f"{work}/model.lib", "w") as text:
            text.write(shift_arc(original, case))

        say(f"{name}: checking the model with {case['pin']} moved by {case['shift_ns']} ns")
        environment = dict(os.environ, MODEL=f"{work}/model.lib", REPORT=f"{work}/arcs.rpt",
                           LEVEL_BUILD=f"{args.build}/fpv_top", PARTITION_BUILD=f"{args.build}/fpv_chain",
                           KIT_DIR=f"{args.build}/kit", CORNER=args.corner,
                           SDC="constraints/fpv_top.func.sdc", THREADS=os.environ.get("THREADS", "4"))
        run = subprocess.run([args.openroad, "-exit", "-no_init", "scripts/check_top_model.tcl"],
                             env=environment, capture_output=True, text=True)
        with open(f"{work}/check.log", "w") as log:
            log.write(run.stdout + run.stderr)
        kind, pin = case["expect"].split()
        worst = [line for line in run.stdout.splitlines() if line.split()[:1] == [kind]]
        named = bool(worst) and worst[0].split()[2] == pin
        if run.returncode == 1 and "model: FAIL" in run.stdout and named:
            say(f"{name}: fails as it must, worst {kind} at {pin}")
        else:
            say(f"{name}: exit {run.returncode}, worst {kind} line {worst[:1]}, not a failure at {pin}")
            missed += 1
    say(f"{missed} of {len(cases)} cases missed")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
