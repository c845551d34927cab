# Core outline from the synthesized area
source [file join [file dirname [info script]] setup.tcl]

set db [ord::get_db]
set cell_count 0
set cell_area 0.0
set sram_area 0.0
set scan_growth 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + $area}]

  # Each DFFHQN is replaced by the SDFH of the same drive after the floorplan
  set name [$master getName]
  if {[string match DFFHQN* $name]} {
    set twin [$db findMaster [regsub {^DFFHQN} $name SDFH]]
    if {$twin == "NULL"} {
      utl::error FLW 963 "No scan flop of the drive of $name."
    }
    set twin_area [expr {[to_microns [$twin getWidth]] * [to_microns [$twin getHeight]]}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
  }
}

# Height on both the row grid and the M4 track pitch, so that SRAMs flush
# with the north edge have their pins on tracks
set site NULL
foreach library [$db getLibs] {
  if {[set site [$library findSite $::env(PLACE_SITE)]] != "NULL"} {
    break
  }
}
set row_height [to_microns [$site getHeight]]
set site_width [to_microns [$site getWidth]]
set m4_pitch [to_microns [[[ord::get_db_tech] findLayer M4] getPitch]]
set height_grid [least_common_multiple $row_height $m4_pitch]

set placed_area [expr {$cell_area + $scan_growth + $sram_area}]
set core_area [expr {$placed_area / $::plan(utilization)}]
set height [snap_up [expr {sqrt($core_area / $::plan(aspect))}] $height_grid]

# A strip under the minimum gets no taps beside the SRAMs, so grow the outline
lassign [tier_rows $height] top_tier bottom_tier
set strip [expr {$bottom_tier - $::plan(halo)}]
if {$strip < $::plan(min_strip)} {
  set height [snap_up [expr {$height + $::plan(min_strip) - $strip}] $height_grid]
  utl::warn FLW 964 "South strip of [format %.2f $strip] um is under $::plan(min_strip) um, height raised to $height um."
  lassign [tier_rows $height] top_tier bottom_tier
  set strip [expr {$bottom_tier - $::plan(halo)}]
}
set width [snap_up [expr {$height * $::plan(aspect)}] $site_width]
set utilization [expr {$placed_area / ($width * $height)}]
lassign [centre_column $width] centre_west centre_east

# Rails on the core edge stay inside the die with one height step of margin
set margin $height_grid
set ::env(DIE_AREA) "0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]"
set ::env(CORE_AREA) "$margin $margin [expr {$margin + $width}] [expr {$margin + $height}]"

set report [open [file join $::env(REPORTS_DIR) outline.rpt] w]
foreach {label value} [list \
    "Standard cells" $cell_count \
    "Cell area (um2)" [format %.1f $cell_area] \
    "Scan flop growth (um2)" [format %.1f $scan_growth] \
    "SRAM area (um2)" [format %.1f $sram_area] \
    "Core (um)" "$width x $height" \
    "Die (um)" [format "%.3f x %.3f" [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    "Utilization" [format %.3f $utilization] \
    "South strip (um)" [format %.2f $strip] \
    "Centre column (um)" [format %.2f [expr {$centre_east - $centre_west}]]] {
  puts $report [format "%-24s %s" $label $value]
  puts [format "Outline: %-24s %s" $label $value]
}
close $report
