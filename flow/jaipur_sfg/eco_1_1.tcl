# Release 1.1 functional ECO on release 1.0's final database
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_lib.tcl]
source [file join [file dirname [info script]] eco_1_1_lib.tcl]

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_START_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

remove_fillers

# Parasitics
# Nets keep the release's sign-off extraction, read from its SPEF. Extracting
# in this session would rewrite the stored wires, which the router then
# misreads.
global_route -start_incremental
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
eco_report before

# Starting state
set before {}
set start_place {}
set start_status {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set before $name [[$inst getMaster] getName]
  dict set start_place $name [$inst getLocation]
  dict set start_status $name [$inst getPlacementStatus]
}
set start_pins {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  dict set start_pins [$net getName] [eco_pins $net]
}

# Netlist patch
# The plan names nets of the database as db:NAME and new ones as new:NAME.
# Names hold backslashes and brackets, so plan lines are split, never eval'd.
proc eco_net {ref} {
  set block [ord::get_db_block]
  set name [string range $ref [expr {[string first : $ref] + 1}] end]
  set net [$block findNet $name]
  if {[string match db:* $ref]} {
    if {$net eq "NULL"} {
      utl::error FLW 1150 "ECO 1.1: net $name is not in the database"
    }
    return $net
  }
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc eco_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 1151 "ECO 1.1: library cell $name is not loaded"
  }
  return $master
}

set plan_file [open $::env(ECO_PLAN)]
set lines [split [read $plan_file] "\n"]
close $plan_file

set new_cells {}
set new_names {}
set new_flops {}
set siblings {}
set old_nets {}
set reconnected 0
set clones {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)_copy\d+$} [$inst getName] -> original]} {
    dict lappend clones $original $inst
  }
}
foreach line $lines {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set fields [split $line " "]
  set kind [lindex $fields 0]
  set name [lindex $fields 1]
  switch $kind {
    gate - flop {
      set inst [odb::dbInst_create $block [eco_master [lindex $fields 2]] $name]
      lappend new_cells $inst
      dict set new_names $name 1
      if {$kind eq "flop"} {
        lappend new_flops $inst
      }
      foreach connection [lrange $fields 3 end] {
        set at [string first = $connection]
        set pin [string range $connection 0 [expr {$at - 1}]]
        if {$pin eq "clock"} continue
        [$inst findITerm $pin] connect [eco_net [string range $connection [expr {$at + 1}] end]]
      }
    }
    sibling {
      dict lappend siblings $name [lindex $fields 2]
    }
    connect {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        utl::error FLW 1152 "ECO 1.1: no instance $name"
      }
      # The clock tree builder cloned clock gates as NAME_copyN, and the
      # resizer split their enable nets, so each clone takes the new enable
      # as well, wherever its old one came from.
      set pin [lindex $fields 2]
      set targets [list [$inst findITerm $pin]]
      if {[dict exists $clones $name]} {
        foreach clone [dict get $clones $name] {
          lappend targets [$clone findITerm $pin]
        }
      }
      foreach target $targets {
        set old [$target getNet]
        if {$old ne "NULL"} {
          lappend old_nets [$old getName]
          $target disconnect
        }
        $target connect [eco_net [lindex $fields 3]]
      }
      incr reconnected [llength $targets]
    }
    default {
      utl::error FLW 1153 "ECO 1.1: plan line not understood: $line"
    }
  }
}
set listing [open [file join $::env(RESULTS_DIR) 5_5_eco_1_1_registers.txt] w]
puts $listing [join [lsort [lmap inst $new_flops {$inst getName}]] "\n"]
close $listing
utl::info FLW 1154 "ECO 1.1: [llength $new_cells] cells added, [llength $new_flops] of them registers, $reconnected pins reconnected."

# Placement estimate
# Each new cell starts at the mean of the drivers of its inputs and the
# loads of its outputs; cells among new cells take their neighbours' estimates
# on the later passes.
proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set estimated {}
for {set pass 0} {$pass < 6} {incr pass} {
  foreach inst $new_cells {
    set count 0
    set sum_x 0
    set sum_y 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [[$neighbour getMaster] isBlock]} continue
        if {[$iterm isInputSignal] && ![$other isOutputSignal]} continue
        set other_name [$neighbour getName]
        if {[dict exists $new_names $other_name] && ![dict exists $estimated $other_name]} continue
        lassign [eco_center $neighbour] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        incr sum_x [$box xCenter]
        incr sum_y [$box yCenter]
        incr count
      }
    }
    if {!$count} continue
    set master [$inst getMaster]
    set x [expr {round(double($sum_x) / $count - [$master getWidth] / 2)}]
    set y [expr {round(double($sum_y) / $count - [$master getHeight] / 2)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set estimated [$inst getName] 1
  }
}
foreach inst $new_cells {
  if {![dict exists $estimated [$inst getName]]} {
    utl::error FLW 1155 "ECO 1.1: no placed neighbour for [$inst getName]"
  }
}

