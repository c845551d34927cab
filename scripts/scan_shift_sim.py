#!/usr/bin/env python3
"""Scan shift simulation of a jaipur_sfg netlist through every chain."""

import argparse
import hashlib
import os
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TESTBENCH = os.path.join(ROOT, "tests", "scan_shift_tb.sv")
SRAM_MODEL = os.path.join(ROOT, "tests", "fakeram_256x128_model.v")
SRAM_MASTER = "fakeram_256x128"
CHAIN_CLOCKS = ["core_clk"] * 7 + ["ring_clk"]
MIN_EXTRA = 64

LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(R|L|SL))\s+\S")
INSTANCE = re.compile(r"^\s*(\w+)\s+\\?\S+\s*\(")
CLOCK_GATE = re.compile(r"^ICGx\w+$")
CHAIN_LINE = re.compile(r"^(\d+) (\w+) (\d+) (\S+)$")

# Yosys reads no function from the clock gate's Liberty statetable, so we
# model the cell by hand as a latch that is open while CLK is low, followed
# by an AND.
CLOCK_GATE_MODEL = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enabled;
  always_latch begin
    if (!CLK) begin
      enabled = ENA | SE;
    end
  end
  assign GCLK = CLK & enabled;
endmodule
"""


class CheckError(Exception):
    pass


class Parser(argparse.ArgumentParser):
    def error(self, message):
        raise CheckError(message)


def run(command, log, timeout):
    started = time.time()
    with open(log, "w") as stream:
        process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            returncode = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # Verilator leaves its make and compiler jobs behind unless the
            # whole process group goes.
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
    if returncode != 0:
        with open(log, errors="replace") as stream:
            tail = stream.readlines()[-20:]
        sys.stdout.write("".join(tail))
        raise CheckError(f"{command[0]} exited with {returncode}, see {log}")
    return time.time() - started


def read_chains(path):
    members = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            match = CHAIN_LINE.match(line)
            if not match:
                raise CheckError(f"{path}:{number}: unparsed line")
            chain, clock, position = int(match.group(1)), match.group(2), int(match.group(3))
            if chain >= len(CHAIN_CLOCKS) or clock != CHAIN_CLOCKS[chain]:
                raise CheckError(f"{path}:{number}: chain {chain} on {clock}")
            entries = members.setdefault(chain, [])
            if position != len(entries):
                raise CheckError(f"{path}:{number}: position {position} in chain {chain} follows {len(entries) - 1}")
            entries.append(match.group(4))
    missing = [chain for chain in range(len(CHAIN_CLOCKS)) if chain not in members]
    if missing:
        raise CheckError(f"{path}: no flop in chain {' '.join(map(str, missing))}")
    return [len(members[chain]) for chain in range(len(CHAIN_CLOCKS))]


def write_netlist(database, netlist, out, timeout):
    script = os.path.join(out, "write_netlist.tcl")
    with open(script, "w") as stream:
        stream.write(f"""read_db {{{database}}}
