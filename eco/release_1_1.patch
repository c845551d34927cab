diff --git a/rtl/sfg_bank.sv b/rtl/sfg_bank.sv
index 48851d4..4abbde4 100644
--- a/rtl/sfg_bank.sv
+++ b/rtl/sfg_bank.sv
@@ -147,6 +147,7 @@ module sfg_bank
   logic [STAGES:1]                stage_on_time;
   logic [STAGES:1]                stage_retry;
   logic [STAGES:1]                stage_replay;
+  logic [STAGES:1]                stage_parked;
   logic [STAGES:1]                stage_walk;
   logic [STAGES:1][OP_W-1:0]      stage_op;
   logic [STAGES:1][TEE_W-1:0]     stage_tee;
@@ -196,6 +197,7 @@ module sfg_bank
   logic                             wait_ok;
   logic                             walk_ok;
   logic                             old_first;
+  logic                             wait_hold;
   logic                             head_old;
   logic                             wait_old;
   logic                             write_old;
@@ -233,10 +235,17 @@ module sfg_bank
   assign write_old = write_waited == 5'(OLD_WAIT_LIMIT);
 
   assign force_write = buffer_count == (BUFFER_W+1)'(WRITE_BUFFER_DEPTH) && stage_valid[STAGES];
+
+  // Once its line's command has completed, the wait-slot request keeps later requests off its
+  // set, new or queued, until it issues. Otherwise a stream to that set could take every cycle
+  // in which the set comes free, or allocate and evict its line again.
+  assign wait_hold = wait_valid && wait_ready;
   assign new_ok = new_valid && !new_conflict && response_room
-                  && !set_busy(new_line[SET_W-1:0], busy_valid, busy_set);
+                  && !set_busy(new_line[SET_W-1:0], busy_valid, busy_set)
+                  && !(wait_hold && new_line[SET_W-1:0] == wait_set);
   assign head_ok = head_valid && (late_room || (head_old && old_room))
-                   && !set_busy(head_line[SET_W-1:0], busy_valid, busy_set);
+                   && !set_busy(head_line[SET_W-1:0], busy_valid, busy_set)
+                   && !(wait_hold && head_line[SET_W-1:0] == wait_set);
   assign wait_ok = wait_valid && wait_ready && (late_room || (wait_old && old_room))
                    && !set_busy(wait_set, busy_valid, busy_set);
   assign walk_ok = walk_valid && reserve_count != 2'd0
@@ -261,7 +270,8 @@ module sfg_bank
       alt_walk = 1'b1;
     end else if (write_old) begin
       alt_write = 1'b1;
-    end else if (head_ok) begin
+    end else if (head_ok && (head_old || !(wait_ok && wait_old))) begin
+      // An old wait-slot request goes ahead of a queue head that is not old
       alt_head = 1'b1;
     end else if (wait_ok) begin
       alt_wait = 1'b1;
@@ -424,6 +434,7 @@ module sfg_bank
     stage_retry <= {stage_retry[STAGES-1:1], pick_new ? new_retry : (alt_head && head_retry)};
     stage_replay <= {stage_replay[STAGES-1:1],
                      !pick_new && ((alt_head && head_replay) || alt_wait)};
+    stage_parked <= {stage_parked[STAGES-1:1], !pick_new && alt_head && head_replay};
     stage_walk <= {stage_walk[STAGES-1:1], pick_walk};
     stage_op <= {stage_op[STAGES-1:1], issue_op};
     stage_tee <= {stage_tee[STAGES-1:1], issue_tee};
@@ -700,7 +711,11 @@ module sfg_bank
         verdict = VERDICT_SNOOP_HIT;
         owner = lookup_tee;
       end else if (!wait_valid) begin
+        // An evict that finds another TEE's line pending is logged as it enters the wait slot,
+        // because the line is usually gone by its repeated lookup. A repeat was judged already.
         do_wait = 1'b1;
+        do_log = dev_evict && lookup_tee != stage_tee[4] && (stage_parked[4] || !stage_replay[4]);
+        code = stage_parked[4] ? LOG_PARKED_EVICT : LOG_OWNER;
       end else begin
         do_respond = 1'b1;
         verdict = VERDICT_RETRY;
@@ -717,6 +732,10 @@ module sfg_bank
       end else begin
         do_write = 1'b1;
       end
+    end else if (any_hit && dev_evict && stage_replay[4] && !stage_parked[4]) begin
+      // An evict repeated from the wait slot found its line pending at its first lookup, so
+      // the entry it finds now was made by a later request and is left as it is
+      do_respond = 1'b1;
     end else if (any_hit && hit_owned) begin
       do_respond = 1'b1;
       verdict = VERDICT_GRANT_HIT;
@@ -726,9 +745,12 @@ module sfg_bank
       end else begin
         do_write = dev_evict;
       end
