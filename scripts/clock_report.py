#!/usr/bin/env python3
"""Clock skew and insertion delay of core_clk, and the per-SRAM clock table, of a Jaipur-SFG layout."""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import tempfile
import time

# Specification figures (ps)
MAX_SKEW = 80.0
MAX_INSERTION = 350.0
SRAM_OFFSET = (30.0, 40.0)
SRAM_COUNT = 16

CLOCK = "core_clk"
CORNERS = {"slow": "SS", "fast": "FF"}
SESSION = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_arrivals.tcl")
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class Failure(Exception):
    pass


# Flow settings

def flow_settings(config):
    """Library lists and platform files as the flow's make sees them."""
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home or not os.path.isfile(os.path.join(flow_home, "Makefile")):
        raise Failure("FLOW_HOME does not hold the flow's Makefile")
    names = ["SLOW_LIB_FILES", "FAST_LIB_FILES", "RCX_RULES", "PLATFORM_DIR"]
    with tempfile.TemporaryDirectory() as work:
        command = ["make", "--no-print-directory", "-s", "-f", os.path.join(flow_home, "Makefile"),
                   f"DESIGN_CONFIG={os.path.abspath(config)}", f"WORK_HOME={work}"] + [f"print-{name}" for name in names]
        result = subprocess.run(command, capture_output=True, text=True, cwd=work)
    if result.returncode != 0:
        raise Failure(f"make cannot print the flow settings of {config}: {result.stderr.strip()[-300:]}")
    settings = {}
    for line in result.stdout.splitlines():
        match = re.match(r"^(\w+): (.*)$", line)
        if match and match.group(1) in names:
            settings[match.group(1)] = match.group(2).split()
    missing = [name for name in names if not settings.get(name)]
    if missing:
        raise Failure(f"{config} gives no {', '.join(missing)}")
    files = settings["SLOW_LIB_FILES"] + settings["FAST_LIB_FILES"] + settings["RCX_RULES"]
    absent = [path for path in files if not os.path.isfile(path)]
    if absent:
        raise Failure(f"missing flow file {absent[0]}")
    return {
        "slow": settings["SLOW_LIB_FILES"],
        "fast": settings["FAST_LIB_FILES"],
        "rcx_rules": settings["RCX_RULES"][0],
        "rc_script": os.path.join(settings["PLATFORM_DIR"][0], "setRC.tcl"),
    }


# One openroad session per corner

def run_session(arguments, settings, corner, work):
    dump = os.path.join(work, f"{corner}.tsv")
    log = os.path.join(work, f"{corner}.log")
    environment = dict(os.environ,
                       CLOCK_DB=os.path.abspath(arguments.db),
                       CLOCK_SDC=os.path.abspath(arguments.sdc),
                       CLOCK_CORNER=corner,
                       CLOCK_NAME=CLOCK,
                       CLOCK_DUMP=dump,
                       CLOCK_PARASITICS=arguments.parasitics,
                       CLOCK_LIBS=" ".join(settings[corner]),
                       CLOCK_RCX_RULES=settings["rcx_rules"],
                       CLOCK_RC_SCRIPT=settings["rc_script"])
    command = ["openroad", "-exit", "-no_splash", "-no_init", "-threads", str(arguments.threads), SESSION]
    start = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment, cwd=ROOT,
                                    timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"openroad at {corner} ran past {arguments.timeout} s (log {log})")
    except OSError as error:
        raise Failure(f"cannot run openroad: {error}")
    if result.returncode != 0:
        with open(log) as handle:
            tail = [line.strip() for line in handle if "clock_arrivals:" in line or "Error" in line][-3:]
        raise Failure(f"openroad at {corner} stopped ({'; '.join(tail) or 'no message'}), log {log}")
    print(f"{CORNERS[corner]} session: {time.time() - start:.0f} s")
    return read_dump(dump)


def number(text, line):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"unreadable value '{text}' in: {line}")


def slack(text, line):
    return None if text == "none" else number(text, line)


