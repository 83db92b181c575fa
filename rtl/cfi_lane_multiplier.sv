// Shared signed multiplier of the lane, three cycles from operands to product
module cfi_lane_multiplier (
  input  logic               clk,
  input  logic signed [28:0] multiplicand,
  input  logic signed [24:0] multiplier,
  output logic signed [45:0] product
);

  logic signed [28:0] multiplicand_q;
  logic signed [24:0] multiplier_q;
  logic signed [41:0] partial_low;
  logic signed [41:0] partial_high;

  // Operands
  always_ff @(posedge clk) begin
    multiplicand_q <= multiplicand;
    multiplier_q <= multiplier;
  end

  // Two partial products, split at bit 12 of the multiplier
  always_ff @(posedge clk) begin
    partial_low <= multiplicand_q * $signed({1'b0, multiplier_q[11:0]});
    partial_high <= multiplicand_q * $signed(multiplier_q[24:12]);
  end

  // Only the low 46 bits are kept, which hold every fit and lag-one term.
  always_ff @(posedge clk) begin
    product <= {{4{partial_low[41]}}, partial_low} + {partial_high[33:0], 12'd0};
  end

endmodule
