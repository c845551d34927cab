# Release 1.1: the router's check of the whole routed layout, in a session
# of its own
# The router does not see corner spacing between the wires that it routes
# and the held ones, which it takes as special wires (the first trial's
# sign-off found 974 such misses, each between a routed net and a held one).
# Run in the routing session itself, the check read the router's own view
# and found none. Read afresh here, every net is a plain net with its wires.
# The check runs on the router's own cell grid of 0.57 um. There it found
# every one of the 174 corner-spacing misses that sign-off reported in a
# 38 um square of that trial's layout. It also reports end-of-line and
# spacing misses on single nets at tile edges, kept nets among them, which
# sign-off does not report and which release 1.0 signed off, and misses
# between two kept nets. Only markers between two signal nets, one of them
# routed by the ECO, name nets to route again; the others are counted.
#
# ECO_CHECK_IN: the routed database; ECO_CHECK_ROUTED: the nets that the ECO
# routed so far, one a line; ECO_CHECK_REPORT: the router's report;
# ECO_CHECK_NETS: the nets to route again, written here.
source $::env(SCRIPTS_DIR)/load.tcl
log_cmd read_db $::env(ECO_CHECK_IN)
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set listing [open $::env(ECO_CHECK_ROUTED)]
set routed {}
foreach name [split [string trim [read $listing]] "\n"] {
  dict set routed $name 1
}
close $listing

file delete $::env(ECO_CHECK_REPORT)
drt::check_drc -output_file $::env(ECO_CHECK_REPORT) -marker_name eco_1_1_check
set category [$block findMarkerCategory eco_1_1_check]
if {$category eq "NULL"} {
  utl::error FLW 1180 "ECO 1.1: the router's check left no markers category."
}
set count [$category getMarkerCount]
set report [open $::env(ECO_CHECK_REPORT)]
set text [read $report]
close $report
set markers [regexp -all -inline -line {^\s*srcs:.*$} $text]
if {[llength $markers] != $count} {
  utl::error FLW 1181 "ECO 1.1: the check counted $count markers, its report lists [llength $markers]."
}

set next {}
set tally {}
foreach marker $markers {
  set nets {}
  foreach {all name} [regexp -all -inline {net:(\S+)} $marker] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 1182 "ECO 1.1: the check names net $name, which the database lacks."
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set nets $name 1
  }
  set ours 0
  dict for {name one} $nets {
    incr ours [dict exists $routed $name]
  }
  if {[dict size $nets] >= 2 && $ours} {
    set kind "between two nets, one routed by the ECO"
    foreach name [dict keys $nets] {
      dict set next $name 1
    }
  } elseif {[dict size $nets] >= 2} {
    set kind "between two kept nets"
  } elseif {$ours} {
    set kind "on a single net routed by the ECO"
  } else {
    set kind "on a single kept net or no signal net"
  }
  dict incr tally $kind
}
dict for {kind markers} $tally {
  utl::info FLW 1183 "ECO 1.1 check: $markers markers $kind."
}
set listing [open $::env(ECO_CHECK_NETS) w]
puts -nonewline $listing [join [lsort [dict keys $next]] "\n"]
close $listing
utl::info FLW 1184 "ECO 1.1 check: $count markers, [dict size $next] nets on markers between two nets to route again."
