# Jaipur-SFG implementation flow

FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR := $(CURDIR)/build/flow
NUM_CORES := 8
RESULTS := $(BUILD_DIR)/results/asap7/jaipur_sfg/base
REPORTS := $(BUILD_DIR)/reports/asap7/jaipur_sfg/base
LOGS := $(BUILD_DIR)/logs/asap7/jaipur_sfg/base

# The platform sets DONT_USE_CELLS itself, so the list only holds from make's
# command line. DFFHQx4 is barred because it has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# The flow's makefile is run serially, since its stages share files that a
# parallel make would build twice (CI runs its steps side by side).
ORFS = mkdir -p $(BUILD_DIR) && PYTHONDONTWRITEBYTECODE=1 $(MAKE) -j1 --no-keep-going --no-print-directory -C $(BUILD_DIR) \
	-f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(BUILD_DIR) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	$(FLOW_ARGS)

.PHONY: flow synth floorplan place cts route eco final clean feed-points

# Stages
# Detailed routing keeps its own database, so the ECO round always starts
# from the router's result, and fill and the final report follow the ECO.
flow: synth floorplan place cts route eco final

synth floorplan place cts:
	$(ORFS) $@

# Detailed routing, in the route and ECO stages, is the longest step and
# runs alone, on more threads
ROUTE_CORES := 12

route:
	$(ORFS) do-5_1_grt
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route
	cp $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_drt.odb

