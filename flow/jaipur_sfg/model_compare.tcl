# Liberty timing model against the extracted netlist, one corner and one side a session

proc fail {message} {
  puts stderr "model_compare: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

proc readable {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  return $path
}

proc ps {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

set side [setting COMPARE_SIDE]
set output [setting COMPARE_DIR]
file mkdir $output

# Ports of the table, by interface and clock
set interfaces [setting COMPARE_PORTS {
  request core_clk {req_valid req_addr[45] req_ready}
  response core_clk {rsp_valid rsp_victim_addr[45] rsp_ready}
  command core_clk {cmd_valid cmd_addr[45] cmd_ready}
  completion core_clk {cmp_valid cmp_tid[4] cmp_ready}
  ring ring_clk {ring_in_data[7] ring_in_frame ring_out_data[7]}
}]
set corners {slow fast}
set checks {setup hold max min}

# Classes of the ports that the SDC bounds by a path delay
set path_classes [setting COMPARE_PATH_CLASSES {
  resets *_rst_n
  scan scan_*
}]

# Table of both sides
if {$side eq "table"} {
  set figures {}
  set references {}
  set trees {}
  foreach corner $corners {
    foreach source {flat model} {
      set path [readable [file join $output ${source}_$corner.txt]]
      set stream [open $path]
      set complete 0
      while {[gets $stream line] >= 0} {
        switch -- [lindex $line 0] {
          port {
            lassign $line - port direction check clock slack figure
            dict set figures $corner $source [list $port $check $clock] [list $slack $figure]
          }
          reference {
            lassign $line - clock pin early late
            dict set references $corner $source $clock [list $pin $early $late]
          }
          tree {
            lassign $line - clock rf early late
            dict set trees $corner $source [list $clock $rf] [list $early $late]
          }
          complete {
            set complete 1
          }
          default {
            fail "unparsed line in $path: $line"
          }
        }
      }
      close $stream
      if {!$complete} {
        fail "$path is incomplete"
      }
    }
  }

  # Checks present on one side only
  set mismatches {}
  foreach corner $corners {
    set flat [dict get $figures $corner flat]
    set model [dict get $figures $corner model]
    foreach key [lsort [dict keys $flat]] {
      if {![dict exists $model $key]} {
        lappend mismatches "$corner: $key has no model arc"
      }
    }
    foreach key [lsort [dict keys $model]] {
      if {![dict exists $flat $key]} {
        lappend mismatches "$corner: $key is in the model alone"
      }
    }
  }

  set labels {slow SS fast FF}
  set names {setup setup hold hold max "clock to output max" min "clock to output min"}
  set table [open [file join $output model_compare.md] w]
  puts $table "# Liberty model against the extracted netlist\n"
  puts $table "Views: [setting VIEWS_DIR]\n"
  puts $table "An input's figure is its setup or hold time, and an output's its clock-to-output time, both from the clock edge at the clock port. Each difference is the model's value less the flat netlist's.\n"
  foreach {title index} {"Port figures (ps)" 1 "Slacks under jaipur_sfg_model.sdc (ps)" 0} {
    puts $table "## $title\n"
    set header "| Interface | Port | Check | Clock |"
    set rule "|---|---|---|---|"
    foreach corner $corners {
      set label [dict get $labels $corner]
      append header " $label flat | $label model | $label difference |"
      append rule "---:|---:|---:|"
    }
    puts $table $header
    puts $table $rule
    foreach {interface clock ports} $interfaces {
      foreach port $ports {
        foreach check $checks {
          set key [list $port $check $clock]
          set row "| $interface | $port | [dict get $names $check] | $clock |"
          set found 0
          foreach corner $corners {
            set values {}
            foreach source {flat model} {
              if {[dict exists $figures $corner $source $key]} {
                lappend values [lindex [dict get $figures $corner $source $key] $index]
                set found 1
              } else {
                lappend values none
              }
            }
            lassign $values flat model
            if {$flat ne "none" && $model ne "none"} {
              set difference [format %.2f [expr {$model - $flat}]]
            } else {
              set difference -
            }
            append row " $flat | $model | $difference |"
          }
          if {$found} {
            puts $table $row
          }
        }
      }
    }
    puts $table ""
  }

  # Differences by port class
  # A clocked check compares the port's figure and a path delay its slack,
  # since every path delay of the SDC ignores clock latency while the model
  # times it from the clock pin like any other port. The safe side is a
  # larger setup, hold or late clock-to-output, a smaller early
  # clock-to-output or insertion delay, and a smaller slack.
  # The tolerance is half the 0.01 ps to which both sides write their figures.
  set safe_signs {setup 1 hold 1 max 1 min -1}
  set tolerance 0.005
  set classes {}
  foreach corner $corners {
    dict for {key values} [dict get $figures $corner flat] {
      if {![dict exists $figures $corner model $key]} {
        continue
      }
      lassign $key port check clock
      set model_values [dict get $figures $corner model $key]
      if {[string match "* path delay" $clock]} {
        set class ""
        foreach {name pattern} $path_classes {
          if {[string match $pattern $port] && $class eq ""} {
            set class $name
          }
        }
        if {$class eq ""} {
          fail "no class for the path delay port $port"
        }
        set measure "[dict get $names $check], path delay slack"
        set sign -1
        set difference [expr {[lindex $model_values 0] - [lindex $values 0]}]
      } else {
        set class "$clock [expr {$check in {setup hold} ? "inputs" : "outputs"}]"
        set measure [dict get $names $check]
        set sign [dict get $safe_signs $check]
        set difference [expr {[lindex $model_values 1] - [lindex $values 1]}]
      }
      dict lappend classes [list $corner $class $measure $sign] [list $difference $port]
    }
    if {![dict exists $trees $corner flat]} {
      fail "no insertion delay on the flat side at $corner"
    }
    dict for {key values} [dict get $trees $corner flat] {
      if {![dict exists $trees $corner model $key]} {
        lappend mismatches "$corner: clock $key has no clock tree arcs in the model"
        continue
      }
      lassign $key clock rf
      foreach bound {early late} index {0 1} sign {-1 1} {
        set difference [expr {[lindex [dict get $trees $corner model $key] $index] - [lindex $values $index]}]
        dict lappend classes [list $corner "clock pins" "insertion delay, $bound" $sign] [list $difference "$clock $rf"]
      }
    }
  }
  puts $table "## Model less netlist by port class (ps)\n"
  puts $table "| Corner | Port class | Check | Safe when | Ports | Smallest | Largest | Least safe |"
  puts $table "|---|---|---|---|---:|---:|---:|---|"
  set optimistic {}
  set ranked {}
  foreach key [dict keys $classes] {
    set class [lindex $key 1]
    set rank [expr {[dict exists $path_classes $class] ? 1 : $class eq "clock pins" ? 2 : 0}]
    lappend ranked [list $rank {*}$key]
  }
  foreach corner $corners {
    foreach key [lsort -integer -index 0 [lsort -index 2 [lsort -index 3 $ranked]]] {
      lassign $key - key_corner class measure sign
      set key [lrange $key 1 end]
      if {$key_corner ne $corner} {
        continue
      }
      set entries [lsort -real -index 0 [dict get $classes $key]]
      set least [lindex $entries [expr {$sign > 0 ? 0 : "end"}]]
      set smallest [lindex $entries 0 0]
      set largest [lindex $entries end 0]
      set ports [llength [lsort -unique [lmap entry $entries {lindex $entry 1}]]]
      puts $table [format "| %s | %s | %s | %s | %d | %.2f | %.2f | %s |" [dict get $labels $corner] $class \
        $measure [expr {$sign > 0 ? ">= 0" : "<= 0"}] $ports $smallest $largest [lindex $least 1]]
      foreach entry $entries {
        if {$sign * [lindex $entry 0] < -$tolerance} {
          lappend optimistic "[dict get $labels $corner] $class, $measure: [lindex $entry 1] [format %.2f [lindex $entry 0]]"
        }
      }
    }
  }
  puts $table ""

  # Reference pins of the port budgets
  puts $table "## Clock arrival at the budgets' reference pin (ps)\n"
  puts $table "| Corner | Side | Clock | Reference | Early | Late |"
  puts $table "|---|---|---|---|---:|---:|"
  foreach corner $corners {
    foreach source {flat model} {
      if {![dict exists $references $corner $source]} {
        continue
      }
      dict for {clock reference} [dict get $references $corner $source] {
        lassign $reference pin early late
        puts $table "| [dict get $labels $corner] | $source | $clock | $pin | $early | $late |"
      }
    }
  }
  puts $table ""

  if {[llength $mismatches]} {
    puts $table "## Checks on one side only\n"
    foreach mismatch $mismatches {
      puts $table "- $mismatch"
    }
    puts $table ""
  }
  if {[llength $optimistic]} {
    puts $table "## Optimistic model arcs\n"
    foreach entry $optimistic {
      puts $table "- $entry"
    }
  }
  close $table
  set stream [open [file join $output model_compare.md]]
  puts [read $stream]
  close $stream
  if {[llength $mismatches]} {
    fail "[llength $mismatches] checks are on one side only"
  }
  if {[llength $optimistic]} {
    fail "[llength $optimistic] model figures are on the optimistic side of the netlist's"
  }
  puts "model_compare: every model figure equals the netlist's or lies on its safe side"
  exit
}

set corner [setting COMPARE_CORNER]
if {$corner ni $corners} {
  fail "COMPARE_CORNER must be one of $corners"
}
set views [setting VIEWS_DIR]
set netlist [readable [file join $views jaipur_sfg.v]]
set sdc_file [readable [file join $views jaipur_sfg_model.sdc]]

# Libraries
# The standard cells come first, since the first library read sets the
# session's units and the SDC is written in ps and fF.
foreach lef [concat [list $::env(TECH_LEF) $::env(SC_LEF)] $::env(ADDITIONAL_LEFS)] {
  read_lef [readable $lef]
}
foreach liberty [setting [string toupper $corner]_LIB_FILES] {
  read_liberty [readable $liberty]
}

# Design
switch -- $side {
  flat {
    read_verilog $netlist
    link_design jaipur_sfg
    read_spef [readable [file join $views jaipur_sfg.spef]]
  }
  model {
    read_lef [readable [file join $views jaipur_sfg.lef]]
    set max_library [readable [file join $views jaipur_sfg_$corner.lib]]
    set min_library [file join $views jaipur_sfg_${corner}_min.lib]
    if {[file exists $min_library]} {
      read_liberty -max $max_library
      read_liberty -min [readable $min_library]
    } else {
      puts "model_compare: no min library, so $max_library serves both analyses"
      read_liberty $max_library
    }

    # Wrapper with the netlist's ports
    set stream [open $netlist]
    set declarations {}
    while {[gets $stream line] >= 0} {
      if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
        lappend declarations [list $direction [string trim $range] $name]
      } elseif {[regexp {^\s*wire\M} $line]} {
        break
      }
    }
    close $stream
    if {![llength $declarations]} {
      fail "no port declarations in $netlist"
    }
    set names {}
    set connections {}
    foreach declaration $declarations {
      lappend names [lindex $declaration 2]
      lappend connections ".[lindex $declaration 2]([lindex $declaration 2])"
    }
    set wrapper [file join $output model_top_$corner.v]
    set stream [open $wrapper w]
    puts $stream "module model_top ([join $names {, }]);"
    foreach declaration $declarations {
      lassign $declaration direction range name
      puts $stream "  $direction [string trim "$range $name"];"
    }
    puts $stream "  jaipur_sfg u_block ([join $connections {, }]);"
    puts $stream "endmodule"
    close $stream
    read_verilog $wrapper
    link_design model_top

    # Every port bit must reach a model pin
    set unconnected {}
    foreach port [get_ports *] {
      set name [get_full_name $port]
      if {![llength [get_pins -quiet u_block/$name]]} {
        lappend unconnected $name
      }
    }
    if {[llength $unconnected]} {
      fail "the model has no pin for [join $unconnected {, }]"
    }

    # Arcs of the model by role and related pin
    # Clock tree path arcs have no related pin, and the name of a null
    # port crashes the timer.
    set arcs {}
    foreach arc_set [[sta::find_liberty_cell jaipur_sfg] timing_arc_sets] {
      set related [$arc_set from]
      set arc [$arc_set role]
      if {$related ne "NULL"} {
        append arc " from [$related name]"
      }
      dict lappend arcs [[$arc_set to] name] $arc
    }
    set census {}
    foreach port [get_ports *] {
      set name [get_full_name $port]
      set found {}
      if {[dict exists $arcs $name]} {
        set found [lsort [dict get $arcs $name]]
      }
      dict lappend census "[get_property $port direction]: [join $found {, }]" $name
    }
    puts "Model arcs by port"
    dict for {arc_list ports} $census {
      puts "  $arc_list ([llength $ports] ports) [lrange $ports 0 7][expr {[llength $ports] > 8 ? " ..." : ""}]"
    }
  }
  default {
    fail "COMPARE_SIDE must be flat, model or table"
  }
}

if {abs([sta::unit_scale time] - 1e-12) > 1e-15 || abs([sta::unit_scale capacitance] - 1e-15) > 1e-18} {
  fail "session units are not ps and fF"
}

# Constraints as the model was written
# A written SDC names the budgets' reference pins and the block as current
# design, neither of which the wrapper has. The model side drops both, so
# its budgets start at the clock port.
set source [open $sdc_file]
set constraints [read $source]
close $source
set references {}
if {$side eq "flat"} {
  foreach {- clock pin} [regexp -all -inline {\-clock \[get_clocks \{?([^\s\}\]]+)\}?\][^\n]*?\-reference_pin \[get_pins \{([^\}]*)\}\]} $constraints] {
    dict set references $clock $pin 1
  }
} else {
  set dropped [regsub -all {\s+-reference_pin \[get_pins \{[^\}]*\}\]} $constraints "" constraints]
  regsub -all -line {^\s*current_design\s.*$} $constraints "" constraints
  if {[string match "*-reference_pin*" $constraints]} {
    fail "unparsed -reference_pin in $sdc_file"
  }
  set sdc_file [file join $output model_${corner}.sdc]
  set sink [open $sdc_file w]
  puts -nonewline $sink $constraints
  close $sink
  puts "model_compare: $dropped reference pins dropped from the SDC"
}
set ::clock_tree_built 1
read_sdc $sdc_file

