// Register ring node and its clock crossing into the core
//
// The ring side forwards frames for other nodes one cycle late, takes the
// seven bytes of a frame for this node and answers with a response frame.
// A valid access crosses to core_clk by a four-phase request/acknowledge
// handshake. The core side decodes the register at the rising edge of the
// synchronized request and holds read data and status until the request falls.
module sfg_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  input  logic        init_done,
  input  logic        walk_active,
  input  logic [3:0]  walk_tee,
  input  logic [15:0] pending_mask,
  input  logic [15:0] retry_count,
  input  logic [31:0] tee_state,
  input  logic [3:0]  log_count,
  input  logic [7:0]  log_lost,
  input  logic [3:0]  log_head_code,
  input  logic [3:0]  log_head_tee,
  input  logic [45:0] log_head_addr,
  output logic        tee_write,
  output logic [3:0]  tee_write_index,
  output logic [1:0]  tee_write_state,
  output logic        log_pop,
  output logic        retry_clear
);

  localparam logic [7:0] NODE_ID = 8'h01;
  localparam logic [31:0] ID_VALUE = 32'h5346_4701;

  localparam logic [1:0] STATUS_COMMAND = 2'h2;
  localparam logic [1:0] STATUS_RESET = 2'h3;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_RETRY_COUNT = 8'h02;
  localparam logic [3:0] ADDR_TEE_STATE = 4'h1;
  localparam logic [7:0] ADDR_LOG_STATUS = 8'h20;
  localparam logic [7:0] ADDR_LOG_LOW = 8'h21;
  localparam logic [7:0] ADDR_LOG_HIGH = 8'h22;
  localparam logic [7:0] ADDR_LOG_POP = 8'h23;

  typedef enum logic [1:0] {
    RING_IDLE,
    RING_ACCESS,
    RING_SEND
  } ring_state_t;

  // Ring side, ring_clk
  logic        core_up;
  logic        acknowledge_seen;
  logic        acknowledge;
  logic        previous_frame;
  logic        frame_start;
  logic        forward_now;
  logic        forwarding;
  logic        receiving;
  logic        taking;
  logic        complete;
  logic [2:0]  byte_index;
  ring_state_t ring_state;
  logic        request;
  logic        command_write;
  logic        command_bad;
  logic [7:0]  address;
  logic [31:0] data;
  logic [1:0]  status;
  logic [7:0]  response_byte;
  logic        core_undefined;
  logic [31:0] core_read_data;

  // Crossings into ring_clk
  // The acknowledge resets to 1 so that a new access waits until the core is
  // seen idle, and the core is taken as in reset until it is seen out of it.
  sfg_sync #(.RESET_VALUE(1'b0)) core_reset_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(core_rst_n),
    .q(core_up)
  );

  sfg_sync #(.RESET_VALUE(1'b1)) acknowledge_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  // Framing
  // The frame history samples the pin during reset too, so a frame already
  // running when the ring leaves reset is neither taken nor forwarded, while
  // one that starts in the first cycle after reset is.
  assign frame_start = ring_in_frame && !previous_frame;
  assign forward_now = ring_in_frame && (frame_start ? ring_in_data != NODE_ID : forwarding);
  assign taking = receiving && ring_in_frame;
  assign complete = taking && byte_index == 3'd6;

  always_ff @(posedge ring_clk) begin
    previous_frame <= ring_in_frame;
    if (!ring_rst_n) begin
      forwarding <= 1'b0;
      receiving <= 1'b0;
    end else begin
      forwarding <= forward_now;
      if (frame_start && ring_in_data == NODE_ID && ring_state == RING_IDLE) begin
        receiving <= 1'b1;
      end else if (!ring_in_frame || complete) begin
        receiving <= 1'b0;
      end
    end
  end

  // Access sequence
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_state <= RING_IDLE;
      request <= 1'b0;
      byte_index <= '0;
    end else begin
      case (ring_state)
        RING_IDLE: begin
          if (frame_start) begin
            byte_index <= 3'd1;
          end else if (complete) begin
            byte_index <= '0;
          end else if (taking) begin
            byte_index <= byte_index + 3'd1;
          end
          if (complete && core_up && !command_bad) begin
            ring_state <= RING_ACCESS;
          end else if (complete) begin
            ring_state <= RING_SEND;
          end
        end

        RING_ACCESS: begin
          if (!core_up || (request && acknowledge_seen)) begin
            request <= 1'b0;
            ring_state <= RING_SEND;
          end else if (!acknowledge_seen) begin
            request <= 1'b1;
          end
        end

        default: begin
          byte_index <= byte_index + 3'd1;
          if (byte_index == 3'd6) begin
            ring_state <= RING_IDLE;
          end
        end
      endcase
    end
  end

  // Request fields and response data
  // One register carries the write data to the core and the read data back,
  // because the core has taken the write data before it acknowledges.
  always_ff @(posedge ring_clk) begin
    if (taking && byte_index == 3'd1) begin
      command_write <= ring_in_data[0];
      command_bad <= ring_in_data[7:1] != '0;
    end

    if (taking && byte_index == 3'd2) begin
      address <= ring_in_data;
    end

    if (complete && !core_up) begin
      status <= STATUS_RESET;
      data <= '0;
    end else if (complete && command_bad) begin
      status <= STATUS_COMMAND;
      data <= '0;
    end else if (taking && byte_index >= 3'd3) begin
      data <= {ring_in_data, data[31:8]};
    end else if (ring_state == RING_ACCESS && !core_up) begin
      status <= STATUS_RESET;
      data <= '0;
    end else if (ring_state == RING_ACCESS && request && acknowledge_seen) begin
      status <= {1'b0, core_undefined};
      data <= core_read_data;
    end else if (ring_state == RING_SEND && byte_index >= 3'd3) begin
      data <= {8'h00, data[31:8]};
    end
  end

  // Ring output
  always_comb begin
    case (byte_index)
      3'd0: response_byte = 8'h00;
      3'd1: response_byte = {6'b0, status};
      3'd2: response_byte = address;
      default: response_byte = data[7:0];
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_frame <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_frame <= forward_now || ring_state == RING_SEND;
      if (forward_now) begin
        ring_out_data <= ring_in_data;
      end else if (ring_state == RING_SEND) begin
        ring_out_data <= response_byte;
      end else begin
        ring_out_data <= '0;
      end
    end
  end

  // Core side, core_clk
  // The edge history resets to 1, so a request that is already high when the
  // core leaves reset is not taken. The ring side aborts that access itself.
  logic        request_seen;
  logic        request_previous;
  logic        start;
  logic        taken;
  logic        readable;
  logic        writable;
  logic [31:0] read_value;
  logic        action_tee;
  logic        action_pop;
  logic        action_clear;

  sfg_sync #(.RESET_VALUE(1'b1)) request_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(request),
    .q(request_seen)
  );

  assign start = request_seen && !request_previous;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request_previous <= 1'b1;
      acknowledge <= 1'b0;
      taken <= 1'b0;
    end else begin
      request_previous <= request_seen;
      acknowledge <= request_seen && (acknowledge || start);
      taken <= start;
    end
  end

  // Register decode
  always_comb begin
    readable = 1'b1;
    read_value = '0;
    case (address)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_STATUS: read_value = {pending_mask, 10'b0, walk_tee, walk_active, init_done};
      ADDR_RETRY_COUNT: read_value = {16'b0, retry_count};
      ADDR_LOG_STATUS: read_value = {16'b0, log_lost, 4'b0, log_count};
      ADDR_LOG_LOW: read_value = log_head_addr[31:0];
      ADDR_LOG_HIGH: read_value = {4'b0, log_head_code, 4'b0, log_head_tee, 2'b0, log_head_addr[45:32]};
      default: begin
        if (address[7:4] == ADDR_TEE_STATE) begin
          read_value = {30'b0, tee_state[2*address[3:0] +: 2]};
        end else begin
          readable = 1'b0;
        end
      end
    endcase
  end

  assign writable = address == ADDR_RETRY_COUNT
                    || address[7:4] == ADDR_TEE_STATE
                    || address == ADDR_LOG_POP;

  // Every field from the ring side is loaded only at the start edge, while
  // the ring holds it stable under the request.
  always_ff @(posedge core_clk) begin
    if (start) begin
      core_undefined <= command_write ? !writable : !readable;
      core_read_data <= command_write ? '0 : read_value;
      action_tee <= command_write && address[7:4] == ADDR_TEE_STATE;
      action_pop <= command_write && address == ADDR_LOG_POP;
      action_clear <= command_write && address == ADDR_RETRY_COUNT;
      tee_write_index <= address[3:0];
      tee_write_state <= data[1:0];
    end
  end

  assign tee_write = taken && action_tee;
  assign log_pop = taken && action_pop;
  assign retry_clear = taken && action_clear;

endmodule
