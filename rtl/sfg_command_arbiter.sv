// Command port: sends queued tracker entries, lowest index first.
// Each cycle we register an offer, the lowest queued entry other than the one offered now, and
// the port register loads the offer only in a cycle in which the response port is empty or
// transfers and no response waits in the response arbiter's spare register. So every response
// registered before a command has been transferred before the command can be. The ready
// inputs reach only the port register's load enable, and the tracker and walker learn of a
// load from their registered copies in the next cycle.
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
  input  logic                         rsp_took,
  input  logic                         rsp_spare,

  // Command port
  output logic                         cmd_valid,
  input  logic                         cmd_ready,
  output logic                         cmd_op,
  output logic [TID_W-1:0]             cmd_tid,
  output logic [TEE_W-1:0]             cmd_tee,
  output logic [ADDR_W-1:0]            cmd_addr
);

  // Offer register
  logic              offer_valid;
  logic [TID_W-1:0]  offer_index;
  logic              offer_op;
  logic [TEE_W-1:0]  offer_tee;
  logic [ADDR_W-1:0] offer_addr;
  logic              offer_live;

  // Port inputs and the last offer, registered
  logic cmd_ready_last;
  logic cmd_valid_last;
  logic offer_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_ready_last <= 1'b0;
      cmd_valid_last <= 1'b0;
      offer_last <= 1'b0;
    end else begin
      cmd_ready_last <= cmd_ready;
      cmd_valid_last <= cmd_valid;
      offer_last <= offer_live;
    end
  end

  // A load at the last edge, read back from the port register
  assign load = offer_last && (!cmd_valid_last || cmd_ready_last) && rsp_took;
  assign load_index = cmd_tid;
  assign flush_loaded = load && cmd_op == CMD_FLUSH;

  // Next offer, without the entry loaded at the last edge and the one offered now
  logic [DEPTH-1:0]  waiting;
  logic [DEPTH-1:0]  first;
  logic [TID_W-1:0]  next_index;
  logic              next_op;
  logic [TEE_W-1:0]  next_tee;
  logic [ADDR_W-1:0] next_addr;

  always_comb begin
    waiting = queued;
    for (int i = 0; i < DEPTH; i++) begin
      if ((load && cmd_tid == TID_W'(i)) || (offer_valid && offer_index == TID_W'(i))) begin
        waiting[i] = 1'b0;
      end
    end
    first = waiting & ~(waiting - 1'b1);
    next_index = '0;
    next_op = 1'b0;
    next_tee = '0;
    next_addr = '0;
    for (int i = 0; i < DEPTH; i++) begin
      next_index = next_index | ({TID_W{first[i]}} & TID_W'(i));
      next_op = next_op | (first[i] && entry_op[i]);
      next_tee = next_tee | ({TEE_W{first[i]}} & entry_tee[i]);
      next_addr = next_addr | ({ADDR_W{first[i]}} & entry_addr[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
    end else begin
      offer_valid <= |waiting;
    end
  end

  always_ff @(posedge clk) begin
    offer_index <= next_index;
    offer_op <= next_op;
    offer_tee <= next_tee;
    offer_addr <= next_addr;
  end

  assign offer_live = offer_valid && !rsp_spare;

  // Command port register, zero while no command is held
  logic port_free;
  logic port_load;

  assign port_free = !cmd_valid || cmd_ready;
  assign port_load = offer_live && (!rsp_valid || rsp_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      cmd_op <= 1'b0;
      cmd_tid <= '0;
      cmd_tee <= '0;
      cmd_addr <= '0;
    end else if (port_free) begin
      cmd_valid <= port_load;
      cmd_op <= port_load && offer_op;
      cmd_tid <= port_load ? offer_index : '0;
      cmd_tee <= port_load ? offer_tee : '0;
      cmd_addr <= port_load ? offer_addr : '0;
    end
  end

  // A transfer at the last edge
  assign sent = cmd_valid_last && cmd_ready_last;

  always_ff @(posedge clk) begin
    sent_index <= cmd_tid;
  end

endmodule
