# Clock trim on the extracted tree of the routed database
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_lib.tcl]

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/5_2_route_drt.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# The trim runs in a session of its own, ahead of the ECO round. Its master
# swaps leave the resizer's parasitics out of step (EST-0104 at the ECO's
# first insert_buffer when both ran in one session). The global router keeps
# the nets of the swapped and moved cells, and routes them again below.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
eco_extract [file join $::env(RESULTS_DIR) 5_4_clock_trim.spef]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
eco_trim_clock

# Larger masters overlap their neighbours, so the swapped cells alone are
# legalized
set changed {}
foreach inst [$block getInsts] {
  lassign [dict get $before [$inst getName]] master status
  if {$master ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {$status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
foreach inst $changed {
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  $inst setPlacementStatus [lindex [dict get $before [$inst getName]] 1]
}
utl::info FLW 986 "Clock trim: [llength $changed] cells swapped."

global_route -end_incremental
orfs_write_db [file join $::env(RESULTS_DIR) 5_4_clock_trim.odb]
