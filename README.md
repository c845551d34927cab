# Jaipur-SFG

Jaipur-SFG is the snoop filter guard that sits beside the device coherency
engine (DCOH) of a confidential CXL Type 2 accelerator. It keeps a directory
of the host-memory lines held in the device cache, with the trusted execution
environment (TEE) that owns each line. It answers host snoops, rejects device
requests to lines of another TEE, orders requests behind pending write-backs,
and flushes a TEE's lines when its interface locks or leaves the run state.
The block is built flat in ASAP7 at 1.0625 GHz (941 ps): four banks of 256
sets by 12 ways in sixteen `fakeram_256x128` SRAMs, with 67,033 cells after
synthesis of the frozen RTL and 83,222 in the final layout of run 6.

![Final layout of run 6, cells and routing with the grid hidden](runs/layout.png)

The design is **not signed off**. The RTL is frozen at commit 81084cd, and
the specification (section RTL freeze) gives the outline fixed with it. Run 6
took it through placement, the clock tree, routing (no router markers left),
fill and GDS, and `signoff run signoff/jaipur_sfg.toml` ran whole on that
layout (runs/signoff_run6.rst). What it left open stands in
`signoff/pending`: hold at FF in `func` (-5.5 ps at 15 endpoints) and from
the scan inputs in `shift`, clock-pin slew at TT on the split clock gates,
17 slow data pins, 3.0026% of static drop on VSS, the clock's skew and
insertion delay, 442 DRC markers at the grid's M6 via pads, and the netlist
simulations, which stop at a start-up check of the bench. The ECO stage,
which should mend the hold misses, stopped in its detailed route (DRT-1231)
and was left out of run 6.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Requests per cycle, spread addresses | at least 1.0 | 1.000 | bench `test=spread` |
| Requests per cycle, 30% allocating (L = 48) | at least 0.9 | 1.000 | bench `test=workload` |
| Request to response without bank contention | at most 7 cycles | 7 | bench, all runs |
| Setup at SS and FF, extracted, both modes | no violation | met | run 6, `signoff` |
| Hold at SS and FF, extracted | no violation | `func` FF -5.5 ps at 15 endpoints; `shift` -63.2 ps at the scan inputs | run 6, `signoff` |
| Skew in the core domain (registers and SRAM clock pins) | at most 80 ps | 88.7 ps, missed | run 6, final database |
| Insertion delay | at most 350 ps | 432.3 ps, missed | run 6, final database |
| Hold buffers | under 10% of cell area | 7.03% (11,927 `BUFx2`) | run 6, final database |
| SLVT cells | at most 32% | 5.07% | run 6, final database |
| SRAM pins' setup and hold, clock table | met at SS and FF | met (worst FF input hold +0.9 ps) | run 6, final database |
| Static IR drop per rail | at most 3% | VDD met, VSS 3.0026% | run 6, `signoff` |
| DRC and LVS | no error beyond a stock block's | LVS passes; DRC 442 markers of M6.W.2 at the grid's via stacks | run 6, `signoff` |
| Line and branch coverage | at least 90% | 99.5% of lines, 99.5% of branches (passes again in the run 6 sign-off) | `make ci` on ee3b3e4 |
| Mutants caught | 26 of 30 and 14 of 20 in control | 29 of 30 and 20 of 20 (the survivor is reasoned in runs/function_checks.rst; passes again in the run 6 sign-off) | `make ci` on ee3b3e4 |
| Scan shift through all 8 chains, final netlist | every chain | pass | run 6 |
| Four-state simulation, final netlist | no control output unknown after reset | pass | run 6 |
| Utilization | 53% at the floorplan | 53%, 55.1% in the final layout (83,222 cells, fill and taps left out) | run 6 |

The SRAM figures rest on the kit's typical-only SRAM model, derated by 10%,
so they are estimates. The run records in `runs/` give the reports behind
each figure.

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
of its own is run. The sign-off command's clock check measures clock-pin slew
at TT.

Run 6 was made stage by stage rather than by `make signoff`: the floorplan
of run freeze-5 (same RTL and floorplan scripts), then placement, tree,
routing, fill and GDS, the views, `make signoff-run` and `make own-checks`
on it. Its route database got one scripted rename of the clock library's
leaf and delay nets to the names that the library now gives them
(runs/signoff_run6.rst).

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
