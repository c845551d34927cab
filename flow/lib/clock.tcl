# SRAM clock taps

set ::plan(sram_clock_pin) clk
set ::plan(sram_clock_offset) {30 40}
set ::plan(sram_tap_buffer) BUFx4f_ASAP7_75t_L

# Every register sits behind a leaf driver that carries up to 12 clock pins.
# Each SRAM clock pin gets a tap buffer of its own beside it, which the tree
# builder balances like any leaf driver. With one pin to drive, the tap is
# faster than a loaded leaf driver by about the planned offset, so the SRAM
# clock arrives ahead of the registers that launch into it.
proc drive_sram_clocks {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::plan(sram_tap_buffer)]
  foreach entry [find_srams] {
    lassign $entry bank sram inst
    set pin [$inst findITerm $::plan(sram_clock_pin)]
    set clock_net [$pin getNet]
    if {$clock_net eq "NULL"} {
      utl::error FLW 930 "SRAM [$inst getName] has no clock net."
    }
    set buffer [odb::dbInst_create $block $master "sram_clock_tap_${bank}_${sram}"]
    set net [odb::dbNet_create $block "sram_clock_${bank}_${sram}"]
    $net setSigType CLOCK
    $pin disconnect
    $pin connect $net
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm Y] connect $net
    lassign [$pin getAvgXY] found x y
    if {[$inst getOrient] in {MY R180}} {
      set x [expr {$x + [to_dbu $::plan(halo)]}]
    } else {
      set x [expr {$x - [to_dbu $::plan(halo)] - [$master getWidth]}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  utl::info FLW 932 "[llength [find_srams]] SRAM clock pins behind tap buffers."
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# Registers within a few logic levels of a set of pins, found through the
# netlist in one direction: fanin from inputs, fanout from outputs
proc nearby_registers {iterms direction} {
  set registers {}
  set seen {}
  set frontier $iterms
  for {set level 0} {$level < 6 && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach iterm $frontier {
      set net [$iterm getNet]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      if {$direction eq "fanin"} {
        set ends [list [$net getFirstOutput]]
      } else {
        set ends [lsearch -all -inline -not -exact [$net getITerms] [$net getFirstOutput]]
      }
      foreach end $ends {
        if {$end eq "NULL"} {
          continue
        }
        set inst [$end getInst]
        if {[is_register $inst]} {
          dict set registers [$inst getName] $inst
        } elseif {![[$inst getMaster] isBlock]} {
          foreach other [$inst getITerms] {
            if {($direction eq "fanin" && [$other isInputSignal]) || ($direction eq "fanout" && [$other isOutputSignal])} {
              lappend next $other
            }
          }
        }
      }
    }
    set frontier $next
  }
  return [dict values $registers]
}

# Registers that launch into the SRAM's inputs or capture its read data
proc sram_registers {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq $::plan(sram_clock_pin)} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return [list [nearby_registers $inputs fanin] [nearby_registers $outputs fanout]]
}

proc clock_arrival {inst pin} {
  set arrival [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
  if {![string is double -strict $arrival]} {
    utl::error FLW 933 "No clock arrival at [$inst getName]/$pin."
  }
  return $arrival
}

proc mean_clock_arrival_of {flops} {
  if {[llength $flops] == 0} {
    utl::error FLW 934 "No registers to take a clock arrival from."
  }
  set sum 0.0
  foreach flop $flops {
    set sum [expr {$sum + [clock_arrival $flop CLK]}]
  }
  return [expr {$sum / [llength $flops]}]
}

# Free-running nets of the core_clk tree: driven by a tree buffer, with no
# clock gate between them and the clock port, each with its driver's location
set ::plan(core_clock_port) core_clk

proc free_tree_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![string match "clknet_*" [$net getName]] && ![string match "clock_tap_net_*" [$net getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set root ""
    set above [[$driver getInst] findITerm A]
    while {$above ne "NULL" && [$above getNet] ne "NULL"} {
      set upper_net [$above getNet]
      if {[llength [$upper_net getBTerms]] > 0} {
        set root [[lindex [$upper_net getBTerms] 0] getName]
        break
      }
      set upper [$upper_net getFirstOutput]
      if {$upper eq "NULL" || [regexp {^ICG} [[[$upper getInst] getMaster] getName]]} {
        break
      }
      set above [[$upper getInst] findITerm A]
    }
    if {$root eq $::plan(core_clock_port)} {
      lassign [[$driver getInst] getLocation] x y
      lappend nets [list $net [to_microns $x] [to_microns $y]]
    }
  }
  if {[llength $nets] == 0} {
    utl::error FLW 939 "The clock tree has no free-running net."
  }
  return $nets
}

proc drives_pins {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

# Clock offset of each SRAM against the registers that launch into it
proc report_sram_offsets {} {
  report_worst_slack -max
  lassign $::plan(sram_clock_offset) earliest latest
  set inside 0
  foreach entry [find_srams] {
    lassign $entry bank sram inst
    lassign [sram_registers $inst] launch capture
    set pin_arrival [clock_arrival $inst $::plan(sram_clock_pin)]
    set offset [expr {[mean_clock_arrival_of $launch] - $pin_arrival}]
    if {$offset >= $earliest && $offset <= $latest} {
      incr inside
    }
    utl::info FLW 935 [format "bank %d SRAM %d clock at %.1f ps, offset %.1f ps, %d launch and %d capture registers" \
      $bank $sram $pin_arrival $offset [llength $launch] [llength $capture]]
  }
  utl::info FLW 936 "$inside of [llength [find_srams]] SRAM offsets inside $earliest to $latest ps."
}

# Clock gate split
# A gate that drives a hundred registers needs a subtree of its own, which
# puts its registers two or three buffer levels behind the free-running ones.
# Each gate is split into copies that drive at most a leaf cluster of nearby
# registers, so every copy stands at a leaf of the tree like a leaf buffer.
set ::plan(gate_cluster) 12
set ::plan(gate_master) ICGx3_ASAP7_75t_L

# Registers of one leaf driver, split in halves across the longer side until
# each part holds few enough registers and spans a short enough distance
set ::plan(gate_span) 30.0

proc split_by_location {pins} {
  set xs [lsort -real -index 1 $pins]
  set ys [lsort -real -index 2 $pins]
  set width [to_microns [expr {[lindex $xs end 1] - [lindex $xs 0 1]}]]
  set height [to_microns [expr {[lindex $ys end 2] - [lindex $ys 0 2]}]]
  if {[llength $pins] <= $::plan(gate_cluster) && $width + $height <= $::plan(gate_span)} {
    return [list $pins]
  }
  set sorted [expr {$width >= $height ? $xs : $ys}]
  set parts [expr {max(2, ([llength $pins] + $::plan(gate_cluster) - 1) / $::plan(gate_cluster))}]
  set cut [expr {int(round([llength $pins] * double($parts / 2) / $parts))}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$cut - 1}]]] \
            [split_by_location [lrange $sorted $cut end]]]
}

