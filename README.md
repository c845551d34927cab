# Jaipur-SFG

Jaipur-SFG is the snoop filter guard that sits beside the device coherency
engine (DCOH) of a confidential CXL Type 2 accelerator. It keeps a directory
of the host-memory lines held in the device cache, with the trusted execution
environment (TEE) that owns each line. It answers host snoops, rejects device
requests to lines of another TEE, orders requests behind pending write-backs,
and flushes a TEE's lines when its interface locks or leaves the run state.
The block is built flat in ASAP7 at 1.0625 GHz (941 ps): four banks of 256
sets by 12 ways in sixteen `fakeram_256x128` SRAMs. The RTL synthesizes to
about 67,000 cells (67,477 counted by the sign-off in run 13), and the final
layout of run 13 holds 76,994 placed cells. The plan's 50,000 cells was an
underestimate, as the specification explains.

![Final layout of run 13, cells and routing with the grid hidden](runs/layout.png)

**Release 1.0 is signed off.** One `make signoff` from a clean clone at
fa196a6 (run 13) built the layout from synthesis through the ECO round to
GDS, wrote the hand-off views, and ended with `signoff run` at SIGNOFF PASS
(29 checks passed, the rest not applicable) and all six of the project's own
checks passing. `signoff run --release` on its database passed too
(runs/signoff_run13.rst). Section Release 1.0 names the commit and the runs.

Release 1.1, a functional ECO on release 1.0's database, is not signed off
yet (section Release 1.1).

## Targets and results

All figures are from run 13 (`make signoff` at fa196a6, release 1.0, with
its sign-off run and own checks on the final database) unless the row names
another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Requests per cycle, spread addresses | at least 1.0 | 1.000 | run 13, `signoff` bench (RTL) |
| Requests per cycle, 30% allocating (L = 48) | at least 0.9 | 1.000 (no `RETRY`, at most 15 tracker entries in use) | run 13, `signoff` bench (RTL) |
| Request to response without bank contention | at most 7 cycles | 7 on the RTL (bench) and 7 on the final netlist (netlist simulation, every test) | run 13, `signoff` bench on the RTL and netlist simulation of the final netlist |
| Setup at SS and FF, extracted, both modes | no violation | met, +10.8 ps at SS | run 13, `signoff` |
| Hold at SS and FF, extracted, both modes | no violation | met, +2.9 ps at FF | run 13, `signoff` |
| Slew, capacitance | within the Liberty limits | met, worst slew 0.294 ns against 0.32, worst load 14.2 fF against 23.0 | run 13, `signoff` |
| Skew in the core domain (registers and SRAM clock pins) | at most 80 ps | 68.3 ps at SS, 52.3 ps at FF | run 13, own check |
| Insertion delay | at most 350 ps | 341.1 ps at SS, 232.8 ps at FF | run 13, own check |
| Hold buffers | under 10% of cell area | 4.39% (7,219 `BUFx2`) | run 13, own check |
| SLVT cells | at most 32% | 6.33% | run 13, own check |
| SRAM pins' setup and hold, clock table | met at SS and FF | met, worst FF input hold +2.9 ps; 12 of 16 SRAM offsets inside the planned 30 to 40 ps at SS | run 13, own check |
| Static IR drop per rail | at most 3% | VDD 1.09%, VSS 1.61% | run 13, `signoff` |
| DRC and LVS | no error beyond a stock block's | DRC passes on the 139 of 693 windows that the deck ran on, and on two further draws of 139 (seeds 11 and 12, on run 10c's GDS of the same layout); LVS passes | run 13, `signoff`; run 10c |
| Line and branch coverage | at least 90% | 99.49% of lines, 99.47% of branches | run 13, `signoff` |
| Mutants caught | 26 of 30 and 14 of 20 in control | 30 of 30 and 20 of 20 | run 13, `signoff` |
| Netlist simulation from random starts | every run passes | 24 of 24 (12 tests on the synthesized and 12 on the final netlist, each from four start states) | run 13, `signoff` |
| Scan shift through all 8 chains, final netlist | every chain | pass, chains of 2,168 to 2,169 flops and one of 67 | run 13, own check |
| Four-state simulation, final netlist | no control output unknown after reset | pass | run 13, own check |
| Outline and plan | 1.6:1 at 53%, plan check | 1.600:1, 54.5% (54.9% with taps); plan check passes 8 of 8 | run 13, own check |

