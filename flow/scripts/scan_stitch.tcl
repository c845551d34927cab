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

# Synchronizer first stages
# A flop that captures the other clock's logic is a first stage. It goes
# right ahead of the flop it feeds, so it never ends a chain and feeds only
# its second stage in shift too. Returns the first stages and, for those
# that feed one flop of their own clock alone, that second stage.
proc scan_stitch_synchronizers {block clock_of} {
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
  return [list $first_stage $second_of]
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

  lassign [scan_stitch_synchronizers $block $clock_of] first_stage second_of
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

# Restitch by clock leaf, for the hook before the clock tree
# Once every register sits behind a leaf driver (a clock gate copy or a
# clock_leaf buffer), a scan link between flops of two leaf drivers sees
# their clock skew, and hold repair buffers the link. In run 7, 11,416 of
# 15,265 links crossed leaf drivers, and every one of the 4,001 hold buffers
# on SI pins at the tree step sat on such a link. The restitch keeps each
# chain's flops, its head at scan_in and its tail at scan_out, and orders the
# flops between them by leaf driver: the units of one driver stay together,
# and the groups follow each other by location. Only SI pins are rewired.

proc scan_restitch_is_repeater {master} {
  return [regexp {^(BUF|HB)x} [$master getName]]
}

# Scan flops whose SI the net reaches through buffers, and output ports
proc scan_restitch_reach {net} {
  set flops {}
  set ports {}
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set current [lindex $nets $index]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^SDFHx} [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[scan_restitch_is_repeater $master]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return [list $flops $ports]
}

# Chain members in shift order, traced in the database from scan_in
proc scan_restitch_trace {block index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 980 "scan_restitch: no connected port scan_in\[$index\]"
  }
  lassign [scan_restitch_reach [$port getNet]] flops ports
  set members {}
  set seen [dict create]
  while {[llength $flops]} {
    if {[llength $flops] > 1} {
      utl::error FLW 981 "scan_restitch: chain $index branches after [llength $members] flops"
    }
    set inst [lindex $flops 0]
    set name [$inst getName]
    if {[dict exists $seen $name]} {
      utl::error FLW 982 "scan_restitch: chain $index comes back to $name"
    }
    dict set seen $name 1
    lappend members $name
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 983 "scan_restitch: chain $index stops at $name, which has no QN net"
    }
    lassign [scan_restitch_reach $net] flops ports
  }
  if {![llength $members] || "scan_out\[$index\]" ni $ports} {
    utl::error FLW 983 "scan_restitch: chain $index does not end at scan_out\[$index\]"
  }
  return $members
}

# Leaf driver of a flop: the instance that drives its clock net, or the net
# itself where a port drives it
proc scan_restitch_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return "net [$net getName]"
  }
  return [[$driver getInst] getName]
}

proc scan_restitch_crossings {members leaf_of} {
  set count 0
  for {set index 1} {$index < [llength $members]} {incr index} {
    if {[dict get $leaf_of [lindex $members $index]] ne [dict get $leaf_of [lindex $members [expr {$index - 1}]]]} {
      incr count
    }
  }
  return $count
}

# Manhattan length of the links, in microns
proc scan_restitch_length {members places} {
  set length 0
  lassign [dict get $places [lindex $members 0]] last_x last_y
  foreach name [lrange $members 1 end] {
    lassign [dict get $places $name] x y
    incr length [expr {abs($x - $last_x) + abs($y - $last_y)}]
    lassign [list $x $y] last_x last_y
  }
  return [expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc scan_restitch_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc scan_restitch_centre {names places} {
  set sum_x 0
  set sum_y 0
  foreach name $names {
    lassign [dict get $places $name] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $names]}] [expr {$sum_y / [llength $names]}]]
}