-    end else if (any_hit && dev_evict && stage_replay[4]) begin
-      // A parked or waiting evict whose line was written back and another TEE then took
+    end else if (any_hit && dev_evict && stage_parked[4]) begin
+      // A parked evict of another TEE's line may be stale or may name a line that its TEE
+      // never held, so it is answered as stale and logged
       do_respond = 1'b1;
+      do_log = 1'b1;
+      code = LOG_PARKED_EVICT;
     end else if (any_hit) begin
       do_respond = 1'b1;
       verdict = VERDICT_REJECT;
diff --git a/rtl/sfg_pkg.sv b/rtl/sfg_pkg.sv
index bcbe3b9..ae864d2 100644
--- a/rtl/sfg_pkg.sv
+++ b/rtl/sfg_pkg.sv
@@ -79,6 +79,7 @@ package sfg_pkg;
   localparam logic [LOG_CODE_W-1:0] LOG_CMP_IDLE = 4'd4;
   localparam logic [LOG_CODE_W-1:0] LOG_CMP_STATUS = 4'd5;
   localparam logic [LOG_CODE_W-1:0] LOG_PARITY = 4'd6;
+  localparam logic [LOG_CODE_W-1:0] LOG_PARKED_EVICT = 4'd7;
   localparam int LOG_DEPTH = 8;
 
   // Core pipeline sizes
diff --git a/tb/jaipur_sfg_tb.sv b/tb/jaipur_sfg_tb.sv
index 4122808..396370e 100644
--- a/tb/jaipur_sfg_tb.sv
+++ b/tb/jaipur_sfg_tb.sv
@@ -14,6 +14,10 @@ module jaipur_sfg_tb;
   localparam int OLD_WORK_LATENCY_LIMIT = 128;
   localparam int WORKLOAD_L = 48;
 
+  // Release 1.1: a request that found its line pending is answered within this many cycles of
+  // its line's completion
+  localparam int WAIT_SLOT_LATENCY_LIMIT = 160;
+
   // Bank load: a request adds 2, since a writing request needs two SRAM cycles, and every
   // cycle takes 1 away. Above 4 with the request the bank may fall behind. The load stops at
   // 7, so that a long contended run is forgotten once the bank has been quiet.
@@ -29,6 +33,10 @@ module jaipur_sfg_tb;
   localparam int LOG_SOURCES = BANKS + 1;
   localparam int GROUP_COMPLETION = BANKS * SETS;
 
+  // Release 1.1 log code 7, a parked EVICT replayed onto another TEE's line. It is defined
+  // here rather than taken from sfg_pkg, so that the bench still builds against 1.0 RTL.
+  localparam logic [3:0] LOG_REPLAYED_EVICT = 4'd7;
+
   // Pending line kinds
   localparam int PENDING_AWAIT_COMMAND = 0;
   localparam int PENDING_SENT = 1;
@@ -368,6 +376,8 @@ module jaipur_sfg_tb;
   bit                qid_victim_valid [1 << QID_W];
   logic [STATE_W-1:0] qid_victim_state [1 << QID_W];
   longint unsigned   qid_ready_edges [1 << QID_W];
+  bit                qid_late [1 << QID_W];
+  bit                qid_own_pending [1 << QID_W];
   logic [QID_W-1:0]  outstanding[$];
 
   // Transfer cycle of the last command and of the last grant of each line
@@ -385,6 +395,7 @@ module jaipur_sfg_tb;
   longint unsigned last_walk_cycle = 0;
   longint unsigned rsp_ready_edges = 0;
   longint unsigned last_waiter_cycle [BANKS];
+  longint unsigned hold_until [BANKS];
   int            bank_load [BANKS];
 
   // Figures
@@ -416,6 +427,7 @@ module jaipur_sfg_tb;
   typedef struct {
     int               group;
     bit               free;
+    bit               optional;
     logic [3:0]       code;
     logic [TEE_W-1:0] tee;
     logic [ADDR_W-1:0] addr;
@@ -427,17 +439,20 @@ module jaipur_sfg_tb;
 
   // A bank logs in the order in which its requests take effect, and that order is fixed only
   // within a set, so the records of a bank are checked set by set. A record of a request that
-  // may have waited or been parked (free) can come anywhere among the records of its set.
+  // may have waited or been parked (free) can come anywhere among the records of its set. An
+  // optional record is one that the bench can't predict exactly, and counts only if it comes.
   function automatic int log_group(input logic [3:0] code, input logic [ADDR_W-1:0] addr);
-    if (code == LOG_OWNER || code == LOG_OPCODE || code == LOG_PARITY)
+    if (code == LOG_OWNER || code == LOG_OPCODE || code == LOG_PARITY || code == LOG_REPLAYED_EVICT)
       return bank_set(addr);
     return GROUP_COMPLETION;
   endfunction
 
   function automatic void expect_log(input logic [3:0] code, input logic [TEE_W-1:0] tee,
-                                     input logic [ADDR_W-1:0] addr, input bit free = 0);
-    log_expected.push_back('{group: log_group(code, addr), free: free, code: code, tee: tee, addr: addr});
-    log_events++;
+                                     input logic [ADDR_W-1:0] addr, input bit free = 0, input bit optional = 0);
+    log_expected.push_back('{group: log_group(code, addr), free: free || optional, optional: optional, code: code,
+                             tee: tee, addr: addr});
+    if (!optional)
+      log_events++;
   endfunction
 
   // Reset tracking