def read_dump(path):
    if not os.path.isfile(path):
        raise Failure(f"the session wrote no {path}")
    data = {"sinks": {}, "srams": {}, "ended": False}
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            fields = line.split("\t")
            kind = fields[0]
            if data["ended"]:
                raise Failure(f"line after the end of {path}: {line}")
            if kind == "design" and len(fields) == 5:
                data["corner"], data["parasitics"], data["tree"], data["db"] = fields[1], fields[2], fields[3] == "1", fields[4]
            elif kind == "tree" and len(fields) == 6:
                (data["buffers"], data["loads"], data["gates"], data["direct"],
                 data["sink_count"]) = (int(number(field, line)) for field in fields[1:])
            elif kind == "root" and len(fields) == 3:
                data["root"] = (number(fields[1], line), fields[2])
            elif kind == "sink" and len(fields) == 9:
                late, derated = number(fields[5], line), number(fields[6], line)
                data["sinks"][fields[7]] = {"kind": fields[1], "levels": int(number(fields[2], line)),
                                            "inverted": fields[3] == "1", "arrival": late,
                                            "derated": derated, "branch": fields[8]}
            elif kind == "sram" and len(fields) == 4:
                data["srams"][fields[1]] = {"inputs": int(number(fields[2], line)), "outputs": int(number(fields[3], line)),
                                            "launch": [], "capture": [], "other_launch": 0, "other_capture": 0,
                                            "pins": [], "read": {}}
            elif kind in ("launch", "capture") and len(fields) == 4 and fields[1] in data["srams"]:
                sram = data["srams"][fields[1]]
                if fields[2] == "flop":
                    sram[kind].append(fields[3])
                else:
                    sram[f"other_{kind}"] += 1
            elif kind == "input" and len(fields) == 5 and fields[1] in data["srams"]:
                data["srams"][fields[1]]["pins"].append((slack(fields[2], line), slack(fields[3], line), fields[4]))
            elif kind == "read" and len(fields) == 5 and fields[1] in data["srams"] and fields[2] in ("setup", "hold"):
                data["srams"][fields[1]]["read"][fields[2]] = (slack(fields[3], line), fields[4])
            elif kind == "end" and len(fields) == 1:
                data["ended"] = True
            else:
                raise Failure(f"unparsed line in {path}: {line}")
    if not data["ended"]:
        raise Failure(f"{path} stops before its end line")
    if "tree" not in data or "buffers" not in data or "root" not in data:
        raise Failure(f"{path} has no design, tree or root line")
    if len(data["sinks"]) != data["sink_count"]:
        raise Failure(f"{path} lists {len(data['sinks'])} sinks of {data['sink_count']}")
    return data


def check_structure(data, problems):
    """Problems that make every figure of a session meaningless."""
    corner = CORNERS[data["corner"]]
    if not data["tree"]:
        problems.append(f"no clock tree in {data['db']} at {corner}: {data['direct']} registers sit on the {CLOCK} port net, "
                        f"{data['buffers']} buffers")
    other = sorted(pin for pin, sink in data["sinks"].items() if sink["kind"] == "other")
    if other:
        problems.append(f"{CLOCK} reaches {len(other)} pins that are no register, clock gate or SRAM clock pin at {corner}, such as {other[0]}")
    srams = [pin for pin, sink in data["sinks"].items() if sink["kind"] == "sram"]
    if len(srams) != SRAM_COUNT or len(data["srams"]) != SRAM_COUNT:
        problems.append(f"{len(data['srams'])} SRAMs and {len(srams)} SRAM clock pins on {CLOCK} at {corner}, the plan has {SRAM_COUNT}")


# Skew and insertion delay

def skew_insertion(arguments, settings):
    with work_folder(arguments) as work:
        with concurrent.futures.ThreadPoolExecutor(len(CORNERS)) as pool:
            sessions = {corner: pool.submit(run_session, arguments, settings, corner, work) for corner in CORNERS}
            results = {corner: session.result() for corner, session in sessions.items()}
    problems = []
    details = []
    for corner, data in results.items():
        details.append(corner_skew(arguments, data, problems))
    return problems, "; ".join(details)


