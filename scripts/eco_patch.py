#!/usr/bin/env python3
"""Functional patch of a routed database from two synthesized netlists.

Endpoints are register D pins, clock gate enables, macro inputs and output
ports, and leaves are register outputs, input ports and macro outputs,
matched by name. Equality is proven by structure or by ABC's SAT sweep on a
miter.
"""
import argparse
import glob
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist import Library, Netlist, Simulation, base_register_name, structure, write_logic  # noqa: E402

LIBERTY = [
    "asap7sc7p5t_*_LVT_SS_nldm_*.lib*",
    "asap7sc7p5t_*_SLVT_SS_nldm_*.lib*",
    "asap7sc7p5t_SEQ_*VT_SS_nldm_220123.lib",
    "fakeram_256x128.lib",
]

WIDTH = 8192


def library(platform):
    return Library([os.path.join(platform, "lib", "NLDM", pattern) for pattern in LIBERTY])


def endpoint_values(netlist, values, value):
    result = {}
    for key, net in netlist.endpoints().items():
        if net is None:
            result[key] = None
        elif net in values:
            result[key] = values[net]
        else:
            result[key] = value(net)
    return result


def leaf_keys(netlist):
    keys = set()
    for net in set(netlist.drivers) | set(netlist.loads):
        key = netlist.leaf(net)
        if key is not None and key[0] not in ("constant", "undriven"):
            keys.add(key)
    return keys


def prove(gold, gate, pairs, folder, platform, constants=None):
    """Indices of the (gold net, gate net) pairs proven equal.

    Pairs alike in structure are equal as they stand. The rest go into one
    miter, XOR a pair, that ABC sweeps with SAT (&fraig): a pair is proven
    where its XOR becomes constant 0.
    """
    gold_hashes, gold_hash = structure(gold, constants)
    gate_hashes, gate_hash = structure(gate, constants)
    proven = {index for index, (gold_net, gate_net) in enumerate(pairs)
              if gold_hash(gold_net) == gate_hash(gate_net)}
    rest = [index for index in range(len(pairs)) if index not in proven]
    print(f"eco: {len(proven)} of {len(pairs)} pairs alike in structure, {len(rest)} go to ABC")
    if not rest:
        return proven
    os.makedirs(folder, exist_ok=True)
    leaves = {key: f"l{index}" for index, key in enumerate(sorted(leaf_keys(gold) | leaf_keys(gate)))}
    write_logic(gold, os.path.join(folder, "gold.v"), "gold", leaves,
                [(f"g{index}", pairs[index][0]) for index in rest], "g_", constants)
    write_logic(gate, os.path.join(folder, "gate.v"), "gate", leaves,
                [(f"h{index}", pairs[index][1]) for index in rest], "h_", constants)
    with open(os.path.join(folder, "miter.v"), "w") as out:
        outputs = [f"d{index}" for index in rest]
        out.write(f"module miter ({', '.join(list(leaves.values()) + outputs)});\n")
        for port in leaves.values():
            out.write(f"  input {port};\n")
        for index in rest:
            out.write(f"  output d{index};\n  wire g{index}, h{index};\n  assign d{index} = g{index} ^ h{index};\n")
        connections = [f".{port}({port})" for port in leaves.values()]
        out.write(f"  gold gold_side ({', '.join(connections + [f'.g{index}(g{index})' for index in rest])});\n")
        out.write(f"  gate gate_side ({', '.join(connections + [f'.h{index}(h{index})' for index in rest])});\n")
        out.write("endmodule\n")
    with open(os.path.join(folder, "pairs.txt"), "w") as out:
        for index in rest:
            out.write(f"d{index} {pairs[index][0]} {pairs[index][1]}\n")
    libraries = sorted(path for pattern in LIBERTY[:2]
                       for path in glob.glob(os.path.join(platform, "lib", "NLDM", pattern)))
    script = [f"read_liberty -ignore_miss_func {path}" for path in libraries] + [
        "read_verilog gold.v gate.v miter.v",
        "hierarchy -top miter",
        "flatten",
        "proc",
        "techmap",
        "aigmap",
        "opt_clean",
        "write_aiger -map miter.map miter.aig",
    ]
    with open(os.path.join(folder, "miter.ys"), "w") as out:
        out.write("\n".join(script) + "\n")
    run(["yosys", "-q", "-l", "yosys.log", "-s", "miter.ys"], folder)
    run(["yosys-abc", "-c", "read_aiger miter.aig; print_stats; &get -n; &fraig -x; &put; print_stats; "
         "write_blif swept.blif"], folder, "abc.log")
    ports = {}
    with open(os.path.join(folder, "miter.map")) as source:
        for line in source:
            fields = line.split()
            if fields[0] == "output":
                ports[f"po{int(fields[1]):0{len(str(len(rest) - 1))}d}"] = int(fields[3][1:])
    if len(ports) != len(rest):
        raise SystemExit(f"eco: {len(ports)} miter outputs in {folder}/miter.map for {len(rest)} pairs")
    with open(os.path.join(folder, "swept.blif")) as source:
        lines = source.read().replace("\\\n", " ").split("\n")
    zero = set()
    for number, line in enumerate(lines):
        fields = line.split()
        if len(fields) == 2 and fields[0] == ".names" and fields[1] in ports:
            cover = lines[number + 1].strip() if number + 1 < len(lines) else ""
            if cover in ("0", "") or cover.startswith("."):
                zero.add(ports[fields[1]])
    print(f"eco: ABC proved {len(zero)} of {len(rest)} pairs equal")
    return proven | zero