proc place_at_centre {inst pins} {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    set sum_x [expr {$sum_x + [lindex $pin 1]}]
    set sum_y [expr {$sum_y + [lindex $pin 2]}]
  }
  set count [llength $pins]
  $inst setLocation [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]
  $inst setPlacementStatus PLACED
}

# Moves a group of clock pins onto a new net from the driver's output, and
# places the driver at their centre
proc drive_group {driver output net_name group} {
  set net [odb::dbNet_create [ord::get_db_block] $net_name]
  $net setSigType CLOCK
  [$driver findITerm $output] connect $net
  foreach pin $group {
    set iterm [lindex $pin 0]
    $iterm disconnect
    $iterm connect $net
  }
  place_at_centre $driver $group
}

proc split_clock_gates {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::plan(gate_master)]
  set gates 0
  set copies 0
  foreach gate [$block getInsts] {
    if {![regexp {^ICG} [[$gate getMaster] getName]]} {
      continue
    }
    set gated_net [[$gate findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} {
      continue
    }
    set pins {}
    foreach iterm [$gated_net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend pins [list $iterm $x $y]
      }
    }
    $gate swapMaster $master
    incr gates
    set groups [split_by_location $pins]
    place_at_centre $gate [lindex $groups 0]

    set index 0
    foreach group [lrange $groups 1 end] {
      incr index
      set copy [odb::dbInst_create $block $master "[$gate getName]_copy$index"]
      foreach pin_name {CLK ENA SE} {
        [$copy findITerm $pin_name] connect [[$gate findITerm $pin_name] getNet]
      }
      drive_group $copy GCLK "[$gated_net getName]_copy$index" $group
      incr copies
    }
  }
  utl::info FLW 943 "$gates clock gates split into [expr {$gates + $copies}] of at most $::plan(gate_cluster) registers each."
}