def corner_skew(arguments, data, problems):
    corner = CORNERS[data["corner"]]
    check_structure(data, problems)
    sinks = data["sinks"]
    counts = {kind: sum(1 for sink in sinks.values() if sink["kind"] == kind) for kind in ("flop", "gate", "sram")}
    # A clock gate passes the clock on to its registers, so its clock pin is a
    # node of the tree, reported below but not an end point of the skew.
    ends = [pin for pin in sinks if sinks[pin]["kind"] != "gate"]
    ordered = sorted(ends, key=lambda pin: sinks[pin]["arrival"])
    earliest, latest = ordered[0], ordered[-1]
    skew = sinks[latest]["arrival"] - sinks[earliest]["arrival"]
    insertion = sinks[latest]["arrival"]
    levels = max(sink["levels"] for sink in sinks.values())

    print(f"skew_insertion of {CLOCK} in {arguments.db} at {corner}, parasitics by {data['parasitics']}")
    print(f"  sinks: {len(sinks)} ({counts['flop']} registers, {counts['gate']} clock gates, {counts['sram']} SRAMs), "
          f"{data['buffers']} tree buffers and {data['loads']} dummy loads, at most {levels} levels")
    print(f"  tree root:     {data['root'][0]:7.1f} ps  {data['root'][1]} (driving cell and port wire)")
    print(f"  earliest end:  {sinks[earliest]['arrival']:7.1f} ps  {earliest}")
    print(f"  latest end:    {sinks[latest]['arrival']:7.1f} ps  {latest}")
    for kind, label in (("flop", "registers"), ("gate", "clock gates"), ("sram", "SRAMs")):
        arrivals = [sink["arrival"] for sink in sinks.values() if sink["kind"] == kind]
        if arrivals:
            print(f"  {label + ':':13}  {min(arrivals):7.1f} to {max(arrivals):7.1f} ps, spread {max(arrivals) - min(arrivals):.1f} ps")
    print(f"  late insertion with the 5% derate: {max(sink['derated'] for sink in sinks.values()):.1f} ps")
    # Trunk branches below the first trunk node
    branches = sorted({sinks[pin]["branch"] for pin in ends})
    print(f"  {'trunk branch':22} {'registers':>9} {'earliest':>9} {'mean':>7} {'latest':>7} {'SRAMs':>6} {'earliest':>9} {'latest':>7}")
    for branch in branches:
        flops = [sinks[pin]["arrival"] for pin in ends if sinks[pin]["branch"] == branch and sinks[pin]["kind"] == "flop"]
        srams = [sinks[pin]["arrival"] for pin in ends if sinks[pin]["branch"] == branch and sinks[pin]["kind"] == "sram"]
        flop_text = f"{len(flops):9d} {min(flops):9.1f} {sum(flops) / len(flops):7.1f} {max(flops):7.1f}" if flops else f"{0:9d} {'':9} {'':7} {'':7}"
        sram_text = f"{len(srams):6d} {min(srams):9.1f} {max(srams):7.1f}" if srams else f"{0:6d}"
        print(f"  {branch:22} {flop_text} {sram_text}")
    print(f"  skew:            {skew:7.1f} ps over registers and SRAM clock pins (limit {arguments.max_skew:g})")
    print(f"  insertion delay: {insertion:7.1f} ps (limit {arguments.max_insertion:g})")

    if skew > arguments.max_skew:
        problems.append(f"skew {skew:.1f} ps over {arguments.max_skew:g} at {corner}")
    if insertion > arguments.max_insertion:
        problems.append(f"insertion delay {insertion:.1f} ps over {arguments.max_insertion:g} at {corner}")
    return f"skew {skew:.1f} ps, insertion delay {insertion:.1f} ps at {corner}"


# Clock table

def sram_label(name):
    indices = re.findall(r"\d+", name)
    if len(indices) < 2:
        raise Failure(f"SRAM {name} has no bank and SRAM index in its name")
    return int(indices[0]), int(indices[1])


def statistics_of(values):
    if not values:
        return None
    return sum(values) / len(values), min(values), max(values)


def worst(values):
    present = [value for value in values if value is not None]
    return min(present) if len(present) == len(values) and present else None


