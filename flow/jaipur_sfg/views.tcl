# Hand-off views of the final layout, one corner or mode a session
# (VIEW_MODE func or shift writes that mode's SDC, model the corner's Liberty
# models for max and min analysis)
# With several corners loaded, the fast model takes the slow clock-to-output,
# which hides hold misses at the accelerator's top.
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $::env(VIEWS_DIR)
file mkdir $views

foreach lef [concat [list $::env(TECH_LEF) $::env(SC_LEF)] $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach liberty $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $liberty
}
read_db [file join $::env(RESULTS_DIR) 6_final.odb]
read_spef [file join $::env(RESULTS_DIR) 6_final.spef]

# Constraints of the mode with every command resolved, free of the sign-off
# helpers that the project's SDC sources
set ::clock_tree_built 1
if {$mode ne "model"} {
  read_sdc $::env(VIEW_SDC_FILE)
  write_sdc -no_timestamp [file join $views jaipur_sfg_$mode.sdc]
  if {$mode ne "func"} {
    exit
  }
  set lef_file [file join $views jaipur_sfg.lef]
  write_abstract_lef -bloat_occupied_layers $lef_file

  # The blanket obstruction of M8 and M9 would cover the M9 supply pins, on
  # which the top's pads land. We obstruct M8 only along the block's own
  # straps and leave M9 to the pins.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set strap_rects {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} {
          continue
        }
        lappend strap_rects [format "     RECT  %.3f %.3f %.3f %.3f ;" \
          [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
          [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      }
    }
  }
  set source [open $lef_file]
  set lines [split [read $source] "\n"]
  close $source
  set kept {}
  set in_obs 0
  set skip 0
  foreach line $lines {
    set trimmed [string trim $line]
    if {$trimmed eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && $trimmed eq "END"} {
      lappend kept "    LAYER M8 ;" {*}$strap_rects
      set in_obs 0
      set skip 0
    } elseif {$in_obs && [regexp {^LAYER (\S+) ;$} $trimmed -> layer]} {
      set skip [expr {$layer in {M8 M9}}]
    }
    if {!$skip} {
      lappend kept $line
    }
  }
  set sink [open $lef_file w]
  puts -nonewline $sink [join $kept "\n"]
  close $sink
  puts "views: M8 obstructed on [llength $strap_rects] straps, M9 left to the supply pins"
  exit
}

# The functional SDC without its driving cells and port loads. The model
# would otherwise fold their delay into its arcs, and the top adds its own.
set source [open $::env(VIEW_SDC_FILE)]
set text [read $source]
close $source
set filtered [file join $views jaipur_sfg_model.sdc]
set sink [open $filtered w]
foreach line [split $text "\n"] {
  set command [lindex [split [string trim $line]] 0]
  if {$command ni {set_driving_cell set_load}} {
    puts $sink $line
  }
}
close $sink
read_sdc $filtered
write_sdc -no_timestamp $filtered
set liberty_file [file join $views jaipur_sfg_$corner.lib]
write_timing_model -library_name jaipur_sfg_$corner $liberty_file

# The model gives the supplies as plain inputs and the standard cells' area.
# We make them power pins and give the die area, which the top places.
set source [open $liberty_file]
set text [read $source]
close $source
regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> volts
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
set edits 0
incr edits [regsub {(nom_voltage\s*:\s*[0-9.]+;)} $text \
  "\\1\n  voltage_map (VDD, $volts);\n  voltage_map (VSS, 0.0);" text]
