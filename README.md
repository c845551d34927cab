# Jaipur-SFG

Jaipur-SFG is the snoop filter guard that sits beside the device coherency
engine (DCOH) of a confidential CXL Type 2 accelerator. It keeps a directory
of the host-memory lines held in the device cache, with the trusted execution
environment (TEE) that owns each line. It answers host snoops, rejects device
requests to lines of another TEE, orders requests behind pending write-backs,
and flushes a TEE's lines when its interface locks or leaves the run state.
The block is built flat in ASAP7 at 1.0625 GHz (941 ps): four banks of 256
sets by 12 ways in sixteen `fakeram_256x128` SRAMs, and 67,281 standard cells
after synthesis with scan (run ci-3, commit 96d5ba5).

![Placed design, cell density (run place-2)](runs/placed.png)

The design is **not signed off**. It has reached detailed placement. The
clock tree, routing and the full sign-off run have not been made yet, and
`signoff/pending` lists every check that waits for them. The figures below
come from commit 96d5ba5 unless a row names another run. Open design
weaknesses are listed in the design review (D4 and D5).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Requests per cycle, spread addresses | at least 1.0 | 1.000 | bench `test=spread` |
| Requests per cycle, 30% allocating (L = 48) | at least 0.9 | 1.000 | bench `test=workload` |
| Request to response without bank contention | at most 7 cycles | 7 | bench, all runs |
| Setup at SS after placement | within 5% of 941 ps (-47 ps) | -33.2 ps, TNS -0.31 ns | ci-3 |
| Setup and hold at SS and FF, routed | no violation | not run yet | |
| Skew in the core domain | at most 80 ps | not run yet | |
| Insertion delay | at most 350 ps | not run yet | |
| Hold buffers | under 10% of cell area | not run yet | |
| SLVT cells | at most 32% | 11.2% after synthesis | ci-3 |
| Static IR drop per rail | at most 3% | not run yet | |
| Line and branch coverage | at least 90% | passed | `make ci` on 96d5ba5 |
| Mutants caught | 26 of 30 and 14 of 20 | passed, one survivor | `make ci` on 96d5ba5 |
| Utilization at the floorplan | 53% | 52.6% | ci-3 |

## Using the repository

The tools the project needs are the installed `signoff` command (the
project's sign-off), Yosys with its built-in `read_slang`, OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`, asap7 platform), OpenSTA, KLayout,
Verilator, Icarus Verilog, Python 3 with pytest, and `rumur` (Debian package)
for the protocol models.

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/jaipur_sfg.toml --only lock,design,bench,coverage,mutants`,
the reference model's tests, the flow through global placement with its
checks, `signoff run --early` on the placed database, the floorplan and scan
plan check (`scripts/check_plan.py`) and the four-state simulation of the
RTL, and ends with a line of passed and failed steps.

Other targets: `make synth`, `make floorplan`, `make place` (the flow, into
`build/flow`), and `make model` (the Murphi models, outside CI).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `jaipur_sfg` |
| `tb/` | Self-checking top-level testbench |
| `model/` | Python reference model and Murphi models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Flow configuration and Tcl scripts by stage |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `scripts/` | The project's own checks |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Table of runs, run records and the layout picture |
| `tests/` | Model tests, test cases and fixtures |