def table_rows(data, corner, minimum, problems):
    rows = []
    sinks = data["sinks"]
    for name in sorted(data["srams"], key=sram_label):
        sram = data["srams"][name]
        bank, index = sram_label(name)
        label = f"bank {bank} SRAM {index}"
        clock_pin = f"{name}/clk"
        if clock_pin not in sinks:
            problems.append(f"{label} clock pin is not on {CLOCK} at {CORNERS[corner]}")
            continue
        clock = sinks[clock_pin]["arrival"]
        launch = statistics_of([sinks[pin]["arrival"] for pin in sram["launch"]])
        capture = statistics_of([sinks[pin]["arrival"] for pin in sram["capture"]])
        if launch is None or capture is None:
            problems.append(f"{label} has {len(sram['launch'])} launch and {len(sram['capture'])} capture registers on {CLOCK}")
            continue
        if len(sram["pins"]) != sram["inputs"]:
            problems.append(f"{label} has slacks for {len(sram['pins'])} of its {sram['inputs']} inputs")
        input_setup = worst([pin[0] for pin in sram["pins"]])
        input_hold = worst([pin[1] for pin in sram["pins"]])
        read_setup = sram["read"].get("setup", (None, ""))[0]
        read_hold = sram["read"].get("hold", (None, ""))[0]
        failing_setup = sum(1 for pin in sram["pins"] if pin[0] is not None and pin[0] < 0)
        failing_hold = sum(1 for pin in sram["pins"] if pin[1] is not None and pin[1] < 0)
        for check, value in (("input setup", input_setup), ("input hold", input_hold),
                             ("read setup", read_setup), ("read hold", read_hold)):
            if value is None:
                problems.append(f"{label} at {CORNERS[corner]}: {check} has an unconstrained pin or path")
            elif value < minimum:
                problems.append(f"{label} at {CORNERS[corner]}: {check} slack {value:.1f} ps, under {minimum:g}")
        offset = launch[0] - clock
        flagged = corner == "slow" and not SRAM_OFFSET[0] <= offset <= SRAM_OFFSET[1]
        rows.append({"label": label, "clock": clock, "launch": launch, "capture": capture, "offset": offset,
                     "flagged": flagged, "launch_count": len(sram["launch"]), "capture_count": len(sram["capture"]),
                     "input_setup": input_setup, "input_hold": input_hold, "read_setup": read_setup, "read_hold": read_hold,
                     "failing_setup": failing_setup, "failing_hold": failing_hold})
    return rows


def cell(value):
    return "none" if value is None else f"{value:.1f}"


def rst_table(header, body):
    widths = [max(len(row[column]) for row in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in body]
    return lines + [rule]


def corner_lines(rows):
    header = ["SRAM", "Clock", "Launch mean", "Launch min", "Launch max", "Capture mean", "Capture min", "Capture max",
              "Offset", "Input setup", "Input hold", "Read setup", "Read hold"]
    body = []
    for row in rows:
        body.append([row["label"], cell(row["clock"]), *(cell(value) for value in row["launch"]),
                     *(cell(value) for value in row["capture"]), cell(row["offset"]) + (" *" if row["flagged"] else ""),
                     cell(row["input_setup"]), cell(row["input_hold"]), cell(row["read_setup"]), cell(row["read_hold"])])
    return rst_table(header, body)


def clock_table(arguments, settings):
    problems, results = [], {}
    if os.path.exists(arguments.out):
        os.remove(arguments.out)
    with work_folder(arguments) as work:
        for corner in CORNERS:
            data = run_session(arguments, settings, corner, work)
            check_structure(data, problems)
            results[corner] = (data, table_rows(data, corner, arguments.min_slack, problems))

    run = arguments.run or os.path.relpath(os.path.abspath(arguments.db), ROOT)
    parasitics = {"extract": "extracted parasitics", "placement": "parasitics estimated from placement"}
    lines = ["Jaipur-SFG clock table", "======================", "",
             f"The {CLOCK} arrival at each SRAM clock pin is set against the registers that launch the SRAM's address, "
             f"write data and enables and the registers that capture its read data. The figures come from {run} with "
             f"{parasitics[results['slow'][0]['parasitics']]}, one corner per timing session.",
             "",
             "Arrivals and the offset (launch mean minus SRAM clock) are in ps, late and without the on-chip variation "
             "derate. Slacks are in ps with the derates and uncertainty of the "
             "functional constraints, worst over every SRAM input pin and over the read-data paths. "
             f"An asterisk marks an SS offset outside {SRAM_OFFSET[0]:g} to {SRAM_OFFSET[1]:g} ps.",
             ""]
    for corner, (data, rows) in results.items():
        title = f"{CORNERS[corner]} corner"
        lines += [title, "-" * len(title), ""] + corner_lines(rows) + [""]
        launches = sorted({row["launch_count"] for row in rows})
        captures = sorted({row["capture_count"] for row in rows})
        banks = {}
        for name, sram in data["srams"].items():
            launch = set(sram["launch"])
            bank = sram_label(name)[0]
            banks[bank] = banks[bank] & launch if bank in banks else launch
        shared = sorted({len(common) for common in banks.values()})
        lines += [f"Each SRAM has {' or '.join(map(str, launches))} launch and {' or '.join(map(str, captures))} capture "
                  f"registers, and the SRAMs of a bank share {' or '.join(map(str, shared))} of their launch registers.", ""]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines))

    for corner, (data, rows) in results.items():
        print(f"clock_table at {CORNERS[corner]} ({arguments.out})")
        print("\n".join(corner_lines(rows)))
    flagged = [row["label"] for row in results["slow"][1] if row["flagged"]]
    if flagged:
        print(f"note: SS offset outside {SRAM_OFFSET[0]:g} to {SRAM_OFFSET[1]:g} ps at {', '.join(flagged)}")
    summary = []
    for corner, (data, rows) in results.items():
        if rows:
            summary.append(f"{CORNERS[corner]} worst input setup {cell(worst([row['input_setup'] for row in rows]))}, "
                           f"hold {cell(worst([row['input_hold'] for row in rows]))}, "
                           f"read setup {cell(worst([row['read_setup'] for row in rows]))}, "
                           f"hold {cell(worst([row['read_hold'] for row in rows]))} ps")
    return problems, "; ".join(summary)


