# Scan flop swap for the floorplan hook

# Cells that only pass a signal on
proc scan_swap_is_repeater {master} {
  return [regexp {^(BUF|INV|HB)x} [$master getName]]
}

# Flops whose D is reached from the net through repeaters only
proc scan_swap_flops_behind {net} {
  set found {}
  set nets [list $net]
  set seen [dict create]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set current [lindex $nets $index]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^DFFHQNx} [$master getName]] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      } elseif {[scan_swap_is_repeater $master]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $found
}

proc scan_swap {args} {
  sta::parse_key_args "scan_swap" args \
    keys {-scan_enable -resets} flags {}
  set enable_name [expr {[info exists keys(-scan_enable)] ? $keys(-scan_enable) : "scan_en"}]
  set reset_names [expr {[info exists keys(-resets)] ? $keys(-resets) : {core_rst_n ring_rst_n}}]

  set db [ord::get_db]
  set block [ord::get_db_block]

  set enable_port [$block findBTerm $enable_name]
  if {$enable_port eq "NULL"} {
    utl::error FLW 901 "scan_swap: no port $enable_name"
  }
  set enable_net [$enable_port getNet]
  if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $enable_name]
    $enable_port connect $enable_net
  }

  # Reset synchronizers
  # The reset synchronizer flops stay plain flops and out of the chains.
  # They have no reset of their own, and the raw pin would reach a chain
  # through them.
  set keep [dict create]
  foreach reset_name $reset_names {
    set port [$block findBTerm $reset_name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      utl::error FLW 902 "scan_swap: no connected port $reset_name"
    }
    set first [scan_swap_flops_behind [$port getNet]]
    set second {}
    foreach inst $first {
      set second [concat $second [scan_swap_flops_behind [[$inst findITerm QN] getNet]]]
    }
    if {![llength $first] || ![llength $second]} {
      utl::error FLW 903 "scan_swap: no two-flop synchronizer behind $reset_name"
    }
    foreach inst [concat $first $second] {
      dict set keep [$inst getName] $reset_name
    }
    utl::info FLW 904 "scan_swap: [llength $first] + [llength $second] synchronizer flops on $reset_name stay out of scan"
  }

  # Flops of the functional logic
  set swaps {}
  set refused {}
  foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $cell -> drive flavor]} {
      if {![dict exists $keep [$inst getName]]} {
        lappend swaps $inst "SDFHx${drive}_ASAP7_75t_$flavor"
      }
    } elseif {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $cell]} {
      lappend refused "[$inst getName] ($cell)"
    }
  }
  if {[llength $refused]} {
    utl::error FLW 905 "scan_swap: [llength $refused] sequential cells have no scan twin here: [lrange $refused 0 9]"
  }

  # Swap
  # odb cannot swap masters whose pins differ, so each flop is rebuilt under
  # its own name with its connections, place and orientation.
  foreach {inst scan_cell} $swaps {
    set master [$db findMaster $scan_cell]
    if {$master eq "NULL"} {
      utl::error FLW 906 "scan_swap: library cell $scan_cell is not loaded"
    }
    set name [$inst getName]
    set module [$inst getModule]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $master $name]
    if {$module ne "NULL" && $module ne [$block getTopModule]} {
      $module addInst $scan_inst
    }
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
  }

  utl::info FLW 907 "scan_swap: [expr {[llength $swaps] / 2}] flops now SDFH, SE on $enable_name"
  return [expr {[llength $swaps] / 2}]
}
