# Scan chains and placed timing after global placement
source [file join [file dirname [info script]] setup.tcl]

source $::env(SCAN_STITCH_TCL)
scan_stitch -chain_file [file join $::env(RESULTS_DIR) scan_chains.txt]

# Port and timing buffers from the placer have no supply connections yet
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout cap slew} \
  > [file join $::env(REPORTS_DIR) 3_3_place_gp_paths.rpt]
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end \
  > [file join $::env(REPORTS_DIR) 3_3_place_gp_endpoints.rpt]
