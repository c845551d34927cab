# Jaipur-SFG

Jaipur-SFG is the snoop filter guard that sits beside the device coherency
engine (DCOH) of a confidential CXL Type 2 accelerator. It keeps a directory
of the host-memory lines held in the device cache, with the trusted execution
environment (TEE) that owns each line. It answers host snoops, rejects device
requests to lines of another TEE, orders requests behind pending write-backs,
and flushes a TEE's lines when its interface locks or leaves the run state.
The block is built flat in ASAP7 at 1.0625 GHz (941 ps): four banks of 256
sets by 12 ways in sixteen `fakeram_256x128` SRAMs, and 67,033 cells after
synthesis of the frozen RTL (run freeze-5).

![Placed cells and SRAMs after the clock tree, run full-4](runs/layout.png)

The design is **not signed off**. The RTL is frozen at commit 81084cd, and
the specification (section RTL freeze) gives the outline fixed with it. The
flow is scripted to GDS with its ECO stage and hand-off views
(`make signoff`), but the first pass, run full-4, was stopped in detailed
routing. The ECO stage, fill, GDS, the views and a sign-off run of a routed
layout have therefore not run yet, and `signoff/pending` lists every check
that waits for them, with the figures there are. Run full-4 was made on the
RTL before the last fixes of the design review (D4 to D6), and run freeze-5
took the frozen RTL through the clock tree.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Requests per cycle, spread addresses | at least 1.0 | 1.000 | bench `test=spread` |
| Requests per cycle, 30% allocating (L = 48) | at least 0.9 | 1.000 | bench `test=workload` |
| Request to response without bank contention | at most 7 cycles | 7 | bench, all runs |
| Setup at SS after placement | within 5% of 941 ps (-47 ps) | +20.2 ps at both corners | freeze-5 |
| Setup and hold at SS and FF, flow estimate at global route | no violation | setup +0.8 ps, hold +10 ps | full-4 |
| Setup and hold at SS and FF, extracted | no violation | not run (no routed layout) | |
| Skew in the core domain | at most 80 ps | 272.5 ps after the tree, missed (232.7 ps in full-4 at global route) | freeze-5 |
| Insertion delay | at most 350 ps | 474.1 ps after the tree, missed (455.0 ps in full-4 at global route) | freeze-5 |
| Hold buffers | under 10% of cell area | 7.76% after the tree, 9.73% in full-4 at global route | freeze-5, full-4 |
| SLVT cells | at most 32% | 4.48% | full-4, global route |
| SRAM pins' setup and hold, clock table | met at SS and FF | FF hold missed at 10 of 16 SRAMs (-25.6 ps) | full-4, global route |
| Static IR drop per rail | at most 3% | not run (no routed layout) | |
| Line and branch coverage | at least 90% | 99.5% of lines, 99.5% of branches | `make ci` on ee3b3e4 |
| Mutants caught | 26 of 30 and 14 of 20 in control | 29 of 30 and 20 of 20 (the survivor is reasoned in runs/function_checks.rst) | `make ci` on ee3b3e4 |
| Scan shift through all 8 chains, netlist | every chain | pass on the placed netlist | freeze-5 |
| Four-state simulation, netlist | no control output unknown after reset | pass on the placed netlist | freeze-5 |
| Utilization | 53% at the floorplan | 53% (55.6% after the tree and hold repair) | freeze-5, full-4 |

Figures at global route rest on estimated parasitics and on the kit's
typical-only SRAM model, derated by 10%, so they are estimates. The run
records in `runs/` give the reports behind each figure.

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

Other targets: `make flow` (synthesis to GDS, into `build/flow`, with the
stages `synth`, `floorplan`, `place`, `cts`, `route`, `eco` and `final`),
`make views` (GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF, SDC
and pin order, into `build/views`), `make signoff` (a clean rebuild, the
views, `signoff run signoff/jaipur_sfg.toml` and the project's own checks:
scan shift and four-state simulation of the final netlist, skew and
insertion, the per-macro clock table, hold-buffer and SLVT share, outline),
and `make model` (the Murphi models, outside CI).

The SDC sets no `set_max_transition -clock_path`, so no clock-path slew check
of its own is run.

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
