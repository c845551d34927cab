# Jaipur-SFG

Jaipur-SFG is the snoop filter guard that sits beside the device coherency
engine (DCOH) of a confidential CXL Type 2 accelerator. It keeps a directory
of the host-memory lines held in the device cache, with the trusted execution
environment (TEE) that owns each line. It answers host snoops, rejects device
requests to lines of another TEE, orders requests behind pending write-backs,
and flushes a TEE's lines when its interface locks or leaves the run state.
The block is built flat in ASAP7 at 1.0625 GHz (941 ps): four banks of 256
sets by 12 ways in sixteen `fakeram_256x128` SRAMs. The RTL synthesizes to
about 67,700 cells (67,686 in run 19), and run 19's final layout holds
76,845 placed cells. The plan's 50,000 cells was an underestimate, as the
specification explains.

![Final layout of run 19 (release 2.0), cells and routing with the grid hidden](runs/layout_run19.png)

**Release 1.0 is signed off** (commit fa196a6, run 13, section Release 1.0).
**Release 2.0 is signed off** (commit 3da26a0, run 19, section Release 2.0).
It is a new layout of release 1.1's logic with repairs of five liveness
faults at the ports. Its sign-off and its release run on run 19's database
both ended SIGNOFF PASS (29 checks, the rest not applicable). Release 1.1, an ECO on release 1.0's database, was
not signed off and is replaced by release 2.0 (section Release 1.1).

## Targets and results

| Target | Specification | Release 2.0, run 19 | Release 1.0, run 13 |
|---|---|---|---|
| Requests per cycle, spread addresses | at least 1.0 | 1.000 | 1.000 |
| Requests per cycle, 30% allocating (L = 48) | at least 0.9 | 1.000 (no `RETRY`, at most 15 tracker entries in use) | 1.000 |
| Request to response without bank contention | at most 7 cycles | 7 on the RTL and every netlist | 7 on the RTL and the final netlist |
| Liveness bounds of the interface (responses, commands, lock flush, tracker grants) | as stated | met by the bench's liveness cases on the RTL and every netlist | not met (faults L1 to L5) |
| Setup at SS and FF, extracted, both modes | no violation | +6.5 ps at SS | +10.8 ps |
| Hold at SS and FF, extracted, both modes | no violation | +2.7 ps at FF | +2.9 ps |
| Slew, capacitance | within the Liberty limits | worst slew 0.294 ns at SS, load 19.1 fF against 23.04 | 0.294 ns |
| Skew in the core domain (registers and SRAM clock pins) | at most 80 ps | 66.2 ps at SS, 50.0 ps at FF | 68.3, 52.3 ps |
| Insertion delay | at most 350 ps | 316.0 ps at SS, 204.5 ps at FF | 341.1, 232.8 ps |
| Hold buffers | under 10% of cell area | 3.52% | 4.39% |
| SLVT cells | at most 32% | 5.87% | 6.33% |
| SRAM pins' setup and hold, clock table | met at SS and FF | met, worst FF input hold +3.4 ps | met, +2.9 ps |
| Static IR drop per rail | at most 3% | 1.62% on the worst rail | VDD 1.09%, VSS 1.61% |
| DRC and LVS | no error beyond a stock block's | pass (DRC on the windows that the deck draws) | pass |
| Line and branch coverage | at least 90% | 99.52%, 99.50% | 99.49%, 99.47% |
| Mutants caught | 26 of 30 and 14 of 20 in control | 30 of 30 and 20 of 20 | 30 of 30, 20 of 20 |
| Netlist simulation from random starts | every run passes | 24 of 24 | 24 of 24 |
| Scan shift through all 8 chains, final netlist | every chain | pass, chains of 2,176 to 2,177 flops and one of 67 | pass |
| Four-state simulation, final netlist | no control output unknown after reset | pass | pass |
| Outline and plan | 1.6:1 at 53%, plan check | 1.600:1, 54.8%; plan check passes | 1.600:1, 54.5% |

Run 19's figures come from `make signoff` at bb89fbe (its sign-off step and
own checks), and run 13's from `make signoff` at fa196a6. The SRAM figures
rest on the kit's typical-only SRAM model, derated by 10%, so they are
estimates. Power (133.9 mW at TT in the workload run of run 19) and IR drop
rest on an assumed SRAM power, so they are estimates too. The run records
give the reports behind each figure (runs/signoff_run19.rst and
runs/signoff_run13.rst).

## Release 2.0

Release 2.0 is a new layout, from synthesis, of release 1.1's logic with
repairs of five liveness faults at the ports. Releases 1.0 and 1.1 both
have them, and in each one a response, a command or a lock flush can wait
for as long as the DCOH keeps sending legal traffic:

- a delayed response, while `rsp_ready` is low in every other cycle (the
  response arbiter let on-schedule responses take every slot);
- an eviction command, while `cmd_ready` has gaps (the command arbiter
  always offered the lowest tracker index);
