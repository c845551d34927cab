// Behavioural fakeram_256x128 for simulation: a write replaces the word
module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [127:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [127:0] mem [0:255];
  integer word;

  // A write that may happen at an unknown word makes every word unknown.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      mem[addr_in] <= wd_in;
    end else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      for (word = 0; word < 256; word = word + 1) begin
        mem[word] <= {128{1'bx}};
      end
    end

    if (ce_in === 1'b1) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
