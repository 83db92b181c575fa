// Butterfly of one delay-feedback FFT stage; the delay line sits outside
module cfi_fft_butterfly #(
  parameter int WIDTH = 22,
  parameter int LOG_DEPTH = 5,
  parameter bit ROTATE = 1'b0
) (
  input  logic                    clk,
  input  logic [5:0]              position,
  input  logic signed [WIDTH-1:0] in_real,
  input  logic signed [WIDTH-1:0] in_imag,
  input  logic signed [WIDTH:0]   delay_real,
  input  logic signed [WIDTH:0]   delay_imag,
  output logic signed [WIDTH:0]   feedback_real,
  output logic signed [WIDTH:0]   feedback_imag,
  output logic signed [WIDTH:0]   out_real,
  output logic signed [WIDTH:0]   out_imag
);

  logic                  second;
  logic                  turn;
  logic signed [WIDTH:0] wide_real;
  logic signed [WIDTH:0] wide_imag;
  logic signed [WIDTH:0] term_real;
  logic signed [WIDTH:0] term_imag;
  logic signed [WIDTH:0] sum_real;
  logic signed [WIDTH:0] sum_imag;
  logic signed [WIDTH:0] difference_real;
  logic signed [WIDTH:0] difference_imag;

  // Second half of each block of 2 * DEPTH samples
  assign second = position[LOG_DEPTH];

  // Multiply by -j in the upper half of each block of 4 * DEPTH samples
  if (ROTATE) begin : g_rotate
    assign turn = second & position[LOG_DEPTH + 1];
  end else begin : g_plain
    assign turn = 1'b0;
  end

  assign wide_real = in_real;
  assign wide_imag = in_imag;
  assign term_real = turn ? wide_imag : wide_real;
  assign term_imag = turn ? -wide_real : wide_imag;

  // Butterfly
  assign sum_real = delay_real + term_real;
  assign sum_imag = delay_imag + term_imag;
  assign difference_real = delay_real - term_real;
  assign difference_imag = delay_imag - term_imag;

  // First half fills the delay, second half sends the sum and stores the difference
  assign feedback_real = second ? difference_real : term_real;
  assign feedback_imag = second ? difference_imag : term_imag;

  always_ff @(posedge clk) begin
    out_real <= second ? sum_real : delay_real;
    out_imag <= second ? sum_imag : delay_imag;
  end

endmodule