# Free-running registers get leaf drivers of their own in the same clusters,
# so that every register sits one leaf driver below the tree and the tree
# builder balances leaf drivers alone.
set ::plan(leaf_driver) BUFx4f_ASAP7_75t_L

proc split_free_registers {} {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm $::plan(core_clock_port)] getNet]
  set master [[ord::get_db] findMaster $::plan(leaf_driver)]
  set pins {}
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
      lassign [$iterm getAvgXY] found x y
      lappend pins [list $iterm $x $y]
    }
  }
  set index 0
  foreach group [split_by_location $pins] {
    set driver [odb::dbInst_create $block $master "clock_leaf_$index"]
    [$driver findITerm A] connect $clock_net
    drive_group $driver Y "clock_leaf_net_$index" $group
    incr index
  }
  utl::info FLW 945 "[llength $pins] free-running registers put behind $index leaf drivers."
}

# Core clock trunk
# The tree builder's H-tree ended in nodes that each drove up to 15 cluster
# buffers over 80 um, so those branches came 100 ps after the lightly loaded
# ones, and balancing the rest up to them set the insertion delay. We build
# the core_clk tree ourselves instead. Leaf drivers are grouped into taps of
# nearby drivers, and the taps into a tree of four-way splits by location,
# with each node's buffer at the centre of what it drives. A buffer at the
# clock pin drives the trunk to the tree's root.
set ::plan(tap_cluster) 12
set ::plan(tap_span) 40.0
set ::plan(tap_buffer) BUFx16f_ASAP7_75t_L
set ::plan(trunk_fanout) 4
set ::plan(trunk_buffer) BUFx16f_ASAP7_75t_L

# Pins in halves across the longer side, until each part is small enough
proc split_in_halves {pins limit} {
  if {[llength $pins] <= $limit} {
    return [list $pins]
  }
  set xs [lsort -real -index 1 $pins]
  set ys [lsort -real -index 2 $pins]
  set width [expr {[lindex $xs end 1] - [lindex $xs 0 1]}]
  set height [expr {[lindex $ys end 2] - [lindex $ys 0 2]}]
  set sorted [expr {$width >= $height ? $xs : $ys}]
  set cut [expr {[llength $pins] / 2}]
  return [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]
}

# One buffer of the tree, driving a group of pins from its centre
proc tree_buffer {master_name kind pins} {
  set block [ord::get_db_block]
  set number [incr ::clock_tree_count($kind)]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] "clock_${kind}_$number"]
  drive_group $buffer Y "clock_${kind}_net_$number" $pins
  lassign [[$buffer findITerm A] getAvgXY] found x y
  return [list [$buffer findITerm A] $x $y]
}

# A node drives at most the fanout; larger groups get split twice more. In
# trials, splits in two over long spans and repeaters on the longest wires
# both made the latest register later.
proc trunk_node {pins} {
  if {[llength $pins] > $::plan(trunk_fanout)} {
    set children {}
    foreach half [split_in_halves $pins [expr {[llength $pins] / 2}]] {
      foreach quarter [split_in_halves $half $::plan(trunk_fanout)] {
        lappend children [trunk_node $quarter]
      }
    }
    set pins $children
  }
  return [tree_buffer $::plan(trunk_buffer) trunk $pins]
}

