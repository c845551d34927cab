#!/usr/bin/env python3
"""Hold-buffer share of standard-cell area and SLVT share of cells in a Jaipur-SFG layout."""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
import time

# Specification limits
MAX_HOLD_SHARE = 0.10
MAX_SLVT_SHARE = 0.32

CLOCK = "core_clk"

# The resizer names every buffer that repair_timing -hold inserts "hold"
# followed by a serial number. Setup repair may resize one later but keeps
# the name, so the name is what marks a hold buffer.
HOLD_BUFFER = re.compile(r"(^|/)hold\d+$")
THRESHOLD = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
EXCLUDED_TYPES = {"CORE_SPACER": "fill", "CORE_WELLTAP": "tap"}
REGISTER_CLOCK = re.compile(r"^(DFF|SDF|ASYNC_DFF)")

PLATFORM_LEFS = ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                 "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
                 "fakeram_256x128.lef")


# Layout dump, run inside openroad -python

def dump(design_path, output):
    from openroad import Design, Tech
    tech = Tech()
    design = Design(tech)
    if design_path.endswith(".def"):
        folder = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
        for name in PLATFORM_LEFS:
            tech.readLef(os.path.join(folder, name))
        design.readDef(design_path)
    else:
        design.readDb(design_path)
    block = design.getBlock()
    if block is None:
        raise SystemExit(f"{design_path}: no design in the file")

    masters, holds = {}, {}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if name not in masters:
            masters[name] = {"type": master.getType(), "area": master.getWidth() * master.getHeight(), "count": 0}
        masters[name]["count"] += 1
        if HOLD_BUFFER.search(inst.getName()):
            holds[name] = holds.get(name, 0) + 1

    # Register clock pins on the clock port's own net, which only a layout
    # without a clock tree has
    direct = 0
    port = block.findBTerm(CLOCK)
    if port is not None and port.getNet() is not None:
        for iterm in port.getNet().getITerms():
            if REGISTER_CLOCK.match(iterm.getInst().getMaster().getName()):
                direct += 1

    die, core = block.getDieArea(), block.getCoreArea()
    data = {
        "dbu": block.getDbUnitsPerMicron(),
        "die": [die.xMin(), die.yMin(), die.xMax(), die.yMax()],
        "core": [core.xMin(), core.yMin(), core.xMax(), core.yMax()],
        "masters": masters,
        "holds": holds,
        "clock_port": port is not None,
        "direct_clock_sinks": direct,
    }
    with open(output, "w") as handle:
        json.dump(data, handle)


def read_layout(path):
    """The layout's masters, hold buffers and outline, read by openroad."""
    if not os.path.isfile(path):
        raise RuntimeError(f"cannot read {path}")
    with tempfile.TemporaryDirectory() as folder:
        output = os.path.join(folder, "layout.json")
        command = ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__),
                   "--dump", output, "--db", os.path.abspath(path)]
        try:
            result = subprocess.run(command, capture_output=True, text=True)
        except OSError as error:
            raise RuntimeError(f"cannot run openroad: {error}")
        if result.returncode != 0 or not os.path.isfile(output):
            tail = (result.stdout + result.stderr).strip().splitlines()[-3:]
            raise RuntimeError(f"openroad cannot read {path}: {' '.join(tail)}")
        with open(output) as handle:
            return json.load(handle)


# Shares