@@ -515,6 +530,7 @@ module jaipur_sfg_tb;
       load_history[index] = 0;
     for (int bank = 0; bank < BANKS; bank++) begin
       last_waiter_cycle[bank] = 0;
+      hold_until[bank] = 0;
       bank_load[bank] = 0;
     end
   endfunction
@@ -578,6 +594,19 @@ module jaipur_sfg_tb;
            && cycle > last_walk_cycle + 8 && cycle > last_waiter_cycle[bank_of(addr)] + 8;
   endfunction
 
+  // Release 1.1: an EVICT sent while its line is pending for a command of its own TEE, with no
+  // older request of its set unanswered, finds that command or no line at its lookup, since
+  // nothing can grant the line to another TEE ahead of it. It must then write no record.
+  function automatic bit own_pending_only(input logic [TEE_W-1:0] tee, input logic [ADDR_W-1:0] addr);
+    longint unsigned key = longint'(addr);
+    if (pending.exists(key) ? pending[key].tee != tee : !(early.exists(key) && early[key].tee == tee))
+      return 0;
+    foreach (outstanding[index])
+      if (bank_set(qid_addr[outstanding[index]]) == bank_set(addr))
+        return 0;
+    return 1;
+  endfunction
+
   function automatic void record_request(input request_t request);
     logic [QID_W-1:0] qid = request.qid;
     int slot = int'(cycle % 16);
@@ -591,9 +620,11 @@ module jaipur_sfg_tb;
     qid_time[qid] = cycle;
     qid_expect[qid] = request.expect_verdict;
     qid_verdict[qid] = -1;
+    qid_late[qid] = 0;
     qid_may_park[qid] = is_device(request.op) && (hold_possible[request.tee] || parked_outstanding(request.tee, cycle));
     qid_parked[qid] = qid_may_park[qid] && trigger_answered[request.tee] != 0 && trigger_answered[request.tee] <= cycle;
     qid_may_wait[qid] = is_device(request.op) && (pending.exists(longint'(request.addr)) || early.exists(longint'(request.addr)));
+    qid_own_pending[qid] = request.op == OP_EVICT && !qid_may_park[qid] && own_pending_only(request.tee, request.addr);
     bank_load[bank] = bank_load[bank] + 2 > BANK_LOAD_MAX ? BANK_LOAD_MAX : bank_load[bank] + 2;
     qid_uncontended[qid] = uncontended_at_transfer(request.addr);
     if (trace)
@@ -701,6 +732,10 @@ module jaipur_sfg_tb;
     qid_ready_edges[qid] = rsp_ready_edges;
     if (verdict == VERDICT_GRANT_HIT || verdict == VERDICT_GRANT_ALLOC)
       granted_at[key] = cycle;
+    // Release 1.1: the requests of a bank may wait behind a request in its wait slot, and get
+    // 128 cycles from its answer
+    if (qid_may_wait[qid])
+      hold_until[bank_of(addr)] = cycle + OLD_WORK_LATENCY_LIMIT;
     responses++;
 
     if (!is_device(op) && !is_snoop(op)) begin
@@ -749,9 +784,22 @@ module jaipur_sfg_tb;
     end else begin
       if (pending.exists(key) || early.exists(key))
         fail($sformatf("%s: device request answered %0d while its line is pending", what, verdict));
+      // Release 1.1: an evict that waited for another TEE's pending line was logged as it entered
+      // the wait slot (code 1, or 7 when replayed), and a replayed one that finds another TEE's
+      // line logs code 7. The bench can't tell whether either happened, except for a fresh evict
+      // sent on a line pending for its own TEE, which is never logged.
+      if (op == OP_EVICT && qid_may_wait[qid] && !qid_parked[qid] && !qid_own_pending[qid])
+        expect_log(LOG_OWNER, tee, addr, 1, 1);
+      if (op == OP_EVICT && qid_may_park[qid])
+        expect_log(LOG_REPLAYED_EVICT, tee, addr, 1, 1);
       if (way >= 0) begin
         want_owner = entry_owner[base + way];
