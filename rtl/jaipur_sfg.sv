// Snoop filter guard beside the DCOH: directory of device-held host lines with their owning TEE
module jaipur_sfg
  import sfg_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,

  // Request in
  input  logic                  req_valid,
  output logic                  req_ready,
  input  logic [OP_W-1:0]       req_op,
  input  logic [TEE_W-1:0]      req_tee,
  input  logic [QID_W-1:0]      req_qid,
  input  logic [ADDR_W-1:0]     req_addr,

  // Response out
  output logic                  rsp_valid,
  input  logic                  rsp_ready,
  output logic [VERDICT_W-1:0]  rsp_verdict,
  output logic [TEE_W-1:0]      rsp_owner,
  output logic [QID_W-1:0]      rsp_qid,
  output logic                  rsp_victim_valid,
  output logic [STATE_W-1:0]    rsp_victim_state,
  output logic [ADDR_W-1:0]     rsp_victim_addr,

  // Command out
  output logic                  cmd_valid,
  input  logic                  cmd_ready,
  output logic                  cmd_op,
  output logic [TID_W-1:0]      cmd_tid,
  output logic [TEE_W-1:0]      cmd_tee,
  output logic [ADDR_W-1:0]     cmd_addr,

  // Completion in
  input  logic                  cmp_valid,
  output logic                  cmp_ready,
  input  logic [TID_W-1:0]      cmp_tid,
  input  logic [STATUS_W-1:0]   cmp_status,
  input  logic [TEE_W-1:0]      cmp_tee,
  input  logic [ADDR_LOW_W-1:0] cmp_addr_low,

  // Register ring
  input  logic [7:0]            ring_in_data,
  input  logic                  ring_in_frame,
  output logic [7:0]            ring_out_data,
  output logic                  ring_out_frame,

  // Test
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out
);

endmodule
