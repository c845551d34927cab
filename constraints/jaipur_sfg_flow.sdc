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
