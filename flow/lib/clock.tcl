# SRAM clock taps on the register tree

set ::plan(sram_clock_pin) clk
set ::plan(sram_clock_offset) {30 40}
set ::plan(sram_tap_buffer) BUFx4f_ASAP7_75t_L

proc sram_clock_net_name {bank sram} {
  return "sram_clock_${bank}_${sram}"
}

# The tree builder would put the SRAMs on a macro tree of their own, balanced
# apart from the registers. We take their clock pins off the clock net before
# the tree is built and hang them on it afterwards.
proc park_sram_clocks {} {
  set block [ord::get_db_block]
  set parked {}
  foreach entry [find_srams] {
    lassign $entry bank sram inst
    set iterm [$inst findITerm $::plan(sram_clock_pin)]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 930 "SRAM [$inst getName] has no clock net."
    }
    lappend parked [$net getName]
    $iterm disconnect
    set parking [odb::dbNet_create $block [sram_clock_net_name $bank $sram]]
    $parking setSigType CLOCK
    $iterm connect $parking
  }
  if {[llength [lsort -unique $parked]] != 1} {
    utl::error FLW 931 "SRAM clock pins are on several nets: [lsort -unique $parked]"
  }
  utl::info FLW 932 "[llength $parked] SRAM clock pins parked off [lindex $parked 0]."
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

# Free-running nets of the register tree: driven by a tree buffer, with no
# clock gate between them and the root, each with its driver's location
proc free_tree_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![string match "clknet_*" [$net getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set gated 0
    set above [[$driver getInst] findITerm A]
    while {$above ne "NULL" && [$above getNet] ne "NULL" && [llength [[$above getNet] getBTerms]] == 0} {
      set upper [[$above getNet] getFirstOutput]
      if {$upper eq "NULL"} {
        break
      }
      set master [[[$upper getInst] getMaster] getName]
      if {[regexp {^ICG} $master]} {
        set gated 1
        break
      }
      set above [[$upper getInst] findITerm A]
    }
    if {!$gated} {
      lassign [[$driver getInst] getLocation] x y
      lappend nets [list $net [to_microns $x] [to_microns $y]]
    }
  }
  if {[llength $nets] == 0} {
    utl::error FLW 939 "The clock tree has no free-running net."
  }
  return $nets
}

proc sram_tap_buffer {bank sram inst net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::plan(sram_tap_buffer)]
  set buffer [odb::dbInst_create $block $master "sram_clock_tap_${bank}_${sram}"]
  set clock_pin [$inst findITerm $::plan(sram_clock_pin)]
  lassign [$clock_pin getAvgXY] found x y
  $buffer setLocation [expr {$x - [$master getWidth]}] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect [$clock_pin getNet]
  return $buffer
}

# Clock arrival on a net, as the mean over the pins that it drives
proc net_clock_arrival {net} {
  set sum 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set sum [expr {$sum + [clock_arrival [$iterm getInst] [[$iterm getMTerm] getName]]}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 937 "Clock net [$net getName] drives no pin."
  }
  return [expr {$sum / $count}]
}

# Each SRAM clock pin gets a buffer of its own beside it, driven from the
# free-running tree net near the SRAM whose arrival puts the pin nearest the
# middle of the planned offset. The delay from the tree net through the
# buffer to the pin is not known until the wire is there, so the choice is
# made twice: first with a nominal delay, then with the delay measured for
# that SRAM.
set ::plan(sram_tap_delay) 18.0
set ::plan(sram_tap_reach) 100.0

proc choose_sram_taps {tree delays} {
  lassign $::plan(sram_clock_offset) earliest latest
  set middle [expr {($earliest + $latest) / 2.0}]
  set choices {}
  foreach entry [find_srams] {
    lassign $entry bank sram inst
    lassign [sram_registers $inst] launch capture
    set reference [mean_clock_arrival_of $launch]
    lassign [[$inst findITerm $::plan(sram_clock_pin)] getAvgXY] found pin_x pin_y
    set pin_x [to_microns $pin_x]
    set pin_y [to_microns $pin_y]
    set delay [dict get $delays $bank,$sram]

    set best {}
    foreach candidate $tree {
      lassign $candidate net x y arrival
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance > $::plan(sram_tap_reach)} {
        continue
      }
      set offset [expr {$reference - $arrival - $delay}]
      set score [expr {abs($offset - $middle) + 0.05 * $distance}]
      if {$best eq "" || $score < [lindex $best 0]} {
        set best [list $score $net $arrival $offset]
      }
    }
    if {$best eq ""} {
      utl::error FLW 938 "No free-running clock net within $::plan(sram_tap_reach) um of SRAM [$inst getName]."
    }
    lappend choices [list $bank $sram $inst $launch $capture {*}[lrange $best 1 end]]
  }
  return $choices
}

# Joins the taps, and returns each SRAM's measured offset and tap delay
proc join_sram_taps {choices} {
  set buffers {}
  foreach choice $choices {
    lassign $choice bank sram inst launch capture net
    lappend buffers [sram_tap_buffer $bank $sram $inst $net]
  }
  estimate_parasitics -placement
  set measured {}
  foreach choice $choices {
    lassign $choice bank sram inst launch capture net arrival
    set pin_arrival [clock_arrival $inst $::plan(sram_clock_pin)]
    set offset [expr {[mean_clock_arrival_of $launch] - $pin_arrival}]
    dict set measured $bank,$sram [list $offset [expr {$pin_arrival - $arrival}]]
  }
  return [list $buffers $measured]
}

proc hang_sram_clocks {} {
  report_worst_slack -max
  set tree {}
  foreach entry [free_tree_nets] {
    lassign $entry net x y
    lappend tree [list $net $x $y [net_clock_arrival $net]]
  }

  set delays {}
  foreach entry [find_srams] {
    lassign $entry bank sram
    dict set delays $bank,$sram $::plan(sram_tap_delay)
  }
  set choices [choose_sram_taps $tree $delays]
  lassign [join_sram_taps $choices] buffers measured

  # Second choice with the measured delays, on the tree as it was
  foreach buffer $buffers {
    odb::dbInst_destroy $buffer
  }
  foreach choice $choices {
    lassign $choice bank sram
    dict set delays $bank,$sram [lindex [dict get $measured $bank,$sram] 1]
  }
  estimate_parasitics -placement
  set choices [choose_sram_taps $tree $delays]
  lassign [join_sram_taps $choices] buffers measured

  foreach choice $choices {
    lassign $choice bank sram inst launch capture net arrival estimate
    lassign [dict get $measured $bank,$sram] offset delay
    utl::info FLW 935 [format "bank %d SRAM %d on %s, offset %.1f ps (estimated %.1f, tap delay %.1f), %d launch and %d capture registers" \
      $bank $sram [$net getName] $offset $estimate $delay [llength $launch] [llength $capture]]
  }
}
