# Jaipur-SFG implementation constraints (ps, fF)

# The flow times one mode. It takes the functional one with scan_en free, so
# the paths from each scan flop to the next one's scan input get hold repair
# at both corners. Shift mode times those paths again at sign-off.
source $::env(PROJECT_DIR)/constraints/jaipur_sfg_func.sdc

# Scan enable
# scan_en only switches between shift and capture with the clocks stopped,
# so it has no cycle-to-cycle timing. We leave it out of both checks here.
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock core_clk [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# Scan inputs
# Shift mode times each scan input into the first flop of its chain for
# hold, from the clock's mean arrival, as the tester drives the pins. The
# functional file drops that hold check, since no tester drives the pins in
# functional operation, so the flow never repaired those paths and sign-off
# missed hold in shift at every scan input. Here the pins count from the
# mean arrival as in shift mode, and the functional hold exception is taken
# back, so that the flow's hold repair mends them. Their maximum, now from
# the mean arrival too, stays under the functional bound of one period.
unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$ring_edge 0 [get_ports {scan_in[7]}]
