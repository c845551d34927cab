# Jaipur-SFG scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical view, so it takes twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Test controls
# test_mode is static and high for the whole scan test, which puts both
# reset pins past their synchronizers.
set_case_analysis 1 [get_ports test_mode]
# scan_en is high throughout shift. Every scan flop loads SI and the clock
# gates pass every edge.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {core_clk ring_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 4 [get_ports -filter "direction == output" {req_* rsp_* cmd_* cmp_*}]
set_load 10 [get_ports {ring_out_* scan_out[*]}]

# Core clock
set core_edge [at_mean_arrival core_clk]
set dcoh_input_max 380
set dcoh_output_max 330
set north_budget 4500

# Request in
set request_in [get_ports {req_valid req_op[*] req_tee[*] req_qid[*] req_addr[*]}]
set_input_delay {*}$core_edge -max $dcoh_input_max $request_in
set_input_delay {*}$core_edge -min 0 $request_in
set_output_delay {*}$core_edge -max $dcoh_output_max [get_ports req_ready]
set_output_delay {*}$core_edge -min 0 [get_ports req_ready]

# Response out
set response_out [get_ports {rsp_valid rsp_verdict[*] rsp_owner[*] rsp_qid[*] rsp_victim_*}]
set_output_delay {*}$core_edge -max $dcoh_output_max $response_out
set_output_delay {*}$core_edge -min 0 $response_out
set_input_delay {*}$core_edge -max $dcoh_input_max [get_ports rsp_ready]
set_input_delay {*}$core_edge -min 0 [get_ports rsp_ready]

# Command out
set command_out [get_ports {cmd_valid cmd_op cmd_tid[*] cmd_tee[*] cmd_addr[*]}]
set_output_delay {*}$core_edge -max $dcoh_output_max $command_out
set_output_delay {*}$core_edge -min 0 $command_out
set_input_delay {*}$core_edge -max $dcoh_input_max [get_ports cmd_ready]
set_input_delay {*}$core_edge -min 0 [get_ports cmd_ready]

# Completion in
set completion_in [get_ports {cmp_valid cmp_tid[*] cmp_status[*] cmp_tee[*] cmp_addr_low[*]}]
set_input_delay {*}$core_edge -max $dcoh_input_max $completion_in
set_input_delay {*}$core_edge -min 0 $completion_in
set_output_delay {*}$core_edge -max $dcoh_output_max [get_ports cmp_ready]
set_output_delay {*}$core_edge -min 0 [get_ports cmp_ready]

# Scan chains 0 to 6
# scan_en is held high here, and its delay only completes the scan pin
# budget.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max $north_budget $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max $north_budget $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out

# Ring clock
set ring_edge [at_mean_arrival ring_clk]

# Register ring
set ring_in [get_ports {ring_in_data[*] ring_in_frame}]
set ring_out [get_ports {ring_out_data[*] ring_out_frame}]
set_input_delay {*}$ring_edge -max $north_budget $ring_in
set_input_delay {*}$ring_edge -min 0 $ring_in
set_output_delay {*}$ring_edge -max $north_budget $ring_out
set_output_delay {*}$ring_edge -min 0 $ring_out

# Scan chain 7
set_input_delay {*}$ring_edge -max $north_budget [get_ports {scan_in[7]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_edge -max $north_budget [get_ports {scan_out[7]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[7]}]

# Resets
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
# With test_mode high each reset pin bypasses its synchronizer and reaches
# the reset logic ahead of every D pin of its domain, which shift does not
# load. The tester holds both resets steady, so we bound the pins by one
# shift period and drop their hold checks.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Clock crossings
# No chain crosses between the clocks, but the functional crossing paths
# are still timed through D. They keep the functional bound of one core
# period, so shift asks nothing of the layout that the functional mode
# does not. Hold between the two unrelated tester clocks is dropped.
set_max_delay 941 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
