# Release 1.1: extraction of the routed ECO, for the repair on extracted
# wires. It runs in a session of its own, since extraction rewrites the
# stored wires, which the router then misreads.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_lib.tcl]
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db [file join $::env(RESULTS_DIR) 5_6_eco_1_1_route.odb]
source $::env(PLATFORM_DIR)/setRC.tcl
eco_extract [file join $::env(RESULTS_DIR) 5_7_eco_1_1_routed.spef]
