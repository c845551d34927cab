// Response arbitration into the response port register at E6.
// While rsp_ready has been high for the uncontended window, an on-schedule response owns its E6
// slot and the other responses wait in their banks' queues for free slots, oldest first. While
// more of them wait than slots are known to come free, we ask the intake to hold req_ready low
// for one cycle, which frees the E6 slot six cycles later. After rsp_ready has been low the queue
// heads go first, so responses leave in the order in which they reached us. rsp_ready reaches
// only the port register's load enable, and an offer that the port does not load is kept in a
// spare register and offered again ahead of everything else.
module sfg_response_arbiter
  import sfg_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  // Bank responses at E5
  input  logic [BANKS-1:0]                        bank_valid,
  input  logic [BANKS-1:0]                        bank_on_time,
  input  logic [BANKS-1:0][VERDICT_W-1:0]         bank_verdict,
  input  logic [BANKS-1:0][TEE_W-1:0]             bank_owner,
  input  logic [BANKS-1:0][QID_W-1:0]             bank_qid,
  input  logic [BANKS-1:0]                        bank_victim_valid,
  input  logic [BANKS-1:0][STATE_W-1:0]           bank_victim_state,
  input  logic [BANKS-1:0][TAG_W-1:0]             bank_victim_tag,
  input  logic [BANKS-1:0][SET_W-1:0]             bank_set,
  input  logic [BANKS-1:0]                        take_new,

  // Queue state for the banks' issue checks
  output logic [BANKS-1:0][$clog2(RSP_QUEUE_DEPTH+1)-1:0] queue_count,
  output logic [BANKS-1:0][RSP_QUEUE_DEPTH-1:0]   queue_valid,
  output logic [BANKS-1:0][RSP_QUEUE_DEPTH-1:0][SET_W-1:0] queue_set,
  output logic                                    slot_request,
  output logic                                    spare_valid,
  output logic                                    port_took,

  // Response port
  output logic                                    rsp_valid,
  input  logic                                    rsp_ready,
  output logic [VERDICT_W-1:0]                    rsp_verdict,
  output logic [TEE_W-1:0]                        rsp_owner,
  output logic [QID_W-1:0]                        rsp_qid,
  output logic                                    rsp_victim_valid,
  output logic [STATE_W-1:0]                      rsp_victim_state,
  output logic [ADDR_W-1:0]                       rsp_victim_addr
);

  localparam int QUEUE_W = $clog2(RSP_QUEUE_DEPTH);
  localparam int SLOT_AHEAD = 5;
  localparam int DROP_AHEAD = 3;
  // Push stamps count cycles with a push. Entries leave in push order, so the live stamps
  // span at most every entry of every queue, and half the stamp range covers that.
  localparam int STAMP_W = $clog2(BANKS * RSP_QUEUE_DEPTH) + 1;
  localparam int FIELDS_W = VERDICT_W + TEE_W + QID_W + 1 + STATE_W + TAG_W + SET_W;

  logic               port_free;
  logic               take;
  logic               offered;
  logic               have_on_time;
  logic [BANKS-1:0]   push;
  logic [BANKS-1:0]   pop;
  logic [BANKS-1:0]   head_valid;
  logic [BANKS-1:0][FIELDS_W-1:0] bank_fields;
  logic [BANKS-1:0][FIELDS_W-1:0] head_fields;
  logic [BANKS-1:0][STAMP_W-1:0]  head_stamp;
  logic [STAMP_W-1:0]             push_stamp;
  logic [BANKS-1:0]   oldest;
  logic [FIELDS_W-1:0] chosen;
  logic [BANK_W-1:0]  chosen_bank;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign bank_fields[b] = {bank_verdict[b], bank_owner[b], bank_qid[b], bank_victim_valid[b],
                             bank_victim_state[b], bank_victim_tag[b], bank_set[b]};
  end

  // Per-bank queues of delayed responses
  for (genvar b = 0; b < BANKS; b++) begin : g_queue
    logic [RSP_QUEUE_DEPTH-1:0][FIELDS_W-1:0] entry_fields;
    logic [RSP_QUEUE_DEPTH-1:0][STAMP_W-1:0]  entry_stamp;
    logic [RSP_QUEUE_DEPTH-1:0]               read;
    logic [QUEUE_W-1:0]                       write;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_valid[b] <= '0;
        queue_count[b] <= '0;
        read <= RSP_QUEUE_DEPTH'(1);
        write <= '0;
      end else begin
        for (int i = 0; i < RSP_QUEUE_DEPTH; i++) begin
          if (push[b] && write == QUEUE_W'(i)) begin
            queue_valid[b][i] <= 1'b1;
          end else if (pop[b] && read[i]) begin
            queue_valid[b][i] <= 1'b0;
          end
        end
        if (push[b] && !pop[b]) begin
          queue_count[b] <= queue_count[b] + 1'b1;
        end else if (pop[b] && !push[b]) begin
          queue_count[b] <= queue_count[b] - 1'b1;
        end
        if (push[b]) begin
          write <= (write == QUEUE_W'(RSP_QUEUE_DEPTH - 1)) ? '0 : write + 1'b1;
        end
        if (pop[b]) begin
          read <= {read[RSP_QUEUE_DEPTH-2:0], read[RSP_QUEUE_DEPTH-1]};
        end
      end
    end

    for (genvar i = 0; i < RSP_QUEUE_DEPTH; i++) begin : g_entry
      logic entry_clk;

      sfg_clock_gate entry_gate (
        .clk(clk),
        .enable(push[b] && write == QUEUE_W'(i)),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      logic [FIELDS_W-1:0] fields;
      logic [STAMP_W-1:0]  stamp;

      always_ff @(posedge entry_clk) begin
        fields <= bank_fields[b];
        stamp <= push_stamp;
      end

      assign entry_fields[i] = fields;
      assign entry_stamp[i] = stamp;

      assign queue_set[b][i] = entry_fields[i][SET_W-1:0];
    end

    // Queue head, by the one-hot read pointer
    always_comb begin
      head_valid[b] = |(read & queue_valid[b]);
      head_fields[b] = '0;
      head_stamp[b] = '0;
      for (int i = 0; i < RSP_QUEUE_DEPTH; i++) begin
        head_fields[b] = head_fields[b] | ({FIELDS_W{read[i]}} & entry_fields[i]);
        head_stamp[b] = head_stamp[b] | ({STAMP_W{read[i]}} & entry_stamp[i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_stamp <= '0;
    end else if (|push) begin
      push_stamp <= push_stamp + 1'b1;
    end
  end

  // Oldest waiting head, from all pairs of heads at once, the lower bank first on a tie.
  // A head is older when its stamp lies in the half of the range behind the other's.
  for (genvar b = 0; b < BANKS; b++) begin : g_oldest
    logic [BANKS-1:0] ahead;

    for (genvar c = 0; c < BANKS; c++) begin : g_pair
      logic [STAMP_W-1:0] difference;

      assign difference = head_stamp[b] - head_stamp[c];

      if (c == b) begin : g_self
        assign ahead[c] = 1'b1;
      end else if (c < b) begin : g_lower
        assign ahead[c] = !head_valid[c] || difference[STAMP_W-1];
      end else begin : g_higher
        assign ahead[c] = !head_valid[c] || difference[STAMP_W-1] || difference == '0;
      end
    end

    assign oldest[b] = head_valid[b] && (&ahead);
  end

  // Last load of the port register, from the registered port inputs
  logic rsp_ready_last;
  logic rsp_valid_last;
  logic offered_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_ready_last <= 1'b0;
      rsp_valid_last <= 1'b0;
      offered_last <= 1'b0;
    end else begin
      rsp_ready_last <= rsp_ready;
      rsp_valid_last <= rsp_valid;
      offered_last <= offered;
    end
  end

  assign port_took = !rsp_valid_last || rsp_ready_last;
  assign spare_valid = offered_last && !port_took;

  // Cycles in a row with rsp_ready high, up to the uncontended window. A request meets no
  // contention only if rsp_ready was high from 8 cycles before its transfer, which is the 14
  // cycles before its response is chosen here.
  localparam int HIGH_RUN = 13;

  logic [3:0] high_run;
  logic       on_time_guard;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      high_run <= '0;
    end else if (!rsp_ready_last) begin
      high_run <= '0;
    end else if (high_run != 4'(HIGH_RUN)) begin
      high_run <= high_run + 1'b1;
    end
  end

  assign on_time_guard = rsp_ready_last && high_run == 4'(HIGH_RUN);

  // E6 slot for the on-schedule response, else the oldest waiting one. Without the guard the
  // queue heads go first. Otherwise a request stream locked in phase with rsp_ready can bring
  // an on-schedule response to every cycle in which we choose, and the heads never leave.
  logic on_time_first;

  assign have_on_time = |(bank_valid & bank_on_time);
  assign on_time_first = have_on_time && (on_time_guard || !(|head_valid));
  assign take = !spare_valid && (have_on_time || |head_valid);

  always_comb begin
    chosen = '0;
    chosen_bank = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (on_time_first ? (bank_valid[b] && bank_on_time[b]) : oldest[b]) begin
        chosen = chosen | (on_time_first ? bank_fields[b] : head_fields[b]);
        chosen_bank = chosen_bank | BANK_W'(b);
      end
    end
  end

  assign pop = {BANKS{take && !on_time_first}} & oldest;
  assign push = bank_valid & ~({BANKS{take && on_time_first}} & bank_on_time);

  // Spare register, loaded with every choice while it is empty
  logic [FIELDS_W-1:0] spare_fields;
  logic [BANK_W-1:0]   spare_bank;

  always_ff @(posedge clk) begin
    if (!spare_valid) begin
      spare_fields <= chosen;
      spare_bank <= chosen_bank;
    end
  end

  // Offer to the port register
  logic [FIELDS_W-1:0] offer_fields;
  logic [BANK_W-1:0]   offer_bank;

  assign offered = spare_valid || take;
  assign offer_fields = spare_valid ? spare_fields : chosen;
  assign offer_bank = spare_valid ? spare_bank : chosen_bank;

  // Response port register, zero while no response is held
  logic [VERDICT_W-1:0] offer_verdict;
  logic [TEE_W-1:0]     offer_owner;
  logic [QID_W-1:0]     offer_qid;
  logic                 offer_victim_valid;
  logic [STATE_W-1:0]   offer_victim_state;
  logic [TAG_W-1:0]     offer_victim_tag;
  logic [SET_W-1:0]     offer_set;

  assign {offer_verdict, offer_owner, offer_qid, offer_victim_valid, offer_victim_state,
          offer_victim_tag, offer_set} = offer_fields;

  assign port_free = !rsp_valid || rsp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_verdict <= '0;
      rsp_owner <= '0;
      rsp_qid <= '0;
      rsp_victim_valid <= 1'b0;
      rsp_victim_state <= '0;
      rsp_victim_addr <= '0;
    end else if (port_free) begin
      rsp_valid <= offered;
      rsp_verdict <= offer_verdict;
      rsp_owner <= offer_owner;
      rsp_qid <= offer_qid;
      rsp_victim_valid <= offer_victim_valid;
      rsp_victim_state <= offer_victim_state;
      rsp_victim_addr <= offer_victim_valid ? {offer_victim_tag, offer_set, offer_bank} : '0;
    end
  end

  // Slot requests while more responses wait than free slots are on their way
  logic [SLOT_AHEAD-1:0] free_ahead;
  logic [DROP_AHEAD-1:0] drop_ahead;
  logic [4:0]            waiting;
  logic [4:0]            coming;

  always_comb begin
    waiting = '0;
    for (int b = 0; b < BANKS; b++) begin
      waiting = waiting + 5'(queue_count[b]) + 5'(bank_valid[b] && !bank_on_time[b]);
    end
    waiting = waiting + 5'(spare_valid);
    coming = '0;
    for (int i = 0; i < SLOT_AHEAD; i++) begin
      coming = coming + 5'(free_ahead[i]);
    end
    for (int i = 0; i < DROP_AHEAD; i++) begin
      coming = coming + 5'(drop_ahead[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_ahead <= '0;
      drop_ahead <= '0;
    end else begin
      free_ahead <= {free_ahead[SLOT_AHEAD-2:0], !(|take_new)};
      drop_ahead <= {drop_ahead[DROP_AHEAD-2:0], waiting > coming};
    end
  end

  assign slot_request = drop_ahead[0];

endmodule