proc build_core_trunk {} {
  set block [ord::get_db_block]
  set port [$block findBTerm $::plan(core_clock_port)]
  set clock_net [$port getNet]
  array unset ::clock_tree_count

  set drivers {}
  set sram_taps {}
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {[string match "sram_clock_tap_*" [[$iterm getInst] getName]]} {
        lappend sram_taps [list $iterm $x $y]
      } else {
        lappend drivers [list $iterm $x $y]
      }
    }
  }

  # Taps of nearby leaf drivers
  set saved [list $::plan(gate_cluster) $::plan(gate_span)]
  set ::plan(gate_cluster) $::plan(tap_cluster)
  set ::plan(gate_span) $::plan(tap_span)
  set groups [split_by_location $drivers]
  lassign $saved ::plan(gate_cluster) ::plan(gate_span)
  set taps {}
  foreach group $groups {
    lappend taps [tree_buffer $::plan(tap_buffer) tap $group]
  }

  # Trunk nodes over the taps, then the pin buffer
  set root [trunk_node $taps]

  # An SRAM tap hangs on the trunk two levels above the taps, so that its
  # SRAM is clocked ahead of the registers around it. The SRAM tap balance
  # after the tree then delays each one to the planned offset.
  set last_nodes {}
  foreach inst [$block getInsts] {
    if {[string match "clock_trunk_*" [$inst getName]]} {
      set net [[$inst findITerm Y] getNet]
      foreach iterm [$net getITerms] {
        if {[string match "clock_tap_*" [[$iterm getInst] getName]]} {
          set upper [[[$inst findITerm A] getNet] getFirstOutput]
          if {$upper ne "NULL"} {
            lassign [[$upper getInst] getLocation] x y
            lappend last_nodes [list [[$inst findITerm A] getNet] $x $y]
          }
          break
        }
      }
    }
  }
  foreach sram_tap $sram_taps {
    lassign $sram_tap iterm x y
    set best {}
    foreach node $last_nodes {
      lassign $node net node_x node_y
      set distance [expr {abs($node_x - $x) + abs($node_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $net]
      }
    }
    $iterm disconnect
    $iterm connect [lindex $best 1]
  }
  set pin_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::plan(trunk_buffer)] clock_root]
  set root_net [odb::dbNet_create $block clock_root_net]
  $root_net setSigType CLOCK
  [lindex $root 0] disconnect
  [lindex $root 0] connect $root_net
  [$pin_buffer findITerm A] connect $clock_net
  [$pin_buffer findITerm Y] connect $root_net
  set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  $pin_buffer setLocation $x [$core yMin]
  $pin_buffer setPlacementStatus PLACED
  utl::info FLW 951 "core_clk tree: [llength $drivers] leaf drivers behind [llength $taps] taps, [llength $sram_taps] SRAM taps on the trunk, $::clock_tree_count(trunk) trunk buffers."
}

# The tree builder can leave a leaf driver's clock input unconnected without
# a message (two registers lost their clock in a trial). Such an input is
# joined to the nearest free-running tree net, and the count is reported.
proc join_dropped_leaf_drivers {} {
  set tree {}
  foreach entry [free_tree_nets] {
    if {[drives_pins [lindex $entry 0]]} {
      lappend tree $entry
    }
  }
  set joined 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set pin [$inst findITerm CLK]
    } elseif {[string match "clock_leaf_*" [$inst getName]]} {
      set pin [$inst findITerm A]
    } else {
      continue
    }
    if {[$pin getNet] ne "NULL"} {
      continue
    }
    lassign [$pin getAvgXY] found pin_x pin_y
    set best {}
    foreach entry $tree {
      lassign $entry net x y
      set distance [expr {abs($x - [to_microns $pin_x]) + abs($y - [to_microns $pin_y])}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $net]
      }
    }
    $pin connect [lindex $best 1]
    incr joined
  }
  if {$joined > 0} {
    utl::warn FLW 946 "$joined leaf drivers left without a clock by the tree builder were joined to the nearest tree net."
  }
}

# Leaf balance
# The trunk reaches the leaf drivers at different times, and a driver's own
# delay depends on its load. After the tree, each driver whose
# registers are early gets delay buffers in front of it, and each late one a
# stronger cell, so that every register group arrives near one target. The
# SRAM tap buffers are then delayed to their planned offset. Two passes are
# made, the second on what the first left.
set ::plan(leaf_target_quantile) 0.9
set ::plan(leaf_tolerance) 8.0
set ::plan(delay_buffer) BUFx2_ASAP7_75t_L
# A delay buffer adds 20 to 34 ps at SS, the first one the most, since it
# drives the leaf driver's input. Counting each as the longest never moves a
# group past the target by more than the tolerance.
set ::plan(delay_step) 32.0
# Only a driver with this many loads gets faster from a stronger cell
set ::plan(stronger_loads) 6
set ::plan(stronger) {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L
  BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set ::plan(stronger) [dict create {*}$::plan(stronger)]

proc leaf_drivers {} {
  set drivers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      lappend drivers [list $inst CLK GCLK registers]
    } elseif {[string match "clock_leaf_*" $name]} {
      lappend drivers [list $inst A Y registers]
    } elseif {[string match "sram_clock_tap_*" $name]} {
      lappend drivers [list $inst A Y sram]
    }
  }
  return $drivers
}

