// Interface state of each TEE, written from the register ring
module sfg_tee_table
  import sfg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write,
  input  logic [3:0]  write_index,
  input  logic [1:0]  write_state,
  output logic [31:0] state,
  output logic [15:0] flush_start
);

  // Table storage
  // The gate also opens during reset, so the synchronous clear gets its edges.
  logic table_clk;

  sfg_clock_gate table_gate (
    .clk(clk),
    .enable(write | !rst_n),
    .test_enable(scan_en),
    .gated_clk(table_clk)
  );

  always_ff @(posedge table_clk) begin
    for (int t = 0; t < TEES; t++) begin
      if (!rst_n) begin
        state[2*t +: 2] <= TEE_UNLOCKED;
      end else if (write_index == 4'(t)) begin
        state[2*t +: 2] <= write_state;
      end
    end
  end

  // Flush triggers
  always_comb begin
    for (int t = 0; t < TEES; t++) begin
      flush_start[t] = write
                       && write_index == 4'(t)
                       && ((write_state == TEE_LOCKED && state[2*t +: 2] != TEE_LOCKED)
                           || (state[2*t +: 2] == TEE_RUN && write_state != TEE_RUN));
    end
  end

endmodule