The SRAM figures rest on the kit's typical-only SRAM model, derated by 10%,
so they are estimates. Power (133.2 mW at TT in the workload run) and IR
drop rest on an assumed SRAM power, so they are estimates too. The run
records in `runs/` give the reports behind each figure
(runs/signoff_run13.rst for this run).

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
`--seed 12` on run 10c's GDS read release 1.0's layout. Later commits only
add release 1.1's targets to the Makefile and its own files, and change no
file or recipe that this build reads.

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

Release 1.1 is a functional ECO on release 1.0's database, and it is not
signed off yet. It bounds the answer of a request that waited in a bank's
wait slot (160 cycles from its line's completion), logs an `EVICT` that is
replayed onto, or starts to wait for, another TEE's line (code 7 for a
parked one, code 1 otherwise), and stops an `EVICT` repeated from the wait
slot from writing the directory. The interface document states each rule
for both releases. The RTL and bench change is `eco/release_1_1.patch`. It
was reviewed on its own (design review, section Release 1.1, V1 to V10).
On the patched copy the lock, design, bench, coverage and mutant checks pass
(`make eco-function`: bench 16 of 16, coverage 99.50% of lines and 99.47% of
branches, mutants 30 of 30 and 20 of 20), and the bench cases for the two
changes fail on the 1.0 RTL. Three further cases check that an `EVICT`
waiting on its own TEE's pending line leaves no record, and that one
repeated from the wait slot after a newer grant of its line is answered
`FILTERED` and keeps that grant (runs/release_1_1_function.rst).

