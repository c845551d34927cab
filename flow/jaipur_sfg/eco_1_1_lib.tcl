# Procedures of the release 1.1 ECO: its layout stage (eco_1_1.tcl), its
# route (eco_1_1_route.tcl) and its repair on extracted wires
# (eco_1_1_post.tcl)

# The sorted pins of a net, as INSTANCE/PIN and port names
proc eco_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Parasitics of the ECO: nets whose pins are those of start_pins (net to
# sorted pins) keep the release's extraction (ECO_SPEF), and every other net
# takes the estimate of its global route, one file a corner over a placement
# estimate. read_spef drops every estimate made before it, so up to the
# second trial, with the release's file read over a placement estimate, the
# patch's nets had no wire at all (one net of 111 um read 0.5 fF, and 22 fF
# once routed). The release file is in ns, pF and ohm, the estimate's in
# ps, fF and kohm.
proc eco_parasitics {start_pins} {
  set block [ord::get_db_block]
  set changed {}
  set present {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    dict set present [string map {\\ {}} $name] 1
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [eco_pins $net]} {
      dict set changed [string map {\\ {}} $name] 1
    }
  }
  set estimate [file join $::env(RESULTS_DIR) 5_5_eco_1_1_global.spef]
  estimate_parasitics -global_routing -spef_file $estimate
  estimate_parasitics -placement
  # The platform's wire is the same at every corner, so a corner whose
  # estimate equals an earlier one's reads that corner's file.
  set merged_files {}
  foreach corner $::env(CORNERS) {
    set corner_estimate [file rootname $estimate]_$corner.spef
    set merged ""
    dict for {earlier file} $merged_files {
      if {[catch {exec cmp -s $earlier $corner_estimate}] == 0} {
        set merged $file
      }
    }
    if {$merged eq ""} {
      set merged [file join $::env(RESULTS_DIR) 5_5_eco_1_1_$corner.spef]
      eco_merge_spef $corner_estimate $merged $present $changed
      dict set merged_files $corner_estimate $merged
    }
    log_cmd read_spef -corner $corner $merged
  }
}

# The file merged: the release's extraction of the nets present and not
# changed, then the estimate of the changed ones (dicts of names without
# backslashes)
proc eco_merge_spef {estimate merged present changed} {
  set target [open $merged w]
  set source [open $::env(ECO_SPEF)]
  set names {}
  set copy 1
  set kept 0
  while {[gets $source line] >= 0} {
    if {[regexp {^(\*\d+) (\S+)$} $line -> index name]} {
      dict set names $index [string map {\\ {}} $name]
    } elseif {[regexp {^\*D_NET (\S+) } $line -> reference]} {
      set name [expr {[dict exists $names $reference] ? [dict get $names $reference] : [string map {\\ {}} $reference]}]
      set copy [expr {[dict exists $present $name] && ![dict exists $changed $name]}]
      incr kept $copy
    }
    if {$copy} {
      puts $target $line
    } elseif {$line eq "*END"} {
      set copy 1
    }
  }
  close $source
  set source [open $estimate]
  set count 0
  set section ""
  set copy 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\*D_NET (\S+) (\S+)$} $line -> name total]} {
      set copy [dict exists $changed [string map {\\ {}} $name]]
      if {$copy} {
        incr count
        puts $target "*D_NET $name [expr {$total * 1e-3}]"
      }
      set section ""
      continue
    }
    if {!$copy} continue
    if {[regexp {^\*(CONN|CAP|RES|END)$} $line -> section]} {
      puts $target $line
      if {$section eq "END"} {
        set copy 0
      }
      continue
    }
    set fields [split $line " "]
    if {$section eq "CAP"} {
      lset fields end [expr {[lindex $fields end] * 1e-3}]
    } elseif {$section eq "RES"} {
      lset fields end [expr {[lindex $fields end] * 1e3}]
    }
    puts $target [join $fields " "]
  }
  close $source
  close $target
  if {$count != [dict size $changed]} {
    utl::error FLW 1191 "ECO 1.1: the global route estimate holds $count of [dict size $changed] changed nets."
  }
  utl::info FLW 1163 "ECO 1.1: $merged, $kept nets from the release's extraction, $count from their global routes."
}

# Pins over the share of the slew limit or over a capacitance limit, and the
# worst setup and hold slack in ps, at every corner
proc eco_global_misses {share slew_limit} {
  set_max_transition [expr {$share * $slew_limit}] [current_design]
  tee -quiet -variable text {report_check_types -max_slew -max_capacitance -violators -no_line_splits}
  set_max_transition $slew_limit [current_design]
  set slow [regexp -all -line {\(VIOLATED\)} $text]
  tee -quiet -variable text {report_worst_slack -max}
  if {![regexp {worst slack max (\S+)} $text -> setup]} {
    utl::error FLW 1192 "ECO 1.1: no worst setup slack in: $text"
  }
  tee -quiet -variable text {report_worst_slack -min}
  if {![regexp {worst slack min (\S+)} $text -> hold]} {
    utl::error FLW 1193 "ECO 1.1: no worst hold slack in: $text"
  }
  return [list $slow $setup $hold]
}

