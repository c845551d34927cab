#!/usr/bin/env bash
# Four-state Icarus simulation of jaipur_sfg: no control output may be X or Z after reset
#
# Usage: scripts/four_state_sim.sh [-g] [-k KIT_MODEL]... [-m MODEL]... [-o DIR] [DESIGN_FILE]...
# With no design file the RTL listed in design.json is simulated. -g takes the
# design files as a gate-level netlist, for which every kit cell group is
# loaded. -k names a kit cell model file (RVT cell names), -m another model
# such as the SRAM macro's.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=""
gate_level=0
kit_models=()
models=()

while getopts "gk:m:o:" option; do
  case "$option" in
    g) gate_level=1 ;;
    k) kit_models+=("$OPTARG") ;;
    m) models+=("$OPTARG") ;;
    o) out="$OPTARG" ;;
    *) echo "four_state_sim: unknown option" >&2; exit 2 ;;
  esac
done
shift $((OPTIND - 1))
design=("$@")

for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || { echo "four_state_sim: $tool not found" >&2; exit 1; }
done

# Design files
if [ ${#design[@]} -eq 0 ]; then
  if [ "$gate_level" -eq 1 ]; then
    echo "four_state_sim: -g needs a netlist" >&2
    exit 1
  fi
  mapfile -t design < <(python3 -c 'import json, sys; [print(sys.argv[1] + "/" + f) for f in json.load(open(sys.argv[1] + "/design.json"))["files"]]' "$root")
fi

# Kit cell models
# The RTL run needs few cells, while a netlist can hold a cell of every group.
if [ ${#kit_models[@]} -eq 0 ]; then
  stdcell="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell"
  groups=(SEQ INVBUF)
  [ "$gate_level" -eq 0 ] || groups=(AO INVBUF OA SEQ SIMPLE)
  for group in "${groups[@]}"; do
    found=("$stdcell"/asap7sc7p5t_"$group"_RVT_TT_*.v)
    if [ ${#found[@]} -ne 1 ] || [ ! -f "${found[0]}" ]; then
      echo "four_state_sim: no single $group cell model in $stdcell" >&2
      exit 1
    fi
    kit_models+=("${found[0]}")
  done
fi

# Output folder
if [ -z "$out" ]; then
  out="$root/build/four_state"
  [ "$gate_level" -eq 0 ] || out="$root/build/netsim/four_state"
fi

if [ ${#models[@]} -eq 0 ]; then
  models=("$root/tests/fakeram_256x128_model.v")
fi

for file in "${design[@]}" "${kit_models[@]}" "${models[@]}"; do
  [ -f "$file" ] || { echo "four_state_sim: missing file $file" >&2; exit 1; }
done

mkdir -p "$out"

# Cell models for every threshold
# The kit ships Verilog for RVT cells only. We give each cell module the LVT
# and SLVT names too, and keep one copy of each primitive.
python3 - "$out/kit_cells.v" "${kit_models[@]}" <<'EOF'
import re
import sys

blocks = re.compile(r"^\s*(module|primitive)\s+(\w+).*?^\s*end\1\b", re.S | re.M)
seen = set()
text = []
for path in sys.argv[2:]:
    source = open(path, errors="replace").read()
    for match in blocks.finditer(source):
        kind, name, body = match.group(1), match.group(2), match.group(0)
        if kind == "primitive" or not name.endswith("_ASAP7_75t_R"):
            variants = [(name, body)]
        else:
            base = name[: -len("_R")]
            variants = [(base + suffix, body.replace(name, base + suffix, 1)) for suffix in ("_R", "_L", "_SL")]
        for variant, code in variants:
            if variant not in seen:
                seen.add(variant)
                text.append("`celldefine\n" + code + "\n`endcelldefine\n")
if not text:
    sys.exit("four_state_sim: no cell model found in " + " ".join(sys.argv[2:]))
open(sys.argv[1], "w").write("`timescale 1ns/1ps\n" + "\n".join(text))
EOF

# Compile and run
iverilog -g2012 -o "$out/four_state.vvp" -s four_state_tb \
  "${design[@]}" "$out/kit_cells.v" "${models[@]}" "$root/tests/four_state_tb.sv" \
  > "$out/compile.log" 2>&1 || { grep -v "sorry" "$out/compile.log" | sort -u | head -40; echo "four_state_sim: compile failed, see $out/compile.log" >&2; exit 1; }

status=0
timeout 1800 vvp -n "$out/four_state.vvp" > "$out/sim.log" 2>&1 || status=$?
grep "^four_state" "$out/sim.log" || true

if [ "$status" -ne 0 ]; then
  echo "four_state_sim: simulation exited with $status, see $out/sim.log" >&2
  exit 1
fi
if ! grep -q "^FOUR-STATE PASS$" "$out/sim.log"; then
  echo "four_state_sim: FAIL, see $out/sim.log" >&2
  exit 1
fi
echo "four_state_sim: PASS"
