# Release 1.1: detailed routing of a list of nets alone, every other net held
# in place (tried for release 1.1 and set aside: see make eco-route-held)
# ECO_ROUTE_IN: the database; ECO_ROUTE_NETS: the nets to route, one a line;
# ECO_ROUTE_GUIDES: 1 where those nets need new guides first (nets that the
# check of the layout names); ECO_ROUTE_STEM: the stem of the reports;
# ECO_ROUTE_OUT: the routed database. The nets routed are added to
# eco_1_1_routed.txt in the results, the list of every net that the ECO has
# routed, which the check of the layout reads.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_1_1_lib.tcl]
log_cmd read_db $::env(ECO_ROUTE_IN)
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

proc eco_read_names {path} {
  set names {}
  if {[file exists $path]} {
    set listing [open $path]
    foreach name [split [string trim [read $listing]] "\n"] {
      if {$name ne ""} {
        dict set names $name 1
      }
    }
    close $listing
  }
  return $names
}

set reroute [eco_read_names $::env(ECO_ROUTE_NETS)]
if {![dict size $reroute]} {
  utl::error FLW 1185 "ECO 1.1: no nets to route in $::env(ECO_ROUTE_NETS)."
}
foreach name [dict keys $reroute] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 1186 "ECO 1.1: net $name is not in the database."
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
if {$::env(ECO_ROUTE_GUIDES)} {
  eco_new_guides [dict keys $reroute]
}

eco_route_and_check reroute $::env(ECO_ROUTE_STEM)

set routed_path [file join $::env(RESULTS_DIR) eco_1_1_routed.txt]
set routed [dict merge [eco_read_names $routed_path] $reroute]
set listing [open $routed_path w]
puts $listing [join [lsort [dict keys $routed]] "\n"]
close $listing
utl::info FLW 1172 "ECO 1.1: [dict size $reroute] nets routed, [dict size $routed] by the ECO so far."

check_antennas -report_file [file join $::env(REPORTS_DIR) $::env(ECO_ROUTE_STEM)_antennas.log]
orfs_write_db $::env(ECO_ROUTE_OUT)
