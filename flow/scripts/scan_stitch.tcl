# Scan chain stitching by location, for the hook after global placement

proc scan_stitch_is_flop {master} {
  return [regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]]
}

# Clock port behind a flop, through clock gates and buffers
proc scan_stitch_clock_source {inst} {
  set iterm [$inst findITerm CLK]
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 920 "scan_stitch: open clock pin on [$inst getName]"
    }
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 921 "scan_stitch: undriven clock net [$net getName]"
    }
    set master [[$driver getInst] getMaster]
    if {[regexp {^ICGx} [$master getName]]} {
      set iterm [[$driver getInst] findITerm CLK]
    } elseif {[regexp {^BUFx} [$master getName]]} {
      set iterm [[$driver getInst] findITerm A]
    } else {
      utl::error FLW 922 "scan_stitch: clock of [$inst getName] passes [$master getName]"
    }
  }
}

proc scan_stitch_is_logic {master} {
  return [expr {![$master isBlock] && ![scan_stitch_is_flop $master] && ![regexp {^ICGx} [$master getName]]}]
}

# Flops whose D the net reaches through combinational logic
proc scan_stitch_fanout_flops {net} {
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
      if {[scan_stitch_is_flop $master] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found [$inst getName]
      } elseif {[scan_stitch_is_logic $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Clocks whose flops reach each flop's D, as {flop {clock 1 ...}}
proc scan_stitch_captures {block} {
  set pending {}
  foreach inst [$block getInsts] {
    if {[scan_stitch_is_flop [$inst getMaster]] && [[$inst findITerm QN] getNet] ne "NULL"} {
      lappend pending [[$inst findITerm QN] getNet] [scan_stitch_clock_source $inst]
    }
  }
  set reached [dict create]
  array set tainted {}
  for {set index 0} {$index < [llength $pending]} {incr index 2} {
    lassign [lrange $pending $index [expr {$index + 1}]] net clock
    if {[info exists tainted([$net getName],$clock)]} {
      continue
    }
    set tainted([$net getName],$clock) 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[scan_stitch_is_flop $master] && [[$iterm getMTerm] getName] eq "D"} {
        dict set reached [$inst getName] $clock 1
      } elseif {[scan_stitch_is_logic $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet] $clock
          }
        }
      }
    }
  }
  return $reached
}

# Serpentine order in an even number of columns, top down first, so that a
# chain starts and ends at the north edge where the scan pins are.
proc scan_stitch_serpentine {units places column_width} {
  set xs {}
  foreach unit $units {
    lappend xs [lindex [dict get $places [lindex $unit end]] 0]
  }
  set left [tcl::mathfunc::min {*}$xs]
  set width [expr {[tcl::mathfunc::max {*}$xs] - $left + 1}]
  set columns [expr {max(2, 2 * int(round($width / (2.0 * $column_width))))}]
  set keyed {}
  foreach unit $units {
    lassign [dict get $places [lindex $unit end]] x y
    set column [expr {min($columns - 1, int(($x - $left) * $columns / $width))}]
    set height [expr {$column % 2 ? $y : -$y}]
    lappend keyed [list $column $height $unit]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Moves the last unit that ends on a plain flop to the tail
proc scan_stitch_plain_tail {units first_stage} {
  for {set index [expr {[llength $units] - 1}]} {$index >= 0} {incr index -1} {
    set unit [lindex $units $index]
    if {![dict exists $first_stage [lindex $unit end]]} {
      return [concat [lreplace $units $index $index] [list $unit]]
    }
  }
  return {}
}

proc scan_stitch_port_net {block port_name} {
  set port [$block findBTerm $port_name]
  if {$port eq "NULL"} {
    utl::error FLW 923 "scan_stitch: no port $port_name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $port connect $net
  }
  return [list $port $net]
}

proc scan_stitch_output_net {block inst name} {
  set qn [$inst findITerm QN]
  if {[$qn getNet] eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $qn connect $net
  }
  return [$qn getNet]
}

# Chain input: the port net, or the output of its port buffer
proc scan_stitch_head_net {block port_name chain} {
  lassign [scan_stitch_port_net $block $port_name] port net
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} {
    return $net
  }
  set inst [[lindex $loads 0] getInst]
  if {[llength $loads] == 1 && [regexp {^BUFx} [[$inst getMaster] getName]]} {
    set output [$inst getFirstOutput]
    if {[$output getNet] eq "NULL"} {
      set buffered [odb::dbNet_create $block "scan_chain${chain}_in"]
      $output connect $buffered
    }
    return [$output getNet]
  }
  utl::error FLW 924 "scan_stitch: $port_name already drives logic"
}

# Chain output: the port buffer takes the last flop, or a new buffer does
# where the port still sits on the tie-off net of the RTL.
proc scan_stitch_tail {block port_name chain flop} {
  lassign [scan_stitch_port_net $block $port_name] port net
  set source [scan_stitch_output_net $block $flop "scan_chain${chain}_last"]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [llength [$net getBTerms]] == 1 && [$net getITermCount] == 1
      && [regexp {^BUFx} [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $source
    scan_stitch_drop_ties $old
    return
  }
  $port disconnect
  scan_stitch_drop_ties $net
  set net [odb::dbNet_create $block "scan_chain${chain}_out"]
  $port connect $net
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master "scan_chain${chain}_out_buffer"]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $buffer setLocation [[$flop getBBox] xMin] [[$flop getBBox] yMin]
  $buffer setPlacementStatus PLACED
}

# Removes a tie-off net and its tie cell once nothing reads it
proc scan_stitch_drop_ties {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^TIE(LO|HI)x} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  if {![$net getITermCount]} {
    odb::dbNet_destroy $net
  }
}

