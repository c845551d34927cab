# Timing ECO round on the routed database
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] setup.tcl]
load_design 5_route.odb 5_route.sdc

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
estimate_parasitics -global_routing

# Cells already placed stay put, so only new and resized cells move
set frozen {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend frozen $inst
  }
}

global_route -start_incremental
repair_timing -setup
repair_timing -hold
detailed_placement
global_route -end_incremental

foreach inst $frozen {
  $inst setPlacementStatus PLACED
}

detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc [file join $::env(REPORTS_DIR) eco_drc.rpt]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
write_db [file join $::env(RESULTS_DIR) eco.odb]
