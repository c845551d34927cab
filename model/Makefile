# Murphi models of the guard, checked with rumur

HERE := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
BUILD ?= $(abspath $(HERE)../build/model)
RUMUR ?= rumur
CC ?= cc
THREADS ?= 2
LIMIT ?= 300

RUMUR_FLAGS := --deadlock-detection stuck --pack-state off --colour off
CFLAGS := -O2 -mcx16

# Each mutant turns off one rule of the specification, and the run must fail
# on the property named beside it.
PROTOCOL_MUTANTS := COMMAND_WAITS SNOOP_ANSWERED_WHEN_PENDING HOLD_WHILE_PARKED REPLAY_AFTER_ALL_WALKS REPLAYED_EVICT_FILTERED
PIPELINE_MUTANTS := BUSY_UNTIL_REGISTERED BUSY_UNTIL_WRITTEN WAIT_ON_VALID_BIT WAIT_SLOT_LATCHES TWO_RESERVED \
	OLD_WRITE_FIRST OLD_REQUEST_ROOM FORCED_WRITE_KEEPS_STREAK

property_COMMAND_WAITS := order
property_SNOOP_ANSWERED_WHEN_PENDING := deadlock
property_HOLD_WHILE_PARKED := order
property_REPLAY_AFTER_ALL_WALKS := hold
property_REPLAYED_EVICT_FILTERED := blame
property_BUSY_UNTIL_REGISTERED := order
property_BUSY_UNTIL_WRITTEN := stale read
property_WAIT_ON_VALID_BIT := retire
property_WAIT_SLOT_LATCHES := retire
property_TWO_RESERVED := reserve
property_OLD_WRITE_FIRST := bounded wait
property_OLD_REQUEST_ROOM := bounded wait
property_FORCED_WRITE_KEEPS_STREAK := bounded wait

MODELS := protocol pipeline
MUTANTS := $(addprefix protocol-,$(PROTOCOL_MUTANTS)) $(addprefix pipeline-,$(PIPELINE_MUTANTS))

.PHONY: model
.DELETE_ON_ERROR:
.SECONDARY:

model: $(MODELS:%=$(BUILD)/%.log) $(MUTANTS:%=$(BUILD)/%.log)

$(BUILD):
	mkdir -p $@

# Mutant sources
$(BUILD)/protocol-%.m: $(HERE)protocol.m | $(BUILD)
	sed 's/^  $*: true;/  $*: false;/' $< > $@
	grep -q '^  $*: false;' $@

$(BUILD)/pipeline-%.m: $(HERE)pipeline.m | $(BUILD)
	sed 's/^  $*: true;/  $*: false;/' $< > $@
	grep -q '^  $*: false;' $@

# Verifiers. Mutants run on one thread, because with more the first error
# found can change from run to run, and a mutant that breaks two properties
# may then fail on the other one.
$(BUILD)/%.c: $(HERE)%.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads 1 $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.run: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A model passes only on a clean exit with rumur's own summary line. A run
# that is cut at the time limit fails.
$(MODELS:%=$(BUILD)/%.log): $(BUILD)/%.log: $(BUILD)/%.run
	@status=0; timeout $(LIMIT) $< > $@.part || status=$$?; \
	if [ $$status -eq 124 ]; then echo "$*: FAIL, over $(LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $@.part; then \
	  grep -E -m 3 'failed|error' $@.part; echo "$*: FAIL, see $@.part"; exit 1; fi; \
	mv $@.part $@; \
	echo "$*: pass, $$(grep -A 2 'State Space Explored' $@ | tail -n 1 | sed 's/^[[:space:]]*//')"

# A mutant passes only when its run fails on the expected property.
$(MUTANTS:%=$(BUILD)/%.log): $(BUILD)/%.log: $(BUILD)/%.run
	@status=0; timeout $(LIMIT) $< > $@.part || status=$$?; \
	property='$(property_$(lastword $(subst -, ,$*)))'; \
	if [ $$status -ne 1 ] || ! grep -q -E "(Assertion failed: .*: |invariant \")$$property" $@.part; then \
	  echo "$*: FAIL, not caught by the $$property check, see $@.part"; exit 1; fi; \
	mv $@.part $@; \
	echo "$*: caught by the $$property check"