- every command, while `rsp_ready` is low in every other cycle (the command
  port waited while the response arbiter's spare register was full, which
  holds responses registered after the command);
- a lock flush, while other TEEs keep the tracker full (freed entries went
  to the lowest-numbered bank, and a walker pass needed an entry to read);
- a queued request, a host snoop among them, while new requests to other
  sets of its bank keep coming with `rsp_ready` low in every other cycle.

The interface document states the rules that release 2.0 keeps (a response
within 16 cycles with `rsp_ready` high, a command within 26 cycles with
`cmd_ready` high once the responses ahead of it have left, a walk within
78,824 + 250 N cycles, a reserved entry for a bank within 72 cycles), and
the design review's section Release 2.0 gives each fault with its case and
figures. The testbench's liveness cases (run in `test=review`) fail on the
RTL before each repair and pass on release 2.0's.

Release 2.0 is commit 3da26a0. Its build is run 19 (runs/signoff_run19.rst):

| Run | Command | Result |
|---|---|---|
| Build | `make signoff` in a clean clone at bb89fbe, empty HOME (15:50 to 19:48) | layout to GDS (both detailed routes clean; the ECO round's own extraction: setup +6.54 ps at SS, hold +2.73 ps at FF, no slew miss), views, own checks 6 of 6; its sign-off step ended SIGNOFF FAIL only because run 18's slew row was still in `signoff/pending` with nothing failing under it (28 checks passed, every slew item passed) |
| Sign-off | `make signoff-run` on the same database at 3da26a0, which empties `signoff/pending` (20:01 to 20:46) | SIGNOFF PASS (29 checks, the rest not applicable) |
| Release bar | `signoff run signoff/jaipur_sfg.toml --release -j 6` on the same database at 3da26a0 (19:18 to 20:19) | SIGNOFF PASS as a release run (29 checks; `slack` 36 of 36, `electrical` 13 of 13, `gatesim` 24 of 24, `rtl` every point, `record` 20 of 20) |
| Views read back | `make read-views` and `make model-compare` on its views | every view read back, 0 readings that could not be made; every model figure equal to the netlist's or on its safe side (3 min 22 s for both) |

Commit 3da26a0 differs from bb89fbe only in `signoff/pending`, which the
flow does not read, and the flow repeats exactly at its thread counts (run
19's trimmed database before the ECO round has the same checksum as run
18's). So `make signoff` at 3da26a0 builds run 19's database; that whole
command was not run again at 3da26a0. Later commits change only documents.

The earlier builds of this layout, runs 17 and 18, failed their sign-off,
and their run records give the causes (runs/signoff_run17.rst,
runs/signoff_run18.rst).

## Release 1.0

Release 1.0 is commit fa196a6. Its build is run 13 (runs/signoff_run13.rst):

| Run | Command | Result |
|---|---|---|
| Build and sign-off | `make signoff` in a clean clone at fa196a6, empty HOME | layout to GDS in 3 h 16 min, views, then `signoff run signoff/jaipur_sfg.toml` SIGNOFF PASS (29 checks, the rest not applicable) beside the own checks (6 of 6) |
| Release bar | `signoff run signoff/jaipur_sfg.toml --release -j 5` on the same database, beside the sign-off step | SIGNOFF PASS as a release run (29 checks, 67 min), every `rtl` compare point proved |
| Views read back | `make read-views` and `make model-compare` on its views | every view read back with no reading left undone (21 s); every model figure equal to the netlist's or on its safe side (260 s) |

`make signoff` at fa196a6 rebuilds this database exactly. Run 13's
synthesized netlist, routed database and final DEF, netlist and database
have the same checksums as run 10c, which resumed the same flow from a copy
of run 10's routed database. Its GDS differs from run 10c's only in the dates
that GDS writes into its headers, so the DRC draws with `--seed 11` and
`--seed 12` on run 10c's GDS read release 1.0's layout. Later commits change
the RTL, the bench and the Makefile for releases 1.1 and 2.0, so release 1.0
is rebuilt at its own commit.

An earlier release section, added at a6a7691, named run 9's database (built
at cbf8cff) as release 1.0. It stood with its release bar failed:
`signoff run --release` on that database ended SIGNOFF FAIL on `rtl`
(runs/release_run9.rst), and that section was withdrawn.

The failure came from 26 compare points that the `rtl` check left to random
runs: bits 2 and 3 of the stored opcode in each bank's wait slot, in the
eight park queue entries and in the replay register. The check gave the
same 26 points on run 9's synthesized netlist alone, and the synthesis log
names none of these registers, so no synthesis or layout step made them.
Only device requests (opcodes 1 to 3) enter that storage, so the bits are
zero in every reachable state. The RTL now keeps the low two bits there
(e695cf6), and the check proves every point (runs/rtl_equivalence.rst), in
run 13's release run through its optimised reading of the RTL as well.

## Release 1.1

Release 1.1 was a functional ECO on release 1.0's database, and it was not
signed off. Release 2.0 holds its logic and replaces it. It bounds the answer
of a request that waited in a bank's wait slot (160 cycles from its line's
completion), logs an `EVICT` that is replayed onto, or starts to wait for,
another TEE's line, and stops an `EVICT` repeated from the wait slot from
writing the directory. The RTL and bench change was `eco/release_1_1.patch`,
reviewed on its own (design review, section Release 1.1).

