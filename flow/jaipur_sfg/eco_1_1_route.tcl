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
# shapes as special wires for the route, and is made a plain net again
# afterwards. Its own wire is detached from it meanwhile, since the router
# destroys the wire of every net as it writes its result.
set ::eco_guides {}
set ::eco_terms {}
set ::eco_wires {}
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

  # The router's write of access points crashes on cell pins of special nets
  # (signal 11 in dbITerm::setAccessPoint), so held nets leave their cell pins
  # until the route is over. Ports stay on them, since a port without a net
  # crashes the router's reading of the design.
  set iterms [$net getITerms]
  foreach iterm $iterms {
    $iterm disconnect
  }
  dict set ::eco_terms [$net getName] $iterms

  set wire [$net getWire]
  $wire detach
  dict set ::eco_wires [$net getName] $wire
  $net setSpecial
  return $count
}

proc eco_release {net} {
  $net destroySWires
  $net clearSpecial
  foreach iterm [dict get $::eco_terms [$net getName]] {
    $iterm connect $net
  }
  dict unset ::eco_terms [$net getName]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  [dict get $::eco_wires [$net getName]] attach $net
  dict unset ::eco_wires [$net getName]
  foreach entry [dict get $::eco_guides [$net getName]] {
    lassign $entry layer via_layer x0 y0 x1 y1 congested connected jumper
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $guide setIsConnectedToTerm $connected
    $guide setIsJumper $jumper
  }
  dict unset ::eco_guides [$net getName]
}

# Route of the changed nets with every other net held. The router ends after
# a set number of passes. Where violations remain, the nets that its markers
# name, held or routed, lose their wires and are routed again with every other
# net held, the next time round. A pin that the held wires leave without an
# access point (DRT-1231) frees the nets on its cell, which are then routed as
# well.
proc eco_route_changed {reroute_name} {
  upvar $reroute_name reroute
  set block [ord::get_db_block]
  set drc_report [file join $::env(REPORTS_DIR) 5_6_eco_1_1_drc.rpt]
  set route_args [list -output_drc $drc_report -droute_end_iter 20 -verbose 1]
  set todo $reroute
  for {set attempt 1} {1} {incr attempt} {
    set held {}
    set shapes 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      if {[dict exists $todo [$net getName]] || [$net getWire] eq "NULL"} continue
      incr shapes [eco_hold $net]
      dict set held [$net getName] $net
    }
    utl::info FLW 970 "ECO 1.1 route $attempt: [dict size $held] nets held as special wires ($shapes shapes), [dict size $todo] to route."
    file delete $drc_report
    set failed [catch {tee -variable output [list detailed_route {*}$route_args]} message]

    # Kept nets back to plain nets with their own wires
    dict for {name net} $held {
      eco_release $net
    }

    set next {}
    if {$failed} {
      set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
      if {![llength $pins]} {
        error $message
      }
      set next $todo
      foreach {all pin} $pins {
        set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
          dict set next [$net getName] 1
        }
      }
      set cause "[expr {[llength $pins] / 2}] pins without access point"
    } else {
      set counts [regexp -all -inline {DRT-0199\]\s+Number of violations = (\d+)} $output]
      if {![llength $counts]} {
        error "ECO 1.1: the router printed no violation count."
      }
      if {[lindex $counts end] == 0} break
      if {![file exists $drc_report]} {
        error "ECO 1.1: the router wrote no violation report."
      }
      set report [open $drc_report]
      set text [read $report]
      close $report
      set violations [regexp -all {violation type:} $text]
      if {$violations != [lindex $counts end]} {
        error "ECO 1.1: the router counted [lindex $counts end] violations, its report lists $violations."
      }
      foreach {all name} [regexp -all -inline {net:(\S+)} $text] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          error "ECO 1.1: violation report names net $name, which the database lacks."
        }
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        dict set next $name 1
      }
      if {![dict size $next]} {
        error "ECO 1.1: $violations violations left, none on a signal net."
      }
      set cause "$violations violations left"
    }
    if {$attempt >= 4} {
      error "ECO 1.1: $cause after route $attempt."
    }
    set freed 0
    dict for {name one} $next {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      if {![dict exists $reroute $name]} {
        dict set reroute $name 1
        incr freed
      }
    }
    utl::warn FLW 971 "ECO 1.1 route $attempt: $cause; [dict size $next] nets on them routed again, $freed of them kept nets until now."
    set todo $next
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

# Every net with two pins or more has a wire
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "ECO 1.1: [llength $unrouted] nets have no wire after the route, such as [lrange $unrouted 0 4]."
}

set listing [open [file join $::env(RESULTS_DIR) 5_6_eco_1_1_nets.txt] w]
puts $listing [join [lsort [dict keys $reroute]] "\n"]
close $listing
utl::info FLW 972 "ECO 1.1: [dict size $reroute] nets routed."

check_antennas -report_file $antennas
orfs_write_db [file join $::env(RESULTS_DIR) 5_2_route.odb]
