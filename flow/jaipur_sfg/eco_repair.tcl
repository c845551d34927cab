# Last repair on the routed database, after the ECO round
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_lib.tcl]

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/5_4_eco.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The wires are judged by the ECO round's own extraction of them. With the
# wires extracted again in this session, the router below found 963,981
# violations at 30% of its first pass in wires that it had drawn itself, and
# 57 with the file read instead.
global_route -start_incremental
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner [file join $::env(RESULTS_DIR) 5_4_eco_after.spef]
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
eco_report before

# Cells already placed stay put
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
check_placement

# Slew and hold
# The ECO round judged its repairs on the old wires and then routed every
# net again, which moved a few pins past its margins (run 10b: 8 slew pins
# up to 323.2 ps and a scan input hold miss of -11.9 ps at FF). Here every
# untouched net keeps its wires, so only the short new nets can move, and
# smaller margins do.
set slew_limit 320
set_max_transition [expr {0.98 * $slew_limit}] [current_design]
eco_buffer_slow_pins BUFx4f_ASAP7_75t_L
set_max_transition $slew_limit [current_design]

set setup_margin 5
repair_timing -hold -hold_margin 4 -setup_margin $setup_margin
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    continue
  }
  lappend changed $inst
}
utl::info FLW 950 "ECO repair changed [llength $changed] cells."

if {[llength $changed]} {
  foreach inst $changed {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  check_placement -verbose
  foreach inst $frozen {
    $inst setPlacementStatus PLACED
  }

  # Routing of the changed nets only
  # The router routes every net that keeps a guide, and a routed database
  # keeps the guides of its global route. So the changed nets, and the nets
  # of the cells beside the changed ones (whose pin access may change), lose
  # their wires and keep their guides, and every other net keeps its wires
  # and loses its guide. Clock nets beside them keep their wires, so the
  # clock arrivals stay as the ECO round left them.
  global_route -end_incremental -allow_congestion
  set reroute [eco_nets_of $changed]
  dict for {name net} [eco_nets_of [eco_neighbours $changed 1.0]] {
    if {[$net getSigType] ne "CLOCK"} {
      dict set reroute $name $net
    }
  }
  eco_unroute $reroute
  set kept 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $reroute [$net getName]]} continue
    $net clearGuides
    incr kept
  }
  utl::info FLW 951 "ECO repair routes [dict size $reroute] nets; $kept nets keep their wires."

  global_connect
  set drc [file join $::env(REPORTS_DIR) 5_4_eco_repair_drc.rpt]
  eco_detailed_route $drc

  # Without its guide the router may move a kept net's wire and still be
  # unable to clear a violation there (the first trial ended with 3 such
  # end-of-line violations). Each net that the report names gets its guides
  # back from the round's database and is routed again.
  set round_db [odb::dbDatabase_create]
  odb::read_db $round_db [file join $::env(RESULTS_DIR) 5_4_eco.odb]
  set round_block [[$round_db getChip] getBlock]
  set tech [ord::get_db_tech]
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    set file [open $drc]
    set text [read $file]
    close $file
    set markers [regexp -all -- {violation type:} $text]
    if {$markers == 0} {
      break
    }
    set names [lsort -unique [lmap {all name} [regexp -all -inline -- {net:(\S+)} $text] { set name }]]
    utl::warn FLW 952 "ECO repair: $markers violations on [llength $names] nets after routing; their guides are restored and they are routed again."
    set again {}
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set name [string map {\\ ""} $name]
        set net [$block findNet $name]
      }
      if {$net eq "NULL"} {
        error "ECO repair: no net $name"
      }
      if {[$net isSpecial]} continue
      set old [$round_block findNet $name]
      if {$old ne "NULL" && [llength [$net getGuides]] == 0} {
        foreach guide [$old getGuides] {
          set box [$guide getBox]
          set via [$guide getViaLayer]
          if {$via ne "NULL"} {
            set via [$tech findLayer [$via getName]]
          }
          set copy [odb::dbGuide_create $net [$tech findLayer [[$guide getLayer] getName]] $via \
            [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$guide isCongested]]
          $copy setIsJumper [$guide isJumper]
          $copy setIsConnectedToTerm [$guide isConnectedToTerm]
        }
      }
      dict set again $name $net
    }
    if {![dict size $again]} {
      break
    }
    eco_unroute $again
    eco_detailed_route $drc
  }
  odb::dbDatabase_destroy $round_db
  if {[check_antennas]} {
    repair_antennas
    eco_detailed_route [file join $::env(REPORTS_DIR) 5_4_eco_repair_drc.rpt]
  }
  check_antennas -report_file [file join $::env(REPORTS_DIR) 5_4_eco_repair_antennas.log]
  if {![design_is_routed]} {
    error "Design has unrouted nets."
  }
}
orfs_write_db [file join $::env(RESULTS_DIR) 5_2_route.odb]

eco_extract [file join $::env(RESULTS_DIR) 5_4_eco_repair_after.spef]
eco_report after