# Clock, scan enable and scan chain of the new registers
# Each new register takes the clock leaf and scan enable net of the nearest
# register behind the same clock source. It goes into a chain right after the
# nearest such register that does not end its chain, so that no chain end
# moves, and whose chain is at most one flop longer than the shortest chain
# of its clock, so that the chains stay within two flops of each other.
proc eco_successor {qn} {
  set pending [list $qn]
  set found {}
  for {set index 0} {$index < [llength $pending]} {incr index} {
    set net [lindex $pending $index]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[regexp {^SDFHx} $cell] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB)} $cell]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $found
}

set chain_lines {}
set chain_file [open $::env(ECO_SCAN_CHAINS)]
foreach line [split [read $chain_file] "\n"] {
  if {$line ne ""} {
    lappend chain_lines $line
  }
}
close $chain_file
set chain_of {}
set chain_clock {}
set chain_length {}
foreach line $chain_lines {
  if {[string index $line 0] eq "#"} continue
  lassign [split $line " "] chain clock position member
  dict set chain_of $member $chain
  dict set chain_clock $chain $clock
  dict incr chain_length $chain
}

proc eco_chain_has_room {chain} {
  set shortest {}
  dict for {other clock} $::chain_clock {
    if {$clock ne [dict get $::chain_clock $chain]} continue
    set length [dict get $::chain_length $other]
    if {$shortest eq "" || $length < $shortest} {
      set shortest $length
    }
  }
  return [expr {[dict get $::chain_length $chain] <= $shortest + 1}]
}

foreach inst $new_flops {
  set name [$inst getName]
  lassign [eco_center $inst] x y
  set ranked {}
  foreach sibling [dict get $siblings $name] {
    set other [$block findInst $sibling]
    if {$other eq "NULL"} {
      utl::error FLW 1156 "ECO 1.1: register $sibling is not in the database"
    }
    lassign [eco_center $other] sx sy
    lappend ranked [list [expr {abs($sx - $x) + abs($sy - $y)}] $other]
  }
  set chosen {}
  foreach entry [lsort -integer -index 0 $ranked] {
    set other [lindex $entry 1]
    if {![dict exists $chain_of [$other getName]]
        || ![eco_chain_has_room [dict get $chain_of [$other getName]]]} continue
    set next [eco_successor [[$other findITerm QN] getNet]]
    if {[llength $next] == 1} {
      set chosen $other
      break
    }
  }
  if {$chosen eq ""} {
    utl::error FLW 1157 "ECO 1.1: no chain position for $name"
  }
  set nearest [lindex [lsort -integer -index 0 $ranked] 0 1]
  [$inst findITerm CLK] connect [[$nearest findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]
  set next [lindex $next 0]
  set old [$next getNet]
  lappend old_nets [$old getName]
  $next disconnect
  $next connect [[$inst findITerm QN] getNet]
  [$inst findITerm SI] connect [[$chosen findITerm QN] getNet]

  set position -1
  for {set index 0} {$index < [llength $chain_lines]} {incr index} {
    if {[lindex [split [lindex $chain_lines $index] " "] 3] eq [$chosen getName]} {
      set position $index
      break
    }
  }
  if {$position < 0} {
    utl::error FLW 1158 "ECO 1.1: [$chosen getName] is in no scan chain"
  }
  lassign [split [lindex $chain_lines $position] " "] chain clock
  set chain_lines [linsert $chain_lines [expr {$position + 1}] [join [list $chain $clock 0 $name] " "]]
  dict set chain_of $name $chain
  dict incr chain_length $chain
  utl::info FLW 1159 "ECO 1.1: $name clocked beside [$nearest getName], stitched after [$chosen getName] in chain $chain, ahead of [[$next getInst] getName]."
}

# Chain listing, numbered again
set numbered {}
set count {}
foreach line $chain_lines {
  if {[string index $line 0] eq "#"} {
    lappend numbered $line
    continue
  }
  lassign [split $line " "] chain clock position member
  dict incr count $chain
  lappend numbered [join [list $chain $clock [expr {[dict get $count $chain] - 1}] $member] " "]
}
set listing [open [file join $::env(RESULTS_DIR) scan_chains.txt] w]
puts $listing [join $numbered "\n"]
close $listing

# Dead logic
# Gates that the reconnections left without loads go, and so do the gates
# that only fed them. Registers, clock gates, macros and ties of ports stay.
set swept 0
set swept_names {}
set pending $old_nets
while {[llength $pending]} {
  set name [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set driver NULL
  set loaded 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set loaded 1
    } elseif {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$loaded} continue
  if {$driver ne "NULL"} {
    set cell [[$driver getMaster] getName]
    if {[regexp {^(DFF|SDF|ICG|fakeram)} $cell]} continue
    set used 0
    foreach iterm [$driver getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [$iterm getNet] eq $net} continue
      if {[llength [[$iterm getNet] getITerms]] > 1 || [llength [[$iterm getNet] getBTerms]]} {
        set used 1
      }
    }
    if {$used} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend inputs [[$iterm getNet] getName]
      }
    }
    lappend swept_names [$driver getName]
    odb::dbInst_destroy $driver
    incr swept
    lappend pending {*}$inputs
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
set listing [open [file join $::env(RESULTS_DIR) 5_5_eco_1_1_removed.txt] w]
puts $listing [join [lsort $swept_names] "\n"]
close $listing
utl::info FLW 1160 "ECO 1.1: $swept gates without loads removed."