# Insertion delay of each clock, inside the model's clock pin on the model side
# The report also brings the timing up to date, which the arrival queries
# below need.
sta::redirect_string_begin
if {$side eq "model"} {
  report_clock_latency -include_internal_latency -digits 5
} else {
  report_clock_latency -digits 5
}
set report [sta::redirect_string_end]
puts $report

# Budgets' reference pins
foreach entry [array names ::clock_arrival::chosen] {
  regexp {^([^,]+),(.*)$} $entry -> clock pin
  dict set references $clock $pin 1
}
set results [open [file join $output ${side}_$corner.txt] w]
dict for {clock pins} $references {
  foreach pin [dict keys $pins] {
    set found [get_pins -quiet $pin]
    if {[llength $found] != 1} {
      fail "reference pin $pin of $clock not found"
    }
    set vertex [lindex [[lindex $found 0] vertices] 0]
    set edge [[sta::find_clock $clock] time rise]
    set early [expr {[[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival] - $edge}]
    set late [expr {[[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival] - $edge}]
    puts $results [list reference $clock $pin [ps $early] [ps $late]]
  }
}
foreach line [split $report "\n"] {
  regexp {^Clock (\S+)$} $line -> clock
  regexp {^(rise|fall) -> } $line -> rf
  if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> early late]} {
    puts $results [list tree $clock $rf $early $late]
  }
}

