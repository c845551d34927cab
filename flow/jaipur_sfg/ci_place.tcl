# Checks on the globally placed design, for one mode's SDC
source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(PROJECT_DIR) flow jaipur_sfg setup.tcl]

set failures 0
proc fail {message} {
  upvar #0 failures failures
  incr failures
  puts "FAIL: $message"
}

# The grid is checked on the floorplan, where every placed cell sits on the
# rails. Global placement leaves cells off the rows.
set mode $::env(CHECK_MODE)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {$mode == "grid"} {
  read_db $::env(RESULTS_DIR)/2_floorplan.odb
} else {
  read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
}
set block [ord::get_db_block]
set core [$block getCoreArea]

# Constraints that match nothing
set sdc_file $::env(CHECK_SDC)
utl::teeStringBegin
set read_error [catch {read_sdc $sdc_file} message]
set sdc_log [utl::teeStringEnd]
if {$read_error} {
  fail "$sdc_file does not read: $message"
}
foreach line [split $sdc_log \n] {
  if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $line]} {
    fail "$mode SDC: $line"
  }
}

# Legal SRAM placement
set srams [find_srams]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach entry $srams {
  set inst [lindex $entry 2]
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fail "$name is turned to [$inst getOrient], which puts its M4 pins across the tracks"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    fail "$name is off the manufacturing grid"
  }
  set halo [$inst getHalo]
  if {$halo == "NULL"} {
    fail "$name has no halo"
    set outer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    set outer [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
  foreach {other other_box} $boxes {
    lassign $other_box x1 y1 x2 y2
    if {[lindex $outer 0] < $x2 && $x1 < [lindex $outer 2] && [lindex $outer 1] < $y2 && $y1 < [lindex $outer 3]} {
      fail "$name and its halo overlap $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# No row under an SRAM
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach {name box} $boxes {
    lassign $box x1 y1 x2 y2
    if {[$row_box xMin] < $x2 && $x1 < [$row_box xMax] && [$row_box yMin] < $y2 && $y1 < [$row_box yMax]} {
      fail "Row [$row getName] runs under $name"
    }
  }
}

# Supply pins on the grid
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type == "POWER" && ([$iterm getNet] == "NULL" || [[$iterm getNet] getName] != "VDD")} {
      incr floating
    } elseif {$type == "GROUND" && ([$iterm getNet] == "NULL" || [[$iterm getNet] getName] != "VSS")} {
      incr floating
    }
  }
}
if {$floating > 0} {
  fail "$floating supply pins are not on VDD and VSS"
}

# The grid model needs a resistance on every layer it holds
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
foreach net [expr {$mode == "grid" ? {VDD VSS} : {}}] {
  utl::teeStringBegin
  set grid_error [catch {check_power_grid -net $net} message]
  set grid_log [utl::teeStringEnd]
  if {$grid_error} {
    fail "$net grid check stopped: $message"
  }
  foreach line [split $grid_log \n] {
    if {[regexp {\[(WARNING|ERROR) PSM-[0-9]+\]} $line]} {
      fail "$net grid: $line"
    }
  }
}

# Unconstrained endpoints and placed timing in the functional mode
if {$mode == "func"} {
  utl::teeStringBegin
  check_setup -unconstrained_endpoints -verbose
  set setup_log [utl::teeStringEnd]
  foreach line [split $setup_log \n] {
    if {[regexp -nocase {unconstrained} $line]} {
      fail "func SDC: $line"
    }
  }

  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  report_worst_slack -max -digits 1
  report_tns -digits 1
  utl::teeStringBegin
  report_checks -path_delay max -format full -digits 1
  set worst_slack ""
  foreach line [split [utl::teeStringEnd] \n] {
    if {[regexp {^(Startpoint|Endpoint): (\S+)} $line -> label pin]} {
      set path($label) $pin
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
      if {$worst_slack == "" || $slack < $worst_slack} {
        set worst_slack $slack
        set worst_start $path(Startpoint)
        set worst_end $path(Endpoint)
      }
    }
  }
  puts "Worst path: $worst_start to $worst_end, slack $worst_slack ps"
  report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -format full_clock_expanded \
    > [file join $::env(REPORTS_DIR) ci_place_paths.rpt]
}

if {$failures > 0} {
  utl::error FLW 973 "$failures placement checks failed in mode $mode."
}
puts "Placement checks passed in mode $mode"
