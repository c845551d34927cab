# Pin placement on the south and north edges
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set left [to_microns [$core xMin]]
set width [to_microns [[$block getDieArea] dx]]
set height [to_microns [[$block getDieArea] dy]]

# Ports of one field in ascending bit order
proc field_pins {field} {
  set block [ord::get_db_block]
  if {[$block findBTerm $field] != "NULL"} {
    return [list $field]
  }
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> base bit] && $base == $field} {
      lappend bits $bit
    }
  }
  if {$bits == {}} {
    utl::error FLW 965 "No port $field."
  }
  set pins {}
  foreach bit [lsort -integer $bits] {
    lappend pins "$field\[$bit\]"
  }
  return $pins
}

proc interface_pins {fields} {
  set pins {}
  foreach field $fields {
    lappend pins {*}[field_pins $field]
  }
  return $pins
}

# South edge, west to east. The clock and reset sit at the centre with the
# request and response ports beside them.
set completion [interface_pins {cmp_valid cmp_ready cmp_tid cmp_status cmp_tee cmp_addr_low}]
set request [interface_pins {req_valid req_ready req_op req_tee req_qid req_addr}]
set response [interface_pins {rsp_valid rsp_ready rsp_verdict rsp_owner rsp_qid rsp_victim_valid rsp_victim_state rsp_victim_addr}]
set command [interface_pins {cmd_valid cmd_ready cmd_op cmd_tid cmd_tee cmd_addr}]
set south [concat $completion $request {core_clk core_rst_n} $response $command]
set south_pitch 0.96
set south_first [expr {$width / 2 - ([llength $completion] + [llength $request] + 0.5) * $south_pitch}]

# North edge over the centre column: scan ports either side of the ring
set north [interface_pins {scan_in test_mode scan_en ring_in_data ring_in_frame ring_clk ring_rst_n ring_out_data ring_out_frame scan_out}]
set north_pitch 1.44
lassign [centre_column [to_microns [$core dx]]] column_west column_east
set column_west [expr {$left + $column_west}]
set column_east [expr {$left + $column_east}]
set north_first [expr {($column_west + $column_east) / 2 - ([llength $north] - 1) * $north_pitch / 2}]
if {$north_first < $column_west} {
  utl::error FLW 966 "North pins do not fit over the centre column."
}

set layers {M5 M7}
# The order is fixed at RTL freeze. Locations follow the outline until then.
set order [open [file join $::env(REPORTS_DIR) pin_order.txt] w]
set locations [open [file join $::env(REPORTS_DIR) pin_locations.txt] w]
puts $order "# order edge layer pin"
puts $locations "# pin x_um y_um"
set placed {}
foreach {edge pins first pitch y} [list south $south $south_first $south_pitch 0 north $north $north_first $north_pitch $height] {
  if {$first < 0 || $first + ([llength $pins] - 1) * $pitch > $width} {
    utl::error FLW 967 "The $edge pins do not fit on the edge."
  }
  set index 0
  foreach pin $pins {
    set layer_name [lindex $layers [expr {$index % 2}]]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set x [track_at $layer_name x [expr {$first + $index * $pitch}]]
    set pin_width [to_microns [$layer getWidth]]
    place_pin -pin_name $pin -layer $layer_name -location [list $x $y] \
      -pin_size [list $pin_width 0.384] -force_to_die_boundary
    puts $order [format "%3d %-5s %-2s %s" $index $edge $layer_name $pin]
    puts $locations [format "%-22s %9.3f %9.3f" $pin $x $y]
    lappend placed $pin
    incr index
  }
}
close $order
close $locations

# Every port on exactly one edge
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] != "POWER" && [$bterm getSigType] != "GROUND"} {
    lappend ports [$bterm getName]
  }
}
if {[lsort $ports] != [lsort -unique $placed]} {
  utl::error FLW 968 "Pins placed ([llength $placed]) do not match the ports ([llength $ports])."
}
