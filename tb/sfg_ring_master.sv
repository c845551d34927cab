// Register ring master and ring output monitor
module sfg_ring_master (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic [7:0] ring_in_data,
  output logic       ring_in_frame,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_frame
);

  localparam logic [7:0] NODE_ID = 8'h01;
  localparam int RESPONSE_TIMEOUT = 400;

  typedef struct packed {
    logic       frame;
    logic [7:0] data;
  } ring_byte_t;

  int unsigned errors = 0;
  longint unsigned ring_cycle = 0;
  bit idle_noise = 1;

  ring_byte_t transmit[$];
  logic [7:0] received[$];
  logic [55:0] responses[$];

  // Input framing as the node samples it
  bit in_frame = 0;
  bit forwarding = 0;
  bit forward_expected = 0;
  logic [7:0] forward_data = '0;

  // Output capture
  bit capturing = 0;
  int unsigned responses_expected = 0;
  bit reset_seen = 0;
  longint unsigned reset_release_cycle = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0.1f ns ring: %s", $realtime, message);
  endtask

  // Drive on the falling edge
  always @(negedge ring_clk) begin
    if (transmit.size() > 0) begin
      ring_byte_t next;
      next = transmit.pop_front();
      ring_in_frame <= next.frame;
      ring_in_data <= next.frame || !idle_noise ? next.data : 8'($urandom);
    end else begin
      ring_in_frame <= 1'b0;
      ring_in_data <= idle_noise ? 8'($urandom) : 8'h00;
    end
  end

  initial begin
    ring_in_frame = 1'b0;
    ring_in_data = 8'h00;
  end

  // Monitor on the rising edge, before the node updates its outputs
  // The node's logic leaves reset at the third rising edge after ring_rst_n rises (two
  // synchronizer flops), so a frame starting at that edge is the first that it must take.
  int unsigned release_edges = 0;
  int unsigned reset_edges = 0;
  bit outputs_defined = 0;
  bit raw_previous_frame = 0;
  bit skipping = 0;

  always @(posedge ring_clk) begin
    bit running;

    ring_cycle++;
    if (outputs_defined && !ring_out_frame && ring_out_data != 8'h00)
      fail($sformatf("ring_out_data %02x while ring_out_frame is low", ring_out_data));

    reset_edges = ring_rst_n ? 0 : reset_edges + 1;
    if (reset_edges == 4)
      outputs_defined = 1;
    if (!ring_rst_n) begin
      release_edges = 0;
      reset_seen = 1;
      reset_release_cycle = ring_cycle + 3;
    end else if (release_edges < 3) begin
      release_edges++;
    end
    running = ring_rst_n && release_edges >= 3;

    // Output side
    if (!running) begin
      capturing = 0;
      received.delete();
    end else if (forward_expected) begin
      if (!ring_out_frame || ring_out_data != forward_data)
        fail($sformatf("forwarded byte %02x expected one cycle later, ring_out frame %0d data %02x",
                       forward_data, ring_out_frame, ring_out_data));
    end else if (ring_out_frame) begin
      if (!capturing && responses_expected == 0)
        fail($sformatf("frame on ring_out with no access outstanding (byte %02x)", ring_out_data));
      capturing = 1;
      received.push_back(ring_out_data);
    end else if (capturing) begin
      capturing = 0;
      if (received.size() != 7)
        fail($sformatf("response frame of %0d bytes", received.size()));
      else if (responses_expected > 0) begin
        responses.push_back({received[6], received[5], received[4], received[3], received[2], received[1], received[0]});
        responses_expected--;
      end
      received.delete();
    end

    // Input side
    forward_expected = 0;
    if (!running) begin
      in_frame = 0;
      forwarding = 0;
      skipping = 0;
    end else if (ring_in_frame) begin
      if (!in_frame && !skipping) begin
        if (raw_previous_frame) begin
          skipping = 1;
        end else begin
          in_frame = 1;
          forwarding = ring_in_data != NODE_ID;
        end
      end
      if (in_frame && forwarding) begin
        forward_expected = 1;
        forward_data = ring_in_data;
      end
    end else begin
      in_frame = 0;
      skipping = 0;
    end
    raw_previous_frame = ring_in_frame;
  end

  // Frame helpers
  task automatic wait_cycles(input int unsigned count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic send_bytes(input logic [7:0] bytes[$], input int unsigned gap = 2);
    foreach (bytes[index])
      transmit.push_back('{frame: 1'b1, data: bytes[index]});
    repeat (gap)
      transmit.push_back('{frame: 1'b0, data: 8'h00});
  endtask

  task automatic wait_sent();
    while (transmit.size() > 0)
      @(posedge ring_clk);
    @(posedge ring_clk);
  endtask

  // One register access; got is low when no response came back
  task automatic access(input logic [7:0] command, input logic [7:0] address, input logic [31:0] write_data,
                        output logic [7:0] status, output logic [31:0] read_data, output bit got,
                        input int unsigned extra_bytes = 0);
    logic [7:0] bytes[$];
    logic [55:0] reply;
    longint unsigned deadline;

    bytes = '{NODE_ID, command, address, write_data[7:0], write_data[15:8], write_data[23:16], write_data[31:24]};
    repeat (extra_bytes)
      bytes.push_back(8'($urandom));
    responses.delete();
    reset_seen = 0;
    responses_expected = 1;
    send_bytes(bytes);
    deadline = ring_cycle + RESPONSE_TIMEOUT;
    got = 0;
    status = 8'hFF;
    read_data = '0;
    // An access handed to the core before a ring reset may still answer, so a response is
    // taken for 40 more cycles after the reset.
    while (ring_cycle < deadline && !got
           && !(reset_seen && !capturing && release_edges >= 3 && ring_cycle > reset_release_cycle + 40)) begin
      @(posedge ring_clk);
      #1;
      if (responses.size() > 0) begin
        reply = responses.pop_front();
        got = 1;
      end
    end
    responses_expected = 0;
    if (got) begin
      status = reply[15:8];
      read_data = reply[55:24];
      if (reply[7:0] != 8'h00)
        fail($sformatf("response byte 0 is %02x, not the master's ID", reply[7:0]));
      if (reply[23:16] != address)
        fail($sformatf("response names register %02x, access was to %02x", reply[23:16], address));
      if (command == 8'h01 && read_data != 0)
        fail($sformatf("write response carries data %08x", read_data));
      if (status == 8'h03 && read_data != 0)
        fail($sformatf("core-reset response carries data %08x", read_data));
    end else if (!reset_seen) begin
      fail($sformatf("no response to access %02x of register %02x", command, address));
    end
  endtask

  // A frame that must produce no response on ring_out
  task automatic send_silent(input logic [7:0] bytes[$], input int unsigned settle = 60);
    responses_expected = 0;
    send_bytes(bytes);
    wait_sent();
    wait_cycles(settle);
  endtask

endmodule
