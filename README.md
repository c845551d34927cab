# Jaipur-SFG

Jaipur-SFG is the snoop filter guard that sits beside the device coherency
engine (DCOH) of a confidential CXL Type 2 accelerator. It keeps a directory
of the host-memory lines held in the device cache, with the trusted execution
environment (TEE) that owns each line. It answers host snoops, rejects device
requests to lines of another TEE, orders requests behind pending write-backs,
and flushes a TEE's lines when its interface locks or leaves the run state.
The block is built flat in ASAP7 at 1.0625 GHz (941 ps): four banks of 256
sets by 12 ways in sixteen `fakeram_256x128` SRAMs. The RTL synthesizes to
about 67,000 cells (67,017 counted by the sign-off in run 9, and 67,477 for
the current RTL in run 10b), and the final layout of run 9 holds 77,188
placed cells. The plan's 50,000 cells was
an underestimate, as the specification explains.

![Final layout of run 9, cells and routing with the grid hidden](runs/layout.png)

The design was **signed off** by run 9: one `make signoff` from a clean
clone at cbf8cff built the layout from synthesis through the ECO round to
GDS, wrote the hand-off views, and ended with `signoff run` at SIGNOFF PASS
(29 checks passed, the rest not applicable) and all six of the project's
own checks passing (runs/signoff_run9.rst). Its release run failed the
comparison of the final netlist with the RTL, so release 1.0 has not been
cut (section Release 1.0).

The RTL has changed since run 9 to close that comparison: the park queue,
the replay register and the wait slot no longer keep two opcode bits that
are zero in every reachable state, and a trial netlist of the changed RTL
proves every compare point (runs/rtl_equivalence.rst). **The changed RTL is
not signed off.** Its clean `make signoff` (run 10, at e695cf6) stopped in
the ECO round on a global-route overflow. With that mended, the round's
full reroute left two kinds of miss on a copy of run 10's routed database
(run 10b): 8 pins over the slew limit and one scan-shift hold miss. The
round now repairs with wider margins, and on another copy of run 10's routed
database (run 10c, runs/signoff_run10.rst) its final database passed
`signoff run` and `signoff run --release` (SIGNOFF PASS, 29 checks each) and
all six own checks. Run 10c
resumed from a saved database, so it is not a clean build and releases
nothing.

## Targets and results

All figures are from run 9 (`make signoff` at cbf8cff, with its sign-off
run and own checks on the final database) unless the row names another run.
Run 9 built the RTL before e695cf6. Run 10b's figures for the current RTL,
which is not signed off, are in runs/signoff_run10.rst.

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

Release 1.0 has not been cut. An earlier release section, added at
a6a7691, named run 9's database (built at cbf8cff) as release 1.0, but its
release bar had failed: `signoff run --release` on that database ended
SIGNOFF FAIL on `rtl` alone (runs/release_run9.rst). That section stood
with its release bar failed and is withdrawn here.

The failure came from 26 compare points that the sign-off's `rtl` check
left to random runs: bits 2 and 3 of the stored opcode in each bank's wait
slot, in the eight park queue entries and in the replay register. The check
gave the same 26 points on run 9's synthesized netlist alone, and the
synthesis log names none of these registers, so no synthesis or layout step
made them. Only device requests (opcodes 1 to 3) enter that storage, so the
bits are zero in every reachable state. The RTL now keeps the low two bits
there (e695cf6), and the check proves every point on a trial netlist of it
(runs/rtl_equivalence.rst). On run 10b's final netlist (the changed RTL,
not a clean build) both the sign-off run's and the release run's `rtl`
checks proved every point, the release run's also through its optimised
reading of the RTL (`PASS rtl 6 of 6 items passed`, an empty
`points.txt`). That release run failed the same slack and slew items as
the sign-off run, so it does not release anything.

Release 1.0 will be the commit whose clean `make signoff` passes and whose
database passes `signoff run --release`. The clean run at e695cf6 (run 10)
stopped in its ECO round. The round now lets its global-route overflow
through to the detailed route, buffers every pin within 8% of the slew
limit, and repairs the scan inputs' new paths with 25 ps more hold margin
(6999b06). On run 10c's database, which took the changed round from a copy
of run 10's routed database, `make signoff`'s sign-off step passed in 59
minutes with its own checks beside it, and `signoff run --release` beside it passed too (SIGNOFF PASS, 29 checks,
82 minutes, runs/signoff_run10.rst). A clean `make signoff` of the current commit has
not been run. Run 10c's checksums of the synthesized netlist, the routed
database and the final DEF and netlist are in its record, so a clean run can
be held to them.

## Release 1.1

