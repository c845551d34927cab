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
final layout of run 9 holds 77,188 placed cells. The plan's 50,000 cells was
an underestimate, as the specification explains.

![Final layout of run 9, cells and routing with the grid hidden](runs/layout.png)

The design is **signed off** by run 9: one `make signoff` from a clean
clone at cbf8cff built the layout from synthesis through the ECO round to
GDS, wrote the hand-off views, and ended with `signoff run` at SIGNOFF PASS
(29 checks passed, the rest not applicable) and all six of the project's
own checks passing (runs/signoff_run9.rst). Every target of the
specification is met at both corners, and the 7-cycle request-to-response
bound is shown in simulation on the RTL and on the final netlist.

The release run (`signoff run signoff/jaipur_sfg.toml --release` on the
same database) did not pass. It failed the comparison of the final netlist
with the RTL, which the sign-off run passes. Where the sign-off run settles
26 compare points by random simulation, the release run read the RTL a
second time, through Yosys' optimisation, and that reading paired too few
registers (section Release 1.0).

## Targets and results

All figures are from run 9 (`make signoff` at cbf8cff, with its sign-off
run and own checks on the final database) unless the row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Requests per cycle, spread addresses | at least 1.0 | 1.000 | run 9, `signoff` bench (RTL) |
| Requests per cycle, 30% allocating (L = 48) | at least 0.9 | 1.000 (no `RETRY`, at most 15 tracker entries in use) | run 9, `signoff` bench (RTL) |
| Request to response without bank contention | at most 7 cycles | 7 on the RTL (bench) and 7 on the final netlist (netlist simulation, every test) | run 9, `signoff` bench on the RTL and netlist simulation of the final netlist |
| Setup at SS and FF, extracted, both modes | no violation | met, +14.4 ps at SS | run 9, `signoff` |
| Hold at SS and FF, extracted, both modes | no violation | met, +5.6 ps at FF | run 9, `signoff` |
| Slew, capacitance | within the Liberty limits | met, worst slew 0.297 ns against 0.32, worst load 14.9 fF against 23.0 | run 9, `signoff` |
| Skew in the core domain (registers and SRAM clock pins) | at most 80 ps | 65.4 ps at SS, 56.1 ps at FF | run 9, own check |
| Insertion delay | at most 350 ps | 321.5 ps at SS, 213.8 ps at FF | run 9, own check |
| Hold buffers | under 10% of cell area | 4.33% (7,162 `BUFx2`) | run 9, own check |
| SLVT cells | at most 32% | 5.43% | run 9, own check |
| SRAM pins' setup and hold, clock table | met at SS and FF | met, worst FF input hold +5.6 ps; 14 of 16 SRAM offsets inside the planned 30 to 40 ps at SS (28.3 and 29.2 ps at the other two) | run 9, own check |
| Static IR drop per rail | at most 3% | VDD 1.09%, VSS 1.62% | run 9, `signoff` |
| DRC and LVS | no error beyond a stock block's | DRC passes on the 139 of 693 windows that the deck ran on; LVS passes | run 9, `signoff` |
| Line and branch coverage | at least 90% | 99.5% of lines, 99.5% of branches | run 9, `signoff` |
| Mutants caught | 26 of 30 and 14 of 20 in control | 29 of 30 and 20 of 20 | run 9, `signoff` |
| Netlist simulation from random starts | every run passes | 24 of 24 (12 tests on the synthesized and 12 on the final netlist, each from four start states) | run 9, `signoff` |
| Scan shift through all 8 chains, final netlist | every chain | pass, chains of 2,172 to 2,173 flops and one of 67 | run 9, own check |
| Four-state simulation, final netlist | no control output unknown after reset | pass | run 9, own check |
| Outline and plan | 1.6:1 at 53%, plan check | 1.600:1, 54.6% (55.0% with taps); plan check passes 8 of 8 | run 9, own check |

The SRAM figures rest on the kit's typical-only SRAM model, derated by 10%,
so they are estimates. Power and IR drop rest on an assumed SRAM power, so
they are estimates too. The run records in `runs/` give the reports behind
each figure (runs/signoff_run9.rst for this run).

