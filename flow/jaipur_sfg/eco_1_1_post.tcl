# Release 1.1: timing and electrical repair of the routed ECO on its
# extracted wires
# The layout stage judges changed nets on placement estimates. Here every net
# has the parasitics of its routed wires, as at sign-off. Where a setup,
# hold, slew or capacitance miss remains, new buffers and threshold swaps
# repair it with every cell in its place, and the nets that changed are
# listed for the route (eco_1_1_route.tcl, with the rest held). Without a
# miss the routed database passes through unchanged and the list is empty.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_lib.tcl]
source [file join [file dirname [info script]] eco_1_1_lib.tcl]

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db [file join $::env(RESULTS_DIR) 5_6_eco_1_1_route.odb]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Nets that the repair adds are estimated from the global router's guides,
# every other net reads the extraction of its routed wires
global_route -start_incremental
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner [file join $::env(RESULTS_DIR) 5_7_eco_1_1_routed.spef]
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
eco_report routed

# Misses on the extracted wires
proc eco_misses {} {
  tee -quiet -variable text {report_check_types -max_slew -max_capacitance -violators -no_line_splits}
  set electrical [regexp -all -line {\(VIOLATED\)} $text]
  tee -quiet -variable text {report_worst_slack -max}
  if {![regexp {worst slack max (\S+)} $text -> setup]} {
    error "ECO 1.1: no worst setup slack in: $text"
  }
  tee -quiet -variable text {report_worst_slack -min}
  if {![regexp {worst slack min (\S+)} $text -> hold]} {
    error "ECO 1.1: no worst hold slack in: $text"
  }
  utl::info FLW 1175 "ECO 1.1 on extracted wires: $electrical slew or capacitance misses, worst setup slack $setup ps, worst hold slack $hold ps."
  return [list $electrical $setup $hold]
}

lassign [eco_misses] electrical setup hold
set output [file join $::env(RESULTS_DIR) 5_7_eco_1_1_repaired.odb]
set nets_file [file join $::env(RESULTS_DIR) 5_7_eco_1_1_nets.txt]
if {$electrical == 0 && $setup >= 0 && $hold >= 0} {
  utl::info FLW 1176 "ECO 1.1: no miss on the extracted wires; the routed database is kept as it is."
  close [open $nets_file w]
  orfs_write_db $output
  exit
}

# Starting state of this round
set before {}
set start_place {}
set start_pins {}
set frozen {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set before $name [[$inst getMaster] getName]
  dict set start_place $name [$inst getLocation]
  if {[$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend frozen $inst
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  dict set start_pins [$net getName] [eco_pins $net]
}
# insert_buffer needs the detailed placer's grid (see the release's ECO round)
check_placement

set slew_limit 320
eco_buffer_near_limit $slew_limit 0.95
eco_repair_timing $before 3 2

eco_place_new $frozen
eco_report repaired
global_route -end_incremental -allow_congestion

set added 0
set resized 0
dict for {name master} $before {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
    incr resized
  }
}
incr added [expr {[llength [$block getInsts]] - [dict size $before]}]
lassign [eco_nets_to_route $before $start_place $start_pins] reroute crossing unrouted
utl::info FLW 1177 "ECO 1.1 repair on extracted wires: $added cells added, $resized resized; [dict size $reroute] nets to route again, $crossing of them for wires over changed cells."

set listing [open $nets_file w]
puts $listing [join [lsort [dict keys $reroute]] "\n"]
close $listing
orfs_write_db $output
