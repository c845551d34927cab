// One directory bank: 256 sets of 12 ways in four SRAMs, with issue, lookup and update.
// Each cycle we issue at most one operation: a lookup (new request, queued request, wait
// slot or walker) or a buffered write. A lookup reads all four SRAMs, is compared at E4 and
// decided at E5, where the updated word enters the write buffer. A set stays busy
// from issue until its write has left the buffer and its response has reached the port.
module sfg_bank
  import sfg_pkg::*;
#(
  parameter int BANK = 0,
  parameter int DEPTH = TRACKER_DEPTH
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Directory clear after reset
  input  logic                          init_write,
  input  logic [SET_W-1:0]              init_set,

  // New request from the intake register
  input  logic                          new_valid,
  input  logic                          new_conflict,
  input  logic                          new_retry,
  input  logic [OP_W-1:0]               new_op,
  input  logic [TEE_W-1:0]              new_tee,
  input  logic [QID_W-1:0]              new_qid,
  input  logic [LINE_W-1:0]             new_line,
  output logic                          take_new,

  // Head of this bank's queue
  input  logic                          head_valid,
  input  logic                          head_retry,
  input  logic                          head_replay,
  input  logic [OP_W-1:0]               head_op,
  input  logic [TEE_W-1:0]              head_tee,
  input  logic [QID_W-1:0]              head_qid,
  input  logic [LINE_W-1:0]             head_line,
  output logic                          take_head,

  // Walker
  input  logic                          walk_valid,
  input  logic                          walk_urgent,
  input  logic [SET_W-1:0]              walk_set,
  input  logic [TEE_W-1:0]              walk_tee,
  output logic                          walk_take,
  output logic                          walk_done,
  output logic                          walk_flushed,
  output logic                          walk_again,

  // Tracker lookup, sent at E3 and returned at E4
  output logic                          lookup_valid,
  output logic [LINE_W-1:0]             lookup_line,
  input  logic                          lookup_hit,
  input  logic [TID_W-1:0]              lookup_index,
  input  logic [TEE_W-1:0]              lookup_tee,
  input  logic [DEPTH-1:0]              tracker_pending,

  // Reserved tracker entries
  output logic                          reserve_request,
  input  logic                          reserve_grant,
  input  logic [TID_W-1:0]              reserve_index,

  // New tracker entry
  output logic                          alloc_valid,
  output logic [TID_W-1:0]              alloc_index,
  output logic [LINE_W-1:0]             alloc_line,
  output logic [TEE_W-1:0]              alloc_tee,
  output logic                          alloc_op,

  // Response at E5
  output logic                          rsp_valid,
  output logic                          rsp_on_time,
  output logic [VERDICT_W-1:0]          rsp_verdict,
  output logic [TEE_W-1:0]              rsp_owner,
  output logic [QID_W-1:0]              rsp_qid,
  output logic                          rsp_victim_valid,
  output logic [STATE_W-1:0]            rsp_victim_state,
  output logic [TAG_W-1:0]              rsp_victim_tag,
  output logic [SET_W-1:0]              rsp_set,

  // Delayed responses of this bank in the response arbiter
  input  logic [$clog2(RSP_QUEUE_DEPTH+1)-1:0] queue_count,
  input  logic [RSP_QUEUE_DEPTH-1:0]    queue_valid,
  input  logic [RSP_QUEUE_DEPTH-1:0][SET_W-1:0] queue_set,

  // Error log source
  output logic                          log_valid,
  output logic [LOG_CODE_W-1:0]         log_code,
  output logic [TEE_W-1:0]              log_tee,
  output logic [ADDR_W-1:0]             log_addr,

  // Walker drain check
  input  logic [TEE_W-1:0]              drain_tee,
  output logic                          drain_busy
);

  localparam int STAGES = 4;
  localparam int BUSY_SLOTS = STAGES + 1 + WRITE_BUFFER_DEPTH + RSP_QUEUE_DEPTH;
  localparam int BUFFER_W = $clog2(WRITE_BUFFER_DEPTH);
  localparam logic [ENTRY_W-1:0] EVEN_BITS = {(ENTRY_W / 2){2'b01}};
  localparam logic [TAG_W-1:0] TAG_EVEN_BITS = {(TAG_W / 2){2'b01}};
  localparam logic [BANK_W-1:0] BANK_ID = BANK_W'(BANK);

  // Entry fields from the top down are tag, state and owning TEE
  localparam int STATE_LSB = TEE_W;
  localparam int TAG_LSB = TEE_W + STATE_W;

  function automatic logic [WAYS-1:0] lowest(input logic [WAYS-1:0] ways);
    return ways & (~ways + WAYS'(1));
  endfunction

  // Residue of a 16-bit value modulo 3, as a tree of 2-bit digits
  function automatic logic [1:0] add_mod3(input logic [1:0] a, input logic [1:0] b);
    logic [2:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  function automatic logic [1:0] mod3(input logic [15:0] value);
    logic [7:0][1:0] digit;
    for (int i = 0; i < 8; i++) begin
      digit[i] = (value[2*i +: 2] == 2'd3) ? 2'd0 : value[2*i +: 2];
    end
    for (int width = 4; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        digit[i] = add_mod3(digit[2*i], digit[2*i+1]);
      end
    end
    return digit[0];
  endfunction

  function automatic logic set_busy(
    input logic [SET_W-1:0]                 set,
    input logic [BUSY_SLOTS-1:0]            valid,
    input logic [BUSY_SLOTS-1:0][SET_W-1:0] sets
  );
    logic busy;
    busy = 1'b0;
    for (int i = 0; i < BUSY_SLOTS; i++) begin
      busy = busy | (valid[i] && sets[i] == set);
    end
    return busy;
  endfunction

  // Pipeline stages E1 to E4
  logic [STAGES:1]                stage_valid;
  logic [STAGES:1]                stage_on_time;
  logic [STAGES:1]                stage_retry;
  logic [STAGES:1]                stage_replay;
  logic [STAGES:1]                stage_parked;
  logic [STAGES:1]                stage_walk;
  logic [STAGES:1][OP_W-1:0]      stage_op;
  logic [STAGES:1][TEE_W-1:0]     stage_tee;
  logic [STAGES:1][QID_W-1:0]     stage_qid;
  logic [STAGES:1][TAG_W-1:0]     stage_tag;
  logic [STAGES:1][SET_W-1:0]     stage_set;

  // Write buffer
  logic [WRITE_BUFFER_DEPTH-1:0]                 buffer_valid;
  logic [BUFFER_W-1:0]                           buffer_head;
  logic [BUFFER_W:0]                             buffer_count;
  logic [WRITE_BUFFER_DEPTH-1:0][SET_W-1:0]      buffer_set;
  logic [WRITE_BUFFER_DEPTH-1:0][1:0]            buffer_sram;
  logic [WRITE_BUFFER_DEPTH-1:0][WORD_W-1:0]     buffer_word;

  // Wait slot
  logic                  wait_valid;
  logic                  wait_ready;
  logic [DEVICE_OP_W-1:0] wait_op;
  logic [TEE_W-1:0]      wait_tee;
  logic [QID_W-1:0]      wait_qid;
  logic [TAG_W-1:0]      wait_tag;
  logic [SET_W-1:0]      wait_set;
  logic [TID_W-1:0]      wait_index;

  // Reserved tracker entries, slot 0 used first
  logic [1:0]            reserve_count;
  logic [TID_W-1:0]      reserve_first;
  logic [TID_W-1:0]      reserve_second;
  logic                  walk_needs_entry;
  logic                  evict_allowed;

  logic [1:0]            new_streak;
  logic [4:0]            head_waited;
  logic [4:0]            wait_waited;
  logic [4:0]            write_waited;
  logic [15:0]           lfsr;
  logic [WAYS-1:0]       random_way;

  // Issue choice
  logic [BUSY_SLOTS-1:0]            busy_valid;
  logic [BUSY_SLOTS-1:0][SET_W-1:0] busy_set;
  logic                             response_room;
  logic                             late_room;
  logic                             old_room;
  logic                             force_write;
  logic                             new_ok;
  logic                             head_ok;
  logic                             wait_ok;
  logic                             walk_ok;
  logic                             old_first;
  logic                             wait_hold;
  logic                             head_old;
  logic                             wait_old;
  logic                             write_old;
  logic                             pick_new;
  logic                             pick_head;
  logic                             pick_wait;
  logic                             pick_walk;
  logic                             pick_write;
  logic                             issue;

  assign busy_valid = {queue_valid, buffer_valid, rsp_valid, stage_valid};
  assign busy_set = {queue_set, buffer_set, rsp_set, stage_set};

  // Every response in flight may end in the arbiter's queue. A queued or waiting request
  // issues only while the queue keeps four entries for on-schedule responses (three in flight
  // and one new), so that a request meeting no contention is never held back for room.
  // Once it has waited OLD_WAIT_LIMIT cycles we count only the late responses against it,
  // because on-schedule ones would otherwise hold it back for as long as a stream lasts.
  always_comb begin
    logic [3:0] in_flight;
    logic [3:0] late;
    in_flight = 4'(queue_count) + 4'(rsp_valid);
    late = 4'(queue_count) + 4'(rsp_valid && !rsp_on_time);
    for (int i = 1; i <= STAGES; i++) begin
      in_flight = in_flight + 4'(stage_valid[i]);
      late = late + 4'(stage_valid[i] && !stage_on_time[i]);
    end
    response_room = in_flight < 4'(RSP_QUEUE_DEPTH);
    late_room = in_flight <= 4'(RSP_QUEUE_LATE);
    old_room = response_room && late <= 4'(RSP_QUEUE_LATE);
  end

  assign head_old = head_waited == 5'(OLD_WAIT_LIMIT);
  assign wait_old = wait_waited == 5'(OLD_WAIT_LIMIT);
  assign write_old = write_waited == 5'(OLD_WAIT_LIMIT);

  assign force_write = buffer_count == (BUFFER_W+1)'(WRITE_BUFFER_DEPTH) && stage_valid[STAGES];

  // Once its line's command has completed, the wait-slot request keeps later requests off its
  // set, new or queued, until it issues. Otherwise a stream to that set could take every cycle
  // in which the set comes free, or allocate and evict its line again.
  assign wait_hold = wait_valid && wait_ready;

  // Old work that waits for room also holds new requests back, so that the responses drain
  // and the room comes. Otherwise, with rsp_ready low in every other cycle, each cycle with
  // room can go to a new request, and a stream that never fills the queue keeps the old work
  // waiting for as long as it lasts.
  logic old_blocked;

  assign old_blocked = (head_valid && head_old || wait_hold && wait_old) && !old_room;
  assign new_ok = new_valid && !new_conflict && response_room && !old_blocked
                  && !set_busy(new_line[SET_W-1:0], busy_valid, busy_set)
                  && !(wait_hold && new_line[SET_W-1:0] == wait_set);
  assign head_ok = head_valid && (late_room || (head_old && old_room))
                   && !set_busy(head_line[SET_W-1:0], busy_valid, busy_set)
                   && !(wait_hold && head_line[SET_W-1:0] == wait_set);
  assign wait_ok = wait_valid && wait_ready && (late_room || (wait_old && old_room))
                   && !set_busy(wait_set, busy_valid, busy_set);
  // A pass reads its set without a reserved entry, and only a pass that must flush a way
  // found by the pass before waits for one
  assign walk_ok = walk_valid && (reserve_count != 2'd0 || !walk_needs_entry)
                   && !set_busy(walk_set, busy_valid, busy_set);
  assign old_first = new_streak == 2'(NEW_STREAK_LIMIT);

  // Choice among the other candidates, made beside the new request's set-busy check
  logic alt_head;
  logic alt_wait;
  logic alt_walk;
  logic alt_write;
  logic before_new;

  always_comb begin
    alt_head = 1'b0;
    alt_wait = 1'b0;
    alt_walk = 1'b0;
    alt_write = 1'b0;
    if (force_write) begin
      alt_write = 1'b1;
    end else if (walk_urgent && walk_ok) begin
      alt_walk = 1'b1;
    end else if (write_old) begin
      alt_write = 1'b1;
    end else if (head_ok && (head_old || !(wait_ok && wait_old))) begin
      // An old wait-slot request goes ahead of a queue head that is not old
      alt_head = 1'b1;
    end else if (wait_ok) begin
      alt_wait = 1'b1;
    end else if (walk_ok) begin
      alt_walk = 1'b1;
    end else if (|buffer_valid) begin
      alt_write = 1'b1;
    end
  end

  // The directory clear owns the SRAMs, then a full write buffer, a starved walker and old work.
  // Old work goes ahead of a new request only after three new ones in a row, because that
  // request then meets contention. Otherwise it waits for a cycle with no new request.
  assign before_new = init_write || force_write || (walk_urgent && walk_ok)
                      || (old_first && (head_ok || wait_ok || write_old));
  assign pick_new = !before_new && new_ok;
  assign pick_head = !init_write && !pick_new && alt_head;
  assign pick_wait = !init_write && !pick_new && alt_wait;
  assign pick_walk = !init_write && !pick_new && alt_walk;
  assign pick_write = !init_write && !pick_new && alt_write;

  assign issue = pick_new || (!init_write && (alt_head || alt_wait || alt_walk));
  assign take_new = pick_new;
  assign take_head = pick_head;

  // Issued operation, with the new request's select last
  logic [OP_W-1:0]  alt_op;
  logic [TEE_W-1:0] alt_tee;
  logic [QID_W-1:0] alt_qid;
  logic [TAG_W-1:0] alt_tag;
  logic [SET_W-1:0] alt_set;
  logic [OP_W-1:0]  issue_op;
  logic [TEE_W-1:0] issue_tee;
  logic [QID_W-1:0] issue_qid;
  logic [TAG_W-1:0] issue_tag;
  logic [SET_W-1:0] issue_set;

  always_comb begin
    alt_op = ({OP_W{alt_head}} & head_op)
           | ({OP_W{alt_wait}} & OP_W'(wait_op));
    alt_tee = ({TEE_W{alt_head}} & head_tee)
            | ({TEE_W{alt_wait}} & wait_tee)
            | ({TEE_W{alt_walk}} & walk_tee);
    alt_qid = ({QID_W{alt_head}} & head_qid)
            | ({QID_W{alt_wait}} & wait_qid);
    alt_tag = ({TAG_W{alt_head}} & head_line[LINE_W-1:SET_W])
            | ({TAG_W{alt_wait}} & wait_tag);
    alt_set = ({SET_W{alt_head}} & head_line[SET_W-1:0])
            | ({SET_W{alt_wait}} & wait_set)
            | ({SET_W{alt_walk}} & walk_set)
            | ({SET_W{!(alt_head || alt_wait || alt_walk)}} & buffer_set[buffer_head]);
    issue_op = pick_new ? new_op : alt_op;
    issue_tee = pick_new ? new_tee : alt_tee;
    issue_qid = pick_new ? new_qid : alt_qid;
    issue_tag = pick_new ? new_line[LINE_W-1:SET_W] : alt_tag;
    issue_set = pick_new ? new_line[SET_W-1:0] : alt_set;
  end

  // A forced write keeps the count, so forced writes and new requests together
  // can't shut old work out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      new_streak <= 2'd0;
    end else if (pick_new && !old_first) begin
      new_streak <= new_streak + 2'd1;
    end else if (!pick_new && !force_write) begin
      new_streak <= 2'd0;
    end
  end

  // Waits of the queue head, the ready wait-slot request and the oldest buffered write
  always_ff @(posedge clk) begin
    if (!rst_n || !head_valid || pick_head) begin
      head_waited <= '0;
    end else if (!head_old) begin
      head_waited <= head_waited + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !(wait_valid && wait_ready) || pick_wait) begin
      wait_waited <= '0;
    end else if (!wait_old) begin
      wait_waited <= wait_waited + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !(|buffer_valid) || pick_write) begin
      write_waited <= '0;
    end else if (!write_old) begin
      write_waited <= write_waited + 1'b1;
    end
  end

  // SRAM address, enables and write data, launched at E1
  logic [SET_W-1:0]                 sram_addr;
  logic [SRAMS_PER_BANK-1:0]        sram_ce;
  logic [SRAMS_PER_BANK-1:0]        sram_we;
  logic [WORD_W-1:0]                sram_wdata;
  logic [SRAMS_PER_BANK-1:0]        write_select;
  logic [SRAMS_PER_BANK-1:0][WORD_W-1:0] sram_rdata;

  assign write_select = SRAMS_PER_BANK'(1) << buffer_sram[buffer_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce <= '0;
      sram_we <= '0;
    end else begin
      sram_ce <= {SRAMS_PER_BANK{init_write || issue}} | ({SRAMS_PER_BANK{pick_write}} & write_select);
      sram_we <= {SRAMS_PER_BANK{init_write}} | ({SRAMS_PER_BANK{pick_write}} & write_select);
    end
  end

  always_ff @(posedge clk) begin
    sram_addr <= init_write ? init_set : issue_set;
  end

  // Write data is cleared in reset so that the directory clear writes zeros
  logic wdata_clk;

  sfg_clock_gate wdata_gate (
    .clk(clk),
    .enable(pick_write || !rst_n),
    .test_enable(scan_en),
    .gated_clk(wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    if (!rst_n) begin
      sram_wdata <= '0;
    end else begin
      sram_wdata <= buffer_word[buffer_head];
    end
  end

  for (genvar k = 0; k < SRAMS_PER_BANK; k++) begin : g_sram
    sfg_sram sram (
      .clk(clk),
      .ce(sram_ce[k]),
      .we(sram_we[k]),
      .addr(sram_addr),
      .wdata(sram_wdata),
      .rdata(sram_rdata[k])
    );
  end

  // Pipeline control, E1 to E4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], issue};
    end
  end

  always_ff @(posedge clk) begin
    stage_on_time <= {stage_on_time[STAGES-1:1], pick_new};
    stage_retry <= {stage_retry[STAGES-1:1], pick_new ? new_retry : (alt_head && head_retry)};
    stage_replay <= {stage_replay[STAGES-1:1],
                     !pick_new && ((alt_head && head_replay) || alt_wait)};
    stage_parked <= {stage_parked[STAGES-1:1], !pick_new && alt_head && head_replay};
    stage_walk <= {stage_walk[STAGES-1:1], pick_walk};
    stage_op <= {stage_op[STAGES-1:1], issue_op};
    stage_tee <= {stage_tee[STAGES-1:1], issue_tee};
    stage_qid <= {stage_qid[STAGES-1:1], issue_qid};
    stage_tag <= {stage_tag[STAGES-1:1], issue_tag};
    stage_set <= {stage_set[STAGES-1:1], issue_set};
  end

  // A walker pass issued at the last edge. The walker sees it a cycle late, and the set-busy
  // check keeps the pass from issuing twice meanwhile.
  assign walk_take = stage_valid[1] && stage_walk[1];

  // Tracker lookup address, registered at E3 in the tracker
  assign lookup_valid = stage_valid[2] && !stage_walk[2];
  assign lookup_line = {stage_tag[2], stage_set[2]};

  // Read words captured at E3
  logic [SRAMS_PER_BANK-1:0][WORD_W-1:0] read_word;

  for (genvar k = 0; k < SRAMS_PER_BANK; k++) begin : g_read
    logic read_clk;

    sfg_clock_gate read_gate (
      .clk(clk),
      .enable(stage_valid[2]),
      .test_enable(scan_en),
      .gated_clk(read_clk)
    );

    logic [WORD_W-1:0] data;

    always_ff @(posedge read_clk) begin
      data <= sram_rdata[k];
    end

    assign read_word[k] = data;
  end

  // Per-way decode of the read words, registered at E4
  // The way to update, its new state and the parity change of each way are chosen here, a
  // cycle ahead of the verdict, so that E5 only merges the new entry into its word.
  logic [SRAMS_PER_BANK-1:0][WORD_W-1:0] word;
  logic [WAYS-1:0][ENTRY_W-1:0] read_entry;
  logic [WAYS-1:0]   read_valid;
  logic [WAYS-1:0]   read_hit;
  logic [WAYS-1:0]   read_owned;
  logic [WAYS-1:0]   read_even;
  logic [WAYS-1:0]   read_odd;
  logic [WAYS-1:0][STATE_W-1:0] read_state;
  logic [WAYS-1:0][TEE_W-1:0]   read_tee;

  for (genvar k = 0; k < SRAMS_PER_BANK; k++) begin : g_compare
    logic word_clk;

    sfg_clock_gate word_gate (
      .clk(clk),
      .enable(stage_valid[3]),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    logic [WORD_W-1:0] data;

    always_ff @(posedge word_clk) begin
      data <= read_word[k];
    end

    assign word[k] = data;
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_decode
    assign read_entry[w] = read_word[w / WAYS_PER_SRAM][(w % WAYS_PER_SRAM) * ENTRY_W +: ENTRY_W];
    assign read_state[w] = read_entry[w][STATE_LSB +: STATE_W];
    assign read_tee[w] = read_entry[w][TEE_W-1:0];
    assign read_valid[w] = read_state[w] != STATE_I;
    assign read_hit[w] = read_valid[w] && read_entry[w][TAG_LSB +: TAG_W] == stage_tag[3];
    assign read_owned[w] = read_valid[w] && read_tee[w] == stage_tee[3];
    assign read_even[w] = ^(read_entry[w] & EVEN_BITS);
    assign read_odd[w] = ^(read_entry[w] & ~EVEN_BITS);
  end

  logic [WAYS-1:0]           read_first_owned;
  logic [WAYS-1:0]           read_target;
  logic [WAYS_PER_SRAM-1:0]  read_target_slot;
  logic [SRAMS_PER_BANK-1:0] read_target_sram;
  logic                      read_any_hit;
  logic                      read_any_free;
  logic                      read_replace;
  logic [STATE_W-1:0]        read_new_state;
  logic                      replace_even;
  logic                      replace_odd;
  logic [WAYS-1:0][1:0]      read_change;
  logic [SRAMS_PER_BANK-1:0] read_word_error;
  logic [STATE_W-1:0]        read_hit_state;
  logic [TEE_W-1:0]          read_hit_tee;

  always_comb begin
    read_first_owned = lowest(read_owned);
    read_any_hit = |read_hit;
    read_any_free = !(&read_valid);
    read_replace = !stage_walk[3] && !read_any_hit;
    if (stage_walk[3]) begin
      read_target = read_first_owned;
    end else if (read_any_hit) begin
      read_target = read_hit;
    end else if (read_any_free) begin
      read_target = lowest(~read_valid);
    end else begin
      read_target = random_way;
    end
    read_target_slot = '0;
    for (int k = 0; k < SRAMS_PER_BANK; k++) begin
      read_target_slot = read_target_slot | read_target[k*WAYS_PER_SRAM +: WAYS_PER_SRAM];
    end

    // New state of the updated entry, used only if the verdict writes
    if (read_replace) begin
      read_new_state = (stage_op[3] == OP_RD_OWN) ? STATE_M : STATE_S;
    end else if (stage_walk[3]) begin
      read_new_state = STATE_I;
    end else begin
      case (stage_op[3])
        OP_SNP_DATA: read_new_state = STATE_S;
        OP_SNP_CUR: read_new_state = STATE_E;
        OP_RD_OWN: read_new_state = STATE_M;
        default: read_new_state = STATE_I;
      endcase
    end

    read_hit_state = '0;
    read_hit_tee = '0;
    for (int w = 0; w < WAYS; w++) begin
      read_hit_state = read_hit_state | ({STATE_W{read_hit[w]}} & read_state[w]);
      read_hit_tee = read_hit_tee | ({TEE_W{read_hit[w]}} & read_tee[w]);
    end
  end

  // Parity change of each way if it is the one updated
  assign replace_even = ^(stage_tag[3] & TAG_EVEN_BITS) ^ read_new_state[0]
                        ^ stage_tee[3][0] ^ stage_tee[3][2];
  assign replace_odd = ^(stage_tag[3] & ~TAG_EVEN_BITS) ^ read_new_state[1]
                       ^ stage_tee[3][1] ^ stage_tee[3][3];

  for (genvar w = 0; w < WAYS; w++) begin : g_change
    assign read_change[w] = read_replace ? {read_odd[w] ^ replace_odd, read_even[w] ^ replace_even}
                                         : read_state[w] ^ read_new_state;
  end

  for (genvar k = 0; k < SRAMS_PER_BANK; k++) begin : g_check
    assign read_word_error[k] = (^read_even[k*WAYS_PER_SRAM +: WAYS_PER_SRAM] ^ read_word[k][WORD_W-2])
                                | (^read_odd[k*WAYS_PER_SRAM +: WAYS_PER_SRAM] ^ read_word[k][WORD_W-1]);
    assign read_target_sram[k] = |read_target[k*WAYS_PER_SRAM +: WAYS_PER_SRAM];
  end

  // Lookup result at E4
  logic [WAYS-1:0]           target;
  logic [WAYS-1:0][1:0]      change;
  logic [SRAMS_PER_BANK-1:0] target_sram;
  logic [WAYS_PER_SRAM-1:0]  target_slot;
  logic                      replace;
  logic [STATE_W-1:0]        new_state;
  logic                      any_hit;
  logic                      any_free;
  logic                      any_owned;
  logic                      more_owned;
  logic                      hit_owned;
  logic                      parity_error;
  logic [STATE_W-1:0]        hit_state;
  logic [TEE_W-1:0]          hit_tee;

  always_ff @(posedge clk) begin
    target <= read_target;
    change <= read_change;
    target_sram <= read_target_sram;
    target_slot <= read_target_slot;
    replace <= read_replace;
    new_state <= read_new_state;
    any_hit <= read_any_hit;
    any_free <= read_any_free;
    any_owned <= |read_owned;
    more_owned <= |(read_owned & ~read_first_owned);
    hit_owned <= |(read_hit & read_owned);
    parity_error <= |read_word_error;
    hit_state <= read_hit_state;
    hit_tee <= read_hit_tee;
  end

  // Word and entry of the target way at E5
  logic [WORD_W-1:0]  old_word;
  logic [ENTRY_W-1:0] old_entry;

  always_comb begin
    old_word = '0;
    for (int k = 0; k < SRAMS_PER_BANK; k++) begin
      old_word = old_word | ({WORD_W{target_sram[k]}} & word[k]);
    end
    old_entry = '0;
    for (int e = 0; e < WAYS_PER_SRAM; e++) begin
      old_entry = old_entry | ({ENTRY_W{target_slot[e]}} & old_word[e*ENTRY_W +: ENTRY_W]);
    end
  end

  // Operation at E5
  logic rd_shared;
  logic rd_own;
  logic dev_evict;
  logic snp_data;
  logic snp_inv;
  logic snp_cur;
  logic device;
  logic snoop;

  assign rd_shared = stage_op[4] == OP_RD_SHARED;
  assign rd_own = stage_op[4] == OP_RD_OWN;
  assign dev_evict = stage_op[4] == OP_EVICT;
  assign snp_data = stage_op[4] == OP_SNP_DATA;
  assign snp_inv = stage_op[4] == OP_SNP_INV;
  assign snp_cur = stage_op[4] == OP_SNP_CUR;
  assign device = rd_shared || rd_own || dev_evict;
  assign snoop = snp_data || snp_inv || snp_cur;

  // Verdict at E5
  logic                 do_respond;
  logic                 do_wait;
  logic                 do_write;
  logic                 do_alloc;
  logic                 do_log;
  logic                 do_flush;
  logic                 do_again;
  logic [VERDICT_W-1:0] verdict;
  logic [TEE_W-1:0]     owner;
  logic                 victim_valid;
  logic [STATE_W-1:0]   victim_state;
  logic [LOG_CODE_W-1:0] code;

  always_comb begin
    do_respond = 1'b0;
    do_wait = 1'b0;
    do_write = 1'b0;
    do_alloc = 1'b0;
    do_log = 1'b0;
    do_flush = 1'b0;
    do_again = 1'b0;
    verdict = VERDICT_FILTERED;
    owner = '0;
    victim_valid = 1'b0;
    victim_state = STATE_I;
    code = LOG_OWNER;

    if (stage_walk[4]) begin
      // One owned way per pass, while a reserved entry is at hand
      if (any_owned) begin
        do_flush = reserve_count != 2'd0;
        do_write = do_flush;
        do_alloc = do_flush;
        do_again = !do_flush || more_owned;
      end
    end else if (!device && !snoop) begin
      do_respond = 1'b1;
      verdict = VERDICT_ERROR;
      do_log = 1'b1;
      code = LOG_OPCODE;
    end else if (stage_retry[4]) begin
      do_respond = 1'b1;
      verdict = VERDICT_RETRY;
    end else if (parity_error) begin
      do_respond = 1'b1;
      verdict = VERDICT_ERROR;
      do_log = 1'b1;
      code = LOG_PARITY;
    end else if (lookup_hit) begin
      if (snoop) begin
        do_respond = 1'b1;
        verdict = VERDICT_SNOOP_HIT;
        owner = lookup_tee;
      end else if (!wait_valid) begin
        // An evict that finds another TEE's line pending is logged as it enters the wait slot,
        // because the line is usually gone by its repeated lookup. A repeat was judged already.
        do_wait = 1'b1;
        do_log = dev_evict && lookup_tee != stage_tee[4] && (stage_parked[4] || !stage_replay[4]);
        code = stage_parked[4] ? LOG_PARKED_EVICT : LOG_OWNER;
      end else begin
        do_respond = 1'b1;
        verdict = VERDICT_RETRY;
      end
    end else if (any_hit && snoop) begin
      do_respond = 1'b1;
      verdict = VERDICT_SNOOP_HIT;
      owner = hit_tee;
      victim_state = hit_state;
      if (snp_data) begin
        do_write = hit_state[1];
      end else if (snp_cur) begin
        do_write = hit_state == STATE_M;
      end else begin
        do_write = 1'b1;
      end
    end else if (any_hit && dev_evict && stage_replay[4] && !stage_parked[4]) begin
      // An evict repeated from the wait slot found its line pending at its first lookup, so
      // the entry it finds now was made by a later request and is left as it is
      do_respond = 1'b1;
    end else if (any_hit && hit_owned) begin
      do_respond = 1'b1;
      verdict = VERDICT_GRANT_HIT;
      owner = stage_tee[4];
      if (rd_own) begin
        do_write = hit_state != STATE_M;
      end else begin
        do_write = dev_evict;
      end
    end else if (any_hit && dev_evict && stage_parked[4]) begin
      // A parked evict of another TEE's line may be stale or may name a line that its TEE
      // never held, so it is answered as stale and logged
      do_respond = 1'b1;
      do_log = 1'b1;
      code = LOG_PARKED_EVICT;
    end else if (any_hit) begin
      do_respond = 1'b1;
      verdict = VERDICT_REJECT;
      owner = hit_tee;
      do_log = 1'b1;
    end else if (dev_evict || snoop) begin
      do_respond = 1'b1;
    end else if (!any_free && !evict_allowed) begin
      do_respond = 1'b1;
      verdict = VERDICT_RETRY;
    end else begin
      do_respond = 1'b1;
      verdict = VERDICT_GRANT_ALLOC;
      owner = stage_tee[4];
      do_write = 1'b1;
      victim_valid = !any_free;
      victim_state = any_free ? STATE_I : old_entry[STATE_LSB +: STATE_W];
      do_alloc = !any_free;
    end
  end

  // Updated word of the target SRAM, with parity corrected by the entry's change
  logic [WORD_W-1:0] new_word;
  logic [1:0]        target_change;
  logic [1:0]        target_index;

  always_comb begin
    target_change = '0;
    for (int w = 0; w < WAYS; w++) begin
      target_change = target_change | ({2{target[w]}} & change[w]);
    end
    new_word = old_word;
    for (int e = 0; e < WAYS_PER_SRAM; e++) begin
      if (target_slot[e] && replace) begin
        new_word[e*ENTRY_W +: ENTRY_W] = {stage_tag[4], new_state, stage_tee[4]};
      end else if (target_slot[e]) begin
        new_word[e*ENTRY_W+STATE_LSB +: STATE_W] = new_state;
      end
    end
    new_word[WORD_W-1 -: 2] = old_word[WORD_W-1 -: 2] ^ target_change;
  end

  assign target_index = {target_sram[3] || target_sram[2], target_sram[3] || target_sram[1]};

  logic e5_write;
  logic e5_alloc;
  logic e5_respond;
  logic e5_wait;

  assign e5_write = stage_valid[4] && do_write;
  assign e5_alloc = stage_valid[4] && do_alloc;
  assign e5_respond = stage_valid[4] && do_respond;
  assign e5_wait = stage_valid[4] && do_wait;

  // Response register at E5
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= e5_respond;
    end
  end

  always_ff @(posedge clk) begin
    rsp_on_time <= stage_on_time[4];
    rsp_verdict <= verdict;
    rsp_owner <= owner;
    rsp_qid <= stage_qid[4];
    rsp_victim_valid <= victim_valid;
    rsp_victim_state <= victim_state;
    rsp_victim_tag <= victim_valid ? old_entry[TAG_LSB +: TAG_W] : '0;
    rsp_set <= stage_set[4];
  end

  // Walker result at E5
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_done <= 1'b0;
    end else begin
      walk_done <= stage_valid[4] && stage_walk[4];
    end
  end

  always_ff @(posedge clk) begin
    walk_flushed <= do_flush;
    walk_again <= do_again;
  end

  // Error log record at E5
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_valid <= 1'b0;
    end else begin
      log_valid <= stage_valid[4] && do_log;
    end
  end

  always_ff @(posedge clk) begin
    log_code <= code;
    log_tee <= stage_tee[4];
    log_addr <= {stage_tag[4], stage_set[4], BANK_ID};
  end

  // New tracker entry for the displaced or flushed line at E5
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid <= 1'b0;
    end else begin
      alloc_valid <= e5_alloc;
    end
  end

  always_ff @(posedge clk) begin
    alloc_index <= reserve_first;
    alloc_line <= {old_entry[TAG_LSB +: TAG_W], stage_set[4]};
    alloc_tee <= old_entry[TEE_W-1:0];
    alloc_op <= stage_walk[4] ? CMD_FLUSH : CMD_EVICT;
  end

  // Reserved entries
  assign reserve_request = reserve_count != 2'(RESERVED_ENTRIES);

  // Once a pass has found an owned way with no entry at hand, evictions leave the last entry
  // to the walker's next pass. Otherwise they would take every entry that a full tracker
  // grants, and the walk would stall. Each pass sets or clears the flag, so it is clear
  // before the walker moves on.
  assign evict_allowed = reserve_count > 2'(walk_needs_entry);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_needs_entry <= 1'b0;
    end else if (stage_valid[4] && stage_walk[4]) begin
      walk_needs_entry <= any_owned && reserve_count == 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve_count <= 2'd0;
    end else begin
      reserve_count <= reserve_count + 2'(reserve_grant) - 2'(e5_alloc);
    end
  end

  always_ff @(posedge clk) begin
    if (e5_alloc) begin
      reserve_first <= (reserve_count == 2'd1) ? reserve_index : reserve_second;
      reserve_second <= reserve_index;
    end else if (reserve_grant && reserve_count == 2'd0) begin
      reserve_first <= reserve_index;
    end else if (reserve_grant) begin
      reserve_second <= reserve_index;
    end
  end

  // Write buffer, pushed at E5 and drained at issue
  // A push into a full buffer goes to the head entry, which the forced write empties
  logic [BUFFER_W:0] tail_sum;
  logic [BUFFER_W-1:0] push_slot;
  logic [WRITE_BUFFER_DEPTH-1:0] push_select;

  assign tail_sum = (BUFFER_W+1)'(buffer_head) + buffer_count;
  assign push_slot = (tail_sum >= (BUFFER_W+1)'(WRITE_BUFFER_DEPTH))
                     ? BUFFER_W'(tail_sum - (BUFFER_W+1)'(WRITE_BUFFER_DEPTH)) : BUFFER_W'(tail_sum);

  for (genvar i = 0; i < WRITE_BUFFER_DEPTH; i++) begin : g_push
    assign push_select[i] = e5_write && push_slot == BUFFER_W'(i);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= '0;
      buffer_head <= '0;
      buffer_count <= '0;
    end else begin
      for (int i = 0; i < WRITE_BUFFER_DEPTH; i++) begin
        if (push_select[i]) begin
          buffer_valid[i] <= 1'b1;
        end else if (pick_write && buffer_head == BUFFER_W'(i)) begin
          buffer_valid[i] <= 1'b0;
        end
      end
      if (e5_write && !pick_write) begin
        buffer_count <= buffer_count + 1'b1;
      end else if (pick_write && !e5_write) begin
        buffer_count <= buffer_count - 1'b1;
      end
      if (pick_write) begin
        buffer_head <= (buffer_head == BUFFER_W'(WRITE_BUFFER_DEPTH - 1)) ? '0 : buffer_head + 1'b1;
      end
    end
  end

  for (genvar i = 0; i < WRITE_BUFFER_DEPTH; i++) begin : g_buffer
    logic buffer_clk;

    sfg_clock_gate buffer_gate (
      .clk(clk),
      .enable(push_select[i]),
      .test_enable(scan_en),
      .gated_clk(buffer_clk)
    );

    logic [SET_W-1:0]  set;
    logic [1:0]        sram;
    logic [WORD_W-1:0] data;

    always_ff @(posedge buffer_clk) begin
      set <= stage_set[4];
      sram <= target_index;
      data <= new_word;
    end

    assign buffer_set[i] = set;
    assign buffer_sram[i] = sram;
    assign buffer_word[i] = data;
  end

  // Wait slot for a device request on a pending line
  logic wait_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_valid <= 1'b0;
      wait_ready <= 1'b0;
    end else if (e5_wait) begin
      wait_valid <= 1'b1;
      wait_ready <= 1'b0;
    end else begin
      if (pick_wait) begin
        wait_valid <= 1'b0;
      end
      wait_ready <= wait_valid && (wait_ready || !(|(tracker_pending & (DEPTH'(1) << wait_index))));
    end
  end

  sfg_clock_gate wait_gate (
    .clk(clk),
    .enable(e5_wait),
    .test_enable(scan_en),
    .gated_clk(wait_clk)
  );

  always_ff @(posedge wait_clk) begin
    wait_op <= stage_op[4][DEVICE_OP_W-1:0];
    wait_tee <= stage_tee[4];
    wait_qid <= stage_qid[4];
    wait_tag <= stage_tag[4];
    wait_set <= stage_set[4];
    wait_index <= lookup_index;
  end

  // Victim way from the LFSR. Its state modulo 4 picks the SRAM and modulo 3 the entry,
  // so the way follows the state modulo 12.
  logic [3:0] random_index;

  assign random_index = 4'(lfsr[1:0]) * 4'd3 + 4'(mod3(lfsr));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lfsr <= 16'(BANK + 1);
    end else begin
      lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    end
  end

  always_ff @(posedge clk) begin
    random_way <= WAYS'(1) << random_index;
  end

  // Device requests of the walked TEE still in this bank, apart from those answered RETRY
  always_comb begin
    drain_busy = wait_valid && wait_tee == drain_tee;
    for (int i = 1; i <= STAGES; i++) begin
      drain_busy = drain_busy
        | (stage_valid[i] && !stage_walk[i] && !stage_retry[i] && stage_tee[i] == drain_tee
           && (stage_op[i] == OP_RD_SHARED || stage_op[i] == OP_RD_OWN || stage_op[i] == OP_EVICT));
    end
  end

endmodule
