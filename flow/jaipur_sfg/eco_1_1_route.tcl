# Release 1.1: detailed routing of the changed nets alone
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_1_1_lib.tcl]
log_cmd read_db [file join $::env(RESULTS_DIR) 5_5_eco_1_1.odb]
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set listing [open [file join $::env(RESULTS_DIR) 5_5_eco_1_1_nets.txt]]
set reroute {}
foreach name [split [string trim [read $listing]] "\n"] {
  dict set reroute $name 1
}
close $listing

eco_route_and_check reroute

set listing [open [file join $::env(RESULTS_DIR) 5_6_eco_1_1_nets.txt] w]
puts $listing [join [lsort [dict keys $reroute]] "\n"]
close $listing
utl::info FLW 972 "ECO 1.1: [dict size $reroute] nets routed."

check_antennas -report_file [file join $::env(REPORTS_DIR) 5_6_eco_1_1_antennas.log]
orfs_write_db [file join $::env(RESULTS_DIR) 5_6_eco_1_1_route.odb]