-        if (want_owner == tee) begin
+        if (want_owner == tee && op == OP_EVICT && qid_may_wait[qid] && verdict == VERDICT_FILTERED) begin
+          // Release 1.1: an evict repeated from the wait slot leaves the directory as it is
+          if (owner != 0 || victim_valid || victim_state != 0 || victim_addr != 0)
+            fail($sformatf("%s: repeated evict of own line answered FILTERED owner %0d victim %0d/%0d/%h", what,
+                           owner, victim_valid, victim_state, victim_addr));
+        end else if (want_owner == tee) begin
           if (verdict != VERDICT_GRANT_HIT || owner != tee || victim_valid || victim_state != 0 || victim_addr != 0)
             fail($sformatf("%s: hit of own line answered %0d owner %0d victim %0d/%0d/%h", what, verdict, owner,
                            victim_valid, victim_state, victim_addr));
@@ -955,13 +1003,23 @@ module jaipur_sfg_tb;
         bank_load[bank]--;
     if (walk_window)
       last_walk_cycle = cycle;
-    foreach (outstanding[index]) begin
+    foreach (outstanding[index])
       if (qid_may_wait[outstanding[index]])
         last_waiter_cycle[bank_of(qid_addr[outstanding[index]])] = cycle;
-      if (cycle == qid_time[outstanding[index]] + OLD_WORK_LATENCY_LIMIT + 1 && old_work_bounded(outstanding[index]))
+
+    // Release 1.1: while a request of the bank may be in its wait slot, the bound runs from
+    // that request's answer, so the check waits for the answer and then for hold_until
+    foreach (outstanding[index]) begin
+      logic [QID_W-1:0] qid;
+      int bank;
+      qid = outstanding[index];
+      bank = bank_of(qid_addr[qid]);
+      if (!qid_late[qid] && cycle > qid_time[qid] + OLD_WORK_LATENCY_LIMIT && cycle > hold_until[bank]
+          && last_waiter_cycle[bank] != cycle && old_work_bounded(qid)) begin
+        qid_late[qid] = 1;
         fail($sformatf("qid %0d op %0d line %h sent at cycle %0d unanswered after %0d cycles with rsp_ready and cmd_ready high",
-                       outstanding[index], qid_op[outstanding[index]], qid_addr[outstanding[index]],
-                       qid_time[outstanding[index]], OLD_WORK_LATENCY_LIMIT));
+                       qid, qid_op[qid], qid_addr[qid], qid_time[qid], cycle - qid_time[qid] - 1));
+      end
     end
     if (!rsp_ready)
       last_rsp_ready_low = cycle;
@@ -1401,6 +1459,8 @@ module jaipur_sfg_tb;
                          addr, group == GROUP_COMPLETION ? "source" : "bank and set"));
         end else begin
           bit free = log_expected[found].free;
+          if (log_expected[found].optional)
+            log_events++;
           log_expected.delete(found);
 
           // Fixed records of the group expected ahead of a fixed one were lost
@@ -3956,6 +4016,10 @@ module jaipur_sfg_tb;
                      qid_victim_valid[waiting], qid_victim_state[waiting]));
     if (answered_at(waiting) <= answered_at(grant))
       fail("parked EVICT X answered before the grant of X to TEE 0");
