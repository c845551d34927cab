`timescale 1ns/1ps
// Four-state check: no control output of jaipur_sfg is X or Z after reset
module four_state_tb;

  localparam real CORE_HALF = 0.4705;
  localparam real RING_HALF = 5.0;
  localparam real RESET_LENGTH = 40.0;
  localparam int TRAFFIC_CYCLES = 400;
  localparam int DRAIN_CYCLES = 3000;
  localparam int READY_TIMEOUT = 2000;

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;

  logic        req_valid = 1'b0;
  logic        req_ready;
  logic [3:0]  req_op = '0;
  logic [3:0]  req_tee = '0;
  logic [13:0] req_qid = '0;
  logic [45:0] req_addr = '0;
  logic        rsp_valid;
  logic        rsp_ready = 1'b0;
  logic [2:0]  rsp_verdict;
  logic [3:0]  rsp_owner;
  logic [13:0] rsp_qid;
  logic        rsp_victim_valid;
  logic [1:0]  rsp_victim_state;
  logic [45:0] rsp_victim_addr;
  logic        cmd_valid;
  logic        cmd_ready = 1'b0;
  logic        cmd_op;
  logic [4:0]  cmd_tid;
  logic [3:0]  cmd_tee;
  logic [45:0] cmd_addr;
  logic        cmp_valid = 1'b0;
  logic        cmp_ready;
  logic [4:0]  cmp_tid = '0;
  logic [1:0]  cmp_status = '0;
  logic [3:0]  cmp_tee = '0;
  logic [4:0]  cmp_addr_low = '0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_frame = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  jaipur_sfg dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_op(req_op),
    .req_tee(req_tee),
    .req_qid(req_qid),
    .req_addr(req_addr),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_verdict(rsp_verdict),
    .rsp_owner(rsp_owner),
    .rsp_qid(rsp_qid),
    .rsp_victim_valid(rsp_victim_valid),
    .rsp_victim_state(rsp_victim_state),
    .rsp_victim_addr(rsp_victim_addr),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_op(cmd_op),
    .cmd_tid(cmd_tid),
    .cmd_tee(cmd_tee),
    .cmd_addr(cmd_addr),
    .cmp_valid(cmp_valid),
    .cmp_ready(cmp_ready),
    .cmp_tid(cmp_tid),
    .cmp_status(cmp_status),
    .cmp_tee(cmp_tee),
    .cmp_addr_low(cmp_addr_low),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  always #(RING_HALF) ring_clk = !ring_clk;

  always #(CORE_HALF) core_clk = !core_clk;

  // Reset windows
  // Both pins are low from time zero. A synchronous reset has acted once its
  // synchronizer output has been low at a clock edge, which is the third edge
  // of that clock, so checking starts 4 core cycles after both have passed.
  int core_edges = 0;
  int ring_edges = 0;
  bit checking = 1'b0;

  always @(posedge core_clk) begin
    core_edges = core_edges + 1;
  end

  always @(posedge ring_clk) begin
    ring_edges = ring_edges + 1;
  end

  initial begin
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
  end

  initial begin
    wait (core_edges >= 3 && ring_edges >= 3);
    repeat (4) @(posedge core_clk);
    checking = 1'b1;
  end

  // Unknown control outputs
  int unknown_count = 0;
  int checked_cycles = 0;

  task automatic check_known(input logic value, input string name);
    if (value !== 1'b0 && value !== 1'b1) begin
      unknown_count = unknown_count + 1;
      if (unknown_count <= 20) begin
        $display("four_state: %s is %b at %0.3f ns", name, value, $realtime);
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      checked_cycles = checked_cycles + 1;
      check_known(req_ready, "req_ready");
      check_known(rsp_valid, "rsp_valid");
      check_known(rsp_victim_valid, "rsp_victim_valid");
      check_known(cmd_valid, "cmd_valid");
      check_known(cmp_ready, "cmp_ready");
      check_known(ring_out_frame, "ring_out_frame");
    end
  end

  // Completions for transferred commands, returned 20 cycles later
  localparam int PENDING_SIZE = 64;
  logic [4:0]  pending_tid [PENDING_SIZE];
  logic [3:0]  pending_tee [PENDING_SIZE];
  logic [4:0]  pending_low [PENDING_SIZE];
  int          pending_due [PENDING_SIZE];
  int          pending_head = 0;
  int          pending_tail = 0;
  int          commands = 0;
  int          flushes = 0;
  int          responses = 0;
  int          ring_frames = 0;
  logic        ring_frame_previous = 1'b0;
  bit          request_taken = 1'b0;

  always @(posedge core_clk) begin
    if (cmd_valid === 1'b1 && cmd_ready === 1'b1) begin
      pending_tid[pending_tail % PENDING_SIZE] = cmd_tid;
      pending_tee[pending_tail % PENDING_SIZE] = cmd_tee;
      pending_low[pending_tail % PENDING_SIZE] = cmd_addr[4:0];
      pending_due[pending_tail % PENDING_SIZE] = core_edges + 20;
      pending_tail = pending_tail + 1;
      commands = commands + 1;
      if (cmd_op === 1'b1) begin
        flushes = flushes + 1;
      end
    end
    request_taken = req_valid === 1'b1 && req_ready === 1'b1;
    if (rsp_valid === 1'b1 && rsp_ready === 1'b1) begin
      responses = responses + 1;
    end
    if (cmp_valid === 1'b1 && cmp_ready === 1'b1) begin
      pending_head = pending_head + 1;
    end
  end

  always @(negedge core_clk) begin
    if (pending_head != pending_tail && pending_due[pending_head % PENDING_SIZE] <= core_edges) begin
      cmp_valid <= 1'b1;
      cmp_tid <= pending_tid[pending_head % PENDING_SIZE];
      cmp_tee <= pending_tee[pending_head % PENDING_SIZE];
      cmp_addr_low <= pending_low[pending_head % PENDING_SIZE];
    end else begin
      cmp_valid <= 1'b0;
      cmp_tid <= '0;
      cmp_tee <= '0;
      cmp_addr_low <= '0;
    end
  end

  // Ring frames
  always @(posedge ring_clk) begin
    if (ring_out_frame === 1'b1 && ring_frame_previous !== 1'b1) begin
      ring_frames = ring_frames + 1;
    end
    ring_frame_previous <= ring_out_frame;
  end

  task automatic ring_frame(input logic [7:0] command, input logic [7:0] address, input logic [31:0] data);
    logic [7:0] bytes [7];
    bytes[0] = 8'h01;
    bytes[1] = command;
    bytes[2] = address;
    bytes[3] = data[7:0];
    bytes[4] = data[15:8];
    bytes[5] = data[23:16];
    bytes[6] = data[31:24];
    for (int i = 0; i < 7; i++) begin
      @(negedge ring_clk);
      ring_in_frame = 1'b1;
      ring_in_data = bytes[i];
    end
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    ring_in_data = '0;
    repeat (20) @(negedge ring_clk);
  endtask

  initial begin
    wait (ring_rst_n === 1'b1);
    repeat (4) @(negedge ring_clk);
    ring_frame(8'h00, 8'h00, 32'h0);
    ring_frame(8'h01, 8'h11, 32'h2);
    ring_frame(8'h00, 8'h01, 32'h0);
    ring_frame(8'h01, 8'h11, 32'h1);
    ring_frame(8'h00, 8'h20, 32'h0);
    ring_frame(8'h00, 8'h22, 32'h0);
    ring_frame(8'h01, 8'h23, 32'h0);
  end

  // Requests to one set per bank, so that lines hit, allocate and evict
  int seed = 7;
  int waited = 0;

  function automatic logic [3:0] pick_op(input int value);
    case (value % 8)
      0: pick_op = 4'h1;
      1: pick_op = 4'h2;
      2: pick_op = 4'h3;
      3: pick_op = 4'h9;
      4: pick_op = 4'hA;
      5: pick_op = 4'hB;
      6: pick_op = 4'h1;
      default: pick_op = 4'h5;
    endcase
  endfunction

  initial begin
    wait (checking);
    while (req_ready !== 1'b1 && waited < READY_TIMEOUT) begin
      @(negedge core_clk);
      waited = waited + 1;
    end
    if (req_ready !== 1'b1) begin
      $display("four_state: req_ready not high %0d cycles after reset", READY_TIMEOUT);
      unknown_count = unknown_count + 1;
    end

    for (int cycle = 0; cycle < TRAFFIC_CYCLES; cycle++) begin
      @(negedge core_clk);
      if (request_taken) begin
        req_valid = 1'b0;
      end
      if (!req_valid && ($random(seed) & 3) != 0) begin
        req_valid = 1'b1;
        req_op = pick_op($unsigned($random(seed)));
        req_tee = 4'($unsigned($random(seed)) % 3 + 1);
        req_qid = 14'(cycle);
        req_addr = {36'($unsigned($random(seed)) % 24), 8'h05, 2'($unsigned($random(seed)) % 4)};
      end
      rsp_ready = ($random(seed) & 7) != 0;
      cmd_ready = ($random(seed) & 3) != 0;
    end

    waited = 0;
    while (req_valid && !request_taken && waited < 100) begin
      @(negedge core_clk);
      rsp_ready = 1'b1;
      cmd_ready = 1'b1;
      waited = waited + 1;
    end
    @(negedge core_clk);
    req_valid = 1'b0;
    rsp_ready = 1'b1;
    cmd_ready = 1'b1;
    repeat (DRAIN_CYCLES) @(negedge core_clk);

    $display("four_state: %0d cycles checked, %0d responses, %0d commands (%0d flushes), %0d ring frames, %0d unknown",
             checked_cycles, responses, commands, flushes, ring_frames, unknown_count);
    if (unknown_count == 0 && checked_cycles > 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL");
    end
    $finish;
  end

endmodule
