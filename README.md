# Jaipur-SFG

Jaipur-SFG is the snoop filter guard that sits beside the device coherency
engine (DCOH) of a confidential CXL Type 2 accelerator. It keeps a directory
of the host-memory lines held in the device cache, with the trusted execution
environment (TEE) that owns each line. It answers host snoops, rejects device
requests to lines of another TEE, orders requests behind pending write-backs,
and flushes a TEE's lines when its interface locks or leaves the run state.
The block is built flat in ASAP7 at 1.0625 GHz (941 ps): four banks of 256
sets by 12 ways in sixteen `fakeram_256x128` SRAMs, with 67,033 cells after
synthesis of the frozen RTL and 76,382 in the final layout of run 7.

![Final layout of run 7, cells and routing with the grid hidden](runs/layout.png)

The design is **not signed off**. The RTL is frozen at commit 81084cd, and
the specification (section RTL freeze) gives the outline fixed with it. Run 7
took it from the floorplan to GDS with the flow's own core clock trunk and
the reworked power grid, and `signoff run signoff/jaipur_sfg.toml --record`
ran whole on that layout (runs/signoff_run7.rst). What it left open stands
in `signoff/pending`: hold at FF of -1.7 ps at 3 endpoints, 23 slow data
pins (0.342 ns against 0.32), and the clock skew of 83.1 ps against 80. The
insertion delay now meets its limit. The ECO stage, which should mend the
hold and slew misses, routes the whole design again, because this OpenROAD
routes every net again on a routed database. A trial of it on run 7 met
hold and left setup 0.02 ps short and 3 slow pins, and was not signed off.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Requests per cycle, spread addresses | at least 1.0 | 1.000 | bench `test=spread` |
| Requests per cycle, 30% allocating (L = 48) | at least 0.9 | 1.000 | bench `test=workload` |
| Request to response without bank contention | at most 7 cycles | 7 | bench, all runs |
| Setup at SS and FF, extracted, both modes | no violation | met (+1.6 ps) | run 7, `signoff` |
| Hold at SS and FF, extracted | no violation | FF -1.7 ps at 3 of 34,146 endpoints in `func` and `shift` | run 7, `signoff` |
| Skew in the core domain (registers and SRAM clock pins) | at most 80 ps | 83.1 ps, missed | run 7, final database |
| Insertion delay | at most 350 ps | 336.3 ps | run 7, final database |
| Hold buffers | under 10% of cell area | 4.02% (6,613 `BUFx2`) | run 7, final database |
| SLVT cells | at most 32% | 5.49% | run 7, final database |
| SRAM pins' setup and hold, clock table | met at SS and FF | met (worst FF input hold +2.6 ps) | run 7, final database |
| Static IR drop per rail | at most 3% | VDD 1.08%, VSS 1.61% | run 7, `signoff` |
| DRC and LVS | no error beyond a stock block's | DRC passes on the 139 of 693 windows that the deck ran on; LVS passes | run 7, `signoff` |
| Line and branch coverage | at least 90% | 99.5% of lines, 99.5% of branches (passes again in the run 7 sign-off) | `make ci` on ee3b3e4 |
| Mutants caught | 26 of 30 and 14 of 20 in control | 29 of 30 and 20 of 20 (the survivor is reasoned in runs/function_checks.rst) | `make ci` on ee3b3e4; passes again in the run 7 sign-off |
| Netlist simulation from random starts | every run passes | 24 of 24 | run 7, `signoff` |
| Scan shift through all 8 chains, final netlist | every chain | pass | run 7 |
| Four-state simulation, final netlist | no control output unknown after reset | pass | run 7 |
| Utilization | 53% at the floorplan | 53%, 54.5% in the final layout (76,382 cells, fill and taps left out) | run 7 |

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
the reference model's tests, the flow through detailed placement, the
placement checks of the placed database in each mode, `signoff run --early`
on the placed database, the floorplan and scan plan check
(`scripts/check_plan.py`) and the four-state simulation of the RTL. Steps
that need no placement run beside the flow, and the checks of the placed
database run side by side once it is placed. Each step's output is printed
whole when it ends, with its time, and the last line counts the steps that
passed and failed.

Other targets: `make flow` (synthesis to GDS, into `build/flow`, with the
stages `synth`, `floorplan`, `place`, `cts`, `route`, `eco` and `final`),
`make views` (GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF, SDC
and pin order, into `build/views`), `make signoff` (a clean rebuild, the
views, `signoff run signoff/jaipur_sfg.toml` and the project's own checks:
scan shift and four-state simulation of the final netlist, skew and
insertion at SS and FF, the per-macro clock table, hold-buffer and SLVT
share, outline), and `make model` (the Murphi models, outside CI).

The `eco` stage works on the routed database in two sessions. The first
extracts it with the sign-off rules and trims the clock tree on those
parasitics (runs/clock_trim.rst). The second buffers the scan inputs and the
slow nets, repairs setup and hold at both corners with margins, and routes
the block again. It routes every net again, because this OpenROAD's router
routes every net that keeps a guide (runs/eco_route.rst), so the stage
takes about as long as the first detailed route.

The SDC sets no `set_max_transition -clock_path`, so no clock-path slew check
of its own is run. The sign-off command's clock check measures clock-pin slew
at TT.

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