# Worst path of every port and clock
# An input's figure is its setup or hold time at the port, and an output's
# is its clock-to-output time, both from the clock edge at the clock port.
# The budgets' reference latency drops out of them, so the two sides
# compare directly, while their slacks differ by that latency.
set started [clock seconds]
set count 0
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  foreach min_max {max min} {
    if {$direction eq "input"} {
      set path_ends [find_timing_paths -from $port -path_delay $min_max -group_path_count 1]
      set check [expr {$min_max eq "max" ? "setup" : "hold"}]
    } else {
      set path_ends [find_timing_paths -to $port -path_delay $min_max -group_path_count 1]
      set check $min_max
    }
    set worst {}
    foreach path_end $path_ends {
      set path [$path_end path]
      set start [$path start_path]
      if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> launch mark]} {
        fail "unparsed path tag [$path tag]"
      }
      set arrival [$path_end data_arrival_time]
      if {$direction eq "input"} {
        set clock [get_name [$path_end target_clk]]
        set internal [expr {$arrival - [$start arrival]}]
        set latency [$path_end target_clk_delay]
        set margin [$path_end margin]
        if {$check eq "setup"} {
          set figure [expr {$internal - $latency + $margin}]
        } else {
          set figure [expr {$latency + $margin - $internal}]
        }
        set other [get_full_name [$path_end pin]]
      } else {
        set clock $launch
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set figure [expr {$arrival - [[sta::find_clock $launch] time $edge]}]
        set other [get_full_name [$start pin]]
      }
      if {[$path_end is_path_delay]} {
        set clock "$clock path delay"
      }
      set slack [$path_end slack]
      set entry [list port $name $direction $check $clock [ps $slack] [ps $figure] [$start edge] $other]
      if {![dict exists $worst $clock] || $slack < [lindex [dict get $worst $clock] 0]} {
        dict set worst $clock [list $slack $entry]
      }
    }
    dict for {clock value} $worst {
      puts $results [lindex $value 1]
      incr count
    }
  }
}
puts $results complete
close $results
puts "model_compare: $count checks of the $side side at the $corner corner in [expr {[clock seconds] - $started}] s"

# Paths of the table's ports
foreach {interface clock ports} $interfaces {
  foreach name $ports {
    set port [get_ports $name]
    if {![llength $port]} {
      fail "no port $name"
    }
    foreach min_max {max min} {
      if {[get_property $port direction] eq "input"} {
        report_checks -from $port -to [get_clocks $clock] -path_delay $min_max -format full_clock_expanded
      } else {
        report_checks -from [get_clocks $clock] -to $port -path_delay $min_max -format full_clock_expanded
      }
    }
  }
}
