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

# The report's slew misses, as a dict of net name to a dict of load pins:
# every load of the net where the driver's own pin misses, else the pin.
proc eco_slew_misses {} {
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
  return $slow
}

# Puts each net's given loads behind buffers of their own, group_size loads
# to a buffer, grouped by location and placed at each group's centre, so each
# long wire gets a driver close to its loads.
proc eco_buffer_loads {loads_of buffer group_size what} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  dict for {name loads} $loads_of {
    set net [$block findNet $name]
    set placed {}
    foreach iterm [dict values $loads] {
      set box [[$iterm getInst] getBBox]
      lappend placed [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
    set placed [lsort -integer -index 0 $placed]
    utl::info FLW 944 "$what: net $name, [llength $placed] of [expr {[llength [$net getITerms]] - 1}] loads behind [expr {([llength $placed] + $group_size - 1) / $group_size}] $buffer."
    for {set first 0} {$first < [llength $placed]} {incr first $group_size} {
      set group [lrange $placed $first [expr {$first + $group_size - 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 0 }]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group]}]
      set pins [lmap load $group {
        set iterm [lindex $load 2]
        get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }]
      insert_buffer -buffer_cell $buffer -load_pins $pins \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name slew_buffer -net_name slew_net
    }
  }
}

# Buffers the slow pins of the report's slew misses. A buffer drives at most
# six of them. In run 17 one BUFx4f beside the driver took 18 scan-enable pins
# of the error log, and once routed their slew was 331 ps.
proc eco_buffer_slow_pins {buffer} {
  eco_buffer_loads [eco_slew_misses] $buffer 6 Slew
}

# Splits the scan-enable nets that reach the report's slew misses: every load
# of such a net goes behind a buffer, group_size loads to a buffer. scan_en is
# static (a false path from its port), so the buffers cost no timing.
proc eco_split_scan_enable {buffer group_size} {
  set block [ord::get_db_block]
  set split {}
  dict for {name loads} [eco_slew_misses] {
    if {![llength [lmap iterm [dict values $loads] { if {[[$iterm getMTerm] getName] ne "SE"} continue; set iterm }]]} {
      continue
    }
    set net [$block findNet $name]
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} { dict set split $name [$load getId] $load }
    }
  }
  eco_buffer_loads $split $buffer $group_size "Scan enable"
}

# Clock trim
# The tree step balances the leaf drivers and SRAM taps on placement
# estimates. Extracted, run 7's registers spread 63 ps, and 11 of 16 SRAM
# offsets lay outside 30 to 40 ps, so an SRAM pin set the skew (83.1 ps). The
# trim judges the tree on the extracted wires and changes only masters: a
# swap keeps the cell's footprint and pins, so no clock wire changes. The SRAM
# tap drives one long pin, so its size and threshold move its SRAM's clock by
# 5 to 25 ps a step (run 7, bank 3 SRAM 2: BUFx2 300 ps, BUFx4f 266 ps,
# BUFx6f 254 ps, BUFx6f SLVT 246 ps).
set ::plan(trim_skew) 72.0
set ::plan(trim_tap_masters) {BUFx2 BUFx3 BUFx4f BUFx5f BUFx6f BUFx8 BUFx10 BUFx12f}
set ::plan(trim_leaf_masters) {ICG {ICGx3 ICGx4 ICGx5} BUF {BUFx4f BUFx5f BUFx6f BUFx8}}

proc trim_masters {names} {
  set masters {}
  foreach flavor {L SL} {
    foreach name $names {
      set master [[ord::get_db] findMaster ${name}_ASAP7_75t_$flavor]
      if {$master ne "NULL"} {
        lappend masters $master
      }
    }
  }
  return $masters
}