# Common

class work_folder:
    def __init__(self, arguments):
        self.keep = arguments.keep

    def __enter__(self):
        if self.keep:
            os.makedirs(self.keep, exist_ok=True)
            self.path = self.keep
        else:
            self.path = tempfile.mkdtemp(prefix="clock_report_")
        return self.path

    def __exit__(self, kind, value, traceback):
        if not self.keep:
            shutil.rmtree(self.path, ignore_errors=True)
        return False


def verdict(name, problems, detail, seconds):
    for problem in problems[:12]:
        print(f"  problem: {problem}")
    if len(problems) > 12:
        print(f"  and {len(problems) - 12} more problems")
    print(f"{name}: {seconds:.0f} s")
    if problems:
        print(f"FAIL {name}: " + "; ".join(problems[:2]) + (f"; and {len(problems) - 2} more" if len(problems) > 2 else ""))
        return 1
    print(f"PASS {name}: {detail}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=["skew_insertion", "clock_table"])
    parser.add_argument("--db", required=True, help="layout database (.odb)")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "jaipur_sfg_func.sdc"), help="functional constraints")
    parser.add_argument("--config", default=os.path.join(ROOT, "flow", "config.mk"), help="flow settings for the library lists")
    parser.add_argument("--parasitics", choices=["auto", "extract", "placement"], default="auto",
                        help="extract from routed wires, or estimate from placement; auto extracts when the nets are routed")
    parser.add_argument("--max-skew", type=float, default=MAX_SKEW, help="skew limit in ps")
    parser.add_argument("--max-insertion", type=float, default=MAX_INSERTION, help="insertion delay limit in ps")
    parser.add_argument("--min-slack", type=float, default=0.0, help="least SRAM setup and hold slack in ps, for clock_table")
    parser.add_argument("--out", help="clock table file (.rst), for clock_table")
    parser.add_argument("--run", help="name of the run that built the database, for the clock table's text")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each openroad session")
    parser.add_argument("--keep", help="folder that keeps the sessions' logs and dumps")
    arguments = parser.parse_args()
    if arguments.check == "clock_table" and not arguments.out:
        parser.error("clock_table needs --out")
    if arguments.max_skew > MAX_SKEW or arguments.max_insertion > MAX_INSERTION or arguments.min_slack < 0:
        parser.error("a limit may be tightened, never loosened")

    start = time.time()
    try:
        for path in (arguments.db, arguments.sdc):
            if not os.path.isfile(path):
                raise Failure(f"cannot read {path}")
        settings = flow_settings(arguments.config)
        if arguments.check == "skew_insertion":
            problems, detail = skew_insertion(arguments, settings)
        else:
            problems, detail = clock_table(arguments, settings)
    except Failure as error:
        problems, detail = [str(error)], ""
    return verdict(arguments.check, problems, detail, time.time() - start)


if __name__ == "__main__":
    sys.exit(main())