proc scan_stitch {args} {
  sta::parse_key_args "scan_stitch" args keys {-chain_file} flags {}
  if {![info exists keys(-chain_file)]} {
    utl::error FLW 925 "scan_stitch: -chain_file is required"
  }
  set block [ord::get_db_block]

  # Scan flops by clock
  set places [dict create]
  set flops [dict create core_clk {} ring_clk {}]
  set clock_of [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^SDFHx} [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      utl::error FLW 926 "scan_stitch: $name is already stitched"
    }
    if {![$inst isPlaced]} {
      utl::error FLW 927 "scan_stitch: $name is not placed"
    }
    set clock [scan_stitch_clock_source $inst]
    if {![dict exists $flops $clock]} {
      utl::error FLW 928 "scan_stitch: $name is clocked from $clock"
    }
    dict lappend flops $clock $name
    dict set clock_of $name $clock
    set box [$inst getBBox]
    dict set places $name [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {![llength [dict get $flops core_clk]] || ![llength [dict get $flops ring_clk]]} {
    utl::error FLW 929 "scan_stitch: scan flops missing on a clock"
  }

  # Synchronizer first stages
  # A flop that captures the other clock's logic is a first stage. It goes
  # right ahead of the flop it feeds, so it never ends a chain and feeds only
  # its second stage in shift too.
  set sources [scan_stitch_captures $block]
  set first_stage [dict create]
  set second_of [dict create]
  dict for {name clock} $clock_of {
    if {![dict exists $sources $name] || [dict keys [dict get $sources $name]] eq [list $clock]} {
      continue
    }
    dict set first_stage $name 1
    set next [scan_stitch_fanout_flops [[[$block findInst $name] findITerm QN] getNet]]
    if {[llength $next] != 1} {
      continue
    }
    set next [lindex $next 0]
    if {[dict exists $clock_of $next] && [dict get $clock_of $next] eq $clock} {
      dict set second_of $name $next
    }
  }
  utl::info FLW 930 "scan_stitch: [dict size $first_stage] first stages, [dict size $second_of] placed ahead of their second stage"

  # Units of one or more flops that stay together
  set leading [dict create]
  dict for {name next} $second_of {
    dict lappend leading $next $name
  }

  # Chains
  set chains {}
  foreach {clock count} {core_clk 7 ring_clk 1} {
    set units {}
    foreach name [dict get $flops $clock] {
      if {[dict exists $second_of $name]} {
        continue
      }
      set unit {}
      if {[dict exists $leading $name]} {
        set unit [dict get $leading $name]
      }
      lappend units [concat $unit [list $name]]
    }
    set keyed {}
    foreach unit $units {
      lappend keyed [list [lindex [dict get $places [lindex $unit end]] 0] $unit]
    }
    set units {}
    foreach entry [lsort -integer -index 0 $keyed] {
      lappend units [lindex $entry 1]
    }

    # Equal shares from west to east
    set total [llength [dict get $flops $clock]]
    set taken 0
    set share {}
    set index 0
    foreach unit $units {
      lappend share $unit
      incr taken [llength $unit]
      if {$taken >= round(double($total) * ($index + 1) / $count)} {
        lappend chains $clock $share
        set share {}
        incr index
      }
    }
    if {[llength $share]} {
      lappend chains $clock $share
    }
  }
  if {[llength $chains] != 16} {
    utl::error FLW 931 "scan_stitch: [expr {[llength $chains] / 2}] chains instead of 8"
  }

  # Order, ends and wiring
  set listing [open $keys(-chain_file) w]
  puts $listing "# chain clock position instance (shift order from scan_in, every flop inverts)"
  set index 0
  foreach {clock units} $chains {
    set units [scan_stitch_serpentine $units $places [expr {5 * [$block getDbUnitsPerMicron]}]]
    set units [scan_stitch_plain_tail $units $first_stage]
    if {![llength $units]} {
      utl::error FLW 932 "scan_stitch: chain $index has no flop to end on"
    }
    set members [concat {*}$units]

    set net [scan_stitch_head_net $block "scan_in\[$index\]" $index]
    set position 0
    foreach name $members {
      set inst [$block findInst $name]
      [$inst findITerm SI] connect $net
      set net [scan_stitch_output_net $block $inst "scan_chain${index}_$position"]
      puts $listing "$index $clock $position $name"
      incr position
    }
    scan_stitch_tail $block "scan_out\[$index\]" $index [$block findInst [lindex $members end]]
    utl::info FLW 933 "scan_stitch: chain $index on $clock, [llength $members] flops"
    incr index
  }
  close $listing
}
