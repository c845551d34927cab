# Supply feed points for the IR analysis, printed as sign-off TOML
# Each rail is fed on its M9 straps at most 50 um apart in both directions,
# as the integration notes state for the bump pads above the block.
source [file join [file dirname [info script]] setup.tcl]
if {[info exists ::env(ODB_FILE)]} {
  read_db $::env(ODB_FILE)
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set pitch_limit 50.0
set layer M9

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]

  # Strap centres across the layer's direction, and their extent along it
  set centres {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      set vertical [expr {[$box getDY] > [$box getDX]}]
      if {$vertical} {
        lappend centres [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set along [list [to_microns [$box yMin]] [to_microns [$box yMax]]]
      } else {
        lappend centres [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set along [list [to_microns [$box xMin]] [to_microns [$box xMax]]]
      }
    }
  }
  set centres [lsort -real -unique $centres]
  if {[llength $centres] < 2} {
    utl::error FLW 950 "$net_name has [llength $centres] straps on $layer."
  }

  # Straps picked so that neighbouring feeds are at most the limit apart,
  # and the outer ones within half of it from the core edge
  if {$vertical} {
    set low [to_microns [$core xMin]]
    set high [to_microns [$core xMax]]
    set along [list [to_microns [$core yMin]] [to_microns [$core yMax]]]
  } else {
    set low [to_microns [$core yMin]]
    set high [to_microns [$core yMax]]
    set along [list [to_microns [$core xMin]] [to_microns [$core xMax]]]
  }
  set picked {}
  set last [expr {$low - $pitch_limit / 2}]
  for {set index 0} {$index < [llength $centres]} {incr index} {
    set centre [lindex $centres $index]
    set next [lindex $centres [expr {$index + 1}]]
    if {$next eq "" ? $high - $last > $pitch_limit / 2 : $next - $last > $pitch_limit} {
      if {$centre - $last > $pitch_limit} {
        utl::error FLW 952 "$net_name has no $layer strap within $pitch_limit um of $last um."
      }
      lappend picked $centre
      set last $centre
    }
  }
  if {$high - $last > $pitch_limit / 2} {
    utl::error FLW 953 "$net_name has no $layer strap within [expr {$pitch_limit / 2}] um of the core edge."
  }

  # Points along each picked strap
  lassign $along start end
  set length [expr {$end - $start}]
  set count [expr {int(ceil($length / $pitch_limit))}]
  set points {}
  foreach centre $picked {
    for {set row 0} {$row < $count} {incr row} {
      set position [expr {$start + $length * ($row + 0.5) / $count}]
      if {$vertical} {
        lappend points [format {["%s", %.3f, %.3f]} $layer $centre $position]
      } else {
        lappend points [format {["%s", %.3f, %.3f]} $layer $position $centre]
      }
    }
  }
  puts "sources.$net_name = \[[join $points {, }]\]"
  utl::info FLW 951 "$net_name: [llength $picked] straps by $count points, [llength $points] feeds."
}
