# Grid arithmetic in database units

proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc to_microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc snap_up {microns grid} {
  set step [to_dbu $grid]
  return [to_microns [expr {(([to_dbu $microns] + $step - 1) / $step) * $step}]]
}

proc snap_down {microns grid} {
  set step [to_dbu $grid]
  return [to_microns [expr {([to_dbu $microns] / $step) * $step}]]
}

proc least_common_multiple {first second} {
  set a [to_dbu $first]
  set b [to_dbu $second]
  set x $a
  set y $b
  while {$y != 0} {
    set remainder [expr {$x % $y}]
    set x $y
    set y $remainder
  }
  return [to_microns [expr {$a / $x * $b}]]
}

# Nearest track of a routing layer at or above a coordinate
proc track_at {layer_name direction microns} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$direction == "x"} {
    set origin [lindex [$grid getGridPatternX 0] 0]
    set step [lindex [$grid getGridPatternX 0] 2]
  } else {
    set origin [lindex [$grid getGridPatternY 0] 0]
    set step [lindex [$grid getGridPatternY 0] 2]
  }
  set value [to_dbu $microns]
  set count [expr {($value - $origin + $step - 1) / $step}]
  return [to_microns [expr {$origin + $count * $step}]]
}