## Release 1.0

Release 1.0 is the commit that adds this section. Its RTL, constraints and
flow scripts up to the final database are those of cbf8cff, from which run
9's `make signoff` built the signed-off database. The commits
since change the view step (`flow/jaipur_sfg/views.tcl`: the LEF's M8 and
M9 obstructions, the Liberty's power pins and area, the model written
without port loads), add the view readback and model comparison, and
change documents and records.

The hand-off views are built by `make views` into `build/views` (GDS, LEF
abstract, Liberty at SS and FF, netlist, SPEF, SDC of `func`, `shift` and
the model, pin order, scan chains), and the clock table by `make
clock-table`. For this release they were rebuilt at 2e2c073 from run 9's
final database, read back with `make read-views` and set against the
block's own timing with `make model-compare`. The integration notes give
what was read from each.

`signoff run --release` on run 9's database, at 2e2c073 beside the
sign-off run, ended SIGNOFF FAIL with 28 checks passed and `rtl` failed
(runs/release_run9.rst):

    FAIL  rtl          5 of 6 items passed, 3891 s
            fail registers: 3353 of 15317 registers' next states differ from the RTL

The sign-off run's `rtl` check on the same database proves 15,544 of 15,570
registers equal to the RTL and settles the other 26 (two opcode bits of
each bank's wait slot, `wait_op[3:2]`, and their neighbours) by 64 random
runs of 20,000 cycles with no difference. The release run ran no random
simulation. After the same first reading it read the RTL a second time
through Yosys' optimisation (its folder `rtl/read_slang-optimised`), and
that reading left 3,344 registers without a partner, among them the
`hit_state` and `hit_tee` registers that the netlist keeps. We take this as
the command's second reading failing on this design rather than a
difference of the netlist, but that has not been shown, so the release bar
stays open.

## Open items

- The release run's `rtl` check (above). Which synthesis step made the
  26 `wait_op` points hard to prove has not been traced.
- The mutant that holds bank 3's `pick_write` at 0 survives the testbench
  (29 of 30 caught, above the limit). A test that makes the write buffer's
  choice visible is still to be written.
- One request pattern meets the interface's conditions for the 7-cycle
  bound and can still be delayed: three writing requests to one bank in
  every five cycles need six bank cycles in five. It was found by reading
  the RTL and has not been simulated. The interface states it.
- In the frozen RTL, a stale evict of a line that its TEE never held goes
  unlogged, and a request that found its line pending has no stated bound
  on its answer once the line's command completes. The interface states
  both, with a case each.
- The DRC deck samples 139 of the die's 693 windows. A second draw
  (`--seed 2`) on run 8's GDS also passed. The rest of the die has not been
  read by the deck.
- The ECO round routes every net again (75 minutes of run 9's 4 hours 46
  minutes), because this OpenROAD's router routes every net that keeps a
  guide. Clearing the guides of untouched nets is the mend
  (runs/eco_route.rst). It has not been run through an ECO round.
- Ordering the scan chains by clock leaf cut the hold buffers at the tree
  step from 5,865 to 1,881 in a trial, but cost setup margin, and is not in
  the flow (runs/scan_restitch.rst).
- The Liberty models' input arcs carry no on-chip variation derate and
  each output has one clock-to-output arc, so the model is optimistic by
  up to 30 ps in setup and 37 ps in early clock-to-output at SS against the
  netlist (integration notes, section Timing
  model).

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
1,168 s at 2e2c073, beside run 9's own checks (placement 978 s, the
sign-off of the sources 279 s). The commits after 2e2c073 change only
documents and run records.

Other targets: `make flow` (synthesis to GDS, into `build/flow`, with the
stages `synth`, `floorplan`, `place`, `cts`, `route`, `eco` and `final`),
`make views` (GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF, SDC,
pin order and scan chains, into `build/views`), `make read-views` and
`make model-compare` (the views read back as the top reads them, and the
Liberty models set against the block's own extracted timing, into
`build/readback`), `make signoff` (a clean rebuild, the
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