Run 14 (`make eco-signoff` in a clean clone at b7f5188, 7 hours 15 minutes,
runs/signoff_run14.rst) rebuilt release 1.0 with run 13's checksums, patched
the changed cones into its final database with every kept cell locked (3,138
cells added, 2,284 removed, 122 resized in place, none moved), routed every
signal net twice, and ran the ECO's own sign-off configuration
(`signoff/jaipur_sfg_eco.toml`, with a `[frozen]` table against release
1.0). It passed 28 checks and failed `electrical`: 15 loads of one kept net
(`net14399`, a `BUFx10` driving 61 pins of bank 1's tag compare) reached
0.3284 ns of slew at FF against 0.32, the third attempt to miss that limit
(runs/eco_1_1_route.rst gives the trials). Setup was met by 7.9 ps and hold
by 3.3 ps. The release run on the same database failed in the same way.
Routing only the changed nets was tried and set aside, because the router
does not see corner spacing against held wires (runs/eco_1_1_route.rst).

## Open items

- Release 2.0's worst slew is 0.294 ns on a functional net, 8% inside the
  limit. The ECO round splits only scan-enable nets before its reroute, so
  a functional net with many loads could still be slowed past the limit by
  a later layout's reroute.
- The integration notes' margin without the min library (section Timing
  model) is still run 9's, since `make model-compare` does not time that
  case. Their other figures are run 19's.
- Liveness bounds that rest on a derivation rather than on a proof: the
  16-cycle response wait under `rsp_ready` gaps is measured (worst 12 over
  about 700 patterns), and the 26-cycle command, 72-cycle refill and walk
  bounds are derived by hand (microarchitecture document). The bench's
  fair-share margin of 10% is its own reading of the rotating grant.
- The DRC deck samples 139 of the die's 693 windows per draw. On release
  1.0's layout, the sign-off draw and two further draws (`--seed 11` and
  `--seed 12`, on run 10c's GDS of the same layout) passed. Which windows the
  draws share was not read, so the part of the die that they cover together
  is not known, and no further draw ran on the release GDS itself.
- Release 1.0's ECO round routes every net again (65 minutes of run 13's
  4 hours 8 minutes), because this OpenROAD's router routes every net that keeps a
  guide. Clearing the guides of untouched nets lets it route only the
  changed ones, but on a reloaded routed database it then moves a few kept
  nets and leaves violations there that it cannot clear without their
  guides (3 end-of-line violations in a trial of a last repair stage on run
  10b's database, runs/eco_route.rst). That stage was withdrawn, and the
  round repairs with wider margins instead. Release 1.1 tried holding the
  kept nets as special wires instead: the router then misses corner spacing
  against them, so release 1.1 routes every net again too
  (runs/eco_1_1_route.rst).
- Ordering the scan chains by clock leaf cut the hold buffers at the tree
  step from 5,865 to 1,881 in a trial, but cost setup margin, and is not in
  the flow (runs/scan_restitch.rst).
- A top that reads only the main library of each corner must still take
  37 ps (SS) and 21 ps (FF) off the early clock-to-output of the `core_clk`
  outputs (integration notes, section Timing model). `make model-compare`
  on run 13's views found every figure of the models, main and min
  libraries together, equal to the netlist's or on its safe side.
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
the reference model's tests, the flow through detailed placement, the
placement checks of the placed database in each mode, `signoff run --early`
on the placed database, the floorplan and scan plan check
(`scripts/check_plan.py`) and the four-state simulation of the RTL. Steps
that need no placement run beside the flow, and the checks of the placed
database run side by side once it is placed. Each step's output is printed
whole when it ends, with its time, and the last line counts the steps that
passed and failed. On a clean clone with an empty HOME it passed 7 of 7 in
977 s at c38e150.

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
share, outline), and
`make model` (the Murphi models, outside CI). The first `make signoff` of
a new layout finds no row of its own in `runs/signoff.csv` and runs the
sign-off with `--record`, so that later runs are held to its figures.

Release 1.1's ECO (section Release 1.1) is outside the build and CI. Its
patches (`eco/`), stage scripts (`flow/jaipur_sfg/eco_1_1*.tcl`), netlist
scripts (`scripts/eco_patch.py`, `scripts/eco_design.py`) and sign-off
configuration (`signoff/jaipur_sfg_eco.toml` and its exceptions) stay in the
tree, and its make targets (`make eco-signoff` and the stages it names) run
at commit ecaf7d7.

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
