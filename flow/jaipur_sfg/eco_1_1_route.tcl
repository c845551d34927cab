# Release 1.1: detailed routing of every signal net again
# Routing only the changed nets, with every kept net held as special wires
# (eco_1_1_route_held.tcl, make eco-route-held), ended with the router's own
# count at 0, but the router does not see corner spacing between its wires
# and held ones: the router's check, read afresh, found 1,058 markers between
# a routed net and a held one, and routing the 1,531 nets on them again swept
# the whole die once more, pass by pass. So, as in release 1.0's ECO round,
# every signal wire goes and the router routes every net from its guides.
#
# ECO_ROUTE_IN: the database; ECO_ROUTE_OUT: the routed database;
# ECO_ROUTE_STEM: the stem of the reports.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_lib.tcl]
source [file join [file dirname [info script]] eco_1_1_lib.tcl]
log_cmd read_db $::env(ECO_ROUTE_IN)
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set all {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    dict set all [$net getName] $net
  }
}
eco_unroute $all
global_connect

set drc [file join $::env(REPORTS_DIR) $::env(ECO_ROUTE_STEM)_drc.rpt]
eco_full_route $drc
if {[check_antennas]} {
  repair_antennas
  eco_full_route $drc
}
check_antennas -report_file [file join $::env(REPORTS_DIR) $::env(ECO_ROUTE_STEM)_antennas.log]
if {![design_is_routed]} {
  utl::error FLW 1187 "ECO 1.1: the design has unrouted nets."
}
orfs_write_db $::env(ECO_ROUTE_OUT)
