# Clock arrivals, SRAM registers and SRAM slacks of one layout at one corner

proc fail {message} {
  puts stderr "clock_arrivals: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

# Times in ps, from the timer's unit (checked below to be 1 ps) or seconds
proc to_ps {value {scale 1.0}} {
  if {![string is double -strict $value]} {
    fail "timer value '$value' is not a number"
  }
  return [format %.3f [expr {$value * $scale}]]
}

# A slack, or "none" where no constrained path exists
proc slack_of {value {scale 1.0}} {
  if {[string is double -strict $value] && abs($value * $scale) > 1e20} {
    return none
  }
  return [to_ps $value $scale]
}

set database [setting CLOCK_DB]
set sdc_file [setting CLOCK_SDC]
set corner [setting CLOCK_CORNER]
set clock_name [setting CLOCK_NAME]
set dump_file [setting CLOCK_DUMP]
set parasitics [setting CLOCK_PARASITICS]

# Libraries and database
foreach library [setting CLOCK_LIBS] {
  if {![file readable $library]} {
    fail "cannot read $library"
  }
  read_liberty $library
}
if {![file readable $database]} {
  fail "cannot read $database"
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$database holds no design"
}

# Clock network from the port, through repeaters and clock gates
set port [$block findBTerm $clock_name]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  fail "no port $clock_name with a net in $database"
}
set sinks {}
set buffers 0
set loads 0
set gates 0
set direct 0
set frontier [list [list [$port getNet] 0 0 none]]
set visited {}
while {[llength $frontier]} {
  set next {}
  foreach entry $frontier {
    lassign $entry net levels inversions branch
    if {[dict exists $visited [$net getName]]} {
      fail "clock net [$net getName] is reached twice"
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set output [$inst getFirstOutput]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
          incr loads
        } else {
          incr buffers
          set flip [regexp {^(INV|CKINV)} $master]
          set below [expr {$levels == 2 ? [$inst getName] : $branch}]
          lappend next [list [$output getNet] [expr {$levels + 1}] [expr {$inversions + $flip}] $below]
        }
        continue
      }
      if {[regexp {^ICGx} $master] && $pin eq "CLK"} {
        incr gates
        lappend sinks [list gate $iterm $levels $inversions $branch]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend next [list [$output getNet] [expr {$levels + 1}] $inversions $branch]
        }
      } elseif {[[$inst getMaster] isBlock] && $pin eq "clk"} {
        lappend sinks [list sram $iterm $levels $inversions $branch]
      } elseif {[regexp {^(DFF|SDF|ASYNC_DFF)} $master] && $pin eq "CLK"} {
        lappend sinks [list flop $iterm $levels $inversions $branch]
        if {$levels == 0} {
          incr direct
        }
      } else {
        lappend sinks [list other $iterm $levels $inversions $branch]
      }
    }
  }
  set frontier $next
}
if {![llength $sinks]} {
  fail "$clock_name reaches no sink"
}

# A tree is built when no register hangs on the port net itself
set tree_built [expr {$buffers > 0 && $direct == 0}]
set ::clock_tree_built $tree_built

# Parasitics, then the mode's constraints. The SDC takes its port budgets
# from the clock arrival, so we read it after the parasitics and load them
# again afterwards, when the port loads are set.
if {$parasitics eq "auto"} {
  set parasitics placement
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      set parasitics extract
      break
    }
  }
}
if {$parasitics eq "extract"} {
  set spef_file [file rootname $dump_file].spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [setting CLOCK_RCX_RULES]
  write_spef $spef_file
  read_spef $spef_file
} elseif {$parasitics eq "placement"} {
  source [setting CLOCK_RC_SCRIPT]
  estimate_parasitics -placement
} else {
  fail "CLOCK_PARASITICS is $parasitics, not auto, extract or placement"
}
if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6} {
  fail "the libraries' time unit is not 1 ps"
}
read_sdc $sdc_file
if {$parasitics eq "extract"} {
  read_spef $spef_file
} else {
  estimate_parasitics -placement
}
if {[get_clocks -quiet $clock_name] eq ""} {
  fail "$sdc_file defines no clock $clock_name"
}

