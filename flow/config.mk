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
export SDC_FILE ?= $(PROJECT_DIR)/constraints/jaipur_sfg_flow.sdc

# The flow's own copy of the SDC is gone after the floorplan, so the hooks
# read the file again under this name.
export FLOW_SDC_FILE = $(SDC_FILE)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Synthesis maps at the slow corner, and every later stage repairs both
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The stage reports take minutes at this size, and sign-off and the hooks
# report what is needed.
export SKIP_REPORT_METRICS = 1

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
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS_DIR)/place.tcl
# Electrical repair works to 10% under the slew limit. Extracted slews on
# long nets and clock gate enables came out up to 7% above the estimate that
# repair judged them by (run 7: 23 pins at 0.342 ns against 0.32).
export SLEW_MARGIN = 10
export SCAN_STITCH_TCL ?= $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl

# Clock tree
export PRE_CTS_TCL = $(FLOW_SCRIPTS_DIR)/clock_prepare.tcl
# The tree before the hooks is kept, so the taps can be tried on it alone
export CTS_SNAPSHOTS = 1
# The core_clk tree is built in the hook above, so the tree builder takes
# the small ring_clk tree alone.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L} \
  -clk_nets {ring_clk} -sink_clustering_size 30 -sink_clustering_max_diameter 60
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS_DIR)/clock.tcl
export HOLD_SLACK_MARGIN = 10

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS_DIR)/route.tcl

# Finish
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS_DIR)/final.tcl
