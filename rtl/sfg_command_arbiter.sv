// Command port: sends queued tracker entries in rotating index order.
// An entry becomes ready once the responses that sat in the response port register or the
// response arbiter's spare register when it was queued have been transferred, so later
// responses never hold it back. Each cycle we register an offer, the first ready entry after the
// one offered now, and an offer that the port register does not load is kept in a spare register
// and offered again. The ready inputs reach only the port register's load enable, and the
// tracker and walker learn of a load from their registered copies in the next cycle.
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

  // Port inputs, response port state and the last offer, registered
  logic             cmd_ready_last;
  logic             cmd_valid_last;
  logic             offer_last;
  logic             rsp_valid_last;
  logic             rsp_spare_last;
  logic [DEPTH-1:0] queued_last;
  logic             offer_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_ready_last <= 1'b0;
      cmd_valid_last <= 1'b0;
      offer_last <= 1'b0;
      rsp_valid_last <= 1'b0;
      rsp_spare_last <= 1'b0;
      queued_last <= '0;
    end else begin
      cmd_ready_last <= cmd_ready;
      cmd_valid_last <= cmd_valid;
      offer_last <= offer_now;
      rsp_valid_last <= rsp_valid;
      rsp_spare_last <= rsp_spare;
      queued_last <= queued;
    end
  end

  // A load at the last edge, read back from the port register
  logic port_took;

  assign port_took = !cmd_valid_last || cmd_ready_last;
  assign load = offer_last && port_took;
  assign load_index = cmd_tid;
  assign flush_loaded = load && cmd_op == CMD_FLUSH;

  // Responses ahead of each queued entry. An entry queued at the last edge counts the response
  // that the port held and did not transfer at that edge, and the one in the spare register.
  // Each transfer after that takes one off.
  logic [1:0]             ahead_new;
  logic                   rsp_sent;
  logic [DEPTH-1:0][1:0]  ahead;
  logic [DEPTH-1:0][1:0]  ahead_next;
  logic [DEPTH-1:0]       clear;

  assign ahead_new = 2'(!rsp_took) + 2'(rsp_spare_last);
  assign rsp_sent = rsp_valid_last && rsp_took;

  for (genvar i = 0; i < DEPTH; i++) begin : g_ahead
    always_comb begin
      if (!queued_last[i]) begin
        ahead_next[i] = ahead_new;
      end else if (ahead[i] != 2'd0 && rsp_sent) begin
        ahead_next[i] = ahead[i] - 1'b1;
      end else begin
        ahead_next[i] = ahead[i];
      end
    end

    assign clear[i] = ahead_next[i] == 2'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead <= '0;
    end else begin
      ahead <= ahead_next;
    end
  end

  // Offer and spare indices. The current offer is the spare while the port did not load it.
  logic              offer_valid;
  logic [TID_W-1:0]  offer_index;
  logic [TID_W-1:0]  spare_index;
  logic              spare_valid;
  logic [TID_W-1:0]  current_index;

  assign spare_valid = offer_last && !port_took;
  assign offer_now = spare_valid || offer_valid;
  assign current_index = spare_valid ? spare_index : offer_index;

  always_ff @(posedge clk) begin
    if (!spare_valid) begin
      spare_index <= offer_index;
    end
  end

  // Next offer, the first ready entry after the current offer, without the current offer and
  // the entry loaded at the last edge
  logic [DEPTH-1:0] ready;
  logic [DEPTH-1:0] after;
  logic [DEPTH-1:0] ready_after;
  logic [DEPTH-1:0] first_after;
  logic [DEPTH-1:0] first_any;
  logic [DEPTH-1:0] first;
  logic [TID_W-1:0] next_index;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      ready[i] = queued[i] && clear[i]
                 && !(load && cmd_tid == TID_W'(i))
                 && !(offer_now && current_index == TID_W'(i));
      after[i] = TID_W'(i) > current_index;
    end
    ready_after = ready & after;
    first_after = ready_after & ~(ready_after - 1'b1);
    first_any = ready & ~(ready - 1'b1);
    first = |ready_after ? first_after : first_any;
    next_index = '0;
    for (int i = 0; i < DEPTH; i++) begin
      next_index = next_index | ({TID_W{first[i]}} & TID_W'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
    end else begin
      offer_valid <= |ready;
    end
  end

  // Keep the last choice when there is none, so the rotation goes on from it. The index is
  // reset because the next choice is made relative to it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_index <= '0;
    end else if (|ready) begin
      offer_index <= next_index;
    end
  end

  // Fields of the current offer, read from its tracker entry
  logic [TID_W-1:0]  load_tid;
  logic              load_op;
  logic [TEE_W-1:0]  load_tee;
  logic [ADDR_W-1:0] load_addr;

  always_comb begin
    load_tid = current_index;
    load_op = 1'b0;
    load_tee = '0;
    load_addr = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (current_index == TID_W'(i)) begin
        load_op = load_op | entry_op[i];
        load_tee = load_tee | entry_tee[i];
        load_addr = load_addr | entry_addr[i];
      end
    end
  end

  // Command port register, zero while no command is held
  logic port_free;
  logic port_load;

  assign port_free = !cmd_valid || cmd_ready;
  assign port_load = offer_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      cmd_op <= 1'b0;
      cmd_tid <= '0;
      cmd_tee <= '0;
      cmd_addr <= '0;
    end else if (port_free) begin
      cmd_valid <= port_load;
      cmd_op <= port_load && load_op;
      cmd_tid <= port_load ? load_tid : '0;
      cmd_tee <= port_load ? load_tee : '0;
      cmd_addr <= port_load ? load_addr : '0;
    end
  end

  // A transfer at the last edge
  assign sent = cmd_valid_last && cmd_ready_last;

  always_ff @(posedge clk) begin
    sent_index <= cmd_tid;
  end

endmodule
