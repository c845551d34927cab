# Jaipur-SFG design settings for OpenROAD-flow-scripts

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PROJECT_DIR
export FLOW_SCRIPTS_DIR = $(PROJECT_DIR)/flow/jaipur_sfg

# Design
export DESIGN_NAME = jaipur_sfg
export DESIGN_NICKNAME = jaipur_sfg
export PLATFORM = asap7
ifeq ($(origin VERILOG_FILES),undefined)
  VERILOG_FILES := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
endif
export VERILOG_FILES
export SDC_FILE ?= $(PROJECT_DIR)/constraints/jaipur_sfg_func.sdc

# The flow's own copy of the SDC is gone after the floorplan, so the hooks
# read the mode's file under this name.
export FUNC_SDC_FILE = $(SDC_FILE)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Slow corner from synthesis on, until the tree needs both corners
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_REPEATABLE_BUILD = 1
export ABC_CLOCK_PERIOD_IN_PS = 941
export ABC_AREA = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS_DIR)/outline.tcl
# Pins are placed in the footprint hook, so the flow's pin placer finds them
# fixed and leaves them alone.
export FOOTPRINT_TCL = $(FLOW_SCRIPTS_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS_DIR)/floorplan.tcl
export SCAN_SWAP_TCL ?= $(PROJECT_DIR)/flow/scripts/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.5
export MACRO_PLACE_HALO = 1.5 1.5
export PDN_TCL = $(FLOW_SCRIPTS_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS_DIR)/place.tcl
export SCAN_STITCH_TCL ?= $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl

# Clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS_DIR)/clock.tcl

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
