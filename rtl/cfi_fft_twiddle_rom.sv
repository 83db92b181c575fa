// Twiddle factor W64^m = cos - j sin, 14 fraction bits, for m up to 47
module cfi_fft_twiddle_rom (
  input  logic [5:0]         exponent,
  output logic signed [15:0] out_real,
  output logic signed [15:0] out_imag
);

  // 16384 cos(2 pi i / 64) for i = 0 to 16, rounded half away from zero
  localparam logic [15:0] QUARTER [17] = '{
    16'd16384, 16'd16305, 16'd16069, 16'd15679, 16'd15137, 16'd14449,
    16'd13623, 16'd12665, 16'd11585, 16'd10394, 16'd9102,  16'd7723,
    16'd6270,  16'd4756,  16'd3196,  16'd1606,  16'd0
  };

  logic [3:0]         step;
  logic [4:0]         complement;
  logic signed [15:0] near;
  logic signed [15:0] far;

  assign step = exponent[3:0];
  assign complement = 5'd16 - {1'b0, step};
  assign near = QUARTER[step];
  assign far = QUARTER[complement];

  // Exponents stop at 45, so the fourth quadrant never occurs
  always_comb begin
    case (exponent[5:4])
      2'd0: begin
        out_real = near;
        out_imag = -far;
      end
      2'd1: begin
        out_real = -far;
        out_imag = -near;
      end
      default: begin
        out_real = -near;
        out_imag = far;
      end
    endcase
  end

endmodule
