# Power grid
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set width [to_microns [$core dx]]
set height [to_microns [$core dy]]
lassign [sram_size] sram_width sram_height
lassign [tier_rows $height] top_tier bottom_tier

# Supply connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and the M5 and M6 straps
# pdngen centres the first strap of a set on its offset, so the M5 pairs
# cover 0.24 to 0.552 um and the M6 pairs 0.369 to 1.041 um of every pitch.
set pair_pitch 5.4
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pair_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pair_pitch -offset 0.513

# M5 pairs at the row ends
# A row that ends at an SRAM halo several um from its nearest M5 pair feeds
# its last cells through the thin M1 and M2 rails alone. In run 6 such rail
# ends carried half of the worst drop, so each gets a pair of its own.
proc add_row_end_pair {low high pitch} {
  set pair_low 0.24
  set pair_width 0.312
  set clearance 0.6
  set step 0.024

  # West end
  set edge [expr {$pair_low + ceil(($low - $pair_low) / $pitch) * $pitch}]
  if {$edge - $low > 1.5} {
    set left [expr {max($low + 0.2, $edge - $pitch + $pair_width + $clearance)}]
    set centre [expr {$pair_low + 0.06 + ceil(($left - $pair_low) / $step) * $step}]
    if {$centre + $pair_width + $clearance <= $edge} {
      add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset $centre -number_of_straps 1
    }
  }

  # East end
  set edge [expr {$pair_low + $pair_width + floor(($high - $pair_low - $pair_width) / $pitch) * $pitch}]
  if {$high - $edge > 1.5} {
    set right [expr {min($high - 0.2, $edge - $pair_width + $pitch - $clearance)}]
    set centre [expr {$pair_low + 0.06 + floor(($right - $pair_width - $pair_low) / $step) * $step}]
    if {$centre - 0.06 - $clearance >= $edge} {
      add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset $centre -number_of_straps 1
    }
  }
}
foreach slot [bank_slots $width] {
  lassign $slot west east
  add_row_end_pair [expr {$west + $sram_width + $::plan(halo)}] [expr {$east - $::plan(halo)}] $pair_pitch
}
add_row_end_pair {*}[centre_column $width] $pair_pitch
add_row_end_pair 0 $width $pair_pitch

# M8 straps
# One strap of each net sits in every gap between the M6 pairs, so the M5 to
# M8 via stacks never land on an M6 strap. They are twice as wide from the
# SRAM tiers up.
set m6_low [expr {0.513 - 0.288 / 2}]
set m6_high [expr {$m6_low + 2 * 0.288 + 0.096}]
set gap_centre [expr {($m6_low + $pair_pitch + $m6_high) / 2}]
set first_centre [expr {$gap_centre - $pair_pitch / 4}]
set tier_start [expr {$bottom_tier - $::plan(halo)}]
set narrow_pairs 0
while {$first_centre + ($narrow_pairs + 0.5) * $pair_pitch < $tier_start} {
  incr narrow_pairs
}
set wide_centre [expr {$first_centre + $narrow_pairs * $pair_pitch}]
set wide_pairs [expr {int(($height - 0.8 - $wide_centre - $pair_pitch / 2) / $pair_pitch) + 1}]
add_pdn_stripe -grid core -layer M8 -width 0.8 -spacing [expr {$pair_pitch / 2 - 0.8}] -pitch $pair_pitch \
  -offset $first_centre -number_of_straps $narrow_pairs
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing [expr {$pair_pitch / 2 - 1.6}] -pitch $pair_pitch \
  -offset $wide_centre -number_of_straps $wide_pairs

# M9 is wide over the bank slots and narrow over the centre column
set strap_pitch 10.8
proc add_straps {layer strap_width first last pitch centre} {
  set offset [expr {$centre - $strap_width / 2}]
  while {$offset < $first} {
    set offset [expr {$offset + $pitch / 2}]
  }
  set count [expr {int(($last - $offset - $pitch / 2 - $strap_width) / $pitch) + 1}]
  if {$count < 1} {
    utl::error FLW 972 "No $layer strap fits between $first and $last um."
  }
  add_pdn_stripe -grid core -layer $layer -width $strap_width -spacing [expr {$pitch / 2 - $strap_width}] \
    -pitch $pitch -offset $offset -number_of_straps $count
}
lassign [centre_column $width] column_west column_east
foreach slot [bank_slots $width] {
  lassign $slot west east
  add_straps M9 1.6 $west [expr {$east + $sram_width}] $strap_pitch [expr {$west + 2.7}]
}
add_straps M9 0.8 $column_west $column_east $strap_pitch [expr {$column_west + 2.7}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen packs V6 and V8 cuts closer than the deck allows. Six rows of cuts
# keep the M6 pad of each M5 to M8 stack within the deck's 640 nm.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM supply pins run along M4 under the M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::plan(sram_master) \
  -halo [lrepeat 4 $::plan(halo)]
add_pdn_connect -grid sram -layers {M4 M5}