Release 1.1 is a functional ECO that is to be made on release 1.0's
database. It bounds the answer of a request that waited in a bank's wait
slot (160 cycles from its line's completion), logs an `EVICT` that is
replayed onto, or starts to wait for, another TEE's line (code 7 for a
parked one, code 1 otherwise), and stops an `EVICT` repeated from the wait
slot from writing the directory. The interface document states each rule
for both releases. The RTL and bench change is `eco/release_1_1.patch`. It
was reviewed on its own (design review, section Release 1.1, V1 to V10), and
on the patched copy the lock, design, bench, coverage and mutant checks pass
(`make eco-function`: bench 16 of 16, coverage 99.50% of lines and 99.21% of
branches, mutants 30 of 30 and 20 of 20). The new bench cases fail on the
1.0 RTL (runs/release_1_1_function.rst). Release 1.1 has no layout, because
release 1.0's database does not exist yet. Its layout stage is written up
to global route (`make eco-synth`, `eco-compare`, `eco-plan`, `eco-layout`
and `eco-check`) and was tried on run 10b's final database: 2,896 cells
added, 2,280 removed and none moved, with every endpoint of the patched
netlist proven equal to the new synthesis (runs/eco_1_1_trial.rst).

## Open items

- Release 1.0 (above): a clean `make signoff` at the current commit and
  `signoff run --release` on its database have not been run. The flow
  passed sign-off on run 10c, which resumed from a copy of run 10's routed
  database.
- The DRC deck samples 139 of the die's 693 windows per draw. A second draw
  (`--seed 2`) on run 8's GDS also passed, and draws with `--seed 11` and
  `--seed 12` passed on run 10c's GDS. The release GDS does not exist yet,
  and which windows the draws share was not read.
- In release 1.0's RTL, an `EVICT` of a line that its TEE never held goes
  unlogged when it was parked or waited, and a request that found its line
  pending has no bound on its answer once the line's command completes. The
  release 1.1 patch changes both (section Release 1.1). Its ECO stage
  runs through global route on a stand-in database. Its detailed route of
  the changed nets, its `[frozen]` table and its own targets are not
  written yet.
- The ECO round routes every net again (75 minutes of run 9's 4 hours 46
  minutes), because this OpenROAD's router routes every net that keeps a
  guide. Clearing the guides of untouched nets lets it route only the
  changed ones, but on a reloaded routed database it then moves a few kept
  nets and leaves violations there that it cannot clear without their
  guides (3 end-of-line violations in a trial of a last repair stage on run
  10b's database, runs/eco_route.rst). That stage was withdrawn, and the
  round repairs with wider margins instead.
- Ordering the scan chains by clock leaf cut the hold buffers at the tree
  step from 5,865 to 1,881 in a trial, but cost setup margin, and is not in
  the flow (runs/scan_restitch.rst).
- The Liberty models of the changed view step were read back and compared
  on run 9's database only, in a scratch folder (runs/model_views.rst). A
  top that reads only the main library of each corner must still take 37 ps
  (SS) and 21 ps (FF) off the early clock-to-output of the `core_clk`
  outputs (integration notes, section Timing model).
- The bank contention rule was shown on one bank driven from idle, by the
  bench's sweep and a state search of a model of the issue logic; mixed
  traffic to four banks meets it only through the random runs
  (runs/contention.rst).

## Using the repository

The tools the project needs are the installed `signoff` command (the
project's sign-off), Yosys with its built-in `read_slang`, OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`, asap7 platform), OpenSTA, KLayout,
Verilator, Icarus Verilog, Python 3 with pytest, and `rumur` (Debian package)
for the protocol models.

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/jaipur_sfg.toml --only lock,design,bench,coverage,mutants`,
the same five checks on the patched copy of release 1.1 (`make eco-function`),
the reference model's tests, the flow through detailed placement, the
placement checks of the placed database in each mode, `signoff run --early`
on the placed database, the floorplan and scan plan check
(`scripts/check_plan.py`) and the four-state simulation of the RTL. Steps
that need no placement run beside the flow, and the checks of the placed
database run side by side once it is placed. Each step's output is printed
whole when it ends, with its time, and the last line counts the steps that
passed and failed. On a clean clone with an empty HOME it passed 8 of 8 in
1,137 s at 7eac3b2, beside a DRC draw on 9 cores (the release 1.1 function
checks 524 s), and in 881 s at aa0d818. The commits after 7eac3b2 change
only documents and run records.

Other targets: `make flow` (synthesis to GDS, into `build/flow`, with the
stages `synth`, `floorplan`, `place`, `cts`, `route`, `eco` and `final`),
`make views` (GDS, LEF abstract, Liberty at SS and FF for max and for min
analysis, netlist, SPEF, SDC,
pin order and scan chains, into `build/views`), `make read-views` and
`make model-compare` (the views read back as the top reads them, and the
Liberty models set against the block's own extracted timing, into
`build/readback`), `make signoff` (a clean rebuild, the
views, `signoff run signoff/jaipur_sfg.toml` and the project's own checks:
scan shift and four-state simulation of the final netlist, skew and
insertion at SS and FF, the per-macro clock table, hold-buffer and SLVT
share, outline), `make eco-source` and `make eco-function` (release 1.1's
patch applied to a copy of the sources under `build/eco/src`, and the
function checks of its own sign-off configuration on that copy), and
`make model` (the Murphi models, outside CI).

The `eco` stage works on the routed database in two sessions. The first
extracts it with the sign-off rules and trims the clock tree on those
parasitics (runs/clock_trim.rst). The second buffers the scan inputs and the
slow nets, repairs setup and hold at both corners with margins, and routes
the block again. Its incremental global route lets overflow through, since
the detailed route that follows routes every net and reports its own
markers. It routes every net again, because this OpenROAD's router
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
