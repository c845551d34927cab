# Procedures of the ECO round (eco.tcl), for the work it repeats

# Extracts the routed wires with the platform's rules and the via resistances
# that sign-off gives each cut layer, and annotates every corner with them.
# ASAP7 has one set of rules, so every corner reads the same file. The
# technology keeps its own via resistances afterwards.
proc eco_extract {spef} {
  set tech [ord::get_db_tech]
  set saved {}
  foreach {name ohms} {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} continue
    dict set saved $name [$layer getResistance]
    $layer setResistance $ohms
  }
  if {![info exists ::eco_process_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::eco_process_corner 1
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  dict for {name ohms} $saved {
    [$tech findLayer $name] setResistance $ohms
  }
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $spef
  }
}

# Worst slack of each path group, the hold misses, and the slew,
# capacitance and fanout misses, at each corner
proc eco_report {stage} {
  foreach corner $::env(CORNERS) {
    puts "ECO $stage, corner $corner: setup"
    report_checks -path_delay max -scenes $corner -format slack_only
    puts "ECO $stage, corner $corner: hold"
    report_checks -path_delay min -scenes $corner -format slack_only
    report_checks -path_delay min -scenes $corner -format end -slack_max 0 -group_path_count 50
  }
  puts "ECO $stage: electrical"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# {name net}: the signal nets on the instances' pins
proc eco_nets_of {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

# The standard cells whose outlines come within margin (um) sideways, or
# one row up or down, of any of the instances, those left out. Macros are
# left out: their pins lie on M4, apart from the rows.
proc eco_neighbours {insts margin} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set dx [expr {round($margin * $dbu)}]
  set dy [[[lindex [$block getRows] 0] getSite] getHeight]
  set bin [expr {5 * $dbu}]
  set grid {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin} {incr i} {
      for {set j [expr {[$box yMin] / $bin}]} {$j <= [$box yMax] / $bin} {incr j} {
        dict lappend grid $i,$j $inst
      }
    }
  }
  set own {}
  foreach inst $insts {
    dict set own [$inst getName] 1
  }
  set found {}
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $dx}]
    set x1 [expr {[$box xMax] + $dx}]
    set y0 [expr {[$box yMin] - $dy}]
    set y1 [expr {[$box yMax] + $dy}]
    for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
      for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
        if {![dict exists $grid $i,$j]} continue
        foreach other [dict get $grid $i,$j] {
          set name [$other getName]
          if {[dict exists $own $name] || [dict exists $found $name]} continue
          set near [$other getBBox]
          if {[$near xMax] < $x0 || [$near xMin] > $x1 || [$near yMax] <= $y0 || [$near yMin] >= $y1} continue
          dict set found $name $other
        }
      }
    }
  }
  return [dict values $found]
}

# Destroys the wires of the nets, {name net}, so the router routes them anew
proc eco_unroute {nets} {
  set count 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  utl::info FLW 942 "Destroyed the wires of $count nets."
  return $count
}

# Detailed routing of the unrouted nets. Where the router still finds a pin
# with no access point (DRT-1231), the nets on that pin's cell and its
# neighbours lose their wires too, and the router runs again.
proc eco_detailed_route {drc} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    set failed [catch {tee -variable output [list detailed_route -output_drc $drc -verbose 1]} message]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
    if {![llength $pins] || $attempt >= 4} {
      error $message
    }
    set insts {}
    foreach {all pin} $pins {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} {
        error "ECO: no instance for pin $pin"
      }
      lappend insts $inst
    }
    utl::warn FLW 943 "Detailed route stopped at [expr {[llength $pins] / 2}] pins without access point; their cells' and neighbours' nets are routed again."
    if {[eco_unroute [eco_nets_of [concat $insts [eco_neighbours $insts 1.0]]]] == 0} {
      error $message
    }
  }
}

# Buffers the slow pins of the report's slew misses: one buffer a net, beside
# its driver, that takes over the pins that miss (every load, where the
# driver's own pin misses), so the driver sees one short wire and the long
# one gets a stronger driver.
proc eco_buffer_slow_pins {buffer} {
  set block [ord::get_db_block]
  tee -quiet -variable text {report_check_types -max_slew -violators -no_line_splits}
  set slow {}
  foreach {all pin} [regexp -all -inline -line {^(\S+/\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $text] {
    set at [string last / $pin]
    set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$at - 1}]]]]
    if {$inst eq "NULL"} {
      error "ECO: no instance for pin $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$at + 1}] end]]
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} { dict set slow [$net getName] [$load getId] $load }
      }
    } else {
      dict set slow [$net getName] [$iterm getId] $iterm
    }
  }
  set dbu [$block getDefUnits]
  dict for {name loads} $slow {
    set net [$block findNet $name]
    set driver [lindex [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
    set box [[$driver getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set pins [lmap iterm [dict values $loads] { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    utl::info FLW 944 "Slew: net $name, [llength $pins] of [expr {[llength [$net getITerms]] - 1}] loads behind a $buffer."
    insert_buffer -buffer_cell $buffer -load_pins $pins \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name slew_buffer -net_name slew_net
  }
}
