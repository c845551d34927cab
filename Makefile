# Jaipur-SFG implementation flow

FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR := $(CURDIR)/build/flow
NUM_CORES := 6
RESULTS := $(BUILD_DIR)/results/asap7/jaipur_sfg/base
REPORTS := $(BUILD_DIR)/reports/asap7/jaipur_sfg/base
LOGS := $(BUILD_DIR)/logs/asap7/jaipur_sfg/base

# The platform sets DONT_USE_CELLS itself, so the list only holds from make's
# command line. DFFHQx4 is barred because it has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = mkdir -p $(BUILD_DIR) && PYTHONDONTWRITEBYTECODE=1 $(MAKE) --no-print-directory -C $(BUILD_DIR) \
	-f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(BUILD_DIR) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	$(FLOW_ARGS)

.PHONY: synth floorplan place cts route final eco ci-place pin-order picture clean

# Stages
synth floorplan place cts route:
	$(ORFS) $@

final:
	$(ORFS) finish

# Timing repair round on the routed database
eco:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/jaipur_sfg/eco.tcl RUN_LOG_NAME_STEM=eco

# Restart one stage from the saved database of the one before
redo-%:
	$(ORFS) do-$*

# Continuous integration: the flow through detailed placement, then the
# checks of the globally placed database
ci-place:
	$(ORFS) place
	for check in grid:func func:func shift:shift; do \
	  mode=$${check%%:*}; sdc=$(CURDIR)/constraints/jaipur_sfg_$${check##*:}.sdc; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/jaipur_sfg/ci_place.tcl RUN_LOG_NAME_STEM=ci_place_$$mode \
	    CHECK_MODE=$$mode CHECK_SDC=$$sdc || exit 1; \
	  grep -q "^Placement checks passed in mode $$mode" $(LOGS)/ci_place_$$mode.log || exit 1; \
	done
	diff -u flow/jaipur_sfg/pin_order.txt $(REPORTS)/pin_order.txt

# Pin order of the committed floorplan
pin-order: $(RESULTS)/2_1_floorplan.odb
	cp $(REPORTS)/pin_order.txt flow/jaipur_sfg/pin_order.txt

$(RESULTS)/2_1_floorplan.odb:
	$(ORFS) 2_1_floorplan

# Picture of the placed design for the run records
picture: $(RESULTS)/3_place.odb
	QT_QPA_PLATFORM=offscreen RESULTS_DIR=$(RESULTS) PICTURE=$(CURDIR)/runs/placed.png \
	  openroad -exit -no_splash flow/jaipur_sfg/picture.tcl

$(RESULTS)/3_place.odb:
	$(ORFS) place

clean:
	rm -rf $(BUILD_DIR)

# The README's test command: sign-off on the sources, the model's tests, the
# flow through placement, the early sign-off on the placed database and the
# plan check. The last line counts the steps that passed and failed.
SIGNOFF := signoff run signoff/jaipur_sfg.toml -j $(NUM_CORES)
CI_STEPS := ci-function ci-model ci-place ci-early ci-plan ci-four-state

.PHONY: ci test model $(CI_STEPS)

ci test:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "CI step $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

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

# Murphi models of the protocol and the bank pipeline, outside CI
model:
	$(MAKE) -C model model