# Earliest and latest clock arrival at the pins that a clock cell drives
proc driven_range {inst output} {
  set arrivals {}
  foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend arrivals [clock_arrival [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

proc sram_offset {inst launch} {
  return [expr {[mean_clock_arrival_of $launch] - [clock_arrival $inst $::plan(sram_clock_pin)]}]
}

# Each SRAM tap takes the master that puts its offset nearest the middle
proc trim_sram_taps {} {
  lassign $::plan(sram_clock_offset) earliest latest
  set middle [expr {($earliest + $latest) / 2.0}]
  set masters [trim_masters $::plan(trim_tap_masters)]
  set changed 0
  foreach entry [find_srams] {
    lassign $entry bank sram inst
    set tap [[ord::get_db_block] findInst "sram_clock_tap_${bank}_${sram}"]
    set launch [lindex [sram_registers $inst] 0]
    set original [$tap getMaster]
    set best {}
    foreach master $masters {
      $tap swapMaster $master
      set miss [expr {abs([sram_offset $inst $launch] - $middle)}]
      if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $master]
      }
    }
    $tap swapMaster [lindex $best 1]
    if {[lindex $best 1] ne $original} {
      incr changed
    }
    utl::info FLW 974 [format "Clock trim: bank %d SRAM %d tap %s, offset %.1f ps." \
      $bank $sram [[lindex $best 1] getName] [sram_offset $inst $launch]]
  }
  return $changed
}

# Register leaf drivers, {inst output latest}, and the earliest end of all
proc trim_survey {} {
  set leaves {}
  set earliest {}
  foreach entry [leaf_drivers] {
    lassign $entry inst input output kind
    if {[[$inst findITerm $output] getNet] eq "NULL" || [load_count $inst $output] == 0} {
      continue
    }
    lassign [driven_range $inst $output] first last
    lappend earliest $first
    if {$kind eq "registers"} {
      lappend leaves [list $inst $output $last]
    }
  }
  return [list $leaves [tcl::mathfunc::min {*}$earliest]]
}

# A leaf driver whose registers come later than the earliest end plus the
# trim skew takes the first stronger or faster master that brings them in,
# or else the fastest one.
proc trim_late_leaves {} {
  lassign [trim_survey] leaves earliest
  set goal [expr {$earliest + $::plan(trim_skew)}]
  set changed 0
  foreach leaf [lsort -real -decreasing -index 2 $leaves] {
    lassign $leaf inst output last
    if {$last <= $goal} {
      break
    }
    set original [$inst getMaster]
    set family [expr {[regexp {^ICG} [$original getName]] ? "ICG" : "BUF"}]
    set best [list $last $original]
    foreach master [trim_masters [dict get $::plan(trim_leaf_masters) $family]] {
      $inst swapMaster $master
      set latest [lindex [driven_range $inst $output] 1]
      if {$latest < [lindex $best 0]} {
        set best [list $latest $master]
      }
      if {$latest <= $goal} {
        break
      }
    }
    $inst swapMaster [lindex $best 1]
    if {[lindex $best 1] ne $original} {
      incr changed
    }
  }

  # Where a leaf driver alone was not enough, the tap in front of it takes
  # the faster threshold of its master, which moves its other leaves too.
  lassign [trim_survey] leaves earliest
  foreach leaf [lsort -real -decreasing -index 2 $leaves] {
    lassign $leaf inst output
    set last [lindex [driven_range $inst $output] 1]
    if {$last <= $goal} {
      continue
    }
    set input [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set driver [[[$inst findITerm $input] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set tap [$driver getInst]
    set name [[$tap getMaster] getName]
    if {![string match clock_tap_* [$tap getName]] || ![string match *_L $name]} {
      continue
    }
    set faster [[ord::get_db] findMaster [string range $name 0 end-1]SL]
    if {$faster eq "NULL"} {
      continue
    }
    $tap swapMaster $faster
    if {[lindex [driven_range $inst $output] 1] < $last} {
      incr changed
    } else {
      $tap swapMaster [[ord::get_db] findMaster $name]
    }
  }
  lassign [trim_survey] leaves earliest
  set latest [tcl::mathfunc::max {*}[lmap leaf $leaves { lindex $leaf 2 }]]
  utl::info FLW 975 [format "Clock trim: %d leaf drivers changed, ends from %.1f to %.1f ps, goal %.1f ps." \
    $changed $earliest $latest $goal]
  return $changed
}

proc eco_trim_clock {} {
  set taps [trim_sram_taps]
  set leaves [trim_late_leaves]
  incr taps [trim_sram_taps]
  utl::info FLW 976 "Clock trim: $taps SRAM tap and $leaves leaf driver masters changed."
}
