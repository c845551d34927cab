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
  set lef_file [file join $views jaipur_sfg.lef]
  write_abstract_lef -bloat_occupied_layers $lef_file

  # The blanket obstruction of M8 and M9 would cover the M9 supply pins, on
  # which the top's pads land. We obstruct M8 only along the block's own
  # straps and leave M9 to the pins.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set strap_rects {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} {
          continue
        }
        lappend strap_rects [format "     RECT  %.3f %.3f %.3f %.3f ;" \
          [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
          [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      }
    }
  }
  set source [open $lef_file]
  set lines [split [read $source] "\n"]
  close $source
  set kept {}
  set in_obs 0
  set skip 0
  foreach line $lines {
    set trimmed [string trim $line]
    if {$trimmed eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && $trimmed eq "END"} {
      lappend kept "    LAYER M8 ;" {*}$strap_rects
      set in_obs 0
      set skip 0
    } elseif {$in_obs && [regexp {^LAYER (\S+) ;$} $trimmed -> layer]} {
      set skip [expr {$layer in {M8 M9}}]
    }
    if {!$skip} {
      lappend kept $line
    }
  }
  set sink [open $lef_file w]
  puts -nonewline $sink [join $kept "\n"]
  close $sink
  puts "views: M8 obstructed on [llength $strap_rects] straps, M9 left to the supply pins"
  exit
}

# The functional SDC without its driving cells and port loads. The model
# would otherwise fold their delay into its arcs, and the top adds its own.
set source [open $::env(VIEW_SDC_FILE)]
set text [read $source]
close $source
set filtered [file join $views jaipur_sfg_model.sdc]
set sink [open $filtered w]
foreach line [split $text "\n"] {
  set command [lindex [split [string trim $line]] 0]
  if {$command ni {set_driving_cell set_load}} {
    puts $sink $line
  }
}
close $sink
read_sdc $filtered
write_sdc -no_timestamp $filtered
set liberty_file [file join $views jaipur_sfg_$corner.lib]
write_timing_model -library_name jaipur_sfg_$corner $liberty_file

# The model gives the supplies as plain inputs and the standard cells' area.
# We make them power pins and give the die area, which the top places.
set source [open $liberty_file]
set text [read $source]
close $source
regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> volts
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
set edits 0
incr edits [regsub {(nom_voltage\s*:\s*[0-9.]+;)} $text \
  "\\1\n  voltage_map (VDD, $volts);\n  voltage_map (VSS, 0.0);" text]
incr edits [regsub {(cell \("jaipur_sfg"\) \{\s*area :) [0-9.]+} $text \
  [format {\1 %.3f;} $die_area] text]
foreach {supply type} {VDD primary_power VSS primary_ground} {
  incr edits [regsub "pin\\(\"$supply\"\\) \\{\[^\}\]*\\}" $text \
    "pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $type;\n    }" text]
}
if {$edits != 4} {
  error "views: $edits of 4 edits made to $liberty_file"
}
set sink [open $liberty_file w]
puts -nonewline $sink $text
close $sink
