// Symmetric window on the incoming samples, 22-bit I and Q out
module cfi_window (
  input  logic               clk,
  input  logic [5:0]         position_next,
  input  logic               sample_valid,
  input  logic [31:0]        sample,
  input  logic [511:0]       coefficients,
  output logic signed [21:0] out_real,
  output logic signed [21:0] out_imag
);

  // Coefficient for the sample of the next cycle, w[n] = w[63 - n]
  logic [4:0]  tap;
  logic [15:0] weight;

  assign tap = position_next[5] ? ~position_next[4:0] : position_next[4:0];

  always_ff @(posedge clk) begin
    weight <= coefficients[16 * tap +: 16];
  end

  // Zero input while no spectrum is coming
  logic signed [15:0] sample_real;
  logic signed [15:0] sample_imag;

  assign sample_real = sample_valid ? sample[15:0] : 16'd0;
  assign sample_imag = sample_valid ? sample[31:16] : 16'd0;

  // Partial products by byte of the coefficient
  logic signed [8:0]  weight_upper;
  logic signed [8:0]  weight_lower;
  logic signed [24:0] real_upper;
  logic signed [24:0] real_lower;
  logic signed [24:0] imag_upper;
  logic signed [24:0] imag_lower;

  assign weight_upper = {1'b0, weight[15:8]};
  assign weight_lower = {1'b0, weight[7:0]};

  always_ff @(posedge clk) begin
    real_upper <= sample_real * weight_upper;
    real_lower <= sample_real * weight_lower;
    imag_upper <= sample_imag * weight_upper;
    imag_lower <= sample_imag * weight_lower;
  end

  // Sum and round
  localparam logic signed [32:0] HALF = 33'sd512;

  logic signed [32:0] real_total;
  logic signed [32:0] imag_total;

  assign real_total = (33'(real_upper) <<< 8) + 33'(real_lower) + HALF;
  assign imag_total = (33'(imag_upper) <<< 8) + 33'(imag_lower) + HALF;

  always_ff @(posedge clk) begin
    out_real <= real_total[31:10];
    out_imag <= imag_total[31:10];
  end

endmodule