set physical {{}}
foreach lib [[ord::get_db] getLibs] {{
  foreach master [$lib getMasters] {{
    if {{[regexp {{WELLTAP|SPACER|ENDCAP|ANTENNA}} [$master getType]]}} {{
      lappend physical [$master getName]
    }}
  }}
}}
write_verilog -remove_cells $physical {{{netlist}}}
""")
    return run(["openroad", "-exit", "-no_splash", "-threads", "1", script], os.path.join(out, "write_netlist.log"), timeout)


def netlist_cells(netlist):
    cells = set()
    others = set()
    with open(netlist) as stream:
        for line in stream:
            match = CELL.match(line)
            if match:
                cells.add(match.group(1))
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                others.add(match.group(1))
    return cells, others


def write_cell_models(cells, out, timeout):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    thresholds = sorted({name.rsplit("_", 1)[1] for name in cells})
    libraries = []
    for threshold in thresholds:
        for group in LIBERTY_GROUPS:
            found = [name for name in sorted(os.listdir(platform))
                     if name.startswith(f"asap7sc7p5t_{group}_{VT_NAMES[threshold]}_SS_nldm_")
                     and name.endswith((".lib", ".lib.gz"))]
            if len(found) != 1:
                raise CheckError(f"{len(found)} Liberty files for {group} {VT_NAMES[threshold]} SS in {platform}")
            libraries.append(os.path.join(platform, found[0]))

    behaviour = os.path.join(out, "liberty_cells.v")
    commands = [f"read_liberty -ignore_miss_func {library}" for library in libraries]
    commands.append(f"write_verilog -noattr {behaviour}")
    run(["yosys", "-q", "-p", "; ".join(commands)], os.path.join(out, "cells.log"), timeout)

    modules = re.compile(r"^module (\w+)\(.*?^endmodule\n", re.S | re.M)
    with open(behaviour) as stream:
        found = {match.group(1): match.group(0) for match in modules.finditer(stream.read())}
    text = []
    missing = []
    for name in sorted(cells):
        if CLOCK_GATE.match(name):
            text.append(CLOCK_GATE_MODEL.format(name=name))
        elif name in found:
            text.append(found[name])
        else:
            missing.append(name)
    if missing:
        raise CheckError(f"no model for {' '.join(missing)}")
    models = os.path.join(out, "cells.v")
    with open(models, "w") as stream:
        stream.write("\n".join(text))
    return models


def digest(paths, extra):
    hasher = hashlib.sha256(extra.encode())
    for path in paths:
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = Parser(description=__doc__)
    parser.add_argument("netlist", help="gate-level netlist (.v), or a placed database (.odb) to write one from")
    parser.add_argument("chains", help="chain order file written by the stitch step")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "netsim", "scan_shift"))
    parser.add_argument("--extra", type=int, default=256, help="cycles shifted beyond the longest chain")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds allowed to each tool run")
    options = parser.parse_args()

    started = time.time()
    if options.extra < MIN_EXTRA:
        raise CheckError(f"--extra must be at least {MIN_EXTRA}")
    tools = ["yosys", "verilator"] + (["openroad"] if options.netlist.endswith(".odb") else [])
    for tool in tools:
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} not found")
    if "FLOW_HOME" not in os.environ:
        raise CheckError("FLOW_HOME is not set")
    for path in (options.netlist, options.chains, TESTBENCH, SRAM_MODEL):
        if not os.path.isfile(path):
            raise CheckError(f"missing file {path}")
    os.makedirs(options.out, exist_ok=True)

    # Chains
    lengths = read_chains(options.chains)
    cycles = max(lengths) + options.extra

    # Netlist
    netlist = os.path.abspath(options.netlist)
    if netlist.endswith(".odb"):
        database = netlist
        netlist = os.path.join(options.out, "netlist.v")
        seconds = write_netlist(database, netlist, options.out, options.timeout)
        print(f"scan_shift_sim: netlist written from {database} in {seconds:.0f} s")
    cells, others = netlist_cells(netlist)
    unknown = sorted(others - {SRAM_MASTER})
    if unknown:
        raise CheckError(f"netlist instantiates {' '.join(unknown[:10])}, which has no model here")
    if not cells:
        raise CheckError(f"no ASAP7 cell in {netlist}")

    # Cell models
    models = write_cell_models(cells, options.out, options.timeout)

    # Compile
    # The model is rebuilt only when one of its sources changes, so that a
    # second chain file against the same netlist needs no compile.
    sources = [netlist, models, SRAM_MODEL, TESTBENCH]
    objects = os.path.join(options.out, "obj")
    binary = os.path.join(objects, "scan_shift")
    stamp = os.path.join(objects, "sources.sha256")
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout
    key = digest(sources + [os.path.abspath(__file__)], version)
    current = open(stamp).read().strip() if os.path.isfile(stamp) else ""
    if current != key or not os.path.isfile(binary):
        shutil.rmtree(objects, ignore_errors=True)
        command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
                   "--top-module", "scan_shift_tb", "--Mdir", objects, "-o", "scan_shift",
                   "-j", str(options.threads), "--output-split", "20000"] + sources
        seconds = run(command, os.path.join(options.out, "compile.log"), options.timeout)
        with open(stamp, "w") as stream:
            stream.write(key + "\n")
        print(f"scan_shift_sim: {len(cells)} cell types compiled in {seconds:.0f} s")

    # Shift
    log = os.path.join(options.out, "sim.log")
    plusargs = [f"+length{chain}={length}" for chain, length in enumerate(lengths)] + [f"+cycles={cycles}"]
    seconds = run([binary] + plusargs, log, options.timeout)

    results = {}
    summary = False
    with open(log, errors="replace") as stream:
        for line in stream:
            match = re.match(r"^scan_shift: chain (\d+) length (\d+) .* (PASS|FAIL)", line)
            if match:
                results[int(match.group(1))] = (int(match.group(2)), match.group(3))
                print(line.rstrip())
            elif re.match(r"^scan_shift: \d+ cycles on each clock", line):
                summary = True
    print(f"scan_shift_sim: {cycles} shift cycles simulated in {seconds:.0f} s, {time.time() - started:.0f} s in all")
    if not summary or sorted(results) != list(range(len(CHAIN_CLOCKS))):
        raise CheckError(f"simulation gave {len(results)} chain results, see {log}")
    for chain, length in enumerate(lengths):
        if results[chain] != (length, "PASS"):
            raise CheckError(f"chain {chain} failed, see {log}")
    print("SCAN SHIFT PASS")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"scan_shift_sim: {error}")
        print("SCAN SHIFT FAIL")
        sys.exit(1)