def shares(data, arguments):
    problems = []
    scale = data["dbu"] ** 2
    groups = {"cell": [0, 0.0], "fill": [0, 0.0], "tap": [0, 0.0], "macro": [0, 0.0]}
    thresholds = {}
    for name, master in data["masters"].items():
        if master["type"] == "BLOCK":
            group = "macro"
        elif master["type"] in EXCLUDED_TYPES:
            group = EXCLUDED_TYPES[master["type"]]
        elif master["type"].startswith("CORE"):
            group = "cell"
        else:
            problems.append(f"master {name} is of type {master['type']}, neither a standard cell nor a macro")
            continue
        groups[group][0] += master["count"]
        groups[group][1] += master["count"] * master["area"] / scale
        if group == "cell":
            match = THRESHOLD.search(name)
            if match is None:
                problems.append(f"cannot tell the threshold voltage of {name}")
                continue
            thresholds[match.group(1)] = thresholds.get(match.group(1), 0) + master["count"]

    cells, cell_area = groups["cell"]
    hold_count = sum(data["holds"].values())
    hold_area = sum(count * data["masters"][name]["area"] for name, count in data["holds"].items()) / scale
    not_cells = [name for name in data["holds"] if data["masters"][name]["type"] in EXCLUDED_TYPES or data["masters"][name]["type"] == "BLOCK"]
    if not_cells:
        problems.append(f"instances named as hold buffers are of {', '.join(not_cells)}")
    if not data["clock_port"]:
        problems.append(f"no {CLOCK} port")
    elif data["direct_clock_sinks"]:
        problems.append(f"{data['direct_clock_sinks']} registers sit on the {CLOCK} port net, so the layout precedes "
                        "the clock tree and hold repair")
    if cells == 0 or cell_area == 0:
        problems.append("no standard cells")
        return problems, ""

    hold_share = hold_area / cell_area
    slvt = thresholds.get("SL", 0)
    slvt_share = slvt / cells
    print(f"Standard cells:  {cells} cells, {cell_area:.1f} um2 (fill and taps left out)")
    print(f"Left out:        {groups['fill'][0]} fill cells, {groups['fill'][1]:.1f} um2; "
          f"{groups['tap'][0]} taps, {groups['tap'][1]:.1f} um2; {groups['macro'][0]} macros, {groups['macro'][1]:.1f} um2")
    print(f"Hold buffers:    {hold_count} cells, {hold_area:.1f} um2, {hold_share:.2%} of standard-cell area "
          f"(limit {arguments.max_hold_share:.0%})")
    for name, count in sorted(data["holds"].items(), key=lambda item: -item[1]):
        print(f"                 {count:6d} {name}")
    print("Thresholds:      " + ", ".join(f"{label}VT {count} ({count / cells:.1%})" for label, count in sorted(thresholds.items())))
    print(f"SLVT:            {slvt} cells, {slvt_share:.2%} of standard cells (limit {arguments.max_slvt_share:.0%})")
    if hold_share >= arguments.max_hold_share:
        problems.append(f"hold buffers are {hold_share:.2%} of standard-cell area, not under {arguments.max_hold_share:.0%}")
    if slvt_share > arguments.max_slvt_share:
        problems.append(f"SLVT cells are {slvt_share:.2%} of standard cells, over {arguments.max_slvt_share:.0%}")
    return problems, f"hold buffers {hold_share:.2%} of cell area, SLVT {slvt_share:.2%} of cells"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True, help="layout database (.odb, or .def with the platform's LEF)")
    parser.add_argument("--max-hold-share", type=float, default=MAX_HOLD_SHARE, help="hold-buffer area over cell area")
    parser.add_argument("--max-slvt-share", type=float, default=MAX_SLVT_SHARE, help="SLVT cells over cells")
    parser.add_argument("--dump", help=argparse.SUPPRESS)
    arguments = parser.parse_args()

    if arguments.dump:
        dump(arguments.db, arguments.dump)
        return 0
    if arguments.max_hold_share > MAX_HOLD_SHARE or arguments.max_slvt_share > MAX_SLVT_SHARE:
        parser.error("a limit may be tightened, never loosened")

    start = time.time()
    print(f"hold_buffer_share of {arguments.db}")
    try:
        problems, detail = shares(read_layout(arguments.db), arguments)
    except RuntimeError as error:
        problems, detail = [str(error)], ""
    for problem in problems:
        print(f"  problem: {problem}")
    print(f"hold_buffer_share: {time.time() - start:.0f} s")
    if problems:
        print("FAIL hold_buffer_share: " + "; ".join(problems))
        return 1
    print(f"PASS hold_buffer_share: {detail}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
