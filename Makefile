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

# The record check has nothing to compare on a new layout's first build, so
# that run writes its figures to runs/signoff.csv, and every later run, the
# release run included, is held to them.
RECORD = $(shell grep -q '^jaipur_sfg,' runs/signoff.csv || echo --record)

signoff-run:
	$(SIGNOFF) --out build/signoff/jaipur_sfg $(RECORD)

own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "Own check $$check failed"; fi; \
	done; \
	echo "Own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Murphi models of the protocol and the bank pipeline, outside CI
model:
	$(MAKE) -C model model
