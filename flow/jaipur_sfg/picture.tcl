# Picture of the placed design: SRAMs, pins and cell density
read_db [file join $::env(RESULTS_DIR) 3_place.odb]

set options {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend options -display_option [list Layers/[$layer getName] false]
  }
}
lappend options -display_option [list "Heat Maps/Placement Density" true]
save_image -width 800 {*}$options $::env(PICTURE)