incr edits [regsub {(cell \("jaipur_sfg"\) \{\s*area :) [0-9.]+} $text \
  [format {\1 %.3f;} $die_area] text]
foreach {supply type} {VDD primary_power VSS primary_ground} {
  incr edits [regsub "pin\\(\"$supply\"\\) \\{\[^\}\]*\\}" $text \
    "pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $type;\n    }" text]
}
if {$edits != 4} {
  error "views: $edits of 4 edits made to $liberty_file"
}

# Derates of the SDC
# OpenSTA writes the model with the SDC's derates taken out, so every arc is
# nominal. The top derates the delay arcs like its own cells, but never a
# check arc, and run 9's setup and hold arcs missed the block's own on-chip
# variation by up to 30 ps at SS. We therefore raise each arc to the block's
# own derated timing, found in this session, wherever that is worse.
set derates {}
set source [open $filtered]
foreach line [split [read $source] "\n"] {
  if {[regexp {^set_timing_derate (?:-cell_delay )?-(early|late) ([0-9.]+)$} $line -> side factor]} {
    dict set derates $side $factor
  }
}
close $source
if {[dict size $derates] != 2} {
  error "views: $filtered has no global early and late cell derate"
}

proc clock_port {clock} {
  return [get_full_name [get_property [get_clocks $clock] sources]]
}

# Setup and hold of each input
# The resets and scan_in are bounded by a path delay that ignores clock
# latency. Their setup arc keeps the whole internal delay, with no latency
# taken off, so it holds whether the top reads it as a path delay or against
# the clock. The written arc took the insertion delay off, up to 300 ps at SS.
set figures {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  foreach rf {rise fall} {
    foreach min_max {max min} {
      foreach path_end [find_timing_paths -${rf}_from $port -path_delay $min_max -group_path_count 1] {
        set path [$path_end path]
        set internal [expr {[$path_end data_arrival_time] - [[$path start_path] arrival]}]
        set latency [expr {[$path_end is_path_delay] ? 0 : [$path_end target_clk_delay]}]
        set margin [$path_end margin]
        if {$min_max eq "max"} {
          set check setup
          set figure [expr {($internal - $latency + $margin) * 1e12}]
        } else {
          set check hold
          set figure [expr {($latency + $margin - $internal) * 1e12}]
        }
        set edge [expr {[[$path_end target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
        set key [list $name [clock_port [get_name [$path_end target_clk]]] ${check}_$edge $rf]
        if {![dict exists $figures $key] || $figure > [dict get $figures $key]} {
          dict set figures $key $figure
        }
      }
    }
  }
}

# Clock to output of each output
# The model has one clock-to-output arc an output, from the late analysis,
# which the top would also use for hold. The early time goes into a second
# library, which the top reads for min analysis.
set clocks [lmap clock [all_clocks] {get_name $clock}]
foreach port [all_outputs] {
  set name [get_full_name $port]
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  foreach rf {rise fall} {
    foreach min_max {min max} {
      set paths [$vertex path_iterator $rf $min_max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock mark]
            || $clock ni $clocks} {
          continue
        }
        if {$mark eq "^"} {
          lassign {rise rising} edge launch
        } else {
          lassign {fall falling} edge launch
        }
        set delay [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]
        set key [list $name [clock_port $clock] ${launch}_$min_max $rf]
        if {![dict exists $figures $key]
            || ($min_max eq "max" ? $delay > [dict get $figures $key] : $delay < [dict get $figures $key])} {
          dict set figures $key $delay
        }
      }
      $paths finish
    }
  }
}

# Insertion delay of each clock
# The top reports the model's clock tree arcs without derating them, so they
# take the block's own early and late insertion delay.
sta::redirect_string_begin
report_clock_latency -digits 5
foreach line [split [sta::redirect_string_end] "\n"] {
  regexp {^Clock (\S+)$} $line -> clock
  regexp {^(rise|fall) -> } $line -> rf
  if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> early late]} {
    dict set figures [list [clock_port $clock] "" min_clock_tree_path $rf] $early
    dict set figures [list [clock_port $clock] "" max_clock_tree_path $rf] $late
  }
}

# Two libraries from the written one
# Both carry the same check arcs. The max library keeps the late
# clock-to-output, the min library gets the early one, and the top's own
# derate on either gives back the block's time. Each early table is the
# late table shifted to the early time at the output's own pin load.
proc table_value {index values load} {
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $load > [lindex $index [expr {$i + 1}]]} {incr i} {}
  lassign [lrange $index $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc shifted {values shift round} {
  set result {}
  foreach value $values {
    lappend result [format %.5f [expr {[tcl::mathfunc::$round [expr {($value + $shift) * 1e5}]] / 1e5}]]
  }
  return [join $result ","]
}

set late_factor [dict get $derates late]
set early_factor [dict get $derates early]

# Each arc that we set lies 0.01 ps beyond the block's time, the resolution
# of the model comparison. OpenSTA holds Liberty values in single precision,
# and without the guard two outputs read 0.01 ps early there.
set guard 0.01
set used {}
set changes {}
set max_lines {}
set min_lines {}
set pin ""
set load ""
set depth 0
foreach line [split $text "\n"] {
  if {!$depth} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set load ""
    } elseif {[regexp {^\s*capacitance : ([0-9.]+);} $line -> capacitance] && $load eq ""} {
      set load $capacitance
    }
    if {[string trim $line] eq "timing() \{"} {
      set depth 1
      set group [list $line]
      set table ""
    } else {
      lappend max_lines $line
      lappend min_lines $line
    }
    continue
  }
  lappend group $line
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$depth} {
    continue
  }

  set related ""
  set type ""
  foreach entry $group {
    regexp {related_pin : "([^"]+)"} $entry -> related
    regexp {timing_type : (\w+);} $entry -> type
  }
  set clocked [regexp {^(rising|falling)_edge$} $type -> edge]
  set fixed [regexp {^(setup|hold|min|max)_} $type -> kind]
  foreach entry $group {
    if {[regexp {^\s*(rise|fall)_constraint\(} $entry -> rf] || [regexp {^\s*cell_(rise|fall)\(} $entry -> rf]} {
      set table $rf
    } elseif {[regexp {^\s*(rise|fall)_transition\(} $entry]} {
      set table ""
    }
    regexp {index_1\("([^"]*)"\)} $entry -> index
    if {![regexp {^(\s*values\(")([^"]*)("\);)$} $entry -> before numbers after]
        || $table eq "" || !($clocked || $fixed)} {
      lappend max_lines $entry
      lappend min_lines $entry
      continue
    }
    set values [split [string map {" " ""} $numbers] ","]

    # Scalar arcs, the same in both libraries
    if {$fixed} {
      set key [list $pin $related $type $table]
      if {![dict exists $figures $key]} {
        error "views: the block has no $type $table figure for $pin"
      }
      dict set used $key 1
      if {$kind eq "min"} {
        set shift [expr {min(0.0, [dict get $figures $key] - $guard - [lindex $values 0])}]
        set round floor
      } else {
        set shift [expr {max(0.0, [dict get $figures $key] + $guard - [lindex $values 0])}]
        set round ceil
      }
      dict lappend changes $type $shift
      if {$shift != 0} {
        set entry $before[shifted $values $shift $round]$after
      }
      lappend max_lines $entry
      lappend min_lines $entry
      continue
    }

    # Clock-to-output tables, late in the max library and early in the min
    set written [table_value [split [string map {" " ""} $index] ","] $values $load]
    foreach min_max {max min} factor [list $late_factor $early_factor] round {ceil floor} {
      set key [list $pin $related ${edge}_$min_max $table]
      if {![dict exists $figures $key]} {
        error "views: the block has no $min_max clock-to-output for $pin ($table)"
      }
      dict set used $key 1
      if {$min_max eq "max"} {
        set shift [expr {max(0.0, [dict get $figures $key] / $factor + $guard - $written)}]
      } else {
        set shift [expr {[dict get $figures $key] / $factor - $guard - $written}]
      }
      dict lappend changes "$min_max clock-to-output" $shift
      if {$shift != 0} {
        lappend ${min_max}_lines $before[shifted $values $shift $round]$after
      } else {
        lappend ${min_max}_lines $entry
      }
    }
  }
}

# Every figure of the block must have found its arc
set unused {}
foreach key [dict keys $figures] {
  if {![dict exists $used $key]} {
    lappend unused $key
  }
}
if {[llength $unused]} {
  error "views: [llength $unused] figures of the block have no arc in the model, such as [lrange $unused 0 3]"
}
dict for {kind shifts} $changes {
  set moved 0
  foreach shift $shifts {
    incr moved [expr {$shift != 0}]
  }
  puts [format "views: %s %s arcs moved on %d of %d tables, by %.2f to %.2f ps" $corner $kind \
    $moved [llength $shifts] [tcl::mathfunc::min {*}$shifts] [tcl::mathfunc::max {*}$shifts]]
}

# Both libraries
set sink [open $liberty_file w]
puts -nonewline $sink [join $max_lines "\n"]
close $sink
set min_file [file join $views jaipur_sfg_${corner}_min.lib]
set sink [open $min_file w]
puts -nonewline $sink [regsub {^library \(jaipur_sfg_\w+\)} [join $min_lines "\n"] "library (jaipur_sfg_${corner}_min)"]
close $sink
puts "views: wrote $liberty_file for max analysis and $min_file for min analysis"