proc driven_arrival {inst output} {
  set sum 0.0
  set count 0
  foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set sum [expr {$sum + [clock_arrival [$iterm getInst] [[$iterm getMTerm] getName]]}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

proc insert_delay {inst input count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::plan(delay_buffer)]
  set pin [$inst findITerm $input]
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set net [$pin getNet]
    # A net must not share its instance's name: a SPEF node name such as
    # clock_delay_7:12 then reads as a pin of that instance.
    set number [incr ::clock_delay_count]
    set buffer [odb::dbInst_create $block $master "clock_delay_$number"]
    set output [odb::dbNet_create $block "clock_delay_net_$number"]
    $output setSigType CLOCK
    $pin disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $pin connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}

proc load_count {inst output} {
  set count 0
  foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc strengthen {inst} {
  set name [[$inst getMaster] getName]
  if {![dict exists $::plan(stronger) $name]} {
    return 0
  }
  $inst swapMaster [[ord::get_db] findMaster [dict get $::plan(stronger) $name]]
  return 1
}

proc balance_pass {{target ""}} {
  set arrivals {}
  set registers {}
  foreach entry [leaf_drivers] {
    lassign $entry inst input output kind
    set arrival [driven_arrival $inst $output]
    if {$arrival eq ""} {
      continue
    }
    lappend arrivals [list $inst $input $output $kind $arrival]
    if {$kind eq "registers"} {
      lappend registers $arrival
    }
  }
  if {$target eq ""} {
    set registers [lsort -real $registers]
    set target [lindex $registers [expr {int($::plan(leaf_target_quantile) * ([llength $registers] - 1))}]]
  }

  set delayed 0
  set strengthened 0
  foreach entry $arrivals {
    lassign $entry inst input output kind arrival
    if {$kind eq "sram"} {
      continue
    }
    set early [expr {$target - $arrival}]
    if {$early > $::plan(leaf_tolerance)} {
      set count [expr {int(($early + $::plan(leaf_tolerance)) / $::plan(delay_step))}]
      if {$count > 0} {
        insert_delay $inst $input $count
        incr delayed
      }
    } elseif {$early < -$::plan(leaf_tolerance) && [load_count $inst $output] >= $::plan(stronger_loads)} {
      incr strengthened [strengthen $inst]
    }
  }
  estimate_parasitics -placement
  return [list $target $delayed $strengthened]
}

# A tap that comes too early gets delay buffers. One that comes too late
# stays as it is: moving it up the trunk hangs a long branch on an upper net
# and made every register below it later in a trial.
set ::plan(sram_delay_step) 25.0

proc balance_sram_taps {} {
  lassign $::plan(sram_clock_offset) earliest latest
  set middle [expr {($earliest + $latest) / 2.0}]
  set moves {}
  foreach entry [find_srams] {
    lassign $entry bank sram inst
    lassign [sram_registers $inst] launch capture
    set offset [expr {[mean_clock_arrival_of $launch] - [clock_arrival $inst $::plan(sram_clock_pin)]}]
    set excess [expr {$offset - $middle}]
    set tap [[ord::get_db_block] findInst "sram_clock_tap_${bank}_${sram}"]
    if {$excess > $::plan(leaf_tolerance)} {
      lappend moves $tap [expr {max(1, int(round($excess / $::plan(sram_delay_step))))}]
    }
  }
  foreach {tap count} $moves {
    insert_delay $tap A $count
  }
  estimate_parasitics -placement
  return [expr {[llength $moves] / 2}]
}

# New delay buffers stand on their driver until legalized, which can move
# them several microns in a full channel, so each pass measures a legal
# placement. The clock cells are then locked, so that timing repair places
# its buffers around them.
proc legalize_clock_cells {} {
  detailed_placement
  estimate_parasitics -placement
}

proc balance_leaf_drivers {} {
  report_worst_slack -max
  set ::clock_delay_count 0
  # The second pass keeps the first pass's target, since delay buffers that
  # overshoot would otherwise raise the quantile at every pass
  set target ""
  foreach pass {1 2} {
    lassign [balance_pass $target] target delayed strengthened
    legalize_clock_cells
    utl::info FLW 947 [format "Leaf balance pass %d: target %.1f ps, %d drivers delayed, %d strengthened." \
      $pass $target $delayed $strengthened]
  }
  foreach pass {1 2} {
    set delayed [balance_sram_taps]
    legalize_clock_cells
    utl::info FLW 948 "SRAM tap pass $pass: $delayed taps delayed."
  }
  set locked 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_clock_cell $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      incr locked
    }
  }
  utl::info FLW 949 "$locked clock cells locked in place."
}

proc is_clock_cell {inst} {
  if {[regexp {^ICG} [[$inst getMaster] getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
