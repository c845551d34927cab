# Hand-off views of the final layout, one corner or mode a session
# (VIEW_MODE func or shift writes that mode's SDC, model the corner's Liberty)
# With several corners loaded, the fast model takes the slow clock-to-output,
# which hides hold misses at the accelerator's top.
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $::env(VIEWS_DIR)
file mkdir $views

foreach lef [concat [list $::env(TECH_LEF) $::env(SC_LEF)] $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach liberty $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $liberty
}
read_db [file join $::env(RESULTS_DIR) 6_final.odb]
read_spef [file join $::env(RESULTS_DIR) 6_final.spef]

# Constraints of the mode with every command resolved, free of the sign-off
# helpers that the project's SDC sources
set ::clock_tree_built 1
if {$mode ne "model"} {
  read_sdc $::env(VIEW_SDC_FILE)
  write_sdc -no_timestamp [file join $views jaipur_sfg_$mode.sdc]
  if {$mode ne "func"} {
    exit
  }
  write_abstract_lef -bloat_occupied_layers [file join $views jaipur_sfg.lef]
  exit
}

# The functional SDC without its driving cells, whose delay the model would
# otherwise fold into every arc from the clock port
set source [open $::env(VIEW_SDC_FILE)]
set text [read $source]
close $source
set filtered [file join $views jaipur_sfg_model.sdc]
set sink [open $filtered w]
foreach line [split $text "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $sink $line
  }
}
close $sink
read_sdc $filtered
write_timing_model -library_name jaipur_sfg_$corner [file join $views jaipur_sfg_$corner.lib]
