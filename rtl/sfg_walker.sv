// Lock-transition walker: flushes every line of a TEE whose interface locked or left RUN.
// We walk one pending TEE at a time, lowest first, and hold its new device requests meanwhile.
// After its earlier requests have left the bank queues, pipelines and wait slots, we read sets
// 0 to 255 in banks 0 to 3. Each pass flushes the lowest owned way of the set and is repeated
// while owned ways remain, so commands leave in set, bank and way order.
module sfg_walker
  import sfg_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [TEES-1:0]       flush_start,
  output logic [TEES-1:0]       pending_mask,
  output logic [TEES-1:0]       hold_mask,
  output logic                  walk_active,
  output logic [TEE_W-1:0]      walk_tee,
  output logic                  replay_allowed,

  // Requests of the walked TEE still in the banks
  input  logic                  drain_busy,

  // Passes
  output logic [BANKS-1:0]      walk_valid,
  output logic [SET_W-1:0]      walk_set,
  output logic                  walk_urgent,
  input  logic [BANKS-1:0]      walk_take,
  input  logic [BANKS-1:0]      walk_done,
  input  logic [BANKS-1:0]      walk_flushed,
  input  logic [BANKS-1:0]      walk_again,
  input  logic                  flush_loaded
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    ISSUE,
    READ,
    FLUSH
  } walk_state_t;

  walk_state_t          state;
  logic [BANK_W-1:0]    bank;
  logic                 again;
  logic                 restart;
  logic [4:0]           waited;
  logic                 done;
  logic                 last;
  logic [TEE_W-1:0]     first_pending;

  assign walk_active = state != IDLE;
  // A TEE is held from the cycle after its flush start. The interface holds only requests
  // transferred after the write's ring response, which comes many cycles later.
  assign hold_mask = pending_mask;
  assign replay_allowed = !walk_active && pending_mask == '0;
  assign walk_valid = {BANKS{state == ISSUE}} & (BANKS'(1) << bank);
  assign walk_urgent = waited == 5'(WALK_WAIT_LIMIT);
  assign done = |walk_done;
  assign last = walk_set == SET_W'(SETS - 1) && bank == BANK_W'(BANKS - 1);

  always_comb begin
    first_pending = '0;
    for (int t = TEES - 1; t >= 0; t--) begin
      if (pending_mask[t]) begin
        first_pending = TEE_W'(t);
      end
    end
  end

  // End of the passes on one set of one bank
  logic result_flushed;
  logic result_again;
  logic pass_end;
  logic finish;

  assign result_flushed = |(walk_done & walk_flushed);
  assign result_again = |(walk_done & walk_again);
  assign pass_end = (state == READ && done && !result_flushed && !result_again)
                    || (state == FLUSH && flush_loaded && !again);
  assign finish = pass_end && last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      pending_mask <= '0;
      restart <= 1'b0;
      waited <= '0;
    end else begin
      pending_mask <= pending_mask | flush_start;
      if (finish) begin
        pending_mask[walk_tee] <= restart || flush_start[walk_tee];
      end

      if (state == IDLE) begin
        restart <= 1'b0;
      end else if (flush_start[walk_tee]) begin
        restart <= 1'b1;
      end

      if (state == ISSUE && !(|walk_take) && !walk_urgent) begin
        waited <= waited + 1'b1;
      end else if (state != ISSUE) begin
        waited <= '0;
      end

      case (state)
        IDLE: begin
          if (|pending_mask) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!drain_busy) begin
            state <= ISSUE;
          end
        end
        ISSUE: begin
          if (|walk_take) begin
            state <= READ;
          end
        end
        READ: begin
          if (done && result_flushed) begin
            state <= FLUSH;
          end else if (done) begin
            state <= ISSUE;
          end
        end
        default: begin
          if (flush_loaded) begin
            state <= ISSUE;
          end
        end
      endcase
      if (finish) begin
        state <= IDLE;
      end
    end
  end

  // Position of the walk
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      walk_tee <= first_pending;
      walk_set <= '0;
      bank <= '0;
    end else if (pass_end) begin
      {walk_set, bank} <= {walk_set, bank} + 1'b1;
    end
    if (state == READ) begin
      again <= result_again;
    end
  end

endmodule
