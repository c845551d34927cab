# Timing ECO round on the routed database
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] setup.tcl]
load_design 5_2_route_drt.odb 5_1_grt.sdc

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Slack before, from the router's guides
global_route -start_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Cells already placed stay put, so only new and resized cells move
set frozen {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend frozen $inst
  }
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement

foreach inst $frozen {
  $inst setPlacementStatus PLACED
}

# Nets of new and resized cells lose their wires and are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
utl::info FLW 940 "ECO changed [dict size $touched] nets."
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

if {[dict size $touched] > 0} {
  global_connect
  detailed_route -output_drc [file join $::env(REPORTS_DIR) 5_4_eco_drc.rpt] -verbose 0
}

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
orfs_write_db [file join $::env(RESULTS_DIR) 5_2_route.odb]
