# Jaipur-SFG functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 941 [get_ports core_clk]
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
# test_mode is static and low outside scan test, which keeps both reset
# synchronizers in the path.
set_case_analysis 0 [get_ports test_mode]
# scan_en is low in functional operation. Every scan flop then loads D and
# the clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {core_clk ring_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 4 [get_ports -filter "direction == output" {req_* rsp_* cmd_* cmp_*}]
set_load 10 [get_ports {ring_out_* scan_out[*]}]

# Core clock
set core_edge [at_mean_arrival core_clk]
set dcoh_input_max 380
set dcoh_output_max 330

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

# Ring clock
set ring_edge [at_mean_arrival ring_clk]
set ring_budget 4500

# Register ring
set ring_in [get_ports {ring_in_data[*] ring_in_frame}]
set ring_out [get_ports {ring_out_data[*] ring_out_frame}]
set_input_delay {*}$ring_edge -max $ring_budget $ring_in
set_input_delay {*}$ring_edge -min 0 $ring_in
set_output_delay {*}$ring_edge -max $ring_budget $ring_out
set_output_delay {*}$ring_edge -min 0 $ring_out

# Resets
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
# Each reset pin is asynchronous and reaches only the first stage of its
# domain's reset synchronizer. We bound that wire by one core period, far
# inside the 40 ns minimum reset, and drop its hold check, which has no
# meaning for an asynchronous pin.
set_max_delay 941 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Scan pins without a tester
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay 0 -clock core_clk $core_scan_in
set_output_delay 0 -clock core_clk $core_scan_out
set_input_delay 0 -clock ring_clk [get_ports {scan_in[7]}]
set_output_delay 0 -clock ring_clk [get_ports {scan_out[7]}]
# No tester drives or reads the scan pins in functional operation, but they
# still reach the first and last flop of each chain. We bound those wires by
# one core period in place of a port budget, and drop their hold checks.
set_max_delay 941 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay 941 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# Clock crossings
# ring_clk and core_clk have no phase relation. Every crossing enters a
# two-flop synchronizer, or a register whose data the sender holds until the
# handshake returns, two or more cycles later. We bound each crossing by one
# core period, so held data settles before its synchronized request enables
# the capture, and the synchronizers' first stages get short wires. Hold
# between unrelated clocks means nothing and is dropped.
set_max_delay 941 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
