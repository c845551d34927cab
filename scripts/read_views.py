#!/usr/bin/env python3
"""Reads the Jaipur-SFG hand-off views back as the chip's integrator would."""

import argparse
import filecmp
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
import time
from collections import Counter, defaultdict

# Frozen figures of the block
DESIGN = "jaipur_sfg"
DIE_UM = (322.272, 203.040)
SRAM_MASTER = "fakeram_256x128"
SRAM_COUNT = 16
SCAN_CHAINS = 8
OBSTRUCTED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYER = "M9"
FUNCTIONAL_PERIODS_PS = {"core_clk": 941.0, "ring_clk": 10000.0}

TECH_LEF = "platforms/asap7/lef/asap7_tech_1x_201209.lef"
CELL_LEFS = ("platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
             "platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
             "platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
             "platforms/asap7/lef/fakeram_256x128.lef")
LAYER_PROPERTIES = "platforms/asap7/KLayout/asap7.lyp"
LAYER_TECHNOLOGY = "platforms/asap7/KLayout/asap7.lyt"
FINAL_REPORT = "scripts/final_report.tcl"

THREADS = 2
MEMORY_FLOOR_GB = 12
MEMORY_WAIT_S = 1800

REPEATER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
RESET_PORT = re.compile(r"_rst_n$")
TEST_PORT = re.compile(r"^(scan_|test_mode$)")
SUPPLY_NAMES = ("VDD", "VSS")
CAPACITANCE_UNITS = {"PF": "pF", "FF": "fF", "NF": "nF"}


class Readback:
    def __init__(self):
        self.disagreements = []
        self.notes = []
        self.failures = []

    def section(self, title):
        print()
        print(title)
        print("-" * len(title))

    def say(self, text=""):
        print(text)

    def disagree(self, text):
        self.disagreements.append(text)
        print(f"  ** {text}")

    def note(self, text):
        self.notes.append(text)

    def fail(self, text):
        self.failures.append(text)
        print(f"  !! cannot read: {text}")


def flow_home():
    home = os.environ.get("FLOW_HOME")
    if not home or not os.path.isdir(home):
        raise RuntimeError("FLOW_HOME is not set to the OpenROAD-flow-scripts flow folder")
    return home


def require(path, what):
    if not path or not os.path.isfile(path):
        raise RuntimeError(f"{what} is missing ({path})")
    return path


def um(value):
    return f"{value:.3f}"


def wait_for_memory():
    # Routing runs share the machine, so every tool job waits until 12 GB
    # are free, for half an hour at most, and then gives up.
    deadline = time.time() + MEMORY_WAIT_S
    while True:
        with open("/proc/meminfo") as meminfo:
            fields = dict(line.split(":", 1) for line in meminfo)
        available = int(fields["MemAvailable"].split()[0]) / 2**20
        if available >= MEMORY_FLOOR_GB:
            return
        if time.time() > deadline:
            raise RuntimeError(f"only {available:.1f} GB free after {MEMORY_WAIT_S} s of waiting")
        print(f"waiting for memory: {available:.1f} GB free", file=sys.stderr)
        time.sleep(60)


def run_tool(command, log_path, timeout):
    wait_for_memory()
    environment = dict(os.environ, OMP_NUM_THREADS=str(THREADS))
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                env=environment, timeout=timeout)
    with open(log_path) as log:
        text = log.read()
    if result.returncode != 0:
        raise RuntimeError(f"{command[0]} exited {result.returncode}, log {log_path}")
    return text