def run(command, folder, log_name="run.log"):
    with open(os.path.join(folder, log_name), "w") as log:
        result = subprocess.run(command, cwd=folder, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise SystemExit(f"eco: {command[0]} failed, see {folder}/{log_name}")


def describe(key):
    if key[0] == "register":
        return key[1]
    if key[0] in ("output", "port"):
        return f"{key[0]} {key[1]}"
    return "/".join(key[1:])


def fan_in_cone(netlist, net):
    """Logic cells between the net and the registers, ports and macros behind it."""
    cells = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current is None or current in seen or netlist.leaf(current) is not None:
            continue
        seen.add(current)
        name, _ = netlist.drivers[current]
        if name in cells:
            continue
        cells.add(name)
        cell, pins = netlist.cells[name]
        for pin in netlist.library.inputs[cell]:
            stack.append(pins.get(pin))
    return cells


def differences(old, new, folder, platform):
    old_points = old.endpoints()
    new_points = new.endpoints()
    added = sorted(key for key in new_points if key not in old_points)
    removed = sorted(key for key in old_points if key not in new_points)
    common = sorted(key for key in new_points if key in old_points)
    pairs = [(old_points[key], new_points[key]) for key in common]
    proven = prove(old, new, pairs, folder, platform)
    changed = [key for index, key in enumerate(common) if index not in proven]
    return added, removed, changed, len(common), len(proven)


def compare(arguments):
    lib = library(arguments.platform)
    old = Netlist(arguments.old, lib)
    new = Netlist(arguments.new, lib)
    added, removed, changed, common, attempted = differences(old, new, arguments.work, arguments.platform)
    endpoints = new.endpoints()
    registers = {key for key in endpoints if key[0] == "register"}
    print(f"eco_compare: {len(old.registers())} registers in {arguments.old}")
    print(f"eco_compare: {len(new.registers())} registers in {arguments.new}")
    print(f"eco_compare: {common} endpoints in both, {attempted} proven equal, {len(changed)} not proven equal")
    simulation = Simulation(WIDTH)
    old_values, old_value = simulation.run(old)
    new_values, new_value = simulation.run(new)
    old_points = endpoint_values(old, old_values, old_value)
    new_points = endpoint_values(new, new_values, new_value)
    shown = sum(1 for key in changed if old_points[key] != new_points[key])
    print(f"eco_compare: {shown} of the {len(changed)} differ on {WIDTH} random patterns, "
          f"{len(changed) - shown} are undecided and taken as changed")
    union = set()
    for title, keys in (("new", added), ("removed", removed), ("changed", changed)):
        print(f"eco_compare: {len(keys)} {title} endpoints"
              f" ({sum(1 for key in keys if key in registers or key[0] == 'register')} registers)")
        for key in keys:
            if title == "removed":
                print(f"  {title} {describe(key)}")
                continue
            cone = fan_in_cone(new, endpoints[key])
            union |= cone
            print(f"  {title} {describe(key)}: {len(cone)} cells in the fan-in cone")
    print(f"eco_compare: {len(union)} cells in the union of the new and changed fan-in cones")
    return 1 if removed else 0


def net_in_final(old, final, net):
    """The final netlist's net that carries the released netlist's net."""
    seen = set()
    while True:
        if net in seen:
            raise ValueError(f"buffer loop at {net}")
        seen.add(net)
        if net.startswith("1'"):
            return None
        driver = old.drivers.get(net)
        if driver is None:
            raise ValueError(f"net {net} has no driver in the released netlist")
        name, pin = driver
        if name == "":
            return net
        if name in final.cells:
            final_cell, final_pins = final.cells[name]
            old_cell = old.cells[name][0]
            kind = old.library.kind(old_cell)
            if kind == "logic" and old.library.functions[(old_cell, pin)] != final.library.functions.get((final_cell, pin)):
                raise ValueError(f"{name} is {old_cell} released and {final_cell} in the final netlist")
            if final_pins.get(pin) is None:
                raise ValueError(f"{name}/{pin} is open in the final netlist")
            return final_pins[pin]
        old_cell, pins = old.cells[name]
        if old.library.kind(old_cell) == "logic" and old.library.functions[(old_cell, pin)] == "A":
            net = pins["A"]
            continue
        raise ValueError(f"{name} ({old_cell}) drives {net} and is gone from the final netlist")


def plan(arguments):
    lib = library(arguments.platform)
    old = Netlist(arguments.old, lib)
    new = Netlist(arguments.new, lib)
    final = Netlist(arguments.final, lib)
    added, removed, changed, _, _ = differences(old, new, os.path.join(arguments.work, "endpoints"),
                                                arguments.platform)
    simulation = Simulation(WIDTH)
    old_values, old_value = simulation.run(old)
    new_values, new_value = simulation.run(new)
    if removed:
        raise SystemExit(f"eco_plan: {len(removed)} endpoints of the released netlist are gone: "
                         f"{[describe(key) for key in removed[:5]]}")

    # Released nets by value; a new net with the same value, once proven
    # equal, reuses the released one instead of a copy
    released = {}
    for net, value in old_values.items():
        released.setdefault(value, net)
    for net in old.drivers:
        key = old.leaf(net)
        if key is not None:
            released.setdefault(old_value(net), net)
    endpoints = new.endpoints()
    cone_nets = set()
    stack = [endpoints[key] for key in added + changed]
    while stack:
        net = stack.pop()
        if net is None or net in cone_nets or net.startswith("1'"):
            continue
        cone_nets.add(net)
        driver = new.drivers.get(net)
        if driver and driver[0] and new.leaf(net) is None:
            cell, pins = new.cells[driver[0]]
            stack.extend(pins.get(pin) for pin in lib.inputs[cell])
    candidates = []
    for net in sorted(cone_nets):
        value = new_values[net] if net in new_values else new_value(net)
        if value in released:
            candidates.append((released[value], net))
    proven = prove(old, new, candidates, os.path.join(arguments.work, "reuse"), arguments.platform)
    reusable = {candidates[index][1]: candidates[index][0] for index in proven}
    print(f"eco_plan: {len(cone_nets)} nets in the new cones, {len(candidates)} alike on random patterns, "
          f"{len(reusable)} proven equal to a released net")

    old_register = {base_register_name(name): name for name in old.registers()}
    new_register = {base_register_name(name): name for name in new.registers()}
    new_flops = [new_register[key[1]] for key in added if key[0] == "register"]
    new_flop_set = set(new_flops)
    lines = []
    net_names = {}
    gate_names = {}
    counter = {"gate": 0, "net": 0}

    def fresh(kind):
        counter[kind] += 1
        return f"eco_1_1_{kind}_{counter[kind]}"

    def reference(net):
        """Reference to the final netlist's net, or a new net, that carries a new netlist's net."""
        if net in net_names:
            return net_names[net]
        driver = new.drivers.get(net)
        if net.startswith("1'"):
            name = fresh("gate")
            net_names[net] = f"new:{fresh('net')}"
            tie = "TIEHIx1_ASAP7_75t_L" if net.endswith("1") else "TIELOx1_ASAP7_75t_L"
            lines.append(f"gate {name} {tie} {'H' if net.endswith('1') else 'L'}={net_names[net]}")
            return net_names[net]
        if driver and driver[0] in new_flop_set:
            net_names[net] = f"new:{fresh('net')}"
            return net_names[net]
        match = reusable.get(net)
        if match is not None:
            final_net = net_in_final(old, final, match)
            if final_net is not None:
                net_names[net] = f"db:{final_net}"
                return net_names[net]
        if driver is None or driver[0] == "" or new.kind(driver[0]) != "logic":
            raise ValueError(f"net {net} of the new netlist has no counterpart in the final netlist")
        name, pin = driver
        cell, pins = new.cells[name]
        net_names[net] = f"new:{fresh('net')}"
        gate = fresh("gate")
        gate_names[name] = gate
        connections = [f"{pin}={net_names[net]}"]
        for other in lib.outputs[cell]:
            if other != pin and pins.get(other):
                raise ValueError(f"{name} ({cell}) has a second output in use")
        for input_pin in lib.inputs[cell]:
            if pins.get(input_pin):
                connections.append(f"{input_pin}={reference(pins[input_pin])}")
        lines.append(f"gate {gate} {cell} {' '.join(connections)}")
        return net_names[net]

    sys.setrecursionlimit(100000)
    for name in new_flops:
        cell, pins = new.cells[name]
        scan_cell = cell.replace("DFFHQNx", "SDFHx")
        if not scan_cell.startswith("SDFHx"):
            raise ValueError(f"new register {name} is a {cell}, which has no scan twin")
        clock = clock_source(new, pins["CLK"])
        lines.append(f"flop {name} {scan_cell} QN={reference(pins['QN'])} clock={clock}")
        siblings = [other for other in sorted(old.registers())
                    if clock_source(old, old.cells[other][1]["CLK"]) == clock]
        if not siblings:
            raise ValueError(f"no released register shares the clock of {name} ({clock})")
        for other in siblings:
            lines.append(f"sibling {name} {other}")

    for key in added + changed:
        net = endpoints[key]
        if key[0] == "register":
            name = new_register[key[1]]
            target = name if name in new_flop_set else old_register[key[1]]
            lines.append(f"connect {target} D {reference(net)}")
        elif key[0] in ("macro", "clock_gate"):
            lines.append(f"connect {key[1]} {key[2]} {reference(net)}")
        else:
            raise ValueError(f"changed {describe(key)} needs a connection this plan cannot make")

    gates = sum(1 for line in lines if line.startswith("gate "))
    with open(arguments.out, "w") as out:
        out.write(f"# {len(new_flops)} new registers, {len(changed)} changed endpoints, {gates} new gates\n")
        out.write("\n".join(lines) + "\n")
    print(f"eco_plan: {len(new_flops)} new registers, {len(changed)} changed endpoints, "
          f"{gates} new gates, {sum(1 for ref in net_names.values() if ref.startswith('db:'))} reused nets; "
          f"written to {arguments.out}")
    return 0


def clock_source(netlist, net):
    while True:
        driver = netlist.drivers.get(net)
        if driver is None:
            raise ValueError(f"clock net {net} is undriven")
        name, pin = driver
        if name == "":
            return net
        cell, pins = netlist.cells[name]
        if netlist.library.kind(cell) == "clock_gate":
            return name
        if netlist.library.functions.get((cell, pin)) == "A":
            net = pins["A"]
            continue
        raise ValueError(f"clock net {net} is driven by {name} ({cell})")


def check(arguments):
    lib = library(arguments.platform)
    new = Netlist(arguments.new, lib)
    patched = Netlist(arguments.patched, lib)
    new_points = new.endpoints()
    patched_points = patched.endpoints()

    # Clock gates that the tree builder cloned answer for their original
    originals = {}
    for key in patched_points:
        match = re.match(r"(.*)_copy\d+$", key[1]) if key[0] == "clock_gate" else None
        if match and (key[0], match.group(1), key[2]) in new_points:
            originals[key] = (key[0], match.group(1), key[2])
    ignored = {key for key in patched_points if key[0] == "output" and key[1].startswith("scan_out")}
    missing = sorted(key for key in new_points if key not in patched_points)
    extra = sorted(key for key in patched_points
                   if key not in new_points and key not in originals and key not in ignored)
    compared = sorted(key for key in patched_points if key not in ignored and (key in new_points or key in originals))
    pairs = [(new_points[originals.get(key, key)], patched_points[key]) for key in compared]
    # Shift is off: a scan flop then takes D, as in functional mode
    constants = {("port", "scan_en"): 0}
    proven = prove(new, patched, pairs, arguments.work, arguments.platform, constants)
    unproven = [key for index, key in enumerate(compared) if index not in proven]
    kinds = {}
    for key in compared:
        kinds[key[0]] = kinds.get(key[0], 0) + 1
    print(f"eco_check: {len(compared)} endpoints compared, scan_en held at 0: "
          + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
          + f" ({len(originals)} of the clock gates are clones)")
    for title, keys in (("missing", missing), ("extra", extra), ("unproven", unproven)):
        print(f"eco_check: {len(keys)} {title}")
        for key in keys[:50]:
            print(f"  {title} {describe(key)}")
    failed = missing or extra or unproven
    print(f"eco_check: {'FAIL' if failed else 'PASS'}: {len(proven)} of {len(compared)} endpoints proven equal")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("compare")
    command.add_argument("old")
    command.add_argument("new")
    command.add_argument("--work", required=True)
    command = commands.add_parser("plan")
    command.add_argument("old")
    command.add_argument("new")
    command.add_argument("final")
    command.add_argument("--work", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("check")
    command.add_argument("new")
    command.add_argument("patched")
    command.add_argument("--work", required=True)
    arguments = parser.parse_args()
    return {"compare": compare, "plan": plan, "check": check}[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
