# Timing and electrical ECO round on the routed database
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_lib.tcl]

# The design is read without the global router's SDC: its port delays carry
# reference pins, which the flow SDC below would have to replace.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/5_4_clock_trim.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# The flow's stages bar these cells themselves, and a script run on a
# database must do the same: without it run 8's hold repair used 622
# HB4xp67 delay cells, which the flow bars, and the plan check could no
# longer trace the scan chains through them.
set_dont_use $::env(DONT_USE_CELLS)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The resizer estimates the nets it changes from the global router's guides
global_route -start_incremental
estimate_parasitics -global_routing

# Every other net keeps the parasitics extracted from its routed wires, as
# sign-off extracts them, so that hold and slew are judged as sign-off does:
# the flow's estimate had 17 slew misses on long nets below the limit, and
# 15 hold misses at FF within the hold margin.
eco_extract [file join $::env(RESULTS_DIR) 5_4_eco_before.spef]

# The SDC comes after the parasitics, so the port budgets count from the
# mean clock arrival of the extracted tree, as in sign-off.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
eco_report before

# Cells already placed stay put, so only new and resized cells move
set frozen {}
set clock_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "LOCKED"} {
    dict set clock_cells [$inst getName] 1
  }
  if {[$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend frozen $inst
  }
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# insert_buffer legalizes each new cell at once, and without the detailed
# placer's grid it stops on a floating point exception (SIGFPE in
# dpl::Opendp::pointOffMacro). check_placement builds the grid.
check_placement

# Scan inputs
# Each scan_in port met the first flop of its chain with no buffer between.
# buffer_ports leaves them alone, so each gets a buffer of its own at the
# port; hold repair below then pads the path behind it.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^scan_in\[(\d+)\]$} $name -> bit]} continue
  set loads [lmap iterm [[$bterm getNet] getITerms] {
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }]
  set box [$bterm getBBox]
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax])}]
  set y [expr {min(max([$box yCenter], [$core yMin] + 2 * $row_height), [$core yMax] - 2 * $row_height)}]
  set dbu [$block getDefUnits]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $loads \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name scan_in_buffer_$bit -net_name scan_in_buffered_$bit
}

# Slew
# The flow's estimate put the long nets of the 17 slow pins below the limit;
# extracted, they are up to 71 ps over it. repair_design estimates every net
# again and finds nothing there, so each such net gets a buffer of its own.
# Pins within 8% of the limit are buffered too, since the new route moves
# wires: with 3% run 7's trial left 3 enable pins at 322.8 ps, and run 10b 8
# pins of one 47-load net at up to 323.2 ps. On run 10b's trimmed database
# 8% takes 66 pins, against 29 at 3%.
#
# The reroute below moves every wire, and a net with many loads can come out
# far slower: run 18's 92-load scan-enable net (place16193) read 251 ps on
# the first route and 341 ps after the reroute (+36%), with the same wire
# totals, and so did run 17's at 331 ps. On run 18's trimmed database 125
# scan-enable nets of 24 loads or more read over 200 ps. So each scan-enable
# net with a pin over 65% of the limit is split, twelve loads to a buffer,
# before the slow pins of other nets are buffered.
set slew_limit 320
set_max_transition [expr {0.65 * $slew_limit}] [current_design]
eco_split_scan_enable BUFx4f_ASAP7_75t_L 12
set_max_transition [expr {0.92 * $slew_limit}] [current_design]
eco_buffer_slow_pins BUFx4f_ASAP7_75t_L
set_max_transition $slew_limit [current_design]

# Setup and hold
# Hold repair keeps a setup margin, and setup repair after it removes no
# buffer, so neither undoes the other. The new route costs the tracker's
# lookup paths several picoseconds: run 17 repaired them to +6.7 ps on the
# estimate and read -0.91 ps once routed, so the margin is 15 ps.
#
# The scan inputs' buffers and nets are new in this round and have no route
# when it repairs hold. In run 10b the path into chain 0 came out 22 ps
# faster once routed (-11.9 ps at FF against the 10 ps margin), so their
# earliest arrival is taken 25 ps early for the hold repair alone.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set ring_scan_in [get_ports {scan_in[7]}]
set_input_delay {*}$::core_edge -min -25 $core_scan_in
set_input_delay {*}$::ring_edge -min -25 $ring_scan_in

set setup_margin 15
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $setup_margin
set_input_delay {*}$::core_edge -min 0 $core_scan_in
set_input_delay {*}$::ring_edge -min 0 $ring_scan_in
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal

# Resized cells may move as well as new ones, clock cells too
set clock_locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] eq [[$inst getMaster] getName]} {
    continue
  }
  if {[dict exists $clock_cells $name]} {
    lappend clock_locked $inst
  }
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement -verbose

foreach inst $frozen {
  $inst setPlacementStatus PLACED
}
foreach inst $clock_locked {
  $inst setPlacementStatus LOCKED
}

# Routing
# On this database the router routes every net again, whatever wires it
# finds: with the wires of untouched nets left in place it had 716,482
# violations at 30% of its first pass where every net kept its guides, and
# 718,376 where those nets lost their guides (run 6's own first pass: 4,046
# at 30%). So every signal wire goes, and the router starts from the guides,
# as the first detailed route did; the global router has given the new nets
# theirs. The changed cells and their neighbours are still counted, since
# their pins are the ones whose access changed.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    continue
  }
  lappend changed $inst
}
set touched [eco_nets_of $changed]
set neighbours [eco_neighbours $changed 1.0]
utl::info FLW 940 "ECO changed [llength $changed] cells and [dict size $touched] nets; [llength $neighbours] cells lie beside them."
# Run 10's incremental route ended with overflow (GRT-0116), after its clock
# trim had swapped 236 leaf drivers. The guides only seed the detailed route
# below, which routes every net and reports its own markers, so the overflow
# is let through here.
global_route -end_incremental -allow_congestion
set all {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    dict set all [$net getName] $net
  }
}
eco_unroute $all

global_connect
eco_detailed_route [file join $::env(REPORTS_DIR) 5_4_eco_drc.rpt]

# Antennas, as after the first detailed route
if {[check_antennas]} {
  repair_antennas
  eco_detailed_route [file join $::env(REPORTS_DIR) 5_4_eco_drc.rpt]
}
check_antennas -report_file [file join $::env(REPORTS_DIR) 5_4_eco_antennas.log]
if {![design_is_routed]} {
  error "Design has unrouted nets."
}
orfs_write_db [file join $::env(RESULTS_DIR) 5_2_route.odb]

# Slack after, extracted from the new wires
eco_extract [file join $::env(RESULTS_DIR) 5_4_eco_after.spef]
eco_report after
