// Self-checking top-level testbench of the snoop filter guard
module jaipur_sfg_tb;
  import sfg_pkg::*;

  localparam int LINES = BANKS * SETS * WAYS;
  localparam int INIT_CYCLES = 256;
  localparam int LATENCY = 7;
  localparam int RESPONSE_WAIT_LIMIT = 16;

  // A request delayed in its bank (set busy, a walker cycle) is allowed 8 cycles of issue delay
  // on top of the 16-cycle response wait. The interface gives no issue bound, so this is ours.
  localparam int DELAYED_LATENCY_LIMIT = LATENCY + 8 + RESPONSE_WAIT_LIMIT;
  localparam int WALKER_BANK_WAIT = 16;
  localparam int OLD_WORK_LATENCY_LIMIT = 128;
  localparam int WORKLOAD_L = 48;

  // Release 1.1: a request that found its line pending is answered within this many cycles of
  // its line's completion
  localparam int WAIT_SLOT_LATENCY_LIMIT = 160;

  // Bank load: a request adds 2, since a writing request needs two SRAM cycles, and every
  // cycle takes 1 away. Above 4 with the request the bank may fall behind. The load stops at
  // 7, so that a long contended run is forgotten once the bank has been quiet.
  localparam int BANK_LOAD_LIMIT = 4;
  localparam int BANK_LOAD_MAX = 7;

  // A request of the bank still unanswered this long after its transfer was delayed, and its
  // write may still be to come
  localparam int OVERDUE_CYCLES = 8;
  localparam int RESET_NS = 40;

  // Log sources, the banks and then the completion port
  localparam int LOG_SOURCES = BANKS + 1;
  localparam int GROUP_COMPLETION = BANKS * SETS;

  // Release 1.1 log code 7, a parked EVICT replayed onto another TEE's line. It is defined
  // here rather than taken from sfg_pkg, so that the bench still builds against 1.0 RTL.
  localparam logic [3:0] LOG_REPLAYED_EVICT = 4'd7;

  // Pending line kinds
  localparam int PENDING_AWAIT_COMMAND = 0;
  localparam int PENDING_SENT = 1;

  // Ring registers
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_RETRY_COUNT = 8'h02;
  localparam logic [7:0] REG_TEE_STATE = 8'h10;
  localparam logic [7:0] REG_LOG_STATUS = 8'h20;
  localparam logic [7:0] REG_LOG_LOW = 8'h21;
  localparam logic [7:0] REG_LOG_HIGH = 8'h22;
  localparam logic [7:0] REG_LOG_POP = 8'h23;
  localparam logic [31:0] ID_VALUE = 32'h5346_4701;
  localparam logic [7:0] RING_READ = 8'h00;
  localparam logic [7:0] RING_WRITE = 8'h01;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  real core_period_ns = 0.941;
  real core_high_ns = 0.470;
  real core_low_ns = 0.471;

  initial begin
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin
      core_high_ns = $floor(core_period_ns * 500.0) / 1000.0;
      core_low_ns = core_period_ns - core_high_ns;
    end
  end

  always begin
    #(core_low_ns);
    core_clk = 1'b1;
    #(core_high_ns);
    core_clk = 1'b0;
  end

  initial begin
    #0.3;
    forever begin
      #5.0 ring_clk = 1'b1;
      #5.0 ring_clk = 1'b0;
    end
  end

  // Design
  logic                  req_valid = 1'b0;
  logic                  req_ready;
  logic [OP_W-1:0]       req_op = '0;
  logic [TEE_W-1:0]      req_tee = '0;
  logic [QID_W-1:0]      req_qid = '0;
  logic [ADDR_W-1:0]     req_addr = '0;
  logic                  rsp_valid;
  logic                  rsp_ready = 1'b0;
  logic [VERDICT_W-1:0]  rsp_verdict;
  logic [TEE_W-1:0]      rsp_owner;
  logic [QID_W-1:0]      rsp_qid;
  logic                  rsp_victim_valid;
  logic [STATE_W-1:0]    rsp_victim_state;
  logic [ADDR_W-1:0]     rsp_victim_addr;
  logic                  cmd_valid;
  logic                  cmd_ready;
  logic                  cmd_op;
  logic [TID_W-1:0]      cmd_tid;
  logic [TEE_W-1:0]      cmd_tee;
  logic [ADDR_W-1:0]     cmd_addr;
  logic                  cmp_valid;
  logic                  cmp_ready;
  logic [TID_W-1:0]      cmp_tid;
  logic [STATUS_W-1:0]   cmp_status;
  logic [TEE_W-1:0]      cmp_tee;
  logic [ADDR_LOW_W-1:0] cmp_addr_low;
  logic [7:0]            ring_in_data;
  logic                  ring_in_frame;
  logic [7:0]            ring_out_data;
  logic                  ring_out_frame;
  logic                  test_mode = 1'b0;
  logic                  scan_en = 1'b0;
  logic [7:0]            scan_in = 8'h1;
  logic [7:0]            scan_out;

  jaipur_sfg dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_op           (req_op),
    .req_tee          (req_tee),
    .req_qid          (req_qid),
    .req_addr         (req_addr),
    .rsp_valid        (rsp_valid),
    .rsp_ready        (rsp_ready),
    .rsp_verdict      (rsp_verdict),
    .rsp_owner        (rsp_owner),
    .rsp_qid          (rsp_qid),
    .rsp_victim_valid (rsp_victim_valid),
    .rsp_victim_state (rsp_victim_state),
    .rsp_victim_addr  (rsp_victim_addr),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_op           (cmd_op),
    .cmd_tid          (cmd_tid),
    .cmd_tee          (cmd_tee),
    .cmd_addr         (cmd_addr),
    .cmp_valid        (cmp_valid),
    .cmp_ready        (cmp_ready),
    .cmp_tid          (cmp_tid),
    .cmp_status       (cmp_status),
    .cmp_tee          (cmp_tee),
    .cmp_addr_low     (cmp_addr_low),
    .ring_in_data     (ring_in_data),
    .ring_in_frame    (ring_in_frame),
    .ring_out_data    (ring_out_data),
    .ring_out_frame   (ring_out_frame),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  sfg_dcoh_model dcoh (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .cmd_op       (cmd_op),
    .cmd_tid      (cmd_tid),
    .cmd_tee      (cmd_tee),
    .cmd_addr     (cmd_addr),
    .cmp_valid    (cmp_valid),
    .cmp_ready    (cmp_ready),
    .cmp_tid      (cmp_tid),
    .cmp_status   (cmp_status),
    .cmp_tee      (cmp_tee),
    .cmp_addr_low (cmp_addr_low)
  );

  sfg_ring_master ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame)
  );

  // Run bookkeeping
  string test_name = "spread";
  bit trace = 0;
  int unsigned seed = 1;
  int unsigned errors = 0;
  string sequence_name = "";
  int unsigned sequence_errors = 0;
  longint unsigned cycle = 0;
  longint unsigned cycle_limit = 60000;

  function automatic void abort_run(input string reason);
    $display("%s", reason);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0.1f ns cycle %0d [%s] %s", $realtime, cycle, sequence_name, message);
    if (errors > 40)
      abort_run("too many errors, stopping");
  endfunction

  function automatic void note(input string message);
    $display("%0.1f ns cycle %0d [%s] %s", $realtime, cycle, sequence_name, message);
  endfunction

  task automatic sequence_begin(input string name);
    sequence_name = name;
    sequence_errors = errors + ring.errors;
    $display("SEQUENCE %s", name);
  endtask

  task automatic sequence_end();
    $display("SEQUENCE %s %s", sequence_name, errors + ring.errors == sequence_errors ? "passed" : "failed");
  endtask

  // Stimulus generator, a 64-bit xorshift so that every simulator gives the same stream
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random_below(input int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return limit == 0 ? 0 : int'(random_state[47:16] % limit);
  endfunction

  function automatic bit chance(input int unsigned percent);
    return random_below(100) < percent;
  endfunction

  // Address helpers
  function automatic logic [ADDR_W-1:0] line_addr(input int bank, input int set_index, input longint tag);
    return {TAG_W'(tag), SET_W'(set_index), BANK_W'(bank)};
  endfunction

  function automatic int bank_of(input logic [ADDR_W-1:0] addr);
    return int'(addr[1:0]);
  endfunction

  function automatic int set_of(input logic [ADDR_W-1:0] addr);
    return int'(addr[9:2]);
  endfunction

  function automatic int bank_set(input logic [ADDR_W-1:0] addr);
    return int'(addr[9:0]);
  endfunction

  function automatic bit is_device(input logic [OP_W-1:0] op);
    return op == OP_RD_SHARED || op == OP_RD_OWN || op == OP_EVICT;
  endfunction

  function automatic bit is_snoop(input logic [OP_W-1:0] op);
    return op == OP_SNP_DATA || op == OP_SNP_INV || op == OP_SNP_CUR;
  endfunction

  // Reference directory, updated in the order in which the design reports effects
  logic [TAG_W-1:0]   entry_tag [LINES];
  logic [STATE_W-1:0] entry_state [LINES];
  logic [TEE_W-1:0]   entry_owner [LINES];
  longint unsigned    entry_since [LINES];

  function automatic int entry_index(input int bank, input int set_index, input int way);
    return (bank * SETS + set_index) * WAYS + way;
  endfunction

  function automatic int find_way(input logic [ADDR_W-1:0] addr);
    int base = entry_index(bank_of(addr), set_of(addr), 0);
    for (int way = 0; way < WAYS; way++)
      if (entry_state[base + way] != STATE_I && entry_tag[base + way] == addr[ADDR_W-1:10])
        return way;
    return -1;
  endfunction

  function automatic int lowest_invalid(input logic [ADDR_W-1:0] addr);
    int base = entry_index(bank_of(addr), set_of(addr), 0);
    for (int way = 0; way < WAYS; way++)
      if (entry_state[base + way] == STATE_I)
        return way;
    return -1;
  endfunction

  function automatic logic [ADDR_W-1:0] entry_addr(input int index);
    int way_group = index / WAYS;
    return line_addr(way_group / SETS, way_group % SETS, longint'(entry_tag[index]));
  endfunction

  // Pending lines and tracker indices
  typedef struct {
    int              kind;
    logic [TEE_W-1:0] tee;
    int              tid;
    longint unsigned evictor_time;
  } pending_t;

  typedef struct {
    int               tid;
    logic [TEE_W-1:0] tee;
    longint unsigned  sent;
    longint unsigned  blocker;
    bit               completed;
    longint unsigned  completed_at;
  } early_t;

  pending_t pending [longint unsigned];
  early_t early [longint unsigned];
  longint unsigned done_at [longint unsigned];
  logic [TEE_W-1:0] done_tee [longint unsigned];

  bit               tid_busy [32];
  logic [ADDR_W-1:0] tid_addr [32];
  logic [TEE_W-1:0] tid_tee [32];
  longint unsigned  tid_sent [32];
  int               completion_latency = -1;
  int unsigned      tid_in_use = 0;
  int unsigned      tid_in_use_peak = 0;

  int load_history [64];

  // The history reaches 63 cycles back, so a request that waited longer is judged on the load
  // of the last 63 cycles
  function automatic int peak_load_since(input longint unsigned since);
    int peak = 0;
    for (longint unsigned back = since + 64 > cycle ? since : cycle - 63; back <= cycle; back++)
      if (load_history[back % 64] > peak)
        peak = load_history[back % 64];
    return peak;
  endfunction

  function automatic int tracker_load();
    int count = tid_in_use;
    foreach (pending[line])
      count += int'(pending[line].kind == PENDING_AWAIT_COMMAND);
    return count;
  endfunction

  // Requests in flight
  typedef struct {
    logic [OP_W-1:0]   op;
    logic [TEE_W-1:0]  tee;
    logic [QID_W-1:0]  qid;
    logic [ADDR_W-1:0] addr;
    int                gap;
    int                expect_verdict;
  } request_t;

  request_t request_queue[$];
  request_t current_request;
  bit current_valid = 0;
  int unsigned gap_count = 0;
  bit request_noise = 1;
  bit qid_reserved [1 << QID_W];
  int unsigned next_qid = 0;

  bit                qid_valid [1 << QID_W];
  logic [OP_W-1:0]   qid_op [1 << QID_W];
  logic [TEE_W-1:0]  qid_tee [1 << QID_W];
  logic [ADDR_W-1:0] qid_addr [1 << QID_W];
  longint unsigned   qid_time [1 << QID_W];
  bit                qid_may_wait [1 << QID_W];
  bit                qid_may_park [1 << QID_W];
  bit                qid_parked [1 << QID_W];
  bit                qid_uncontended [1 << QID_W];
  int                qid_expect [1 << QID_W];
  int                qid_verdict [1 << QID_W];
  int unsigned       qid_latency [1 << QID_W];
  logic [TEE_W-1:0]  qid_owner [1 << QID_W];
  bit                qid_victim_valid [1 << QID_W];
  logic [STATE_W-1:0] qid_victim_state [1 << QID_W];
  longint unsigned   qid_ready_edges [1 << QID_W];
  bit                qid_late [1 << QID_W];
  bit                qid_own_pending [1 << QID_W];
  logic [QID_W-1:0]  outstanding[$];

  // Transfer cycle of the last command and of the last grant of each line
  longint unsigned evict_sent [longint unsigned];
  longint unsigned flush_sent [longint unsigned];
  longint unsigned granted_at [longint unsigned];

  // Recent transfers for the contention rule
  bit            history_valid [16];
  longint unsigned history_cycle [16];
  int            history_bank_set [16];
  logic [QID_W-1:0] history_qid [16];
  bit            history_contended [16];
  longint unsigned last_rsp_ready_low = 0;
  longint unsigned last_cmd_ready_low = 0;
  longint unsigned last_walk_cycle = 0;
  longint unsigned rsp_ready_edges = 0;
  longint unsigned last_waiter_cycle [BANKS];
  longint unsigned hold_until [BANKS];
  int            bank_load [BANKS];

  // Figures
  longint unsigned transfers = 0;
  longint unsigned responses = 0;
  longint unsigned retries = 0;
  int unsigned max_latency = 0;
  longint unsigned uncontended_count = 0;
  longint unsigned commands_seen = 0;
  longint unsigned evictions_seen = 0;
  longint unsigned flushes_seen = 0;
  longint unsigned completions_seen = 0;

  // Walks as the bench knows them
  logic [1:0] tee_state [TEES];
  bit walk_window = 0;
  bit hold_possible [TEES];
  bit walked [TEES];
  bit rewalk_possible [TEES];
  longint unsigned trigger_start [TEES];
  longint unsigned trigger_answered [TEES];
  int last_flush_tee = -1;
  int last_flush_key = -1;
  bit check_replay_order = 0;
  bit replay_seen = 0;
  int flush_tee_order[$];

  // Error log expectation
  typedef struct {
    int               group;
    bit               free;
    bit               optional;
    logic [3:0]       code;
    logic [TEE_W-1:0] tee;
    logic [ADDR_W-1:0] addr;
  } log_record_t;

  log_record_t log_expected[$];
  longint unsigned log_events = 0;
  longint unsigned log_popped = 0;

  // A bank logs in the order in which its requests take effect, and that order is fixed only
  // within a set, so the records of a bank are checked set by set. A record of a request that
  // may have waited or been parked (free) can come anywhere among the records of its set. An
  // optional record is one that the bench can't predict exactly, and counts only if it comes.
  function automatic int log_group(input logic [3:0] code, input logic [ADDR_W-1:0] addr);
    if (code == LOG_OWNER || code == LOG_OPCODE || code == LOG_PARITY || code == LOG_REPLAYED_EVICT)
      return bank_set(addr);
    return GROUP_COMPLETION;
  endfunction

  function automatic void expect_log(input logic [3:0] code, input logic [TEE_W-1:0] tee,
                                     input logic [ADDR_W-1:0] addr, input bit free = 0, input bit optional = 0);
    log_expected.push_back('{group: log_group(code, addr), free: free || optional, optional: optional, code: code,
                             tee: tee, addr: addr});
    if (!optional)
      log_events++;
  endfunction

  // Reset tracking
  int unsigned core_low_edges = 0;
  longint unsigned core_high_edges = 0;
  bit outputs_defined = 0;
  longint unsigned first_ready_edge = 0;
  longint unsigned first_ready_cycle = 0;
  bit watch_init = 0;

  // Response port history
  bit previous_rsp_valid = 0;
  bit previous_rsp_ready = 0;
  logic [69:0] previous_rsp = '0;
  bit previous_cmd_valid = 0;
  bit previous_cmd_ready = 0;
  logic [55:0] previous_cmd = '0;
  longint unsigned rsp_first_valid = 0;

  // Port-level controls
  int unsigned rsp_ready_percent = 100;
  int unsigned rsp_ready_period = 0;
  logic [15:0] rsp_ready_pattern = '1;
  int unsigned rsp_ready_pattern_length = 0;
  bit rsp_block = 0;
  longint unsigned stall_limit = 4000;
  longint unsigned last_progress = 0;

  function automatic void clear_core_model();
    for (int index = 0; index < LINES; index++) begin
      entry_tag[index] = '0;
      entry_state[index] = STATE_I;
      entry_owner[index] = '0;
      entry_since[index] = 0;
    end
    pending.delete();
    early.delete();
    done_at.delete();
    done_tee.delete();
    evict_sent.delete();
    flush_sent.delete();
    granted_at.delete();
    for (int tid = 0; tid < 32; tid++) begin
      tid_busy[tid] = 0;
      tid_addr[tid] = '0;
      tid_tee[tid] = '0;
      tid_sent[tid] = 0;
    end
    tid_in_use = 0;
    foreach (outstanding[index]) begin
      qid_valid[outstanding[index]] = 0;
      qid_reserved[outstanding[index]] = 0;
    end
    outstanding.delete();
    if (current_valid)
      qid_reserved[current_request.qid] = 0;
    for (int tee = 0; tee < TEES; tee++) begin
      tee_state[tee] = TEE_UNLOCKED;
      walked[tee] = 0;
      hold_possible[tee] = 0;
      rewalk_possible[tee] = 0;
      trigger_start[tee] = 0;
      trigger_answered[tee] = 0;
    end
    walk_window = 0;
    last_flush_tee = -1;
    last_flush_key = -1;
    replay_seen = 0;
    log_expected.delete();
    log_events = 0;
    log_popped = 0;
    for (int index = 0; index < 16; index++) begin
      history_valid[index] = 0;
      history_cycle[index] = 0;
    end
    for (int index = 0; index < 64; index++)
      load_history[index] = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      last_waiter_cycle[bank] = 0;
      hold_until[bank] = 0;
      bank_load[bank] = 0;
    end
  endfunction

  initial begin
    for (int qid = 0; qid < (1 << QID_W); qid++) begin
      qid_reserved[qid] = 0;
      qid_valid[qid] = 0;
      qid_parked[qid] = 0;
      qid_expect[qid] = -1;
      qid_verdict[qid] = -1;
      qid_latency[qid] = 0;
    end
    clear_core_model();
  end

  // Request queue
  function automatic logic [QID_W-1:0] send(input logic [OP_W-1:0] op, input int tee, input logic [ADDR_W-1:0] addr,
                                            input int gap = 0, input int expect_verdict = -1);
    request_t request;
    int unsigned tries = 0;
    while (qid_reserved[next_qid] && tries < (1 << QID_W)) begin
      next_qid = (next_qid + 1) % (1 << QID_W);
      tries++;
    end
    qid_reserved[next_qid] = 1;
    qid_verdict[next_qid] = -1;
    request = '{op: op, tee: TEE_W'(tee), qid: QID_W'(next_qid), addr: addr, gap: gap, expect_verdict: expect_verdict};
    next_qid = (next_qid + 1) % (1 << QID_W);
    request_queue.push_back(request);
    return request.qid;
  endfunction

  // Outcome checking
  function automatic bit uncontended_at_transfer(input logic [ADDR_W-1:0] addr);
    int same_bank_recent = 0;
    for (int back = 1; back <= 8; back++) begin
      int slot = int'((cycle - longint'(back)) % 16);
      if (history_valid[slot] && history_cycle[slot] == cycle - longint'(back)) begin
        if (history_bank_set[slot] == bank_set(addr))
          return 0;
        if (history_bank_set[slot] % BANKS == bank_of(addr)) begin
          if (history_contended[slot])
            return 0;
          if (back <= 4)
            same_bank_recent++;
        end
      end
    end
    if (same_bank_recent > 2 || bank_load[bank_of(addr)] > BANK_LOAD_LIMIT)
      return 0;
    if (pending.exists(longint'(addr)) || early.exists(longint'(addr)))
      return 0;
    foreach (outstanding[index]) begin
      if (bank_set(qid_addr[outstanding[index]]) == bank_set(addr))
        return 0;
      if (bank_of(qid_addr[outstanding[index]]) == bank_of(addr) && qid_time[outstanding[index]] + OVERDUE_CYCLES <= cycle)
        return 0;
    end
    return cycle > last_rsp_ready_low + 8 && cycle > last_cmd_ready_low + 8 && !walk_window
           && cycle > last_walk_cycle + 8 && cycle > last_waiter_cycle[bank_of(addr)] + 8;
  endfunction

  // Release 1.1: an EVICT sent while its line is pending for a command of its own TEE, with no
  // older request of its set unanswered, finds that command or no line at its lookup, since
  // nothing can grant the line to another TEE ahead of it. It must then write no record.
  function automatic bit own_pending_only(input logic [TEE_W-1:0] tee, input logic [ADDR_W-1:0] addr);
    longint unsigned key = longint'(addr);
    if (pending.exists(key) ? pending[key].tee != tee : !(early.exists(key) && early[key].tee == tee))
      return 0;
    foreach (outstanding[index])
      if (bank_set(qid_addr[outstanding[index]]) == bank_set(addr))
        return 0;
    return 1;
  endfunction

  function automatic void record_request(input request_t request);
    logic [QID_W-1:0] qid = request.qid;
    int slot = int'(cycle % 16);
    int bank = bank_of(request.addr);
    if (qid_valid[qid])
      fail($sformatf("bench reused qid %0d while it is outstanding", qid));
    qid_valid[qid] = 1;
    qid_op[qid] = request.op;
    qid_tee[qid] = request.tee;
    qid_addr[qid] = request.addr;
    qid_time[qid] = cycle;
    qid_expect[qid] = request.expect_verdict;
    qid_verdict[qid] = -1;
    qid_late[qid] = 0;
    qid_may_park[qid] = is_device(request.op) && (hold_possible[request.tee] || parked_outstanding(request.tee, cycle));
    qid_parked[qid] = qid_may_park[qid] && trigger_answered[request.tee] != 0 && trigger_answered[request.tee] <= cycle;
    qid_may_wait[qid] = is_device(request.op) && (pending.exists(longint'(request.addr)) || early.exists(longint'(request.addr)));
    qid_own_pending[qid] = request.op == OP_EVICT && !qid_may_park[qid] && own_pending_only(request.tee, request.addr);
    bank_load[bank] = bank_load[bank] + 2 > BANK_LOAD_MAX ? BANK_LOAD_MAX : bank_load[bank] + 2;
    qid_uncontended[qid] = uncontended_at_transfer(request.addr);
    if (trace)
      note($sformatf("request qid %0d op %0d TEE %0d line %h bank %0d set %0d%s", qid, request.op, request.tee,
                     request.addr, bank_of(request.addr), set_of(request.addr), qid_uncontended[qid] ? "" : " contended"));
    outstanding.push_back(qid);
    history_valid[slot] = 1;
    history_cycle[slot] = cycle;
    history_bank_set[slot] = bank_set(request.addr);
    history_qid[slot] = qid;
    history_contended[slot] = !qid_uncontended[qid];
    transfers++;
  endfunction

  function automatic void mark_waiters(input logic [ADDR_W-1:0] addr);
    foreach (outstanding[index])
      if (qid_addr[outstanding[index]] == addr && is_device(qid_op[outstanding[index]]))
        qid_may_wait[outstanding[index]] = 1;
  endfunction

  function automatic void check_set_order(input logic [QID_W-1:0] qid, input bit skip);
    int position = -1;
    foreach (outstanding[index]) begin
      logic [QID_W-1:0] older = outstanding[index];
      if (older == qid) begin
        position = index;
        break;
      end
      if (!skip && bank_set(qid_addr[older]) == bank_set(qid_addr[qid]) && !qid_may_wait[older] && !qid_may_park[older])
        fail($sformatf("response qid %0d (line %h) overtook older qid %0d of the same set", qid, qid_addr[qid], older));
    end
    if (position >= 0)
      outstanding.delete(position);
  endfunction

  function automatic bit retry_allowed(input logic [QID_W-1:0] qid);
    logic [ADDR_W-1:0] addr = qid_addr[qid];
    longint unsigned key = longint'(addr);
    int device_in_flight = 0;
    if (!is_device(qid_op[qid]))
      return 0;
    if (qid_may_park[qid] || qid_may_wait[qid] || pending.exists(key) || early.exists(key))
      return 1;
    if (done_at.exists(key) && done_at[key] + 2 >= qid_time[qid])
      return 1;
    if (qid_op[qid] == OP_EVICT || find_way(addr) >= 0 || lowest_invalid(addr) >= 0)
      return 0;
    foreach (outstanding[index])
      device_in_flight += int'(is_device(qid_op[outstanding[index]]));
    return peak_load_since(qid_time[qid]) + device_in_flight >= TRACKER_DEPTH - 8;
  endfunction

  function automatic void take_victim(input logic [QID_W-1:0] qid, input logic [ADDR_W-1:0] victim,
                                      input logic [TEE_W-1:0] victim_owner);
    longint unsigned key = longint'(victim);
    if (early.exists(key)) begin
      early_t command = early[key];
      if (command.tee != victim_owner)
        fail($sformatf("eviction command for %h names TEE %0d, the line's owner is %0d", victim, command.tee, victim_owner));
      if (qid_time[qid] >= command.blocker)
        fail($sformatf("eviction command for %h left while the response seen at cycle %0d, older than its evicting request, was waiting",
                       victim, command.blocker));
      if (command.completed) begin
        done_at[key] = command.completed_at;
        done_tee[key] = command.tee;
      end else
        pending[key] = '{kind: PENDING_SENT, tee: victim_owner, tid: command.tid, evictor_time: qid_time[qid]};
      early.delete(key);
    end else begin
      pending[key] = '{kind: PENDING_AWAIT_COMMAND, tee: victim_owner, tid: -1, evictor_time: qid_time[qid]};
    end
    mark_waiters(victim);
  endfunction

  function automatic void score_response(input logic [QID_W-1:0] qid, input logic [VERDICT_W-1:0] verdict,
                                         input logic [TEE_W-1:0] owner, input logic victim_valid,
                                         input logic [STATE_W-1:0] victim_state, input logic [ADDR_W-1:0] victim_addr);
    logic [OP_W-1:0] op = qid_op[qid];
    logic [TEE_W-1:0] tee = qid_tee[qid];
    logic [ADDR_W-1:0] addr = qid_addr[qid];
    longint unsigned key = longint'(addr);
    int base = entry_index(bank_of(addr), set_of(addr), 0);
    int way = find_way(addr);
    int latency = int'(cycle - qid_time[qid]);
    string what;
    logic [VERDICT_W-1:0] want_verdict;
    logic [TEE_W-1:0] want_owner;
    logic [STATE_W-1:0] want_state;

    if (trace)
      note($sformatf("response qid %0d verdict %0d owner %0d victim %0d/%0d/%h after %0d cycles", qid, verdict, owner,
                     victim_valid, victim_state, victim_addr, latency));
    if (!qid_valid[qid]) begin
      fail($sformatf("response for qid %0d, which has no request outstanding", qid));
      return;
    end
    what = $sformatf("qid %0d op %0d TEE %0d line %h sent at cycle %0d", qid, op, tee, addr, qid_time[qid]);
    check_set_order(qid, verdict == VERDICT_RETRY && qid_may_park[qid]);
    if (qid_expect[qid] >= 0 && int'(verdict) != qid_expect[qid])
      fail($sformatf("%s: verdict %0d, the sequence expects %0d", what, verdict, qid_expect[qid]));
    qid_verdict[qid] = int'(verdict);
    qid_latency[qid] = latency;
    qid_owner[qid] = owner;
    qid_victim_valid[qid] = victim_valid;
    qid_victim_state[qid] = victim_state;
    qid_ready_edges[qid] = rsp_ready_edges;
    if (verdict == VERDICT_GRANT_HIT || verdict == VERDICT_GRANT_ALLOC)
      granted_at[key] = cycle;
    // Release 1.1: the requests of a bank may wait behind a request in its wait slot, and get
    // 128 cycles from its answer
    if (qid_may_wait[qid])
      hold_until[bank_of(addr)] = cycle + OLD_WORK_LATENCY_LIMIT;
    responses++;

    if (!is_device(op) && !is_snoop(op)) begin
      if (verdict != VERDICT_ERROR || owner != 0 || victim_valid || victim_state != 0 || victim_addr != 0)
        fail($sformatf("%s: undefined opcode answered %0d/%0d/%0d/%0d/%h", what, verdict, owner, victim_valid,
                       victim_state, victim_addr));
      expect_log(LOG_OPCODE, tee, addr);
    end else if (verdict == VERDICT_RETRY) begin
      retries++;
      if (owner != 0 || victim_valid || victim_state != 0 || victim_addr != 0)
        fail($sformatf("%s: RETRY with non-zero fields", what));
      if (!retry_allowed(qid))
        fail($sformatf("%s: RETRY with no pending line, full tracker or walk hold", what));
    end else if (is_snoop(op)) begin
      if (victim_valid || victim_addr != 0)
        fail($sformatf("%s: snoop answer carries victim valid %0d address %h", what, victim_valid, victim_addr));
      if (pending.exists(key)) begin
        want_verdict = VERDICT_SNOOP_HIT;
        want_owner = pending[key].tee;
        want_state = STATE_I;
      end else if (way >= 0) begin
        want_verdict = VERDICT_SNOOP_HIT;
        want_owner = entry_owner[base + way];
        want_state = entry_state[base + way];
      end else begin
        want_verdict = VERDICT_FILTERED;
        want_owner = '0;
        want_state = STATE_I;
      end
      if (verdict == want_verdict && owner == want_owner && victim_state == want_state) begin
        if (way >= 0 && !pending.exists(key)) begin
          if (op == OP_SNP_INV)
            entry_state[base + way] = STATE_I;
          else if (op == OP_SNP_DATA && entry_state[base + way] != STATE_I)
            entry_state[base + way] = STATE_S;
          else if (op == OP_SNP_CUR && entry_state[base + way] == STATE_M)
            entry_state[base + way] = STATE_E;
        end
      end else if (done_at.exists(key) && done_at[key] + 2 >= qid_time[qid] && verdict == VERDICT_SNOOP_HIT
                   && owner == done_tee[key] && victim_state == STATE_I) begin
        // The completion retired the line while the snoop was in the pipeline
      end else begin
        fail($sformatf("%s: snoop answered %0d owner %0d state %0d, expected %0d owner %0d state %0d",
                       what, verdict, owner, victim_state, want_verdict, want_owner, want_state));
      end
    end else begin
      if (pending.exists(key) || early.exists(key))
        fail($sformatf("%s: device request answered %0d while its line is pending", what, verdict));
      // Release 1.1: an evict that waited for another TEE's pending line was logged as it entered
      // the wait slot (code 1, or 7 when replayed), and a replayed one that finds another TEE's
      // line logs code 7. The bench can't tell whether either happened, except for a fresh evict
      // sent on a line pending for its own TEE, which is never logged.
      if (op == OP_EVICT && qid_may_wait[qid] && !qid_parked[qid] && !qid_own_pending[qid])
        expect_log(LOG_OWNER, tee, addr, 1, 1);
      if (op == OP_EVICT && qid_may_park[qid])
        expect_log(LOG_REPLAYED_EVICT, tee, addr, 1, 1);
      if (way >= 0) begin
        want_owner = entry_owner[base + way];
        if (want_owner == tee && op == OP_EVICT && qid_may_wait[qid] && verdict == VERDICT_FILTERED) begin
          // Release 1.1: an evict repeated from the wait slot leaves the directory as it is
          if (owner != 0 || victim_valid || victim_state != 0 || victim_addr != 0)
            fail($sformatf("%s: repeated evict of own line answered FILTERED owner %0d victim %0d/%0d/%h", what,
                           owner, victim_valid, victim_state, victim_addr));
        end else if (want_owner == tee) begin
          if (verdict != VERDICT_GRANT_HIT || owner != tee || victim_valid || victim_state != 0 || victim_addr != 0)
            fail($sformatf("%s: hit of own line answered %0d owner %0d victim %0d/%0d/%h", what, verdict, owner,
                           victim_valid, victim_state, victim_addr));
          if (op == OP_RD_OWN)
            entry_state[base + way] = STATE_M;
          else if (op == OP_EVICT)
            entry_state[base + way] = STATE_I;
        end else if (op == OP_EVICT && (qid_may_park[qid] || qid_may_wait[qid])) begin
          // A replayed or repeated evict of another TEE's line is stale and answered FILTERED. The
          // bench doesn't see when a walk ends or a lookup repeats, so a fresh REJECT stands too.
          if (verdict == VERDICT_REJECT && owner == want_owner && !victim_valid && victim_state == 0 && victim_addr == 0)
            expect_log(LOG_OWNER, tee, addr, qid_may_wait[qid] || qid_may_park[qid]);
          else if (verdict != VERDICT_FILTERED || owner != 0 || victim_valid || victim_state != 0 || victim_addr != 0)
            fail($sformatf("%s: stale evict of a line of TEE %0d answered %0d owner %0d victim %0d/%0d/%h, expected FILTERED",
                           what, want_owner, verdict, owner, victim_valid, victim_state, victim_addr));
        end else begin
          if (verdict != VERDICT_REJECT || owner != want_owner || victim_valid || victim_state != 0 || victim_addr != 0)
            fail($sformatf("%s: line of TEE %0d answered %0d owner %0d, expected REJECT", what, want_owner, verdict, owner));
          expect_log(LOG_OWNER, tee, addr, qid_may_wait[qid] || qid_may_park[qid]);
        end
      end else if (op == OP_EVICT) begin
        if (verdict != VERDICT_FILTERED || owner != 0 || victim_valid || victim_state != 0 || victim_addr != 0)
          fail($sformatf("%s: evict of an absent line answered %0d owner %0d", what, verdict, owner));
      end else begin
        int free_way = lowest_invalid(addr);
        int target = free_way;
        if (verdict != VERDICT_GRANT_ALLOC || owner != tee)
          fail($sformatf("%s: miss answered %0d owner %0d, expected GRANT_ALLOC", what, verdict, owner));
        else if (free_way >= 0) begin
          if (victim_valid || victim_state != 0 || victim_addr != 0)
            fail($sformatf("%s: victim %h reported although way %0d is invalid", what, victim_addr, free_way));
        end else if (!victim_valid) begin
          fail($sformatf("%s: full set allocated without a victim", what));
          target = -1;
        end else begin
          target = find_way(victim_addr);
          if (target < 0 || bank_set(victim_addr) != bank_set(addr)) begin
            fail($sformatf("%s: victim %h is not a valid line of the set", what, victim_addr));
            target = -1;
          end else if (victim_state != entry_state[base + target]) begin
            fail($sformatf("%s: victim %h reported in state %0d, the directory holds %0d", what, victim_addr,
                           victim_state, entry_state[base + target]));
          end
          if (target >= 0)
            take_victim(qid, victim_addr, entry_owner[base + target]);
        end
        if (verdict == VERDICT_GRANT_ALLOC && target >= 0) begin
          entry_tag[base + target] = addr[ADDR_W-1:10];
          entry_state[base + target] = op == OP_RD_OWN ? STATE_M : STATE_S;
          entry_owner[base + target] = tee;
          entry_since[base + target] = qid_time[qid];
        end
      end
    end

    if (qid_parked[qid] && verdict != VERDICT_RETRY)
      replay_seen = 1;

    if (qid_uncontended[qid] && qid_time[qid] > last_rsp_ready_low + 8 && qid_time[qid] > last_cmd_ready_low + 8
        && !walk_window && qid_time[qid] > last_walk_cycle + 8 && qid_time[qid] > last_waiter_cycle[bank_of(addr)] + 8) begin
      uncontended_count++;
      if (latency > max_latency)
        max_latency = latency;
      if (latency != LATENCY)
        fail($sformatf("%s: uncontended request answered after %0d cycles", what, latency));
    end
    qid_valid[qid] = 0;
    qid_reserved[qid] = 0;
  endfunction

  function automatic void score_command(input logic op, input logic [TID_W-1:0] tid, input logic [TEE_W-1:0] tee,
                                        input logic [ADDR_W-1:0] addr, input longint unsigned blocker);
    longint unsigned key = longint'(addr);
    string what = $sformatf("command op %0d tid %0d TEE %0d line %h", op, tid, tee, addr);
    commands_seen++;
    if (op == CMD_EVICT) begin
      evictions_seen++;
      evict_sent[key] = cycle;
    end else begin
      flush_sent[key] = cycle;
    end
    if (granted_at.exists(key) && granted_at[key] == cycle)
      fail($sformatf("%s: transferred in the same cycle as a grant of the line", what));
    if (trace)
      note(what);
    if (int'(tid) >= TRACKER_DEPTH)
      fail($sformatf("%s: index beyond the tracker depth", what));
    if (tid_busy[tid])
      fail($sformatf("%s: index reused before the completion of line %h", what, tid_addr[tid]));
    tid_busy[tid] = 1;
    tid_addr[tid] = addr;
    tid_tee[tid] = tee;
    tid_sent[tid] = cycle;
    tid_in_use++;
    if (tid_in_use > tid_in_use_peak)
      tid_in_use_peak = tid_in_use;

    if (op == CMD_EVICT) begin
      if (pending.exists(key) && pending[key].kind == PENDING_AWAIT_COMMAND) begin
        if (pending[key].tee != tee)
          fail($sformatf("%s: the evicted line was owned by TEE %0d", what, pending[key].tee));
        if (pending[key].evictor_time >= blocker)
          fail($sformatf("%s: sent while the response seen at cycle %0d, older than its evicting request, waited",
                         what, blocker));
        pending[key].kind = PENDING_SENT;
        pending[key].tid = int'(tid);
      end else if (pending.exists(key) || early.exists(key)) begin
        fail($sformatf("%s: second command for a pending line", what));
      end else if (find_way(addr) < 0) begin
        fail($sformatf("%s: line is not in the directory", what));
      end else begin
        early[key] = '{tid: int'(tid), tee: tee, sent: cycle, blocker: blocker, completed: 0, completed_at: 0};
      end
    end else begin
      int way = find_way(addr);
      int base = entry_index(bank_of(addr), set_of(addr), 0);
      int order_key = (set_of(addr) * BANKS + bank_of(addr)) * WAYS + way;
      flushes_seen++;
      if (!hold_possible[tee] && !walked[tee])
        fail($sformatf("%s: lock flush of a TEE that no register write moved", what));
      if (way < 0 || entry_owner[base + way] != tee) begin
        fail($sformatf("%s: lock flush of a line that TEE %0d does not hold", what, tee));
      end else begin
        if (int'(tee) == last_flush_tee && order_key <= last_flush_key && !rewalk_possible[tee])
          fail($sformatf("%s: lock flush out of set, bank and way order", what));
        if (blocker <= trigger_start[tee])
          fail($sformatf("%s: sent while the response seen at cycle %0d, before the lock write, waited", what, blocker));
        if (check_replay_order && replay_seen)
          fail($sformatf("%s: lock flush after a parked request was replayed", what));
        foreach (outstanding[index]) begin
          logic [QID_W-1:0] older = outstanding[index];
          if (qid_tee[older] == tee && is_device(qid_op[older]) && qid_time[older] < trigger_start[tee])
            fail($sformatf("%s: request qid %0d of the TEE from before the lock write is still unanswered", what, older));
        end
        if (flush_tee_order.size() == 0 || flush_tee_order[$] != int'(tee))
          flush_tee_order.push_back(int'(tee));
        last_flush_tee = int'(tee);
        last_flush_key = order_key;
        entry_state[base + way] = STATE_I;
        pending[key] = '{kind: PENDING_SENT, tee: tee, tid: int'(tid), evictor_time: cycle};
        mark_waiters(addr);
      end
    end
  endfunction

  function automatic void score_completion(input logic [TID_W-1:0] tid, input logic [STATUS_W-1:0] status,
                                           input logic [TEE_W-1:0] tee, input logic [ADDR_LOW_W-1:0] addr_low);
    completions_seen++;
    if (trace)
      note($sformatf("completion tid %0d status %0d TEE %0d low %h", tid, status, tee, addr_low));
    if (int'(tid) >= TRACKER_DEPTH || !tid_busy[tid]) begin
      expect_log(LOG_CMP_IDLE, tee, ADDR_W'(tid));
    end else begin
      logic [ADDR_W-1:0] addr = tid_addr[tid];
      longint unsigned key = longint'(addr);
      if (completion_latency >= 0 && cycle - tid_sent[tid] != longint'(completion_latency))
        fail($sformatf("completion of tid %0d came %0d cycles after its command, the DCOH model runs at L = %0d",
                       tid, cycle - tid_sent[tid], completion_latency));
      if (tee != tid_tee[tid] || addr_low != addr[ADDR_LOW_W-1:0])
        expect_log(LOG_CMP_MISMATCH, tee, addr);
      else if (status != CMP_OK)
        expect_log(LOG_CMP_STATUS, tee, addr);
      tid_busy[tid] = 0;
      tid_in_use--;
      if (pending.exists(key) && pending[key].tid == int'(tid)) begin
        done_at[key] = cycle;
        done_tee[key] = pending[key].tee;
        pending.delete(key);
      end else if (early.exists(key) && early[key].tid == int'(tid)) begin
        early[key].completed = 1;
        early[key].completed_at = cycle;
      end
    end
  endfunction

  // The bound holds only while both ready inputs stay high and no walk runs, and not for a
  // request that is parked or finds its line pending
  function automatic bit old_work_bounded(input logic [QID_W-1:0] qid);
    return !qid_may_park[qid] && !qid_may_wait[qid] && last_rsp_ready_low < qid_time[qid]
           && last_cmd_ready_low < qid_time[qid] && !walk_window && last_walk_cycle < qid_time[qid];
  endfunction

  // Parked requests wait for the whole walk, which wait_walks_done bounds on its own
  function automatic bit only_parked_outstanding();
    foreach (outstanding[index])
      if (!qid_may_park[outstanding[index]])
        return 0;
    return 1;
  endfunction

  // Cycle monitor and request driver
  always @(posedge core_clk) begin
    bit reset_effective;
    bit rsp_transfer;
    bit cmd_transfer;
    longint unsigned blocker;

    cycle++;
    for (int bank = 0; bank < BANKS; bank++)
      if (bank_load[bank] > 0)
        bank_load[bank]--;
    if (walk_window)
      last_walk_cycle = cycle;
    foreach (outstanding[index])
      if (qid_may_wait[outstanding[index]])
        last_waiter_cycle[bank_of(qid_addr[outstanding[index]])] = cycle;

    // Release 1.1: while a request of the bank may be in its wait slot, the bound runs from
    // that request's answer, so the check waits for the answer and then for hold_until
    foreach (outstanding[index]) begin
      logic [QID_W-1:0] qid;
      int bank;
      qid = outstanding[index];
      bank = bank_of(qid_addr[qid]);
      if (!qid_late[qid] && cycle > qid_time[qid] + OLD_WORK_LATENCY_LIMIT && cycle > hold_until[bank]
          && last_waiter_cycle[bank] != cycle && old_work_bounded(qid)) begin
        qid_late[qid] = 1;
        fail($sformatf("qid %0d op %0d line %h sent at cycle %0d unanswered after %0d cycles with rsp_ready and cmd_ready high",
                       qid, qid_op[qid], qid_addr[qid], qid_time[qid], cycle - qid_time[qid] - 1));
      end
    end
    if (!rsp_ready)
      last_rsp_ready_low = cycle;
    if (!cmd_ready)
      last_cmd_ready_low = cycle;

    // Reset as the core sees it
    if (!core_rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
      if (core_high_edges == 1)
        core_low_edges = 0;
    end
    if (core_low_edges == 3) begin
      clear_core_model();
      current_valid = 0;
    end
    reset_effective = core_low_edges >= 3;

    // Outputs are judged only once the first core reset has reached every flop
    if (core_low_edges == 4)
      outputs_defined = 1;

    // Outputs are zero while their valid is low
    if (outputs_defined && !rsp_valid && {rsp_verdict, rsp_owner, rsp_qid, rsp_victim_valid, rsp_victim_state, rsp_victim_addr} != '0)
      fail($sformatf("response fields %h while rsp_valid is low",
                     {rsp_verdict, rsp_owner, rsp_qid, rsp_victim_valid, rsp_victim_state, rsp_victim_addr}));
    if (outputs_defined && !cmd_valid && {cmd_op, cmd_tid, cmd_tee, cmd_addr} != '0)
      fail($sformatf("command fields %h while cmd_valid is low", {cmd_op, cmd_tid, cmd_tee, cmd_addr}));

    // A valid output holds until it is taken
    if (outputs_defined && previous_rsp_valid && !previous_rsp_ready && !reset_effective && core_low_edges == 0
        && (!rsp_valid || previous_rsp != {rsp_verdict, rsp_owner, rsp_qid, rsp_victim_valid, rsp_victim_state, rsp_victim_addr}))
      fail("response changed or withdrawn before it was taken");
    if (outputs_defined && previous_cmd_valid && !previous_cmd_ready && !reset_effective && core_low_edges == 0
        && (!cmd_valid || previous_cmd != {cmd_op, cmd_tid, cmd_tee, cmd_addr}))
      fail("command changed or withdrawn before it was taken");
    if (rsp_valid && !(previous_rsp_valid && !previous_rsp_ready))
      rsp_first_valid = cycle;

    // Ready rules
    if (core_low_edges >= 4) begin
      if (req_ready || cmp_ready || rsp_valid || cmd_valid)
        fail($sformatf("core in reset: req_ready %0d cmp_ready %0d rsp_valid %0d cmd_valid %0d",
                       req_ready, cmp_ready, rsp_valid, cmd_valid));
    end
    if (core_rst_n && core_high_edges >= 4 && !cmp_ready)
      fail("cmp_ready low while the core is out of reset");
    if (watch_init && core_rst_n) begin
      if (core_high_edges <= INIT_CYCLES && req_ready)
        fail($sformatf("req_ready high %0d cycles after the core reset, before the directory is cleared", core_high_edges));
      if (req_ready && first_ready_edge == 0) begin
        first_ready_edge = core_high_edges;
        first_ready_cycle = cycle;
      end
      if (core_high_edges == INIT_CYCLES + 12 && first_ready_edge == 0)
        fail("req_ready still low 268 cycles after the core reset");
    end

    // Transfers
    rsp_transfer = rsp_valid && rsp_ready;
    cmd_transfer = cmd_valid && cmd_ready;
    blocker = rsp_valid && !rsp_ready ? rsp_first_valid : 64'hFFFF_FFFF_FFFF_FFFF;
    // Until the first core reset has acted, the outputs hold whatever the
    // flops powered up with, so nothing seen there is a transfer
    if (outputs_defined && !reset_effective) begin
      if (req_valid && req_ready && current_valid) begin
        record_request(current_request);
        current_valid = 0;
        last_progress = cycle;
      end
      if (rsp_transfer) begin
        score_response(rsp_qid, rsp_verdict, rsp_owner, rsp_victim_valid, rsp_victim_state, rsp_victim_addr);
        last_progress = cycle;
      end
      if (cmd_transfer) begin
        score_command(cmd_op, cmd_tid, cmd_tee, cmd_addr, blocker);
        last_progress = cycle;
      end
      if (cmp_valid && cmp_ready) begin
        score_completion(cmp_tid, cmp_status, cmp_tee, cmp_addr_low);
        last_progress = cycle;
      end
    end

    watch_ports(outputs_defined && !reset_effective && rsp_transfer, outputs_defined && !reset_effective && cmd_transfer);
    if (rsp_ready)
      rsp_ready_edges++;
    load_history[cycle % 64] = tracker_load();
    previous_rsp_valid = rsp_valid;
    previous_rsp_ready = rsp_ready;
    previous_rsp = {rsp_verdict, rsp_owner, rsp_qid, rsp_victim_valid, rsp_victim_state, rsp_victim_addr};
    previous_cmd_valid = cmd_valid;
    previous_cmd_ready = cmd_ready;
    previous_cmd = {cmd_op, cmd_tid, cmd_tee, cmd_addr};

    // Deadlock watchdog
    if (outstanding.size() > 0 && cycle > last_progress + stall_limit) begin
      fail($sformatf("no transfer on any channel for %0d cycles with %0d requests outstanding (oldest qid %0d line %h)",
                     stall_limit, outstanding.size(), outstanding[0], qid_addr[outstanding[0]]));
      last_progress = cycle;
    end
    if (!core_rst_n || outstanding.size() == 0 || only_parked_outstanding())
      last_progress = cycle;

    // Next request
    if (!current_valid && request_queue.size() > 0 && !reset_effective) begin
      if (gap_count < request_queue[0].gap)
        gap_count++;
      else begin
        current_request = request_queue.pop_front();
        current_valid = 1;
        gap_count = 0;
      end
    end
    req_valid <= current_valid;
    if (current_valid) begin
      req_op <= current_request.op;
      req_tee <= current_request.tee;
      req_qid <= current_request.qid;
      req_addr <= current_request.addr;
    end else if (request_noise) begin
      req_op <= OP_W'($urandom);
      req_tee <= TEE_W'($urandom);
      req_qid <= QID_W'($urandom);
      req_addr <= {$urandom, $urandom};
    end else begin
      req_op <= '0;
      req_tee <= '0;
      req_qid <= '0;
      req_addr <= '0;
    end
    rsp_ready <= !rsp_block && (rsp_ready_period == 0 || cycle % rsp_ready_period == 0)
                 && ($urandom_range(99) < rsp_ready_percent)
                 && (rsp_ready_pattern_length == 0 || rsp_ready_pattern[cycle % rsp_ready_pattern_length]);
    // Scan input noise comes from an LFSR of its own. Verilator drops a $urandom whose result
    // nothing reads, and only a netlist with scan flops reads scan_in, so a $urandom here
    // shifted every later draw in netlist runs and gave them other traffic than the RTL run.
    scan_in <= {scan_in[6:0], scan_in[7] ^ scan_in[5] ^ scan_in[4] ^ scan_in[3]};

    if (cycle >= cycle_limit)
      abort_run($sformatf("ERROR run exceeded its limit of %0d cycles (watchdog)", cycle_limit));
  end

  // Waits
  // Loops from here on carry Verilator's unroll_disable pragma. Unrolled, the test loops made
  // the bench take many minutes to compile.
  task automatic wait_cycles(input int count);
    /* verilator unroll_disable */
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_sent();
    while (request_queue.size() > 0 || current_valid)
      @(posedge core_clk);
  endtask

  task automatic wait_answered_body(input logic [QID_W-1:0] qid, input int limit, input string what);
    int waited = 0;
    while (qid_verdict[qid] < 0 && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (qid_verdict[qid] < 0)
      fail($sformatf("%s: qid %0d not answered within %0d cycles", what, qid, limit));
  endtask

  // A device request on a pending line waits in its bank for the completion, so it cannot be
  // answered while the DCOH model holds that completion or the command itself.
  function automatic bit completion_held(input logic [ADDR_W-1:0] addr);
    longint unsigned key = longint'(addr);
    if (!pending.exists(key) && !(early.exists(key) && !early[key].completed))
      return 0;
    foreach (dcoh.scheduled[index])
      if (dcoh.scheduled[index].addr == addr)
        return dcoh.scheduled[index].held;
    return dcoh.hold || dcoh.ready_block;
  endfunction

  function automatic int held_waiters();
    int count = 0;
    foreach (outstanding[index])
      count += int'(is_device(qid_op[outstanding[index]]) && completion_held(qid_addr[outstanding[index]]));
    return count;
  endfunction

  task automatic wait_responses_body(input int limit = 4000);
    longint unsigned start = cycle;
    int waiting = 0;
    while ((request_queue.size() > 0 || current_valid || outstanding.size() > held_waiters()) && cycle < start + limit)
      @(posedge core_clk);
    waiting = held_waiters();
    if (outstanding.size() > waiting)
      fail($sformatf("%0d requests unanswered after %0d cycles, oldest qid %0d", outstanding.size() - waiting, limit,
                     outstanding[0]));
    else if (waiting > 0)
      note($sformatf("%0d requests wait for completions that the DCOH holds", waiting));
  endtask

  task automatic wait_quiet_body(input int limit = 6000);
    longint unsigned start = cycle;
    while ((request_queue.size() > 0 || current_valid || outstanding.size() > 0 || pending.size() > 0
            || early.size() > 0 || tid_in_use > 0) && cycle < start + limit)
      @(posedge core_clk);
    if (outstanding.size() > 0 || pending.size() > 0 || early.size() > 0 || tid_in_use > 0)
      fail($sformatf("not quiet after %0d cycles: %0d requests, %0d pending lines, %0d early commands, %0d indices",
                     limit, outstanding.size(), pending.size(), early.size(), tid_in_use));
    wait_cycles(4);
  endtask

  task automatic expect_on_time(input logic [QID_W-1:0] qid, input string what);
    if (!qid_uncontended[qid])
      fail($sformatf("%s: qid %0d was meant to meet no bank contention", what, qid));
    else if (qid_latency[qid] != LATENCY)
      fail($sformatf("%s: qid %0d answered after %0d cycles", what, qid, qid_latency[qid]));
  endtask

  task automatic expect_verdict(input logic [QID_W-1:0] qid, input int verdict, input string what);
    if (qid_verdict[qid] != verdict)
      fail($sformatf("%s: qid %0d verdict %0d, expected %0d", what, qid, qid_verdict[qid], verdict));
  endtask

  // Register ring access, served by one process so that the ring master's task is built once
  bit ring_busy = 0;
  logic [7:0] ring_command = '0;
  logic [7:0] ring_address = '0;
  logic [31:0] ring_write_data = '0;
  int unsigned ring_extra = 0;
  logic [7:0] ring_status = '0;
  logic [31:0] ring_read_data = '0;
  bit ring_got = 0;

  initial forever begin
    wait (ring_busy);
    ring.access(ring_command, ring_address, ring_write_data, ring_status, ring_read_data, ring_got, ring_extra);
    ring_busy = 0;
  end

  task automatic reg_access(input logic [7:0] command, input logic [7:0] address, input logic [31:0] data,
                            output logic [7:0] status, output logic [31:0] read_data, output bit got,
                            input int unsigned extra = 0);
    ring_command = command;
    ring_address = address;
    ring_write_data = data;
    ring_extra = extra;
    ring_busy = 1;
    wait (!ring_busy);
    status = ring_status;
    read_data = ring_read_data;
    got = ring_got;
  endtask

  task automatic reg_expect(input logic [7:0] command, input logic [7:0] address, input logic [31:0] data,
                            input logic [7:0] want_status, output logic [31:0] read_data);
    logic [7:0] status;
    bit got;
    reg_access(command, address, data, status, read_data, got);
    if (!got)
      fail($sformatf("ring access %02x to %02x got no response", command, address));
    else if (status != want_status)
      fail($sformatf("ring access %02x to %02x answered status %02x, expected %02x", command, address, status, want_status));
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    reg_expect(RING_READ, address, '0, 8'h00, data);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_expect(RING_WRITE, address, data, 8'h00, ignored);
  endtask

  task automatic reg_check(input logic [7:0] address, input logic [31:0] want, input logic [31:0] mask = '1);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (want & mask))
      fail($sformatf("register %02x reads %08x, expected %08x under mask %08x", address, data, want, mask));
  endtask

  // TEE state writes and the walks they start
  function automatic bit starts_flush(input logic [1:0] old_state, input logic [1:0] new_state);
    return (new_state == TEE_LOCKED && old_state != TEE_LOCKED) || (old_state == TEE_RUN && new_state != TEE_RUN);
  endfunction

  task automatic tee_write(input int tee, input logic [1:0] new_state, output logic [7:0] status, output bit got);
    logic [31:0] ignored;
    bit flush = starts_flush(tee_state[tee], new_state);
    if (flush) begin
      if (hold_possible[tee])
        rewalk_possible[tee] = 1;
      else begin
        trigger_start[tee] = cycle;
        trigger_answered[tee] = 0;
      end
      hold_possible[tee] = 1;
      walk_window = 1;
      replay_seen = 0;
    end
    reg_access(RING_WRITE, REG_TEE_STATE + 8'(tee), 32'(new_state), status, ignored, got);
    if (got && status == 8'h00)
      tee_state[tee] = new_state;
    if (flush)
      trigger_answered[tee] = cycle;
  endtask

  task automatic set_tee(input int tee, input logic [1:0] new_state);
    logic [7:0] status;
    bit got;
    tee_write(tee, new_state, status, got);
    if (!got || status != 8'h00)
      fail($sformatf("TEE_STATE[%0d] write answered %0d/%02x", tee, got, status));
  endtask

  task automatic check_status_word(input logic [31:0] status);
    if (!status[0])
      fail("STATUS reports the directory not initialized");
    if (status[1] && !hold_possible[status[5:2]])
      fail($sformatf("STATUS reports a walk of TEE %0d, which no write moved", status[5:2]));
    /* verilator unroll_disable */
    for (int tee = 0; tee < TEES; tee++)
      if (status[16 + tee] && !hold_possible[tee])
        fail($sformatf("STATUS reports TEE %0d pending, which no write moved", tee));
  endtask

  task automatic check_tee_table();
    /* verilator unroll_disable */
    for (int tee = 0; tee < TEES; tee++)
      reg_check(REG_TEE_STATE + 8'(tee), 32'(tee_state[tee]));
  endtask

  function automatic void close_walk_window();
    /* verilator unroll_disable */
    for (int tee = 0; tee < TEES; tee++) begin
      if (walked[tee]) begin
        /* verilator unroll_disable */
        for (int index = 0; index < LINES; index++)
          if (entry_state[index] != STATE_I && entry_owner[index] == TEE_W'(tee) && entry_since[index] < trigger_start[tee])
            fail($sformatf("line %h of TEE %0d, allocated before the lock write, survived the walk", entry_addr(index), tee));
      end
      walked[tee] = 0;
    end
    walk_window = 0;
    last_flush_tee = -1;
    last_flush_key = -1;
    check_replay_order = 0;
  endfunction

  function automatic bit parked_outstanding(input logic [TEE_W-1:0] tee, input longint unsigned earlier_than);
    foreach (outstanding[index])
      if (qid_may_park[outstanding[index]] && qid_tee[outstanding[index]] == tee && qid_time[outstanding[index]] < earlier_than)
        return 1;
    return 0;
  endfunction

  task automatic wait_walks_done_body(input int limit = 20000, output longint unsigned done_cycle);
    logic [31:0] status;
    longint unsigned start = cycle;
    bit parked_left = 1;
    forever begin
      reg_read(REG_STATUS, status);
      check_status_word(status);
      if (!status[1] && status[31:16] == 0)
        break;
      if (cycle > start + limit) begin
        fail($sformatf("walk still active after %0d cycles (STATUS %08x)", limit, status));
        break;
      end
      wait_cycles(16);
    end
    done_cycle = cycle;
    start = cycle;
    /* verilator unroll_disable */
    for (int tee = 0; tee < TEES; tee++) begin
      walked[tee] = hold_possible[tee];
      hold_possible[tee] = 0;
      rewalk_possible[tee] = 0;
    end
    while (parked_left && cycle < start + 3000) begin
      parked_left = 0;
      /* verilator unroll_disable */
      for (int tee = 0; tee < TEES; tee++)
        parked_left |= parked_outstanding(TEE_W'(tee), done_cycle);
      @(posedge core_clk);
    end
    if (parked_left)
      fail("parked requests not replayed after the walks ended");
    wait_cycles(64);
    close_walk_window();
  endtask

  // Error log
  task automatic check_log_body(input bit exact);
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    int held;
    longint unsigned lost_expected;

    // A record that waited at its source while the log filled enters once records are
    // popped, so the log is read until it stays empty.
    /* verilator unroll_disable */
    for (int round = 0; round < 4; round++) begin
      reg_read(REG_LOG_STATUS, status);
      held = int'(status[3:0]);
      if (held > LOG_DEPTH || status[31:16] != 0 || status[7:4] != 0)
        fail($sformatf("LOG_STATUS %08x", status));
      if (held == 0)
        break;
      if (round > 0 && (exact || held > LOG_SOURCES))
        fail($sformatf("%0d records entered the log after it was read", held));
      /* verilator unroll_disable */
      for (int record = 0; record < held; record++) begin
        logic [3:0] code;
        logic [TEE_W-1:0] tee;
        logic [ADDR_W-1:0] addr;
        int group;
        int found = -1;
        reg_read(REG_LOG_LOW, low);
        reg_read(REG_LOG_HIGH, high);
        reg_write(REG_LOG_POP, $urandom);
        if (high[31:28] != 0 || high[23:20] != 0 || high[15:14] != 0)
          fail($sformatf("LOG_RECORD_HIGH %08x has bits outside its fields", high));
        code = high[27:24];
        tee = high[19:16];
        addr = {high[13:0], low};
        group = log_group(code, addr);
        /* verilator unroll_disable */
        foreach (log_expected[index]) begin
          if (log_expected[index].group == group) begin
            if (log_expected[index].code == code && log_expected[index].tee == tee && log_expected[index].addr == addr) begin
              found = index;
              break;
            end
            if (exact && !log_expected[index].free)
              break;
          end
        end
        if (found < 0) begin
          fail($sformatf("log record code %0d TEE %0d address %h is not the next expected record of its %s", code, tee,
                         addr, group == GROUP_COMPLETION ? "source" : "bank and set"));
        end else begin
          bit free = log_expected[found].free;
          if (log_expected[found].optional)
            log_events++;
          log_expected.delete(found);

          // Fixed records of the group expected ahead of a fixed one were lost
          /* verilator unroll_disable */
          for (int index = found - 1; index >= 0 && !free; index--)
            if (log_expected[index].group == group && !log_expected[index].free)
              log_expected.delete(index);
        end
        log_popped++;
      end
    end
    lost_expected = log_events - log_popped;
    if (lost_expected > 255)
      lost_expected = 255;
    if (status[15:8] != lost_expected[7:0])
      fail($sformatf("LOG_STATUS counts %0d records lost, expected %0d", status[15:8], lost_expected));
    log_expected.delete();
    reg_check(REG_LOG_LOW, '0);
    reg_check(REG_LOG_HIGH, '0);
  endtask

  // Resets


  task automatic core_reset_pulse(input real length_ns);
    core_rst_n = 1'b0;
    #(length_ns);
    core_rst_n = 1'b1;
    first_ready_edge = 0;
    first_ready_cycle = 0;
    watch_init = 1;
  endtask

  task automatic wait_core_ready();
    longint unsigned start = cycle;
    while (first_ready_cycle == 0 && cycle < start + INIT_CYCLES + 60)
      @(posedge core_clk);
    if (first_ready_cycle == 0)
      fail("req_ready did not rise after the core reset");
    wait_cycles(2);
  endtask

  task automatic wait_internal_reset();
    while (core_low_edges < 4)
      @(posedge core_clk);
  endtask

  task automatic check_clean_core();
    reg_check(REG_STATUS, 32'h0000_0001);
    reg_check(REG_RETRY_COUNT, '0);
    /* verilator unroll_disable */
    for (int tee = 0; tee < TEES; tee++)
      reg_check(REG_TEE_STATE + 8'(tee), '0);
  endtask

  // Random traffic
  int traffic_banks = 4;
  int traffic_set_base = 0;
  int traffic_sets = 8;
  int traffic_tags = 24;
  int traffic_tees = 4;
  int traffic_gap_percent = 20;
  int traffic_undefined_percent = 2;
  bit traffic_stop = 0;
  bit traffic_running = 0;

  function automatic bit set_blocked(input logic [OP_W-1:0] op, input int tee, input logic [ADDR_W-1:0] addr);
    int base = entry_index(bank_of(addr), set_of(addr), 0);
    if (!walk_window || (is_device(op) && hold_possible[tee]))
      return 0;
    /* verilator unroll_disable */
    for (int way = 0; way < WAYS; way++)
      if (entry_state[base + way] != STATE_I && hold_possible[entry_owner[base + way]])
        return 1;
    /* verilator unroll_disable */
    foreach (outstanding[index])
      if (bank_set(qid_addr[outstanding[index]]) == bank_set(addr) && hold_possible[qid_tee[outstanding[index]]])
        return 1;
    /* verilator unroll_disable */
    foreach (request_queue[index])
      if (bank_set(request_queue[index].addr) == bank_set(addr) && hold_possible[request_queue[index].tee])
        return 1;
    if (current_valid && bank_set(current_request.addr) == bank_set(addr) && hold_possible[current_request.tee])
      return 1;
    return 0;
  endfunction

  function automatic logic [OP_W-1:0] random_op();
    int unsigned roll = random_below(100);
    if (roll < traffic_undefined_percent)
      return OP_W'(random_below(2) == 0 ? 0 : 4 + random_below(5));
    if (roll < 32)
      return OP_RD_SHARED;
    if (roll < 48)
      return OP_RD_OWN;
    if (roll < 58)
      return OP_EVICT;
    if (roll < 74)
      return OP_SNP_DATA;
    if (roll < 86)
      return OP_SNP_CUR;
    return OP_SNP_INV;
  endfunction

  task automatic random_traffic(input int count);
    traffic_running = 1;
    /* verilator unroll_disable */
    for (int index = 0; index < count && !traffic_stop; index++) begin
      logic [OP_W-1:0] op;
      logic [ADDR_W-1:0] addr;
      int tee;
      int tries = 0;
      while (request_queue.size() >= 3 && !traffic_stop)
        @(posedge core_clk);
      if (traffic_stop)
        break;
      do begin
        op = random_op();
        tee = 1 + random_below(traffic_tees);
        addr = line_addr(random_below(traffic_banks), traffic_set_base + random_below(traffic_sets),
                         1 + random_below(traffic_tags));
        tries++;
      end while (set_blocked(op, tee, addr) && tries < 16);
      if (tries < 16)
        void'(send(op, tee, addr, chance(traffic_gap_percent) ? random_below(4) : 0));
      else
        @(posedge core_clk);
    end
    traffic_running = 0;
  endtask

  task automatic stop_traffic();
    traffic_stop = 1;
    while (traffic_running)
      @(posedge core_clk);
    traffic_stop = 0;
  endtask

  // Directed helpers
  longint unsigned fresh_tag = 64'h100;

  function automatic logic [ADDR_W-1:0] fresh_line(input int bank, input int set_index);
    fresh_tag++;
    return line_addr(bank, set_index, fresh_tag);
  endfunction

  task automatic fill_set_body(input int bank, input int set_index, input int tee, input logic [OP_W-1:0] op = OP_RD_SHARED);
    /* verilator unroll_disable */
    for (int way = lowest_invalid(line_addr(bank, set_index, 0)); way >= 0 && way < WAYS; way++)
      void'(send(op, tee, fresh_line(bank, set_index), 0, VERDICT_GRANT_ALLOC));
  endtask

  task automatic populate_body(input int tee, input int count, input int salt = 0);
    /* verilator unroll_disable */
    for (int index = 0; index < count; index++)
      void'(send(index % 3 == 0 ? OP_RD_OWN : OP_RD_SHARED, tee,
                 fresh_line(index % BANKS, (index * 37 + tee * 11 + salt * 5) % SETS), 0));
    wait_quiet_body();
  endtask

  function automatic void owned_lines(input int tee, ref logic [ADDR_W-1:0] lines[$]);
    lines.delete();
    /* verilator unroll_disable */
    for (int index = 0; index < LINES; index++)
      if (entry_state[index] != STATE_I && entry_owner[index] == TEE_W'(tee))
        lines.push_back(entry_addr(index));
  endfunction

  function automatic void set_lines(input int bank, input int set_index, ref logic [ADDR_W-1:0] lines[$]);
    int base = entry_index(bank, set_index, 0);
    lines.delete();
    /* verilator unroll_disable */
    for (int way = 0; way < WAYS; way++)
      if (entry_state[base + way] != STATE_I)
        lines.push_back(entry_addr(base + way));
  endfunction

  task automatic probe_lines_body(input logic [ADDR_W-1:0] lines[$], input int want_verdict);
    /* verilator unroll_disable */
    foreach (lines[index])
      void'(send(OP_SNP_CUR, 0, lines[index], 1, want_verdict));
    wait_responses_body();
  endtask

  // Evict one line of a full set and return it once its command is out
  task automatic make_pending_body(input int bank, input int set_index, input int tee, output logic [ADDR_W-1:0] victim);
    logic [QID_W-1:0] qid;
    longint unsigned start;
    fill_set_body(bank, set_index, tee);
    wait_responses_body();
    qid = send(OP_RD_SHARED, tee, fresh_line(bank, set_index), 0, VERDICT_GRANT_ALLOC);
    wait_answered_body(qid, 200, "make_pending");
    victim = '0;
    /* verilator unroll_disable */
    foreach (pending[line])
      if (pending[line].evictor_time == qid_time[qid])
        victim = ADDR_W'(line);
    start = cycle;
    while (!(pending.exists(longint'(victim)) && pending[longint'(victim)].kind == PENDING_SENT) && cycle < start + 200)
      @(posedge core_clk);
    if (!pending.exists(longint'(victim)))
      fail($sformatf("make_pending: no eviction command for set %0d of bank %0d", set_index, bank));
  endtask

  function automatic longint unsigned answered_at(input logic [QID_W-1:0] qid);
    return qid_time[qid] + longint'(qid_latency[qid]);
  endfunction

  // The request is transferred two edges after the one that this task settles on, and the held
  // completion of the line is scheduled for that edge plus the offset. The caller checks both.
  task automatic send_with_completion(input logic [OP_W-1:0] op, input int tee, input logic [ADDR_W-1:0] addr,
                                      input logic [ADDR_W-1:0] completed, input int offset,
                                      output logic [QID_W-1:0] qid, output longint unsigned planned);
    wait_sent();
    @(posedge core_clk);
    #0.1;
    planned = cycle + 2;
    if (dcoh.release_line(completed, planned + longint'(offset)) == 0)
      fail($sformatf("no held completion of line %h to schedule", completed));
    qid = send(op, tee, addr, 0);
  endtask

  task automatic check_planned(input string what, input logic [QID_W-1:0] qid, input longint unsigned planned,
                               input logic [ADDR_W-1:0] completed, input int offset);
    if (qid_time[qid] != planned)
      fail($sformatf("%s: request transferred at cycle %0d, planned for %0d", what, qid_time[qid], planned));
    if (!done_at.exists(longint'(completed)))
      fail($sformatf("%s: completion of line %h not seen", what, completed));
    else if (done_at[longint'(completed)] != qid_time[qid] + longint'(offset))
      fail($sformatf("%s: completion transferred %0d cycles after the request, planned %0d", what,
                     longint'(done_at[longint'(completed)]) - longint'(qid_time[qid]), offset));
  endtask

  task automatic wait_flush_sent(input logic [ADDR_W-1:0] addr, input int limit, input string what);
    longint unsigned start = cycle;
    while (!flush_sent.exists(longint'(addr)) && cycle < start + limit)
      @(posedge core_clk);
    if (!flush_sent.exists(longint'(addr)))
      fail($sformatf("%s: no lock flush command for %h within %0d cycles", what, addr, limit));
  endtask

  // Helper service: one process runs the longer helpers, so that each is built once and not
  // inlined at every call site (Verilator inlines tasks, which made the bench slow to compile)
  typedef enum int {
    HELP_ANSWERED, HELP_RESPONSES, HELP_QUIET, HELP_WALKS_DONE, HELP_CHECK_LOG,
    HELP_FILL_SET, HELP_POPULATE, HELP_PROBE, HELP_MAKE_PENDING
  } help_t;

  help_t help_op = HELP_QUIET;
  bit help_busy = 0;
  logic [QID_W-1:0] help_qid = '0;
  int help_limit = 0;
  int help_bank = 0;
  int help_set = 0;
  int help_tee = 0;
  int help_count = 0;
  logic [OP_W-1:0] help_opcode = '0;
  string help_text = "";
  logic [ADDR_W-1:0] help_addr = '0;
  logic [ADDR_W-1:0] help_lines[$];
  longint unsigned help_cycle = 0;

  initial forever begin
    wait (help_busy);
    case (help_op)
      HELP_ANSWERED: wait_answered_body(help_qid, help_limit, help_text);
      HELP_RESPONSES: wait_responses_body(help_limit);
      HELP_QUIET: wait_quiet_body(help_limit);
      HELP_WALKS_DONE: wait_walks_done_body(help_limit, help_cycle);
      HELP_CHECK_LOG: check_log_body(help_count != 0);
      HELP_FILL_SET: fill_set_body(help_bank, help_set, help_tee, help_opcode);
      HELP_POPULATE: populate_body(help_tee, help_count, help_set);
      HELP_PROBE: probe_lines_body(help_lines, help_count);
      HELP_MAKE_PENDING: make_pending_body(help_bank, help_set, help_tee, help_addr);
      default: ;
    endcase
    help_busy = 0;
  end

  task automatic run_helper(input help_t op);
    if (help_busy)
      fail("helper service entered twice");
    help_op = op;
    help_busy = 1;
    wait (!help_busy);
  endtask

  task automatic wait_answered(input logic [QID_W-1:0] qid, input int limit, input string what);
    help_qid = qid;
    help_limit = limit;
    help_text = what;
    run_helper(HELP_ANSWERED);
  endtask

  task automatic wait_responses(input int limit = 4000);
    help_limit = limit;
    run_helper(HELP_RESPONSES);
  endtask

  task automatic wait_quiet(input int limit = 6000);
    help_limit = limit;
    run_helper(HELP_QUIET);
  endtask

  task automatic wait_walks_done(input int limit, output longint unsigned done_cycle);
    help_limit = limit;
    run_helper(HELP_WALKS_DONE);
    done_cycle = help_cycle;
  endtask

  task automatic check_log(input bit exact);
    help_count = int'(exact);
    run_helper(HELP_CHECK_LOG);
  endtask

  task automatic fill_set(input int bank, input int set_index, input int tee, input logic [OP_W-1:0] op = OP_RD_SHARED);
    help_bank = bank;
    help_set = set_index;
    help_tee = tee;
    help_opcode = op;
    run_helper(HELP_FILL_SET);
  endtask

  task automatic populate(input int tee, input int count, input int salt = 0);
    help_tee = tee;
    help_count = count;
    help_set = salt;
    run_helper(HELP_POPULATE);
  endtask

  task automatic probe_lines(input logic [ADDR_W-1:0] lines[$], input int want_verdict);
    help_lines = lines;
    help_count = want_verdict;
    run_helper(HELP_PROBE);
  endtask

  task automatic make_pending(input int bank, input int set_index, input int tee, output logic [ADDR_W-1:0] victim);
    help_bank = bank;
    help_set = set_index;
    help_tee = tee;
    run_helper(HELP_MAKE_PENDING);
    victim = help_addr;
  endtask

  // Tests
  task automatic test_spread();
    logic [QID_W-1:0] first;
    logic [QID_W-1:0] last;
    real figure;

    sequence_begin("spread_full_rate");
    dcoh.latency_min = 10;
    dcoh.latency_max = 60;
    /* verilator unroll_disable */
    for (int index = 0; index < 8000; index++) begin
      int bank = index % BANKS;
      int tee = chance(5) ? 1 + random_below(8) : 1 + bank;
      int unsigned roll = random_below(100);
      logic [OP_W-1:0] op = roll < 40 ? OP_RD_SHARED : roll < 50 ? OP_RD_OWN : roll < 55 ? OP_EVICT
                          : roll < 75 ? OP_SNP_DATA : roll < 90 ? OP_SNP_CUR : OP_SNP_INV;
      logic [QID_W-1:0] qid;
      while (request_queue.size() >= 3)
        @(posedge core_clk);
      qid = send(op, tee, line_addr(bank, (index / BANKS) % SETS, 1 + random_below(16)));
      if (index == 1000)
        first = qid;
      if (index == 7000)
        last = qid;
    end
    wait_quiet();
    figure = 6000.0 / real'(qid_time[last] - qid_time[first]);
    $display("FIGURE spread_per_cycle %0.3f", figure);
    if (figure < 1.0)
      fail($sformatf("spread traffic transferred %0.3f requests per cycle", figure));
    sequence_end();

    sequence_begin("spread_log_contents");
    check_log(0);
    sequence_end();
  endtask

  task automatic test_workload();
    localparam int FOOTPRINT_SETS = 16;
    localparam int BASE_SET = 64;
    logic [QID_W-1:0] first;
    logic [QID_W-1:0] last;
    longint unsigned retries_before;
    real figure;

    sequence_begin("workload_prefill");
    /* verilator unroll_disable */
    for (int set_index = BASE_SET; set_index < BASE_SET + FOOTPRINT_SETS; set_index++)
      for (int bank = 0; bank < BANKS; bank++)
        for (int way = 0; way < WAYS; way++)
          void'(send(OP_RD_SHARED, 1 + way % 4, fresh_line(bank, set_index), 0, VERDICT_GRANT_ALLOC));
    wait_quiet();
    sequence_end();

    sequence_begin("workload_alloc30");
    dcoh.latency_min = WORKLOAD_L;
    dcoh.latency_max = WORKLOAD_L;
    completion_latency = WORKLOAD_L;
    dcoh.idle_noise = 0;
    request_noise = 0;
    ring.idle_noise = 0;
    retries_before = retries;
    /* verilator unroll_disable */
    for (int index = 0; index < 6000; index++) begin
      int bank = index % BANKS;
      int set_index = BASE_SET + (index / BANKS) % FOOTPRINT_SETS;
      int slot = index % 10;
      logic [QID_W-1:0] qid;
      while (request_queue.size() >= 2)
        @(posedge core_clk);
      if (slot == 0 || slot == 3 || slot == 6) begin
        qid = send((index / 10) % 2 ? OP_RD_OWN : OP_RD_SHARED, 1 + (index / 10) % 4, fresh_line(bank, set_index));
      end else if (slot == 9) begin
        qid = send(OP_SNP_DATA, 0, fresh_line(bank, set_index), 0, VERDICT_FILTERED);
      end else begin
        int base = entry_index(bank, set_index, 0);
        int start = random_below(WAYS);
        int way = -1;
        /* verilator unroll_disable */
        for (int step = 0; step < WAYS && way < 0; step++)
          if (entry_state[base + (start + step) % WAYS] != STATE_I)
            way = (start + step) % WAYS;
        if (way < 0)
          qid = send(OP_SNP_DATA, 0, fresh_line(bank, set_index));
        else if (slot == 2 || slot == 8)
          qid = send(OP_SNP_DATA, 0, entry_addr(base + way), 0, VERDICT_SNOOP_HIT);
        else if (slot == 5)
          qid = send(OP_SNP_CUR, 0, entry_addr(base + way), 0, VERDICT_SNOOP_HIT);
        else
          qid = send(OP_RD_SHARED, int'(entry_owner[base + way]), entry_addr(base + way), 0, VERDICT_GRANT_HIT);
      end
      if (index == 1000)
        first = qid;
      if (index == 5000)
        last = qid;
    end
    wait_quiet();
    figure = 4000.0 / real'(qid_time[last] - qid_time[first]);
    $display("FIGURE alloc30_per_cycle %0.3f", figure);
    $display("FIGURE alloc30_retry_responses %0d", retries - retries_before);
    $display("FIGURE alloc30_tracker_peak %0d", tid_in_use_peak);
    if (figure < 0.9)
      fail($sformatf("30%% allocating traffic transferred %0.3f requests per cycle", figure));
    completion_latency = -1;
    dcoh.idle_noise = 1;
    request_noise = 1;
    ring.idle_noise = 1;
    sequence_end();
  endtask

  task automatic test_ownership();
    logic [ADDR_W-1:0] lines[$];
    logic [OP_W-1:0] undefined[$] = '{4'h0, 4'h4, 4'h5, 4'h6, 4'h7, 4'h8, 4'hC, 4'hD, 4'hE, 4'hF};

    sequence_begin("ownership_reject_logged");
    /* verilator unroll_disable */
    for (int bank = 0; bank < BANKS; bank++) begin
      lines.push_back(fresh_line(bank, 10 + bank));
      void'(send(bank % 2 ? OP_RD_OWN : OP_RD_SHARED, 1, lines[bank], 0, VERDICT_GRANT_ALLOC));
    end
    wait_quiet();
    /* verilator unroll_disable */
    foreach (lines[index]) begin
      void'(send(OP_RD_SHARED, 2, lines[index], 12, VERDICT_REJECT));
      void'(send(OP_RD_OWN, 9, lines[index], 12, VERDICT_REJECT));
      void'(send(OP_EVICT, 15, lines[index], 12, VERDICT_REJECT));
    end
    wait_quiet();
    /* verilator unroll_disable */
    foreach (lines[index]) begin
      void'(send(OP_SNP_CUR, 0, lines[index], 4, VERDICT_SNOOP_HIT));
      void'(send(OP_RD_SHARED, 1, lines[index], 4, VERDICT_GRANT_HIT));
    end
    wait_quiet();
    check_log(1);
    sequence_end();

    sequence_begin("undefined_opcode_logged");
    /* verilator unroll_disable */
    foreach (undefined[index])
      void'(send(undefined[index], index, fresh_line(index % BANKS, 20 + index), 12, VERDICT_ERROR));
    wait_quiet();
    check_log(1);
    sequence_end();

    sequence_begin("log_order_per_source");
    /* verilator unroll_disable */
    for (int index = 0; index < 8; index++) begin
      if (index % 3 == 2) begin
        dcoh.inject(TID_W'(20 + index), 2'(index), TEE_W'(index), '0);
        wait_cycles(12);
      end else begin
        void'(send(OP_RD_SHARED, 3 + index, lines[index % BANKS], 0, VERDICT_REJECT));
        wait_cycles(12);
      end
    end
    wait_quiet();
    check_log(1);
    sequence_end();

    sequence_begin("log_loss_counting");
    /* verilator unroll_disable */
    for (int index = 0; index < 300; index++)
      void'(send(OP_RD_OWN, 4 + index % 8, lines[index % BANKS], 2, VERDICT_REJECT));
    wait_quiet();
    check_log(0);
    sequence_end();

    sequence_begin("log_back_to_back_one_bank");
    /* verilator unroll_disable */
    for (int index = 0; index < 6; index++)
      void'(send(OP_RD_SHARED, 5, lines[0], 0, VERDICT_REJECT));
    wait_quiet();
    check_log(0);
    sequence_end();
  endtask

  task automatic test_snoop();
    logic [OP_W-1:0] snoops[3] = '{OP_SNP_DATA, OP_SNP_INV, OP_SNP_CUR};
    logic [ADDR_W-1:0] victims[$];

    sequence_begin("snoop_every_state");
    /* verilator unroll_disable */
    foreach (snoops[kind]) begin
      /* verilator unroll_disable */
      for (int state = 1; state <= 3; state++) begin
        logic [ADDR_W-1:0] addr = fresh_line(kind, 30 + state);
        int tee = 2 + state;
        void'(send(state == 1 ? OP_RD_SHARED : OP_RD_OWN, tee, addr, 2, VERDICT_GRANT_ALLOC));
        if (state == 2)
          void'(send(OP_SNP_CUR, 0, addr, 2, VERDICT_SNOOP_HIT));
        void'(send(snoops[kind], 0, addr, 2, VERDICT_SNOOP_HIT));
        void'(send(OP_SNP_CUR, 0, addr, 2, snoops[kind] == OP_SNP_INV ? VERDICT_FILTERED : VERDICT_SNOOP_HIT));
        void'(send(OP_SNP_DATA, 0, addr, 2, snoops[kind] == OP_SNP_INV ? VERDICT_FILTERED : VERDICT_SNOOP_HIT));
        void'(send(OP_SNP_DATA, 0, addr, 2, snoops[kind] == OP_SNP_INV ? VERDICT_FILTERED : VERDICT_SNOOP_HIT));
      end
      void'(send(snoops[kind], 0, fresh_line(kind, 40), 2, VERDICT_FILTERED));
      void'(send(snoops[kind], 7, fresh_line(3, 40), 2, VERDICT_FILTERED));
    end
    wait_quiet();
    sequence_end();

    sequence_begin("snoop_after_device_changes");
    begin
      logic [ADDR_W-1:0] addr = fresh_line(2, 44);
      void'(send(OP_RD_SHARED, 6, addr, 2, VERDICT_GRANT_ALLOC));
      void'(send(OP_RD_OWN, 6, addr, 2, VERDICT_GRANT_HIT));
      void'(send(OP_SNP_CUR, 0, addr, 2, VERDICT_SNOOP_HIT));
      void'(send(OP_RD_SHARED, 6, addr, 2, VERDICT_GRANT_HIT));
      void'(send(OP_SNP_DATA, 0, addr, 2, VERDICT_SNOOP_HIT));
      void'(send(OP_RD_OWN, 6, addr, 2, VERDICT_GRANT_HIT));
      void'(send(OP_EVICT, 6, addr, 2, VERDICT_GRANT_HIT));
      void'(send(OP_SNP_DATA, 0, addr, 2, VERDICT_FILTERED));
      void'(send(OP_EVICT, 6, addr, 2, VERDICT_FILTERED));
    end
    wait_quiet();
    sequence_end();

    sequence_begin("snoop_on_pending_lines");
    dcoh.hold = 1;
    fill_set(1, 50, 3, OP_RD_OWN);
    wait_quiet();
    /* verilator unroll_disable */
    for (int index = 0; index < 3; index++)
      void'(send(OP_RD_SHARED, 4, fresh_line(1, 50), 0, VERDICT_GRANT_ALLOC));
    wait_responses();
    wait_cycles(20);
    /* verilator unroll_disable */
    foreach (pending[line])
      victims.push_back(ADDR_W'(line));
    if (victims.size() != 3)
      fail($sformatf("%0d pending lines, expected 3", victims.size()));
    /* verilator unroll_disable */
    foreach (victims[index])
      foreach (snoops[kind])
        void'(send(snoops[kind], 0, victims[index], 1, VERDICT_SNOOP_HIT));
    wait_responses(400);
    dcoh.hold = 0;
    dcoh.release_all();
    wait_quiet();
    probe_lines(victims, VERDICT_FILTERED);
    sequence_end();

    // Tags with every upper bit high in set 45 and low in set 46, so that every stored bit of
    // every way is seen at both values while the other ways of its word are rewritten
    sequence_begin("full_width_tags");
    begin
      logic [ADDR_W-1:0] lines[$];
      int owners[$];
      /* verilator unroll_disable */
      for (int bank = 0; bank < BANKS; bank++)
        for (int way = 0; way < WAYS; way++)
          for (int half = 0; half < 2; half++) begin
            lines.push_back(line_addr(bank, 45 + half, half == 0 ? (longint'(36'hF_FFFF_FFF0) | way) : longint'(way)));
            owners.push_back(1 + (way + bank) % 3);
          end
      /* verilator unroll_disable */
      foreach (lines[index])
        void'(send(OP_RD_SHARED, owners[index], lines[index], 0, VERDICT_GRANT_ALLOC));
      wait_quiet();
      /* verilator unroll_disable */
      foreach (lines[index])
        void'(send(OP_RD_OWN, owners[index], lines[index], 0, VERDICT_GRANT_HIT));
      wait_quiet();
      probe_lines(lines, VERDICT_SNOOP_HIT);
      /* verilator unroll_disable */
      foreach (lines[index])
        void'(send(OP_SNP_DATA, 0, lines[index], 0, VERDICT_SNOOP_HIT));
      wait_quiet();
      /* verilator unroll_disable */
      foreach (lines[index])
        void'(send(OP_EVICT, owners[index], lines[index], 0, VERDICT_GRANT_HIT));
      wait_quiet();
      probe_lines(lines, VERDICT_FILTERED);
    end
    sequence_end();
  endtask

  task automatic test_evict();
    logic [ADDR_W-1:0] victims[$];
    logic [ADDR_W-1:0] first;
    logic [ADDR_W-1:0] second;
    logic [QID_W-1:0] waiting;
    logic [QID_W-1:0] snoop;
    longint unsigned allocations = 0;
    longint unsigned retries_before;

    sequence_begin("evict_with_completions");
    dcoh.latency_min = 3;
    dcoh.latency_max = 70;
    /* verilator unroll_disable */
    for (int index = 0; index < 8; index++)
      fill_set(index % BANKS, 60 + index, 1 + index % 3, index % 2 ? OP_RD_OWN : OP_RD_SHARED);
    wait_quiet();
    /* verilator unroll_disable */
    for (int index = 0; index < 80; index++)
      void'(send(index % 3 ? OP_RD_SHARED : OP_RD_OWN, 4 + index % 4, fresh_line(index % BANKS, 60 + index % 8),
                 random_below(3)));
    wait_quiet();
    sequence_end();

    sequence_begin("completion_mismatch_and_status");
    dcoh.hold = 1;
    fill_set(2, 70, 5);
    wait_quiet();
    /* verilator unroll_disable */
    for (int index = 0; index < 6; index++)
      void'(send(OP_RD_SHARED, 6, fresh_line(2, 70), 2, VERDICT_GRANT_ALLOC));
    wait_responses();
    wait_cycles(30);
    victims.delete();
    /* verilator unroll_disable */
    foreach (pending[line])
      victims.push_back(ADDR_W'(line));
    if (victims.size() != 6 || tid_in_use != 6)
      fail($sformatf("%0d pending lines and %0d commands, expected 6", victims.size(), tid_in_use));
    dcoh.hold = 0;
    /* verilator unroll_disable */
    foreach (victims[index]) begin
      case (index)
        0: void'(dcoh.corrupt_line(victims[index], 2'd0, 4'h1, 5'h00));
        1: void'(dcoh.corrupt_line(victims[index], 2'd0, 4'h0, 5'h10));
        2: void'(dcoh.corrupt_line(victims[index], 2'd1, 4'h0, 5'h00));
        3: void'(dcoh.corrupt_line(victims[index], 2'd2, 4'h0, 5'h00));
        4: void'(dcoh.corrupt_line(victims[index], 2'd3, 4'h0, 5'h00));
        default: void'(dcoh.corrupt_line(victims[index], 2'd2, 4'h8, 5'h01));
      endcase
      void'(dcoh.release_line(victims[index], cycle + 2));
      wait_cycles(20);
    end
    wait_quiet();
    check_log(1);
    probe_lines(victims, VERDICT_FILTERED);
    sequence_end();

    sequence_begin("completion_for_no_command");
    /* verilator unroll_disable */
    foreach (victims[index]) begin
      logic [TID_W-1:0] tids[6] = '{5'd0, 5'd7, 5'd23, 5'd24, 5'd30, 5'd31};
      dcoh.inject(tids[index], 2'(index), TEE_W'(9 + index), 5'(index));
      wait_cycles(20);
    end
    wait_cycles(20);
    check_log(1);
    sequence_end();

    sequence_begin("completion_before_command_sent");
    dcoh.ready_block = 1;
    fill_set(3, 80, 6);
    wait_responses();
    void'(send(OP_RD_SHARED, 7, fresh_line(3, 80), 0, VERDICT_GRANT_ALLOC));
    wait_responses();
    wait_cycles(20);
    /* verilator unroll_disable */
    foreach (pending[line])
      first = ADDR_W'(line);
    void'(send(OP_SNP_DATA, 0, first, 0, VERDICT_SNOOP_HIT));
    /* verilator unroll_disable */
    for (int batch = 0; batch < 3; batch++) begin
      /* verilator unroll_disable */
      for (int tid = batch * 8; tid < batch * 8 + 8; tid++) begin
        dcoh.inject(TID_W'(tid), '0, TEE_W'(6), first[ADDR_LOW_W-1:0]);
        wait_cycles(12);
      end
      check_log(1);
    end
    if (!pending.exists(longint'(first)))
      fail("a completion before the command was sent retired the line");
    dcoh.ready_block = 0;
    wait_quiet();
    probe_lines('{first}, VERDICT_FILTERED);
    sequence_end();

    sequence_begin("wait_slot_and_retry");
    dcoh.hold = 1;
    make_pending(0, 90, 2, first);
    make_pending(0, 91, 2, second);
    waiting = send(OP_RD_SHARED, 2, first, 0);
    wait_cycles(30);
    if (qid_verdict[waiting] >= 0)
      fail("device request to a pending line answered before the completion");
    void'(send(OP_RD_OWN, 2, first, 0, VERDICT_RETRY));
    void'(send(OP_RD_SHARED, 3, second, 2, VERDICT_RETRY));
    snoop = send(OP_SNP_DATA, 0, first, 2, VERDICT_SNOOP_HIT);
    wait_answered(snoop, 40, "snoop of a line whose request waits");
    wait_cycles(10);
    if (qid_verdict[waiting] >= 0)
      fail("waiting request answered before the completion");
    void'(dcoh.release_line(first, cycle + 2));
    wait_answered(waiting, 200, "waiting request after the completion");
    expect_verdict(waiting, VERDICT_GRANT_ALLOC, "waiting request after the completion");
    dcoh.hold = 0;
    dcoh.release_all();
    wait_quiet();
    sequence_end();

    sequence_begin("tracker_full_retry");
    retries_before = retries;
    dcoh.hold = 1;
    /* verilator unroll_disable */
    for (int bank = 0; bank < BANKS; bank++)
      fill_set(bank, 100, 1);
    wait_quiet();
    /* verilator unroll_disable */
    for (int index = 0; index < 48; index++)
      void'(send(OP_RD_SHARED, 2, fresh_line(index % BANKS, 100), 2));
    wait_responses();
    wait_cycles(50);
    if (tid_in_use > TRACKER_DEPTH || tracker_load() > TRACKER_DEPTH)
      fail($sformatf("%0d tracker entries in use", tracker_load()));
    if (retries == retries_before)
      fail("no RETRY with every tracker entry held");
    note($sformatf("%0d evictions held, %0d RETRY answers", tracker_load(), retries - retries_before));
    dcoh.hold = 0;
    dcoh.release_all();
    wait_quiet();
    sequence_end();

    sequence_begin("backpressure_random");
    rsp_ready_percent = 40;
    dcoh.ready_percent = 30;
    dcoh.latency_min = 1;
    dcoh.latency_max = 80;
    traffic_set_base = 120;
    traffic_sets = 4;
    traffic_tags = 20;
    random_traffic(3000);
    rsp_ready_percent = 100;
    dcoh.ready_percent = 100;
    wait_quiet();
    check_log(0);
    sequence_end();

    // Forty evictions spread over the banks with every completion held take all 24 tracker
    // entries, the reserved ones included, and only the last 16 allocations get RETRY
    sequence_begin("tracker_every_index");
    dcoh.latency_min = 4;
    dcoh.latency_max = 4;
    /* verilator unroll_disable */
    for (int set_index = 140; set_index < 150; set_index++)
      for (int bank = 0; bank < BANKS; bank++)
        fill_set(bank, set_index, 1);
    wait_quiet();
    retries_before = retries;
    dcoh.hold = 1;
    /* verilator unroll_disable */
    for (int set_index = 140; set_index < 150; set_index++)
      for (int bank = 0; bank < BANKS; bank++)
        void'(send(OP_RD_SHARED, 2, fresh_line(bank, set_index), 2));
    wait_responses();
    wait_cycles(20);
    if (tid_in_use != TRACKER_DEPTH || retries - retries_before != 40 - TRACKER_DEPTH)
      fail($sformatf("%0d tracker indices in use and %0d RETRY answers after 40 evictions", tid_in_use,
                     retries - retries_before));
    dcoh.hold = 0;
    dcoh.release_all();
    wait_quiet();
    sequence_end();
  endtask

  task automatic test_walk();
    logic [ADDR_W-1:0] lines[$];
    logic [QID_W-1:0] parked[$];
    logic [31:0] status;
    longint unsigned done_cycle;
    longint unsigned flushes_before;
    int expected_flushes;

    sequence_begin("walk_flush_order");
    dcoh.latency_min = 4;
    dcoh.latency_max = 40;
    /* verilator unroll_disable */
    for (int tee = 1; tee <= 4; tee++)
      populate(tee, 60);
    owned_lines(3, lines);
    expected_flushes = lines.size();
    flushes_before = flushes_seen;
    set_tee(3, TEE_LOCKED);
    wait_walks_done(20000, done_cycle);
    wait_quiet();
    if (flushes_seen - flushes_before != expected_flushes)
      fail($sformatf("%0d lock flush commands for %0d lines", flushes_seen - flushes_before, expected_flushes));
    probe_lines(lines, VERDICT_FILTERED);
    sequence_end();

    sequence_begin("walk_hold_park_retry");
    populate(5, 80);
    dcoh.hold = 1;
    set_tee(5, TEE_LOCKED);
    /* verilator unroll_disable */
    for (int index = 0; index < PARK_DEPTH; index++)
      parked.push_back(send(index % 2 ? OP_RD_OWN : OP_RD_SHARED, 5, fresh_line(index % BANKS, 200 + index), 0));
    /* verilator unroll_disable */
    for (int index = 0; index < 4; index++)
      void'(send(OP_RD_SHARED, 5, fresh_line(index % BANKS, 210), 0, VERDICT_RETRY));
    owned_lines(1, lines);
    /* verilator unroll_disable */
    for (int index = 0; index < 8; index++) begin
      void'(send(OP_SNP_DATA, 0, lines[index], 0, VERDICT_SNOOP_HIT));
      void'(send(OP_SNP_CUR, 0, fresh_line(index % BANKS, 220), 0, VERDICT_FILTERED));
    end
    wait_cycles(60);
    reg_read(REG_STATUS, status);
    check_status_word(status);
    if (!status[1] || status[5:2] != 4'd5)
      fail($sformatf("STATUS %08x during the walk of TEE 5", status));
    /* verilator unroll_disable */
    foreach (parked[index])
      if (qid_verdict[parked[index]] >= 0)
        fail($sformatf("parked qid %0d answered during the walk", parked[index]));
    reg_check(REG_RETRY_COUNT, 32'd4);
    reg_write(REG_RETRY_COUNT, 32'hFFFF_FFFF);
    reg_check(REG_RETRY_COUNT, 32'd0);
    dcoh.hold = 0;
    dcoh.release_all();
    wait_walks_done(20000, done_cycle);
    wait_quiet();
    /* verilator unroll_disable */
    foreach (parked[index]) begin
      expect_verdict(parked[index], VERDICT_GRANT_ALLOC, "parked request replayed");
      if (index > 0 && qid_time[parked[index]] + qid_latency[parked[index]] <= qid_time[parked[index - 1]] + qid_latency[parked[index - 1]])
        fail("parked requests answered out of order");
    end
    sequence_end();

    sequence_begin("walk_two_tees_in_one_walk");
    populate(2, 30, 1);
    populate(7, 30, 2);
    populate(9, 40, 3);
    dcoh.hold = 1;
    flush_tee_order.delete();
    set_tee(9, TEE_LOCKED);
    set_tee(7, TEE_LOCKED);
    set_tee(2, TEE_LOCKED);
    parked.delete();
    /* verilator unroll_disable */
    for (int index = 0; index < 4; index++)
      parked.push_back(send(OP_RD_SHARED, 2, fresh_line(index, 230), 0));
    reg_read(REG_STATUS, status);
    check_status_word(status);
    if ((status[31:16] & 16'h0084) != 16'h0084 || !status[1])
      fail($sformatf("STATUS %08x with TEEs 2, 7 and 9 locked", status));
    check_replay_order = 1;
    dcoh.hold = 0;
    dcoh.release_all();
    wait_walks_done(30000, done_cycle);
    wait_quiet();
    if (flush_tee_order.size() != 3 || flush_tee_order[0] != 9 || flush_tee_order[1] != 2 || flush_tee_order[2] != 7)
      fail($sformatf("walks ran in TEE order %p, expected 9, 2, 7", flush_tee_order));
    /* verilator unroll_disable */
    foreach (parked[index])
      expect_verdict(parked[index], VERDICT_GRANT_ALLOC, "request parked across three walks");
    sequence_end();

    sequence_begin("walk_run_exit_again");
    set_tee(6, TEE_RUN);
    populate(6, 40, 4);
    owned_lines(6, lines);
    dcoh.hold = 1;
    set_tee(6, TEE_LOCKED);
    set_tee(6, TEE_RUN);
    set_tee(6, TEE_UNLOCKED);
    reg_read(REG_STATUS, status);
    check_status_word(status);
    if (!status[1] || status[5:2] != 4'd6)
      fail($sformatf("STATUS %08x after TEE 6 left run during its own walk", status));
    dcoh.hold = 0;
    dcoh.release_all();
    wait_walks_done(30000, done_cycle);
    wait_quiet();
    probe_lines(lines, VERDICT_FILTERED);
    sequence_end();

    sequence_begin("walk_leaves_no_line");
    /* verilator unroll_disable */
    for (int tee = 1; tee <= 9; tee++) begin
      if (tee == 3 || tee == 5 || tee == 2 || tee == 7 || tee == 9 || tee == 6) begin
        owned_lines(tee, lines);
        /* verilator unroll_disable */
        foreach (lines[index])
          if (entry_since[entry_index(bank_of(lines[index]), set_of(lines[index]), find_way(lines[index]))] < trigger_start[tee])
            fail($sformatf("line %h of walked TEE %0d remains", lines[index], tee));
      end
    end
    sequence_end();

    sequence_begin("lock_write_to_locked_tee");
    /* verilator unroll_disable */
    for (int tee = 0; tee < TEES; tee++)
      if (tee_state[tee] == TEE_LOCKED)
        populate(tee, 8, 13);
    flushes_before = flushes_seen;
    /* verilator unroll_disable */
    for (int tee = 0; tee < TEES; tee++)
      if (tee_state[tee] == TEE_LOCKED)
        set_tee(tee, TEE_LOCKED);
    reg_check(REG_STATUS, 32'h0000_0001);
    check_tee_table();
    wait_quiet();
    if (flushes_seen != flushes_before)
      fail($sformatf("%0d lock flush commands after writes of LOCKED to locked TEEs", flushes_seen - flushes_before));
    sequence_end();

    // A device request of the TEE waits in a bank queue behind held responses while the lock
    // write takes effect, and the walker must not flush before that request is answered. A
    // core reset starts each case, so that the queue entry of the request is known (the
    // snoops ahead of it take the entries below), and ends the walk once the request is answered.
    sequence_begin("walk_waits_for_queued_requests");
    begin
      logic [OP_W-1:0] device_ops[3] = '{OP_RD_SHARED, OP_RD_OWN, OP_EVICT};
      /* verilator unroll_disable */
      for (int trial = 0; trial < 3 * BANKS * BANK_QUEUE_DEPTH; trial++) begin
        int bank = trial % BANKS;
        int entry = (trial / BANKS) % BANK_QUEUE_DEPTH;
        logic [OP_W-1:0] op = device_ops[trial / (BANKS * BANK_QUEUE_DEPTH)];
        logic [ADDR_W-1:0] target;
        logic [QID_W-1:0] queued;
        core_reset_pulse(RESET_NS);
        wait_core_ready();
        void'(send(OP_RD_SHARED, 10, fresh_line(0, 0), 0, VERDICT_GRANT_ALLOC));
        target = fresh_line(bank, 100);
        if (op == OP_EVICT)
          void'(send(OP_RD_OWN, 10, target, 0, VERDICT_GRANT_ALLOC));
        wait_quiet();
        rsp_block = 1;
        /* verilator unroll_disable */
        for (int count = 0; count <= entry; count++)
          void'(send(OP_SNP_DATA, 0, fresh_line(bank, 100), 0, VERDICT_FILTERED));
        queued = send(op, 10, target, 0);
        wait_cycles(20);
        if (!qid_valid[queued] || qid_verdict[queued] >= 0)
          fail($sformatf("request for queue entry %0d of bank %0d not held in the queue", entry, bank));
        set_tee(10, TEE_LOCKED);
        wait_cycles(60);
        rsp_block = 0;
        wait_answered(queued, 200, "request queued before the lock write");
        expect_verdict(queued, op == OP_EVICT ? VERDICT_GRANT_HIT : VERDICT_GRANT_ALLOC, "request queued before the lock write");
        wait_cycles(40);
      end
    end
    core_reset_pulse(RESET_NS);
    wait_core_ready();
    check_clean_core();
    sequence_end();

    // Writes to TEE 12's line in each set while the walker passes the set, four times for the
    // four lines of TEE 11. Ways 0 to 2 share one SRAM word, so a pass that read the set while
    // a write was still buffered would undo that write or bring back a flushed line.
    sequence_begin("walk_meets_set_traffic");
    begin
      logic [ADDR_W-1:0] walked_lines[$];
      logic [ADDR_W-1:0] busy_lines[$];
      /* verilator unroll_disable */
      for (int round = 0; round < 5; round++) begin
        /* verilator unroll_disable */
        for (int set_index = 0; set_index < 4; set_index++) begin
          /* verilator unroll_disable */
          for (int bank = 0; bank < BANKS; bank++) begin
            logic [ADDR_W-1:0] addr = fresh_line(bank, set_index);
            void'(send(OP_RD_SHARED, round == 1 ? 12 : 11, addr, 0, VERDICT_GRANT_ALLOC));
            if (round == 1)
              busy_lines.push_back(addr);
            else
              walked_lines.push_back(addr);
          end
        end
      end
      wait_quiet();
      fork
        set_tee(11, TEE_LOCKED);
        begin
          /* verilator unroll_disable */
          for (int index = 0; index < 1000; index++) begin
            bit own = (index / busy_lines.size()) % 2 == 0;
            while (request_queue.size() >= 2)
              @(posedge core_clk);
            void'(send(own ? OP_RD_OWN : OP_SNP_DATA, own ? 12 : 0, busy_lines[index % busy_lines.size()], 0,
                       own ? VERDICT_GRANT_HIT : VERDICT_SNOOP_HIT));
          end
        end
      join
      wait_walks_done(20000, done_cycle);
      wait_quiet();
      probe_lines(busy_lines, VERDICT_SNOOP_HIT);
      probe_lines(walked_lines, VERDICT_FILTERED);
    end
    sequence_end();

    // The walker reaches a set whose write waits in the write buffer while snoops keep the
    // bank busy. A core reset starts each case so that the buffer entry of that write is
    // known, and the walk starts when TEE 10's request in another bank's wait slot is
    // answered. TEE 10's line and the written line of TEE 12 share one SRAM word. The
    // allocation just before the write leaves the buffer in the one cycle in which req_ready
    // falls for that request's delayed response.
    sequence_begin("walk_meets_buffered_write");
    /* verilator unroll_disable */
    for (int trial = 0; trial < BANKS * 3; trial++) begin
      int bank = trial % BANKS;
      int entry = trial / BANKS;
      logic [ADDR_W-1:0] pending_line;
      logic [ADDR_W-1:0] written;
      logic [QID_W-1:0] drain;
      core_reset_pulse(RESET_NS);
      wait_core_ready();
      dcoh.hold = 1;
      make_pending((bank + 2) % BANKS, 5, 13, pending_line);
      drain = send(OP_RD_SHARED, 10, pending_line, 0);
      void'(send(OP_RD_SHARED, 10, fresh_line(bank, 0), 0, VERDICT_GRANT_ALLOC));
      written = fresh_line(bank, 0);
      void'(send(OP_RD_SHARED, 12, written, 0, VERDICT_GRANT_ALLOC));
      /* verilator unroll_disable */
      for (int index = 0; index < entry; index++)
        void'(send(OP_RD_SHARED, 12, fresh_line(bank, 1), 0, VERDICT_GRANT_ALLOC));
      wait_responses();
      set_tee(10, TEE_LOCKED);
      if (qid_verdict[drain] >= 0)
        fail("request to a pending line answered before its completion");
      void'(send(OP_RD_SHARED, 12, fresh_line(bank, 1), 0, VERDICT_GRANT_ALLOC));
      void'(send(OP_RD_OWN, 12, written, 0, VERDICT_GRANT_HIT));
      /* verilator unroll_disable */
      for (int index = 0; index < 70; index++)
        void'(send(OP_SNP_DATA, 0, fresh_line(bank, 2 + index), 0, VERDICT_FILTERED));
      void'(dcoh.release_line(pending_line, cycle + 6));
      wait_responses();
      expect_verdict(drain, VERDICT_GRANT_ALLOC, "request that holds the walk");
      probe_lines('{written}, VERDICT_SNOOP_HIT);
    end
    core_reset_pulse(RESET_NS);
    dcoh.hold = 0;
    wait_core_ready();
    check_clean_core();
    sequence_end();

    // The walker waits at set 0 of the bank for a reserved tracker entry, while the other TEE's
    // line in the walked line's SRAM word is made M. One completion then refills the bank in
    // each cycle around that write, and the pass must still read the written word. A core
    // reset ends each walk.
    sequence_begin("walk_pass_waits_for_busy_set");
    /* verilator unroll_disable */
    for (int trial = 0; trial < BANKS * 5; trial++) begin
      int bank = trial / 5;
      int offset = trial % 5;
      logic [ADDR_W-1:0] walked_line;
      logic [ADDR_W-1:0] kept_line;
      logic [ADDR_W-1:0] freed_line;
      logic [QID_W-1:0] qid;
      longint unsigned planned;
      longint unsigned retries_before;
      core_reset_pulse(RESET_NS);
      wait_core_ready();
      walked_line = fresh_line(bank, 0);
      kept_line = fresh_line(bank, 0);
      void'(send(OP_RD_SHARED, 3, walked_line, 0, VERDICT_GRANT_ALLOC));
      void'(send(OP_RD_SHARED, 4, kept_line, 0, VERDICT_GRANT_ALLOC));
      /* verilator unroll_disable */
      for (int set_index = 1; set_index <= 19; set_index++)
        fill_set(bank, set_index, 5);
      wait_quiet();

      // Empty the bank's reserve: 18 evictions take it and the free entries, the 19th gets RETRY
      retries_before = retries;
      dcoh.hold = 1;
      /* verilator unroll_disable */
      for (int set_index = 1; set_index <= 19; set_index++)
        void'(send(OP_RD_SHARED, 5, fresh_line(bank, set_index), 2));
      wait_responses();
      wait_cycles(20);
      if (retries - retries_before != 1 || tid_in_use != 18)
        fail($sformatf("%0d RETRY answers and %0d indices in use after 19 evictions in bank %0d", retries - retries_before,
                       tid_in_use, bank));
      freed_line = '0;
      /* verilator unroll_disable */
      foreach (pending[line])
        freed_line = ADDR_W'(line);

      set_tee(3, TEE_LOCKED);
      wait_cycles(100);
      if (flush_sent.exists(longint'(walked_line)))
        fail("walked line flushed while its bank had no reserved entry");
      send_with_completion(OP_RD_OWN, 4, kept_line, freed_line, offset, qid, planned);
      wait_answered(qid, 100, "RD_OWN of the other TEE's line beside the walked line");
      expect_verdict(qid, VERDICT_GRANT_HIT, "RD_OWN of the other TEE's line beside the walked line");
      check_planned($sformatf("bank %0d offset %0d", bank, offset), qid, planned, freed_line, offset);
      wait_flush_sent(walked_line, 200, "walk of TEE 3");
      wait_cycles(20);
      void'(send(OP_SNP_CUR, 0, kept_line, 0, VERDICT_SNOOP_HIT));
      wait_responses();
    end
    core_reset_pulse(RESET_NS);
    dcoh.hold = 0;
    wait_core_ready();
    check_clean_core();
    sequence_end();

    // A grant of the walked TEE's line in set 0 waits in each response queue entry of each
    // bank in turn, behind a held port register and spare. The walker must not read the set
    // until the grant has left the queue, or its flush could reach the port with the grant.
    // A lone queued command is offered every other cycle, and the lock write reaches the core
    // at a ring clock edge, so each place is tried with four release times.
    sequence_begin("walk_waits_for_queued_grant");
    /* verilator unroll_disable */
    for (int trial = 0; trial < 4 * BANKS * RSP_QUEUE_DEPTH; trial++) begin
      int bank = (trial / 4) / RSP_QUEUE_DEPTH;
      int entry = (trial / 4) % RSP_QUEUE_DEPTH;
      int phase = trial % 4;
      int other = (bank + 1) % BANKS;
      logic [ADDR_W-1:0] granted;
      logic [QID_W-1:0] grant;
      core_reset_pulse(RESET_NS);
      wait_core_ready();
      wait_cycles(12);
      rsp_block = 1;
      wait_cycles(2);
      void'(send(OP_SNP_DATA, 0, fresh_line(other, 190), 0, VERDICT_FILTERED));
      void'(send(OP_SNP_DATA, 0, fresh_line(other, 191), 0, VERDICT_FILTERED));
      /* verilator unroll_disable */
      for (int index = 0; index < entry; index++)
        void'(send(OP_SNP_DATA, 0, fresh_line(bank, 192 + index), 0, VERDICT_FILTERED));
      wait_sent();
      wait_cycles(12);
      rsp_block = 0;
      wait_quiet();
      wait_cycles(12);

      rsp_block = 1;
      wait_cycles(2);
      void'(send(OP_SNP_DATA, 0, fresh_line(other, 200), 0, VERDICT_FILTERED));
      void'(send(OP_SNP_DATA, 0, fresh_line(other, 201), 0, VERDICT_FILTERED));
      granted = fresh_line(bank, 0);
      grant = send(OP_RD_SHARED, 6, granted, 0, VERDICT_GRANT_ALLOC);
      wait_sent();
      wait_cycles(12);
      set_tee(6, TEE_LOCKED);
      wait_cycles(200 + phase);
      rsp_block = 0;
      wait_answered(grant, 40, "grant held in the response queue");
      wait_flush_sent(granted, 400, "walk of TEE 6");
      if (flush_sent.exists(longint'(granted)) && flush_sent[longint'(granted)] <= answered_at(grant))
        fail($sformatf("bank %0d queue entry %0d: lock flush of the granted line at cycle %0d, its grant at %0d", bank, entry,
                       flush_sent[longint'(granted)], answered_at(grant)));
    end
    core_reset_pulse(RESET_NS);
    wait_core_ready();
    check_clean_core();
    sequence_end();

    // The walk of TEE 0 stalls on its held flush commands, so that every flush started after
    // it stays in the pending mask. A core reset then ends the walks.
    sequence_begin("flush_start_every_tee");
    core_reset_pulse(RESET_NS);
    wait_core_ready();
    check_clean_core();
    begin
      logic [1:0] quiet_steps[3] = '{TEE_ERROR, TEE_RUN, TEE_RUN};
      /* verilator unroll_disable */
      foreach (quiet_steps[step]) begin
        /* verilator unroll_disable */
        for (int tee = 0; tee < TEES; tee++) begin
          set_tee(tee, quiet_steps[step]);
          if (tee % 8 == 7)
            reg_check(REG_STATUS, 32'h0000_0001);
        end
      end
    end
    check_tee_table();
    /* verilator unroll_disable */
    for (int round = 0; round < 2; round++) begin
      /* verilator unroll_disable */
      for (int bank = 0; bank < BANKS; bank++)
        fill_set(bank, 0, 0);
      wait_quiet();
      dcoh.hold = 1;
      /* verilator unroll_disable */
      for (int tee = 0; tee < TEES; tee++) begin
        if (round == 0)
          set_tee(tee, tee % 2 ? TEE_ERROR : TEE_UNLOCKED);
        else
          set_tee(tee, TEE_LOCKED);
      end
      reg_read(REG_STATUS, status);
      check_status_word(status);
      if (status != 32'hFFFF_0003)
        fail($sformatf("STATUS %08x after every TEE %0s, expected ffff0003", status, round == 0 ? "left RUN" : "was locked"));
      check_tee_table();
      core_reset_pulse(RESET_NS);
      dcoh.hold = 0;
      wait_core_ready();
      check_clean_core();
      if (round == 0) begin
        /* verilator unroll_disable */
        for (int tee = 1; tee < TEES; tee += 2)
          set_tee(tee, TEE_ERROR);
      end
    end
    sequence_end();
  endtask

  task automatic test_ring();
    logic [31:0] data;
    logic [7:0] undefined_registers[$] = '{8'h03, 8'h04, 8'h0F, 8'h24, 8'h2F, 8'h30, 8'h40, 8'h7F, 8'h80, 8'hFF};
    logic [7:0] bad_commands[$] = '{8'h02, 8'h03, 8'h7F, 8'h80, 8'hFF};
    logic [7:0] other_nodes[$] = '{8'h00, 8'h02, 8'h7F, 8'hFF};
    int lengths[$] = '{1, 2, 6, 7, 8, 12};

    sequence_begin("ring_registers");
    reg_check(REG_ID, ID_VALUE);
    reg_expect(RING_WRITE, REG_ID, 32'h1234_5678, 8'h01, data);
    reg_read(REG_STATUS, data);
    check_status_word(data);
    if (data[15:6] != 0)
      fail($sformatf("STATUS %08x has unlisted bits set", data));
    reg_expect(RING_WRITE, REG_STATUS, '1, 8'h01, data);
    reg_check(REG_RETRY_COUNT, '0);
    reg_write(REG_RETRY_COUNT, '1);
    reg_check(REG_RETRY_COUNT, '0);
    /* verilator unroll_disable */
    for (int tee = 0; tee < TEES; tee++) begin
      set_tee(tee, TEE_ERROR);
      reg_check(REG_TEE_STATE + 8'(tee), 32'(TEE_ERROR));
    end
    /* verilator unroll_disable */
    for (int tee = 0; tee < TEES; tee++) begin
      logic [7:0] status;
      bit got;
      tee_write(tee, TEE_UNLOCKED, status, got);
      reg_check(REG_TEE_STATE + 8'(tee), '0);
    end
    reg_write(REG_TEE_STATE + 8'd4, 32'hFFFF_FFF3);
    tee_state[4] = TEE_ERROR;
    reg_check(REG_TEE_STATE + 8'd4, 32'(TEE_ERROR));
    reg_write(REG_TEE_STATE + 8'd4, 32'hFFFF_FFFC);
    tee_state[4] = TEE_UNLOCKED;
    reg_check(REG_TEE_STATE + 8'd4, '0);
    reg_check(REG_LOG_STATUS, '0);
    reg_expect(RING_WRITE, REG_LOG_STATUS, '1, 8'h01, data);
    reg_expect(RING_WRITE, REG_LOG_LOW, '1, 8'h01, data);
    reg_expect(RING_WRITE, REG_LOG_HIGH, '1, 8'h01, data);
    reg_expect(RING_READ, REG_LOG_POP, '0, 8'h01, data);
    reg_write(REG_LOG_POP, '0);
    /* verilator unroll_disable */
    foreach (undefined_registers[index]) begin
      reg_expect(RING_READ, undefined_registers[index], '0, 8'h01, data);
      reg_expect(RING_WRITE, undefined_registers[index], '1, 8'h01, data);
    end
    /* verilator unroll_disable */
    foreach (bad_commands[index]) begin
      reg_expect(bad_commands[index], REG_ID, '0, 8'h02, data);
      reg_expect(bad_commands[index], REG_TEE_STATE + 8'd1, 32'h3, 8'h02, data);
    end
    reg_check(REG_TEE_STATE + 8'd1, '0);
    sequence_end();

    sequence_begin("ring_forwarding");
    /* verilator unroll_disable */
    foreach (other_nodes[node])
      foreach (lengths[length]) begin
        logic [7:0] bytes[$];
        bytes.push_back(other_nodes[node]);
        /* verilator unroll_disable */
        for (int index = 1; index < lengths[length]; index++)
          bytes.push_back(8'($urandom));
        ring.send_silent(bytes, 4);
      end
    ring.wait_cycles(20);
    reg_check(REG_ID, ID_VALUE);
    sequence_end();

    sequence_begin("ring_short_frames");
    /* verilator unroll_disable */
    for (int length = 1; length < 7; length++) begin
      logic [7:0] bytes[$] = '{8'h01, 8'h01, REG_TEE_STATE + 8'd5, 8'h03, 8'h00, 8'h00};
      bytes = bytes[0:length - 1];
      ring.send_silent(bytes, 40);
    end
    reg_check(REG_TEE_STATE + 8'd5, '0);
    sequence_end();

    sequence_begin("ring_long_frame");
    begin
      logic [7:0] status;
      bit got;
      reg_access(RING_WRITE, REG_TEE_STATE + 8'd5, 32'h3, status, data, got, 3);
      if (!got || status != 8'h00)
        fail("write in a 10-byte frame not answered as done");
      tee_state[5] = TEE_ERROR;
      reg_check(REG_TEE_STATE + 8'd5, 32'h3);
      reg_access(RING_READ, REG_ID, 32'h0, status, data, got, 5);
      if (!got || status != 8'h00 || data != ID_VALUE)
        fail("read in a 12-byte frame");
    end
    sequence_end();

    sequence_begin("ring_frame_while_busy");
    begin
      logic [7:0] status;
      bit got;
      fork
        reg_access(RING_WRITE, REG_TEE_STATE + 8'd9, 32'h3, status, data, got);
        begin
          ring.wait_cycles(1);
          ring.send_bytes('{8'h01, 8'h01, REG_TEE_STATE + 8'd10, 8'h03, 8'h00, 8'h00, 8'h00}, 2);
        end
      join
      if (!got || status != 8'h00)
        fail("first of two back-to-back frames not answered");
      tee_state[9] = TEE_ERROR;
      ring.wait_cycles(60);
      reg_check(REG_TEE_STATE + 8'd9, 32'h3);
      reg_check(REG_TEE_STATE + 8'd10, 32'h0);
    end
    sequence_end();

    // Two values that start no flush, written in rising and then in falling TEE order. A write
    // that also reached another entry leaves that entry with the value of the last write.
    sequence_begin("tee_table_every_entry");
    /* verilator unroll_disable */
    for (int round = 0; round < 2; round++) begin
      /* verilator unroll_disable */
      for (int step = 0; step < TEES; step++) begin
        int tee = round == 0 ? step : TEES - 1 - step;
        set_tee(tee, tee % 2 == round ? TEE_ERROR : TEE_UNLOCKED);
      end
      check_tee_table();
    end
    reg_check(REG_STATUS, 32'h0000_0001);
    sequence_end();

    // Two short write frames leave the ring's data register holding write data for
    // TEE_STATE[11]. The core must start clean from the reset that follows.
    sequence_begin("core_reset_after_short_frames");
    /* verilator unroll_disable */
    for (int frame = 0; frame < 2; frame++)
      ring.send_silent('{8'h01, RING_WRITE, REG_TEE_STATE + 8'd11, 8'h03, 8'h03, 8'h03}, 20);
    core_reset_pulse(RESET_NS);
    wait_core_ready();
    check_clean_core();
    sequence_end();

    sequence_begin("ring_status_during_core_reset");
    fork
      core_reset_pulse(3000.0);
      begin
        #200;
        reg_expect(RING_READ, REG_ID, '0, 8'h03, data);
        reg_expect(RING_WRITE, REG_TEE_STATE + 8'd2, 32'h2, 8'h03, data);
        reg_expect(RING_READ, REG_STATUS, '0, 8'h03, data);
        reg_expect(RING_WRITE, REG_LOG_POP, '0, 8'h03, data);
      end
    join
    wait_core_ready();
    check_clean_core();
    sequence_end();
  endtask

  task automatic test_reset();
    logic [QID_W-1:0] first;
    logic [31:0] data;
    logic [ADDR_W-1:0] lines[$];
    longint unsigned done_cycle;

    sequence_begin("core_reset_mid_traffic");
    set_tee(4, TEE_RUN);
    dcoh.latency_min = 5;
    dcoh.latency_max = 60;
    traffic_set_base = 0;
    traffic_sets = 8;
    fork
      random_traffic(100000);
      begin
        wait_cycles(700);
        /* verilator unroll_disable */
        for (int index = 0; index < LINES; index++)
          if (entry_state[index] != STATE_I && lines.size() < 24)
            lines.push_back(entry_addr(index));
        #($urandom_range(940) / 1000.0);
        fork
          core_reset_pulse(60.0);
          begin
            wait_internal_reset();
            stop_traffic();
            request_queue.delete();
            first = send(OP_RD_OWN, 3, fresh_line(2, 9), 0, VERDICT_GRANT_ALLOC);
          end
        join
        @(posedge core_clk);
        dcoh.inject(5'd6, 2'd1, 4'd3, 5'd2);
      end
    join
    wait_core_ready();
    wait_answered(first, 20, "first request after the core reset");
    if (qid_time[first] != first_ready_cycle)
      fail($sformatf("first request transferred at cycle %0d, req_ready rose at %0d", qid_time[first], first_ready_cycle));
    expect_on_time(first, "first request after the core reset");
    check_clean_core();
    check_log(1);
    probe_lines(lines, VERDICT_FILTERED);
    random_traffic(600);
    wait_quiet();
    sequence_end();

    sequence_begin("ring_reset_mid_traffic");
    set_tee(8, TEE_RUN);
    fork
      random_traffic(100000);
      begin
        logic [7:0] status;
        bit got;
        wait_cycles(200);
        ring.send_bytes('{8'h01, RING_READ, REG_STATUS, 8'h00, 8'h00, 8'h00, 8'h00}, 2);
        ring.wait_cycles(4);
        ring_rst_n = 1'b0;
        #(RESET_NS);
        @(posedge ring_clk);
        #1 ring_rst_n = 1'b1;
        ring.transmit.delete();
        ring.transmit.push_back('{frame: 1'b0, data: 8'h00});
        ring.transmit.push_back('{frame: 1'b0, data: 8'h00});
        reg_access(RING_READ, REG_TEE_STATE + 8'd8, '0, status, data, got);
        if (!got || status != 8'h00 || data != 32'(TEE_RUN))
          fail($sformatf("frame in the first ring cycle after the ring reset: %0d/%02x/%08x", got, status, data));
        stop_traffic();
      end
    join
    wait_quiet();
    reg_check(REG_TEE_STATE + 8'd8, 32'(TEE_RUN));
    sequence_end();

    sequence_begin("both_resets_minimum_length");
    set_tee(3, TEE_RUN);
    set_tee(11, TEE_ERROR);
    populate(3, 40, 7);
    dcoh.hold = 1;
    /* verilator unroll_disable */
    for (int index = 0; index < 6; index++)
      void'(send(OP_RD_SHARED, 2, lines.size() > 0 ? lines[index % lines.size()] : fresh_line(0, 0), 1));
    fill_set(1, 33, 12);
    void'(send(OP_RD_SHARED, 13, fresh_line(1, 33), 0));
    wait_responses();
    set_tee(3, TEE_LOCKED);
    fork
      random_traffic(100000);
      begin
        wait_cycles(100 + random_below(300));
        #($urandom_range(9999) / 1000.0);
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #(RESET_NS);
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        first_ready_edge = 0;
        first_ready_cycle = 0;
        dcoh.hold = 0;
        stop_traffic();
      end
    join
    request_queue.delete();
    wait_core_ready();
    ring.wait_cycles(4);
    check_clean_core();
    check_log(1);
    owned_lines(3, lines);
    probe_lines(lines, VERDICT_FILTERED);
    random_traffic(500);
    wait_quiet();
    sequence_end();

    sequence_begin("ring_reset_each_ring_cycle");
    /* verilator unroll_disable */
    for (int offset = 0; offset < 26; offset++) begin
      logic [7:0] status;
      bit got;
      logic [1:0] old_state = tee_state[13];
      logic [1:0] new_state = old_state == TEE_UNLOCKED ? TEE_ERROR : TEE_UNLOCKED;
      fork
        tee_write(13, new_state, status, got);
        begin
          ring.wait_cycles(offset + 1);
          ring_rst_n = 1'b0;
          #(RESET_NS);
          ring_rst_n = 1'b1;
        end
      join
      ring.wait_cycles(6);
      reg_read(REG_TEE_STATE + 8'd13, data);
      if (data != 32'(old_state) && data != 32'(new_state))
        fail($sformatf("ring reset %0d cycles into a write left TEE_STATE %08x (was %0d, written %0d)", offset, data, old_state, new_state));
      if (got && status == 8'h00 && data != 32'(new_state))
        fail($sformatf("write answered done but TEE_STATE reads %08x", data));
      tee_state[13] = data[1:0];
      note($sformatf("ring reset at cycle %0d of a write: answered %0d, state %0d", offset, got, data[1:0]));
    end
    /* verilator unroll_disable */
    for (int offset = 0; offset < 26; offset += 2) begin
      logic [7:0] status;
      bit got;
      fork
        reg_access(RING_READ, REG_ID, '0, status, data, got);
        begin
          ring.wait_cycles(offset + 1);
          ring_rst_n = 1'b0;
          #(RESET_NS);
          ring_rst_n = 1'b1;
        end
      join
      if (got && (status != 8'h00 || data != ID_VALUE))
        fail($sformatf("read cut by a ring reset answered %02x/%08x", status, data));
      ring.wait_cycles(6);
    end
    reg_check(REG_ID, ID_VALUE);
    sequence_end();

    sequence_begin("core_reset_each_ring_cycle");
    /* verilator unroll_disable */
    for (int offset = 0; offset < 22; offset++) begin
      logic [7:0] status;
      bit got;
      fork
        reg_access(RING_WRITE, REG_TEE_STATE + 8'd14, 32'h3, status, data, got);
        begin
          ring.wait_cycles(offset + 1);
          core_reset_pulse(RESET_NS);
        end
      join
      if (!got)
        fail($sformatf("no ring response with a core reset %0d ring cycles into the access", offset));
      else if (status != 8'h00 && status != 8'h03)
        fail($sformatf("status %02x with a core reset during the access", status));
      wait_core_ready();
      reg_read(REG_TEE_STATE + 8'd14, data);
      if (data != 0 && !(data == 3 && status == 8'h00))
        fail($sformatf("TEE_STATE[14] reads %08x after a core reset during its write (status %02x)", data, status));
      tee_state[14] = data[1:0];
      note($sformatf("core reset at ring cycle %0d of a write: status %02x, state %0d", offset, status, data[1:0]));
      if (data != 0)
        set_tee(14, TEE_UNLOCKED);
    end
    sequence_end();

    // With test_mode high the core reset pin reaches the flops at the next clock edge, in
    // both directions, instead of after the two synchronizer flops
    sequence_begin("core_reset_bypass_in_test_mode");
    wait_quiet();
    test_mode = 1'b1;
    reg_check(REG_ID, ID_VALUE);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    @(posedge core_clk);
    #0.1;
    if (req_ready || cmp_ready)
      fail($sformatf("test mode: req_ready %0d cmp_ready %0d one edge after core_rst_n fell", req_ready, cmp_ready));
    wait_cycles(4);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    first_ready_edge = 0;
    first_ready_cycle = 0;
    watch_init = 1;
    @(posedge core_clk);
    #0.1;
    if (!cmp_ready)
      fail("test mode: cmp_ready low one edge after core_rst_n rose");
    test_mode = 1'b0;
    wait_core_ready();
    check_clean_core();
    random_traffic(300);
    wait_quiet();
    sequence_end();
  endtask

  task automatic test_random();
    longint unsigned done_cycle;
    logic [31:0] status;

    sequence_begin($sformatf("random_seed_%0d", seed));
    traffic_set_base = random_below(200);
    traffic_sets = 2 + random_below(8);
    traffic_tags = 14 + random_below(16);
    traffic_tees = 3 + random_below(4);
    note($sformatf("footprint %0d sets from set %0d per bank, %0d tags, %0d TEEs", traffic_sets, traffic_set_base,
                   traffic_tags, traffic_tees));
    fork
      random_traffic(30000);
      begin
        while (traffic_running || request_queue.size() > 0) begin
          int unsigned roll = random_below(100);
          wait_cycles(100 + random_below(500));
          rsp_ready_percent = roll < 40 ? 100 : roll < 70 ? 70 : 30;
          dcoh.ready_percent = roll % 3 == 0 ? 50 : 100;
          dcoh.latency_min = 1 + random_below(10);
          dcoh.latency_max = dcoh.latency_min + random_below(80);
          if (chance(20))
            void'(dcoh.corrupt_line(tid_addr[random_below(TRACKER_DEPTH)], 2'(random_below(4)), 4'(random_below(2)),
                                    5'(random_below(2))));
          if (chance(10))
            dcoh.inject(TID_W'(TRACKER_DEPTH + random_below(32 - TRACKER_DEPTH)), '0, TEE_W'(random_below(16)), '0);
          if (chance(30)) begin
            reg_read(REG_STATUS, status);
            check_status_word(status);
          end
          if (chance(8) && !walk_window) begin
            int tee = 1 + random_below(traffic_tees);
            logic [1:0] state = 2'(random_below(4));
            logic [7:0] write_status;
            bit got;
            tee_write(tee, state, write_status, got);
          end
          if (walk_window && chance(30))
            wait_walks_done(40000, done_cycle);
        end
      end
    join
    rsp_ready_percent = 100;
    dcoh.ready_percent = 100;
    if (walk_window)
      wait_walks_done(40000, done_cycle);
    wait_quiet();
    check_log(0);
    sequence_end();
  endtask

  // Design-review findings and protocol cases
  task automatic test_review();
    logic [ADDR_W-1:0] first;
    logic [ADDR_W-1:0] second;
    logic [ADDR_W-1:0] lines[$];
    logic [QID_W-1:0] qids[$];
    logic [QID_W-1:0] grant;
    logic [QID_W-1:0] waiting;
    logic [QID_W-1:0] snoop;
    logic [31:0] status;
    longint unsigned done_cycle;
    longint unsigned start;

    sequence_begin("r1_allocation_then_neighbours");
    dcoh.latency_min = 4;
    dcoh.latency_max = 30;
    /* verilator unroll_disable */
    for (int bank = 0; bank < BANKS; bank++)
      fill_set(bank, 140, 1);
    wait_quiet();
    wait_cycles(12);
    /* verilator unroll_disable */
    for (int round = 0; round < 12; round++) begin
      int bank = round % BANKS;
      qids.delete();
      qids.push_back(send(OP_RD_OWN, 2, fresh_line(bank, 140), 0, VERDICT_GRANT_ALLOC));
      qids.push_back(send(OP_RD_SHARED, 2, fresh_line(bank, 141 + round), 0, VERDICT_GRANT_ALLOC));
      qids.push_back(send(OP_SNP_DATA, 0, fresh_line((bank + 1) % BANKS, 141 + round), 0, VERDICT_FILTERED));
      qids.push_back(send(OP_RD_SHARED, 3, fresh_line((bank + 2) % BANKS, 141 + round), 0, VERDICT_GRANT_ALLOC));
      qids.push_back(send(OP_RD_SHARED, 3, fresh_line(bank, 160 + round), 1, VERDICT_GRANT_ALLOC));
      qids.push_back(send(OP_RD_OWN, 2, fresh_line((bank + 3) % BANKS, 140), 0, VERDICT_GRANT_ALLOC));
      wait_quiet();
      /* verilator unroll_disable */
      foreach (qids[index])
        expect_on_time(qids[index], "allocation with neighbours one cycle apart");
      wait_cycles(12);
    end
    sequence_end();

    sequence_begin("r2_grant_before_eviction");
    fill_set(2, 150, 1);
    wait_quiet();
    begin
      bit evicted = 0;
      /* verilator unroll_disable */
      for (int round = 0; round < 8 && !evicted; round++) begin
        wait_cycles(10);
        rsp_block = 1;
        first = fresh_line(2, 150);
        void'(send(OP_RD_SHARED, 2, first, 0, VERDICT_GRANT_ALLOC));
        while (!rsp_valid)
          @(posedge core_clk);
        /* verilator unroll_disable */
        for (int index = 0; index < 12; index++)
          void'(send(OP_RD_SHARED, 3, fresh_line(2, 150), 1));
        wait_cycles(200);
        rsp_block = 0;
        wait_quiet();
        evicted = done_at.exists(longint'(first));
        if (evicted)
          note($sformatf("granted line %h evicted in round %0d", first, round));
      end
      if (!evicted)
        fail("no round evicted the line whose grant was held");
    end
    sequence_end();

    sequence_begin("r2_grant_before_flush");
    wait_cycles(10);
    rsp_block = 1;
    first = fresh_line(3, 151);
    void'(send(OP_RD_OWN, 6, first, 0, VERDICT_GRANT_ALLOC));
    while (!rsp_valid)
      @(posedge core_clk);
    set_tee(6, TEE_LOCKED);
    wait_cycles(1500);
    rsp_block = 0;
    wait_walks_done(20000, done_cycle);
    wait_quiet();
    probe_lines('{first}, VERDICT_FILTERED);
    sequence_end();

    sequence_begin("r3_snoop_answered_with_completion_held");
    dcoh.hold = 1;
    make_pending(1, 152, 2, first);
    snoop = send(OP_SNP_INV, 0, first, 0, VERDICT_SNOOP_HIT);
    wait_answered(snoop, 200, "snoop of a line whose write-back is held (deadlock watchdog)");
    dcoh.hold = 0;
    dcoh.release_all();
    wait_quiet();
    sequence_end();

    sequence_begin("r4_completion_in_cycle_of_hit");
    /* verilator unroll_disable */
    for (int offset = 0; offset < 20; offset++) begin
      dcoh.hold = 1;
      make_pending(offset % BANKS, 160 + offset, 4, first);
      dcoh.hold = 0;
      wait_cycles(8);
      if (offset < 16) begin
        void'(dcoh.release_line(first, cycle + 1 + offset));
        waiting = send(OP_RD_SHARED, 4, first, 0, VERDICT_GRANT_ALLOC);
      end else begin
        void'(dcoh.release_line(first, cycle + 1));
        waiting = send(OP_RD_SHARED, 4, first, offset - 16, VERDICT_GRANT_ALLOC);
      end
      wait_answered(waiting, 300, "request meeting the retire of its line");
      wait_quiet();
    end
    sequence_end();

    sequence_begin("r5_second_lock_during_walk");
    populate(5, 40, 8);
    populate(2, 20, 9);
    dcoh.hold = 1;
    flush_tee_order.delete();
    set_tee(5, TEE_LOCKED);
    set_tee(2, TEE_LOCKED);
    qids.delete();
    /* verilator unroll_disable */
    for (int index = 0; index < 6; index++)
      qids.push_back(send(OP_RD_SHARED, 2, fresh_line(index % BANKS, 2 + index), 0));
    check_replay_order = 1;
    dcoh.hold = 0;
    dcoh.release_all();
    wait_walks_done(30000, done_cycle);
    wait_quiet();
    if (flush_tee_order.size() != 2 || flush_tee_order[0] != 5 || flush_tee_order[1] != 2)
      fail($sformatf("walks ran in TEE order %p, expected 5, 2", flush_tee_order));
    /* verilator unroll_disable */
    foreach (qids[index])
      expect_verdict(qids[index], VERDICT_GRANT_ALLOC, "request parked during two walks");
    sequence_end();

    sequence_begin("r6_full_park_queue_with_snoops");
    populate(4, 40, 10);
    owned_lines(1, lines);
    dcoh.hold = 1;
    set_tee(4, TEE_LOCKED);
    begin
      int low_run = 0;
      qids.delete();
      /* verilator unroll_disable */
      for (int index = 0; index < 16; index++)
        void'(send(OP_RD_OWN, 4, fresh_line(index % BANKS, 70 + index / BANKS), 0, index < PARK_DEPTH ? -1 : VERDICT_RETRY));
      /* verilator unroll_disable */
      for (int index = 0; index < 120; index++)
        qids.push_back(send(index % 2 ? OP_SNP_DATA : OP_SNP_CUR, 0, fresh_line(index % BANKS, 100 + index / BANKS), 0,
                            VERDICT_FILTERED));
      start = cycle;
      while (request_queue.size() > 0 || current_valid) begin
        @(posedge core_clk);
        low_run = req_ready ? 0 : low_run + 1;
        if (low_run > 1)
          fail("req_ready low for two cycles during a walk");
      end
      wait_cycles(40);
      /* verilator unroll_disable */
      foreach (qids[index])
        if (qid_verdict[qids[index]] < 0 || qid_latency[qids[index]] > DELAYED_LATENCY_LIMIT)
          fail($sformatf("snoop qid %0d during a walk answered %0d after %0d cycles", qids[index], qid_verdict[qids[index]],
                         qid_latency[qids[index]]));
    end
    reg_check(REG_RETRY_COUNT, 32'd8);
    reg_write(REG_RETRY_COUNT, '0);
    dcoh.hold = 0;
    dcoh.release_all();
    wait_walks_done(30000, done_cycle);
    wait_quiet();
    sequence_end();

    sequence_begin("r7_back_to_back_evictions");
    /* verilator unroll_disable */
    for (int set_index = 190; set_index < 198; set_index++)
      fill_set(3, set_index, 1);
    wait_quiet();
    /* verilator unroll_disable */
    for (int round = 0; round < 3; round++) begin
      /* verilator unroll_disable */
      for (int set_index = 190; set_index < 198; set_index++)
        void'(send(OP_RD_SHARED, 2, fresh_line(3, set_index), 0, VERDICT_GRANT_ALLOC));
      wait_quiet();
    end
    sequence_end();

    sequence_begin("case1_wait_slot_snoop_and_retry");
    dcoh.hold = 1;
    make_pending(2, 200, 2, first);
    make_pending(2, 201, 2, second);
    waiting = send(OP_RD_OWN, 2, first, 0);
    wait_cycles(20);
    snoop = send(OP_SNP_DATA, 0, first, 0, VERDICT_SNOOP_HIT);
    void'(send(OP_RD_SHARED, 3, second, 1, VERDICT_RETRY));
    void'(send(OP_RD_SHARED, 2, first, 1, VERDICT_RETRY));
    wait_answered(snoop, 200, "snoop while its line's request waits (deadlock watchdog)");
    if (qid_latency[snoop] > DELAYED_LATENCY_LIMIT)
      fail($sformatf("snoop of a pending line answered after %0d cycles", qid_latency[snoop]));
    if (qid_verdict[waiting] >= 0)
      fail("waiting request answered before its line completed");
    void'(dcoh.release_line(first, cycle + 1));
    wait_answered(waiting, 200, "waiting request");
    expect_verdict(waiting, VERDICT_GRANT_ALLOC, "waiting request");
    dcoh.hold = 0;
    dcoh.release_all();
    wait_quiet();
    sequence_end();

    sequence_begin("case2_delayed_grant_before_snoop_invalidate");
    /* verilator unroll_disable */
    for (int offset = 0; offset < 14; offset++) begin
      dcoh.hold = 1;
      make_pending(offset % BANKS, 210 + offset, 5, first);
      dcoh.hold = 0;
      waiting = send(OP_RD_OWN, 5, first, 0);
      wait_cycles(10);
      void'(dcoh.release_line(first, cycle + 4));
      snoop = send(OP_SNP_INV, 0, first, offset);
      wait_quiet();
      note($sformatf("snoop %0d cycles after the release answered %0d", offset, qid_verdict[snoop]));
    end
    sequence_end();

    sequence_begin("case3_delayed_response_within_16");
    qids.delete();
    /* verilator unroll_disable */
    for (int index = 0; index < 1200; index++) begin
      int bank = index % BANKS;
      int set_index = (index / BANKS) % SETS;
      while (request_queue.size() >= 3)
        @(posedge core_clk);
      void'(send(OP_SNP_CUR, 0, line_addr(bank, set_index, 1 + random_below(8))));
      if (index % 40 == 39) begin
        qids.push_back(send(OP_SNP_DATA, 0, line_addr(bank, set_index, 1 + random_below(8))));
      end
    end
    wait_quiet();
    begin
      int longest = 0;
      /* verilator unroll_disable */
      foreach (qids[index]) begin
        if (qid_latency[qids[index]] > longest)
          longest = qid_latency[qids[index]];
        if (qid_latency[qids[index]] > DELAYED_LATENCY_LIMIT)
          fail($sformatf("same-set request qid %0d answered after %0d cycles under full-rate traffic", qids[index],
                         qid_latency[qids[index]]));
      end
      note($sformatf("%0d same-set requests under full-rate traffic, longest answered after %0d cycles", qids.size(), longest));
    end
    sequence_end();

    sequence_begin("case4_flush_bounded_under_one_bank_flood");
    /* verilator unroll_disable */
    for (int set_index = 0; set_index < SETS; set_index++)
      void'(send(OP_RD_SHARED, 9, line_addr(2, set_index, 32'hF00), 0));
    wait_quiet();
    begin
      longint unsigned lock_cycle;
      longint unsigned quiet_walk;
      bit flooding = 1;

      // Walk without the flood first, so that the bound is what the flood adds
      populate(1, 30, 11);
      set_tee(1, TEE_LOCKED);
      lock_cycle = cycle;
      wait_walks_done(20000, done_cycle);
      quiet_walk = done_cycle - lock_cycle;
      set_tee(1, TEE_UNLOCKED);
      populate(1, 30, 12);

      // TEE 1's allocations can take TEE 9's lines as victims, so those are allocated again,
      // and every request of the flood below hits
      /* verilator unroll_disable */
      for (int set_index = 0; set_index < SETS; set_index++)
        if (find_way(line_addr(2, set_index, 32'hF00)) < 0)
          void'(send(OP_RD_SHARED, 9, line_addr(2, set_index, 32'hF00), 0, VERDICT_GRANT_ALLOC));
      wait_quiet();
      fork
        begin
          int index = 0;
          while (flooding) begin
            while (request_queue.size() >= 2)
              @(posedge core_clk);
            void'(send(OP_RD_SHARED, 9, line_addr(2, index % SETS, 32'hF00), 0, VERDICT_GRANT_HIT));
            index++;
          end
        end
        begin
          wait_cycles(100);
          set_tee(1, TEE_LOCKED);
          lock_cycle = cycle;
          wait_walks_done(256 * 40 + 4000, done_cycle);
          note($sformatf("walk took %0d cycles alone and %0d under a one-bank flood", quiet_walk, done_cycle - lock_cycle));
          if (done_cycle - lock_cycle > quiet_walk + SETS * (WALKER_BANK_WAIT + 1) + 400)
            fail($sformatf("walk took %0d cycles under a one-bank flood, %0d alone", done_cycle - lock_cycle, quiet_walk));
          flooding = 0;
        end
      join
    end
    wait_quiet();
    sequence_end();

    // Allocations to distinct sets of one bank in consecutive cycles fill its write buffer
    sequence_begin("write_buffer_full_each_bank");
    /* verilator unroll_disable */
    for (int bank = 0; bank < BANKS; bank++) begin
      wait_cycles(12);
      lines.delete();
      /* verilator unroll_disable */
      for (int index = 0; index < 8; index++) begin
        lines.push_back(fresh_line(bank, 230 + index));
        void'(send(index % 2 ? OP_RD_OWN : OP_RD_SHARED, 3, lines[index], 0, VERDICT_GRANT_ALLOC));
      end
      wait_quiet();
      probe_lines(lines, VERDICT_SNOOP_HIT);
      /* verilator unroll_disable */
      foreach (lines[index])
        void'(send(OP_RD_SHARED, 3, lines[index], 0, VERDICT_GRANT_HIT));
      wait_quiet();
    end
    sequence_end();

    // The repeated lookup of a waiting request meets a run of allocations to its set. Each
    // allocation takes the lowest free way, so a lookup that read the set while an earlier
    // update was still on its way would write over that update.
    sequence_begin("wait_replay_meets_set_traffic");
    /* verilator unroll_disable */
    for (int attempt = 0; attempt < 8; attempt++) begin
      int bank = attempt % BANKS;
      int set_index = 240 + attempt;
      int kept;
      dcoh.hold = 1;
      make_pending(bank, set_index, 2, first);
      set_lines(bank, set_index, lines);
      begin
        int evicted = 0;
        /* verilator unroll_disable */
        foreach (lines[index]) begin
          if (evicted < 8 && entry_owner[entry_index(bank, set_index, find_way(lines[index]))] == 4'd2) begin
            void'(send(OP_EVICT, 2, lines[index], 0, VERDICT_GRANT_HIT));
            evicted++;
          end
        end
      end
      wait_responses();
      set_lines(bank, set_index, lines);
      kept = lines.size();
      waiting = send(OP_RD_OWN, 2, first, 0);
      wait_cycles(20);
      if (qid_verdict[waiting] >= 0)
        fail("request to a pending line answered before its completion");
      void'(dcoh.release_line(first, cycle + 3 + 2 * attempt));
      /* verilator unroll_disable */
      for (int index = 0; index < 6; index++)
        void'(send(OP_RD_SHARED, 3, fresh_line(bank, set_index), 0, VERDICT_GRANT_ALLOC));
      wait_answered(waiting, 300, "waiting request among allocations to its set");
      expect_verdict(waiting, VERDICT_GRANT_ALLOC, "waiting request among allocations to its set");
      dcoh.hold = 0;
      wait_quiet();
      set_lines(bank, set_index, lines);
      if (lines.size() != kept + 7)
        fail($sformatf("set %0d of bank %0d holds %0d lines, expected %0d", set_index, bank, lines.size(), kept + 7));
      probe_lines(lines, VERDICT_SNOOP_HIT);
    end
    sequence_end();

    // Distinct sets of one bank in consecutive cycles while every response is held
    sequence_begin("held_responses_one_bank_burst");
    /* verilator unroll_disable */
    for (int bank = 0; bank < BANKS; bank++) begin
      wait_cycles(12);
      rsp_block = 1;
      /* verilator unroll_disable */
      for (int index = 0; index < 12; index++)
        void'(send(OP_SNP_DATA, 0, fresh_line(bank, 100 + index), 0, VERDICT_FILTERED));
      wait_cycles(80);
      rsp_block = 0;
      wait_quiet();
    end
    sequence_end();

    // A request held for a walk finds the park queue full, so it is marked RETRY, and waits at
    // the head of its bank queue behind the allocation before it in the same set. Snoops keep
    // the bank busy until then, so the waiting request's repeated lookup issues past that head
    // and must not take its RETRY mark.
    sequence_begin("wait_replay_behind_retry_head");
    begin
      logic [ADDR_W-1:0] pending_lines[BANKS];
      logic [QID_W-1:0] waiting_qids[BANKS];
      dcoh.hold = 1;
      /* verilator unroll_disable */
      for (int bank = 0; bank < BANKS; bank++) begin
        int evicted = 0;
        make_pending(bank, 250 + bank, 2, pending_lines[bank]);
        set_lines(bank, 250 + bank, lines);
        /* verilator unroll_disable */
        foreach (lines[index]) begin
          if (evicted < 4 && entry_owner[entry_index(bank, 250 + bank, find_way(lines[index]))] == 4'd2) begin
            void'(send(OP_EVICT, 2, lines[index], 0, VERDICT_GRANT_HIT));
            evicted++;
          end
        end
      end
      wait_responses();
      /* verilator unroll_disable */
      for (int bank = 0; bank < BANKS; bank++)
        waiting_qids[bank] = send(OP_RD_OWN, 2, pending_lines[bank], 0);
      /* verilator unroll_disable */
      for (int bank = 0; bank < BANKS; bank++)
        fill_set(bank, 1, 8);
      wait_responses();
      set_tee(8, TEE_LOCKED);
      /* verilator unroll_disable */
      for (int index = 0; index < PARK_DEPTH; index++)
        void'(send(OP_RD_SHARED, 8, fresh_line(index % BANKS, 120 + index), 0));
      wait_sent();
      /* verilator unroll_disable */
      for (int bank = 0; bank < BANKS; bank++) begin
        wait_cycles(20);
        if (qid_verdict[waiting_qids[bank]] >= 0)
          fail("request to a pending line answered before its completion");
        void'(dcoh.release_line(pending_lines[bank], cycle + 20));
        /* verilator unroll_disable */
        for (int index = 0; index < 40; index++)
          void'(send(OP_SNP_DATA, 0, fresh_line(bank, 83 + index), 0, VERDICT_FILTERED));
        void'(send(OP_RD_SHARED, 3, fresh_line(bank, 80), 0, VERDICT_GRANT_ALLOC));
        void'(send(OP_RD_SHARED, 8, fresh_line(bank, 80), 0, VERDICT_RETRY));
        wait_answered(waiting_qids[bank], 300, "waiting request behind a RETRY request");
        expect_verdict(waiting_qids[bank], VERDICT_GRANT_ALLOC, "waiting request behind a RETRY request");
      end
      dcoh.hold = 0;
      dcoh.release_all();
      wait_walks_done(20000, done_cycle);
      wait_quiet();
      reg_write(REG_RETRY_COUNT, '0);
    end
    sequence_end();

    sequence_begin("case5_ring_reset_around_tee_write");
    /* verilator unroll_disable */
    for (int offset = -2; offset < 28; offset++) begin
      logic [7:0] write_status;
      bit got;
      logic [1:0] old_state = tee_state[12];
      logic [1:0] new_state = old_state == TEE_UNLOCKED ? TEE_ERROR : TEE_UNLOCKED;
      fork
        begin
          if (offset < 0)
            ring.wait_cycles(2);
          tee_write(12, new_state, write_status, got);
        end
        begin
          ring.wait_cycles(offset + 3);
          ring_rst_n = 1'b0;
          #(RESET_NS);
          ring_rst_n = 1'b1;
        end
      join
      ring.wait_cycles(6);
      reg_read(REG_TEE_STATE + 8'd12, status);
      if (status != 32'(old_state) && status != 32'(new_state))
        fail($sformatf("ring reset at offset %0d left TEE_STATE %08x (was %0d, written %0d)", offset, status, old_state, new_state));
      if (got && write_status == 8'h00 && status != 32'(new_state))
        fail($sformatf("write answered done at offset %0d but TEE_STATE reads %08x", offset, status));
      tee_state[12] = status[1:0];
    end
    sequence_end();

    // A one-bank flood of snoops leaves the bank no free cycle. The second snoop to set 1, and
    // in part B the snoop behind a buffered write of set 7, must still be answered in time.
    // Bank 0 takes the full flood and the other banks a shorter one.
    sequence_begin("d4_old_work_under_one_bank_flood");
    clean_start();
    /* verilator unroll_disable */
    for (int bank = 0; bank < BANKS; bank++) begin
      int flood = bank == 0 ? 2000 : 300;
      int longest = 0;
      qids.delete();
      first = line_addr(bank, 1, 5);
      qids.push_back(send(OP_SNP_DATA, 0, first, 0, VERDICT_FILTERED));
      waiting = send(OP_SNP_DATA, 0, line_addr(bank, 1, 6), 0, VERDICT_FILTERED);
      qids.push_back(waiting);
      /* verilator unroll_disable */
      for (int index = 0; index < flood; index++)
        qids.push_back(send(OP_SNP_DATA, 0, line_addr(bank, 2 + index % 250, 5), 0, VERDICT_FILTERED));
      wait_quiet();
      expect_on_time(qids[0], "first snoop to set 1");
      if (qid_time[waiting] != qid_time[qids[0]] + 1)
        fail($sformatf("snoops to set 1 of bank %0d transferred at cycles %0d and %0d", bank, qid_time[qids[0]],
                       qid_time[waiting]));
      /* verilator unroll_disable */
      foreach (qids[index]) begin
        if (qid_latency[qids[index]] > longest)
          longest = qid_latency[qids[index]];
        if (qid_latency[qids[index]] > OLD_WORK_LATENCY_LIMIT)
          fail($sformatf("flood snoop qid %0d to bank %0d answered after %0d cycles", qids[index], bank,
                         qid_latency[qids[index]]));
      end
      note($sformatf("bank %0d: second snoop to set 1 answered after %0d cycles, longest %0d, flood over %0d cycles", bank,
                     qid_latency[waiting], longest, qid_time[qids[qids.size() - 1]] - qid_time[qids[0]]));

      // Part B: the allocation's write waits in the write buffer, and set 7 stays busy until it is written
      second = line_addr(bank, 7, 9);
      grant = send(OP_RD_SHARED, 3, second, 0, VERDICT_GRANT_ALLOC);
      /* verilator unroll_disable */
      for (int index = 0; index < (bank == 0 ? 600 : 300); index++)
        if (index == 6)
          snoop = send(OP_SNP_DATA, 0, second, 0, VERDICT_SNOOP_HIT);
        else
          void'(send(OP_SNP_DATA, 0, line_addr(bank, 20 + index % 200, 5), 0, VERDICT_FILTERED));
      wait_quiet();
      expect_on_time(grant, "RD_SHARED of set 7 ahead of the flood");
      if (qid_time[snoop] != qid_time[grant] + 7)
        fail($sformatf("snoop of the allocated line transferred %0d cycles after the allocation, planned 7",
                       qid_time[snoop] - qid_time[grant]));
      if (qid_owner[snoop] != 3 || qid_victim_state[snoop] != STATE_S)
        fail($sformatf("snoop of the allocated line answered owner %0d state %0d", qid_owner[snoop], qid_victim_state[snoop]));
      note($sformatf("bank %0d: snoop behind the buffered write of set 7 answered after %0d cycles", bank, qid_latency[snoop]));
      if (qid_latency[snoop] > OLD_WORK_LATENCY_LIMIT)
        fail($sformatf("snoop behind the buffered write of set 7 of bank %0d answered after %0d cycles", bank,
                       qid_latency[snoop]));
    end
    sequence_end();

    // The wait slot gives way to new requests for 16 cycles after the completion, then takes a
    // cycle after three new ones in a row. Without that it would wait for the flood to end.
    sequence_begin("wait_replay_under_one_bank_flood");
    /* verilator unroll_disable */
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [ADDR_W-1:0] victim;
      longint unsigned released;
      int flood_left;
      dcoh.hold = 1;
      make_pending(bank, 60, 2, victim);
      dcoh.hold = 0;
      waiting = send(OP_EVICT, 2, victim, 0, VERDICT_FILTERED);
      wait_sent();
      wait_cycles(12);
      /* verilator unroll_disable */
      for (int index = 0; index < 600; index++)
        void'(send(OP_SNP_DATA, 0, line_addr(bank, 70 + index % 150, 5), 0, VERDICT_FILTERED));
      wait_cycles(100);
      released = cycle + 2;
      if (dcoh.release_line(victim, released) == 0)
        fail($sformatf("no held completion of %h to release", victim));
      wait_answered(waiting, 2000, "EVICT in the wait slot");
      flood_left = request_queue.size();
      wait_quiet();
      note($sformatf("bank %0d: EVICT in the wait slot answered %0d cycles after its completion, %0d snoops still to send",
                     bank, answered_at(waiting) - released, flood_left));
      if (flood_left == 0)
        fail($sformatf("the flood of bank %0d ended before the EVICT in the wait slot was answered", bank));
      if (answered_at(waiting) > released + OLD_WORK_LATENCY_LIMIT)
        fail($sformatf("EVICT in the wait slot of bank %0d answered %0d cycles after its completion", bank,
                       answered_at(waiting) - released));
    end
    sequence_end();

    // A held request that meets a full park queue waits at its bank queue head for a busy set
    // while the wait slot repeats its lookup beside it. Only the head's answer may be RETRY.
    // The completion is swept across the cycles around the allocation that makes the set busy.
    sequence_begin("retry_head_beside_wait_replay");
    void'(send(OP_RD_SHARED, 1, line_addr(0, 250, 1), 0, VERDICT_GRANT_ALLOC));
    /* verilator unroll_disable */
    for (int index = 0; index < BANKS * 7; index++)
      fill_set(index / 7, 88 + index % 7, 2);
    wait_quiet();
    set_tee(1, TEE_LOCKED);
    qids.delete();
    /* verilator unroll_disable */
    for (int index = 0; index < PARK_DEPTH; index++)
      qids.push_back(send(OP_RD_SHARED, 1, fresh_line(index % BANKS, 230 + index), 0, VERDICT_GRANT_ALLOC));
    /* verilator unroll_disable */
    for (int bank = 0; bank < BANKS; bank++) begin
      /* verilator unroll_disable */
      for (int offset = -2; offset <= 4; offset++) begin
        logic [ADDR_W-1:0] victim;
        logic [QID_W-1:0] allocation;
        logic [QID_W-1:0] held;
        int set_index = 90 + offset;

        // Parked requests stay outstanding, so make_pending's wait for every response can't serve
        dcoh.hold = 1;
        allocation = send(OP_RD_SHARED, 2, fresh_line(bank, set_index), 0, VERDICT_GRANT_ALLOC);
        wait_answered(allocation, 200, "allocation into a full set");
        victim = '0;
        /* verilator unroll_disable */
        foreach (pending[line])
          if (pending[line].evictor_time == qid_time[allocation])
            victim = ADDR_W'(line);
        while (!(pending.exists(longint'(victim)) && pending[longint'(victim)].kind == PENDING_SENT)
               && cycle < qid_time[allocation] + 200)
          @(posedge core_clk);
        dcoh.hold = 0;

        waiting = send(OP_EVICT, 2, victim, 0, VERDICT_FILTERED);
        wait_sent();
        wait_cycles(12);
        @(posedge core_clk);
        #0.1;
        start = cycle + 4;
        if (dcoh.release_line(victim, start + longint'(offset)) == 0)
          fail($sformatf("no held completion of %h to release", victim));
        allocation = send(OP_RD_SHARED, 3, fresh_line(bank, set_index + 20), 2, VERDICT_GRANT_ALLOC);
        held = send(OP_RD_SHARED, 1, fresh_line(bank, set_index + 20), 0, VERDICT_RETRY);
        wait_answered(waiting, 200, "EVICT in the wait slot");
        wait_answered(allocation, 200, "allocation that makes the set busy");
        wait_answered(held, 200, "held request behind a full park queue");
        if (qid_time[allocation] != start)
          fail($sformatf("allocation transferred at cycle %0d, planned for %0d", qid_time[allocation], start));
      end
    end
    reg_read(REG_STATUS, status);
    check_status_word(status);
    if (!status[1])
      fail($sformatf("STATUS %08x: the walk of TEE 1 ended before the last trial", status));
    wait_walks_done(40000, done_cycle);
    wait_quiet();
    reg_check(REG_RETRY_COUNT, 32'(BANKS * 7));
    reg_write(REG_RETRY_COUNT, '0);
    sequence_end();
    sequence_end();
  endtask

  // Protocol model scenarios, one sequence per case file of the Murphi models. Each starts
  // from a core reset, so that the lines, sets and tracker entries that it names are free.
  localparam logic [ADDR_W-1:0] MODEL_X = 46'h414;
  localparam logic [ADDR_W-1:0] MODEL_Y = 46'h814;

  task automatic clean_start();
    rsp_block = 0;
    rsp_ready_percent = 100;
    dcoh.hold = 0;
    dcoh.ready_block = 0;
    dcoh.ready_percent = 100;
    dcoh.latency_min = 4;
    dcoh.latency_max = 4;
    core_reset_pulse(RESET_NS);
    wait_core_ready();
    wait_cycles(12);
  endtask

  task automatic test_model();
    logic [ADDR_W-1:0] victim;
    logic [QID_W-1:0] qids[$];
    logic [QID_W-1:0] grant;
    logic [QID_W-1:0] snoop;
    logic [QID_W-1:0] waiting;
    logic [31:0] status;
    longint unsigned done_cycle;
    longint unsigned planned;
    longint unsigned baseline;

    sequence_begin("model_back_to_back_evictions");
    clean_start();
    fill_set(0, 5, 1);
    fill_set(0, 6, 1);
    wait_quiet();
    wait_cycles(12);
    baseline = evictions_seen;
    qids.delete();
    qids.push_back(send(OP_RD_SHARED, 1, fresh_line(0, 5), 0, VERDICT_GRANT_ALLOC));
    qids.push_back(send(OP_RD_SHARED, 1, fresh_line(0, 6), 0, VERDICT_GRANT_ALLOC));
    wait_quiet();
    if (qid_time[qids[1]] != qid_time[qids[0]] + 1)
      fail($sformatf("allocations transferred at cycles %0d and %0d, not in consecutive cycles",
                     qid_time[qids[0]], qid_time[qids[1]]));
    /* verilator unroll_disable */
    foreach (qids[index])
      if (!qid_victim_valid[qids[index]])
        fail($sformatf("allocation qid %0d into a full set reported no victim", qids[index]));
    if (evictions_seen != baseline + 2)
      fail($sformatf("%0d eviction commands for two evicting allocations", evictions_seen - baseline));
    sequence_end();

    // Offsets 0 to 2 retire the entry before the lookup, 3 in the cycle of the hit, and the
    // rest while the request waits in the wait slot.
    sequence_begin("model_completion_in_hit_cycle");
    /* verilator unroll_disable */
    for (int offset = 0; offset <= 8; offset++) begin
      clean_start();
      void'(send(OP_RD_SHARED, 1, MODEL_X, 0, VERDICT_GRANT_ALLOC));
      wait_quiet();
      dcoh.hold = 1;
      set_tee(1, TEE_LOCKED);
      wait_walks_done(20000, done_cycle);
      if (!flush_sent.exists(longint'(MODEL_X)) || !pending.exists(longint'(MODEL_X)))
        fail("the walk sent no lock flush command for X, or it completed");
      baseline = completions_seen;
      send_with_completion(OP_RD_SHARED, 1, MODEL_X, MODEL_X, offset, waiting, planned);
      wait_answered(waiting, 200, "request meeting the completion of its line");
      expect_verdict(waiting, VERDICT_GRANT_ALLOC, "request meeting the completion of its line");
      check_planned($sformatf("offset %0d", offset), waiting, planned, MODEL_X, offset);
      if (completions_seen != baseline + 1)
        fail($sformatf("%0d completions before the request was answered, only the flush of X was sent",
                       completions_seen - baseline));
      if (done_at.exists(longint'(MODEL_X)) && answered_at(waiting) > done_at[longint'(MODEL_X)] + RESPONSE_WAIT_LIMIT)
        fail($sformatf("offset %0d: answered %0d cycles after the completion", offset,
                       answered_at(waiting) - done_at[longint'(MODEL_X)]));
      note($sformatf("completion %0d cycles after the request, answered %0d cycles after the request", offset,
                     qid_latency[waiting]));
      dcoh.hold = 0;
      wait_quiet();
    end
    sequence_end();

    sequence_begin("model_flush_after_grant");
    clean_start();
    rsp_block = 1;
    wait_cycles(2);
    grant = send(OP_RD_SHARED, 1, MODEL_X, 0, VERDICT_GRANT_ALLOC);
    while (!rsp_valid)
      @(posedge core_clk);
    baseline = commands_seen;

    // The walk stops at set 5 until the grant leaves, so the port is held for the full 8,000
    // cycles and the watchdog is given that long.
    stall_limit = 12000;
    set_tee(1, TEE_LOCKED);
    done_cycle = cycle;
    do begin
      wait_cycles(500);
      reg_read(REG_STATUS, status);
      check_status_word(status);
    end while (status[1] && cycle < done_cycle + 8000);
    if (commands_seen != baseline)
      fail($sformatf("%0d commands sent while the grant of X waited in the response port", commands_seen - baseline));
    if (qid_verdict[grant] >= 0)
      fail("the grant of X left while rsp_ready was low");
    rsp_block = 0;
    wait_answered(grant, 40, "grant of X");
    stall_limit = 4000;
    wait_flush_sent(MODEL_X, 200, "lock of TEE 1");
    if (flush_sent.exists(longint'(MODEL_X)) && flush_sent[longint'(MODEL_X)] <= answered_at(grant))
      fail("lock flush of X transferred before its grant");
    wait_walks_done(20000, done_cycle);
    wait_quiet();
    sequence_end();

    // Stream cycles are counted from the transfer of A. With these cycles every stream request
    // reaches bank 0 in a cycle that a forced write leaves free, as in the model.
    sequence_begin("model_forced_writes_hold_old_head");
    clean_start();
    begin
      int planned_cycles[$];
      int previous = 1;
      qids.delete();
      grant = send(OP_RD_SHARED, 0, line_addr(0, 1, 1), 0, VERDICT_GRANT_ALLOC);
      waiting = send(OP_RD_SHARED, 0, line_addr(0, 1, 2), 0, VERDICT_GRANT_ALLOC);
      planned_cycles = '{3, 4, 6, 8, 9, 11, 12, 14};
      /* verilator unroll_disable */
      for (int stream_cycle = 16; stream_cycle < 16 + 4000; stream_cycle++)
        if (stream_cycle % 8 == 1 || stream_cycle % 8 == 3 || stream_cycle % 8 == 4 || stream_cycle % 8 == 6)
          planned_cycles.push_back(stream_cycle);
      /* verilator unroll_disable */
      foreach (planned_cycles[index]) begin
        qids.push_back(send(OP_RD_SHARED, 0, line_addr(0, 2 + index % 248, 1 + index / 248),
                            planned_cycles[index] - previous - 1, VERDICT_GRANT_ALLOC));
        previous = planned_cycles[index];
      end
      wait_quiet();
      if (qid_time[waiting] != qid_time[grant] + 1)
        fail($sformatf("A and B transferred at cycles %0d and %0d", qid_time[grant], qid_time[waiting]));
      /* verilator unroll_disable */
      foreach (qids[index])
        if (qid_time[qids[index]] != qid_time[grant] + longint'(planned_cycles[index])) begin
          fail($sformatf("stream request %0d transferred at cycle %0d, planned for %0d", index, qid_time[qids[index]],
                         qid_time[grant] + longint'(planned_cycles[index])));
          break;
        end
      note($sformatf("B answered after %0d cycles, during a stream of %0d allocations", qid_latency[waiting], qids.size()));
      if (qid_latency[waiting] > OLD_WORK_LATENCY_LIMIT)
        fail($sformatf("B answered after %0d cycles", qid_latency[waiting]));
    end
    sequence_end();

    sequence_begin("model_grant_behind_port_register");
    clean_start();
    rsp_block = 1;
    wait_cycles(2);
    snoop = send(OP_SNP_INV, 0, MODEL_X, 0, VERDICT_FILTERED);
    grant = send(OP_RD_SHARED, 1, MODEL_X, 0, VERDICT_GRANT_ALLOC);
    wait_sent();
    wait_cycles(20);
    if (qid_time[grant] != qid_time[snoop] + 1)
      fail($sformatf("RD_SHARED X transferred %0d cycles after SNP_INV X", qid_time[grant] - qid_time[snoop]));
    baseline = commands_seen;
    set_tee(1, TEE_LOCKED);
    wait_cycles(2000);

    // rsp_ready high for exactly one edge
    @(posedge core_clk);
    #0.1;
    rsp_block = 0;
    @(posedge core_clk);
    #0.1;
    rsp_block = 1;
    wait_cycles(20);
    if (qid_verdict[snoop] != int'(VERDICT_FILTERED) || qid_verdict[grant] >= 0)
      fail($sformatf("one cycle of rsp_ready answered SNP_INV X %0d and RD_SHARED X %0d", qid_verdict[snoop],
                     qid_verdict[grant]));
    wait_cycles(2000);
    if (commands_seen != baseline)
      fail($sformatf("%0d commands sent while the grant of X waited", commands_seen - baseline));
    rsp_block = 0;
    wait_answered(grant, 40, "grant of X");
    wait_flush_sent(MODEL_X, 8000, "lock of TEE 1");
    if (flush_sent.exists(longint'(MODEL_X)) && flush_sent[longint'(MODEL_X)] <= answered_at(grant))
      fail("lock flush of X transferred before its grant");
    wait_walks_done(20000, done_cycle);
    wait_quiet();
    sequence_end();

    // The case offers RD_OWN Y for 40 cycles once STATUS shows the walk over. That status
    // reaches the ring long after the replay, so Y is also offered in every cycle while STATUS
    // is polled, which puts new requests of TEE 1 in the cycles in which the walk ends.
    sequence_begin("model_hold_until_replayed");
    clean_start();
    set_tee(1, TEE_LOCKED);
    qids.delete();
    qids.push_back(send(OP_RD_SHARED, 1, MODEL_X, 0, VERDICT_GRANT_ALLOC));
    /* verilator unroll_disable */
    for (int index = 0; index < 7; index++)
      qids.push_back(send(OP_RD_SHARED, 1, index < 3 ? line_addr(0, 5, 3 + index) : line_addr(0, 6, index - 2), 0,
                          VERDICT_GRANT_ALLOC));
    wait_sent();
    wait_cycles(20);
    /* verilator unroll_disable */
    foreach (qids[index])
      if (qid_verdict[qids[index]] >= 0)
        fail($sformatf("request %0d of the locked TEE answered during the walk", index));
    waiting = send(OP_RD_OWN, 1, MODEL_Y, 0, VERDICT_RETRY);
    wait_answered(waiting, DELAYED_LATENCY_LIMIT, "RD_OWN Y with the park queue full");
    reg_check(REG_RETRY_COUNT, 32'd1);
    begin
      logic [QID_W-1:0] offered[$];
      bit polled = 0;
      longint unsigned polled_at = 0;
      longint unsigned last_parked = 0;
      fork
        begin
          do begin
            reg_read(REG_STATUS, status);
            check_status_word(status);
          end while (status[1] || status[17]);
          polled_at = cycle;
          polled = 1;
        end
        begin
          while (!polled || cycle < polled_at + 40) begin
            if (request_queue.size() == 0)
              offered.push_back(send(OP_RD_OWN, 1, MODEL_Y, 0));
            @(posedge core_clk);
          end
        end
      join
      wait_walks_done(20000, done_cycle);
      wait_quiet();
      /* verilator unroll_disable */
      foreach (qids[index]) begin
        if (index > 0 && answered_at(qids[index]) <= answered_at(qids[index - 1]))
          fail($sformatf("parked request %0d answered at cycle %0d, before request %0d", index, answered_at(qids[index]),
                         index - 1));
        if (answered_at(qids[index]) > last_parked)
          last_parked = answered_at(qids[index]);
      end
      /* verilator unroll_disable */
      foreach (offered[index])
        if (qid_verdict[offered[index]] != int'(VERDICT_RETRY) && answered_at(offered[index]) <= last_parked)
          fail($sformatf("RD_OWN Y qid %0d answered %0d at cycle %0d, before the last parked response at %0d",
                         offered[index], qid_verdict[offered[index]], answered_at(offered[index]), last_parked));
      note($sformatf("%0d RD_OWN Y offered, parked requests answered by cycle %0d", offered.size(), last_parked));
    end
    reg_write(REG_RETRY_COUNT, '0);
    sequence_end();

    sequence_begin("model_parked_evict_after_flush");
    clean_start();
    void'(send(OP_RD_SHARED, 1, MODEL_X, 0, VERDICT_GRANT_ALLOC));
    wait_quiet();
    set_tee(1, TEE_LOCKED);
    waiting = send(OP_EVICT, 1, MODEL_X, 0, VERDICT_FILTERED);
    wait_flush_sent(MODEL_X, 8000, "lock of TEE 1");
    baseline = cycle;
    while (pending.exists(longint'(MODEL_X)) && cycle < baseline + 200)
      @(posedge core_clk);
    grant = send(OP_RD_SHARED, 0, MODEL_X, 0, VERDICT_GRANT_ALLOC);
    wait_answered(grant, 100, "RD_SHARED X of TEE 0 after the flush");
    if (qid_owner[grant] != 0)
      fail($sformatf("RD_SHARED X of TEE 0 granted with owner %0d", qid_owner[grant]));
    if (qid_verdict[waiting] >= 0)
      fail("parked EVICT X answered during the walk");
    wait_walks_done(20000, done_cycle);
    wait_quiet();
    if (!qid_parked[waiting])
      fail("EVICT X of TEE 1 was not sent after the ring response of the lock");
    if (qid_owner[waiting] != 0 || qid_victim_valid[waiting] || qid_victim_state[waiting] != 0)
      fail($sformatf("parked EVICT X answered with owner %0d victim %0d/%0d", qid_owner[waiting],
                     qid_victim_valid[waiting], qid_victim_state[waiting]));
    if (answered_at(waiting) <= answered_at(grant))
      fail("parked EVICT X answered before the grant of X to TEE 0");
    // The block can't tell this stale evict from one of a line that TEE 1 never held
    reg_check(REG_LOG_STATUS, 32'd1, 32'h0000_000f);
    reg_check(REG_LOG_HIGH, (32'(LOG_REPLAYED_EVICT) << 24) | (32'd1 << 16) | 32'(MODEL_X >> 32));
    reg_check(REG_LOG_LOW, MODEL_X[31:0]);
    check_log(1);
    sequence_end();

    sequence_begin("model_replay_after_pending_walk");
    clean_start();
    dcoh.hold = 1;
    make_pending(0, 5, 0, victim);
    dcoh.hold = 0;
    waiting = send(OP_RD_SHARED, 1, victim, 0, VERDICT_GRANT_ALLOC);
    wait_sent();
    wait_cycles(20);
    baseline = flushes_seen;
    set_tee(1, TEE_LOCKED);
    reg_read(REG_STATUS, status);
    check_status_word(status);
    if (!status[17])
      fail($sformatf("STATUS %08x after the lock of TEE 1, pending bit 17 expected", status));
    note($sformatf("STATUS %08x while the walk waits for the request in the wait slot", status));
    grant = send(OP_RD_SHARED, 1, MODEL_Y, 0, VERDICT_GRANT_ALLOC);
    wait_cycles(200);
    if (qid_verdict[grant] >= 0 || qid_verdict[waiting] >= 0 || flushes_seen != baseline)
      fail($sformatf("before the completion of V: Y answered %0d, V answered %0d, %0d lock flushes", qid_verdict[grant],
                     qid_verdict[waiting], flushes_seen - baseline));
    check_replay_order = 1;
    void'(dcoh.release_line(victim, cycle + 2));
    wait_answered(waiting, 100, "RD_SHARED V after its completion");
    wait_walks_done(20000, done_cycle);
    wait_quiet();
    if (!flush_sent.exists(longint'(victim)))
      fail("the walk did not flush V, which TEE 1 was granted");
    else if (flush_sent[longint'(victim)] <= answered_at(waiting) || answered_at(grant) <= flush_sent[longint'(victim)])
      fail($sformatf("V answered at %0d, V flushed at %0d, parked Y answered at %0d", answered_at(waiting),
                     flush_sent[longint'(victim)], answered_at(grant)));
    sequence_end();

    sequence_begin("model_snoop_on_pending_line");
    clean_start();
    /* verilator unroll_disable */
    for (int tag = 1; tag <= 13; tag++) begin
      dcoh.hold = tag == 13;
      grant = send(OP_RD_SHARED, 1, line_addr(0, 5, tag), 0, VERDICT_GRANT_ALLOC);
      wait_answered(grant, 100, "allocation into set 5");
    end
    if (!qid_victim_valid[grant])
      fail("13th allocation into set 5 reported no victim");
    victim = '0;
    /* verilator unroll_disable */
    foreach (pending[line])
      if (pending[line].evictor_time == qid_time[grant])
        victim = ADDR_W'(line);
    baseline = cycle;
    while (!evict_sent.exists(longint'(victim)) && cycle < baseline + 100)
      @(posedge core_clk);
    if (!evict_sent.exists(longint'(victim)))
      fail($sformatf("no eviction command for victim %h", victim));
    snoop = send(OP_SNP_DATA, 0, victim, 0, VERDICT_SNOOP_HIT);
    wait_answered(snoop, 200, "SNP_DATA of the line whose completion is held (deadlock watchdog)");
    if (qid_owner[snoop] != 1 || qid_victim_state[snoop] != STATE_I)
      fail($sformatf("SNP_DATA V answered owner %0d state %0d", qid_owner[snoop], qid_victim_state[snoop]));
    if (dcoh.held_count() != 1)
      fail("the completion of V was not held while its snoop was answered");
    dcoh.hold = 0;
    void'(dcoh.release_line(victim, cycle + 2));
    wait_quiet();
    void'(send(OP_SNP_DATA, 0, victim, 0, VERDICT_FILTERED));
    wait_quiet();
    sequence_end();

    // Every other completion is withheld until X is answered, so a wait slot that lost the
    // retire would never answer X. The interface gives no bound for the repeated lookup, which
    // waits until the allocations to the other sets have drained, so only the delay is printed.
    sequence_begin("model_wait_slot_index_reuse");
    /* verilator unroll_disable */
    for (int offset = 2; offset <= 5; offset++) begin
      logic [QID_W-1:0] filtered;
      clean_start();
      /* verilator unroll_disable */
      for (int set_index = 6; set_index <= 25; set_index++)
        fill_set(0, set_index, 0);
      wait_quiet();
      void'(send(OP_RD_SHARED, 1, MODEL_X, 0, VERDICT_GRANT_ALLOC));
      wait_quiet();
      dcoh.hold = 1;
      set_tee(1, TEE_LOCKED);
      wait_walks_done(20000, done_cycle);
      if (!flush_sent.exists(longint'(MODEL_X)) || !pending.exists(longint'(MODEL_X)))
        fail("the walk sent no lock flush command for X, or it completed");
      baseline = completions_seen;
      send_with_completion(OP_RD_SHARED, 1, MODEL_X, MODEL_X, offset, waiting, planned);
      filtered = send(OP_SNP_INV, 0, MODEL_Y, 0, VERDICT_FILTERED);
      /* verilator unroll_disable */
      for (int set_index = 6; set_index <= 25; set_index++)
        void'(send(OP_RD_SHARED, 0, fresh_line(0, set_index), 0));
      wait_answered(waiting, 400, "RD_SHARED X while freed indices are reused");
      expect_verdict(waiting, VERDICT_GRANT_ALLOC, "RD_SHARED X while freed indices are reused");
      check_planned($sformatf("offset %0d", offset), waiting, planned, MODEL_X, offset);
      if (completions_seen != baseline + 1)
        fail($sformatf("%0d completions before X was answered, only the flush of X was sent", completions_seen - baseline));
      wait_answered(filtered, 100, "SNP_INV Y");
      if (qid_time[filtered] != planned + 1)
        fail($sformatf("SNP_INV Y transferred %0d cycles after RD_SHARED X", qid_time[filtered] - planned));
      note($sformatf("completion %0d cycles after the request, X answered %0d cycles after it, SNP_INV Y after %0d",
                     offset, qid_latency[waiting], answered_at(filtered) - planned));
      dcoh.hold = 0;
      dcoh.release_all();
      wait_quiet();
    end
    sequence_end();

    // Lookups of other sets come in every cycle and do not write, so the buffered update of
    // set 5 stays in the write buffer while SNP_INV X waits for its set
    sequence_begin("model_waiting_evict_after_flush");
    clean_start();
    void'(send(OP_RD_SHARED, 1, MODEL_X, 0, VERDICT_GRANT_ALLOC));
    wait_quiet();
    dcoh.hold = 1;
    set_tee(1, TEE_LOCKED);
    wait_flush_sent(MODEL_X, 8000, "lock of TEE 1");
    wait_walks_done(20000, done_cycle);
    dcoh.hold = 0;
    waiting = send(OP_EVICT, 1, MODEL_X, 0, VERDICT_FILTERED);
    wait_sent();
    wait_cycles(20);
    if (qid_verdict[waiting] >= 0)
      fail("EVICT X answered while its lock flush is pending");

    // The read goes out one cycle after the completion, which send_with_completion can't plan
    @(posedge core_clk);
    #0.1;
    planned = cycle + 3;
    if (dcoh.release_line(MODEL_X, planned - 1) == 0)
      fail("no held completion of X to schedule");
    grant = send(OP_RD_SHARED, 0, MODEL_X, 1, VERDICT_GRANT_ALLOC);
    wait_answered(grant, 100, "RD_SHARED X of TEE 0 after the completion");
    wait_answered(waiting, 100, "EVICT X of TEE 1 after the completion");
    check_planned("RD_SHARED X of TEE 0", grant, planned, MODEL_X, -1);
    wait_quiet();
    if (qid_owner[grant] != 0)
      fail($sformatf("RD_SHARED X of TEE 0 granted with owner %0d", qid_owner[grant]));
    if (answered_at(waiting) <= answered_at(grant))
      fail($sformatf("EVICT X answered at cycle %0d, not after the grant to TEE 0 at %0d", answered_at(waiting),
                     answered_at(grant)));
    if (qid_owner[waiting] != 0 || qid_victim_valid[waiting] || qid_victim_state[waiting] != 0)
      fail($sformatf("waiting EVICT X answered with owner %0d victim %0d/%0d", qid_owner[waiting],
                     qid_victim_valid[waiting], qid_victim_state[waiting]));
    check_log(1);
    sequence_end();

    sequence_begin("model_write_before_read");
    clean_start();
    /* verilator unroll_disable */
    for (int offset = 4; offset <= 8; offset++) begin
      logic [QID_W-1:0] invalidate;
      wait_quiet();
      wait_cycles(12);
      grant = send(OP_RD_SHARED, 1, MODEL_X, 0, VERDICT_GRANT_ALLOC);
      /* verilator unroll_disable */
      for (int index = 1; index <= 20; index++) begin
        if (index == offset)
          invalidate = send(OP_SNP_INV, 0, MODEL_X, 0, VERDICT_SNOOP_HIT);
        else
          void'(send(OP_SNP_DATA, 0, fresh_line(0, 6 + (index - 1) % 25), 0, VERDICT_FILTERED));
      end
      wait_quiet();
      if (qid_time[invalidate] != qid_time[grant] + longint'(offset))
        fail($sformatf("SNP_INV X transferred %0d cycles after RD_SHARED X, planned %0d",
                       qid_time[invalidate] - qid_time[grant], offset));
      if (qid_owner[invalidate] != 1 || qid_victim_state[invalidate] != STATE_S)
        fail($sformatf("SNP_INV X answered owner %0d state %0d", qid_owner[invalidate], qid_victim_state[invalidate]));
      void'(send(OP_RD_SHARED, 1, MODEL_X, 0, VERDICT_GRANT_ALLOC));
      wait_quiet();
      void'(send(OP_SNP_INV, 0, MODEL_X, 0, VERDICT_SNOOP_HIT));
    end
    wait_quiet();
    sequence_end();
  endtask


  // Delayed responses of three banks stream past one response of the fourth bank while
  // rsp_ready is high in one cycle of every few. The bench offers a request only when the
  // last has been transferred, so that the fourth bank's request issues at once and its
  // response is in the response queue six cycles after its transfer.
  task automatic slow_port_wait(input int bank, input int period, input int count, output logic [QID_W-1:0] target,
                                output longint unsigned waited);
    longint unsigned mark = 0;
    rsp_ready_period = period;
    /* verilator unroll_disable */
    for (int index = 0; index < count; index++) begin
      while (request_queue.size() > 0)
        @(posedge core_clk);
      if (index == 20) begin
        target = send(OP_SNP_DATA, 0, fresh_line(bank, 202), 0, VERDICT_FILTERED);
        while (!qid_valid[target])
          @(posedge core_clk);
        wait_cycles(6);
        mark = rsp_ready_edges;
      end else if (index == 28) begin
        void'(send(OP_SNP_DATA, 0, fresh_line(bank, 203), 0, VERDICT_FILTERED));
      end else begin
        void'(send(OP_SNP_DATA, 0, fresh_line((bank + 1 + index % 3) % BANKS, 20 + index), 0, VERDICT_FILTERED));
      end
    end
    wait_answered(target, 4000, "response of the fourth bank");
    rsp_ready_period = 0;
    wait_quiet();
    waited = qid_ready_edges[target] - mark;
  endtask

  task automatic test_response_port();
    logic [QID_W-1:0] target;
    longint unsigned waited;
    int worst = 0;

    // Every response queue entry of every bank takes the part of the fourth bank's response
    // in turn. At one cycle in three the queues' ages stay below their limit.
    sequence_begin("response_wait_every_queue_entry");
    /* verilator unroll_disable */
    for (int trial = 0; trial < BANKS * RSP_QUEUE_DEPTH; trial++) begin
      int bank = trial / RSP_QUEUE_DEPTH;
      int entry = trial % RSP_QUEUE_DEPTH;
      int other = (bank + 1) % BANKS;
      core_reset_pulse(RESET_NS);
      wait_core_ready();
      wait_cycles(12);

      // Move the bank's queue pointer to the entry, behind a held port register and spare
      if (entry > 0) begin
        rsp_block = 1;
        wait_cycles(2);
        void'(send(OP_SNP_DATA, 0, fresh_line(other, 190), 0, VERDICT_FILTERED));
        void'(send(OP_SNP_DATA, 0, fresh_line(other, 191), 0, VERDICT_FILTERED));
        /* verilator unroll_disable */
        for (int index = 0; index < entry; index++)
          void'(send(OP_SNP_DATA, 0, fresh_line(bank, 192 + index), 0, VERDICT_FILTERED));
        wait_sent();
        wait_cycles(12);
        rsp_block = 0;
        wait_quiet();
        wait_cycles(12);
      end

      slow_port_wait(bank, 3, 68, target, waited);
      if (waited > RESPONSE_WAIT_LIMIT)
        fail($sformatf("bank %0d queue entry %0d: response qid %0d waited %0d cycles with rsp_ready high", bank, entry,
                       target, waited));
      if (int'(waited) > worst)
        worst = int'(waited);
    end
    note($sformatf("longest wait %0d cycles with rsp_ready high", worst));
    sequence_end();

    // At one cycle in ten every waiting response reaches the top of the age range, and the
    // lower bank wins each tie
    sequence_begin("response_wait_slow_port");
    core_reset_pulse(RESET_NS);
    wait_core_ready();
    wait_cycles(12);
    slow_port_wait(BANKS - 1, 10, 110, target, waited);
    if (waited > RESPONSE_WAIT_LIMIT)
      fail($sformatf("response qid %0d of bank %0d, transferred at cycle %0d as request and answered at cycle %0d, waited %0d cycles with rsp_ready high",
                     target, BANKS - 1, qid_time[target], answered_at(target), waited));
    sequence_end();
  endtask

  // Writing traffic to one bank. Each set has one line of its own here, allocated and evicted
  // in turn by one TEE, so that every request writes the directory.
  localparam longint CONTENTION_TAG = 64'h7A5;
  localparam int CONTENTION_TEE = 3;
  localparam int CONTENTION_SET_BASE = 16;

  bit contention_held [BANKS * SETS];
  int contention_next [BANKS];
  logic [QID_W-1:0] pattern_qids[$];
  int sweep_window = 12;
  int sweep_first = 0;
  int sweep_count = -1;
  int sweep_random = 0;

  function automatic logic [QID_W-1:0] send_writing(input int bank, input int set_index, input int gap);
    int key = bank * SETS + set_index;
    bit held = contention_held[key];
    contention_held[key] = !held;
    return send(held ? OP_EVICT : OP_RD_SHARED, CONTENTION_TEE, line_addr(bank, set_index, CONTENTION_TAG), gap,
                held ? VERDICT_GRANT_HIT : VERDICT_GRANT_ALLOC);
  endfunction

  // The unit is repeated until the count is sent, a 1 for a request in that cycle. With a
  // same-set distance d, the request of cycle c goes to set c mod d, else each takes the
  // bank's next set in turn.
  task automatic drive_pattern(input int bank, input string unit, input int count, input int same_set_distance = 0);
    int gap = 0;
    int position = 0;
    pattern_qids.delete();
    /* verilator unroll_disable */
    while (pattern_qids.size() < count) begin
      if (unit.getc(position % unit.len()) == "1") begin
        int set_index;
        if (same_set_distance > 0) begin
          set_index = CONTENTION_SET_BASE + position % same_set_distance;
        end else begin
          set_index = CONTENTION_SET_BASE + contention_next[bank];
          contention_next[bank] = (contention_next[bank] + 1) % (SETS - CONTENTION_SET_BASE);
        end
        pattern_qids.push_back(send_writing(bank, set_index, gap));
        gap = 0;
      end else begin
        gap++;
      end
      position++;
    end
    wait_quiet();
    while (bank_load[bank] > 0)
      @(posedge core_clk);
    wait_cycles(2);
  endtask

  // Latencies of the last pattern, run-length coded ("7x12 9")
  function automatic string pattern_latencies();
    string text = "";
    int run = 0;
    /* verilator unroll_disable */
    foreach (pattern_qids[index]) begin
      int latency = int'(qid_latency[pattern_qids[index]]);
      run++;
      if (index + 1 == pattern_qids.size() || int'(qid_latency[pattern_qids[index + 1]]) != latency) begin
        text = {text, text == "" ? "" : " ", run > 1 ? $sformatf("%0dx%0d", latency, run) : $sformatf("%0d", latency)};
        run = 0;
      end
    end
    return text;
  endfunction

  task automatic report_pattern(input string name, input int bank, output int longest, output int met, output int late);
    longint unsigned span = qid_time[pattern_qids[pattern_qids.size() - 1]] - qid_time[pattern_qids[0]] + 1;
    longest = 0;
    met = 0;
    late = 0;
    /* verilator unroll_disable */
    foreach (pattern_qids[index]) begin
      int latency = int'(qid_latency[pattern_qids[index]]);
      met += int'(qid_uncontended[pattern_qids[index]]);
      late += int'(latency > LATENCY);
      if (latency > longest)
        longest = latency;
    end
    $display("PATTERN %-12s bank %0d requests %3d cycles %4d met-rule %3d late %3d largest %3d | %s", name, bank,
             pattern_qids.size(), span, met, late, longest, pattern_latencies());
  endtask

  task automatic test_contention();
    logic [QID_W-1:0] qids[$];
    int longest;
    int met;
    int late;

    clean_start();

    // A and B allocate into sets 1 and 2 and snoop misses of other sets follow in every cycle
    // up to cycle 37, so the bank has no free cycle. A's write gives way for 16 cycles (5 to
    // 20) and takes cycle 21, after three new requests in a row, so the snoop of cycle 21 waits
    // in the bank queue. B's write counts its own 16 cycles from 22 and takes cycle 38, the
    // first without a new request. The snoop, old by then as well, follows in cycle 39 and
    // leaves through the response queue, one cycle later than an on-schedule response.
    sequence_begin("old_write_waits_its_own_16_cycles");
    /* verilator unroll_disable */
    for (int bank = 0; bank < BANKS; bank++) begin
      wait_cycles(12);
      qids.delete();
      qids.push_back(send(OP_RD_SHARED, CONTENTION_TEE, fresh_line(bank, 1), 0, VERDICT_GRANT_ALLOC));
      qids.push_back(send(OP_RD_SHARED, CONTENTION_TEE, fresh_line(bank, 2), 0, VERDICT_GRANT_ALLOC));
      /* verilator unroll_disable */
      for (int offset = 2; offset < 38; offset++)
        qids.push_back(send(OP_SNP_DATA, 0, fresh_line(bank, 8 + offset), 0, VERDICT_FILTERED));
      wait_quiet();
      /* verilator unroll_disable */
      foreach (qids[index]) begin
        longint unsigned planned = qid_time[qids[0]] + longint'(index);
        int want = index == 21 ? 39 - 21 + LATENCY + 1 : LATENCY;
        if (qid_time[qids[index]] != planned) begin
          fail($sformatf("bank %0d: request %0d transferred at cycle %0d, planned for %0d", bank, index, qid_time[qids[index]],
                         planned));
          break;
        end
        if (int'(qid_latency[qids[index]]) != want)
          fail($sformatf("bank %0d: request %0d of cycle %0d answered after %0d cycles, expected %0d", bank, index, index,
                         qid_latency[qids[index]], want));
      end
    end
    sequence_end();

    // Requests to one bank that all write, at steady rates and in bursts
    sequence_begin("one_bank_writing_runs");
    drive_pattern(0, "11100", 60);
    report_pattern("3in5", 0, longest, met, late);
    if (longest <= LATENCY)
      fail("three writing requests in every five cycles were never delayed");
    drive_pattern(1, "110", 60);
    report_pattern("2in3", 1, longest, met, late);
    drive_pattern(2, "1100", 60);
    report_pattern("2in4", 2, longest, met, late);
    drive_pattern(3, "111000", 60);
    report_pattern("3in6", 3, longest, met, late);
    drive_pattern(0, "11110000", 60);
    report_pattern("4in8", 0, longest, met, late);
    drive_pattern(1, "1111100000", 60);
    report_pattern("5in10", 1, longest, met, late);
    drive_pattern(2, "10", 60);
    report_pattern("1in2", 2, longest, met, late);
    drive_pattern(3, "1111000000000000", 32);
    report_pattern("burst4", 3, longest, met, late);
    drive_pattern(0, "111111110000000000000000", 32);
    report_pattern("burst8", 0, longest, met, late);
    drive_pattern(1, "1", 40);
    report_pattern("burst40", 1, longest, met, late);
    sequence_end();

    // The fullest run that the rule allows fills the write buffer in every ten cycles. The edge
    // run reaches a load of 4 twice, and one request more, in its cycle 1, makes the request of
    // cycle 11 late.
    sequence_begin("contention_rule_boundary");
    /* verilator unroll_disable */
    for (int bank = 0; bank < BANKS; bank++) begin
      drive_pattern(bank, "1110011000", 60);
      report_pattern("rule_fullest", bank, longest, met, late);
      /* verilator unroll_disable */
      foreach (pattern_qids[index])
        expect_on_time(pattern_qids[index], "fullest run within the rule");
      drive_pattern(bank, "101001110011000000", 7);
      report_pattern("rule_edge", bank, longest, met, late);
      /* verilator unroll_disable */
      foreach (pattern_qids[index])
        expect_on_time(pattern_qids[index], "run at the rule's edge");
      drive_pattern(bank, "111001110011000000", 8);
      report_pattern("rule_past", bank, longest, met, late);
      if (longest <= LATENCY)
        fail($sformatf("bank %0d: one request past the rule delayed no request", bank));
      if (qid_uncontended[pattern_qids[7]])
        fail($sformatf("bank %0d: the late request of the run past the rule counted as uncontended", bank));

      // A contended burst leaves a request in the bank queue past an eight-cycle gap, and its
      // late write delays the last request of the run after the gap. Only the request still
      // unanswered at cycle 19 marks that run as contended.
      drive_pattern(bank, "11111110111000000001100111001100000000", 17);
      report_pattern("rule_overdue", bank, longest, met, late);
    end
    sequence_end();

    // Every arrival pattern in a window, from an idle bank, with requests nine cycles apart on
    // one set. The score of each response checks the rule.
    sequence_begin("contention_rule_sweep");
    begin
      int patterns = 0;
      int requests = 0;
      int met_total = 0;
      int late_total = 0;
      int longest_total = 0;
      int last = sweep_count < 0 ? (1 << sweep_window) : sweep_first + sweep_count;
      /* verilator unroll_disable */
      for (int code = sweep_first; code < last; code++) begin
        string unit = "";
        if (code % 2 == 0)
          continue;
        /* verilator unroll_disable */
        for (int position = 0; position < sweep_window; position++)
          unit = {unit, code & (1 << position) ? "1" : "0"};
        drive_pattern(code / 2 % BANKS, unit, $countones(code), 9);
        /* verilator unroll_disable */
        foreach (pattern_qids[index]) begin
          met_total += int'(qid_uncontended[pattern_qids[index]]);
          late_total += int'(qid_latency[pattern_qids[index]] > LATENCY);
          if (int'(qid_latency[pattern_qids[index]]) > longest_total)
            longest_total = int'(qid_latency[pattern_qids[index]]);
        end
        patterns++;
        requests += $countones(code);
      end
      /* verilator unroll_disable */
      for (int trial = 0; trial < sweep_random; trial++) begin
        string unit = "";
        int density = 30 + random_below(41);
        int count = 0;
        /* verilator unroll_disable */
        for (int position = 0; position < 96; position++) begin
          bit hit = position == 0 || chance(density);
          unit = {unit, hit ? "1" : "0"};
          count += int'(hit);
        end
        drive_pattern(trial % BANKS, unit, count, 9);
        /* verilator unroll_disable */
        foreach (pattern_qids[index]) begin
          met_total += int'(qid_uncontended[pattern_qids[index]]);
          late_total += int'(qid_latency[pattern_qids[index]] > LATENCY);
          if (int'(qid_latency[pattern_qids[index]]) > longest_total)
            longest_total = int'(qid_latency[pattern_qids[index]]);
        end
        patterns++;
        requests += count;
      end
      $display("SWEEP window %0d from code %0d, %0d random: %0d patterns, %0d requests, %0d met the rule, %0d later than 7, largest %0d",
               sweep_window, sweep_first, sweep_random, patterns, requests, met_total, late_total, longest_total);
    end
    sequence_end();
  endtask

  // Release 1.1 port changes: the bounded wait of a request that found its line pending, and
  // the records of an EVICT that waits for a command or is replayed or repeated onto a line
  localparam int WAIT_LINE_SET = 40;
  localparam int WAIT_STREAM_LENGTH = 400;
  localparam longint WAIT_STREAM_TAG = 64'h3_0000;
  localparam int FOREIGN_BANK = 1;
  localparam int FOREIGN_SET = 90;
  localparam int EVICTING_TEE = 2;

  // Code 0 is not a log code. Here it stands for an empty log.
  localparam logic [3:0] NO_RECORD = 4'd0;

  // An EVICT that waits for another TEE's command is logged as it enters the wait slot, so its
  // record must be in the log while the completion is still held. One that waits for a command
  // of its own TEE leaves the log empty.
  task automatic check_wait_record(input logic [QID_W-1:0] qid, input logic [3:0] code, input string what);
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    logic [ADDR_W-1:0] addr;
    addr = qid_addr[qid];
    reg_read(REG_LOG_STATUS, status);
    reg_read(REG_LOG_LOW, low);
    reg_read(REG_LOG_HIGH, high);
    note($sformatf("%s waits for the completion of X: LOG_STATUS %08x, oldest record code %0d TEE %0d address %h", what,
                   status, high[27:24], high[19:16], {high[13:0], low}));
    if (qid_verdict[qid] >= 0 || !completion_held(addr))
      fail($sformatf("%s answered %0d, or X no longer held pending, before its record was read", what, qid_verdict[qid]));
    if (code == NO_RECORD) begin
      if (status != 0 || high != 0 || low != 0)
        fail($sformatf("LOG_STATUS %08x, oldest record code %0d TEE %0d address %h while %s waits for its own TEE's command, expected no record",
                       status, high[27:24], high[19:16], {high[13:0], low}, what));
    end else if (status[3:0] != 1 || status[15:8] != 0)
      fail($sformatf("LOG_STATUS %08x while %s waits, expected one record (code %0d, TEE %0d, address %h) and none lost",
                     status, what, code, qid_tee[qid], addr));
    else if (high != ((32'(code) << 24) | (32'(qid_tee[qid]) << 16) | 32'(addr >> 32)) || low != addr[31:0])
      fail($sformatf("oldest log record code %0d TEE %0d address %h while %s waits, expected code %0d TEE %0d address %h",
                     high[27:24], high[19:16], {high[13:0], low}, what, code, qid_tee[qid], addr));
  endtask

  task automatic check_log_empty(input string when);
    logic [31:0] status;
    reg_read(REG_LOG_STATUS, status);
    if (status != 0)
      fail($sformatf("LOG_STATUS %08x %s, expected no record", status, when));
  endtask

  // The EVICT of X from TEE 2 waits in the wait slot of bank 1 for the eviction command of X, a
  // line of TEE owner. A parked evict is sent after the ring response of the lock of TEE 2,
  // which holds 16 lines elsewhere, and is replayed after the walk. A fresh one is sent with no
  // lock. The repeated lookup finds X absent and answers FILTERED.
  task automatic evict_of_pending_line(input int owner, input bit parked);
    string what = parked ? "replayed EVICT X" : "fresh EVICT X";
    logic [3:0] code;
    logic [ADDR_W-1:0] line;
    logic [QID_W-1:0] waiting;
    logic [31:0] status;
    longint unsigned done_cycle;
    longint unsigned walk_limit;

    code = owner == EVICTING_TEE ? NO_RECORD : parked ? LOG_REPLAYED_EVICT : LOG_OWNER;
    clean_start();
    if (parked)
      populate(EVICTING_TEE, 16, 13);
    dcoh.hold = 1;
    make_pending(FOREIGN_BANK, FOREIGN_SET, owner, line);
    dcoh.hold = 0;

    if (parked) begin
      set_tee(EVICTING_TEE, TEE_LOCKED);
      waiting = send(OP_EVICT, EVICTING_TEE, line, 0, VERDICT_FILTERED);
      wait_sent();
      wait_cycles(20);
      reg_read(REG_STATUS, status);
      check_status_word(status);
      if (!status[1] && !status[18])
        fail($sformatf("STATUS %08x: the walk of TEE 2 ended before the held EVICT X could be checked", status));

      // Walk over and the evict replayed, while the completion of X stays held
      walk_limit = cycle + 20000;
      /* verilator unroll_disable */
      while ((status[1] || status[31:16] != 0) && cycle < walk_limit) begin
        wait_cycles(16);
        reg_read(REG_STATUS, status);
        check_status_word(status);
      end
      if (status[1] || status[31:16] != 0)
        fail($sformatf("walk still active after 20000 cycles (STATUS %08x)", status));
      wait_cycles(100);
    end else begin
      waiting = send(OP_EVICT, EVICTING_TEE, line, 0, VERDICT_FILTERED);
      wait_sent();
      wait_cycles(40);
    end
    check_wait_record(waiting, code, what);

    if (dcoh.release_line(line, cycle + 2) == 0)
      fail($sformatf("no held completion of %h to release", line));
    wait_answered(waiting, 400, {what, " after the completion of X"});
    if (parked)
      wait_walks_done(20000, done_cycle);
    wait_quiet();
    if (parked && !qid_parked[waiting])
      fail("EVICT X of TEE 2 was not sent after the ring response of the lock");
    if (!parked && (qid_parked[waiting] || !qid_may_wait[waiting]))
      fail("EVICT X of TEE 2 was not sent as a fresh request on a pending line");
    if (!done_at.exists(longint'(line)))
      fail($sformatf("completion of %h not seen", line));
    else if (answered_at(waiting) <= done_at[longint'(line)])
      fail($sformatf("%s answered at cycle %0d, before the completion of X at %0d", what, answered_at(waiting),
                     done_at[longint'(line)]));
    else
      note($sformatf("%s answered %0d at cycle %0d, %0d cycles after the completion of X", what, qid_verdict[waiting],
                     answered_at(waiting), answered_at(waiting) - done_at[longint'(line)]));
    if (qid_owner[waiting] != 0 || qid_victim_valid[waiting] || qid_victim_state[waiting] != 0)
      fail($sformatf("%s answered with owner %0d victim %0d/%0d", what, qid_owner[waiting], qid_victim_valid[waiting],
                     qid_victim_state[waiting]));
    if (code == NO_RECORD)
      check_log_empty({"after ", what});
    check_log(1);
  endtask

  task automatic test_release_1_1();
    logic [ADDR_W-1:0] line;
    logic [ADDR_W-1:0] lines[$];
    logic [QID_W-1:0] stream[$];
    logic [QID_W-1:0] grant;
    logic [QID_W-1:0] refused;
    logic [QID_W-1:0] waiting;
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    longint unsigned done_cycle;

    // TEE 5 holds X and TEE 2 never held it
    sequence_begin("parked_evict_of_foreign_line");
    clean_start();
    line = line_addr(2, 77, 64'h5A5);
    grant = send(OP_RD_SHARED, 5, line, 0, VERDICT_GRANT_ALLOC);
    wait_quiet();
    populate(2, 16, 13);

    // Outside a walk the evict is refused and logged with code 1
    refused = send(OP_EVICT, 2, line, 0, VERDICT_REJECT);
    wait_quiet();
    if (qid_owner[refused] != 5)
      fail($sformatf("EVICT X of TEE 2 outside a walk refused with owner %0d, X is held by TEE 5", qid_owner[refused]));
    check_log(1);

    set_tee(2, TEE_LOCKED);
    waiting = send(OP_EVICT, 2, line, 0, VERDICT_FILTERED);
    wait_sent();
    wait_cycles(20);
    reg_read(REG_STATUS, status);
    check_status_word(status);
    if (!status[1] && !status[18])
      fail($sformatf("STATUS %08x: the walk of TEE 2 ended before the held EVICT X could be checked", status));
    else if (qid_verdict[waiting] >= 0)
      fail("EVICT X of TEE 2 answered during the walk of TEE 2");
    wait_walks_done(20000, done_cycle);
    wait_quiet();
    if (!qid_parked[waiting])
      fail("EVICT X of TEE 2 was not sent after the ring response of the lock");
    if (qid_owner[waiting] != 0 || qid_victim_valid[waiting] || qid_victim_state[waiting] != 0)
      fail($sformatf("replayed EVICT X answered with owner %0d victim %0d/%0d", qid_owner[waiting],
                     qid_victim_valid[waiting], qid_victim_state[waiting]));
    grant = send(OP_RD_SHARED, 5, line, 0, VERDICT_GRANT_HIT);
    wait_quiet();

    // One record: code 7, TEE 2, address X. The answer check already expects it as an optional
    // record of a parked evict, so it is required here through the registers.
    reg_read(REG_LOG_STATUS, status);
    reg_read(REG_LOG_LOW, low);
    reg_read(REG_LOG_HIGH, high);
    note($sformatf("replayed EVICT X answered %0d at cycle %0d, walk over by cycle %0d; LOG_STATUS %08x, oldest record code %0d TEE %0d address %h",
                   qid_verdict[waiting], answered_at(waiting), done_cycle, status, high[27:24], high[19:16], {high[13:0], low}));
    if (status[3:0] != 1 || status[15:8] != 0)
      fail($sformatf("LOG_STATUS %08x after the replayed EVICT X, expected one record (code 7, TEE 2, address %h) and none lost",
                     status, line));
    if (high != ((32'(LOG_REPLAYED_EVICT) << 24) | (32'd2 << 16) | 32'(line >> 32)) || low != line[31:0])
      fail($sformatf("oldest log record code %0d TEE %0d address %h, expected code 7 TEE 2 address %h", high[27:24],
                     high[19:16], {high[13:0], low}, line));
    check_log(1);
    sequence_end();

    // TEE 2 never held X, and X is pending for TEE 5 when the parked EVICT is replayed
    sequence_begin("parked_evict_of_pending_foreign_line");
    evict_of_pending_line(5, 1);
    sequence_end();

    // The same wait for a fresh EVICT, logged with code 1 and answered FILTERED, as its repeated
    // lookup never changes the directory
    sequence_begin("fresh_evict_of_pending_foreign_line");
    evict_of_pending_line(5, 0);
    sequence_end();

    // X is TEE 2's own line, so neither evict is logged, while it waits or after
    sequence_begin("fresh_evict_of_pending_own_line");
    evict_of_pending_line(EVICTING_TEE, 0);
    sequence_end();

    sequence_begin("parked_evict_of_pending_own_line");
    evict_of_pending_line(EVICTING_TEE, 1);
    sequence_end();

    // The fresh EVICT of X from TEE 2 waits for the eviction of X, its own line, and a RD_SHARED
    // of X is sent 0 to 2 cycles before the completion. Its lookup comes after the completion
    // has retired the tracker entry and ahead of the evict's repeated lookup, so X is granted
    // anew, to TEE 2 or to TEE 3. The evict must then be answered FILTERED with no record, and
    // the new entry must stay.
    sequence_begin("repeated_evict_finds_newer_grant");
    /* verilator unroll_disable */
    for (int trial = 0; trial < 6; trial++) begin
      int grantee = trial < 3 ? EVICTING_TEE : 3;
      int offset = trial % 3;
      logic [QID_W-1:0] snoop;
      longint unsigned planned;

      clean_start();
      dcoh.hold = 1;
      make_pending(FOREIGN_BANK, FOREIGN_SET, EVICTING_TEE, line);
      dcoh.hold = 0;
      waiting = send(OP_EVICT, EVICTING_TEE, line, 0, VERDICT_FILTERED);
      wait_sent();
      wait_cycles(40);
      check_wait_record(waiting, NO_RECORD, "fresh EVICT X");

      send_with_completion(OP_RD_SHARED, grantee, line, line, offset, grant, planned);
      wait_answered(grant, 200, "RD_SHARED X at the completion of X");
      wait_answered(waiting, 400, "EVICT X after the completion of X");
      check_planned($sformatf("offset %0d", offset), grant, planned, line, offset);
      expect_verdict(grant, VERDICT_GRANT_ALLOC, "RD_SHARED X at the completion of X");
      wait_quiet();
      if (answered_at(waiting) <= answered_at(grant))
        fail($sformatf("EVICT X answered at cycle %0d, not after the grant of X to TEE %0d at %0d, so its repeated lookup missed the grant",
                       answered_at(waiting), grantee, answered_at(grant)));
      if (qid_owner[waiting] != 0 || qid_victim_valid[waiting] || qid_victim_state[waiting] != 0)
        fail($sformatf("repeated EVICT X answered with owner %0d victim %0d/%0d", qid_owner[waiting],
                       qid_victim_valid[waiting], qid_victim_state[waiting]));

      // The entry of the grant stays
      snoop = send(OP_SNP_CUR, 0, line, 0, VERDICT_SNOOP_HIT);
      wait_quiet();
      reg_read(REG_LOG_STATUS, status);
      note($sformatf("completion %0d cycles after RD_SHARED X of TEE %0d, granted at cycle %0d; repeated EVICT X answered %0d at cycle %0d; SNP_CUR X owner %0d state %0d; LOG_STATUS %08x",
                     offset, grantee, answered_at(grant), qid_verdict[waiting], answered_at(waiting), qid_owner[snoop],
                     qid_victim_state[snoop], status));
      if (qid_owner[snoop] != grantee || qid_victim_state[snoop] != STATE_S)
        fail($sformatf("SNP_CUR X after the repeated EVICT X answered owner %0d state %0d, expected the grant to TEE %0d in state S",
                       qid_owner[snoop], qid_victim_state[snoop], grantee));
      if (status != 0)
        fail($sformatf("LOG_STATUS %08x after the repeated EVICT X, expected no record", status));
      check_log(1);
    end
    sequence_end();

    // RD_SHARED X waits in the wait slot of bank 0 for the write-back of X, and a snoop stream
    // to bank 0 keeps the bank queue full from before the completion until after the bound.
    // Pattern 0 sends to two other sets of the bank in turn, pattern 1 to X's set only. The
    // completion is released at eight points of the stream, nine cycles apart, which covers
    // every phase of either pattern.
    /* verilator unroll_disable */
    for (int pattern = 0; pattern < 2; pattern++) begin
      int longest = 0;
      sequence_begin(pattern == 0 ? "wait_slot_bound_two_sets" : "wait_slot_bound_own_set");
      /* verilator unroll_disable */
      for (int trial = 0; trial < 8; trial++) begin
        int during = 0;
        int stalled = 0;
        int slowest = 0;
        int overtaking = 0;
        longint unsigned completed;
        longint unsigned deadline;
        longint unsigned horizon;
        longint unsigned last;
        int measured;

        clean_start();
        dcoh.hold = 1;
        make_pending(0, WAIT_LINE_SET, 1, line);
        dcoh.hold = 0;

        // Free one way so that the repeated lookup allocates without an eviction
        set_lines(0, WAIT_LINE_SET, lines);
        void'(send(OP_EVICT, 1, lines[0], 0, VERDICT_GRANT_HIT));
        wait_responses();

        waiting = send(OP_RD_SHARED, 1, line, 0, VERDICT_GRANT_ALLOC);
        wait_sent();
        wait_cycles(12);
        stream.delete();
        /* verilator unroll_disable */
        for (int index = 0; index < WAIT_STREAM_LENGTH; index++)
          stream.push_back(send(OP_SNP_DATA, 0, line_addr(0, pattern == 0 ? WAIT_LINE_SET + 1 + index % 2 : WAIT_LINE_SET,
                                                          WAIT_STREAM_TAG + index % 8), 0, VERDICT_FILTERED));
        wait_cycles(40 + 9 * trial);
        if (qid_verdict[waiting] >= 0)
          fail("RD_SHARED X answered before the completion of X");
        if (dcoh.release_line(line, cycle + 2) == 0)
          fail($sformatf("no held completion of %h to release", line));

        // Stream cycles refused at the intake while X's answer is awaited
        deadline = cycle + 8000;
        /* verilator unroll_disable */
        while (qid_verdict[waiting] < 0 && cycle < deadline) begin
          @(posedge core_clk);
          stalled += int'(done_at.exists(longint'(line)) && req_valid && !req_ready);
        end
        if (qid_verdict[waiting] < 0)
          fail("RD_SHARED X not answered within 8000 cycles of the release of its completion");
        wait_quiet(20000);

        if (!done_at.exists(longint'(line))) begin
          fail($sformatf("completion of %h not seen", line));
          continue;
        end
        completed = done_at[longint'(line)];
        measured = int'(answered_at(waiting) - completed);
        horizon = completed + WAIT_SLOT_LATENCY_LIMIT;
        if (answered_at(waiting) < horizon)
          horizon = answered_at(waiting);
        last = qid_time[stream[stream.size() - 1]];
        /* verilator unroll_disable */
        foreach (stream[index]) begin
          during += int'(qid_time[stream[index]] > completed && qid_time[stream[index]] <= answered_at(waiting));
          if (int'(qid_latency[stream[index]]) > slowest)
            slowest = int'(qid_latency[stream[index]]);
          if (pattern == 1 && qid_time[stream[index]] >= completed + 3 && answered_at(stream[index]) < answered_at(waiting))
            overtaking++;
        end
        note($sformatf("release %0d: RD_SHARED X answered %0d cycles after the completion of X; meanwhile %0d snoops transferred and %0d cycles refused; stream from cycle %0d to %0d, slowest snoop %0d cycles",
                       trial, measured, during, stalled, qid_time[stream[0]], last, slowest));

        if (last_rsp_ready_low >= completed || last_cmd_ready_low >= completed || last_walk_cycle >= completed)
          fail("rsp_ready or cmd_ready fell, or a walk ran, between the completion of X and the answer");
        if (qid_time[stream[0]] >= completed || last <= horizon)
          fail($sformatf("the stream ran from cycle %0d to %0d, not over the completion at %0d and the %0d cycles after it",
                         qid_time[stream[0]], last, completed, WAIT_SLOT_LATENCY_LIMIT));
        if (measured > WAIT_SLOT_LATENCY_LIMIT)
          fail($sformatf("RD_SHARED X (qid %0d) answered %0d cycles after the completion of X, bound %0d", waiting, measured,
                         WAIT_SLOT_LATENCY_LIMIT));

        // Set order from the third edge after the completion
        if (overtaking > 0)
          fail($sformatf("%0d snoops to the set of X transferred at or after cycle %0d answered before RD_SHARED X", overtaking,
                         completed + 3));
        if (measured > longest)
          longest = measured;
      end
      note($sformatf("longest wait from the completion %0d cycles, bound %0d", longest, WAIT_SLOT_LATENCY_LIMIT));
      sequence_end();
    end
  endtask

  // Liveness of the response port, the command port and the lock flush
  // Response port rule: cycles with rsp_ready high, counted from edge n+6 of a request
  // transferred at edge n
  localparam int LIVENESS_RESPONSE_BOUND = RESPONSE_WAIT_LIMIT;

  // Command port rule, eviction commands: cycles with cmd_ready high from the transfer of the
  // response that names the victim to the transfer of its command. The responses that the
  // command may wait for were registered before that response, so they are out by then.
  localparam int LIVENESS_EVICTION_BOUND = 26;

  // Lock flush rule, from the register write, for N valid lines of the TEE when the scan begins
  localparam int LIVENESS_WALK_BASE = 78824;
  localparam int LIVENESS_WALK_PER_LINE = 250;

  // Tracker grant rule: a bank without a reserved entry gets one within this many cycles
  localparam int LIVENESS_REFILL_BOUND = 72;

  // Stimulus
  localparam int LIVENESS_FULL_SET_BASE = 240;
  localparam int LIVENESS_WARM_UP = 300;
  localparam int LIVENESS_RESPONSE_REQUESTS = 400;
  localparam int LIVENESS_EVICTION_REQUESTS = 1000;
  localparam int LIVENESS_SLOW_PORT_REQUESTS = 800;
  localparam int LIVENESS_SNOOP_TEE = 5;
  localparam int LIVENESS_SNOOP_TEE_LINES = 41;
  localparam int LIVENESS_FULL_TRACKER_TEE = 9;
  localparam int LIVENESS_FULL_TRACKER_LINES = 60;
  localparam int LIVENESS_HELD_REQUESTS = 32;
  localparam int LIVENESS_SHARE_CYCLES = 4000;
  localparam int LIVENESS_SHARE_SLOW_PERIOD = 16;
  localparam int LIVENESS_SHARE_FAST_PERIOD = 6;
  localparam int LIVENESS_QUEUED_TEE = 9;
  localparam int LIVENESS_QUEUED_TEE_LINES = 8;
  localparam int LIVENESS_QUEUED_SET_BASE = 200;
  localparam int LIVENESS_QUEUED_READ = 9;
  localparam int LIVENESS_QUEUED_READ_SET = 10;
  localparam int LIVENESS_QUEUED_LAST_REUSE = 31;

  // Request rule with both ready inputs high, from the transfer
  localparam int LIVENESS_ANSWER_BOUND = 128;

  // Share of two banks that ask equally often: their granted allocations may differ by at most
  // this percentage of their sum
  localparam int LIVENESS_SHARE_MARGIN_PERCENT = 10;

  typedef enum int {
    TRAFFIC_SPREAD_SNOOPS, TRAFFIC_SNOOPS_OFF_SET_0, TRAFFIC_EVICTING, TRAFFIC_HALF_EVICTING
  } liveness_traffic_t;

  int liveness_case = 0;
  int liveness_full_sets = 4;
  bit liveness_stop = 0;

  // Port watch, fed by the cycle monitor
  bit watch_responses = 0;
  bit watch_evictions = 0;
  string watch_name = "";
  int watch_bound = 0;
  longint unsigned watch_since = 0;
  longint unsigned cmd_ready_edges = 0;
  longint unsigned response_mark [1 << QID_W];
  longint unsigned victim_mark [longint unsigned];
  longint unsigned victim_announced [longint unsigned];
  logic [QID_W-1:0] victim_qid [longint unsigned];
  longint unsigned eviction_first [longint unsigned];
  longint unsigned watch_checked = 0;
  int watch_worst = 0;
  string watch_worst_what = "none";
  int watch_breaches = 0;

  // Allocation answers per bank, fed by the cycle monitor
  bit share_watch = 0;
  int share_granted [BANKS];
  int share_retried [BANKS];
  int share_run [BANKS];
  int share_longest [BANKS];

  // Request latency, fed by the cycle monitor
  bit latency_watch = 0;
  int latency_worst = 0;
  logic [QID_W-1:0] latency_worst_qid = '0;
  logic [QID_W-1:0] queued_read_qid = '0;
  bit queued_read_sent = 0;

  function automatic int walk_bound(input int lines);
    return LIVENESS_WALK_BASE + lines * LIVENESS_WALK_PER_LINE;
  endfunction

  function automatic void judge_wait(input string what, input longint waited, input string ready);
    int figure = waited < 0 ? 0 : int'(waited);
    watch_checked++;
    if (figure > watch_worst) begin
      watch_worst = figure;
      watch_worst_what = what;
    end
    if (figure > watch_bound) begin
      watch_breaches++;
      if (watch_breaches == 1)
        fail($sformatf("%s: %s, waited %0d cycles with %s high, bound %0d", watch_name, what, figure, ready, watch_bound));
    end
  endfunction

  function automatic void watch_share(input logic [QID_W-1:0] qid, input logic [VERDICT_W-1:0] verdict);
    int bank = bank_of(qid_addr[qid]);
    if (verdict == VERDICT_RETRY) begin
      share_retried[bank]++;
      share_run[bank]++;
      if (share_run[bank] > share_longest[bank])
        share_longest[bank] = share_run[bank];
    end else begin
      share_granted[bank]++;
      share_run[bank] = 0;
    end
  endfunction

  // A wait counts the edges with the ready input high after the earliest edge at which the item
  // could have been taken, up to the edge before its transfer
  function automatic void watch_ports(input bit rsp_transfer, input bit cmd_transfer);
    int slot = int'((cycle + 9) % 16);
    longint unsigned key;

    // Response wait from edge n+7
    if (history_valid[slot] && history_cycle[slot] + 7 == cycle)
      response_mark[history_qid[slot]] = rsp_ready_edges;
    if (rsp_transfer && watch_responses && qid_time[rsp_qid] >= watch_since)
      judge_wait($sformatf("response qid %0d (line %h, request at edge %0d) transferred at edge %0d", rsp_qid,
                           qid_addr[rsp_qid], qid_time[rsp_qid], cycle),
                 longint'(rsp_ready_edges - response_mark[rsp_qid]), "rsp_ready");

    // Eviction command wait from its victim's response
    if (rsp_transfer && watch_evictions && rsp_victim_valid) begin
      key = longint'(rsp_victim_addr);
      if (eviction_first.exists(key)) begin
        judge_wait($sformatf("eviction command for %h sent at edge %0d, before its victim's response (qid %0d, edge %0d)",
                             rsp_victim_addr, eviction_first[key], rsp_qid, cycle), 0, "cmd_ready");
        eviction_first.delete(key);
      end else begin
        victim_mark[key] = cmd_ready_edges + longint'(cmd_ready);
        victim_announced[key] = cycle;
        victim_qid[key] = rsp_qid;
      end
    end
    if (cmd_transfer && watch_evictions && cmd_op == CMD_EVICT) begin
      key = longint'(cmd_addr);
      if (victim_mark.exists(key)) begin
        judge_wait($sformatf("eviction command tid %0d for %h (victim of qid %0d, response at edge %0d) sent at edge %0d",
                             cmd_tid, cmd_addr, victim_qid[key], victim_announced[key], cycle),
                   longint'(cmd_ready_edges) - longint'(victim_mark[key]), "cmd_ready");
        victim_mark.delete(key);
        victim_announced.delete(key);
        victim_qid.delete(key);
      end else begin
        eviction_first[key] = cycle;
      end
    end

    // Allocation answers in a row per bank
    if (rsp_transfer && share_watch && qid_time[rsp_qid] >= watch_since && qid_op[rsp_qid] == OP_RD_SHARED)
      watch_share(rsp_qid, rsp_verdict);

    // Worst request latency
    if (rsp_transfer && latency_watch && qid_time[rsp_qid] >= watch_since && cycle - qid_time[rsp_qid] > latency_worst) begin
      latency_worst = int'(cycle - qid_time[rsp_qid]);
      latency_worst_qid = rsp_qid;
    end

    if (cmd_ready)
      cmd_ready_edges++;
  endfunction

  task automatic watch_begin(input string name, input int bound, input bit responses, input bit evictions);
    sequence_begin(name);
    watch_name = name;
    watch_bound = bound;
    watch_since = cycle;
    watch_checked = 0;
    watch_worst = 0;
    watch_worst_what = "none";
    watch_breaches = 0;
    victim_mark.delete();
    victim_announced.delete();
    victim_qid.delete();
    eviction_first.delete();
    watch_responses = responses;
    watch_evictions = evictions;
  endtask

  task automatic watch_end(input string items, input string ready);
    foreach (victim_mark[line]) begin
      judge_wait($sformatf("eviction command for %h (victim of qid %0d, response at edge %0d) never sent", ADDR_W'(line),
                           victim_qid[line], victim_announced[line]),
                 longint'(cmd_ready_edges) - longint'(victim_mark[line]), "cmd_ready");
    end
    watch_responses = 0;
    watch_evictions = 0;
    $display("LIVENESS %s: worst wait %0d cycles with %s high over %0d %s, bound %0d, %0d over the bound; worst %s",
             watch_name, watch_worst, ready, watch_checked, items, watch_bound, watch_breaches, watch_worst_what);
    sequence_end();
  endtask

  // Request k of a stream. Banks go in turn, and no line repeats, so every snoop misses and
  // every read allocates. Reads go to the full sets and evict.
  function automatic void liveness_request(input liveness_traffic_t kind, input int index);
    int bank = index % BANKS;
    int step = index / BANKS;
    case (kind)
      TRAFFIC_SPREAD_SNOOPS:
        void'(send(OP_SNP_DATA, 0, fresh_line(bank, step % SETS), 0, VERDICT_FILTERED));
      TRAFFIC_SNOOPS_OFF_SET_0:
        void'(send(step % 2 ? OP_SNP_CUR : OP_SNP_DATA, 0, fresh_line(bank, 1 + step % (SETS - 1)), 0, VERDICT_FILTERED));
      TRAFFIC_EVICTING:
        void'(send(OP_RD_SHARED, 1 + step % 3, fresh_line(bank, LIVENESS_FULL_SET_BASE + step % liveness_full_sets)));
      TRAFFIC_HALF_EVICTING:
        if (step % 2 == 0)
          void'(send(OP_RD_SHARED, 1 + step % 3, fresh_line(bank, LIVENESS_FULL_SET_BASE + (step / 2) % liveness_full_sets)));
        else
          void'(send(OP_SNP_DATA, 0, fresh_line(bank, 1 + (step / 2) % (LIVENESS_FULL_SET_BASE - 1)), 0, VERDICT_FILTERED));
      default: ;
    endcase
  endfunction

  // A request offered in every cycle; a count of 0 runs until liveness_stop
  task automatic liveness_traffic(input liveness_traffic_t kind, input int count);
    /* verilator unroll_disable */
    for (int index = 0; (count == 0 || index < count) && !liveness_stop; index++) begin
      while (request_queue.size() >= 2)
        @(posedge core_clk);
      liveness_request(kind, index);
    end
  endtask

  // Sets from LIVENESS_FULL_SET_BASE, twelve lines each of TEEs 1 to 3
  task automatic liveness_fill(input int sets);
    liveness_full_sets = sets;
    /* verilator unroll_disable */
    for (int way = 0; way < WAYS; way++)
      for (int set_index = LIVENESS_FULL_SET_BASE; set_index < LIVENESS_FULL_SET_BASE + sets; set_index++)
        for (int bank = 0; bank < BANKS; bank++)
          void'(send(OP_RD_SHARED, 1 + way % 3, fresh_line(bank, set_index), 0, VERDICT_GRANT_ALLOC));
    wait_quiet();
  endtask

  // Lines of a TEE in RUN, one per set and bank from set 0 of bank 0 on, below the full sets
  task automatic liveness_tee_lines(input int tee, input int count);
    int step = (LIVENESS_FULL_SET_BASE - 1) / ((count + BANKS - 1) / BANKS);
    set_tee(tee, TEE_RUN);
    /* verilator unroll_disable */
    for (int index = 0; index < count; index++)
      void'(send(index % 3 == 1 ? OP_RD_OWN : OP_RD_SHARED, tee, fresh_line(index % BANKS, (index / BANKS) * step), 0,
                 VERDICT_GRANT_ALLOC));
    wait_quiet();
  endtask

  // STATUS is read every 16 cycles until the walk and the TEE's pending bit are clear, or
  // until a read starts more than the bound after the write's answer
  task automatic poll_walk(input int tee, input int bound, input longint unsigned written,
                           output longint unsigned read_start, output longint unsigned ended,
                           output bit overdue, output logic [31:0] status);
    ended = 0;
    overdue = 0;
    forever begin
      read_start = cycle;
      reg_read(REG_STATUS, status);
      if (!status[1] && !status[16 + tee]) begin
        ended = cycle;
        break;
      end
      if (read_start > written + longint'(bound)) begin
        overdue = 1;
        break;
      end
      wait_cycles(16);
    end
  endtask

  // Walk bound verdict, then the end of an overdue walk once the traffic has stopped
  task automatic judge_walk(input string name, input int tee, input int bound, input longint unsigned start,
                            input longint unsigned written, input longint unsigned read_start, input bit overdue,
                            input string detail, inout logic [31:0] status, inout longint unsigned ended);
    longint unsigned done_cycle;
    if (overdue) begin
      fail($sformatf("%s: walk of TEE %0d still active at edge %0d, %0d cycles after the ring write's answer at edge %0d, bound %0d%s (STATUS %08x)",
                     name, tee, read_start, read_start - written, written, bound, detail, status));
      while (status[1] || status[16 + tee]) begin
        if (cycle > read_start + 40000)
          break;
        wait_cycles(16);
        reg_read(REG_STATUS, status);
      end
      if (!status[1] && !status[16 + tee])
        ended = cycle;
    end else if (ended - start > longint'(bound)) begin
      fail($sformatf("%s: walk of TEE %0d ended %0d cycles after the ring write, bound %0d", name, tee, ended - start,
                     bound));
    end
    wait_walks_done(1000, done_cycle);
    wait_quiet();
  endtask

  // A ring write moves the TEE out of RUN while the traffic runs, and the walk must end within
  // the bound. The traffic stops at the end of the walk, or at the first STATUS read that starts
  // more than the bound after the write's answer and finds the walk still running. A breach is
  // taken from the write's answer and a pass from the write's frame start, so that neither
  // depends on how long the ring access takes.
  task automatic liveness_walk(input string name, input int tee, input liveness_traffic_t kind);
    logic [ADDR_W-1:0] lines[$];
    logic [31:0] status;
    longint unsigned start = 0;
    longint unsigned written = 0;
    longint unsigned read_start = 0;
    longint unsigned ended = 0;
    longint unsigned flushes_before;
    longint unsigned flushes_at_bound = 0;
    int bound;
    int missing = 0;
    bit overdue = 0;

    owned_lines(tee, lines);
    bound = walk_bound(lines.size());
    flushes_before = flushes_seen;
    liveness_stop = 0;
    fork
      liveness_traffic(kind, 0);
      begin
        wait_cycles(LIVENESS_WARM_UP);
        start = cycle;
        set_tee(tee, TEE_UNLOCKED);
        written = cycle;
        poll_walk(tee, bound, written, read_start, ended, overdue, status);
        if (overdue)
          flushes_at_bound = flushes_seen - flushes_before;
        liveness_stop = 1;
      end
    join
    liveness_stop = 0;

    judge_walk(name, tee, bound, start, written, read_start, overdue,
               $sformatf("; %0d of %0d flushes sent", flushes_at_bound, lines.size()), status, ended);

    foreach (lines[index])
      if (!flush_sent.exists(longint'(lines[index])) || flush_sent[longint'(lines[index])] < start) begin
        missing++;
        if (missing == 1)
          fail($sformatf("%s: no lock flush command for line %h of TEE %0d", name, lines[index], tee));
      end
    // The end is taken at the STATUS read that first finds the walk over, so it can be late by
    // one ring access (about 200 cycles)
    if (ended == 0)
      $display("LIVENESS %s: walk of TEE %0d not ended %0d cycles after the ring write, bound %0d (N = %0d); %0d of %0d flushes",
               name, tee, cycle - start, bound, lines.size(), flushes_seen - flushes_before, lines.size());
    else
      $display("LIVENESS %s: walk of TEE %0d ended %0d cycles after the ring write, bound %0d (N = %0d); %0d of %0d flushes; traffic %s",
               name, tee, ended - start, bound, lines.size(), flushes_seen - flushes_before, lines.size(),
               overdue ? $sformatf("stopped past the bound, %0d cycles after the write", read_start - start)
                       : "ran until the walk ended");
  endtask

  task automatic liveness_response_port(input string name, input logic [15:0] pattern, input int length,
                                        input int percent);
    clean_start();
    watch_begin(name, LIVENESS_RESPONSE_BOUND, 1, 0);
    rsp_ready_pattern = pattern;
    rsp_ready_pattern_length = length;
    rsp_ready_percent = percent;
    liveness_traffic(TRAFFIC_SPREAD_SNOOPS, LIVENESS_RESPONSE_REQUESTS);
    wait_quiet();
    rsp_ready_pattern_length = 0;
    rsp_ready_percent = 100;
    watch_end("responses", "rsp_ready");
  endtask

  // Evicting allocations, each bank at its own period and phase, at most one a cycle. Where two
  // banks fall on one cycle, the higher-numbered bank sends and the other skips its turn.
  int share_period [BANKS];
  int share_phase [BANKS];
  int share_sent [BANKS];

  task automatic liveness_share_traffic(input int cycles);
    /* verilator unroll_disable */
    for (int bank = 0; bank < BANKS; bank++)
      share_sent[bank] = 0;
    /* verilator unroll_disable */
    for (int step = 0; step < cycles; step++) begin
      @(posedge core_clk);
      /* verilator unroll_disable */
      for (int bank = BANKS - 1; bank >= 0; bank--)
        if (step % share_period[bank] == share_phase[bank]) begin
          void'(send(OP_RD_SHARED, 1 + share_sent[bank] % 3,
                     fresh_line(bank, LIVENESS_FULL_SET_BASE + (share_sent[bank] / 3) % liveness_full_sets)));
          share_sent[bank]++;
          break;
        end
    end
  endtask

  // A bank without a reserved entry gets one within the refill bound, so allocations spaced
  // period cycles apart meet at most bound / period + 1 RETRY answers in a row.
  // Banks that send as many allocations must also be granted about as many. The turn passes
  // to the bank after the one served first, so two banks that both ask take single free
  // entries in turn. They drift apart only where a grant to another bank moves the turn, or
  // where a bank holds both its reserve entries and stops asking, and the share margin leaves
  // room for that.
  task automatic liveness_tracker_share(input string name);
    int limit;
    int margin;
    int difference;
    clean_start();
    dcoh.latency_min = WORKLOAD_L;
    dcoh.latency_max = WORKLOAD_L;
    liveness_fill(4);
    completion_latency = WORKLOAD_L;
    /* verilator unroll_disable */
    for (int bank = 0; bank < BANKS; bank++) begin
      share_granted[bank] = 0;
      share_retried[bank] = 0;
      share_run[bank] = 0;
      share_longest[bank] = 0;
    end
    watch_begin(name, LIVENESS_EVICTION_BOUND, 0, 1);
    share_watch = 1;
    liveness_share_traffic(LIVENESS_SHARE_CYCLES);
    wait_quiet();
    share_watch = 0;
    completion_latency = -1;
    /* verilator unroll_disable */
    for (int bank = 0; bank < BANKS; bank++) begin
      limit = LIVENESS_REFILL_BOUND / share_period[bank] + 1;
      $display("LIVENESS %s: bank %0d, one allocation in %0d cycles: %0d granted, %0d RETRY, longest RETRY run %0d, limit %0d",
               name, bank, share_period[bank], share_granted[bank], share_retried[bank], share_longest[bank], limit);
      if (share_longest[bank] > limit)
        fail($sformatf("%s: bank %0d met %0d RETRY answers in a row, limit %0d", name, bank, share_longest[bank], limit));
      if (share_granted[bank] == 0)
        fail($sformatf("%s: bank %0d was granted no allocation", name, bank));
    end

    // Fair share
    /* verilator unroll_disable */
    for (int bank = 0; bank < BANKS; bank++) begin
      /* verilator unroll_disable */
      for (int other = bank + 1; other < BANKS; other++) begin
        if (share_sent[bank] != share_sent[other])
          continue;
        margin = (share_granted[bank] + share_granted[other]) * LIVENESS_SHARE_MARGIN_PERCENT / 100;
        difference = share_granted[bank] - share_granted[other];
        if (difference < 0)
          difference = -difference;
        $display("LIVENESS %s: banks %0d and %0d, %0d allocations each: %0d and %0d granted, difference %0d, margin %0d",
                 name, bank, other, share_sent[bank], share_granted[bank], share_granted[other], difference, margin);
        if (difference > margin)
          fail($sformatf("%s: banks %0d and %0d sent %0d allocations each and were granted %0d and %0d, more than %0d%% of their sum apart",
                         name, bank, other, share_sent[bank], share_granted[bank], share_granted[other],
                         LIVENESS_SHARE_MARGIN_PERCENT));
      end
    end
    watch_end("eviction commands", "cmd_ready");
  endtask

  // Snoop misses to bank 0 in every cycle, SNP_DATA and SNP_CUR in turn over sets 1 to 199,
  // with one read of the TEE among them. Set 26 is left out. The sets of the snoops that queue
  // behind the read are left alone once they are queued, so that nothing later to those sets
  // can draw them out.
  task automatic liveness_queued_traffic(input int tee);
    int set_index = 0;
    int snoops = 0;
    /* verilator unroll_disable */
    for (int index = 0; !liveness_stop; index++) begin
      while (request_queue.size() >= 2)
        @(posedge core_clk);
      if (index == LIVENESS_QUEUED_READ) begin
        queued_read_qid = send(OP_RD_SHARED, tee, fresh_line(0, LIVENESS_QUEUED_READ_SET));
        queued_read_sent = 1;
      end else begin
        do
          set_index = set_index % (LIVENESS_QUEUED_SET_BASE - 1) + 1;
        while (set_index == 26
               || index >= LIVENESS_QUEUED_LAST_REUSE && (set_index == LIVENESS_QUEUED_READ_SET
                                                          || set_index == LIVENESS_QUEUED_READ_SET + 3));
        void'(send(snoops % 2 ? OP_SNP_CUR : OP_SNP_DATA, 0, fresh_line(0, set_index), 0, VERDICT_FILTERED));
        snoops++;
      end
    end
  endtask

  // Old work of bank 0 under a stream of new requests, with rsp_ready low in every other cycle.
  // A read of the TEE is queued behind its set and snoops behind it, and the lock flush of the
  // TEE that follows the read waits for its decision. The traffic runs until the walk ends or
  // the walk bound has passed, then rsp_ready stays high and every request must be answered
  // within the request bound of its last transfer.
  task automatic liveness_queued_walk(input string name);
    logic [ADDR_W-1:0] lines[$];
    logic [31:0] status;
    longint unsigned start = 0;
    longint unsigned written = 0;
    longint unsigned read_start = 0;
    longint unsigned ended = 0;
    longint unsigned stopped;
    longint unsigned flushes_before;
    int tee = LIVENESS_QUEUED_TEE;
    int bound;
    int missing = 0;
    bit overdue = 0;

    clean_start();
    dcoh.latency_min = WORKLOAD_L;
    dcoh.latency_max = WORKLOAD_L;
    set_tee(tee, TEE_RUN);
    /* verilator unroll_disable */
    for (int index = 0; index < LIVENESS_QUEUED_TEE_LINES; index++)
      void'(send(OP_RD_SHARED, tee, fresh_line(index % BANKS, LIVENESS_QUEUED_SET_BASE + index), 0, VERDICT_GRANT_ALLOC));
    wait_quiet();
    wait_cycles(100);

    // Start on an even edge. In this phase of rsp_ready the read queues, and the snoops of its
    // set queue behind it. In the other phase the read does not queue, and the stream holds
    // nothing back for long on either bank logic.
    while (cycle % 2 != 0)
      @(posedge core_clk);

    // The read in the stream may add one line before the scan begins
    owned_lines(tee, lines);
    bound = walk_bound(lines.size() + 1);
    flushes_before = flushes_seen;
    sequence_begin(name);
    watch_since = cycle;
    latency_worst = 0;
    latency_watch = 1;
    queued_read_sent = 0;
    liveness_stop = 0;
    completion_latency = WORKLOAD_L;
    rsp_ready_pattern = 16'b01;
    rsp_ready_pattern_length = 2;
    fork
      liveness_queued_traffic(tee);
      begin
        while (!queued_read_sent || !qid_valid[queued_read_qid])
          @(posedge core_clk);
        start = cycle;
        set_tee(tee, TEE_LOCKED);
        written = cycle;
        poll_walk(tee, bound, written, read_start, ended, overdue, status);
        liveness_stop = 1;
      end
    join
    liveness_stop = 0;

    // Drain with rsp_ready high
    rsp_ready_pattern_length = 0;
    wait_sent();
    stopped = cycle;
    while (outstanding.size() > 0 && cycle <= stopped + LIVENESS_ANSWER_BOUND)
      @(posedge core_clk);
    if (outstanding.size() > 0)
      fail($sformatf("%s: %0d requests unanswered %0d cycles after the traffic stopped with rsp_ready high, oldest qid %0d (op %0d, line %h, sent at edge %0d)",
                     name, outstanding.size(), LIVENESS_ANSWER_BOUND, outstanding[0], qid_op[outstanding[0]],
                     qid_addr[outstanding[0]], qid_time[outstanding[0]]));

    judge_walk(name, tee, bound, start, written, read_start, overdue, "", status, ended);
    latency_watch = 0;
    completion_latency = -1;

    if (qid_verdict[queued_read_qid] == int'(VERDICT_GRANT_ALLOC))
      lines.push_back(qid_addr[queued_read_qid]);
    foreach (lines[index])
      if (!flush_sent.exists(longint'(lines[index])) || flush_sent[longint'(lines[index])] < start) begin
        missing++;
        if (missing == 1)
          fail($sformatf("%s: no lock flush command for line %h of TEE %0d", name, lines[index], tee));
      end

    $display("LIVENESS %s: worst request latency %0d cycles (qid %0d, op %0d, line %h, sent at edge %0d); read of TEE %0d sent at edge %0d, answered after %0d cycles",
             name, latency_worst, latency_worst_qid, qid_op[latency_worst_qid], qid_addr[latency_worst_qid],
             qid_time[latency_worst_qid], tee, qid_time[queued_read_qid], qid_latency[queued_read_qid]);
    $display("LIVENESS %s: walk of TEE %0d %s %0d cycles after the ring write, bound %0d (N = %0d); %0d of %0d flushes; traffic %s",
             name, tee, ended == 0 ? string'("not ended") : string'("ended"), (ended == 0 ? cycle : ended) - start,
             bound, lines.size(), flushes_seen - flushes_before, lines.size(),
             overdue ? $sformatf("stopped past the bound, %0d cycles after the write", read_start - start)
                     : "ran until the walk ended");
    sequence_end();
  endtask

  task automatic test_liveness();
    void'($value$plusargs("liveness_case=%d", liveness_case));

    // Delayed responses against on-schedule ones at a slow response port
    if (liveness_case == 0 || liveness_case == 1) begin
      liveness_response_port("liveness_response_rsp_ready_10", 16'b01, 2, 100);
      liveness_response_port("liveness_response_rsp_ready_1110", 16'b0111, 4, 100);
      liveness_response_port("liveness_response_rsp_ready_random", '1, 0, 60);
    end

    // Eviction commands with gaps in cmd_ready
    if (liveness_case == 0 || liveness_case == 2) begin
      clean_start();
      dcoh.latency_min = 0;
      dcoh.latency_max = 8;
      liveness_fill(4);
      watch_begin("liveness_eviction_cmd_ready_random", LIVENESS_EVICTION_BOUND, 0, 1);
      dcoh.ready_percent = 60;
      liveness_traffic(TRAFFIC_EVICTING, LIVENESS_EVICTION_REQUESTS);
      wait_quiet();
      dcoh.ready_percent = 100;
      watch_end("eviction commands", "cmd_ready");
      watch_begin("liveness_eviction_cmd_ready_110", LIVENESS_EVICTION_BOUND, 0, 1);
      dcoh.ready_pattern = 16'b011;
      dcoh.ready_pattern_length = 3;
      liveness_traffic(TRAFFIC_EVICTING, LIVENESS_EVICTION_REQUESTS);
      wait_quiet();
      dcoh.ready_pattern_length = 0;
      watch_end("eviction commands", "cmd_ready");
    end

    // Commands with rsp_ready high in every other cycle: a lock flush under snoop misses, then
    // eviction commands
    if (liveness_case == 0 || liveness_case == 3) begin
      logic [ADDR_W-1:0] corner;
      clean_start();
      dcoh.latency_min = 1;
      dcoh.latency_max = 30;
      liveness_tee_lines(LIVENESS_SNOOP_TEE, LIVENESS_SNOOP_TEE_LINES);
      corner = '0;
      /* verilator unroll_disable */
      for (int way = 0; way < WAYS; way++)
        if (entry_state[way] != STATE_I && entry_owner[way] == TEE_W'(LIVENESS_SNOOP_TEE))
          corner = entry_addr(way);
      sequence_begin("liveness_flush_rsp_ready_10");
      rsp_ready_pattern = 16'b01;
      rsp_ready_pattern_length = 2;
      liveness_walk("liveness_flush_rsp_ready_10", LIVENESS_SNOOP_TEE, TRAFFIC_SNOOPS_OFF_SET_0);
      rsp_ready_pattern_length = 0;
      void'(send(OP_SNP_DATA, 0, corner, 0, VERDICT_FILTERED));
      wait_quiet();
      sequence_end();

      clean_start();
      dcoh.latency_min = 1;
      dcoh.latency_max = 8;
      liveness_fill(4);
      watch_begin("liveness_eviction_rsp_ready_10", LIVENESS_EVICTION_BOUND, 0, 1);
      rsp_ready_pattern = 16'b01;
      rsp_ready_pattern_length = 2;
      liveness_traffic(TRAFFIC_HALF_EVICTING, LIVENESS_SLOW_PORT_REQUESTS);
      wait_quiet();
      rsp_ready_pattern_length = 0;
      watch_end("eviction commands", "cmd_ready");
    end

    // Lock flush while other TEEs' evictions keep the tracker full
    if (liveness_case == 0 || liveness_case == 4) begin
      logic [ADDR_W-1:0] lines[$];
      clean_start();
      dcoh.latency_min = WORKLOAD_L;
      dcoh.latency_max = WORKLOAD_L;
      liveness_fill(6);
      liveness_tee_lines(LIVENESS_FULL_TRACKER_TEE, LIVENESS_FULL_TRACKER_LINES);
      owned_lines(LIVENESS_FULL_TRACKER_TEE, lines);
      sequence_begin("liveness_flush_full_tracker");
      liveness_walk("liveness_flush_full_tracker", LIVENESS_FULL_TRACKER_TEE, TRAFFIC_EVICTING);
      probe_lines(lines, VERDICT_FILTERED);
      sequence_end();
    end

    // Tracker entries shared by a slow bank and three busy ones: bank 3 once in 16 cycles, and
    // banks 0 to 2 in turn in every other cycle
    if (liveness_case == 0 || liveness_case == 5) begin
      share_period = '{LIVENESS_SHARE_FAST_PERIOD, LIVENESS_SHARE_FAST_PERIOD, LIVENESS_SHARE_FAST_PERIOD,
                       LIVENESS_SHARE_SLOW_PERIOD};
      share_phase = '{0, 2, 4, LIVENESS_SHARE_SLOW_PERIOD - 1};
      liveness_tracker_share("liveness_tracker_share");
    end

    // Eviction commands queued while cmd_ready is low, sent after every response is out
    if (liveness_case == 0 || liveness_case == 6) begin
      clean_start();
      dcoh.latency_min = 1;
      dcoh.latency_max = 8;
      liveness_fill(4);
      watch_begin("liveness_eviction_after_cmd_ready_low", LIVENESS_EVICTION_BOUND, 0, 1);
      dcoh.ready_block = 1;
      liveness_traffic(TRAFFIC_EVICTING, LIVENESS_HELD_REQUESTS);
      wait_responses();
      wait_cycles(32);
      dcoh.ready_block = 0;
      wait_quiet();
      watch_end("eviction commands", "cmd_ready");
    end

    // Tracker entries with two banks asking for more than the tracker frees: bank 1 in the even
    // cycles and bank 0 in the odd ones, apart from one cycle in 16 each for banks 2 and 3. Bank
    // 2 takes an odd cycle and bank 3 an even one, so banks 0 and 1 send equally often.
    if (liveness_case == 0 || liveness_case == 7) begin
      share_period = '{2, 2, LIVENESS_SHARE_SLOW_PERIOD, LIVENESS_SHARE_SLOW_PERIOD};
      share_phase = '{1, 0, 3, 10};
      liveness_tracker_share("liveness_tracker_share_two_busy_banks");
    end

    // Queue heads of every bank, drained after runs of four cycles with rsp_ready low
    if (liveness_case == 0 || liveness_case == 8)
      liveness_response_port("liveness_response_rsp_ready_11110000", 16'h0F0F, 16, 100);

    // Queued read and snoops of bank 0 under new requests in every cycle, with rsp_ready low in
    // every other cycle, and the lock flush that waits for the read
    if (liveness_case == 0 || liveness_case == 9)
      liveness_queued_walk("liveness_queued_rsp_ready_10");
  endtask

  // Run control
  task automatic finish_run();
    rsp_block = 0;
    rsp_ready_percent = 100;
    dcoh.ready_block = 0;
    dcoh.ready_percent = 100;
    dcoh.hold = 0;
    dcoh.release_all();
    wait_quiet();
    if (dcoh.scheduled.size() != 0)
      fail($sformatf("%0d completions still scheduled at the end", dcoh.scheduled.size()));
    if (uncontended_count > 0)
      $display("FIGURE max_latency_cycles %0d", max_latency);
    $display("requests %0d, responses %0d, RETRY %0d, commands %0d (flushes %0d), completions %0d, uncontended %0d",
             transfers, responses, retries, commands_seen, flushes_seen, completions_seen, uncontended_count);
    errors += ring.errors;
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($value$plusargs("sweep_window=%d", sweep_window));
    void'($value$plusargs("sweep_first=%d", sweep_first));
    void'($value$plusargs("sweep_count=%d", sweep_count));
    void'($value$plusargs("sweep_random=%d", sweep_random));
    random_state ^= 64'(seed) * 64'hD1B5_4A32_D192_ED03;
    /* verilator unroll_disable */
    for (int tee = 0; tee < TEES; tee++)
      tee_state[tee] = TEE_UNLOCKED;

    #(RESET_NS + 13.0);
    ring_rst_n = 1'b1;
    #(2.3);
    core_rst_n = 1'b1;
    watch_init = 1;
    wait_core_ready();
    ring.wait_cycles(4);
    $display("test %s seed %0d, core period %0.3f ns, req_ready after %0d cycles", test_name, seed, core_period_ns,
             first_ready_edge);

    case (test_name)
      "spread", "workload": cycle_limit = 40000;
      "ownership", "snoop": cycle_limit = 60000;
      "evict": cycle_limit = 120000;
      "review": cycle_limit = 900000;
      "contention": cycle_limit = 400000000;
      "walk": cycle_limit = 400000;
      "ring", "reset": cycle_limit = 200000;
      "random": cycle_limit = 400000;
      "release_1_1": cycle_limit = 400000;
      "liveness": cycle_limit = 400000;
      default: abort_run($sformatf("ERROR unknown test %s", test_name));
    endcase
    test_started = 1;
    wait (test_done);
    finish_run();
  end

  // Each test runs in its own process, which keeps every generated function small
  bit test_started = 0;
  bit test_done = 0;

  initial begin
    wait (test_started);
    if (test_name == "spread") begin
      test_spread();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "ownership") begin
      test_ownership();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "snoop") begin
      test_snoop();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "evict") begin
      test_evict();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "walk") begin
      test_walk();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "ring") begin
      test_ring();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset") begin
      test_reset();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "random") begin
      test_random();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "review") begin
      test_review();
      test_model();
      test_response_port();
      test_contention();
      test_release_1_1();
      test_liveness();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "contention") begin
      test_contention();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "release_1_1") begin
      test_release_1_1();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "liveness") begin
      test_liveness();
      test_done = 1;
    end
  end

endmodule
