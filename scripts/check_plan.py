#!/usr/bin/env python3
"""Holds a Jaipur-SFG floorplan or placed design, and the flow settings, to the floorplan and scan plan."""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

# Plan figures
UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.02
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
SOUTH_STRIP_UM = 14.0
KEEPOUT_UM = 1.5
SRAM_MASTER = "fakeram_256x128"
SRAM_COUNT = 16
ROUTING_LAYERS = ("M1", "M7")
CORE_CHAINS = 7
CHAIN_SPREAD = 2

# Orientation of the west and east SRAM of a bank slot, top tier first
SLOT_ORIENTATIONS = {("top", "west"): "MY", ("top", "east"): "R0",
                     ("bottom", "west"): "R180", ("bottom", "east"): "MX"}

SOUTH_PINS = re.compile(r"^(req_|rsp_|cmd_|cmp_)|^core_(clk|rst_n)$")
NORTH_PINS = re.compile(r"^(ring_|scan_)|^test_mode$")
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)x")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
SCAN_FLOP = re.compile(r"^SDF")
CLOCK_GATE = re.compile(r"^ICGx")
INVERTER = re.compile(r"^(INV|CKINV)x")
RESETS = ("core_rst_n", "ring_rst_n")

PLATFORM_LEFS = ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                 "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
                 "fakeram_256x128.lef")


# Design dump, run inside openroad -python

def box_of(box):
    return [box.xMin(), box.yMin(), box.xMax(), box.yMax()]


def clock_source(inst):
    """Clock port behind a register, through buffers and clock gates."""
    iterm = inst.findITerm("CLK")
    for _ in range(200):
        net = iterm.getNet() if iterm else None
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = net.getFirstOutput()
        if driver is None:
            return None
        cell = driver.getInst().getMaster().getName()
        if CLOCK_GATE.match(cell):
            iterm = driver.getInst().findITerm("CLK")
        elif REPEATER.match(cell) and not INVERTER.match(cell):
            iterm = driver.getInst().findITerm("A")
        else:
            return None
    return None


