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

  // Resets, one synchronizer per domain
  logic core_reset_n;
  logic ring_reset_n;

  sfg_reset_sync core_reset (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_reset_n)
  );

  sfg_reset_sync ring_reset (
    .clk(ring_clk),
    .rst_n_in(ring_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ring_reset_n)
  );

  // Scan chains are inserted after synthesis
  assign scan_out = '0;

  // Intake
  logic [BANKS-1:0]                   new_valid;
  logic [BANKS-1:0]                   new_conflict;
  logic                               new_retry;
  logic [OP_W-1:0]                    new_op;
  logic [TEE_W-1:0]                   new_tee;
  logic [QID_W-1:0]                   new_qid;
  logic [LINE_W-1:0]                  new_line;
  logic [BANKS-1:0]                   take_new;
  logic [BANKS-1:0]                   head_valid;
  logic [BANKS-1:0]                   head_retry;
  logic [BANKS-1:0]                   head_replay;
  logic [BANKS-1:0][OP_W-1:0]         head_op;
  logic [BANKS-1:0][TEE_W-1:0]        head_tee;
  logic [BANKS-1:0][QID_W-1:0]        head_qid;
  logic [BANKS-1:0][LINE_W-1:0]       head_line;
  logic [BANKS-1:0]                   take_head;
  logic                               init_write;
  logic [SET_W-1:0]                   init_set;
  logic                               init_done;
  logic [TEES-1:0]                    hold_mask;
  logic                               replay_allowed;
  logic                               slot_request;
  logic                               retry_clear;
  logic [RETRY_COUNT_W-1:0]           retry_count;
  logic                               intake_drain_busy;

  // Walker
  logic [TEES-1:0]                    flush_start;
  logic [TEES-1:0]                    pending_mask;
  logic                               walk_active;
  logic [TEE_W-1:0]                   walk_tee;
  logic [BANKS-1:0]                   walk_valid;
  logic [SET_W-1:0]                   walk_set;
  logic                               walk_urgent;
  logic [BANKS-1:0]                   walk_take;
  logic [BANKS-1:0]                   walk_done;
  logic [BANKS-1:0]                   walk_flushed;
  logic [BANKS-1:0]                   walk_again;
  logic                               flush_loaded;

  // Tracker
  logic [BANKS-1:0]                   lookup_valid;
  logic [BANKS-1:0][LINE_W-1:0]       lookup_line;
  logic [BANKS-1:0]                   lookup_hit;
  logic [BANKS-1:0][TID_W-1:0]        lookup_index;
  logic [BANKS-1:0][TEE_W-1:0]        lookup_tee;
  logic [TRACKER_DEPTH-1:0]           tracker_pending;
  logic [BANKS-1:0]                   reserve_request;
  logic [BANKS-1:0]                   reserve_grant;
  logic [BANKS-1:0][TID_W-1:0]        reserve_index;
  logic [BANKS-1:0]                   alloc_valid;
  logic [BANKS-1:0][TID_W-1:0]        alloc_index;
  logic [BANKS-1:0][LINE_W-1:0]       alloc_line;
  logic [BANKS-1:0][TEE_W-1:0]        alloc_tee;
  logic [BANKS-1:0]                   alloc_op;
  logic [TRACKER_DEPTH-1:0]           queued;
  logic [TRACKER_DEPTH-1:0][ADDR_W-1:0] entry_addr;
  logic [TRACKER_DEPTH-1:0][TEE_W-1:0]  entry_tee;
  logic [TRACKER_DEPTH-1:0]           entry_op;
  logic                               cmd_load;
  logic [TID_W-1:0]                   cmd_load_index;
  logic                               cmd_sent;
  logic [TID_W-1:0]                   cmd_sent_index;

  // Bank responses and records
  logic [BANKS-1:0]                   bank_rsp_valid;
  logic [BANKS-1:0]                   bank_rsp_on_time;
  logic [BANKS-1:0][VERDICT_W-1:0]    bank_rsp_verdict;
  logic [BANKS-1:0][TEE_W-1:0]        bank_rsp_owner;
  logic [BANKS-1:0][QID_W-1:0]        bank_rsp_qid;
  logic [BANKS-1:0]                   bank_rsp_victim_valid;
  logic [BANKS-1:0][STATE_W-1:0]      bank_rsp_victim_state;
  logic [BANKS-1:0][TAG_W-1:0]        bank_rsp_victim_tag;
  logic [BANKS-1:0][SET_W-1:0]        bank_rsp_set;
  logic [BANKS-1:0][$clog2(RSP_QUEUE_DEPTH+1)-1:0] queue_count;
  logic [BANKS-1:0][RSP_QUEUE_DEPTH-1:0] queue_valid;
  logic [BANKS-1:0][RSP_QUEUE_DEPTH-1:0][SET_W-1:0] queue_set;
  logic [BANKS-1:0]                   bank_drain_busy;
  logic                               rsp_spare;
  logic                               rsp_took;
  logic [BANKS:0]                     record_valid;
  logic [BANKS:0][LOG_CODE_W-1:0]     record_code;
  logic [BANKS:0][TEE_W-1:0]          record_tee;
  logic [BANKS:0][ADDR_W-1:0]         record_addr;

  sfg_intake intake (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_op(req_op),
    .req_tee(req_tee),
    .req_qid(req_qid),
    .req_addr(req_addr),
    .new_valid(new_valid),
    .new_conflict(new_conflict),
    .new_retry(new_retry),
    .new_op(new_op),
    .new_tee(new_tee),
    .new_qid(new_qid),
    .new_line(new_line),
    .take_new(take_new),
    .head_valid(head_valid),
    .head_retry(head_retry),
    .head_replay(head_replay),
    .head_op(head_op),
    .head_tee(head_tee),
    .head_qid(head_qid),
    .head_line(head_line),
    .take_head(take_head),
    .init_write(init_write),
    .init_set(init_set),
    .init_done(init_done),
    .hold_mask(hold_mask),
    .replay_allowed(replay_allowed),
    .slot_request(slot_request),
    .retry_clear(retry_clear),
    .retry_count(retry_count),
    .drain_tee(walk_tee),
    .drain_busy(intake_drain_busy)
  );

  // Banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    sfg_bank #(
      .BANK(b),
      .DEPTH(TRACKER_DEPTH)
    ) bank (
      .clk(core_clk),
      .rst_n(core_reset_n),
      .scan_en(scan_en),
      .init_write(init_write),
      .init_set(init_set),
      .new_valid(new_valid[b]),
      .new_conflict(new_conflict[b]),
      .new_retry(new_retry),
      .new_op(new_op),
      .new_tee(new_tee),
      .new_qid(new_qid),
      .new_line(new_line),
      .take_new(take_new[b]),
      .head_valid(head_valid[b]),
      .head_retry(head_retry[b]),
      .head_replay(head_replay[b]),
      .head_op(head_op[b]),
      .head_tee(head_tee[b]),
      .head_qid(head_qid[b]),
      .head_line(head_line[b]),
      .take_head(take_head[b]),
      .walk_valid(walk_valid[b]),
      .walk_urgent(walk_urgent),
      .walk_set(walk_set),
      .walk_tee(walk_tee),
      .walk_take(walk_take[b]),
      .walk_done(walk_done[b]),
      .walk_flushed(walk_flushed[b]),
      .walk_again(walk_again[b]),
      .lookup_valid(lookup_valid[b]),
      .lookup_line(lookup_line[b]),
      .lookup_hit(lookup_hit[b]),
      .lookup_index(lookup_index[b]),
      .lookup_tee(lookup_tee[b]),
      .tracker_pending(tracker_pending),
      .reserve_request(reserve_request[b]),
      .reserve_grant(reserve_grant[b]),
      .reserve_index(reserve_index[b]),
      .alloc_valid(alloc_valid[b]),
      .alloc_index(alloc_index[b]),
      .alloc_line(alloc_line[b]),
      .alloc_tee(alloc_tee[b]),
      .alloc_op(alloc_op[b]),
      .rsp_valid(bank_rsp_valid[b]),
      .rsp_on_time(bank_rsp_on_time[b]),
      .rsp_verdict(bank_rsp_verdict[b]),
      .rsp_owner(bank_rsp_owner[b]),
      .rsp_qid(bank_rsp_qid[b]),
      .rsp_victim_valid(bank_rsp_victim_valid[b]),
      .rsp_victim_state(bank_rsp_victim_state[b]),
      .rsp_victim_tag(bank_rsp_victim_tag[b]),
      .rsp_set(bank_rsp_set[b]),
      .queue_count(queue_count[b]),
      .queue_valid(queue_valid[b]),
      .queue_set(queue_set[b]),
      .log_valid(record_valid[b]),
      .log_code(record_code[b]),
      .log_tee(record_tee[b]),
      .log_addr(record_addr[b]),
      .drain_tee(walk_tee),
      .drain_busy(bank_drain_busy[b])
    );
  end

  sfg_tracker #(
    .DEPTH(TRACKER_DEPTH)
  ) tracker (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .lookup_valid(lookup_valid),
    .lookup_line(lookup_line),
    .lookup_hit(lookup_hit),
    .lookup_index(lookup_index),
    .lookup_tee(lookup_tee),
    .pending(tracker_pending),
    .reserve_request(reserve_request),
    .reserve_grant(reserve_grant),
    .reserve_index(reserve_index),
    .alloc_valid(alloc_valid),
    .alloc_index(alloc_index),
    .alloc_line(alloc_line),
    .alloc_tee(alloc_tee),
    .alloc_op(alloc_op),
    .queued(queued),
    .entry_addr(entry_addr),
    .entry_tee(entry_tee),
    .entry_op(entry_op),
    .cmd_load(cmd_load),
    .cmd_load_index(cmd_load_index),
    .cmd_sent(cmd_sent),
    .cmd_sent_index(cmd_sent_index),
    .cmp_valid(cmp_valid),
    .cmp_ready(cmp_ready),
    .cmp_tid(cmp_tid),
    .cmp_status(cmp_status),
    .cmp_tee(cmp_tee),
    .cmp_addr_low(cmp_addr_low),
    .log_valid(record_valid[BANKS]),
    .log_code(record_code[BANKS]),
    .log_tee(record_tee[BANKS]),
    .log_addr(record_addr[BANKS])
  );

  sfg_response_arbiter response_arbiter (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .bank_valid(bank_rsp_valid),
    .bank_on_time(bank_rsp_on_time),
    .bank_verdict(bank_rsp_verdict),
    .bank_owner(bank_rsp_owner),
    .bank_qid(bank_rsp_qid),
    .bank_victim_valid(bank_rsp_victim_valid),
    .bank_victim_state(bank_rsp_victim_state),
    .bank_victim_tag(bank_rsp_victim_tag),
    .bank_set(bank_rsp_set),
    .take_new(take_new),
    .queue_count(queue_count),
    .queue_valid(queue_valid),
    .queue_set(queue_set),
    .slot_request(slot_request),
    .spare_valid(rsp_spare),
    .port_took(rsp_took),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_verdict(rsp_verdict),
    .rsp_owner(rsp_owner),
    .rsp_qid(rsp_qid),
    .rsp_victim_valid(rsp_victim_valid),
    .rsp_victim_state(rsp_victim_state),
    .rsp_victim_addr(rsp_victim_addr)
  );

  sfg_command_arbiter #(
    .DEPTH(TRACKER_DEPTH)
  ) command_arbiter (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .queued(queued),
    .entry_addr(entry_addr),
    .entry_tee(entry_tee),
    .entry_op(entry_op),
    .load(cmd_load),
    .load_index(cmd_load_index),
    .flush_loaded(flush_loaded),
    .sent(cmd_sent),
    .sent_index(cmd_sent_index),
    .rsp_valid(rsp_valid),
    .rsp_took(rsp_took),
    .rsp_spare(rsp_spare),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_op(cmd_op),
    .cmd_tid(cmd_tid),
    .cmd_tee(cmd_tee),
    .cmd_addr(cmd_addr)
  );

  sfg_walker walker (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .flush_start(flush_start),
    .pending_mask(pending_mask),
    .hold_mask(hold_mask),
    .walk_active(walk_active),
    .walk_tee(walk_tee),
    .replay_allowed(replay_allowed),
    .drain_busy(intake_drain_busy || |bank_drain_busy),
    .walk_valid(walk_valid),
    .walk_set(walk_set),
    .walk_urgent(walk_urgent),
    .walk_take(walk_take),
    .walk_done(walk_done),
    .walk_flushed(walk_flushed),
    .walk_again(walk_again),
    .flush_loaded(flush_loaded)
  );

  // TEE state table, error log and register ring
  logic                  tee_write;
  logic [TEE_W-1:0]      tee_write_index;
  logic [1:0]            tee_write_state;
  logic [2*TEES-1:0]     tee_state;
  logic                  log_pop;
  logic [3:0]            log_count;
  logic [7:0]            log_lost;
  logic [LOG_CODE_W-1:0] log_head_code;
  logic [TEE_W-1:0]      log_head_tee;
  logic [ADDR_W-1:0]     log_head_addr;

  sfg_tee_table tee_table (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .write(tee_write),
    .write_index(tee_write_index),
    .write_state(tee_write_state),
    .state(tee_state),
    .flush_start(flush_start)
  );

  sfg_error_log #(
    .SOURCES(BANKS + 1)
  ) error_log (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .record_valid(record_valid),
    .record_code(record_code),
    .record_tee(record_tee),
    .record_addr(record_addr),
    .pop(log_pop),
    .count(log_count),
    .lost(log_lost),
    .head_code(log_head_code),
    .head_tee(log_head_tee),
    .head_addr(log_head_addr)
  );

  sfg_ring ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .init_done(init_done),
    .walk_active(walk_active),
    .walk_tee(walk_tee),
    .pending_mask(pending_mask),
    .retry_count(retry_count),
    .tee_state(tee_state),
    .log_count(log_count),
    .log_lost(log_lost),
    .log_head_code(log_head_code),
    .log_head_tee(log_head_tee),
    .log_head_addr(log_head_addr),
    .tee_write(tee_write),
    .tee_write_index(tee_write_index),
    .tee_write_state(tee_write_state),
    .log_pop(log_pop),
    .retry_clear(retry_clear)
  );

endmodule