def union_area(rects, clip):
    """Area of a union of rectangles inside a clip rectangle."""
    clipped = []
    for x0, y0, x1, y1 in rects:
        x0, y0 = max(x0, clip[0]), max(y0, clip[1])
        x1, y1 = min(x1, clip[2]), min(y1, clip[3])
        if x0 < x1 and y0 < y1:
            clipped.append((x0, y0, x1, y1))
    xs = sorted({x for rect in clipped for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in clipped if rect[0] <= left and rect[2] >= right)
        covered, reach = 0, None
        for low, high in spans:
            if reach is None or low > reach:
                covered += high - low
                reach = high
            elif high > reach:
                covered += high - reach
                reach = high
        area += covered * (right - left)
    return area


# LEF abstract

LEF_DUMP = r"""
read_lef {%(tech)s}
read_lef {%(abstract)s}
set db [ord::get_db]
puts "VIEW dbu [[$db getTech] getDbUnitsPerMicron]"
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    puts "VIEW macro [$master getName] [$master getType] [$master getWidth] [$master getHeight]"
    foreach mterm [$master getMTerms] {
      puts "VIEW pin [$mterm getName] [$mterm getSigType] [$mterm getIoType]"
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          set layer [expr {$layer eq "NULL" ? "via" : [$layer getName]}]
          puts "VIEW shape [$mterm getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
    }
    foreach box [$master getObstructions] {
      set layer [$box getTechLayer]
      set layer [expr {$layer eq "NULL" ? "via" : [$layer getName]}]
      puts "VIEW obstruction $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
puts "VIEW end"
"""


def core_from_def(def_path):
    """Row extent of the final DEF, in um."""
    units, rows = None, []
    with open(def_path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("ROW "):
                fields = line.split()
                x, y = int(fields[3]), int(fields[4])
                count_x, step_x = int(fields[7]), int(fields[11])
                rows.append((x, y, x + count_x * step_x))
            elif line.startswith("COMPONENTS"):
                break
    if not units or not rows:
        raise RuntimeError(f"no UNITS or ROW lines in {def_path}")
    heights = sorted({row[1] for row in rows})
    row_height = min(b - a for a, b in zip(heights, heights[1:])) if len(heights) > 1 else 0
    return (min(row[0] for row in rows) / units, heights[0] / units,
            max(row[2] for row in rows) / units, (heights[-1] + row_height) / units)


def read_pin_order(path):
    order = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.split()
            if len(fields) != 4 or not fields[0].isdigit():
                raise RuntimeError(f"{path}:{number} is not 'order edge layer pin': {line.strip()}")
            order[fields[3]] = (fields[1], fields[2], int(fields[0]))
    return order


def read_lef(views, results, scratch, report):
    lef_path = require(os.path.join(views, f"{DESIGN}.lef"), "LEF abstract")
    report.section(f"LEF abstract ({lef_path})")
    tech = require(os.path.join(flow_home(), TECH_LEF), "technology LEF")
    script = os.path.join(scratch, "lef_read.tcl")
    with open(script, "w") as tcl:
        tcl.write(LEF_DUMP % {"tech": tech, "abstract": lef_path})
    log = run_tool(["openroad", "-no_init", "-no_splash", "-threads", str(THREADS), "-exit", script],
                   os.path.join(scratch, "lef_read.log"), 600)
    lines = [line.split()[1:] for line in log.splitlines() if line.startswith("VIEW ")]
    if not lines or lines[-1] != ["end"]:
        raise RuntimeError(f"OpenROAD did not finish reading the LEF, log {scratch}/lef_read.log")
    report.say(f"  read with OpenROAD together with {tech}")

    dbu = int(lines[0][1])
    macros = [line for line in lines if line[0] == "macro"]
    if len(macros) != 1:
        raise RuntimeError(f"{len(macros)} macros in the abstract, one expected")
    _, name, kind, width, height = macros[0]
    width, height = int(width) / dbu, int(height) / dbu
    report.say(f"  macro {name}, class {kind}, size {um(width)} x {um(height)} um")
    if name != DESIGN:
        report.disagree(f"LEF macro is named {name}, not {DESIGN}")
    if kind != "BLOCK":
        report.disagree(f"LEF macro class is {kind}, not BLOCK")
    if abs(width - DIE_UM[0]) > 1e-3 or abs(height - DIE_UM[1]) > 1e-3:
        report.disagree(f"LEF size {um(width)} x {um(height)} um differs from the frozen {um(DIE_UM[0])} x {um(DIE_UM[1])}")

    pins, shapes, obstructions = {}, defaultdict(list), defaultdict(list)
    for line in lines:
        if line[0] == "pin":
            pins[line[1]] = (line[2], line[3])
        elif line[0] == "shape":
            shapes[line[1]].append((line[2], *[int(value) / dbu for value in line[3:7]]))
        elif line[0] == "obstruction":
            obstructions[line[1]].append(tuple(int(value) / dbu for value in line[2:6]))

    # Signal pins by the die edge that their shapes touch
    placed = {}
    report.say()
    report.say(f"  {'pin':<24} {'direction':<9} {'edge':<6} {'layer':<5} {'x um':>9} {'y um':>9}")
    for pin in sorted(pins, key=natural_key):
        use, direction = pins[pin]
        if use in ("POWER", "GROUND"):
            continue
        edges, layers = set(), set()
        for layer, x0, y0, x1, y1 in shapes[pin]:
            layers.add(layer)
            if abs(y0) < 1e-6:
                edges.add("south")
            if abs(y1 - height) < 1e-6:
                edges.add("north")
            if abs(x0) < 1e-6:
                edges.add("west")
            if abs(x1 - width) < 1e-6:
                edges.add("east")
        if not shapes[pin]:
            report.disagree(f"signal pin {pin} has no shape")
            continue
        x0 = min(shape[1] for shape in shapes[pin])
        x1 = max(shape[3] for shape in shapes[pin])
        y0 = min(shape[2] for shape in shapes[pin])
        y1 = max(shape[4] for shape in shapes[pin])
        edge = "/".join(sorted(edges)) or "inside"
        layer = "/".join(sorted(layers))
        placed[pin] = (edge, layer, (x0 + x1) / 2, (y0 + y1) / 2)
        report.say(f"  {pin:<24} {direction.lower():<9} {edge:<6} {layer:<5} {(x0 + x1) / 2:9.3f} {(y0 + y1) / 2:9.3f}")
        if len(edges) != 1:
            report.disagree(f"pin {pin} touches {len(edges)} die edges ({edge})")

    report.say()
    for edge in ("south", "north", "east", "west"):
        on_edge = sorted((pin for pin in placed if placed[pin][0] == edge), key=lambda pin: placed[pin][2])
        if not on_edge:
            report.say(f"  {edge} edge: no pins")
            continue
        along = [placed[pin][2] if edge in ("south", "north") else placed[pin][3] for pin in on_edge]
        steps = [b - a for a, b in zip(along, along[1:])]
        pitch = (along[-1] - along[0]) / max(len(along) - 1, 1)
        per_layer = Counter(placed[pin][1] for pin in on_edge)
        report.say(f"  {edge} edge: {len(on_edge)} pins, centres from {um(along[0])} to {um(along[-1])} um, "
                   f"mean pitch {um(pitch)} um (steps {um(min(steps or [0]))} to {um(max(steps or [0]))}), "
                   + ", ".join(f"{count} on {layer}" for layer, count in sorted(per_layer.items())))

    # Pin order against the frozen order file
    order_path = require(os.path.join(views, f"{DESIGN}_pin_order.txt"), "pin-order file")
    planned = read_pin_order(order_path)
    report.say()
    report.say(f"  pin order against {os.path.basename(order_path)} ({len(planned)} pins)")
    rank = {}
    for edge in ("south", "north", "east", "west"):
        along = 2 if edge in ("south", "north") else 3
        for position, pin in enumerate(sorted((pin for pin in placed if placed[pin][0] == edge),
                                              key=lambda pin: placed[pin][along])):
            rank[pin] = position
    planned_rank = {}
    for edge in {value[0] for value in planned.values()}:
        for position, pin in enumerate(sorted((pin for pin in planned if planned[pin][0] == edge),
                                              key=lambda pin: planned[pin][2])):
            planned_rank[pin] = position
    matches, mismatches = 0, []
    for pin in sorted(set(planned) | set(placed), key=natural_key):
        if pin not in placed:
            mismatches.append(f"{pin}: in the order file ({planned[pin][0]} {planned[pin][1]}) but not a LEF signal pin")
            continue
        if pin not in planned:
            mismatches.append(f"{pin}: LEF pin on {placed[pin][0]} {placed[pin][1]} missing from the order file")
            continue
        wrong = []
        if placed[pin][0] != planned[pin][0]:
            wrong.append(f"edge {placed[pin][0]}, planned {planned[pin][0]}")
        if placed[pin][1] != planned[pin][1]:
            wrong.append(f"layer {placed[pin][1]}, planned {planned[pin][1]}")
        if rank[pin] != planned_rank[pin]:
            wrong.append(f"position {rank[pin]} from the west, planned {planned_rank[pin]}")
        if wrong:
            mismatches.append(f"{pin}: " + ", ".join(wrong))
        else:
            matches += 1
    report.say(f"  {matches} of {len(planned)} pins match in edge, layer and order, {len(mismatches)} mismatches")
    for text in mismatches:
        report.disagree(f"pin order: {text}")

    # Obstructions
    core = None
    if results:
        core = core_from_def(require(os.path.join(results, "6_final.def"), "final DEF"))
        report.say()
        report.say(f"  core (row extent of 6_final.def): ({um(core[0])}, {um(core[1])}) to ({um(core[2])}, {um(core[3])}) um")
    else:
        report.fail("core area for the obstruction check (no --results folder with 6_final.def)")
    report.say()
    report.say(f"  obstructions on {len(obstructions)} layers")
    for layer in sorted(obstructions, key=layer_key):
        rects = obstructions[layer]
        box = (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))
        text = f"    {layer:<6} {len(rects)} rectangles, extent ({um(box[0])}, {um(box[1])}) to ({um(box[2])}, {um(box[3])}) um"
        if core:
            core_area = (core[2] - core[0]) * (core[3] - core[1])
            share = union_area(rects, core) / core_area
            text += f", covers {share:.1%} of the core"
        report.say(text)
    missing = [layer for layer in OBSTRUCTED_LAYERS if layer not in obstructions]
    extra = [layer for layer in obstructions if layer not in OBSTRUCTED_LAYERS]
    if missing:
        report.disagree(f"LEF has no obstruction on {', '.join(missing)}; the plan obstructs M1 to M7 over the core")
    if extra:
        report.disagree(f"LEF obstructs {', '.join(sorted(extra, key=layer_key))} as well; the plan obstructs M1 to M7 only")
    if core:
        for layer in OBSTRUCTED_LAYERS:
            if layer in obstructions:
                share = union_area(obstructions[layer], core) / ((core[2] - core[0]) * (core[3] - core[1]))
                if share < 0.9999:
                    report.disagree(f"{layer} obstruction covers {share:.1%} of the core, not all of it")

    # Supply pins
    report.say()
    supplies = {pin: value for pin, value in pins.items() if value[0] in ("POWER", "GROUND")}
    if not supplies:
        report.disagree("LEF abstract has no supply pins (VDD, VSS)")
    for pin in sorted(supplies):
        rects = shapes[pin]
        layers = Counter(rect[0] for rect in rects)
        widths = Counter(round(min(r[3] - r[1], r[4] - r[2]), 3) for r in rects)
        report.say(f"  supply pin {pin} ({supplies[pin][0].lower()}): {len(rects)} shapes, "
                   + ", ".join(f"{count} on {layer}" for layer, count in sorted(layers.items(), key=lambda item: layer_key(item[0]))))
        if rects:
            vertical = sum(1 for r in rects if r[4] - r[2] > r[3] - r[1])
            report.say(f"    {vertical} vertical, {len(rects) - vertical} horizontal; widths "
                       + ", ".join(f"{count} x {um(width)} um" for width, count in sorted(widths.items())))
            report.say(f"    x from {um(min(r[1] for r in rects))} to {um(max(r[3] for r in rects))} um, "
                       f"y from {um(min(r[2] for r in rects))} to {um(max(r[4] for r in rects))} um")
        if set(layers) != {SUPPLY_LAYER}:
            report.disagree(f"supply pin {pin} lies on {', '.join(sorted(layers)) or 'no layer'}, the plan has it on {SUPPLY_LAYER} alone")
    for pin in SUPPLY_NAMES:
        if pin not in supplies:
            report.disagree(f"LEF abstract has no supply pin {pin}")
    covered = [rect for pin in supplies for rect in shapes[pin]
               if union_area(obstructions.get(rect[0], []), rect[1:]) >= (rect[3] - rect[1]) * (rect[4] - rect[2]) - 1e-9]
    if covered:
        report.say(f"  {len(covered)} supply shapes lie wholly under the obstruction of their own layer")
        report.disagree(f"the {'/'.join(sorted({rect[0] for rect in covered}))} obstruction covers all {len(covered)} supply pin shapes, "
                        "so the top can run none of its own grid on that layer over the block and meets the supplies "
                        "only on the pin shapes")
    directions = {pin: value[1].lower() for pin, value in pins.items()}
    return {"pins": placed, "directions": directions}


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def layer_key(layer):
    match = re.match(r"^M(\d+)$", layer)
    return (0, int(match.group(1)), "") if match else (1, 0, layer)


# GDS

GDS_DUMP = r"""
import json, sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
tops = [cell.name for cell in layout.top_cells()]
top = layout.top_cell() if len(tops) == 1 else None
result = {"dbu": layout.dbu, "tops": tops, "cells": {}, "top_instances": {}, "top_shapes": {}, "bbox": None}
layers = {index: "%d/%d" % (layout.get_info(index).layer, layout.get_info(index).datatype)
          for index in layout.layer_indexes()}
for cell in layout.each_cell():
    shapes = {layers[index]: cell.shapes(index).size() for index in layout.layer_indexes() if cell.shapes(index).size()}
    result["cells"][cell.name] = {"shapes": shapes, "children": cell.child_cells(), "empty": cell.is_empty()}
if top is not None:
    box = top.dbbox()
    result["bbox"] = [box.left, box.bottom, box.right, box.top]
    counts = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        counts[name] = counts.get(name, 0) + (instance.size() if instance.is_regular_array() else 1)
    result["top_instances"] = counts
    result["top_shapes"] = result["cells"][top.name]["shapes"]
print("GDSJSON " + json.dumps(result))
"""


def layer_names():
    """Layer names from the kit's KLayout layer properties and its LEF/DEF layer map."""
    names = {}
    text = open(require(os.path.join(flow_home(), LAYER_PROPERTIES), "KLayout layer properties")).read()
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        source = re.search(r"<source>\s*(\d+)/(\d+)", block)
        name = re.search(r"<name>(.*?)</name>", block)
        if source and name:
            names[f"{source.group(1)}/{source.group(2)}"] = " ".join(name.group(1).split()[-2:])
    text = open(require(os.path.join(flow_home(), LAYER_TECHNOLOGY), "KLayout technology")).read()
    for name, layer in re.findall(r"'([\w.]+)\s*:\s*(\d+/\d+)'", text):
        names.setdefault(layer, name)
    return names


def read_gds(views, results, scratch, report):
    gds_path = require(os.path.join(views, f"{DESIGN}.gds"), "GDS")
    report.section(f"GDS ({gds_path})")
    python = os.environ.get("PYTHON_EXE")
    if not python:
        raise RuntimeError("PYTHON_EXE (the Python with the klayout module) is not set")
    script = os.path.join(scratch, "gds_read.py")
    with open(script, "w") as source:
        source.write(GDS_DUMP)
    log = run_tool([python, script, gds_path], os.path.join(scratch, "gds_read.log"), 1200)
    payload = [line for line in log.splitlines() if line.startswith("GDSJSON ")]
    if not payload:
        raise RuntimeError(f"klayout read gave no result, log {scratch}/gds_read.log")
    gds = json.loads(payload[0][len("GDSJSON "):])

    report.say(f"  top cells: {', '.join(gds['tops'])}; database unit {gds['dbu']} um; {len(gds['cells'])} cells")
    if gds["tops"] != [DESIGN]:
        report.disagree(f"GDS top cells are {gds['tops']}, the plan has the one top cell {DESIGN}")
    if gds["bbox"]:
        left, bottom, right, top = gds["bbox"]
        report.say(f"  bounding box ({um(left)}, {um(bottom)}) to ({um(right)}, {um(top)}) um, "
                   f"{um(right - left)} x {um(top - bottom)} (frozen die {um(DIE_UM[0])} x {um(DIE_UM[1])})")
        if max(abs(left), abs(bottom), abs(right - DIE_UM[0]), abs(top - DIE_UM[1])) > 1e-3:
            report.disagree(f"GDS bounding box ({um(left)}, {um(bottom)}) to ({um(right)}, {um(top)}) is not the frozen die")

    instances = gds["top_instances"]
    vias = {name: count for name, count in instances.items() if name.startswith("VIA")}
    fill = {name: count for name, count in instances.items() if re.search(r"FILL|DECAP", name)}
    taps = {name: count for name, count in instances.items() if "TAP" in name}
    logic = {name: count for name, count in instances.items()
             if name not in vias and name not in fill and name not in taps}
    srams = instances.get(SRAM_MASTER, 0)
    sram_cell = gds["cells"].get(SRAM_MASTER)
    report.say(f"  {SRAM_MASTER}: {srams} instances, cell "
               + ("missing" if sram_cell is None else
                  "empty (no shapes, no subcells)" if sram_cell["empty"] else
                  f"holds {sum(sram_cell['shapes'].values())} shapes"))
    if srams != SRAM_COUNT:
        report.disagree(f"GDS has {srams} {SRAM_MASTER} instances, not {SRAM_COUNT}")
    if sram_cell and sram_cell["empty"]:
        report.note(f"the GDS {SRAM_MASTER} cell is empty (the kit ships the SRAM as an abstract), "
                    "so its layout must be merged at the top")
    report.say(f"  instances in the top cell: {sum(logic.values())} logic and macro cells of {len(logic)} masters, "
               f"{sum(fill.values())} filler and decap cells, {sum(taps.values())} tap cells, "
               f"{sum(vias.values())} vias of {len(vias)} via cells")
    for name, count in sorted(fill.items(), key=lambda item: -item[1]):
        report.say(f"    fill {name:<28} {count}")
    for name, count in sorted(taps.items()):
        report.say(f"    tap  {name:<28} {count}")
    metal_fill = {name: cell for name, cell in gds["cells"].items()
                  if re.search(r"fill", name, re.I) and not re.search(r"FILLER|DECAP", name)}
    report.say(f"  metal fill cells: {len(metal_fill)}"
               + (f" ({', '.join(sorted(metal_fill)[:5])})" if metal_fill else ""))

    names = layer_names()
    present = Counter()
    for cell in gds["cells"].values():
        for layer, count in cell["shapes"].items():
            present[layer] += count
    report.say(f"  layers holding shapes ({len(present)}), shapes counted once per cell definition:")
    for layer in sorted(present, key=lambda text: tuple(int(part) for part in text.split("/"))):
        top_count = gds["top_shapes"].get(layer, 0)
        report.say(f"    {layer:<7} {names.get(layer, 'not in the kit layer map'):<16} {present[layer]:>8} "
                   f"({top_count} in the top cell)")
    unknown = [layer for layer in present if layer not in names]
    if unknown:
        report.disagree(f"GDS has layers outside the kit's layer map: {', '.join(sorted(unknown))}")
    empty = sorted(name for name, cell in gds["cells"].items() if cell["empty"])
    report.say(f"  empty cells: {', '.join(empty) if empty else 'none'}")

    if results:
        final = os.path.join(results, "6_final.gds")
        same = os.path.isfile(final) and filecmp.cmp(gds_path, final, shallow=False)
        report.say(f"  byte-identical to {final}: {'yes' if same else 'no'}")
        if not same:
            report.disagree(f"GDS view differs from {final}")
    return {"instances": logic}


# Netlist

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.wires = 0
        self.instances = {}
        self.alias = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


def parse_verilog(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = VERILOG_TOKEN.findall(text)
    netlist = Netlist()
    position = 0

    def reference():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "{":
            parts = []
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                parts.extend(reference())
            position += 1
            return parts
        if "'" in token:
            return [None]
        name = token[1:] if token.startswith("\\") else token
        if position < len(tokens) and tokens[position] == "[":
            name += "[" + tokens[position + 1] + "]"
            position += 3
        return [name]

    def statement_end():
        nonlocal position
        while tokens[position] != ";":
            position += 1
        position += 1

    while position < len(tokens):
        word = tokens[position]
        if word == "module":
            netlist.module = tokens[position + 1]
            statement_end()
        elif word == "endmodule":
            position += 1
        elif word in ("input", "output", "inout", "wire"):
            position += 1
            bits = [None]
            if tokens[position] == "[":
                high, low = int(tokens[position + 1]), int(tokens[position + 3])
                bits = list(range(min(high, low), max(high, low) + 1))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = tokens[position].lstrip("\\")
                    names = [name] if bits == [None] else [f"{name}[{bit}]" for bit in bits]
                    for each in names:
                        if word == "wire":
                            netlist.wires += 1
                        else:
                            netlist.ports[each] = word
                position += 1
            position += 1
        elif word == "assign":
            position += 1
            left = reference()
            position += 1
            right = reference()
            statement_end()
            for target, source in zip(left, right):
                if target and source and target != source:
                    netlist.alias[target] = source
        else:
            master = word
            name = tokens[position + 1].lstrip("\\")
            position += 2
            if tokens[position] == "#":
                raise RuntimeError(f"parameterised instance {name} in {path}")
            position += 1
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    raise RuntimeError(f"{path}: instance {name} of {master} has a positional connection")
                pin = tokens[position + 1].lstrip("\\")
                position += 3
                connected = [] if tokens[position] == ")" else reference()
                position += 1
                if len(connected) == 1:
                    pins[pin] = connected[0]
                else:
                    for index, net in enumerate(connected):
                        pins[f"{pin}[{len(connected) - 1 - index}]"] = net
            position += 1
            statement_end()
            netlist.instances[name] = (master, {pin: net for pin, net in pins.items() if net is not None})
    if netlist.module is None:
        raise RuntimeError(f"no module in {path}")
    return netlist


def read_cell_pins():
    """Pin directions of the kit's cells and of the SRAM, from their LEFs."""
    directions = {}
    for relative in CELL_LEFS:
        macro = pin = None
        for line in open(require(os.path.join(flow_home(), relative), "cell LEF")):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = fields[1]
                directions[macro] = {}
            elif fields[0] == "PIN" and macro:
                pin = fields[1]
            elif fields[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = fields[1]
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == macro:
                macro = pin = None
    return directions


def family(master):
    if master.startswith("fakeram"):
        return master
    base = re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)
    return re.sub(r"x[0-9p]+[a-z]*$", "", base)


def connectivity(netlist, directions):
    drivers, loads, ports = defaultdict(list), defaultdict(list), defaultdict(list)
    unknown = set()
    for name, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            net = netlist.net(net)
            direction = directions.get(master, {}).get(pin)
            if direction is None:
                unknown.add(f"{master}/{pin}")
            elif direction == "OUTPUT":
                drivers[net].append((name, pin))
            else:
                loads[net].append((name, pin))
    for port, direction in netlist.ports.items():
        ports[netlist.net(port)].append((port, direction))
    if unknown:
        raise RuntimeError(f"no LEF direction for {len(unknown)} cell pins, e.g. {sorted(unknown)[:3]}")
    return drivers, loads, ports


def trace_chain(index, netlist, directions, loads, ports, scan_masters):
    """Flops from scan_in[index] to scan_out[index], through repeaters."""
    net = netlist.net(f"scan_in[{index}]")
    members, repeaters, inversions, seen = [], 0, 0, set()
    while True:
        parent, frontier, targets = {net: None}, [net], []
        while frontier:
            current = frontier.pop()
            for port, direction in ports.get(current, []):
                if direction == "output" and port.startswith("scan_out["):
                    targets.append(("port", port, current))
            for name, pin in loads.get(current, []):
                master, pins = netlist.instances[name]
                if master in scan_masters and pin == "SI":
                    targets.append(("flop", name, current))
                elif REPEATER.match(master):
                    for output_pin, direction in directions[master].items():
                        if direction != "OUTPUT" or output_pin not in pins:
                            continue
                        output = netlist.net(pins[output_pin])
                        if output not in parent:
                            parent[output] = (current, name)
                            frontier.append(output)
        if len(targets) != 1:
            found = ", ".join(target[1] for target in targets[:4]) or "nothing"
            return members, repeaters, inversions, None, f"after {len(members)} flops the net {net} reaches {found}"
        kind, name, reached = targets[0]
        step = reached
        while parent[step] is not None:
            step, repeater = parent[step]
            repeaters += 1
            inversions += bool(INVERTER.match(netlist.instances[repeater][0]))
        if kind == "port":
            return members, repeaters, inversions, name, None
        if name in seen:
            return members, repeaters, inversions, None, f"loops back to {name}"
        seen.add(name)
        members.append(name)
        master, pins = netlist.instances[name]
        output_pin = scan_masters[master]
        inversions += output_pin == "QN"
        if output_pin not in pins:
            return members, repeaters, inversions, None, f"{name} has its {output_pin} open"
        net = netlist.net(pins[output_pin])


def read_scan_file(path):
    chains = defaultdict(list)
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        chains[int(fields[0])].append((int(fields[2]), fields[3].replace("\\", "")))
    return {chain: [name for _, name in sorted(members)] for chain, members in chains.items()}


def netlist_counts(netlist):
    nets = {netlist.net(net) for _, pins in netlist.instances.values() for net in pins.values()}
    nets |= {netlist.net(port) for port in netlist.ports}
    return len(netlist.instances), len(nets)


def signoff_netlists(signoff):
    """Netlist files that the sign-off read, from the commands it logged."""
    read = []
    for folder, prefix in (("netlist", "final"), (os.path.join("gatesim", "final"), "")):
        directory = os.path.join(signoff, folder)
        if not os.path.isdir(directory):
            continue
        for entry in sorted(os.listdir(directory)):
            if entry.startswith(prefix) and entry.endswith(".log.cmd"):
                text = open(os.path.join(directory, entry)).read()
                for path in re.findall(r'read_verilog\s+"?([^";\s]+)', text):
                    read.append((os.path.join(folder, entry), path))
    return read


def read_netlist(views, results, signoff, report):
    path = require(os.path.join(views, f"{DESIGN}.v"), "netlist")
    report.section(f"Netlist ({path})")
    directions = read_cell_pins()
    netlist = parse_verilog(path)
    drivers, loads, ports = connectivity(netlist, directions)
    instances, nets = netlist_counts(netlist)
    report.say(f"  module {netlist.module}, {len(netlist.ports)} port bits, {netlist.wires} wire bits declared, "
               f"{instances} cell instances, {nets} connected nets, {len(netlist.alias)} assign statements")
    if netlist.module != DESIGN:
        report.disagree(f"netlist module is {netlist.module}, not {DESIGN}")

    masters = Counter(master for master, _ in netlist.instances.values())
    families = Counter()
    flavours = Counter()
    for master, count in masters.items():
        families[family(master)] += count
        flavour = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
        flavours[flavour.group(1) if flavour else "macro"] += count
    report.say("  instances by master family: " + ", ".join(f"{name} {count}" for name, count in families.most_common()))
    report.say("  instances by threshold library: " + ", ".join(f"{name} {count}" for name, count in sorted(flavours.items())))
    srams = sorted(name for name, (master, _) in netlist.instances.items() if master == SRAM_MASTER)
    report.say(f"  {SRAM_MASTER} instances: {len(srams)}")
    if len(srams) != SRAM_COUNT:
        report.disagree(f"netlist has {len(srams)} {SRAM_MASTER} instances, not {SRAM_COUNT}")

    # Scan flops are the masters with SI and SE pins, whatever their family
    scan_masters = {}
    for master in masters:
        pins = directions.get(master, {})
        if "SI" in pins and "SE" in pins:
            outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
            scan_masters[master] = outputs[0] if len(outputs) == 1 else None
    flops = {master: count for master, count in masters.items() if master in scan_masters or re.match(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)", master)}
    report.say("  sequential masters: " + ", ".join(f"{master} {count}" for master, count in sorted(flops.items())))
    for master in sorted(scan_masters):
        pins = directions[master]
        report.say(f"  scan flop {master}: inputs {' '.join(sorted(pin for pin, d in pins.items() if d == 'INPUT'))}, "
                   f"outputs {' '.join(sorted(pin for pin, d in pins.items() if d == 'OUTPUT'))}")
        if scan_masters[master] is None:
            report.fail(f"scan flop {master} has no single output pin to trace the chain through")
    scan_masters = {master: pin for master, pin in scan_masters.items() if pin}
    repeater_masters = sorted({master for master in masters if REPEATER.match(master)})
    report.say(f"  repeaters followed along the chains: {len(repeater_masters)} masters ({', '.join(repeater_masters[:6])}"
               f"{' ...' if len(repeater_masters) > 6 else ''})")

    report.say()
    chained = set()
    traced = {}
    for index in range(SCAN_CHAINS):
        if f"scan_in[{index}]" not in netlist.ports or f"scan_out[{index}]" not in netlist.ports:
            report.disagree(f"scan chain {index}: port scan_in[{index}] or scan_out[{index}] is missing")
            continue
        members, repeaters, inversions, end, problem = trace_chain(index, netlist, directions, loads, ports, scan_masters)
        chained.update(members)
        traced[index] = members
        if problem:
            report.disagree(f"scan chain {index} breaks: {problem}")
            continue
        report.say(f"  chain {index}: scan_in[{index}] -> {len(members)} flops -> {end}, "
                   f"{repeaters} repeaters on the path, {'inverting' if inversions % 2 else 'non-inverting'} overall")
        if end != f"scan_out[{index}]":
            report.disagree(f"scan chain {index} ends at {end}, not scan_out[{index}]")
    scan_total = sum(count for master, count in masters.items() if master in scan_masters)
    report.say(f"  {len(chained)} of {scan_total} scan flops lie on the {SCAN_CHAINS} chains, "
               f"lengths {', '.join(str(len(traced.get(index, []))) for index in range(SCAN_CHAINS))}")
    if len(chained) != scan_total:
        report.disagree(f"{scan_total - len(chained)} scan flops are on no traced chain")

    if results:
        scan_file = os.path.join(results, "scan_chains.txt")
        if os.path.isfile(scan_file):
            listed = read_scan_file(scan_file)
            same = [index for index in traced if listed.get(index) == traced[index]]
            report.say(f"  against the flow's scan_chains.txt: {len(same)} of {len(traced)} traced chains in the same order, "
                       f"lengths there {', '.join(str(len(listed.get(index, []))) for index in range(SCAN_CHAINS))}")
            for index in traced:
                if listed.get(index) != traced[index]:
                    report.disagree(f"scan chain {index} order differs from scan_chains.txt "
                                    f"({len(traced[index])} traced, {len(listed.get(index, []))} listed)")
        else:
            report.fail(f"scan chain file {scan_file}")

    # Same netlist as the flow's and the sign-off's
    report.say()
    if results:
        final = require(os.path.join(results, "6_final.v"), "flow netlist 6_final.v")
        same = filecmp.cmp(path, final, shallow=False)
        report.say(f"  byte-identical to {final}: {'yes' if same else 'no'}")
        if not same:
            report.disagree(f"netlist view differs from the flow's {final}")
    else:
        report.fail("comparison with the flow's 6_final.v (no --results folder)")
    read = signoff_netlists(signoff) if signoff and os.path.isdir(signoff) else []
    if not read:
        report.fail(f"no sign-off netlist commands under {signoff}/netlist or gatesim/final")
    compared = set()
    for command, source in read:
        report.say(f"  sign-off {command} reads {source}")
        if not os.path.isfile(source):
            report.fail(f"netlist {source} read by the sign-off ({command}) is gone")
            continue
        if source in compared:
            continue
        export = os.path.join(os.path.dirname(source), "export.tcl")
        if os.path.isfile(export) and "write_verilog" in open(export).read():
            database = re.search(r'set ::so::odb "([^"]*)"', open(export).read())
            report.say(f"    the sign-off wrote it with write_verilog from "
                       f"{database.group(1) if database else 'its own database'} ({export})")
        other = parse_verilog(source)
        counts = netlist_counts(other)
        same = filecmp.cmp(path, source, shallow=False)
        compared.add(source)
        report.say(f"    {'byte-identical' if same else 'not byte-identical'} to the view; "
                   f"{counts[0]} instances and {counts[1]} nets against the view's {instances} and {nets}")
        if counts != (instances, nets):
            report.disagree(f"sign-off netlist {source} has {counts[0]} instances and {counts[1]} nets, "
                            f"the view {instances} and {nets}")
    simulated = os.path.join(signoff, "gatesim", "final", "flat.sv")
    build = os.path.join(signoff, "gatesim", "final", "build.log.cmd")
    # The command line may name the folder through a link of the build folder
    named = open(build).read() if os.path.isfile(build) else ""
    if os.path.isfile(build) and simulated not in named and os.path.realpath(simulated) not in named:
        report.fail(f"{build} does not name {simulated}, so the simulated netlist is unknown")
    elif os.path.isfile(simulated):
        text = open(simulated).read()
        registers = len(re.findall(r"always @\(posedge", text))
        macros = len(re.findall(rf"^{SRAM_MASTER} ", text, re.M))
        flop_total = sum(flops.values())
        report.say(f"  the gate simulation compiled {simulated} ({os.path.basename(build)}), the sign-off's flattened "
                   f"translation of that netlist: "
                   f"{registers} clocked registers and {macros} {SRAM_MASTER} instances (view {flop_total} flops, {len(srams)} SRAMs)")
        if registers != flop_total or macros != len(srams):
            report.disagree(f"simulated netlist has {registers} registers and {macros} SRAMs, the view {flop_total} and {len(srams)}")
    else:
        report.fail(f"simulated netlist {simulated}")
    return netlist, drivers, loads, ports


# SPEF

def spef_name(text):
    return re.sub(r"\\(.)", r"\1", text)


def read_spef(views, results, netlist, drivers, loads, ports, report):
    path = require(os.path.join(views, f"{DESIGN}.spef"), "SPEF")
    report.section(f"SPEF ({path})")
    header, names, nets, total = {}, {}, {}, 0.0
    section = None
    with open(path) as source:
        for line in source:
            if line.startswith("*D_NET"):
                fields = line.split()
                key = fields[1]
                nets[spef_name(names.get(key[1:], key) if key.startswith("*") else key)] = float(fields[2])
                total += float(fields[2])
                section = "nets"
            elif section == "map":
                if line.startswith("*") and not line[1].isalpha():
                    number, name = line.split(None, 1)
                    names[number[1:]] = name.strip()
                elif line.strip():
                    section = None
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section is None and line.startswith("*") and line[1:2].isalpha():
                keyword, _, value = line.partition(" ")
                header[keyword[1:]] = value.strip().replace('"', '')
    if "DESIGN" not in header:
        raise RuntimeError(f"no *DESIGN line in {path}")
    report.say(f"  *DESIGN {header['DESIGN']}, written by {header.get('PROGRAM', '?')} {header.get('VERSION', '')} "
               f"on {header.get('DATE', '?')}")
    report.say("  units: " + ", ".join(f"{unit} {header.get(unit, 'missing')}" for unit in ("T_UNIT", "C_UNIT", "R_UNIT", "L_UNIT")))
    report.say(f"  design flow: {header.get('DESIGN_FLOW', 'not given')}")
    scale, _, unit = header.get("C_UNIT", "").partition(" ")
    try:
        report.say(f"  {len(nets)} *D_NET entries, total capacitance {total * float(scale):.4f} {CAPACITANCE_UNITS.get(unit, unit)}")
    except ValueError:
        raise RuntimeError(f"the SPEF capacitance unit '{header.get('C_UNIT')}' cannot be read") from None
    if header["DESIGN"] != DESIGN:
        report.disagree(f"SPEF *DESIGN is {header['DESIGN']}, not {DESIGN}")

    # Nets of more than one pin need parasitics
    wanted, missing = 0, []
    aliases = defaultdict(set)
    for name in netlist.alias:
        aliases[netlist.net(name)].add(name)
    for net in set(drivers) | set(loads) | set(ports):
        count = len(drivers.get(net, [])) + len(loads.get(net, [])) + len(ports.get(net, []))
        if count < 2:
            continue
        wanted += 1
        if net not in nets and not any(alias in nets for alias in aliases[net]):
            missing.append(net)
    report.say(f"  netlist nets with more than one pin: {wanted}, without a *D_NET: {len(missing)}"
               + (f" (e.g. {', '.join(sorted(missing)[:5])})" if missing else ""))
    if missing:
        report.disagree(f"{len(missing)} netlist nets of two or more pins have no *D_NET in the SPEF")
    known = set(drivers) | set(loads) | set(ports) | set(netlist.alias)
    strangers = [net for net in nets if net not in known]
    report.say(f"  *D_NET entries naming no net of the netlist: {len(strangers)}"
               + (f" (e.g. {', '.join(sorted(strangers)[:5])})" if strangers else ""))

    # Extraction corner, from the final report script and the rules file
    report.say()
    script = os.path.join(flow_home(), FINAL_REPORT)
    text = open(require(script, "final report script")).read()
    corner = re.search(r"define_process_corner\s+-ext_model_index\s+(\d+)\s+(\S+)", text)
    rules_line = re.search(r"extract_parasitics\s+-ext_model_file\s+(\S+)", text)
    if not corner or not rules_line:
        raise RuntimeError(f"no define_process_corner or extract_parasitics in {script}")
    report.say(f"  {FINAL_REPORT}: define_process_corner -ext_model_index {corner.group(1)} {corner.group(2)}, "
               f"extract_parasitics -ext_model_file {rules_line.group(1)}")
    rules = None
    if results:
        report_log = os.path.join(results.replace(f"{os.sep}results{os.sep}", f"{os.sep}logs{os.sep}"), "6_report.log")
        if os.path.isfile(report_log):
            for line in open(report_log):
                if "RCX-0029" in line or "RCX-0435" in line:
                    report.say(f"  6_report.log: {line.strip()}")
                    found = re.search(r"Reading extraction model file (\S+)", line)
                    if found:
                        rules = found.group(1).rstrip(".")
        else:
            report.fail(f"flow log {report_log}")
    if rules is None:
        rules = os.path.join(flow_home(), "platforms", "asap7", "rcx_patterns.rules")
        report.say(f"  no extraction log line read, taking the platform's RCX_RULES {rules}")
    head = []
    with open(require(rules, "extraction rules")) as source:
        for line in source:
            if re.match(r"^(Metal|WIDTH|DIST)\b", line.strip()):
                break
            if line.strip():
                head.append(line.strip())
    report.say(f"  {rules} header: {' | '.join(head)}")
    density = re.search(r"DensityRate\s+(\d+)\s+(.*)", "\n".join(head))
    models = int(density.group(1)) if density else None
    named = [line for line in head if re.search(r"corner|process|typical|slow|fast|\b(SS|FF|TT)\b", line, re.I)]
    if models is not None:
        report.say(f"  the rules file holds {models} model(s) (DensityRate {density.group(2).strip()}); "
                   f"index {corner.group(1)} is DensityModel {corner.group(1)}; "
                   + ("corner names in the header: " + "; ".join(named) if named else
                      "the header names no process corner, so this is the file's one nominal RC model"))
    else:
        report.fail(f"no DensityRate line in the header of {rules}")
    report.note(f"the SPEF carries one RC corner (model {corner.group(1)} of {os.path.basename(rules)}), "
                "and both Liberty models were written with it")
    if results:
        final = os.path.join(results, "6_final.spef")
        same = os.path.isfile(final) and filecmp.cmp(path, final, shallow=False)
        report.say(f"  byte-identical to {final}: {'yes' if same else 'no'}")
        if not same:
            report.disagree(f"SPEF view differs from {final}")


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\n|[(){}:;,]|[^\s(){}:;,"]+')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0

    def body(group, outermost=False):
        nonlocal position
        while position < len(tokens):
            token = tokens[position]
            if token in ("\n", ";"):
                position += 1
                continue
            if token == "}":
                position += 1
                return
            name = token
            position += 1
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] not in (";", "\n", "}"):
                    value.append(tokens[position].strip('"'))
                    position += 1
                group.attributes[name] = " ".join(value)
            elif tokens[position] == "(":
                position += 1
                arguments = []
                while tokens[position] != ")":
                    if tokens[position] not in (",", "\n"):
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                look = position
                while look < len(tokens) and tokens[look] == "\n":
                    look += 1
                if look < len(tokens) and tokens[look] == "{":
                    position = look + 1
                    child = Group(name, arguments)
                    group.groups.append(child)
                    body(child)
                else:
                    group.attributes.setdefault(name, arguments)
            else:
                raise RuntimeError(f"{path}: unexpected '{tokens[position]}' after '{name}'")
        if not outermost:
            raise RuntimeError(f"{path}: group {group.kind} is not closed")

    while position < len(tokens) and tokens[position] == "\n":
        position += 1
    if tokens[position] != "library":
        raise RuntimeError(f"{path} does not begin with a library group")
    root = Group("file", [])
    try:
        body(root, outermost=True)
    except IndexError:
        raise RuntimeError(f"{path} ends inside a group or statement") from None
    libraries = root.find("library")
    if len(libraries) != 1:
        raise RuntimeError(f"{path} holds {len(libraries)} library groups")
    return libraries[0]


def sdc_port_clocks(path):
    """Clock of each port's input or output delay in a written SDC."""
    clocks = defaultdict(set)
    for command in sdc_commands(path):
        if command[0] in ("set_input_delay", "set_output_delay"):
            text = " ".join(command)
            clock = re.search(r"-clock\s+(?:\[get_clocks\s+\{?)?([\w]+)", text)
            port_lists = re.findall(r"\[get_ports\s+\{?([^}\]]+)\}?\]", text)
            for ports in port_lists:
                for port in ports.split():
                    if clock:
                        clocks[port].add(clock.group(1))
    return clocks


def read_liberty(views, report):
    readings = {}
    func_sdc = os.path.join(views, f"{DESIGN}_func.sdc")
    expected = sdc_port_clocks(func_sdc) if os.path.isfile(func_sdc) else {}
    # Each corner has a library for max analysis and one for min analysis
    for corner in ("slow", "slow_min", "fast", "fast_min"):
        path = os.path.join(views, f"{DESIGN}_{corner}.lib")
        report.section(f"Liberty, {corner} ({path})")
        try:
            require(path, f"{corner} Liberty")
            library = parse_liberty(path)
        except (RuntimeError, OSError, IndexError) as error:
            report.fail(f"{corner} Liberty: {error}")
            continue
        cells = library.find("cell")
        report.say(f"  library {library.arguments[0] if library.arguments else '?'}, "
                   f"time unit {library.attributes.get('time_unit', '?')}, "
                   f"capacitance unit {' '.join(library.attributes.get('capacitive_load_unit', ['?']))}, "
                   f"nominal {library.attributes.get('nom_voltage', '?')} V, {library.attributes.get('nom_temperature', '?')} C")
        if len(cells) != 1:
            report.fail(f"{corner} Liberty holds {len(cells)} cells, one expected")
            continue
        cell = cells[0]
        area = float(cell.attributes.get("area", "nan"))
        die_area = DIE_UM[0] * DIE_UM[1]
        report.say(f"  cell {cell.arguments[0]}, area {area:.3f} (die {die_area:.3f} um2)")
        if cell.arguments[0] != DESIGN:
            report.disagree(f"{corner} Liberty cell is {cell.arguments[0]}, not {DESIGN}")
        if abs(area - die_area) > 1:
            report.note(f"the {corner} Liberty area {area:.3f} is the cells' area, not the die's {die_area:.3f} um2")

        pins = []
        for group in cell.groups:
            if group.kind == "pin":
                pins.append((group.arguments[0], group.attributes.get("direction"), group))
            elif group.kind == "bus":
                for member in group.find("pin"):
                    pins.append((member.arguments[0], member.attributes.get("direction", group.attributes.get("direction")), member))
            elif group.kind == "pg_pin":
                pins.append((group.arguments[0], "pg " + group.attributes.get("pg_type", "?"), group))
        arcs, related, clocks = Counter(), Counter(), []
        per_pin = {}
        for name, direction, group in pins:
            kinds = defaultdict(set)
            if group.attributes.get("clock") == "true":
                clocks.append(name)
            for timing in group.find("timing"):
                kind = timing.attributes.get("timing_type", "combinational")
                clock = timing.attributes.get("related_pin", "")
                arcs[kind] += 1
                if clock:
                    related[clock] += 1
                kinds[kind].add(clock)
            per_pin[name] = (direction, kinds)
        directions = Counter(direction for _, direction, _ in pins)
        report.say(f"  {len(pins)} pins: " + ", ".join(f"{count} {direction}" for direction, count in sorted(directions.items())))
        report.say(f"  clock pins: {', '.join(clocks) or 'none'}")
        for name, _, group in pins:
            if name not in clocks:
                continue
            for timing in group.find("timing"):
                kind = timing.attributes.get("timing_type", "")
                if kind.endswith("clock_tree_path"):
                    rise = " ".join(next(iter(timing.find("cell_rise")), Group("", [])).attributes.get("values", ["?"]))
                    fall = " ".join(next(iter(timing.find("cell_fall")), Group("", [])).attributes.get("values", ["?"]))
                    report.say(f"    {name} {kind}: rise {rise}, fall {fall}")
        report.say(f"  timing arcs by type: " + ", ".join(f"{kind} {count}" for kind, count in arcs.most_common()))
        report.say(f"  related pins: " + ", ".join(f"{clock} {count}" for clock, count in related.most_common()))
        if not {"core_clk", "ring_clk"} <= set(related):
            report.disagree(f"{corner} Liberty has arcs related to {', '.join(related)} only, both core_clk and ring_clk expected")

        lacking, wrong_clock = [], []
        for name, (direction, kinds) in sorted(per_pin.items(), key=lambda item: natural_key(item[0])):
            setup = {clock for kind, values in kinds.items() if kind.startswith("setup_") for clock in values}
            hold = {clock for kind, values in kinds.items() if kind.startswith("hold_") for clock in values}
            launch = {clock for kind, values in kinds.items() if kind in ("rising_edge", "falling_edge") for clock in values}
            gaps = []
            if direction == "input":
                if not setup:
                    gaps.append("no setup")
                if not hold:
                    gaps.append("no hold")
                seen = setup | hold
            elif direction == "output":
                if not launch:
                    gaps.append("no clock-to-output")
                seen = launch
            else:
                seen = set()
            if gaps:
                kind = ("clock" if name in clocks else "supply" if name in SUPPLY_NAMES else
                        "reset" if RESET_PORT.search(name) else "test" if TEST_PORT.match(name) else "functional")
                lacking.append((name, direction, kind, gaps))
            if expected.get(name) and seen and not seen <= expected[name]:
                wrong_clock.append(f"{name} arcs to {', '.join(sorted(seen))}, SDC clock {', '.join(sorted(expected[name]))}")
        report.say(f"  {'port':<20} {'bits':>4} {'direction':<9} arcs and related clocks")
        buses = defaultdict(list)
        for name, (direction, kinds) in per_pin.items():
            buses[re.sub(r"\[\d+\]$", "", name)].append((direction, kinds))
        for base in sorted(buses, key=natural_key):
            members = buses[base]
            directions_seen = "/".join(sorted({str(direction) for direction, _ in members}))
            arcs_seen = Counter()
            for _, kinds in members:
                for kind, values in kinds.items():
                    for clock in values:
                        arcs_seen[f"{kind} {clock}".strip()] += 1
            summary = ", ".join(f"{text} x{count}" for text, count in sorted(arcs_seen.items())) or "none"
            report.say(f"  {base:<20} {len(members):>4} {directions_seen:<9} {summary}")
        report.say(f"  ports without the full set of arcs: {len(lacking)}")
        for name, direction, kind, gaps in lacking:
            report.say(f"    {name:<20} {direction:<10} {kind:<10} {', '.join(gaps)}")
        functional = [item for item in lacking if item[2] == "functional"]
        for name, direction, _, gaps in functional:
            report.disagree(f"{corner} Liberty: functional {direction} {name} has {', '.join(gaps)}")
        supplies = [item[0] for item in lacking if item[2] == "supply" and item[1] == "input"]
        if supplies:
            report.note(f"the {corner} Liberty gives {', '.join(supplies)} as plain input pins with no pg_pin group")
        report.say(f"  ports whose arcs name another clock than their functional-mode SDC delay: {len(wrong_clock)}")
        for text in wrong_clock:
            report.disagree(f"{corner} Liberty: {text}")
        readings[corner] = {name: (direction, {kind: len(values) for kind, values in kinds.items()})
                            for name, (direction, kinds) in per_pin.items()}
    if "slow" in readings:
        for corner in [corner for corner in readings if corner != "slow"]:
            differing = sorted(name for name in set(readings["slow"]) | set(readings[corner])
                               if readings["slow"].get(name) != readings[corner].get(name))
            if differing:
                report.disagree(f"slow and {corner} Liberty differ in pins or arc kinds on {len(differing)} pins "
                                f"(e.g. {', '.join(differing[:5])})")
            else:
                report.say(f"\n  slow and {corner} Liberty carry the same pins and the same arc kinds on each pin")
    return readings


# SDC

SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency", "set_clock_transition",
    "set_propagated_clock", "set_input_delay", "set_output_delay", "set_false_path", "set_multicycle_path",
    "set_max_delay", "set_min_delay", "set_clock_groups", "set_case_analysis", "set_load", "set_driving_cell",
    "set_input_transition", "set_timing_derate", "set_max_transition", "set_max_capacitance", "set_max_fanout",
    "current_design", "set_units", "set_disable_timing", "set_ideal_network", "set_drive", "set_wire_load_model",
    "set_operating_conditions", "set_sense", "set", "if", "foreach", "for", "proc", "puts", "expr", "unset",
    "lappend", "list", "return", "global", "source", "}", "{", "else", "elseif",
}
EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_clock_groups")


def sdc_commands(path):
    text = open(path).read().replace("\\\n", " ")
    commands = []
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        commands.append(line.split())
    return commands


def read_sdc(views, report):
    files = sorted(entry for entry in os.listdir(views) if entry.endswith(".sdc"))
    report.section(f"SDC ({len(files)} files: {', '.join(files)})")
    if not files:
        raise RuntimeError(f"no SDC file in {views}")
    for mode in ("func", "shift"):
        if f"{DESIGN}_{mode}.sdc" not in files:
            report.disagree(f"no SDC for the {mode} mode ({DESIGN}_{mode}.sdc)")
    for entry in files:
        path = os.path.join(views, entry)
        commands = sdc_commands(path)
        counts = Counter(command[0] for command in commands)
        report.say(f"  {entry}: {len(commands)} commands")
        for command in commands:
            if command[0] == "create_clock":
                text = " ".join(command)
                name = re.search(r"-name\s+(\S+)", text)
                period = re.search(r"-period\s+(\S+)", text)
                port = re.search(r"\[get_ports\s+\{?([^}\]]+)\}?\]", text)
                report.say(f"    clock {name.group(1) if name else '?'}: period {period.group(1) if period else '?'} "
                           f"on {port.group(1).strip() if port else 'no port'}")
                if entry.endswith("_func.sdc") and name and period and name.group(1) in FUNCTIONAL_PERIODS_PS:
                    planned = FUNCTIONAL_PERIODS_PS[name.group(1)]
                    try:
                        value = float(period.group(1))
                    except ValueError:
                        value = None
                    if value is None or abs(value - planned) > 0.01:
                        report.disagree(f"{entry}: {name.group(1)} period {period.group(1)}, planned {planned:g} ps")
        generated = counts["create_generated_clock"]
        report.say(f"    generated clocks {generated}, set_input_delay {counts['set_input_delay']}, "
                   f"set_output_delay {counts['set_output_delay']}")
        report.say("    exceptions: " + ", ".join(f"{name} {counts[name]}" for name in EXCEPTIONS))
        report.say(f"    set_case_analysis {counts['set_case_analysis']}, set_clock_uncertainty {counts['set_clock_uncertainty']}, "
                   f"set_timing_derate {counts['set_timing_derate']}, set_load {counts['set_load']}, "
                   f"set_driving_cell {counts['set_driving_cell']}")
        referring = [command for command in commands if "-reference_pin" in command]
        pins = {pin for command in referring
                for pin in re.findall(r"-reference_pin\s+\[get_pins\s+\{?([^{}\s]+)\}?\]", " ".join(command))}
        if referring:
            report.say(f"    {len(referring)} port delays use -reference_pin, on {len(pins)} internal clock pins "
                       f"({', '.join(sorted(pins)[:2])})")
            report.note(f"{entry} times {len(referring)} port delays with -reference_pin on {len(pins)} internal pins, "
                        "which resolve against the netlist only, not against the Liberty model")
        sourced = [command[1] for command in commands if command[0] == "source" and len(command) > 1]
        if sourced:
            report.say(f"    sources {', '.join(sourced)}")
            report.disagree(f"{entry} sources {', '.join(sourced)}, a file outside the views")
        foreign = sorted({command[0] for command in commands if command[0] not in SDC_COMMANDS}
                         | {call for command in commands for call in re.findall(r"\[([A-Za-z_]\w*)", " ".join(command))
                            if call not in SDC_COMMANDS and not call.startswith(("get_", "all_"))
                            and call not in ("info", "list", "expr", "concat")})
        if foreign:
            report.say(f"    commands outside SDC and plain Tcl: {', '.join(foreign)}")
            report.disagree(f"{entry} calls {', '.join(foreign)}, which is not SDC")


def read_clock_table(views, report):
    path = require(os.path.join(views, f"{DESIGN}_clock_table.rst"), "clock table")
    report.section(f"Clock table ({path})")
    lines = open(path).read().splitlines()
    report.say(f"  present, {len(lines)} lines; the first 10:")
    for line in lines[:10]:
        report.say(f"    {line}")


# Views against each other

def compare_instances(netlist, gds, report):
    report.section("GDS against the netlist")
    masters = Counter(master for master, _ in netlist.instances.values())
    placed = gds["instances"]
    differing = sorted(name for name in set(masters) | set(placed) if masters.get(name, 0) != placed.get(name, 0))
    report.say(f"  {sum(masters.values())} netlist instances, {sum(placed.values())} logic and macro instances in the GDS, "
               f"{len(differing)} masters differ in count")
    for name in differing:
        report.say(f"    {name}: {masters.get(name, 0)} in the netlist, {placed.get(name, 0)} in the GDS")
    if differing:
        report.disagree(f"GDS and netlist instance counts differ for {len(differing)} masters")


def compare_directions(lef, netlist, liberty, report):
    report.section("Port directions in the LEF, the netlist and the Liberty models")
    names = set(netlist.ports) | set(lef["directions"])
    for pins in liberty.values():
        names |= set(pins)
    disagreeing = []
    for name in sorted(names, key=natural_key):
        seen = {"LEF": lef["directions"].get(name), "netlist": netlist.ports.get(name)}
        for corner, pins in liberty.items():
            seen[f"{corner} Liberty"] = pins.get(name, (None,))[0]
        if len(set(seen.values())) != 1:
            disagreeing.append((name, ", ".join(f"{view} {direction or 'absent'}" for view, direction in seen.items())))
    report.say(f"  {len(names)} ports, {len(names) - len(disagreeing)} agree")
    for name, text in disagreeing:
        report.say(f"    {name}: {text}")
    signals = [name for name, _ in disagreeing if name not in SUPPLY_NAMES]
    if signals:
        report.disagree(f"{len(signals)} signal ports differ in direction or presence between the views ({', '.join(signals[:5])})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", metavar="VIEWS_DIR")
    parser.add_argument("--results", metavar="FLOW_RESULTS_DIR",
                        help="the flow's results folder (6_final.*), by default flow/results/asap7/jaipur_sfg/base beside VIEWS_DIR")
    parser.add_argument("--signoff", metavar="SIGNOFF_DIR",
                        help="the sign-off's output folder, by default signoff/jaipur_sfg beside VIEWS_DIR")
    parser.add_argument("--scratch", metavar="DIR", help="folder for the generated tool scripts and their logs")
    arguments = parser.parse_args()

    started = time.time()
    views = os.path.abspath(arguments.views)
    results = os.path.abspath(arguments.results or os.path.join(views, "..", "flow", "results", "asap7", DESIGN, "base"))
    signoff = os.path.abspath(arguments.signoff or os.path.join(views, "..", "signoff", DESIGN))
    report = Readback()
    print(f"Hand-off views of {DESIGN} in {views}")
    print(f"flow results: {results or 'not given'}; sign-off output: {signoff}")
    if not os.path.isdir(views):
        print(f"views folder {views} does not exist", file=sys.stderr)
        return 1
    if results and not os.path.isdir(results):
        report.fail(f"flow results folder {results} does not exist")
        results = None

    scratch = tempfile.mkdtemp(prefix="read_views_", dir=arguments.scratch)

    def attempt(title, reading, *extra):
        try:
            return reading(*extra)
        except Exception as error:
            report.fail(f"{title}: {type(error).__name__}: {error}")
            return None

    lef = attempt("LEF abstract", read_lef, views, results, scratch, report)
    gds = attempt("GDS", read_gds, views, results, scratch, report)
    parsed = attempt("netlist", read_netlist, views, results, signoff, report)
    if parsed:
        attempt("SPEF", read_spef, views, results, *parsed, report)
    else:
        report.fail("SPEF: its net check needs the netlist, which could not be read")
    liberty = attempt("Liberty", read_liberty, views, report)
    attempt("SDC", read_sdc, views, report)
    attempt("clock table", read_clock_table, views, report)
    if parsed and gds:
        attempt("GDS against the netlist", compare_instances, parsed[0], gds, report)
    if lef and parsed and liberty:
        attempt("port directions", compare_directions, lef, parsed[0], liberty, report)

    if report.failures:
        report.say(f"\nTool scripts and logs are kept in {scratch}")
    else:
        shutil.rmtree(scratch)

    report.section("Summary")
    report.say(f"  disagreements with the plan: {len(report.disagreements)}")
    for text in report.disagreements:
        report.say(f"    - {text}")
    report.say(f"  points for the integrator: {len(report.notes)}")
    for text in report.notes:
        report.say(f"    - {text}")
    report.say(f"  readings that could not be made: {len(report.failures)}")
    for text in report.failures:
        report.say(f"    - {text}")
    report.say(f"  read in {time.time() - started:.0f} s")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