set dump [open $dump_file w]
puts $dump [join [list design $corner $parasitics $tree_built $database] \t]
puts $dump [join [list tree $buffers $loads $gates $direct [llength $sinks]] \t]

# Late arrival of the active edge at every sink, with the derates
set sink_pins {}
set measured {}
foreach entry $sinks {
  lassign $entry kind iterm levels inversions branch
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set edge [expr {$inversions % 2 ? "fall" : "rise"}]
  set full_name [get_full_name $pin]
  dict set sink_pins $full_name $kind
  lappend measured [list $kind $levels [expr {$inversions % 2}] $edge $pin $full_name [to_ps [get_property $pin arrival_max_$edge]] $branch]
}

# Per SRAM, its launching and capturing registers and its worst slacks
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [get_full_name [get_cells [$inst getName]]]
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[$iterm isOutputSignal]} {
      lappend outputs $pin
    } elseif {[$iterm isInputSignal]} {
      lappend inputs $pin
    }
  }
  puts $dump [join [list sram $name [llength $inputs] [llength $outputs]] \t]
  if {![llength $inputs] || ![llength $outputs]} {
    continue
  }

  # Launch registers are the startpoints ahead of the inputs
  foreach start [get_fanin -to $inputs -flat -startpoints_only] {
    set start_name [get_full_name $start]
    set kind [expr {[dict exists $sink_pins $start_name] ? [dict get $sink_pins $start_name] : "other"}]
    puts $dump [join [list launch $name $kind $start_name] \t]
  }

  # Capture registers are the endpoints behind the read data
  foreach end [get_fanout -from $outputs -flat -endpoints_only] {
    set cell [get_cells -of_objects $end]
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    set kind other
    set end_name [get_full_name $end]
    if {$clock_pin ne "" && [dict exists $sink_pins [get_full_name $clock_pin]]} {
      set kind [dict get $sink_pins [get_full_name $clock_pin]]
      set end_name [get_full_name $clock_pin]
    }
    puts $dump [join [list capture $name $kind $end_name] \t]
  }

  # Setup and hold at every input pin
  foreach pin $inputs {
    set setup [slack_of [get_property $pin slack_max]]
    set hold [slack_of [get_property $pin slack_min]]
    puts $dump [join [list input $name $setup $hold [get_full_name $pin]] \t]
  }

  # Read-data paths, from the SRAM to its capture registers
  foreach side {max min} check {setup hold} {
    set ends [find_timing_paths -from [get_cells $name] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      puts $dump [join [list read $name $check none -] \t]
      continue
    }
    set worst [lindex $ends 0]
    puts $dump [join [list read $name $check [slack_of [$worst slack] 1e12] [get_full_name [[$worst path] pin]]] \t]
  }
}

# Skew and offsets are taken without the on-chip variation derates
unset_timing_derate

# Arrivals count from the clock edge at the source, as report_clock_latency
# does, so they hold the delay of the SDC's driving cell on the port. The
# root line gives that share.
set root_arrival 0.0
set root_pin ""
foreach iterm [[$port getNet] getITerms] {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set arrival [to_ps [get_property $pin arrival_max_rise]]
  if {$root_pin eq "" || $arrival > $root_arrival} {
    set root_arrival $arrival
    set root_pin [get_full_name $pin]
  }
}
puts $dump [join [list root $root_arrival $root_pin] \t]

# Sink arrivals
foreach entry $measured {
  lassign $entry kind levels inverted edge pin full_name derated branch
  set early [to_ps [get_property $pin arrival_min_$edge]]
  set late [to_ps [get_property $pin arrival_max_$edge]]
  puts $dump [join [list sink $kind $levels $inverted $early $late $derated $full_name $branch] \t]
}

puts $dump end
close $dump
puts "clock_arrivals: [llength $sinks] sinks of $clock_name at $corner written to $dump_file"
