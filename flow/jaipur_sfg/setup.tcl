# Floorplan plan and flow library, shared by every hook

foreach library [lsort [glob [file join $::env(PROJECT_DIR) flow lib *.tcl]]] {
  source $library
}

set ::plan(sram_master) fakeram_256x128
set ::plan(banks) 4
set ::plan(srams_per_bank) 4
set ::plan(utilization) 0.53
set ::plan(aspect) 1.6
set ::plan(halo) 1.5
set ::plan(channel) 20.0
set ::plan(min_strip) 14.0
