`timescale 1ns/1ps
// Scan shift through every chain of a jaipur_sfg netlist
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int RING_CHAIN = 7;
  localparam real HALF_PERIOD = 5.0;
  localparam real RING_DELAY = 2.5;
  localparam int MIN_EXTRA = 64;

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  logic        req_ready;
  logic        rsp_valid;
  logic [2:0]  rsp_verdict;
  logic [3:0]  rsp_owner;
  logic [13:0] rsp_qid;
  logic        rsp_victim_valid;
  logic [1:0]  rsp_victim_state;
  logic [45:0] rsp_victim_addr;
  logic        cmd_valid;
  logic        cmd_op;
  logic [4:0]  cmd_tid;
  logic [3:0]  cmd_tee;
  logic [45:0] cmd_addr;
  logic        cmp_ready;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;

  // Functional inputs stay low, and both resets stay released
  jaipur_sfg dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .req_valid(1'b0),
    .req_ready(req_ready),
    .req_op(4'h0),
    .req_tee(4'h0),
    .req_qid(14'h0),
    .req_addr(46'h0),
    .rsp_valid(rsp_valid),
    .rsp_ready(1'b0),
    .rsp_verdict(rsp_verdict),
    .rsp_owner(rsp_owner),
    .rsp_qid(rsp_qid),
    .rsp_victim_valid(rsp_victim_valid),
    .rsp_victim_state(rsp_victim_state),
    .rsp_victim_addr(rsp_victim_addr),
    .cmd_valid(cmd_valid),
    .cmd_ready(1'b0),
    .cmd_op(cmd_op),
    .cmd_tid(cmd_tid),
    .cmd_tee(cmd_tee),
    .cmd_addr(cmd_addr),
    .cmp_valid(1'b0),
    .cmp_ready(cmp_ready),
    .cmp_tid(5'h0),
    .cmp_status(2'h0),
    .cmp_tee(4'h0),
    .cmp_addr_low(5'h0),
    .ring_in_data(8'h0),
    .ring_in_frame(1'b0),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Shift clocks
  // Both run at 100 MHz. The ring clock lags by a quarter period only to
  // keep its edges apart from the core clock's.
  always #(HALF_PERIOD) core_clk = !core_clk;

  initial begin
    #(RING_DELAY);
    forever #(HALF_PERIOD) ring_clk = !ring_clk;
  end

  // Settings
  int length [CHAINS];
  int cycles = 0;

  initial begin
    int longest;
    bit complete;
    longest = 0;
    complete = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("scan_shift: no length for chain %0d", chain);
        complete = 1'b0;
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
    void'($value$plusargs("cycles=%d", cycles));
    if (cycles < longest + MIN_EXTRA) begin
      $display("scan_shift: %0d cycles do not cover the longest chain (%0d) and %0d more", cycles, longest, MIN_EXTRA);
      complete = 1'b0;
    end
    if (!complete) begin
      $fatal(1, "scan_shift: settings incomplete");
    end
  end

  // Shift
  // Chain inputs change on the falling edge of the chain's clock, and the
  // output is sampled just before, so sample k follows k rising edges.
  bit sent [CHAINS][$];
  bit seen [CHAINS][$];
  logic [31:0] state [CHAINS];
  int core_steps = 0;
  int ring_steps = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9E3779B9 ^ (32'(chain + 1) * 32'h01000193);
    end
  end

  function automatic bit next_bit(input int chain);
    logic [31:0] value = state[chain];
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    state[chain] = value;
    return value[16];
  endfunction

  task automatic shift(input int chain);
    bit value = next_bit(chain);
    seen[chain].push_back(scan_out[chain]);
    sent[chain].push_back(value);
    scan_in[chain] = value;
  endtask

  always @(negedge core_clk) begin
    if (cycles > 0 && core_steps < cycles) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain != RING_CHAIN) begin
          shift(chain);
        end
      end
      core_steps = core_steps + 1;
    end
  end

  always @(negedge ring_clk) begin
    if (cycles > 0 && ring_steps < cycles) begin
      shift(RING_CHAIN);
      ring_steps = ring_steps + 1;
    end
  end

  // Comparison
  // Every flop returns QN, so a chain of odd length inverts the pattern.
  function automatic int mismatches(input int chain, input int delay, input bit invert);
    int count = 0;
    for (int step = delay; step < cycles; step++) begin
      if (seen[chain][step] != (sent[chain][step - delay] ^ invert)) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  // Delay and inversion at which the output follows the input exactly, if any
  function automatic string diagnosis(input int chain);
    for (int delay = 0; delay <= cycles - MIN_EXTRA; delay++) begin
      for (int invert = 0; invert < 2; invert++) begin
        if (mismatches(chain, delay, invert[0]) == 0) begin
          return $sformatf("output follows scan_in after %0d cycles%s", delay, invert ? " inverted" : "");
        end
      end
    end
    return "output follows scan_in at no delay";
  endfunction

  initial begin
    int failed;
    bit invert;
    int wrong;
    int compared;
    string kind;
    wait (cycles > 0 && core_steps == cycles && ring_steps == cycles);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      invert = length[chain][0];
      wrong = mismatches(chain, length[chain], invert);
      compared = cycles - length[chain];
      kind = invert ? "inverting" : "non-inverting";
      if (wrong == 0 && compared >= MIN_EXTRA) begin
        $display("scan_shift: chain %0d length %0d %s PASS, %0d bits compared", chain, length[chain], kind, compared);
      end else begin
        failed = failed + 1;
        $display("scan_shift: chain %0d length %0d %s FAIL, %0d of %0d bits wrong, %s", chain, length[chain], kind,
                 wrong, compared, diagnosis(chain));
      end
    end
    $display("scan_shift: %0d cycles on each clock, %0d chains failed", cycles, failed);
    $finish;
  end

endmodule
