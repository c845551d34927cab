# Picture of a database for the run records: SRAMs, cells and pins, with the
# power grid and wires hidden, and the cell density map if asked for
read_db [file join $::env(RESULTS_DIR) $::env(PICTURE_DB)]

set options {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend options -display_option [list Layers/[$layer getName] false]
  }
}
if {$::env(PICTURE_DENSITY)} {
  lappend options -display_option [list "Heat Maps/Placement Density" true]
}
save_image -width 1000 {*}$options $::env(PICTURE)
