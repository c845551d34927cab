// Request intake: port register, bank steering, park queue and the four bank queues.
// A request is registered at E0 and offered to its bank in cycle 1, and waits in that bank's
// queue if the bank cannot issue it. Device requests of a TEE being walked are parked and
// replayed in order once no walk is active or pending, each in a cycle with req_ready low.
// A replayed request is fetched from the park queue a cycle ahead of its slot and written
// into its bank's queue in the slot, so the banks see only the port register in cycle 1.
module sfg_intake
  import sfg_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // Request port
  input  logic                               req_valid,
  output logic                               req_ready,
  input  logic [OP_W-1:0]                    req_op,
  input  logic [TEE_W-1:0]                   req_tee,
  input  logic [QID_W-1:0]                   req_qid,
  input  logic [ADDR_W-1:0]                  req_addr,

  // Request offered to the banks in cycle 1
  output logic [BANKS-1:0]                   new_valid,
  output logic [BANKS-1:0]                   new_conflict,
  output logic                               new_retry,
  output logic [OP_W-1:0]                    new_op,
  output logic [TEE_W-1:0]                   new_tee,
  output logic [QID_W-1:0]                   new_qid,
  output logic [LINE_W-1:0]                  new_line,
  input  logic [BANKS-1:0]                   take_new,

  // Bank queue heads
  output logic [BANKS-1:0]                   head_valid,
  output logic [BANKS-1:0]                   head_retry,
  output logic [BANKS-1:0]                   head_replay,
  output logic [BANKS-1:0][OP_W-1:0]         head_op,
  output logic [BANKS-1:0][TEE_W-1:0]        head_tee,
  output logic [BANKS-1:0][QID_W-1:0]        head_qid,
  output logic [BANKS-1:0][LINE_W-1:0]       head_line,
  input  logic [BANKS-1:0]                   take_head,

  // Directory clear
  output logic                               init_write,
  output logic [SET_W-1:0]                   init_set,
  output logic                               init_done,

  // Hold and replay
  input  logic [TEES-1:0]                    hold_mask,
  input  logic                               replay_allowed,
  input  logic                               slot_request,
  input  logic                               retry_clear,
  output logic [RETRY_COUNT_W-1:0]           retry_count,

  // Walker drain check
  input  logic [TEE_W-1:0]                   drain_tee,
  output logic                               drain_busy
);

  localparam int PARK_W = $clog2(PARK_DEPTH);
  localparam int QUEUE_W = $clog2(BANK_QUEUE_DEPTH);

  function automatic logic is_device(input logic [OP_W-1:0] op);
    return op == OP_RD_SHARED || op == OP_RD_OWN || op == OP_EVICT;
  endfunction

  // Port register at E0, pins taken as they are
  logic                port_valid;
  logic                port_window;
  logic [OP_W-1:0]     port_op;
  logic [TEE_W-1:0]    port_tee;
  logic [QID_W-1:0]    port_qid;
  logic [ADDR_W-1:0]   port_addr;

  always_ff @(posedge clk) begin
    port_valid <= req_valid;
    port_op <= req_op;
    port_tee <= req_tee;
    port_qid <= req_qid;
    port_addr <= req_addr;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_window <= 1'b0;
    end else begin
      port_window <= req_ready;
    end
  end

  // Park queue
  logic [PARK_DEPTH-1:0][DEVICE_OP_W-1:0] park_op;
  logic [PARK_DEPTH-1:0][TEE_W-1:0]   park_tee;
  logic [PARK_DEPTH-1:0][QID_W-1:0]   park_qid;
  logic [PARK_DEPTH-1:0][ADDR_W-1:0]  park_addr;
  logic [PARK_W-1:0]                  park_read;
  logic [PARK_W-1:0]                  park_write;
  logic [PARK_W:0]                    park_count;
  logic [TEES-1:0]                    parked_tees;
  logic                               replay_hold;
  logic                               replay_slot;

  // Parked request fetched in the cycle before its replay slot
  logic [DEVICE_OP_W-1:0] fetch_op;
  logic [TEE_W-1:0]    fetch_tee;
  logic [QID_W-1:0]    fetch_qid;
  logic [ADDR_W-1:0]   fetch_addr;
  logic                replay_clk;
  logic [DEVICE_OP_W-1:0] replay_op;
  logic [TEE_W-1:0]    replay_tee;
  logic [QID_W-1:0]    replay_qid;
  logic [ADDR_W-1:0]   replay_addr;

  assign fetch_op = park_op[park_read];
  assign fetch_tee = park_tee[park_read];
  assign fetch_qid = park_qid[park_read];
  assign fetch_addr = park_addr[park_read];

  sfg_clock_gate replay_gate (
    .clk(clk),
    .enable(replay_hold),
    .test_enable(scan_en),
    .gated_clk(replay_clk)
  );

  always_ff @(posedge replay_clk) begin
    replay_op <= fetch_op;
    replay_tee <= fetch_tee;
    replay_qid <= fetch_qid;
    replay_addr <= fetch_addr;
  end

  // Request of cycle 1
  logic port_live;
  logic held;
  logic park_full;
  logic park_push;
  logic to_bank;

  assign port_live = port_valid && port_window;
  assign held = is_device(port_op) && (hold_mask[port_tee] || parked_tees[port_tee]);
  assign park_full = park_count == (PARK_W+1)'(PARK_DEPTH);
  assign park_push = port_live && held && !park_full;
  assign to_bank = port_live && !park_push;

  assign new_retry = held;
  assign new_op = port_op;
  assign new_tee = port_tee;
  assign new_qid = port_qid;
  assign new_line = port_addr[ADDR_W-1:BANK_W];

  for (genvar b = 0; b < BANKS; b++) begin : g_steer
    assign new_valid[b] = to_bank && port_addr[BANK_W-1:0] == BANK_W'(b);
  end

  // Request written into a bank queue, from the port or from a replay slot. A replay slot
  // never holds a port request, because req_ready was low in the cycle before it.
  logic              entry_retry;
  logic              entry_replay;
  logic [OP_W-1:0]   entry_op;
  logic [TEE_W-1:0]  entry_tee;
  logic [QID_W-1:0]  entry_qid;
  logic [LINE_W-1:0] entry_line;
  logic [BANK_W-1:0] entry_bank;

  assign entry_retry = !replay_slot && held;
  assign entry_replay = replay_slot;
  assign entry_op = replay_slot ? OP_W'(replay_op) : port_op;
  assign entry_tee = replay_slot ? replay_tee : port_tee;
  assign entry_qid = replay_slot ? replay_qid : port_qid;
  assign entry_line = replay_slot ? replay_addr[ADDR_W-1:BANK_W] : port_addr[ADDR_W-1:BANK_W];
  assign entry_bank = replay_slot ? replay_addr[BANK_W-1:0] : port_addr[BANK_W-1:0];

  // Held requests answered with RETRY
  always_ff @(posedge clk) begin
    if (!rst_n || retry_clear) begin
      retry_count <= '0;
    end else if (port_live && held && park_full && !(&retry_count)) begin
      retry_count <= retry_count + 1'b1;
    end
  end

  // Park queue storage and pointers
  // The read pointer moves at the fetch, and the count at the replay slot, so an entry
  // keeps its place until its request has left the slot.
  logic park_pop;

  assign park_pop = replay_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_read <= '0;
      park_write <= '0;
      park_count <= '0;
      parked_tees <= '0;
    end else begin
      if (park_push) begin
        park_write <= park_write + 1'b1;
      end
      if (replay_hold) begin
        park_read <= park_read + 1'b1;
      end
      park_count <= park_count + (PARK_W+1)'(park_push) - (PARK_W+1)'(park_pop);
      if (park_pop && park_count == (PARK_W+1)'(1)) begin
        parked_tees <= '0;
      end else if (park_push) begin
        parked_tees <= parked_tees | (TEES'(1) << port_tee);
      end
    end
  end

  for (genvar i = 0; i < PARK_DEPTH; i++) begin : g_park
    logic park_clk;

    sfg_clock_gate park_gate (
      .clk(clk),
      .enable(park_push && park_write == PARK_W'(i)),
      .test_enable(scan_en),
      .gated_clk(park_clk)
    );

    logic [DEVICE_OP_W-1:0] op;
    logic [TEE_W-1:0]  tee;
    logic [QID_W-1:0]  qid;
    logic [ADDR_W-1:0] addr;

    always_ff @(posedge park_clk) begin
      op <= port_op[DEVICE_OP_W-1:0];
      tee <= port_tee;
      qid <= port_qid;
      addr <= port_addr;
    end

    assign park_op[i] = op;
    assign park_tee[i] = tee;
    assign park_qid[i] = qid;
    assign park_addr[i] = addr;
  end

  // Bank queues
  logic [BANKS-1:0][BANK_QUEUE_DEPTH-1:0]              queue_valid;
  logic [BANKS-1:0][BANK_QUEUE_DEPTH-1:0]              queue_retry;
  logic [BANKS-1:0][BANK_QUEUE_DEPTH-1:0]              queue_replay;
  logic [BANKS-1:0][BANK_QUEUE_DEPTH-1:0][OP_W-1:0]    queue_op;
  logic [BANKS-1:0][BANK_QUEUE_DEPTH-1:0][TEE_W-1:0]   queue_tee;
  logic [BANKS-1:0][BANK_QUEUE_DEPTH-1:0][QID_W-1:0]   queue_qid;
  logic [BANKS-1:0][BANK_QUEUE_DEPTH-1:0]              queue_read;
  logic [BANKS-1:0][QUEUE_W-1:0]                       queue_write;
  logic [BANKS-1:0]                                    queue_push;
  logic [BANKS-1:0]                                    queue_room;
  logic [BANKS*BANK_QUEUE_DEPTH-1:0]                   queue_drain;

  for (genvar b = 0; b < BANKS; b++) begin : g_queue
    logic [QUEUE_W:0] count;
    logic [BANK_QUEUE_DEPTH-1:0][SET_W-1:0] queue_set;
    logic [BANK_QUEUE_DEPTH-1:0][TAG_W-1:0] queue_tag;
    logic replay_here;
    logic arrival;
    logic capture;

    assign replay_here = replay_slot && entry_bank == BANK_W'(b);
    assign capture = replay_here || new_valid[b];
    assign arrival = replay_here || (port_live && entry_bank == BANK_W'(b));
    assign queue_push[b] = replay_here || (new_valid[b] && !take_new[b]);

    always_comb begin
      new_conflict[b] = 1'b0;
      for (int i = 0; i < BANK_QUEUE_DEPTH; i++) begin
        new_conflict[b] = new_conflict[b] | (queue_valid[b][i] && queue_set[i] == new_line[SET_W-1:0]);
      end
    end

    // Room for the request in cycle 1 and two more transfers. The request in cycle 1 counts
    // as queued whether or not its bank takes it, so req_ready does not wait for the bank.
    assign queue_room[b] = count + (QUEUE_W+1)'(arrival) <= (QUEUE_W+1)'(BANK_QUEUE_DEPTH - 2);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_valid[b] <= '0;
        queue_read[b] <= BANK_QUEUE_DEPTH'(1);
        queue_write[b] <= '0;
        count <= '0;
      end else begin
        for (int i = 0; i < BANK_QUEUE_DEPTH; i++) begin
          if (queue_push[b] && queue_write[b] == QUEUE_W'(i)) begin
            queue_valid[b][i] <= 1'b1;
          end else if (take_head[b] && queue_read[b][i]) begin
            queue_valid[b][i] <= 1'b0;
          end
        end
        if (queue_push[b]) begin
          queue_write[b] <= queue_write[b] + 1'b1;
        end
        if (take_head[b]) begin
          queue_read[b] <= {queue_read[b][BANK_QUEUE_DEPTH-2:0], queue_read[b][BANK_QUEUE_DEPTH-1]};
        end
        if (queue_push[b] && !take_head[b]) begin
          count <= count + 1'b1;
        end else if (take_head[b] && !queue_push[b]) begin
          count <= count - 1'b1;
        end
      end
    end

    // Every request steered to the bank is copied into the free entry at the write pointer,
    // and the entry becomes valid if the bank does not take it. A replayed request always
    // enters the queue.
    for (genvar i = 0; i < BANK_QUEUE_DEPTH; i++) begin : g_entry
      logic entry_clk;

      sfg_clock_gate entry_gate (
        .clk(clk),
        .enable(capture && queue_write[b] == QUEUE_W'(i)),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      logic              retry;
      logic              replay;
      logic [OP_W-1:0]   op;
      logic [TEE_W-1:0]  tee;
      logic [QID_W-1:0]  qid;
      logic [LINE_W-1:0] line;

      always_ff @(posedge entry_clk) begin
        retry <= entry_retry;
        replay <= entry_replay;
        op <= entry_op;
        tee <= entry_tee;
        qid <= entry_qid;
        line <= entry_line;
      end

      assign queue_retry[b][i] = retry;
      assign queue_replay[b][i] = replay;
      assign queue_op[b][i] = op;
      assign queue_tee[b][i] = tee;
      assign queue_qid[b][i] = qid;
      assign queue_set[i] = line[SET_W-1:0];
      assign queue_tag[i] = line[LINE_W-1:SET_W];
      assign queue_drain[b*BANK_QUEUE_DEPTH+i] = queue_valid[b][i] && !retry && tee == drain_tee && is_device(op);
    end

    // Queue head, by the one-hot read pointer
    logic [TAG_W-1:0] head_tag;

    always_comb begin
      head_valid[b] = 1'b0;
      head_retry[b] = 1'b0;
      head_replay[b] = 1'b0;
      head_op[b] = '0;
      head_tee[b] = '0;
      head_qid[b] = '0;
      head_tag = '0;
      for (int i = 0; i < BANK_QUEUE_DEPTH; i++) begin
        head_valid[b] = head_valid[b] | (queue_read[b][i] && queue_valid[b][i]);
        head_retry[b] = head_retry[b] | (queue_read[b][i] && queue_retry[b][i]);
        head_replay[b] = head_replay[b] | (queue_read[b][i] && queue_replay[b][i]);
        head_op[b] = head_op[b] | ({OP_W{queue_read[b][i]}} & queue_op[b][i]);
        head_tee[b] = head_tee[b] | ({TEE_W{queue_read[b][i]}} & queue_tee[b][i]);
        head_qid[b] = head_qid[b] | ({QID_W{queue_read[b][i]}} & queue_qid[b][i]);
        head_tag = head_tag | ({TAG_W{queue_read[b][i]}} & queue_tag[i]);
      end
    end

    // The head's set has a register of its own, which follows the entry at the read pointer,
    // so the bank's set-busy check of the head starts from a flop.
    logic [BANK_QUEUE_DEPTH-1:0] read_next;
    logic [SET_W-1:0]            stay_set;
    logic [SET_W-1:0]            move_set;
    logic [SET_W-1:0]            head_set;

    assign read_next = {queue_read[b][BANK_QUEUE_DEPTH-2:0], queue_read[b][BANK_QUEUE_DEPTH-1]};

    always_comb begin
      stay_set = '0;
      move_set = '0;
      for (int i = 0; i < BANK_QUEUE_DEPTH; i++) begin
        stay_set = stay_set | ({SET_W{queue_read[b][i]}} & queue_set[i]);
        move_set = move_set | ({SET_W{read_next[i]}} & queue_set[i]);
      end
      if (capture && queue_read[b][queue_write[b]]) begin
        stay_set = entry_line[SET_W-1:0];
      end
      if (capture && read_next[queue_write[b]]) begin
        move_set = entry_line[SET_W-1:0];
      end
    end

    always_ff @(posedge clk) begin
      head_set <= take_head[b] ? move_set : stay_set;
    end

    assign head_line[b] = {head_tag, head_set};
  end

  // Directory clear, one set per cycle after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_set <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_set <= init_set + 1'b1;
      init_done <= init_set == SET_W'(INIT_CYCLES - 1);
    end
  end

  assign init_write = !init_done;

  // Replay of parked requests, one per cycle with req_ready low
  logic replay_go;

  assign replay_go = init_done && replay_allowed && (&queue_room)
                     && park_count > (PARK_W+1)'(replay_hold) + (PARK_W+1)'(replay_slot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_hold <= 1'b0;
      replay_slot <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      replay_hold <= replay_go;
      replay_slot <= replay_hold;
      req_ready <= init_done && !replay_go && !slot_request && (&queue_room);
    end
  end

  // Device requests of the walked TEE still queued, apart from those answered RETRY
  assign drain_busy = |queue_drain;

endmodule
