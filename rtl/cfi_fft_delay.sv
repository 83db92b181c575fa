// Delay line of flops for the smaller FFT stages
module cfi_fft_delay #(
  parameter int WIDTH = 24,
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  // Each word holds the complement of the one before it. The library's
  // flops have only an inverted output, so the line then chains without an
  // inverter between flops.
  logic [WIDTH-1:0] word [DEPTH];

  // The clock is gated, so the line shifts only in enabled cycles
  always_ff @(posedge clk) begin
    word[0] <= ~in_data;
    for (int i = 1; i < DEPTH; i++) begin
      word[i] <= ~word[i - 1];
    end
  end

  if (DEPTH % 2 == 0) begin : g_even
    assign out_data = word[DEPTH - 1];
  end else begin : g_odd
    assign out_data = ~word[DEPTH - 1];
  end

endmodule
