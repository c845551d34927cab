# Release 1.1: detailed routing of the changed nets alone
source $::env(SCRIPTS_DIR)/load.tcl
log_cmd read_db [file join $::env(RESULTS_DIR) 5_5_eco_1_1.odb]
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set listing [open [file join $::env(RESULTS_DIR) 5_5_eco_1_1_nets.txt]]
set reroute {}
foreach name [split [string trim [read $listing]] "\n"] {
  dict set reroute $name 1
}
close $listing

# Kept wires held as special wires
# The router routes every net that has a guide, and it also rips up kept
# wires near its own violations, which it then cannot route back without
# their guides. Special nets are fixed shapes to it. So each kept net gets its
# shapes as special wires for the route, keeps its own wire untouched, and is
# made a plain net again afterwards.
set ::eco_guides {}
set ::eco_path [odb::dbWirePath]
set ::eco_path_shape [odb::dbWirePathShape]
set ::eco_paths [odb::dbWirePathItr]

proc eco_hold {net} {
  set swire [odb::dbSWire_create $net ROUTED]
  set path $::eco_path
  set path_shape $::eco_path_shape
  set paths $::eco_paths
  $paths begin [$net getWire]
  set count 0
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr count
    }
  }

  # The router checks the guides of special nets against their pins too
  # (DRT-0218), so held nets give theirs up until the route is over.
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
      [$box xMax] [$box yMax] [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  dict set ::eco_guides [$net getName] $guides
  $net clearGuides
  $net setSpecial
  return $count
}

proc eco_release {net} {
  $net destroySWires
  $net clearSpecial
  foreach entry [dict get $::eco_guides [$net getName]] {
    lassign $entry layer via_layer x0 y0 x1 y1 congested connected jumper
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $guide setIsConnectedToTerm $connected
    $guide setIsJumper $jumper
  }
  dict unset ::eco_guides [$net getName]
}

# Route of the changed nets with every other net held. A pin that the held
# wires leave without an access point (DRT-1231) frees the nets on its cell,
# which are then routed as well.
proc eco_route_changed {reroute_name} {
  upvar $reroute_name reroute
  set block [ord::get_db_block]
  set held {}
  set shapes 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $reroute [$net getName]] || [$net getWire] eq "NULL"} continue
    incr shapes [eco_hold $net]
    dict set held [$net getName] $net
  }
  utl::info FLW 970 "ECO 1.1: [dict size $held] nets held as special wires ($shapes shapes), [dict size $reroute] to route."

  set drc_report [file join $::env(REPORTS_DIR) 5_6_eco_1_1_drc.rpt]
  set route_args [list -output_drc $drc_report -verbose 1]
  for {set attempt 1} {1} {incr attempt} {
    set failed [catch {tee -variable output [list detailed_route {*}$route_args]} message]
    if {!$failed} break
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
    if {![llength $pins] || $attempt >= 4} {
      error $message
    }
    set freed 0
    foreach {all pin} $pins {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![dict exists $held [$net getName]]} continue
        eco_release $net
        odb::dbWire_destroy [$net getWire]
        dict unset held [$net getName]
        dict set reroute [$net getName] 1
        incr freed
      }
    }
    utl::warn FLW 971 "ECO 1.1: [expr {[llength $pins] / 2}] pins without access point; $freed held nets on their cells freed and routed."
  }

  # Kept nets back to plain nets with their own wires
  dict for {name net} $held {
    eco_release $net
  }
}

eco_route_changed reroute

# Antenna repair
# Diodes go on changed nets, which are then routed once more, the rest held
set antennas [file join $::env(REPORTS_DIR) 5_6_eco_1_1_antennas.log]
if {[check_antennas]} {
  set before_repair {}
  foreach inst [$block getInsts] {
    dict set before_repair [$inst getName] 1
  }
  repair_antennas
  set diode_nets {}
  foreach inst [$block getInsts] {
    if {[dict exists $before_repair [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set diode_nets [$net getName] 1
    }
  }
  eco_route_changed diode_nets
  set reroute [dict merge $reroute $diode_nets]
}

set listing [open [file join $::env(RESULTS_DIR) 5_6_eco_1_1_nets.txt] w]
puts $listing [join [lsort [dict keys $reroute]] "\n"]
close $listing
utl::info FLW 972 "ECO 1.1: [dict size $reroute] nets routed."

check_antennas -report_file $antennas
orfs_write_db [file join $::env(RESULTS_DIR) 5_2_route.odb]