# Legalization
# Cells already placed are locked, so only the new cells move into free sites
set frozen {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "PLACED" && [dict exists $before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend frozen $inst
  }
}
detailed_placement
check_placement -verbose
global_connect

# Timing repair at both corners, as in the release's ECO round
# Nets whose pins did not change keep the release's extraction, and the rest
# are estimated from their global routes (eco_parasitics). On the second
# trial's worst routed path (to g_bank[3].bank.sram_ce[1], -69.9 ps at SS
# on the extracted wires) the placement estimate read +30.4 ps and the
# global route -21.3 ps. The resizer itself stops with EST-0104
# (inconsistent parasitics state) on global route estimates in this
# session, so it gets the file over a placement estimate, and what it
# changes is estimated from placement until the next round reads the global
# routes again.
source [file join [file dirname [info script]] route.tcl]
global_route -end_incremental -allow_congestion
eco_parasitics $start_pins
global_route -start_incremental
eco_report patched

# Nets that the patch gave new loads are buffered by the resizer. Every
# other net is dont_touch for it. Kept cells cannot be, since the resizer
# cannot buffer ahead of a dont_touch pin (RSZ-3006), so a kept driver that it
# resizes gets its own master back afterwards.
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[dict exists $start_pins [$net getName]] && [dict get $start_pins [$net getName]] eq [eco_pins $net]} {
    lappend touched $net
    $net setDoNotTouch 1
  }
}
repair_design
foreach object $touched {
  $object setDoNotTouch 0
}
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [[$inst getMaster] getName]} {
    $inst swapMaster [[ord::get_db] findMaster [dict get $before $name]]
    incr restored
  }
}
utl::info FLW 1164 "ECO 1.1: $restored kept cells resized by the resizer got their own masters back."

# Slew, setup and hold, in rounds on the global routes
# The setup margin covers the estimate's error. On the third trial's full
# route, the extracted slack of the 109 endpoints within 60 ps at SS fell
# short of this estimate's by 22 ps on average and by 54.4 ps at most, and
# the 11 endpoints that failed had read 31.5 to 48.2 ps here (with a margin
# of 40 ps). Hold came within 10.1 ps, about the flow's hold margin. Hold
# repair left pins over the slew limit on the 1.0 stand-in (6, up to 331
# ps, where none was within 8% before it), so they are buffered again after
# it. Pins over 88% of the slew limit get a buffer, kept nets' too, since
# the full route moves their wires: in the third trial two clock gate
# enables on a kept net came out at 324 ps after the second full route. Only
# new cells move, and kept cells stay locked.
set slew_limit 320
for {set round 1} {1} {incr round} {
  foreach inst $frozen {
    $inst setPlacementStatus LOCKED
  }
  eco_buffer_near_limit $slew_limit 0.88
  eco_repair_timing $before 60 $::env(HOLD_SLACK_MARGIN)
  eco_buffer_near_limit $slew_limit 0.88
  eco_place_new $frozen
  global_route -end_incremental -allow_congestion
  eco_parasitics $start_pins
  lassign [eco_global_misses 0.95 $slew_limit] slow setup hold
  utl::info FLW 1190 "ECO 1.1 round $round on global routes: $slow pins over 95% of the slew limit or over a capacitance limit, worst setup slack $setup ps, worst hold slack $hold ps."
  if {($slow == 0 && $setup >= 45 && $hold >= 5) || $round == 3} break
  global_route -start_incremental
}
eco_report repaired
report_checks -path_delay max -scenes slow -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout}
report_checks -path_delay min -scenes fast -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout}

# Counts
set added 0
set resized 0
set moved 0
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set kept $name 1
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  if {[dict get $before $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {[dict get $start_place $name] ne [$inst getLocation]} {
    incr moved
  }
}
set removed 0
dict for {name master} $before {
  if {![dict exists $kept $name]} {
    incr removed
  }
}
utl::info FLW 1161 "ECO 1.1: cells added $added, removed $removed, resized $resized, moved $moved."

# Nets to route again: see eco_nets_to_route
lassign [eco_nets_to_route $before $start_place $start_pins] reroute crossing unrouted
set listing [open [file join $::env(RESULTS_DIR) 5_5_eco_1_1_nets.txt] w]
puts $listing [join [lsort [dict keys $reroute]] "\n"]
close $listing
utl::info FLW 1162 "ECO 1.1: [dict size $reroute] nets to route again, $crossing of them only for wires over changed cells; $unrouted wires destroyed."

orfs_write_db [file join $::env(RESULTS_DIR) 5_5_eco_1_1.odb]
write_verilog [file join $::env(RESULTS_DIR) 5_5_eco_1_1.v]

eco_report after
foreach corner $::env(CORNERS) {
  puts "ECO 1.1 worst slack, corner $corner"
  report_checks -path_delay max -scenes $corner -format slack_only
  report_checks -path_delay min -scenes $corner -format slack_only
}
report_worst_slack -max
report_worst_slack -min