# Setup and hold repair. Kept cells, those of the dict before (name to
# master), stay where they are: the repair may give them another threshold or
# size in place, but removes no buffer and swaps no pins of theirs, and a kept
# cell whose new size would overlap another kept cell, a macro or the row's
# end gets its own master back (the layout stage's trial on run 10c's
# database moved one such cell and added 3,032 cells, with pin swaps and a
# removed buffer among them). The setup repair after that uses only
# threshold swaps and new buffers.
proc eco_repair_timing {before setup_margin hold_margin} {
  set repair_args [list -setup_margin $setup_margin -skip_buffer_removal -skip_pin_swap]
  repair_timing -setup {*}$repair_args
  repair_timing -hold -hold_margin $hold_margin {*}$repair_args
  repair_timing -setup {*}$repair_args
  if {[eco_fit_kept $before]} {
    repair_timing -setup {*}$repair_args -sequence vt_swap,buffer,split
    if {[eco_fit_kept $before]} {
      utl::error FLW 1166 "ECO 1.1: threshold swaps and buffers resized kept cells beyond their sites."
    }
  }
}

# Slew: pins over the share of the limit get a buffer (eco_buffer_slow_pins,
# of the release's ECO procedures)
proc eco_buffer_near_limit {slew_limit share} {
  set_max_transition [expr {$share * $slew_limit}] [current_design]
  eco_buffer_slow_pins BUFx4f_ASAP7_75t_L
  set_max_transition $slew_limit [current_design]
}

# Detailed placement of the new cells, with the cells of the list frozen
# locked, which are free again afterwards
proc eco_place_new {frozen} {
  detailed_placement
  check_placement -verbose
  foreach inst $frozen {
    if {[$inst getPlacementStatus] == "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  global_connect
}

# What a kept cell at its own place and present size overlaps: the row's end,
# another kept cell, or nothing ("")
proc eco_kept_overlap {inst before} {
  set block [ord::get_db_block]
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  set x1 [expr {$x + [$master getWidth]}]
  set y1 [expr {$y + [$master getHeight]}]
  set fits 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x1 <= [$box xMax] && $y >= [$box yMin] && $y1 <= [$box yMax]} {
      set fits 1
      break
    }
  }
  if {!$fits} {
    return "the row's end"
  }
  foreach other [$block getInsts] {
    if {$other eq $inst || ![dict exists $before [$other getName]]} continue
    set box [$other getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x && [$box yMin] < $y1 && [$box yMax] > $y} {
      return [$other getName]
    }
  }
  return ""
}

# Kept cells grown beyond their sites get their own masters back; returns how
# many did
proc eco_fit_kept {before} {
  set reverted 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] eq [[$inst getMaster] getName]} continue
    set master [[ord::get_db] findMaster [dict get $before $name]]
    if {[[$inst getMaster] getWidth] <= [$master getWidth]} continue
    set overlap [eco_kept_overlap $inst $before]
    if {$overlap eq ""} continue
    utl::info FLW 1165 "ECO 1.1: $name keeps [$master getName], since [[$inst getMaster] getName] would overlap $overlap."
    $inst swapMaster $master
    incr reverted
  }
  return $reverted
}

# Nets to route again, as {name net}, against the starting state: before
# (instance to master), start_place (instance to location) and start_pins
# (net to its sorted pins). Their wires are destroyed (eco_unroute, of the
# release's ECO procedures).
#
# A net is routed again where its pins changed or one of its cells was added,
# resized or moved, and so is a kept net whose M1 or M2 wires or whose vias
# from M1 or M2 run over a changed cell: on M1 they would short its pins, and
# on M2 they take the tracks over its pins, so that the router, which holds
# kept wires fixed, finds no way in (a trial route with only M1 counted ended
# in shorts on M2 at such cells). Every other net keeps its released wires,
# and the routing stage holds them in place.
proc eco_nets_to_route {before start_place start_pins} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set changed_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]
        || [dict get $start_place $name] ne [$inst getLocation]} {
      dict set changed_cells $name $inst
    }
  }
  set bin [expr {5 * $dbu}]
  set changed_bins {}
  dict for {name inst} $changed_cells {
    set box [$inst getBBox]
    for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin} {incr i} {
      for {set j [expr {[$box yMin] / $bin}]} {$j <= [$box yMax] / $bin} {incr j} {
        dict lappend changed_bins $i,$j [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  set reroute {}
  set crossing 0
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set pins [eco_pins $net]
    if {[llength $pins] < 2} continue
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins} {
      dict set reroute $name $net
      continue
    }
    set touched 0
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
    if {$touched} {
      dict set reroute $name $net
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set reroute $name $net
      continue
    }
    $paths begin $wire
    while {!$touched && [$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          if {[[$via getBottomLayer] getName] ni {M1 M2}} continue
        } elseif {[[$shape getTechLayer] getName] ni {M1 M2}} {
          continue
        }
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        for {set i [expr {$x0 / $bin}]} {!$touched && $i <= $x1 / $bin} {incr i} {
          for {set j [expr {$y0 / $bin}]} {!$touched && $j <= $y1 / $bin} {incr j} {
            if {![dict exists $changed_bins $i,$j]} continue
            foreach box [dict get $changed_bins $i,$j] {
              lassign $box bx0 by0 bx1 by1
              if {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1} {
                set touched 1
                break
              }
            }
          }
        }
        if {$touched} break
      }
    }
    if {$touched} {
      dict set reroute $name $net
      incr crossing
    }
  }
  return [list $reroute $crossing [eco_unroute $reroute]]
}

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

