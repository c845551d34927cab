// In-flight address tracker: one entry per eviction or flush command until its completion.
// An entry is free, reserved by a bank, or pending (queued for the command port, in the port,
// or sent). Banks look up their E3 address against the pending entries, and the hit is
// registered at E4. Each bank keeps two reserved entries, and we grant up to two free entries
// a cycle to the banks that ask, taking the banks in turn so that none is starved.
module sfg_tracker
  import sfg_pkg::*;
#(
  parameter int DEPTH = TRACKER_DEPTH
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // Lookups, registered at E3 and answered at E4
  input  logic [BANKS-1:0]                   lookup_valid,
  input  logic [BANKS-1:0][LINE_W-1:0]       lookup_line,
  output logic [BANKS-1:0]                   lookup_hit,
  output logic [BANKS-1:0][TID_W-1:0]        lookup_index,
  output logic [BANKS-1:0][TEE_W-1:0]        lookup_tee,
  output logic [DEPTH-1:0]                   pending,

  // Reserved entries
  input  logic [BANKS-1:0]                   reserve_request,
  output logic [BANKS-1:0]                   reserve_grant,
  output logic [BANKS-1:0][TID_W-1:0]        reserve_index,

  // New entries from the banks' E5 registers
  input  logic [BANKS-1:0]                   alloc_valid,
  input  logic [BANKS-1:0][TID_W-1:0]        alloc_index,
  input  logic [BANKS-1:0][LINE_W-1:0]       alloc_line,
  input  logic [BANKS-1:0][TEE_W-1:0]        alloc_tee,
  input  logic [BANKS-1:0]                   alloc_op,

  // Commands
  output logic [DEPTH-1:0]                   queued,
  output logic [DEPTH-1:0][ADDR_W-1:0]       entry_addr,
  output logic [DEPTH-1:0][TEE_W-1:0]        entry_tee,
  output logic [DEPTH-1:0]                   entry_op,
  input  logic                               cmd_load,
  input  logic [TID_W-1:0]                   cmd_load_index,
  input  logic                               cmd_sent,
  input  logic [TID_W-1:0]                   cmd_sent_index,

  // Completion port
  input  logic                               cmp_valid,
  output logic                               cmp_ready,
  input  logic [TID_W-1:0]                   cmp_tid,
  input  logic [STATUS_W-1:0]                cmp_status,
  input  logic [TEE_W-1:0]                   cmp_tee,
  input  logic [ADDR_LOW_W-1:0]              cmp_addr_low,

  // Error log source
  output logic                               log_valid,
  output logic [LOG_CODE_W-1:0]              log_code,
  output logic [TEE_W-1:0]                   log_tee,
  output logic [ADDR_W-1:0]                  log_addr
);

  function automatic logic [BANK_W-1:0] bank_number(input logic [BANKS-1:0] one_hot);
    logic [BANK_W-1:0] number;
    number = '0;
    for (int b = 0; b < BANKS; b++) begin
      number = number | ({BANK_W{one_hot[b]}} & BANK_W'(b));
    end
    return number;
  endfunction

  logic [DEPTH-1:0]                  reserved;
  logic [DEPTH-1:0]                  sent;
  logic [DEPTH-1:0][BANK_W-1:0]      entry_bank;
  logic [DEPTH-1:0][LINE_W-1:0]      entry_line;
  logic [DEPTH-1:0]                  free;
  logic [DEPTH-1:0]                  grant_low;
  logic [DEPTH-1:0]                  grant_high;
  logic [DEPTH-1:0]                  alloc_hit;
  logic [DEPTH-1:0]                  retire;

  assign free = ~reserved & ~pending;

  for (genvar i = 0; i < DEPTH; i++) begin : g_addr
    assign entry_addr[i] = {entry_line[i], entry_bank[i]};
  end

  // Lookups
  logic [BANKS-1:0]                  probe_valid;
  logic [BANKS-1:0][LINE_W-1:0]      probe_line;
  logic [DEPTH-1:0]                  match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_valid <= '0;
    end else begin
      probe_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    probe_line <= lookup_line;
  end

  // Each entry compares only with the probe of its own bank
  for (genvar i = 0; i < DEPTH; i++) begin : g_match
    assign match[i] = pending[i] && probe_valid[entry_bank[i]]
                      && probe_line[entry_bank[i]] == entry_line[i];
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      logic             hit;
      logic [TID_W-1:0] index;
      logic [TEE_W-1:0] tee;
      hit = 1'b0;
      index = '0;
      tee = '0;
      for (int i = 0; i < DEPTH; i++) begin
        if (match[i] && entry_bank[i] == BANK_W'(b)) begin
          hit = 1'b1;
          index = index | TID_W'(i);
          tee = tee | entry_tee[i];
        end
      end
      lookup_hit[b] <= hit;
      lookup_index[b] <= index;
      lookup_tee[b] <= tee;
    end
  end

  // Reserve grants. The order of the banks starts at turn, the bank after the one served
  // first in the last grant. The first asking bank in that order gets the lowest free entry,
  // and the last one the highest when two are free. The order is decoded from a register, so
  // the requests from the banks pass no more gates than with a fixed priority.
  logic [BANK_W-1:0]            turn;
  logic [BANKS-1:0][BANKS-1:0]  ahead;
  logic [BANKS-1:0][BANKS-1:0]  behind;
  logic [BANKS-1:0] ask_low;
  logic [BANKS-1:0] ask_high;
  logic [TID_W-1:0] low_index;
  logic [TID_W-1:0] high_index;
  logic             low_found;
  logic             two_free;

  // ahead[b][a]: bank a comes before bank b in this cycle's order, behind[b][a]: after it
  for (genvar b = 0; b < BANKS; b++) begin : g_order
    for (genvar a = 0; a < BANKS; a++) begin : g_other
      assign ahead[b][a] = BANK_W'(a - turn) < BANK_W'(b - turn);
      assign behind[b][a] = BANK_W'(b - turn) < BANK_W'(a - turn);
    end
  end

  always_comb begin
    low_index = '0;
    high_index = '0;
    low_found = 1'b0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (free[i]) begin
        low_index = TID_W'(i);
        low_found = 1'b1;
      end
    end
    for (int i = 0; i < DEPTH; i++) begin
      if (free[i]) begin
        high_index = TID_W'(i);
      end
    end
    two_free = low_found && high_index != low_index;
    for (int b = 0; b < BANKS; b++) begin
      ask_low[b] = reserve_request[b] && !(|(reserve_request & ahead[b]));
      ask_high[b] = reserve_request[b] && !ask_low[b] && !(|(reserve_request & behind[b]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '0;
    end else if (low_found && |ask_low) begin
      turn <= bank_number(ask_low) + 1'b1;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_grant
    assign reserve_grant[b] = (ask_low[b] && low_found) || (ask_high[b] && two_free);
    assign reserve_index[b] = ask_low[b] ? low_index : high_index;
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_reserve
    assign grant_low[i] = low_found && |ask_low && low_index == TID_W'(i);
    assign grant_high[i] = two_free && |ask_high && high_index == TID_W'(i);
  end

  // Completion port register, checked in the next cycle
  logic                  cmp_port_valid;
  logic                  cmp_window;
  logic [TID_W-1:0]      cmp_port_tid;
  logic [STATUS_W-1:0]   cmp_port_status;
  logic [TEE_W-1:0]      cmp_port_tee;
  logic [ADDR_LOW_W-1:0] cmp_port_addr_low;

  always_ff @(posedge clk) begin
    cmp_port_valid <= cmp_valid;
    cmp_port_tid <= cmp_tid;
    cmp_port_status <= cmp_status;
    cmp_port_tee <= cmp_tee;
    cmp_port_addr_low <= cmp_addr_low;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_ready <= 1'b0;
      cmp_window <= 1'b0;
    end else begin
      cmp_ready <= 1'b1;
      cmp_window <= cmp_ready;
    end
  end

  // A command transferred in the same cycle as its completion counts as sent
  logic                  cmp_fire;
  logic                  cmp_known;
  logic [ADDR_W-1:0]     cmp_entry_addr;
  logic [TEE_W-1:0]      cmp_entry_tee;

  assign cmp_fire = cmp_port_valid && cmp_window;

  always_comb begin
    cmp_known = 1'b0;
    cmp_entry_addr = '0;
    cmp_entry_tee = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (cmp_port_tid == TID_W'(i)) begin
        cmp_known = sent[i] || (cmd_sent && cmd_sent_index == TID_W'(i));
        cmp_entry_addr = entry_addr[i];
        cmp_entry_tee = entry_tee[i];
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_retire
    assign retire[i] = cmp_fire && cmp_known && cmp_port_tid == TID_W'(i);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_valid <= 1'b0;
    end else begin
      log_valid <= cmp_fire && (!cmp_known || cmp_port_tee != cmp_entry_tee
                                || cmp_port_addr_low != cmp_entry_addr[ADDR_LOW_W-1:0]
                                || cmp_port_status != CMP_OK);
    end
  end

  always_ff @(posedge clk) begin
    log_tee <= cmp_port_tee;
    if (!cmp_known) begin
      log_code <= LOG_CMP_IDLE;
      log_addr <= ADDR_W'(cmp_port_tid);
    end else if (cmp_port_tee != cmp_entry_tee || cmp_port_addr_low != cmp_entry_addr[ADDR_LOW_W-1:0]) begin
      log_code <= LOG_CMP_MISMATCH;
      log_addr <= cmp_entry_addr;
    end else begin
      log_code <= LOG_CMP_STATUS;
      log_addr <= cmp_entry_addr;
    end
  end

  // Entry state
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [BANKS-1:0] alloc_from;

    for (genvar b = 0; b < BANKS; b++) begin : g_from
      assign alloc_from[b] = alloc_valid[b] && alloc_index[b] == TID_W'(i);
    end

    assign alloc_hit[i] = |alloc_from;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reserved[i] <= 1'b0;
        pending[i] <= 1'b0;
        queued[i] <= 1'b0;
        sent[i] <= 1'b0;
      end else begin
        if (grant_low[i] || grant_high[i]) begin
          reserved[i] <= 1'b1;
        end else if (alloc_hit[i]) begin
          reserved[i] <= 1'b0;
        end
        if (alloc_hit[i]) begin
          pending[i] <= 1'b1;
        end else if (retire[i]) begin
          pending[i] <= 1'b0;
        end
        if (alloc_hit[i]) begin
          queued[i] <= 1'b1;
        end else if (cmd_load && cmd_load_index == TID_W'(i)) begin
          queued[i] <= 1'b0;
        end
        if (retire[i]) begin
          sent[i] <= 1'b0;
        end else if (cmd_sent && cmd_sent_index == TID_W'(i)) begin
          sent[i] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (grant_low[i]) begin
        entry_bank[i] <= bank_number(ask_low);
      end else if (grant_high[i]) begin
        entry_bank[i] <= bank_number(ask_high);
      end
    end

    sfg_clock_gate entry_gate (
      .clk(clk),
      .enable(alloc_hit[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [LINE_W-1:0] line;
    logic [TEE_W-1:0]  tee;
    logic              op;

    always_ff @(posedge entry_clk) begin
      line <= alloc_line[entry_bank[i]];
      tee <= alloc_tee[entry_bank[i]];
      op <= alloc_op[entry_bank[i]];
    end

    assign entry_line[i] = line;
    assign entry_tee[i] = tee;
    assign entry_op[i] = op;
  end

endmodule
