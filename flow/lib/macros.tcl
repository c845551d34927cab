# SRAM queries and the bank slot geometry

# Every SRAM as {bank sram instance}, in bank and SRAM order. The bank and
# SRAM indices are the first two numbers in the hierarchical instance name.
proc find_srams {} {
  set srams {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] != $::plan(sram_master)} {
      continue
    }
    set indices [regexp -all -inline {\d+} [$inst getName]]
    if {[llength $indices] < 2} {
      utl::error FLW 961 "SRAM [$inst getName] has no bank and SRAM index in its name."
    }
    lappend srams [list [lindex $indices 0] [lindex $indices 1] $inst]
  }
  set srams [lsort -integer -index 0 [lsort -integer -index 1 $srams]]

  set expected {}
  for {set bank 0} {$bank < $::plan(banks)} {incr bank} {
    for {set sram 0} {$sram < $::plan(srams_per_bank)} {incr sram} {
      lappend expected [list $bank $sram]
    }
  }
  set found {}
  foreach entry $srams {
    lappend found [lrange $entry 0 1]
  }
  if {$found != $expected} {
    utl::error FLW 962 "SRAM indices found ($found) are not banks 0 to [expr {$::plan(banks) - 1}] with SRAMs 0 to [expr {$::plan(srams_per_bank) - 1}]."
  }
  return $srams
}

proc sram_size {} {
  set master [[ord::get_db] findMaster $::plan(sram_master)]
  return [list [to_microns [$master getWidth]] [to_microns [$master getHeight]]]
}

# West edge of the west and east SRAM column of each bank slot. Slots 0 and 1
# start at the west core edge and slots 2 and 3 end at the east one, with the
# SRAMs of neighbouring slots back to back two halos apart.
proc bank_slots {core_width} {
  lassign [sram_size] sram_width
  set slot_width [expr {2 * $sram_width + $::plan(channel)}]
  set pitch [expr {$slot_width + 2 * $::plan(halo)}]
  set slots {}
  for {set bank 0} {$bank < $::plan(banks)} {incr bank} {
    if {$bank < $::plan(banks) / 2} {
      set west [expr {$bank * $pitch}]
    } else {
      set west [expr {$core_width - ($::plan(banks) - $bank) * $pitch + 2 * $::plan(halo)}]
    }
    set west [snap_down $west 0.001]
    lappend slots [list $west [expr {$west + $sram_width + $::plan(channel)}]]
  }
  return $slots
}

# Placeable span of the centre column between the halos of banks 1 and 2
proc centre_column {core_width} {
  lassign [sram_size] sram_width
  set slots [bank_slots $core_width]
  set middle [expr {$::plan(banks) / 2}]
  set west [expr {[lindex $slots [expr {$middle - 1}] 1] + $sram_width + $::plan(halo)}]
  set east [expr {[lindex $slots $middle 0] - $::plan(halo)}]
  return [list $west $east]
}

# Bottom edge of the top and bottom tier
proc tier_rows {core_height} {
  lassign [sram_size] sram_width sram_height
  set top [expr {$core_height - $sram_height}]
  set bottom [expr {$top - 2 * $::plan(halo) - $sram_height}]
  return [list $top $bottom]
}