# New guides for nets that a round frees. A kept net's are the release's, and
# the router stopped on some of them (DRT-0218, guide not connected to the
# design, with pins outside them).
# The global router routes them again incrementally, each marked changed by
# taking one pin off and back.
proc eco_new_guides {names} {
  set block [ord::get_db_block]
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    set iterm [lindex [$net getITerms] 0]
    if {$iterm eq ""} {
      utl::error FLW 1174 "ECO 1.1: net $name has no cell pin to mark it changed."
    }
    $iterm disconnect
    $iterm connect $net
  }
  global_route -end_incremental -allow_congestion
  utl::info FLW 1178 "ECO 1.1: [llength $names] nets got new guides."
}

# Detailed routing of every unrouted net. Kept nets carry the release's
# guides, and some of them no longer reach their pins (DRT-0218, guide not
# connected to the design, on 15 kept nets of the first trial): those get new
# guides and the router starts again. A pin without an access point
# (DRT-1231) frees the nets of its cell and its neighbours, as in the
# release's ECO round (eco_detailed_route).
proc eco_full_route {drc} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    set failed [catch {tee -variable output [list detailed_route -output_drc $drc -verbose 1]} message]
    if {!$failed} {
      return
    }
    if {$attempt >= 4} {
      error $message
    }
    set stale [regexp -all -inline {DRT-0218\] Guide is not connected to design for net (\S+)} $output]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
    if {[llength $stale]} {
      set names [lsort -unique [lmap {all name} $stale { set name }]]
      utl::warn FLW 1188 "ECO 1.1: [llength $names] nets with guides not connected to the design get new guides."
      eco_new_guides $names
    } elseif {[llength $pins]} {
      set insts {}
      foreach {all pin} $pins {
        set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        if {$inst eq "NULL"} {
          error "ECO 1.1: no instance for pin $pin"
        }
        lappend insts $inst
      }
      utl::warn FLW 1189 "ECO 1.1: detailed route stopped at [expr {[llength $pins] / 2}] pins without access point; their cells' and neighbours' nets are routed again."
      if {[eco_unroute [eco_nets_of [concat $insts [eco_neighbours $insts 1.0]]]] == 0} {
        error $message
      }
    } else {
      error $message
    }
  }
}

# Route of the changed nets with every other net held. The router ends after
# a set number of passes. Where violations remain in its own count, the nets
# that its markers name, held or routed, lose their wires and are routed
# again with every other net held, the next time round. (The check of the
# whole layout, which sees what the router misses against held wires, runs
# in a session of its own: eco_1_1_check.tcl.) A pin that the held wires leave without an
# access point (DRT-1231) frees the nets on its cell, which are then routed as
# well.
#
# The reports of each round are kept as STEM_drc_N.rpt (the router's) and
# STEM_check_N.rpt (the check of the whole layout), N counting every round of
# the session.
proc eco_route_changed {reroute_name stem} {
  upvar $reroute_name reroute
  set block [ord::get_db_block]
  set todo $reroute
  set fresh {}
  for {set attempt 1} {1} {incr attempt} {
    set round [incr ::eco_route_rounds]
    set drc_report [file join $::env(REPORTS_DIR) ${stem}_drc_$round.rpt]
    set route_args [list -output_drc $drc_report -droute_end_iter 20 -verbose 1]
    if {[llength $fresh]} {
      eco_new_guides $fresh
    }
    set held {}
    set shapes 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      if {[dict exists $todo [$net getName]] || [$net getWire] eq "NULL"} continue
      incr shapes [eco_hold $net]
      dict set held [$net getName] $net
    }
    utl::info FLW 1170 "ECO 1.1 route $round: [dict size $held] nets held as special wires ($shapes shapes), [dict size $todo] to route."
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
    if {$attempt >= 6} {
      error "ECO 1.1: $cause after route $round."
    }
    set fresh {}
    dict for {name one} $next {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      if {![dict exists $reroute $name]} {
        dict set reroute $name 1
        lappend fresh $name
      }
    }
    utl::warn FLW 1171 "ECO 1.1 route $round: $cause; [dict size $next] nets on them routed again, [llength $fresh] of them kept nets until now."
    set todo $next
  }
}

# The route of the named nets (a dict by name, in the caller's variable),
# then diodes where the antenna check finds a miss, on nets that are routed
# once more, and the check that every net with two pins or more has a wire
proc eco_route_and_check {reroute_name stem} {
  upvar $reroute_name reroute
  set block [ord::get_db_block]
  eco_route_changed reroute $stem

  # Antenna repair
  # Diodes go on changed nets, which are then routed once more, the rest held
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
    eco_route_changed diode_nets $stem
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
}
