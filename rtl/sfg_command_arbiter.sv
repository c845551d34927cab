// Command port: sends queued tracker entries, lowest index first.
// A command enters the port register only in a cycle in which the response port is empty or
// transfers, so every response registered before the command has been transferred before
// the command can be. The walker keeps flush order by waiting for each flush to be loaded.
module sfg_command_arbiter
  import sfg_pkg::*;
#(
  parameter int DEPTH = TRACKER_DEPTH
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // Tracker entries waiting for the port
  input  logic [DEPTH-1:0]             queued,
  input  logic [DEPTH-1:0][ADDR_W-1:0] entry_addr,
  input  logic [DEPTH-1:0][TEE_W-1:0]  entry_tee,
  input  logic [DEPTH-1:0]             entry_op,
  output logic                         load,
  output logic [TID_W-1:0]             load_index,
  output logic                         flush_loaded,
  output logic                         sent,
  output logic [TID_W-1:0]             sent_index,

  // Response port state
  input  logic                         rsp_valid,
  input  logic                         rsp_ready,

  // Command port
  output logic                         cmd_valid,
  input  logic                         cmd_ready,
  output logic                         cmd_op,
  output logic [TID_W-1:0]             cmd_tid,
  output logic [TEE_W-1:0]             cmd_tee,
  output logic [ADDR_W-1:0]            cmd_addr
);

  logic [DEPTH-1:0]  first;
  logic              next_op;
  logic [TEE_W-1:0]  next_tee;
  logic [ADDR_W-1:0] next_addr;

  always_comb begin
    first = queued & ~(queued - 1'b1);
    load_index = '0;
    next_op = 1'b0;
    next_tee = '0;
    next_addr = '0;
    for (int i = 0; i < DEPTH; i++) begin
      load_index = load_index | ({TID_W{first[i]}} & TID_W'(i));
      next_op = next_op | (first[i] && entry_op[i]);
      next_tee = next_tee | ({TEE_W{first[i]}} & entry_tee[i]);
      next_addr = next_addr | ({ADDR_W{first[i]}} & entry_addr[i]);
    end
  end

  logic port_free;

  assign port_free = !cmd_valid || cmd_ready;
  assign load = (|queued) && port_free && (!rsp_valid || rsp_ready);
  assign flush_loaded = load && next_op == CMD_FLUSH;

  // Command port register, zero while no command is held
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      cmd_op <= 1'b0;
      cmd_tid <= '0;
      cmd_tee <= '0;
      cmd_addr <= '0;
    end else if (port_free) begin
      cmd_valid <= load;
      cmd_op <= load && next_op;
      cmd_tid <= load ? load_index : '0;
      cmd_tee <= load ? next_tee : '0;
      cmd_addr <= load ? next_addr : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= 1'b0;
    end else begin
      sent <= cmd_valid && cmd_ready;
    end
  end

  always_ff @(posedge clk) begin
    sent_index <= cmd_tid;
  end

endmodule
