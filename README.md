# Jaipur-SFG

Jaipur-SFG is the snoop filter guard that sits beside the device coherency
engine (DCOH) of a confidential CXL Type 2 accelerator. It keeps a directory
of the host-memory lines held in the device cache, with the trusted execution
environment (TEE) that owns each line. It answers host snoops, rejects device
requests to lines of another TEE, orders requests behind pending write-backs,
and flushes a TEE's lines when its interface locks or leaves the run state.
The block is built flat in ASAP7 at 1.0625 GHz (941 ps): four banks of 256
sets by 12 ways in sixteen `fakeram_256x128` SRAMs. The frozen RTL
synthesizes to about 67,000 cells (67,017 counted by the sign-off), and the
final layout of run 8 holds 77,164 placed cells. The plan's 50,000 cells was
an underestimate, as the specification explains.

![Final layout of run 8, cells and routing with the grid hidden](runs/layout.png)

The design is **not signed off**. Run 8 is the first layout built by one
`make signoff` from a clean clone (started at 22cf3a0, moved to 7777dab
during detailed routing with no file of the earlier stages changed, see
runs/signoff_run8.rst). Every check of the design passed in its sign-off
run, including setup, hold and slew, which run 7 missed, and the skew now
meets its limit. Two things still fail, both bookkeeping or flow faults
rather than faults of the layout:

- `signoff run` ended SIGNOFF FAIL on its record check alone: the count of
  endpoints under timing exceptions (3,228) differs from run 7's record
  (3,234). Run 8's figures are now the record (`runs/signoff.csv`),
  written by `signoff run --record` on the same database, which passed
  the same 28 checks (SIGNOFF PASS with the record not judged).
- The plan check failed on the scan chains, because the ECO round's hold
  repair used 622 `HB4xp67` delay cells that the flow bars and the check
  cannot trace through. The scan shift simulation passed on every chain.
  The ECO script now bars those cells.

Neither mend has been through a whole run, so the next `make signoff`
decides whether the block signs off. `signoff/pending` lists the plan
check's miss under the project's own key, and no row of the sign-off,
since every check of the design passed in run 8.

## Targets and results

All figures are from run 8 (`make signoff` at 7777dab, sign-off and own
checks on its final database) unless the row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Requests per cycle, spread addresses | at least 1.0 | 1.000 | run 8, `signoff` bench |
| Requests per cycle, 30% allocating (L = 48) | at least 0.9 | 1.000 | run 8, `signoff` bench |
| Request to response without bank contention | at most 7 cycles | 7 on the RTL and on the final netlist | run 8, `signoff` bench and netlist simulation |
| Setup at SS and FF, extracted, both modes | no violation | met, +18.1 ps | run 8, `signoff` |
| Hold at SS and FF, extracted, both modes | no violation | met, +5.6 ps at FF | run 8, `signoff` |
| Slew, capacitance | within the Liberty limits | met, worst slew 0.297 ns against 0.32 | run 8, `signoff` |
| Skew in the core domain (registers and SRAM clock pins) | at most 80 ps | 64.2 ps at SS, 54.2 ps at FF | run 8, own check |
| Insertion delay | at most 350 ps | 321.0 ps at SS, 212.5 ps at FF | run 8, own check |
| Hold buffers | under 10% of cell area | 4.46% | run 8, own check |
| SLVT cells | at most 32% | 5.44% | run 8, own check |
| SRAM pins' setup and hold, clock table | met at SS and FF | met, worst FF input hold +5.6 ps; 14 of 16 SRAM offsets inside the planned 30 to 40 ps | run 8, own check |
| Static IR drop per rail | at most 3% | VDD 1.09%, VSS 1.62% | run 8, `signoff` |
| DRC and LVS | no error beyond a stock block's | DRC passes on the 139 of 693 windows that the deck ran on; LVS passes | run 8, `signoff` |
| Line and branch coverage | at least 90% | 99.5% of lines, 99.5% of branches | run 8, `signoff` |
| Mutants caught | 26 of 30 and 14 of 20 in control | 29 of 30 and 20 of 20 | run 8, `signoff` |
| Netlist simulation from random starts | every run passes | 24 of 24 | run 8, `signoff` |
| Scan shift through all 8 chains, final netlist | every chain | pass | run 8, own check |
| Four-state simulation, final netlist | no control output unknown after reset | pass | run 8, own check |
| Outline and plan | 1.6:1 at 53%, plan check | 1.600:1, 54.7% (55.0% with taps); plan check fails on the scan chains (above) | run 8, own check |

The SRAM figures rest on the kit's typical-only SRAM model, derated by 10%,
so they are estimates. Power and IR drop rest on an assumed SRAM power, so
they are estimates too. The run records in `runs/` give the reports behind
each figure.

## Open items

- The two faults of run 8 above, mended but not yet run.
- The ECO round routes every net again (88 minutes of run 8's 4 hours
  37 minutes), because this OpenROAD's router routes every net that keeps a
  guide. Clearing the guides of untouched nets is the mend
  (runs/eco_route.rst). It has not been run through an ECO round.
- Ordering the scan chains by clock leaf cut the hold buffers at the tree
  step from 5,865 to 1,881 in a trial, but cost setup margin, and is not in
  the flow (runs/scan_restitch.rst).
- The DRC deck samples 139 of the die's 693 windows, and the others are
  unread.
- In the frozen RTL, a stale evict of a line that its TEE never held goes
  unlogged, and a request that found its line pending has no stated bound
  on its answer once the line's command completes. The interface states
  both.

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
passed and failed. On a clean clone with an empty HOME it passed 7 of 7 in
1,111 s at aa1bbc6, beside a sign-off run (placement 937 s, the sign-off of
the sources 293 s).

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