# Units of one group from the point where the chain enters it, nearest
# first. A unit whose flops sit on two drivers goes last, so that the chain
# leaves the group on the second driver.
proc scan_restitch_group_walk {units point places leaf_of} {
  set entry $point
  set plain {}
  set bridges {}
  foreach unit $units {
    if {[dict get $leaf_of [lindex $unit 0]] ne [dict get $leaf_of [lindex $unit end]]} {
      lappend bridges $unit
    } else {
      lappend plain $unit
    }
  }
  set ordered {}
  while {[llength $plain]} {
    set best 0
    set best_distance ""
    set index 0
    foreach unit $plain {
      set distance [scan_restitch_distance $point [dict get $places [lindex $unit 0]]]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set unit [lindex $plain $best]
    set plain [lreplace $plain $best $best]
    lappend ordered $unit
    set point [dict get $places [lindex $unit end]]
  }
  return [concat [scan_restitch_untangle $ordered $entry $places] $bridges]
}

# Reverses stretches of a walk from a fixed entry point with a free end
# while that shortens it (2-opt), each unit taken at its first flop
proc scan_restitch_untangle {units entry places} {
  set count [llength $units]
  if {$count < 3} {
    return $units
  }
  set points {}
  foreach unit $units {
    lappend points [dict get $places [lindex $unit 0]]
  }
  set improved 1
  while {$improved} {
    set improved 0
    for {set first 0} {$first < $count - 1} {incr first} {
      set before [expr {$first == 0 ? $entry : [lindex $points [expr {$first - 1}]]}]
      for {set last [expr {$first + 1}]} {$last < $count} {incr last} {
        set old [scan_restitch_distance $before [lindex $points $first]]
        set new [scan_restitch_distance $before [lindex $points $last]]
        if {$last < $count - 1} {
          set after [lindex $points [expr {$last + 1}]]
          incr old [scan_restitch_distance [lindex $points $last] $after]
          incr new [scan_restitch_distance [lindex $points $first] $after]
        }
        if {$new < $old} {
          set units [lreplace $units $first $last {*}[lreverse [lrange $units $first $last]]]
          set points [lreplace $points $first $last {*}[lreverse [lrange $points $first $last]]]
          set improved 1
        }
      }
    }
  }
  return $units
}

# Group order for the groups between the first and the last: a
# nearest-neighbour walk from the head, or a serpentine over the group
# centres in an even number of columns, top down first, like the stitch.
proc scan_restitch_group_order {method keys centres start} {
  if {![llength $keys]} {
    return {}
  }
  if {$method eq "nearest"} {
    set ordered {}
    set point $start
    while {[llength $keys]} {
      set best 0
      set best_distance ""
      set index 0
      foreach key $keys {
        set distance [scan_restitch_distance $point [dict get $centres $key]]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set key [lindex $keys $best]
      set keys [lreplace $keys $best $best]
      lappend ordered $key
      set point [dict get $centres $key]
    }
    return $ordered
  }
  set column_width [expr {$method * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set xs {}
  foreach key $keys {
    lappend xs [lindex [dict get $centres $key] 0]
  }
  set left [tcl::mathfunc::min {*}$xs]
  set width [expr {[tcl::mathfunc::max {*}$xs] - $left + 1}]
  set columns [expr {max(2, 2 * int(round($width / (2.0 * $column_width))))}]
  set keyed {}
  foreach key $keys {
    lassign [dict get $centres $key] x y
    set column [expr {min($columns - 1, int(($x - $left) * $columns / $width))}]
    lappend keyed [list $column [expr {$column % 2 ? $y : -$y}] $key]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# New order of a chain's units. The head and tail units stay. The others are
# grouped by the leaf driver of their first flop; the head's driver group
# comes first and the tail's last. Each way of ordering the groups is tried,
# and the one with the fewest crossings, then the shortest links, is kept.
proc scan_restitch_order {units places leaf_of} {
  set head [lindex $units 0]
  set tail [lindex $units end]
  set groups [dict create]
  foreach unit [lrange $units 1 end-1] {
    dict lappend groups [dict get $leaf_of [lindex $unit 0]] $unit
  }
  set centres [dict create]
  dict for {key members} $groups {
    dict set centres $key [scan_restitch_centre [concat {*}$members] $places]
  }
  set first [dict get $leaf_of [lindex $head end]]
  set last [dict get $leaf_of [lindex $tail 0]]
  set middle {}
  foreach key [dict keys $groups] {
    if {$key ne $first && $key ne $last} {
      lappend middle $key
    }
  }
  set best {}
  foreach method {nearest 10 20 40} {
    set keys [scan_restitch_group_order $method $middle $centres [dict get $places [lindex $head end]]]
    if {[dict exists $groups $first]} {
      set keys [linsert $keys 0 $first]
    }
    if {$last ne $first && [dict exists $groups $last]} {
      lappend keys $last
    }
    set ordered [list $head]
    set point [dict get $places [lindex $head end]]
    foreach key $keys {
      foreach unit [scan_restitch_group_walk [dict get $groups $key] $point $places $leaf_of] {
        lappend ordered $unit
        set point [dict get $places [lindex $unit end]]
      }
    }
    lappend ordered $tail
    set members [concat {*}$ordered]
    set score [list [scan_restitch_crossings $members $leaf_of] [scan_restitch_length $members $places]]
    if {![llength $best] || [lindex $score 0] < [lindex $best 0]
        || ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] < [lindex $best 1])} {
      set best [list {*}$score $method $ordered]
    }
  }
  return $best
}

# Removes the buffers that drove an old link alone, such as the long-wire
# buffers of electrical repair, up to the flop output they hung on
proc scan_restitch_drop_repeaters {net} {
  set removed 0
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return $removed
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![scan_restitch_is_repeater [[$driver getInst] getMaster]]} {
      return $removed
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

# Chain listing as the stitch wrote it, as {chain {names}}
proc scan_restitch_read_listing {path} {
  set chains [dict create]
  if {![file exists $path]} {
    return $chains
  }
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} {
      continue
    }
    lassign [split $line " "] chain clock position name
    dict lappend chains $chain $name
  }
  close $stream
  return $chains
}

proc scan_restitch {args} {
  sta::parse_key_args "scan_restitch" args keys {-chain_file} flags {}
  if {![info exists keys(-chain_file)]} {
    utl::error FLW 984 "scan_restitch: -chain_file is required"
  }
  set block [ord::get_db_block]
  set listed [scan_restitch_read_listing $keys(-chain_file)]

  # Chains as they stand in the database
  set chains {}
  for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    lappend chains [scan_restitch_trace $block $index]
  }
  if {[llength $chains] != 8} {
    utl::error FLW 984 "scan_restitch: [llength $chains] chains instead of 8"
  }

  set places [dict create]
  set leaf_of [dict create]
  set clock_of [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^SDFHx} [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    dict set places $name [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict set leaf_of $name [scan_restitch_leaf $inst]
    dict set clock_of $name [scan_stitch_clock_source $inst]
  }
  lassign [scan_stitch_synchronizers $block $clock_of] first_stage second_of

  set before 0
  set after 0
  set links 0
  set removed 0
  set pairs 0
  set orders {}
  set index 0
  foreach members $chains {
    if {[dict exists $listed $index] && [dict get $listed $index] ne $members} {
      utl::warn FLW 979 "scan_restitch: chain $index in $keys(-chain_file) differs from the database, which is followed"
    }
    # Units: a first stage with the second stage right behind it
    set units {}
    for {set position 0} {$position < [llength $members]} {incr position} {
      set name [lindex $members $position]
      set next [lindex $members [expr {$position + 1}]]
      if {[dict exists $second_of $name] && [dict get $second_of $name] eq $next} {
        lappend units [list $name $next]
        incr position
        incr pairs
      } else {
        lappend units [list $name]
      }
    }
    set crossed [scan_restitch_crossings $members $leaf_of]
    set length [scan_restitch_length $members $places]
    if {[llength $units] > 2} {
      lassign [scan_restitch_order $units $places $leaf_of] new_crossed new_length method ordered
    } else {
      lassign [list $crossed $length kept $units] new_crossed new_length method ordered
    }
    set new_members [concat {*}$ordered]
    if {[lsort $new_members] ne [lsort $members] || [lindex $new_members 0] ne [lindex $members 0]
        || [lindex $new_members end] ne [lindex $members end]} {
      utl::error FLW 984 "scan_restitch: chain $index would change its flops or ends"
    }
    if {[dict exists $first_stage [lindex $new_members end]]} {
      utl::warn FLW 985 "scan_restitch: chain $index ends on the first stage [lindex $new_members end]"
    }

    # SI pins to the previous member's QN net
    for {set position 1} {$position < [llength $new_members]} {incr position} {
      set inst [$block findInst [lindex $new_members $position]]
      set previous [$block findInst [lindex $new_members [expr {$position - 1}]]]
      set net [[$previous findITerm QN] getNet]
      set pin [$inst findITerm SI]
      set old [$pin getNet]
      if {$old eq $net} {
        continue
      }
      $pin disconnect
      $pin connect $net
      incr removed [scan_restitch_drop_repeaters $old]
    }
    utl::info FLW 977 [format "scan_restitch: chain %d, %d flops in %d units, %d links cross leaf drivers before and %d after, scan links %.0f um before and %.0f um after (group order %s)" \
      $index [llength $members] [llength $units] $crossed $new_crossed $length $new_length $method]
    incr before $crossed
    incr after $new_crossed
    incr links [expr {[llength $members] - 1}]
    lappend orders $new_members
    incr index
  }

  # The database now holds the new order
  set index 0
  foreach members $orders {
    if {[scan_restitch_trace $block $index] ne $members} {
      utl::error FLW 984 "scan_restitch: chain $index does not trace as ordered after rewiring"
    }
    incr index
  }

  set listing [open $keys(-chain_file) w]
  puts $listing "# chain clock position instance (shift order from scan_in, every flop inverts)"
  set index 0
  foreach members $orders {
    set position 0
    foreach name $members {
      puts $listing "$index [dict get $clock_of $name] $position $name"
      incr position
    }
    incr index
  }
  close $listing
  if {$pairs != [dict size $second_of]} {
    utl::warn FLW 985 "scan_restitch: [expr {[dict size $second_of] - $pairs}] synchronizer first stages not right ahead of their second stage"
  }
  utl::info FLW 978 "scan_restitch: $before of $links links crossed leaf drivers before, $after after; $pairs synchronizer pairs kept together, $removed buffers on old links removed"
}
