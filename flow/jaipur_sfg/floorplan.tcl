# SRAM placement and halos, then the scan flop swap
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set left [to_microns [$core xMin]]
set bottom [to_microns [$core yMin]]
set width [to_microns [$core dx]]
set height [to_microns [$core dy]]
lassign [sram_size] sram_width sram_height
lassign [tier_rows $height] top_tier bottom_tier

# Rows under 14 um beside an SRAM get no taps
set channel_rows [expr {$::plan(channel) - 2 * $::plan(halo)}]
lassign [centre_column $width] column_west column_east
set strip [expr {$bottom_tier - $::plan(halo)}]
foreach {label span} [list channel $channel_rows "centre column" [expr {$column_east - $column_west}] "south strip" $strip] {
  if {$span < $::plan(min_strip)} {
    utl::error FLW 969 "The $label leaves [format %.2f $span] um of rows, under $::plan(min_strip) um."
  }
}

# SRAM k of a bank holds ways 3k to 3k+2. Read data faces the tier boundary
# and every pin faces the bank's channel.
set seats {
  0 {west top MY}
  1 {east top R0}
  2 {west bottom R180}
  3 {east bottom MX}
}
set slots [bank_slots $width]
foreach entry [find_srams] {
  lassign $entry bank sram inst
  lassign [dict get $seats $sram] column tier orientation
  set x [expr {$left + [lindex $slots $bank [expr {$column == "west" ? 0 : 1}]]}]
  set y [expr {$bottom + ($tier == "top" ? $top_tier : $bottom_tier)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM

  set box [$inst getBBox]
  if {[$box xMin] != [to_dbu $x] || [$box yMin] != [to_dbu $y]} {
    utl::error FLW 970 "[$inst getName] moved off its seat to ([to_microns [$box xMin]], [to_microns [$box yMin]])."
  }

  set halo [to_dbu $::plan(halo)]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# Every SRAM signal pin on an M4 track
set m4 [[ord::get_db_tech] findLayer M4]
set tracks [$block findTrackGrid $m4]
lassign [$tracks getGridPatternY 0] track_origin track_count track_step
foreach entry [find_srams] {
  set inst [lindex $entry 2]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] != "SIGNAL"} {
      continue
    }
    set centre [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
    if {($centre - $track_origin) % $track_step != 0} {
      utl::error FLW 971 "[$inst getName]/[[$iterm getMTerm] getName] is off the M4 tracks."
    }
  }
}

# Scan flops in place of the plain ones
source $::env(SCAN_SWAP_TCL)
scan_swap -scan_enable scan_en -resets {core_rst_n ring_rst_n}

# Cell count and area with the scan flops
set cell_count 0
set cell_area 0.0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + [to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_count
  }
}
set report [open [file join $::env(REPORTS_DIR) cell_area.rpt] w]
foreach {label value} [list \
    "Standard cells" $cell_count \
    "Cell area (um2)" [format %.1f $cell_area] \
    "SLVT cells" [format "%d (%.1f%%)" $slvt_count [expr {100.0 * $slvt_count / $cell_count}]]] {
  puts $report [format "%-24s %s" $label $value]
  puts [format "Scan netlist: %-24s %s" $label $value]
}
close $report