def repeater_loads(net):
    """Input pins and ports that a net reaches through repeaters."""
    pins, ports, nets, seen = [], [], [net], set()
    while nets:
        current = nets.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        ports += [bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if REPEATER.match(inst.getMaster().getName()):
                output = inst.getFirstOutput()
                if output is not None and output.getNet() is not None:
                    nets.append(output.getNet())
            else:
                pins.append(iterm)
    return pins, ports


def repeater_source(net):
    """The instance or port that drives a net through repeaters."""
    for _ in range(200):
        if net is None:
            return None
        inputs = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if inputs:
            return inputs[0]
        driver = net.getFirstOutput()
        if driver is None:
            return None
        inst = driver.getInst()
        if not REPEATER.match(inst.getMaster().getName()):
            return inst
        net = inst.findITerm("A").getNet()
    return None


def fanin_clocks(inst, clocks):
    """Clocks of the registers in the combinational cone ahead of D."""
    found, nets, seen = set(), [inst.findITerm("D").getNet()], set()
    while nets:
        net = nets.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        driver = net.getFirstOutput()
        if driver is None:
            continue
        source = driver.getInst()
        master = source.getMaster()
        if FLOP.match(master.getName()):
            found.add(clocks.get(source.getName()))
        elif not master.isBlock() and not CLOCK_GATE.match(master.getName()):
            nets += [iterm.getNet() for iterm in source.getITerms() if iterm.isInputSignal()]
    return found


def trace_chains(block):
    clocks, scan_flops, plain_flops = {}, [], []
    for inst in block.getInsts():
        cell = inst.getMaster().getName()
        if FLOP.match(cell):
            clocks[inst.getName()] = clock_source(inst)
            (scan_flops if SCAN_FLOP.match(cell) else plain_flops).append(inst)

    chains, problems = [], []
    for index in range(CORE_CHAINS + 1):
        port = block.findBTerm(f"scan_in[{index}]")
        if port is None or port.getNet() is None:
            problems.append(f"scan_in[{index}] is missing or open")
            continue
        members, net, end = [], port.getNet(), None
        while True:
            pins, ports = repeater_loads(net)
            shift = [pin for pin in pins if pin.getMTerm().getName() == "SI"]
            ports = [name for name in ports if name.startswith("scan_out[")]
            targets = [pin.getInst().getName() for pin in shift] + ports
            if len(targets) != 1:
                problems.append(f"chain {index} forks or stops after {len(members)} flops at {net.getName()}: {targets[:4]}")
                break
            if ports:
                end = ports[0]
                break
            inst = shift[0].getInst()
            if inst.getName() in members:
                problems.append(f"chain {index} loops at {inst.getName()}")
                break
            members.append(inst.getName())
            net = inst.findITerm("QN").getNet()
            if net is None:
                problems.append(f"chain {index} stops at the open output of {inst.getName()}")
                break
        last = block.findInst(members[-1]) if members else None
        chains.append({
            "index": index,
            "end": end,
            "length": len(members),
            "clocks": sorted({str(clocks.get(name)) for name in members}),
            "members": members,
            "last_fanin_clocks": sorted(str(clock) for clock in fanin_clocks(last, clocks)) if last else [],
        })

    # Flops left out of scan must be reset synchronizer stages
    synchronizer = set()
    for _ in range(2):
        for inst in plain_flops:
            source = repeater_source(inst.findITerm("D").getNet())
            if source in RESETS or (not isinstance(source, str) and source is not None
                                    and source.getName() in synchronizer):
                synchronizer.add(inst.getName())
    return {
        "chains": chains,
        "problems": problems,
        "scan_flops": [inst.getName() for inst in scan_flops],
        "plain_flops": [inst.getName() for inst in plain_flops],
        "reset_synchronizer_flops": sorted(synchronizer),
    }


def dump(design_path, lefs, output):
    from openroad import Design, Tech
    tech = Tech()
    design = Design(tech)
    if design_path.endswith(".odb"):
        design.readDb(design_path)
    else:
        for lef in lefs:
            tech.readLef(lef)
        design.readDef(design_path)
    block = design.getBlock()
    if block is None:
        raise SystemExit(f"{design_path}: no design in the file")

    insts = []
    for inst in block.getInsts():
        master = inst.getMaster()
        halo = inst.getHalo()
        insts.append({
            "name": inst.getName(),
            "master": master.getName(),
            "type": master.getType(),
            "area": master.getWidth() * master.getHeight(),
            "status": inst.getPlacementStatus(),
            "box": box_of(inst.getBBox()),
            "orient": inst.getOrient(),
            "halo": box_of(halo) if halo is not None else None,
        })
    pins = []
    for bterm in block.getBTerms():
        boxes = [box_of(box) for bpin in bterm.getBPins() if bpin.getPlacementStatus() not in ("NONE", "UNPLACED")
                 for box in bpin.getBoxes()]
        pins.append({"name": bterm.getName(), "sig": bterm.getSigType(), "boxes": boxes})
    blockages = [box_of(blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft()]
    data = {
        "dbu": block.getDbUnitsPerMicron(),
        "die": box_of(block.getDieArea()),
        "core": box_of(block.getCoreArea()),
        "insts": insts,
        "pins": pins,
        "blockages": blockages,
        "scan": trace_chains(block),
    }
    with open(output, "w") as handle:
        json.dump(data, handle)


# Rules

class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def rule(self, name, problems, detail):
        if problems:
            self.failed += 1
            print(f"FAIL {name}: " + "; ".join(problems[:6]) + (f"; and {len(problems) - 6} more" if len(problems) > 6 else ""))
        else:
            self.passed += 1
            print(f"PASS {name}: {detail}")


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def subtract(pieces, cut):
    """Rectangles of pieces left after removing cut."""
    left = []
    for piece in pieces:
        if not overlaps(piece, cut):
            left.append(piece)
            continue
        x0, y0, x1, y1 = piece
        if cut[0] > x0:
            left.append([x0, y0, cut[0], y1])
        if cut[2] < x1:
            left.append([cut[2], y0, x1, y1])
        middle = [max(x0, cut[0]), y0, min(x1, cut[2]), y1]
        if cut[1] > y0:
            left.append([middle[0], y0, middle[2], cut[1]])
        if cut[3] < y1:
            left.append([middle[0], cut[3], middle[2], y1])
    return left


def bank_of(name):
    match = re.search(r"bank[^0-9]*?(\d+)", name.replace("\\", ""), re.IGNORECASE)
    return int(match.group(1)) if match else None


def check_design(data, stage, report):
    dbu = data["dbu"]
    die, core = data["die"], data["core"]
    srams = [inst for inst in data["insts"] if inst["master"] == SRAM_MASTER]
    label = f"{stage}"

    # Outline
    width, height = core[2] - core[0], core[3] - core[1]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    problems = []
    if height <= 0 or abs(width / height / ASPECT - 1) > ASPECT_TOLERANCE:
        problems.append(f"core {width / dbu:.2f} x {height / dbu:.2f} um is not {ASPECT}:1 within {ASPECT_TOLERANCE:.0%}")
    if die_height <= 0 or abs(die_width / die_height / ASPECT - 1) > 2 * ASPECT_TOLERANCE:
        problems.append(f"die {die_width / dbu:.2f} x {die_height / dbu:.2f} um is not {ASPECT}:1 within {2 * ASPECT_TOLERANCE:.0%}")
    report.rule(f"outline ({label})", problems,
                f"core {width / dbu:.2f} x {height / dbu:.2f} um ({width / height:.3f}:1), long side south")

    # SRAMs
    problems = []
    if len(srams) != SRAM_COUNT:
        problems.append(f"{len(srams)} {SRAM_MASTER} instances, the plan has {SRAM_COUNT}")
    for sram in srams:
        if sram["status"] not in ("PLACED", "FIRM", "LOCKED", "COVER"):
            problems.append(f"{sram['name']} is not placed")
        elif not (core[0] <= sram["box"][0] and sram["box"][2] <= core[2] and core[1] <= sram["box"][1] and sram["box"][3] <= core[3]):
            problems.append(f"{sram['name']} lies outside the core")
    report.rule(f"srams ({label})", problems, f"{len(srams)} placed inside the core")
    if problems:
        return

    # South strip
    lowest = min(sram["box"][1] for sram in srams)
    strip = (lowest - KEEPOUT_UM * dbu - core[1]) / dbu
    report.rule(f"south_strip ({label})",
                [f"{strip:.2f} um below the SRAM keep-outs, the plan needs {SOUTH_STRIP_UM}"] if strip < SOUTH_STRIP_UM else [],
                f"{strip:.2f} um below the SRAM keep-outs")

    # Keep-outs
    margin = round(KEEPOUT_UM * dbu)
    problems = []
    for sram in srams:
        box = sram["box"]
        ring = [box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin]
        halo = sram["halo"]
        if halo is not None and min(halo) >= margin:
            continue
        left = subtract([ring], box)
        for cut in data["blockages"] + [other["box"] for other in srams if other is not sram]:
            left = subtract(left, cut)
        left = [piece for piece in left if overlaps(piece, core)]
        if left:
            problems.append(f"{sram['name']} has neither a {KEEPOUT_UM} um halo nor placement blockages around it")
    if stage == "placed":
        for inst in data["insts"]:
            if inst["type"] == "BLOCK" or inst["status"] in ("NONE", "UNPLACED"):
                continue
            for sram in srams:
                box = sram["box"]
                if overlaps(inst["box"], [box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin]):
                    problems.append(f"{inst['name']} sits within {KEEPOUT_UM} um of {sram['name']}")
    report.rule(f"sram_keepout ({label})", problems, f"{KEEPOUT_UM} um kept free around every SRAM")

    # Orientation by bank slot
    problems = []
    by_height = sorted(srams, key=lambda sram: sram["box"][1])
    tiers = {"bottom": by_height[:SRAM_COUNT // 2], "top": by_height[SRAM_COUNT // 2:]}
    if max(sram["box"][1] for sram in tiers["bottom"]) >= min(sram["box"][1] for sram in tiers["top"]):
        problems.append("the SRAMs do not form two tiers")
    for tier, members in tiers.items():
        members = sorted(members, key=lambda sram: sram["box"][0])
        for position, sram in enumerate(members):
            slot, side = position // 2, ("west", "east")[position % 2]
            wanted = SLOT_ORIENTATIONS[(tier, side)]
            bank = bank_of(sram["name"])
            if bank is None:
                problems.append(f"cannot tell the bank of {sram['name']}")
            elif bank != slot:
                problems.append(f"{sram['name']} of bank {bank} stands in slot {slot}")
            if sram["orient"] != wanted:
                problems.append(f"{sram['name']} ({tier} tier, {side} of slot {slot}) is {sram['orient']}, the plan gives {wanted}")
    report.rule(f"sram_orientation ({label})", problems, "every bank slot as planned (MY, R0 above R180, MX)")

    # Pin sides
    problems = []
    for pin in data["pins"]:
        if pin["sig"] in ("POWER", "GROUND"):
            continue
        name = pin["name"]
        side = "south" if SOUTH_PINS.search(name) else "north" if NORTH_PINS.search(name) else None
        if side is None:
            problems.append(f"{name} has no side in the plan")
        elif not pin["boxes"]:
            problems.append(f"{name} is not placed")
        elif side == "south" and any(box[1] != die[1] for box in pin["boxes"]):
            problems.append(f"{name} is not on the south edge")
        elif side == "north" and any(box[3] != die[3] for box in pin["boxes"]):
            problems.append(f"{name} is not on the north edge")
    count = sum(1 for pin in data["pins"] if pin["sig"] not in ("POWER", "GROUND"))
    report.rule(f"pin_sides ({label})", problems, f"{count} pins, DCOH and core clock and reset south, ring and test north")

    # Utilization at the floorplan
    if stage == "floorplan":
        cells = sum(inst["area"] for inst in data["insts"] if inst["type"] == "CORE")
        macros = sum(inst["area"] for inst in data["insts"] if inst["type"] == "BLOCK")
        utilization = (cells + macros) / (width * height)
        report.rule(f"utilization ({label})",
                    [f"{utilization:.1%} of the core, the plan gives {UTILIZATION:.0%} within {UTILIZATION_TOLERANCE:.0%}"]
                    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE else [],
                    f"{utilization:.1%} ({cells / dbu ** 2:.0f} um2 of cells, {macros / dbu ** 2:.0f} um2 of SRAM)")

    # Scan chains after stitching
    if stage == "placed":
        check_chains(data["scan"], report)


def check_chains(scan, report):
    problems = list(scan["problems"])
    chains = scan["chains"]
    for chain in chains:
        index = chain["index"]
        wanted = "core_clk" if index < CORE_CHAINS else "ring_clk"
        if chain["end"] != f"scan_out[{index}]":
            problems.append(f"chain {index} ends at {chain['end']}")
        if chain["clocks"] != [wanted]:
            problems.append(f"chain {index} holds flops of {', '.join(chain['clocks']) or 'no clock'}, the plan gives {wanted}")
        foreign = [clock for clock in chain["last_fanin_clocks"] if clock != wanted]
        if foreign:
            problems.append(f"chain {index} ends on {chain['members'][-1]}, which captures {', '.join(foreign)}")
    chained = {name for chain in chains for name in chain["members"]}
    loose = [name for name in scan["scan_flops"] if name not in chained]
    if loose:
        problems.append(f"{len(loose)} scan flops on no chain, such as {loose[0]}")
    plain = [name for name in scan["plain_flops"] if name not in scan["reset_synchronizer_flops"]]
    if plain:
        problems.append(f"{len(plain)} flops without scan outside the reset synchronizers, such as {plain[0]}")
    held = [name for name in scan["reset_synchronizer_flops"] if name in chained]
    if held:
        problems.append(f"reset synchronizer flop {held[0]} is on a chain")
    lengths = [chain["length"] for chain in chains if chain["index"] < CORE_CHAINS]
    if len(chains) == CORE_CHAINS + 1 and lengths and max(lengths) - min(lengths) > CHAIN_SPREAD:
        problems.append(f"core chains of {min(lengths)} to {max(lengths)} flops differ by more than {CHAIN_SPREAD}")
    summary = ", ".join(str(chain["length"]) for chain in chains)
    report.rule("scan_chains (placed)", problems,
                f"8 chains of {summary} flops, 7 on core_clk and 1 on ring_clk, "
                f"{len(scan['reset_synchronizer_flops'])} reset synchronizer flops left out")


def check_config(config, report):
    name = "routing_layers (config)"
    if not os.path.isfile(config):
        report.rule(name, [f"cannot read {config}"], "")
        return
    probe = (f"include {os.path.abspath(config)}\n"
             "$(info MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER))\n"
             "$(info MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER))\n"
             "all: ;\n")
    try:
        result = subprocess.run(["make", "--no-print-directory", "-s", "-f", "-"], input=probe, text=True,
                                capture_output=True, cwd=os.path.dirname(os.path.abspath(config)))
    except OSError as error:
        report.rule(name, [f"cannot run make: {error}"], "")
        return
    if result.returncode != 0:
        report.rule(name, [f"make cannot read {config}: {result.stderr.strip()[:200]}"], "")
        return
    values = dict(line.split("=", 1) for line in result.stdout.splitlines() if "=" in line)
    low, high = values.get("MIN_ROUTING_LAYER", "").strip(), values.get("MAX_ROUTING_LAYER", "").strip()
    problems = []
    missing = [name for name, value in (("MIN_ROUTING_LAYER", low), ("MAX_ROUTING_LAYER", high)) if not value]
    if missing:
        problems.append(f"{config} sets no {' and no '.join(missing)}")
    else:
        if high != ROUTING_LAYERS[1]:
            problems.append(f"MAX_ROUTING_LAYER is {high}, signals stop at {ROUTING_LAYERS[1]}")
        if low not in ("M1", "M2"):
            problems.append(f"MIN_ROUTING_LAYER is {low}")
    report.rule(name, problems, f"signals on {low} to {high}")


def read_design(path, lefs):
    if not os.path.isfile(path):
        raise RuntimeError(f"cannot read {path}")
    with tempfile.TemporaryDirectory() as folder:
        output = os.path.join(folder, "design.json")
        command = ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__),
                   "--dump", output, "--design", path] + [item for lef in lefs for item in ("--lef", lef)]
        try:
            result = subprocess.run(command, capture_output=True, text=True)
        except OSError as error:
            raise RuntimeError(f"cannot run openroad: {error}")
        if result.returncode != 0 or not os.path.isfile(output):
            tail = (result.stdout + result.stderr).strip().splitlines()[-3:]
            raise RuntimeError(f"openroad cannot read {path}: {' '.join(tail)}")
        with open(output) as handle:
            return json.load(handle)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", help="flow settings (flow/config.mk)")
    parser.add_argument("--floorplan", help="floorplan after the scan swap (.odb or .def)")
    parser.add_argument("--placed", help="placed design after stitching (.odb or .def)")
    parser.add_argument("--lef", action="append", default=[], help="LEF for a DEF (default: the platform's)")
    parser.add_argument("--dump", help=argparse.SUPPRESS)
    parser.add_argument("--design", help=argparse.SUPPRESS)
    arguments = parser.parse_args()

    lefs = arguments.lef
    if not lefs:
        platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
        lefs = [os.path.join(platform, name) for name in PLATFORM_LEFS]

    if arguments.dump:
        dump(arguments.design, lefs, arguments.dump)
        return 0

    if not arguments.config or not (arguments.floorplan or arguments.placed):
        parser.error("give --config and at least one of --floorplan and --placed")

    report = Report()
    check_config(arguments.config, report)
    for stage, path in (("floorplan", arguments.floorplan), ("placed", arguments.placed)):
        if path is None:
            continue
        try:
            data = read_design(path, lefs)
        except RuntimeError as error:
            report.rule(f"read ({stage})", [str(error)], "")
            continue
        check_design(data, stage, report)
    print(f"check_plan: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
