// Error log of 8 records fed by the banks and the completion path
//
// Each source has a one-record holding register. A round-robin arbiter moves
// one held record a cycle into a circular buffer, oldest first. A record that
// meets a full log, or a holding register that stays full this cycle, is lost
// and counted in a saturating 8-bit counter.
module sfg_error_log
  import sfg_pkg::*;
#(
  parameter int SOURCES = 5
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [SOURCES-1:0]        record_valid,
  input  logic [SOURCES-1:0][3:0]   record_code,
  input  logic [SOURCES-1:0][3:0]   record_tee,
  input  logic [SOURCES-1:0][45:0]  record_addr,
  input  logic                      pop,
  output logic [3:0]                count,
  output logic [7:0]                lost,
  output logic [3:0]                head_code,
  output logic [3:0]                head_tee,
  output logic [45:0]               head_addr
);

  localparam int RECORD_W = LOG_CODE_W + TEE_W + ADDR_W;
  localparam int POINTER_W = $clog2(LOG_DEPTH);

  logic                     full;
  logic [SOURCES-1:0]       held;
  logic [SOURCES-1:0]       grant;
  logic [SOURCES-1:0]       accept;
  logic [SOURCES-1:0]       dropped;
  logic                     enter;
  logic                     remove;
  logic [RECORD_W-1:0]      entering;
  logic [POINTER_W-1:0]     head;
  logic [POINTER_W-1:0]     tail;

  assign full = count == 4'(LOG_DEPTH);
  assign remove = pop && count != 4'd0;

  // Round-robin arbiter
  // Sources at or above the mask get the first look, then all sources do.
  logic [SOURCES-1:0] priority_mask;
  logic [SOURCES-1:0] masked;
  logic [SOURCES-1:0] first_masked;
  logic [SOURCES-1:0] first_any;

  assign masked = held & priority_mask;
  assign first_masked = masked & (~masked + 1'b1);
  assign first_any = held & (~held + 1'b1);
  assign grant = full ? '0 : (masked != '0 ? first_masked : first_any);
  assign enter = grant != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (enter) begin
      priority_mask <= ~(grant | (grant - 1'b1));
    end
  end

  // Holding registers
  assign dropped = record_valid & ((held & ~grant) | {SOURCES{full}});
  assign accept = record_valid & ~dropped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      held <= accept | (held & ~grant);
    end
  end

  // Like the buffer entries, these registers have no reset and load through
  // their own clock gate. The gates also open while rst_n is low, because
  // that is their only way to shift in scan without a test-enable input.
  logic [SOURCES-1:0][RECORD_W-1:0] holding;

  for (genvar s = 0; s < SOURCES; s++) begin : gen_holding
    logic holding_clk;
    logic [RECORD_W-1:0] record;

    sfg_clock_gate holding_gate (
      .clk(clk),
      .enable(accept[s] | !rst_n),
      .test_enable(scan_en),
      .gated_clk(holding_clk)
    );

    always_ff @(posedge holding_clk) begin
      record <= {record_code[s], record_tee[s], record_addr[s]};
    end

    assign holding[s] = record;
  end

  always_comb begin
    entering = '0;
    for (int s = 0; s < SOURCES; s++) begin
      entering = entering | (holding[s] & {RECORD_W{grant[s]}});
    end
  end

  // Record storage
  logic [LOG_DEPTH-1:0][RECORD_W-1:0] records;

  for (genvar i = 0; i < LOG_DEPTH; i++) begin : gen_records
    logic record_clk;
    logic [RECORD_W-1:0] record;

    sfg_clock_gate record_gate (
      .clk(clk),
      .enable((enter && tail == POINTER_W'(i)) | !rst_n),
      .test_enable(scan_en),
      .gated_clk(record_clk)
    );

    always_ff @(posedge record_clk) begin
      record <= entering;
    end

    assign records[i] = record;
  end

  // Pointers and counters
  logic [2:0] dropped_now;
  logic [8:0] lost_sum;

  always_comb begin
    dropped_now = '0;
    for (int s = 0; s < SOURCES; s++) begin
      dropped_now = dropped_now + 3'(dropped[s]);
    end
  end

  assign lost_sum = {1'b0, lost} + {6'b0, dropped_now};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      lost <= '0;
    end else begin
      head <= head + POINTER_W'(remove);
      tail <= tail + POINTER_W'(enter);
      count <= count + 4'(enter) - 4'(remove);
      lost <= lost_sum[8] ? 8'hff : lost_sum[7:0];
    end
  end

  // Oldest record, zero when empty
  logic [RECORD_W-1:0] oldest;

  assign oldest = count != 4'd0 ? records[head] : '0;
  assign head_code = oldest[53:50];
  assign head_tee = oldest[49:46];
  assign head_addr = oldest[45:0];

endmodule