The layout ECO is a script on release 1.0's final database, and `make
eco-signoff` runs it whole from a clean checkout: release 1.0's flow beside
the patched copy's synthesis with 1.0's settings, the changed cones patched
into the database with every existing cell locked, repair at both corners,
a route of every signal net, extraction and a repair of what the routed
wires miss (routed again if it changes anything), fill and GDS, and then
the ECO's own sign-off configuration (`signoff/jaipur_sfg_eco.toml`, with a
`[frozen]` table against release 1.0 and goals on the size of the change)
beside the views and the own checks. The repair judges the nets whose pins
changed by the estimate of their global routes, merged with release 1.0's
extraction of every other net, in up to three rounds with a setup margin of
60 ps; kept cells may change threshold or size in place, and none moves.
Run 14 is that run: `make eco-signoff` in a clean clone at b7f5188
(runs/signoff_run14.rst). It rebuilt release 1.0 with run 13's checksums
in 3 hours 8 minutes, and its layout stage wrote the same database as the
latest trial below (3,129 cells added, 2,284 removed, 122 kept cells
resized in place, none moved). The first full route ended clean (0 markers
after 7 passes, 72 minutes), and its extracted wires read setup +13.0 ps at
SS, hold -0.4 ps at FF on 5 endpoints, and no slew or capacitance miss.
The repair added 5 hold buffers and 4 buffers on nets near the slew limit,
so a second full route followed (0 markers after 8 passes, 74 minutes).

Run 14's sign-off failed its `electrical` check. Fifteen loads
of one kept net, `net14399` (the `BUFx10` cell `place14400` driving 61
pins of bank 1's tag compare), reach 0.3284 ns of slew at FF against the
limit of 0.32 ns (0.3099 ns at SS). Release 1.0 has the same driver and
loads on that net, with the same cells, and its worst slew anywhere was
0.294 ns, so the miss comes from the wires that release 1.1's full routes
gave the net. The repair on the first route's extracted
wires found no pin over 95% of the limit. This is the third recorded
attempt that missed the slew limit (the first trial's new loads at dc9b291,
the third trial's two clock gate enables at 0671d15, and this net), so the
miss stands in `signoff/pending` and release 1.1 is not signed off.
`make eco-signoff` therefore ended with exit status 2 at its sign-off step
(7 hours 15 minutes in all), after the views and the own checks had run to
the end. The sign-off passed its 28 other checks that apply. The release
run on the same database (`signoff run signoff/jaipur_sfg_eco.toml
--release -j 6`, beside it, 60 minutes) passed 29 checks, `record` against
the sign-off's figures among them, and failed `electrical` in the same way.
`make eco-read-views` read every view of run 14 back with no reading left
undone (20 s), and `make eco-model-compare` found every model figure equal
to the netlist's or on its safe side (162 s). The figures below are run 14's sign-off and own checks
(runs/signoff_run14.rst):

| Target | Specification or goal | Run 14 |
|---|---|---|
| Setup at SS and hold at FF, extracted, both modes | no violation | met, +7.9 ps and +3.3 ps |
| Slew, capacitance | within the Liberty limits | slew missed at FF on 15 pins of one net (0.3284 ns against 0.32; 0.3121 at TT, 0.3099 at SS), listed; worst load 13.8 fF against 23.0 |
| Skew and insertion delay | at most 80 and 350 ps | 78.0 and 343.6 ps at SS, 62.1 and 237.9 ps at FF |
| Hold buffers, SLVT cells | under 10% of cell area, at most 32% | 4.48%, 6.71% |
| Static IR drop | at most 3% | VDD 1.09%, VSS 1.61% |
| DRC, LVS, routing | no error beyond a stock block's | pass (DRC on 139 of 693 windows) |
| Equivalence to the patched RTL, netlist simulations | every point, every run | pass, 24 of 24 |
| Coverage, mutants (patched bench) | 90%, 26 of 30 and 14 of 20 | 99.50% of lines, 99.47% of branches; 30 of 30 and 20 of 20 |
| `[frozen]` ports, pins, pin order, outline, clock tree, placement | unchanged apart from the listed exceptions | pass |
| Cells added, removed, resized, moved | at most 3,300, 2,290, 200, 0 | 3,138, 2,284, 122, 0 |
| Nets rerouted | at most 81,000 | 38,651 |

This first run of the ECO configuration wrote its figures to
`runs/signoff.csv`, and they are committed, so later runs are held to them.

Routing only the changed nets was tried and set aside
(runs/eco_1_1_route.rst). Holding every kept net as special wires, the
router routed the 7,582 changed nets to its own count of 0, but it does not
see corner spacing between its wires and held ones: the first trial's
sign-off failed `routing` and `drc` on 974 such misses, and the router's
own check, read afresh, found 1,058 markers between routed and held nets
in the second trial. Routing the 1,531 nets on them again swept the whole
die pass by pass, at nearly the cost of a full route, so the ECO routes
every signal net again, as release 1.0's ECO round does (`make
eco-route-held` keeps the held route for the record).

The latest trial ran the ECO's stages on run 10c's final database (the same
layout as release 1.0's) in a scratch copy at 0671d15, whose layout stage
used a 40 ps setup margin (runs/eco_1_1_route.rst, section Third trial):

| Stage | Result |
|---|---|
| Layout stage | 3,086 cells added, 2,284 removed, 87 kept cells resized in place, none moved; +31.5 ps setup and +7.2 ps hold on its estimate after three rounds (22 min) |
| Netlist check | 20,246 of 20,246 endpoints of the patched netlist proven equal to the new synthesis |
| Full route | every signal net, 0 router markers after 7 passes, 0 antenna violations (80 min, 12 threads, peak 35.7 GB) |
| Repair on extracted wires | no slew or capacitance miss, setup -11.4 ps at SS, hold +1.6 ps at FF; 7 cells added, 1 resized |
| Second full route | 0 router markers after 8 passes (78 min) |
| Fill, GDS, views | 8 min and 8 min |
| Sign-off (`--record`) | SIGNOFF FAIL: 26 checks passed (`frozen`, `equiv`, `rtl`, `lvs`, `drc`, `routing`, `clocks`, `goals` among them), `slack` and `electrical` failed (45 min) |
| Own checks | 6 of 6 passed: skew 76.3 ps and insertion 342.3 ps at SS (61.9 and 238.0 at FF), clock table met, hold buffers 4.48% of cell area, SLVT 6.67% |
| Views read back | `make eco-read-views` and `make eco-model-compare` on its views: every view read, no reading left undone (29 s); every model figure equal to the netlist's or on its safe side (228 s) |

Its `slack` check found setup 6.8 ps short at SS on 4 endpoints (`walker.walk_set[3]` to
`g_bank[3].bank.sram_ce[1]`, 21.6 ps in all) and its `electrical` check two
clock gate enables of `g_bank[1].bank.wait_gate` at 324.3 and 323.9 ps of
slew (limit 320), after the second full route had moved their kept net's
wires. Hold was met (+3.0 ps). The `[frozen]` table (ports, pins, pin order,
outline, clock tree, placement) passed, and the goals too: 3,093 cells
added (at most 3,300), 2,284 removed (2,290), 87 resized (150), 0 moved
(0), 38,433 nets rerouted (81,000). The trial's `runs/signoff.csv` rows
were not committed, since the `record` check holds a run to within 2% of
them and the release layout will differ.

The layout stage now keeps a setup margin of 60 ps and buffers pins over
88% of the slew limit, kept nets' too. On the same start it then reads
+50.3 ps of setup and +7.2 ps of hold, with 3,129 cells added and 122 kept
cells resized (scratch copy at d264c63), and run 14's layout stage wrote
the same database.

The second trial (6df3909, placement estimates that carried no wire on the
changed nets) also reached a clean second full route and passed the own
checks (6 of 6); its sign-off was stopped to free memory for the third
trial's route.

## Open items

- The DRC deck samples 139 of the die's 693 windows per draw. On release
  1.0's layout, the sign-off draw and two further draws (`--seed 11` and
  `--seed 12`, on run 10c's GDS of the same layout) passed. Which windows the
  draws share was not read, so the part of the die that they cover together
  is not known, and no further draw ran on the release GDS itself.
- Release 1.1 (above) is not signed off. Run 14, its clean `make
  eco-signoff`, missed the slew limit at FF on 15 loads of one kept net
  (0.3284 ns against 0.32), the third attempt to miss that limit, and the
  miss stands in `signoff/pending`. A repair stage on the routed database
  that reads slews as the sign-off does, at both corners, has not been
  written or run.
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
the same five checks on the patched copy of release 1.1 (`make eco-function`),
the reference model's tests, the flow through detailed placement, the
placement checks of the placed database in each mode, `signoff run --early`
on the placed database, the floorplan and scan plan check
(`scripts/check_plan.py`) and the four-state simulation of the RTL. Steps
that need no placement run beside the flow, and the checks of the placed
database run side by side once it is placed. Each step's output is printed
whole when it ends, with its time, and the last line counts the steps that
passed and failed. On a clean clone with an empty HOME it passed 8 of 8 in
1,121 s at b7f5188, beside the layout stage of run 14.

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
function checks of its own sign-off configuration on that copy),
`make eco-signoff` (release 1.1 from a clean checkout: `make flow` beside
`make eco-synth`, then `make eco-1-1`, which runs `eco-compare`,
`eco-plan`, `eco-layout`, `eco-check` beside `eco-route`, `eco-post` and
`eco-final` into `build/eco`, then the ECO's sign-off beside `eco-views`
and the own checks on its database; `ECO_BASE` names another 1.0 results
folder), `make
eco-route-held` (the held route of the changed nets with the router's check
in a session of its own, set aside; not part of `eco-signoff`), `make
eco-read-views` and
`make eco-model-compare` (the same readings of release 1.1's views, after
its sign-off run, with release 1.0's view script patched by
`eco/views_1_1.patch`), and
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
