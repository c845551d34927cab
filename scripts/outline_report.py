#!/usr/bin/env python3
"""Outline and utilization of a Jaipur-SFG layout against the floorplan plan."""

import argparse
import os
import subprocess
import sys
import time

from cell_share import EXCLUDED_TYPES, read_layout

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ASPECT_TOLERANCE = 0.01


def read_plan(setup):
    """The ::plan array that the flow hooks source."""
    script = f"source {{{os.path.abspath(setup)}}}\nforeach key [lsort [array names ::plan]] {{ puts \"$key=$::plan($key)\" }}\n"
    environment = dict(os.environ, PROJECT_DIR=ROOT)
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=environment)
    except OSError as error:
        raise RuntimeError(f"cannot run tclsh: {error}")
    if result.returncode != 0:
        raise RuntimeError(f"cannot source {setup}: {result.stderr.strip()[-200:]}")
    plan = dict(line.split("=", 1) for line in result.stdout.splitlines() if "=" in line)
    missing = [key for key in ("aspect", "utilization", "sram_master", "banks", "srams_per_bank") if key not in plan]
    if missing:
        raise RuntimeError(f"{setup} sets no ::plan({', '.join(missing)})")
    return plan


def outline(data, plan):
    problems = []
    dbu = data["dbu"]
    die_width, die_height = ((data["die"][2] - data["die"][0]) / dbu, (data["die"][3] - data["die"][1]) / dbu)
    width, height = ((data["core"][2] - data["core"][0]) / dbu, (data["core"][3] - data["core"][1]) / dbu)
    if width <= 0 or height <= 0:
        return [f"the core is {width:.2f} x {height:.2f} um"], ""

    aspect = width / height
    planned_aspect = float(plan["aspect"])
    print(f"Die:          {die_width:.3f} x {die_height:.3f} um")
    print(f"Core:         {width:.3f} x {height:.3f} um, {width * height:.1f} um2")
    print(f"Aspect ratio: {aspect:.3f}:1, long side {'south' if width >= height else 'west'} (plan {planned_aspect:g}:1, long side south)")
    if width < height:
        problems.append(f"the core is taller ({height:.2f} um) than wide ({width:.2f} um), so its long side is not south")
    if abs(aspect / planned_aspect - 1) > ASPECT_TOLERANCE:
        problems.append(f"aspect ratio {aspect:.3f}:1 is not {planned_aspect:g}:1 within {ASPECT_TOLERANCE:.0%}")

    scale = dbu ** 2
    cells = sum(master["count"] * master["area"] for master in data["masters"].values()
                if master["type"].startswith("CORE") and master["type"] not in EXCLUDED_TYPES) / scale
    taps = sum(master["count"] * master["area"] for master in data["masters"].values()
               if EXCLUDED_TYPES.get(master["type"]) == "tap") / scale
    srams = data["masters"].get(plan["sram_master"], {"count": 0, "area": 0})
    sram_area = srams["count"] * srams["area"] / scale
    expected = int(plan["banks"]) * int(plan["srams_per_bank"])
    if srams["count"] != expected:
        problems.append(f"{srams['count']} {plan['sram_master']} instances, the plan has {expected}")
    utilization = (cells + sram_area) / (width * height)
    print(f"Cells:        {cells:.1f} um2 without fill and taps ({taps:.1f} um2 of taps)")
    print(f"SRAMs:        {srams['count']}, {sram_area:.1f} um2")
    print(f"Utilization:  {utilization:.1%} of the core (the plan starts at {float(plan['utilization']):.0%}), "
          f"{(cells + taps + sram_area) / (width * height):.1%} with taps")
    return problems, f"core {width:.2f} x {height:.2f} um ({aspect:.3f}:1), utilization {utilization:.1%}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True, help="layout database (.odb, or .def with the platform's LEF)")
    parser.add_argument("--setup", default=os.path.join(ROOT, "flow", "jaipur_sfg", "setup.tcl"), help="plan settings")
    arguments = parser.parse_args()

    start = time.time()
    print(f"outline of {arguments.db}")
    try:
        problems, detail = outline(read_layout(arguments.db), read_plan(arguments.setup))
    except RuntimeError as error:
        problems, detail = [str(error)], ""
    for problem in problems:
        print(f"  problem: {problem}")
    print(f"outline: {time.time() - start:.0f} s")
    if problems:
        print("FAIL outline: " + "; ".join(problems))
        return 1
    print(f"PASS outline: {detail}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
