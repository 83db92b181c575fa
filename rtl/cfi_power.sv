// Bin power I^2 + Q^2, shifted right and saturated to 28 bits.
// Each 28-bit component is split into a signed upper and an unsigned lower
// 14-bit half. The first cycle sums the three kinds of half products of I
// and Q, the second adds them at their weights, and the third shifts,
// saturates and clears the power of bins that carry no spectrum.
module cfi_power (
  input  logic               clk,
  input  logic signed [27:0] in_real,
  input  logic signed [27:0] in_imag,
  input  logic [4:0]         shift,
  input  logic               valid,
  output logic [27:0]        power
);

  // Halves of each component
  logic signed [14:0] real_high;
  logic signed [14:0] real_low;
  logic signed [14:0] imag_high;
  logic signed [14:0] imag_low;

  assign real_high = {in_real[27], in_real[27:14]};
  assign real_low = {1'b0, in_real[13:0]};
  assign imag_high = {in_imag[27], in_imag[27:14]};
  assign imag_low = {1'b0, in_imag[13:0]};

  // Half products
  logic signed [29:0] high_sum;
  logic signed [29:0] cross_sum;
  logic signed [29:0] low_sum;

  always_ff @(posedge clk) begin
    high_sum <= real_high * real_high + imag_high * imag_high;
    cross_sum <= real_high * real_low + imag_high * imag_low;
    low_sum <= real_low * real_low + imag_low * imag_low;
  end

  // Weighted sum, never negative and below 2^55
  logic signed [57:0] total_wide;
  logic [55:0]        total;

  assign total_wide = (58'(high_sum) <<< 28) + (58'(cross_sum) <<< 15) + 58'(low_sum);

  always_ff @(posedge clk) begin
    total <= total_wide[55:0];
  end

  // Shift and saturate
  logic [55:0] shifted;
  logic        overflow;

  assign shifted = total >> shift;
  assign overflow = |shifted[55:28];

  always_ff @(posedge clk) begin
    if (!valid) begin
      power <= 28'd0;
    end else if (overflow) begin
      power <= {28{1'b1}};
    end else begin
      power <= shifted[27:0];
    end
  end

endmodule
