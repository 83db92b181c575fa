// Pipelined twiddle multiplier after the second and fourth FFT stages.
// A register ahead of the multiplier holds the factor for the sample in
// this cycle, looked up from the next position. The 16-bit factor is split
// into a signed upper and an unsigned lower byte, so that the first cycle
// forms two short complex products and the second adds, rounds and
// saturates them.
module cfi_fft_twiddle #(
  parameter int WIDTH = 24,
  parameter int LOG_SPAN = 6
) (
  input  logic                    clk,
  input  logic [5:0]              position_next,
  input  logic signed [WIDTH-1:0] in_real,
  input  logic signed [WIDTH-1:0] in_imag,
  output logic signed [WIDTH-1:0] out_real,
  output logic signed [WIDTH-1:0] out_imag
);

  localparam int PRODUCT = WIDTH + 10;
  localparam int TOTAL = WIDTH + 19;
  localparam logic signed [TOTAL-1:0] HALF = TOTAL'(1) <<< 13;
  localparam logic signed [WIDTH+4:0] HIGHEST = (WIDTH+5)'(1) <<< (WIDTH - 1);

  // Exponent n (k1 + 2 k2) of the radix-2^2 decomposition, in 64ths
  logic [LOG_SPAN-3:0] column;
  logic [1:0]          row;
  logic [5:0]          product;
  logic [5:0]          exponent;

  assign column = position_next[LOG_SPAN-3:0];
  assign row = {position_next[LOG_SPAN-2], position_next[LOG_SPAN-1]};
  assign product = column * row;
  assign exponent = product << (6 - LOG_SPAN);

  logic signed [15:0] rom_real;
  logic signed [15:0] rom_imag;

  cfi_fft_twiddle_rom u_rom (
    .exponent(exponent),
    .out_real(rom_real),
    .out_imag(rom_imag)
  );

  logic signed [15:0] factor_real;
  logic signed [15:0] factor_imag;

  always_ff @(posedge clk) begin
    factor_real <= rom_real;
    factor_imag <= rom_imag;
  end

  // Byte halves of the factor
  logic signed [8:0] upper_real;
  logic signed [8:0] upper_imag;
  logic signed [8:0] lower_real;
  logic signed [8:0] lower_imag;

  assign upper_real = {factor_real[15], factor_real[15:8]};
  assign upper_imag = {factor_imag[15], factor_imag[15:8]};
  assign lower_real = {1'b0, factor_real[7:0]};
  assign lower_imag = {1'b0, factor_imag[7:0]};

  // Partial products
  logic signed [PRODUCT-1:0] real_upper;
  logic signed [PRODUCT-1:0] real_lower;
  logic signed [PRODUCT-1:0] imag_upper;
  logic signed [PRODUCT-1:0] imag_lower;

  always_ff @(posedge clk) begin
    real_upper <= in_real * upper_real - in_imag * upper_imag;
    real_lower <= in_real * lower_real - in_imag * lower_imag;
    imag_upper <= in_real * upper_imag + in_imag * upper_real;
    imag_lower <= in_real * lower_imag + in_imag * lower_real;
  end

  // Sum, round and saturate
  logic signed [TOTAL-1:0] real_total;
  logic signed [TOTAL-1:0] imag_total;
  logic signed [WIDTH+4:0] real_rounded;
  logic signed [WIDTH+4:0] imag_rounded;

  assign real_total = (TOTAL'(real_upper) <<< 8) + TOTAL'(real_lower) + HALF;
  assign imag_total = (TOTAL'(imag_upper) <<< 8) + TOTAL'(imag_lower) + HALF;
  assign real_rounded = real_total[TOTAL-1:14];
  assign imag_rounded = imag_total[TOTAL-1:14];

  always_ff @(posedge clk) begin
    if (real_rounded >= HIGHEST) begin
      out_real <= {1'b0, {(WIDTH - 1){1'b1}}};
    end else if (real_rounded < -HIGHEST) begin
      out_real <= {1'b1, {(WIDTH - 1){1'b0}}};
    end else begin
      out_real <= real_rounded[WIDTH-1:0];
    end
    if (imag_rounded >= HIGHEST) begin
      out_imag <= {1'b0, {(WIDTH - 1){1'b1}}};
    end else if (imag_rounded < -HIGHEST) begin
      out_imag <= {1'b1, {(WIDTH - 1){1'b0}}};
    end else begin
      out_imag <= imag_rounded[WIDTH-1:0];
    end
  end

endmodule
