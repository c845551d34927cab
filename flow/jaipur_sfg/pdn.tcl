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
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# The M8 straps sit between the M6 pairs, so the M5 to M8 via stacks never
# land on an M6 strap. They are twice as wide over the SRAM tiers.
set strap_pitch 10.8
set gap_centre [expr {0.513 + 0.672 + (5.4 - 0.672) / 2}]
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
add_straps M8 0.8 0 [expr {$bottom_tier - $::plan(halo)}] $strap_pitch $gap_centre
add_straps M8 1.6 [expr {$bottom_tier - $::plan(halo)}] $height $strap_pitch $gap_centre

# M9 is wide over the bank slots and narrow over the centre column
lassign [centre_column $width] column_west column_east
foreach slot [bank_slots $width] {
  lassign $slot west east
  add_straps M9 1.6 $west [expr {$east + $sram_width}] $strap_pitch [expr {$west + 2.7}]
}
add_straps M9 0.8 $column_west $column_east $strap_pitch [expr {$column_west + 2.7}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen packs V6 and V8 cuts closer than the deck allows
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM supply pins run along M4 under the M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::plan(sram_master) \
  -halo [lrepeat 4 $::plan(halo)]
add_pdn_connect -grid sram -layers {M4 M5}