eco:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/jaipur_sfg/clock_trim.tcl RUN_LOG_NAME_STEM=5_4_clock_trim
	$(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/jaipur_sfg/eco.tcl RUN_LOG_NAME_STEM=5_4_eco

final:
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# Hand-off views: abstract, timing models, netlist, parasitics, constraints,
# layout and pin order
VIEWS := $(CURDIR)/build/views
VIEW = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/jaipur_sfg/views.tcl VIEWS_DIR=$(VIEWS)

.PHONY: views
views:
	rm -rf $(VIEWS)
	$(VIEW) RUN_LOG_NAME_STEM=views_func VIEW_CORNER=slow VIEW_MODE=func VIEW_SDC_FILE=$(CURDIR)/constraints/jaipur_sfg_func.sdc
	$(VIEW) RUN_LOG_NAME_STEM=views_shift VIEW_CORNER=slow VIEW_MODE=shift VIEW_SDC_FILE=$(CURDIR)/constraints/jaipur_sfg_shift.sdc
	$(VIEW) RUN_LOG_NAME_STEM=views_slow VIEW_CORNER=slow VIEW_MODE=model VIEW_SDC_FILE=$(CURDIR)/constraints/jaipur_sfg_func.sdc
	$(VIEW) RUN_LOG_NAME_STEM=views_fast VIEW_CORNER=fast VIEW_MODE=model VIEW_SDC_FILE=$(CURDIR)/constraints/jaipur_sfg_func.sdc
	cp $(RESULTS)/6_final.gds $(VIEWS)/jaipur_sfg.gds
	cp $(RESULTS)/6_final.v $(VIEWS)/jaipur_sfg.v
	cp $(RESULTS)/6_final.spef $(VIEWS)/jaipur_sfg.spef
	cp flow/jaipur_sfg/pin_order.txt $(VIEWS)/jaipur_sfg_pin_order.txt
	cp $(RESULTS)/scan_chains.txt $(VIEWS)/jaipur_sfg_scan_chains.txt

# The views read back as the top reads them, and the Liberty models set
# against the block's own timing on the extracted netlist, outside make signoff
READBACK := $(CURDIR)/build/readback
MODEL_COMPARE = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/jaipur_sfg/model_compare.tcl VIEWS_DIR=$(VIEWS) COMPARE_DIR=$(READBACK)

.PHONY: read-views model-compare
read-views:
	mkdir -p $(READBACK)
	python3 scripts/read_views.py $(VIEWS) --results $(RESULTS) --scratch $(READBACK) > $(READBACK)/views.txt

model-compare:
	for side in model flat; do \
	  for corner in slow fast; do \
	    $(MODEL_COMPARE) RUN_LOG_NAME_STEM=model_compare_$${side}_$$corner COMPARE_SIDE=$$side COMPARE_CORNER=$$corner || exit 1; \
	  done; \
	done
	$(MODEL_COMPARE) RUN_LOG_NAME_STEM=model_compare_table COMPARE_SIDE=table

# Restart one stage from the saved database of the one before
redo-%:
	$(ORFS) do-$*

# Continuous integration: the flow through detailed placement, and the
# checks of the placed database, one session a mode side by side
CI_PLACE_CHECKS := grid:func func:func shift:shift

ci-place:
	$(ORFS) place
	diff -u flow/jaipur_sfg/pin_order.txt $(REPORTS)/pin_order.txt

ci-place-checks:
	pids=""; \
	for check in $(CI_PLACE_CHECKS); do \
	  mode=$${check%%:*}; sdc=$(CURDIR)/constraints/jaipur_sfg_$${check##*:}.sdc; \
	  $(ORFS) NUM_CORES=2 run RUN_SCRIPT=$(CURDIR)/flow/jaipur_sfg/ci_place.tcl RUN_LOG_NAME_STEM=ci_place_$$mode \
	    CHECK_MODE=$$mode CHECK_SDC=$$sdc > /dev/null 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	failed=0; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	for check in $(CI_PLACE_CHECKS); do \
	  mode=$${check%%:*}; cat $(LOGS)/ci_place_$$mode.log; \
	  grep -q "^Placement checks passed in mode $$mode" $(LOGS)/ci_place_$$mode.log || failed=1; \
	done; \
	test $$failed -eq 0

# Pin order of the committed floorplan
pin-order: $(RESULTS)/2_1_floorplan.odb
	cp $(REPORTS)/pin_order.txt flow/jaipur_sfg/pin_order.txt

$(RESULTS)/2_1_floorplan.odb:
	$(ORFS) 2_1_floorplan

# Supply feed points for the sign-off configuration
feed-points:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/jaipur_sfg/feed_points.tcl RUN_LOG_NAME_STEM=feed_points ODB_FILE=$(RESULTS)/2_floorplan.odb

# Picture of a stage's database for the run records
PICTURE_DB ?= 4_cts.odb
PICTURE ?= runs/layout.png
PICTURE_DENSITY ?= 0

picture:
	QT_QPA_PLATFORM=offscreen RESULTS_DIR=$(RESULTS) PICTURE=$(CURDIR)/$(PICTURE) PICTURE_DB=$(PICTURE_DB) \
	  PICTURE_DENSITY=$(PICTURE_DENSITY) openroad -exit -no_splash flow/jaipur_sfg/picture.tcl

$(RESULTS)/3_place.odb:
	$(ORFS) place

clean:
	rm -rf $(BUILD_DIR)

# The README's test command: sign-off on the sources, the model's tests, the
# flow through placement, the early sign-off on the placed database and the
# plan check. Steps that need no placement run beside the flow, each step's
# output is printed whole when it ends, and the last line counts the steps
# that passed and failed.
SIGNOFF := signoff run signoff/jaipur_sfg.toml -j $(NUM_CORES)
CI_STEPS := ci-function ci-model ci-place ci-place-checks ci-early ci-plan ci-four-state
CI_RESULTS := build/ci

.PHONY: ci test model $(CI_STEPS)

ci test:
	@rm -rf $(CI_RESULTS) && mkdir -p $(CI_RESULTS)
	@$(MAKE) --no-print-directory -k -j 4 --output-sync=target $(CI_STEPS:%=$(CI_RESULTS)/%.passed) || true
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if [ -f $(CI_RESULTS)/$$step.passed ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "CI step $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

$(CI_RESULTS)/%.passed:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory $* || { echo "CI step $* failed after $$(($$(date +%s) - start)) s"; exit 1; }; \
	echo "CI step $* passed in $$(($$(date +%s) - start)) s"; \
	touch $@

$(CI_RESULTS)/ci-place-checks.passed $(CI_RESULTS)/ci-early.passed $(CI_RESULTS)/ci-plan.passed: $(CI_RESULTS)/ci-place.passed

ci-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

ci-eco-function:
	$(MAKE) --no-print-directory eco-function NUM_CORES=4

ci-model:
	python3 -m pytest -q tests/test_model.py

ci-early:
	$(SIGNOFF) --early $(RESULTS)/3_place.odb --out build/signoff/ci_early

ci-plan:
	python3 scripts/check_plan.py --config flow/config.mk --floorplan $(RESULTS)/2_floorplan.odb --placed $(RESULTS)/3_place.odb

ci-four-state:
	scripts/four_state_sim.sh

# Netlist simulations, on the final netlist unless NETLIST names another
# (a placed database serves the scan shift too)
NETLIST ?= $(RESULTS)/6_final.v
SCAN_CHAINS ?= $(RESULTS)/scan_chains.txt
BAD_SCAN := build/netsim/bad_scan

.PHONY: scan-shift four-state-netlist netsim-bad

scan-shift:
	scripts/scan_shift_sim.py $(NETLIST) $(SCAN_CHAINS)

four-state-netlist:
	scripts/four_state_sim.sh -g $(NETLIST)

# Each bad input must fail for its own reason
netsim-bad:
	mkdir -p $(BAD_SCAN)
	sed -f tests/cases/bad_scan/short_chain.sed $(SCAN_CHAINS) > $(BAD_SCAN)/scan_chains.txt
	! scripts/scan_shift_sim.py $(NETLIST) $(BAD_SCAN)/scan_chains.txt > $(BAD_SCAN)/short_chain.log
	grep "^scan_shift: chain 2 .* FAIL" $(BAD_SCAN)/short_chain.log
	sed -f tests/cases/bad_scan/broken_link.sed $(NETLIST) > $(BAD_SCAN)/broken_link.v
	! scripts/scan_shift_sim.py --out $(BAD_SCAN)/shift $(BAD_SCAN)/broken_link.v $(SCAN_CHAINS) > $(BAD_SCAN)/broken_link.log
	grep "^scan_shift: chain .* FAIL.* at no delay" $(BAD_SCAN)/broken_link.log
	sed -f tests/cases/bad_scan/undriven_output.sed $(NETLIST) > $(BAD_SCAN)/undriven_output.v
	! scripts/four_state_sim.sh -g -o $(BAD_SCAN)/four_state $(BAD_SCAN)/undriven_output.v > $(BAD_SCAN)/undriven_output.log
	grep -q "^four_state: ring_out_frame is z" $(BAD_SCAN)/undriven_output.log

# Layout checks of the final database: skew and insertion, the per-macro
# clock table (a hand-off view), hold-buffer and SLVT share, and the outline
LAYOUT_DB ?= $(RESULTS)/6_final.odb
CLOCK_TABLE ?= $(VIEWS)/jaipur_sfg_clock_table.rst
BAD_LAYOUT := tests/cases/bad_layout/square_core.def

.PHONY: skew-insertion clock-table hold-buffer-share outline-check bad-layout

skew-insertion:
	python3 scripts/clock_report.py skew_insertion --db $(LAYOUT_DB)

clock-table:
	mkdir -p $(dir $(CLOCK_TABLE))
	python3 scripts/clock_report.py clock_table --db $(LAYOUT_DB) --out $(CLOCK_TABLE)

hold-buffer-share:
	python3 scripts/cell_share.py --db $(LAYOUT_DB)

outline-check:
	python3 scripts/outline_report.py --db $(LAYOUT_DB)
	python3 scripts/check_plan.py --config flow/config.mk --placed $(LAYOUT_DB)

# Each bad input must fail for its own reason
bad-layout:
	mkdir -p build/layoutcheck
	python3 scripts/cell_share.py --db $(BAD_LAYOUT) > build/layoutcheck/bad_share.log; test $$? -eq 1
	grep -q "^FAIL hold_buffer_share: hold buffers are 33.90% .*SLVT cells are 40.00%" build/layoutcheck/bad_share.log
	python3 scripts/outline_report.py --db $(BAD_LAYOUT) > build/layoutcheck/bad_outline.log; test $$? -eq 1
	grep -q "^FAIL outline: aspect ratio 1.000:1" build/layoutcheck/bad_outline.log

# Sign-off from a clean build: the layout to GDS, the hand-off views, the
# sign-off command and the project's own checks, the last two side by side.
# Both run to their end, and the target fails if either failed.
OWN_CHECKS := scan-shift four-state-netlist skew-insertion clock-table hold-buffer-share outline-check

.PHONY: signoff signoff-run own-checks $(OWN_CHECKS)

signoff:
	rm -rf $(BUILD_DIR) $(VIEWS) build/signoff/jaipur_sfg
	$(MAKE) flow
	$(MAKE) views
	$(MAKE) --no-print-directory -k -j 2 --output-sync=target signoff-run own-checks

signoff-run:
	$(SIGNOFF) --out build/signoff/jaipur_sfg

own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "Own check $$check failed"; fi; \
	done; \
	echo "Own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Release 1.1
# The ECO's RTL and bench changes are a patch, applied to a copy of the
# sources. The copy's design file names its files from the project's root,
# as the ECO's sign-off configuration reads them.
ECO_COPY := build/eco/src

.PHONY: eco-source eco-function
eco-source:
	rm -rf $(ECO_COPY)
	mkdir -p $(ECO_COPY)
	git ls-files -z rtl tb design.json | xargs -0 cp --parents -t $(ECO_COPY)
	patch -p1 -d $(ECO_COPY) --fuzz=0 --no-backup-if-mismatch < eco/release_1_1.patch
	python3 scripts/eco_design.py $(ECO_COPY) > build/eco/design.json

eco-function: eco-source
	signoff run signoff/jaipur_sfg_eco.toml -j $(NUM_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/eco_function

# Release 1.1 layout ECO on release 1.0's final database: the patched copy
# synthesized with 1.0's settings, the endpoints whose logic changed, the
# plan of cells and connections, the stage on the database, and the check
# of the patched netlist against the new one
ECO_BASE ?= $(RESULTS)
ECO_RESULTS := $(CURDIR)/build/eco/flow/results/asap7/jaipur_sfg/base
ECO_VERILOG = $(addprefix $(CURDIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' build/eco/design.json))

.PHONY: eco-synth eco-compare eco-plan eco-layout eco-check
eco-synth eco-layout: BUILD_DIR := $(CURDIR)/build/eco/flow
eco-synth eco-layout: NUM_CORES := 4

eco-synth: eco-source
	$(ORFS) VERILOG_FILES='$(ECO_VERILOG)' synth

eco-compare:
	python3 scripts/eco_patch.py compare $(ECO_BASE)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v --work build/eco/compare

eco-plan:
	python3 scripts/eco_patch.py plan $(ECO_BASE)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v $(ECO_BASE)/6_final.v \
	  --work build/eco/plan --out build/eco/eco_1_1.plan

eco-layout:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/jaipur_sfg/eco_1_1.tcl RUN_LOG_NAME_STEM=5_5_eco_1_1 \
	  ECO_START_ODB=$(ECO_BASE)/6_final.odb ECO_SPEF=$(ECO_BASE)/6_final.spef \
	  ECO_PLAN=$(CURDIR)/build/eco/eco_1_1.plan ECO_SCAN_CHAINS=$(ECO_BASE)/scan_chains.txt

eco-check:
	python3 scripts/eco_patch.py check $(ECO_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/5_5_eco_1_1.v --work build/eco/check

# Routing of the changed nets alone, then fill, the final database and GDS,
# and the views, each by 1.0's own targets on the ECO's folders
ECO_VIEWS := $(CURDIR)/build/eco/views
ECO_DIRS = BUILD_DIR=$(CURDIR)/build/eco/flow RESULTS=$(ECO_RESULTS) VIEWS=$(ECO_VIEWS)

.PHONY: eco-route eco-post eco-post-route eco-route-held eco-final eco-views eco-read-views eco-model-compare eco-signoff-run eco-own-checks eco-1-1 eco-signoff eco-views-checks flow-serial
eco-route eco-post eco-post-route eco-route-held: BUILD_DIR := $(CURDIR)/build/eco/flow

# Every signal net routed again, as in release 1.0's ECO round
ECO_ROUTE = $(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/jaipur_sfg/eco_1_1_route.tcl

eco-route:
	$(ECO_ROUTE) RUN_LOG_NAME_STEM=5_6_eco_1_1_route ECO_ROUTE_STEM=5_6_eco_1_1 \
	  ECO_ROUTE_IN=$(ECO_RESULTS)/5_5_eco_1_1.odb ECO_ROUTE_OUT=$(ECO_RESULTS)/5_6_eco_1_1_route.odb

# Extraction of the routed ECO in a session of its own, then the repair of
# what its wires miss, if anything, and the route after it
eco-post:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/jaipur_sfg/eco_1_1_extract.tcl RUN_LOG_NAME_STEM=5_7_eco_1_1_extract
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/jaipur_sfg/eco_1_1_post.tcl RUN_LOG_NAME_STEM=5_7_eco_1_1_post
	cp $(ECO_RESULTS)/5_7_eco_1_1_repaired.odb $(ECO_RESULTS)/5_2_route.odb
	if test -s $(ECO_RESULTS)/5_7_eco_1_1_nets.txt; then $(MAKE) --no-print-directory eco-post-route; fi

eco-post-route:
	$(ECO_ROUTE) RUN_LOG_NAME_STEM=5_7_eco_1_1_route ECO_ROUTE_STEM=5_7_eco_1_1 \
	  ECO_ROUTE_IN=$(ECO_RESULTS)/5_7_eco_1_1_repaired.odb ECO_ROUTE_OUT=$(ECO_RESULTS)/5_2_route.odb

# The route of the changed nets alone, every kept net held, that release 1.1
# tried and set aside (runs/eco_1_1_route.rst): the route of a list of nets,
# then the router's check of the whole layout in a session of its own, and a
# route of the nets that the check names, up to four times. It starts from
# the layout stage's database and writes 5_6_eco_1_1_held.odb.
ECO_REPORTS := $(CURDIR)/build/eco/flow/reports/asap7/jaipur_sfg/base
ECO_HELD = $(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/jaipur_sfg/eco_1_1_route_held.tcl
ECO_CHECK = $(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/jaipur_sfg/eco_1_1_check.tcl
ECO_HELD_DB := $(ECO_RESULTS)/5_6_eco_1_1_held.odb

eco-route-held:
	rm -f $(ECO_RESULTS)/eco_1_1_routed.txt
	$(ECO_HELD) RUN_LOG_NAME_STEM=5_6_eco_1_1_held_0 ECO_ROUTE_STEM=5_6_eco_1_1_held_0 \
	  ECO_ROUTE_IN=$(ECO_RESULTS)/5_5_eco_1_1.odb ECO_ROUTE_NETS=$(ECO_RESULTS)/5_5_eco_1_1_nets.txt ECO_ROUTE_GUIDES=0 ECO_ROUTE_OUT=$(ECO_HELD_DB)
	for round in 1 2 3 4; do \
	  $(ECO_CHECK) RUN_LOG_NAME_STEM=5_6_eco_1_1_check_$$round ECO_CHECK_IN=$(ECO_HELD_DB) \
	    ECO_CHECK_ROUTED=$(ECO_RESULTS)/eco_1_1_routed.txt ECO_CHECK_REPORT=$(ECO_REPORTS)/5_6_eco_1_1_check_$$round.rpt \
	    ECO_CHECK_NETS=$(ECO_RESULTS)/5_6_eco_1_1_check_$$round.txt || exit 1; \
	  test -s $(ECO_RESULTS)/5_6_eco_1_1_check_$$round.txt || exit 0; \
	  $(ECO_HELD) RUN_LOG_NAME_STEM=5_6_eco_1_1_held_$$round ECO_ROUTE_STEM=5_6_eco_1_1_held_$$round \
	    ECO_ROUTE_IN=$(ECO_HELD_DB) ECO_ROUTE_NETS=$(ECO_RESULTS)/5_6_eco_1_1_check_$$round.txt ECO_ROUTE_GUIDES=1 ECO_ROUTE_OUT=$(ECO_HELD_DB) || exit 1; \
	done; \
	echo "ECO 1.1: the check of the layout still names nets after four routes"; exit 1

eco-final:
	cp $(ECO_BASE)/5_1_grt.sdc $(ECO_RESULTS)/5_1_grt.sdc
	$(MAKE) --no-print-directory final $(ECO_DIRS)

# Release 1.0's view script stops on the ECO's database, where the worst
# falling path of core_rst_n ends at a gate that case analysis blocks, with no
# clock. The ECO's views use a patched copy of it.
ECO_VIEW_SCRIPT := $(CURDIR)/build/eco/views.tcl

eco-views:
	mkdir -p $(dir $(ECO_VIEW_SCRIPT))
	patch --fuzz=0 -o $(ECO_VIEW_SCRIPT) flow/jaipur_sfg/views.tcl < eco/views_1_1.patch
	$(MAKE) --no-print-directory views $(ECO_DIRS) \
	  VIEW='$$(ORFS) run RUN_SCRIPT=$(ECO_VIEW_SCRIPT) VIEWS_DIR=$$(VIEWS)'

# The views read back against the ECO's own sign-off run, which comes first
eco-read-views:
	mkdir -p build/eco/readback
	python3 scripts/read_views.py $(ECO_VIEWS) --results $(ECO_RESULTS) --signoff $(CURDIR)/build/signoff/jaipur_sfg_eco \
	  --scratch $(CURDIR)/build/eco/readback > build/eco/readback/views.txt

eco-model-compare:
	$(MAKE) --no-print-directory model-compare $(ECO_DIRS) READBACK=$(CURDIR)/build/eco/readback

# The record check has nothing to compare on the configuration's first
# layout, so that run writes its figures to runs/signoff.csv, and every
# later run, the release run included, is held to them.
ECO_RECORD = $(shell grep -q '^jaipur_sfg_eco,' runs/signoff.csv || echo --record)

eco-signoff-run:
	signoff run signoff/jaipur_sfg_eco.toml -j $(NUM_CORES) --out build/signoff/jaipur_sfg_eco $(ECO_RECORD)

eco-own-checks:
	$(MAKE) --no-print-directory own-checks $(ECO_DIRS)

# The ECO's layout from release 1.0's final database, once make eco-synth
# has run. The check of the netlist runs beside the route.
eco-1-1:
	$(MAKE) --no-print-directory eco-compare eco-plan eco-layout
	$(MAKE) --no-print-directory -k -j 2 --output-sync=target eco-check eco-route
	$(MAKE) --no-print-directory eco-post eco-final

# The views go first, since the clock table lands among them
eco-views-checks:
	$(MAKE) --no-print-directory eco-views
	$(MAKE) --no-print-directory eco-own-checks

# Release 1.1 from a clean checkout: release 1.0's flow beside the patched
# copy's synthesis, the ECO, and the ECO's sign-off beside its views and the
# own checks on its database
eco-signoff:
	rm -rf $(BUILD_DIR) $(VIEWS) build/eco build/signoff/jaipur_sfg_eco
	$(MAKE) --no-print-directory -k -j 2 flow-serial eco-synth
	$(MAKE) eco-1-1
	$(MAKE) --no-print-directory -k -j 2 --output-sync=target eco-signoff-run eco-views-checks

# Release 1.0's stages run one at a time even under a parallel make
flow-serial:
	$(MAKE) -j1 flow

# Murphi models of the protocol and the bank pipeline, outside CI
model:
	$(MAKE) -C model model
