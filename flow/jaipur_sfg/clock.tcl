# SRAM clock taps and timing repair on the built clock tree
source [file join [file dirname [info script]] setup.tcl]

join_dropped_leaf_drivers

# Port budgets count from the propagated clock arrival, so the SDC is read
# again once the tree exists. The flow's own SDC path is gone by now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

balance_leaf_drivers
report_sram_offsets

repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_clock_skew