+    // The block can't tell this stale evict from one of a line that TEE 1 never held
+    reg_check(REG_LOG_STATUS, 32'd1, 32'h0000_000f);
+    reg_check(REG_LOG_HIGH, (32'(LOG_REPLAYED_EVICT) << 24) | (32'd1 << 16) | 32'(MODEL_X >> 32));
+    reg_check(REG_LOG_LOW, MODEL_X[31:0]);
     check_log(1);
     sequence_end();
 
@@ -4460,6 +4524,360 @@ module jaipur_sfg_tb;
     sequence_end();
   endtask
 
+  // Release 1.1 port changes: the bounded wait of a request that found its line pending, and
+  // the records of an EVICT that waits for a command or is replayed or repeated onto a line
+  localparam int WAIT_LINE_SET = 40;
+  localparam int WAIT_STREAM_LENGTH = 400;
+  localparam longint WAIT_STREAM_TAG = 64'h3_0000;
+  localparam int FOREIGN_BANK = 1;
+  localparam int FOREIGN_SET = 90;
+  localparam int EVICTING_TEE = 2;
+
+  // Code 0 is not a log code. Here it stands for an empty log.
+  localparam logic [3:0] NO_RECORD = 4'd0;
+
+  // An EVICT that waits for another TEE's command is logged as it enters the wait slot, so its
+  // record must be in the log while the completion is still held. One that waits for a command
+  // of its own TEE leaves the log empty.
+  task automatic check_wait_record(input logic [QID_W-1:0] qid, input logic [3:0] code, input string what);
+    logic [31:0] status;
+    logic [31:0] low;
+    logic [31:0] high;
+    logic [ADDR_W-1:0] addr;
+    addr = qid_addr[qid];
+    reg_read(REG_LOG_STATUS, status);
+    reg_read(REG_LOG_LOW, low);
+    reg_read(REG_LOG_HIGH, high);
+    note($sformatf("%s waits for the completion of X: LOG_STATUS %08x, oldest record code %0d TEE %0d address %h", what,
+                   status, high[27:24], high[19:16], {high[13:0], low}));
+    if (qid_verdict[qid] >= 0 || !completion_held(addr))
+      fail($sformatf("%s answered %0d, or X no longer held pending, before its record was read", what, qid_verdict[qid]));
+    if (code == NO_RECORD) begin
+      if (status != 0 || high != 0 || low != 0)
+        fail($sformatf("LOG_STATUS %08x, oldest record code %0d TEE %0d address %h while %s waits for its own TEE's command, expected no record",
+                       status, high[27:24], high[19:16], {high[13:0], low}, what));
+    end else if (status[3:0] != 1 || status[15:8] != 0)
+      fail($sformatf("LOG_STATUS %08x while %s waits, expected one record (code %0d, TEE %0d, address %h) and none lost",
+                     status, what, code, qid_tee[qid], addr));
+    else if (high != ((32'(code) << 24) | (32'(qid_tee[qid]) << 16) | 32'(addr >> 32)) || low != addr[31:0])
+      fail($sformatf("oldest log record code %0d TEE %0d address %h while %s waits, expected code %0d TEE %0d address %h",
+                     high[27:24], high[19:16], {high[13:0], low}, what, code, qid_tee[qid], addr));
+  endtask
+
+  task automatic check_log_empty(input string when);
+    logic [31:0] status;
+    reg_read(REG_LOG_STATUS, status);
+    if (status != 0)
+      fail($sformatf("LOG_STATUS %08x %s, expected no record", status, when));
+  endtask
+
+  // The EVICT of X from TEE 2 waits in the wait slot of bank 1 for the eviction command of X, a
+  // line of TEE owner. A parked evict is sent after the ring response of the lock of TEE 2,
+  // which holds 16 lines elsewhere, and is replayed after the walk. A fresh one is sent with no
+  // lock. The repeated lookup finds X absent and answers FILTERED.
+  task automatic evict_of_pending_line(input int owner, input bit parked);
+    string what = parked ? "replayed EVICT X" : "fresh EVICT X";
+    logic [3:0] code;
+    logic [ADDR_W-1:0] line;
+    logic [QID_W-1:0] waiting;
+    logic [31:0] status;
+    longint unsigned done_cycle;
+    longint unsigned walk_limit;
+
+    code = owner == EVICTING_TEE ? NO_RECORD : parked ? LOG_REPLAYED_EVICT : LOG_OWNER;
+    clean_start();
+    if (parked)
+      populate(EVICTING_TEE, 16, 13);
+    dcoh.hold = 1;
+    make_pending(FOREIGN_BANK, FOREIGN_SET, owner, line);
+    dcoh.hold = 0;
+
+    if (parked) begin
+      set_tee(EVICTING_TEE, TEE_LOCKED);
+      waiting = send(OP_EVICT, EVICTING_TEE, line, 0, VERDICT_FILTERED);
+      wait_sent();
+      wait_cycles(20);
+      reg_read(REG_STATUS, status);
+      check_status_word(status);
+      if (!status[1] && !status[18])
+        fail($sformatf("STATUS %08x: the walk of TEE 2 ended before the held EVICT X could be checked", status));
+
+      // Walk over and the evict replayed, while the completion of X stays held
+      walk_limit = cycle + 20000;
+      /* verilator unroll_disable */
+      while ((status[1] || status[31:16] != 0) && cycle < walk_limit) begin
+        wait_cycles(16);
+        reg_read(REG_STATUS, status);
+        check_status_word(status);
+      end
+      if (status[1] || status[31:16] != 0)
+        fail($sformatf("walk still active after 20000 cycles (STATUS %08x)", status));
+      wait_cycles(100);
+    end else begin
+      waiting = send(OP_EVICT, EVICTING_TEE, line, 0, VERDICT_FILTERED);
+      wait_sent();
+      wait_cycles(40);
+    end
+    check_wait_record(waiting, code, what);
+
+    if (dcoh.release_line(line, cycle + 2) == 0)
+      fail($sformatf("no held completion of %h to release", line));
+    wait_answered(waiting, 400, {what, " after the completion of X"});
+    if (parked)
+      wait_walks_done(20000, done_cycle);
+    wait_quiet();
+    if (parked && !qid_parked[waiting])
+      fail("EVICT X of TEE 2 was not sent after the ring response of the lock");
+    if (!parked && (qid_parked[waiting] || !qid_may_wait[waiting]))
+      fail("EVICT X of TEE 2 was not sent as a fresh request on a pending line");
+    if (!done_at.exists(longint'(line)))
+      fail($sformatf("completion of %h not seen", line));
+    else if (answered_at(waiting) <= done_at[longint'(line)])
+      fail($sformatf("%s answered at cycle %0d, before the completion of X at %0d", what, answered_at(waiting),
+                     done_at[longint'(line)]));
+    else
+      note($sformatf("%s answered %0d at cycle %0d, %0d cycles after the completion of X", what, qid_verdict[waiting],
+                     answered_at(waiting), answered_at(waiting) - done_at[longint'(line)]));
+    if (qid_owner[waiting] != 0 || qid_victim_valid[waiting] || qid_victim_state[waiting] != 0)
+      fail($sformatf("%s answered with owner %0d victim %0d/%0d", what, qid_owner[waiting], qid_victim_valid[waiting],
+                     qid_victim_state[waiting]));
+    if (code == NO_RECORD)
+      check_log_empty({"after ", what});
+    check_log(1);
+  endtask
+
+  task automatic test_release_1_1();
+    logic [ADDR_W-1:0] line;
+    logic [ADDR_W-1:0] lines[$];
+    logic [QID_W-1:0] stream[$];
+    logic [QID_W-1:0] grant;
+    logic [QID_W-1:0] refused;
+    logic [QID_W-1:0] waiting;
+    logic [31:0] status;
+    logic [31:0] low;
+    logic [31:0] high;
+    longint unsigned done_cycle;
+
+    // TEE 5 holds X and TEE 2 never held it
+    sequence_begin("parked_evict_of_foreign_line");
+    clean_start();
+    line = line_addr(2, 77, 64'h5A5);
+    grant = send(OP_RD_SHARED, 5, line, 0, VERDICT_GRANT_ALLOC);
+    wait_quiet();
+    populate(2, 16, 13);
+
+    // Outside a walk the evict is refused and logged with code 1
+    refused = send(OP_EVICT, 2, line, 0, VERDICT_REJECT);
+    wait_quiet();
+    if (qid_owner[refused] != 5)
+      fail($sformatf("EVICT X of TEE 2 outside a walk refused with owner %0d, X is held by TEE 5", qid_owner[refused]));
+    check_log(1);
+
+    set_tee(2, TEE_LOCKED);
+    waiting = send(OP_EVICT, 2, line, 0, VERDICT_FILTERED);
+    wait_sent();
+    wait_cycles(20);
+    reg_read(REG_STATUS, status);
+    check_status_word(status);
+    if (!status[1] && !status[18])
+      fail($sformatf("STATUS %08x: the walk of TEE 2 ended before the held EVICT X could be checked", status));
+    else if (qid_verdict[waiting] >= 0)
+      fail("EVICT X of TEE 2 answered during the walk of TEE 2");
+    wait_walks_done(20000, done_cycle);
+    wait_quiet();
+    if (!qid_parked[waiting])
+      fail("EVICT X of TEE 2 was not sent after the ring response of the lock");
+    if (qid_owner[waiting] != 0 || qid_victim_valid[waiting] || qid_victim_state[waiting] != 0)
+      fail($sformatf("replayed EVICT X answered with owner %0d victim %0d/%0d", qid_owner[waiting],
+                     qid_victim_valid[waiting], qid_victim_state[waiting]));
+    grant = send(OP_RD_SHARED, 5, line, 0, VERDICT_GRANT_HIT);
+    wait_quiet();
+
+    // One record: code 7, TEE 2, address X. The answer check already expects it as an optional
+    // record of a parked evict, so it is required here through the registers.
+    reg_read(REG_LOG_STATUS, status);
+    reg_read(REG_LOG_LOW, low);
+    reg_read(REG_LOG_HIGH, high);
+    note($sformatf("replayed EVICT X answered %0d at cycle %0d, walk over by cycle %0d; LOG_STATUS %08x, oldest record code %0d TEE %0d address %h",
+                   qid_verdict[waiting], answered_at(waiting), done_cycle, status, high[27:24], high[19:16], {high[13:0], low}));
+    if (status[3:0] != 1 || status[15:8] != 0)
+      fail($sformatf("LOG_STATUS %08x after the replayed EVICT X, expected one record (code 7, TEE 2, address %h) and none lost",
+                     status, line));
+    if (high != ((32'(LOG_REPLAYED_EVICT) << 24) | (32'd2 << 16) | 32'(line >> 32)) || low != line[31:0])
+      fail($sformatf("oldest log record code %0d TEE %0d address %h, expected code 7 TEE 2 address %h", high[27:24],
+                     high[19:16], {high[13:0], low}, line));
+    check_log(1);
+    sequence_end();
+
+    // TEE 2 never held X, and X is pending for TEE 5 when the parked EVICT is replayed
+    sequence_begin("parked_evict_of_pending_foreign_line");
+    evict_of_pending_line(5, 1);
+    sequence_end();
+
+    // The same wait for a fresh EVICT, logged with code 1 and answered FILTERED, as its repeated
+    // lookup never changes the directory
+    sequence_begin("fresh_evict_of_pending_foreign_line");
+    evict_of_pending_line(5, 0);
+    sequence_end();
+
+    // X is TEE 2's own line, so neither evict is logged, while it waits or after
+    sequence_begin("fresh_evict_of_pending_own_line");
+    evict_of_pending_line(EVICTING_TEE, 0);
+    sequence_end();
+
+    sequence_begin("parked_evict_of_pending_own_line");
+    evict_of_pending_line(EVICTING_TEE, 1);
+    sequence_end();
+
+    // The fresh EVICT of X from TEE 2 waits for the eviction of X, its own line, and a RD_SHARED
+    // of X is sent 0 to 2 cycles before the completion. Its lookup comes after the completion
+    // has retired the tracker entry and ahead of the evict's repeated lookup, so X is granted
+    // anew, to TEE 2 or to TEE 3. The evict must then be answered FILTERED with no record, and
+    // the new entry must stay.
+    sequence_begin("repeated_evict_finds_newer_grant");
+    /* verilator unroll_disable */
+    for (int trial = 0; trial < 6; trial++) begin
+      int grantee = trial < 3 ? EVICTING_TEE : 3;
+      int offset = trial % 3;
+      logic [QID_W-1:0] snoop;
+      longint unsigned planned;
+
+      clean_start();
+      dcoh.hold = 1;
+      make_pending(FOREIGN_BANK, FOREIGN_SET, EVICTING_TEE, line);
+      dcoh.hold = 0;
+      waiting = send(OP_EVICT, EVICTING_TEE, line, 0, VERDICT_FILTERED);
+      wait_sent();
+      wait_cycles(40);
+      check_wait_record(waiting, NO_RECORD, "fresh EVICT X");
+
+      send_with_completion(OP_RD_SHARED, grantee, line, line, offset, grant, planned);
+      wait_answered(grant, 200, "RD_SHARED X at the completion of X");
+      wait_answered(waiting, 400, "EVICT X after the completion of X");
+      check_planned($sformatf("offset %0d", offset), grant, planned, line, offset);
+      expect_verdict(grant, VERDICT_GRANT_ALLOC, "RD_SHARED X at the completion of X");
+      wait_quiet();
+      if (answered_at(waiting) <= answered_at(grant))
+        fail($sformatf("EVICT X answered at cycle %0d, not after the grant of X to TEE %0d at %0d, so its repeated lookup missed the grant",
+                       answered_at(waiting), grantee, answered_at(grant)));
+      if (qid_owner[waiting] != 0 || qid_victim_valid[waiting] || qid_victim_state[waiting] != 0)
+        fail($sformatf("repeated EVICT X answered with owner %0d victim %0d/%0d", qid_owner[waiting],
+                       qid_victim_valid[waiting], qid_victim_state[waiting]));
+
+      // The entry of the grant stays
+      snoop = send(OP_SNP_CUR, 0, line, 0, VERDICT_SNOOP_HIT);
+      wait_quiet();
+      reg_read(REG_LOG_STATUS, status);
+      note($sformatf("completion %0d cycles after RD_SHARED X of TEE %0d, granted at cycle %0d; repeated EVICT X answered %0d at cycle %0d; SNP_CUR X owner %0d state %0d; LOG_STATUS %08x",
+                     offset, grantee, answered_at(grant), qid_verdict[waiting], answered_at(waiting), qid_owner[snoop],
+                     qid_victim_state[snoop], status));
+      if (qid_owner[snoop] != grantee || qid_victim_state[snoop] != STATE_S)
+        fail($sformatf("SNP_CUR X after the repeated EVICT X answered owner %0d state %0d, expected the grant to TEE %0d in state S",
+                       qid_owner[snoop], qid_victim_state[snoop], grantee));
+      if (status != 0)
+        fail($sformatf("LOG_STATUS %08x after the repeated EVICT X, expected no record", status));
+      check_log(1);
+    end
+    sequence_end();
+
+    // RD_SHARED X waits in the wait slot of bank 0 for the write-back of X, and a snoop stream
+    // to bank 0 keeps the bank queue full from before the completion until after the bound.
+    // Pattern 0 sends to two other sets of the bank in turn, pattern 1 to X's set only. The
+    // completion is released at eight points of the stream, nine cycles apart, which covers
+    // every phase of either pattern.
+    /* verilator unroll_disable */
+    for (int pattern = 0; pattern < 2; pattern++) begin
+      int longest = 0;
+      sequence_begin(pattern == 0 ? "wait_slot_bound_two_sets" : "wait_slot_bound_own_set");
+      /* verilator unroll_disable */
+      for (int trial = 0; trial < 8; trial++) begin
+        int during = 0;
+        int stalled = 0;
+        int slowest = 0;
+        int overtaking = 0;
+        longint unsigned completed;
+        longint unsigned deadline;
+        longint unsigned horizon;
+        longint unsigned last;
+        int measured;
+
+        clean_start();
+        dcoh.hold = 1;
+        make_pending(0, WAIT_LINE_SET, 1, line);
+        dcoh.hold = 0;
+
+        // Free one way so that the repeated lookup allocates without an eviction
+        set_lines(0, WAIT_LINE_SET, lines);
+        void'(send(OP_EVICT, 1, lines[0], 0, VERDICT_GRANT_HIT));
+        wait_responses();
+
+        waiting = send(OP_RD_SHARED, 1, line, 0, VERDICT_GRANT_ALLOC);
+        wait_sent();
+        wait_cycles(12);
+        stream.delete();
+        /* verilator unroll_disable */
+        for (int index = 0; index < WAIT_STREAM_LENGTH; index++)
+          stream.push_back(send(OP_SNP_DATA, 0, line_addr(0, pattern == 0 ? WAIT_LINE_SET + 1 + index % 2 : WAIT_LINE_SET,
+                                                          WAIT_STREAM_TAG + index % 8), 0, VERDICT_FILTERED));
+        wait_cycles(40 + 9 * trial);
+        if (qid_verdict[waiting] >= 0)
+          fail("RD_SHARED X answered before the completion of X");
+        if (dcoh.release_line(line, cycle + 2) == 0)
+          fail($sformatf("no held completion of %h to release", line));
+
+        // Stream cycles refused at the intake while X's answer is awaited
+        deadline = cycle + 8000;
+        /* verilator unroll_disable */
+        while (qid_verdict[waiting] < 0 && cycle < deadline) begin
+          @(posedge core_clk);
+          stalled += int'(done_at.exists(longint'(line)) && req_valid && !req_ready);
+        end
+        if (qid_verdict[waiting] < 0)
+          fail("RD_SHARED X not answered within 8000 cycles of the release of its completion");
+        wait_quiet(20000);
+
+        if (!done_at.exists(longint'(line))) begin
+          fail($sformatf("completion of %h not seen", line));
+          continue;
+        end
+        completed = done_at[longint'(line)];
+        measured = int'(answered_at(waiting) - completed);
+        horizon = completed + WAIT_SLOT_LATENCY_LIMIT;
+        if (answered_at(waiting) < horizon)
+          horizon = answered_at(waiting);
+        last = qid_time[stream[stream.size() - 1]];
+        /* verilator unroll_disable */
+        foreach (stream[index]) begin
+          during += int'(qid_time[stream[index]] > completed && qid_time[stream[index]] <= answered_at(waiting));
+          if (int'(qid_latency[stream[index]]) > slowest)
+            slowest = int'(qid_latency[stream[index]]);
+          if (pattern == 1 && qid_time[stream[index]] >= completed + 3 && answered_at(stream[index]) < answered_at(waiting))
+            overtaking++;
+        end
+        note($sformatf("release %0d: RD_SHARED X answered %0d cycles after the completion of X; meanwhile %0d snoops transferred and %0d cycles refused; stream from cycle %0d to %0d, slowest snoop %0d cycles",
+                       trial, measured, during, stalled, qid_time[stream[0]], last, slowest));
+
+        if (last_rsp_ready_low >= completed || last_cmd_ready_low >= completed || last_walk_cycle >= completed)
+          fail("rsp_ready or cmd_ready fell, or a walk ran, between the completion of X and the answer");
+        if (qid_time[stream[0]] >= completed || last <= horizon)
+          fail($sformatf("the stream ran from cycle %0d to %0d, not over the completion at %0d and the %0d cycles after it",
+                         qid_time[stream[0]], last, completed, WAIT_SLOT_LATENCY_LIMIT));
+        if (measured > WAIT_SLOT_LATENCY_LIMIT)
+          fail($sformatf("RD_SHARED X (qid %0d) answered %0d cycles after the completion of X, bound %0d", waiting, measured,
+                         WAIT_SLOT_LATENCY_LIMIT));
+
+        // Set order from the third edge after the completion
+        if (overtaking > 0)
+          fail($sformatf("%0d snoops to the set of X transferred at or after cycle %0d answered before RD_SHARED X", overtaking,
+                         completed + 3));
+        if (measured > longest)
+          longest = measured;
+      end
+      note($sformatf("longest wait from the completion %0d cycles, bound %0d", longest, WAIT_SLOT_LATENCY_LIMIT));
+      sequence_end();
+    end
+  endtask
+
   // Run control
   task automatic finish_run();
     rsp_block = 0;
@@ -4517,6 +4935,7 @@ module jaipur_sfg_tb;
       "walk": cycle_limit = 400000;
       "ring", "reset": cycle_limit = 200000;
       "random": cycle_limit = 400000;
+      "release_1_1": cycle_limit = 400000;
       default: abort_run($sformatf("ERROR unknown test %s", test_name));
     endcase
     test_started = 1;
@@ -4607,6 +5026,7 @@ module jaipur_sfg_tb;
       test_model();
       test_response_port();
       test_contention();
+      test_release_1_1();
       test_done = 1;
     end
   end
@@ -4619,4 +5039,12 @@ module jaipur_sfg_tb;
     end
   end
 
+  initial begin
+    wait (test_started);
+    if (test_name == "release_1_1") begin
+      test_release_1_1();
+      test_done = 1;
+    end
+  end
+
 endmodule
