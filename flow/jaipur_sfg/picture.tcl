# Picture of a database for the run records: SRAMs, cells and pins with the
# power grid hidden, or the cell density map
read_db [file join $::env(RESULTS_DIR) $::env(PICTURE_DB)]

set options {}
lappend options -display_option [list "Nets/Power" false]
lappend options -display_option [list "Nets/Ground" false]
lappend options -display_option [list "Instances/Physical/*" false]
lappend options -display_option [list "Misc/Instances/*" false]
lappend options -display_option [list "Misc/Detailed view" true]
lappend options -display_option [list "Misc/Scale bar" true]
if {$::env(PICTURE_DENSITY)} {
  lappend options -display_option [list "Heat Maps/Placement Density" true]
}
save_image -width 1000 {*}$options $::env(PICTURE)
