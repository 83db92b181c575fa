// 64-point radix-2^2 single-path delay-feedback FFT.
// Samples enter in natural order, one per enabled cycle, and bins leave in
// bit-reversed order LATENCY cycles later. Six butterfly stages with delays
// of 32 down to 1 word alternate between plain and -j stages, and twiddle
// multipliers follow the second and fourth. The 32-word delay is the
// register file, the others are flops.
module cfi_fft64 #(
  // Cycles from the frame counter to the FFT input
  parameter int OFFSET = 2
) (
  input  logic               clk,
  input  logic [5:0]         position,
  input  logic [5:0]         position_next,
  input  logic signed [21:0] in_real,
  input  logic signed [21:0] in_imag,
  output logic signed [27:0] out_real,
  output logic signed [27:0] out_imag
);

  // Input offset of each stage, from its predecessor's delay and registers
  localparam int STAGE1 = OFFSET;
  localparam int STAGE2 = STAGE1 + 33;
  localparam int TWIDDLE1 = STAGE2 + 17;
  localparam int STAGE3 = TWIDDLE1 + 2;
  localparam int STAGE4 = STAGE3 + 9;
  localparam int TWIDDLE2 = STAGE4 + 5;
  localparam int STAGE5 = TWIDDLE2 + 2;
  localparam int STAGE6 = STAGE5 + 3;

  // Stage 1, delay 32 in the register file
  logic [5:0]         stage1_position;
  logic [4:0]         read_address;
  logic signed [22:0] delay1_real;
  logic signed [22:0] delay1_imag;
  logic signed [22:0] feedback1_real;
  logic signed [22:0] feedback1_imag;
  logic signed [22:0] stage1_real;
  logic signed [22:0] stage1_imag;

  assign stage1_position = position - 6'(STAGE1);

  // Read one word ahead, because the read data is registered
  assign read_address = stage1_position[4:0] + 5'd1;

  cfi_delay_ram u_delay (
    .clk          (clk),
    .write_address(stage1_position[4:0]),
    .write_data   ({feedback1_imag, feedback1_real}),
    .read_address (read_address),
    .read_data    ({delay1_imag, delay1_real})
  );

  cfi_fft_butterfly #(.WIDTH(22), .LOG_DEPTH(5), .ROTATE(1'b0)) u_stage1 (
    .clk          (clk),
    .position     (stage1_position),
    .in_real      (in_real),
    .in_imag      (in_imag),
    .delay_real   (delay1_real),
    .delay_imag   (delay1_imag),
    .feedback_real(feedback1_real),
    .feedback_imag(feedback1_imag),
    .out_real     (stage1_real),
    .out_imag     (stage1_imag)
  );

  // Stage 2, delay 16, -j
  logic [5:0]         stage2_position;
  logic signed [23:0] delay2_real;
  logic signed [23:0] delay2_imag;
  logic signed [23:0] feedback2_real;
  logic signed [23:0] feedback2_imag;
  logic signed [23:0] stage2_real;
  logic signed [23:0] stage2_imag;

  assign stage2_position = position - 6'(STAGE2);

  cfi_fft_delay #(.WIDTH(48), .DEPTH(16)) u_line2 (
    .clk     (clk),
    .in_data ({feedback2_imag, feedback2_real}),
    .out_data({delay2_imag, delay2_real})
  );

  cfi_fft_butterfly #(.WIDTH(23), .LOG_DEPTH(4), .ROTATE(1'b1)) u_stage2 (
    .clk          (clk),
    .position     (stage2_position),
    .in_real      (stage1_real),
    .in_imag      (stage1_imag),
    .delay_real   (delay2_real),
    .delay_imag   (delay2_imag),
    .feedback_real(feedback2_real),
    .feedback_imag(feedback2_imag),
    .out_real     (stage2_real),
    .out_imag     (stage2_imag)
  );

  // Twiddle W64
  logic [5:0]         twiddle1_next;
  logic signed [23:0] twiddle1_real;
  logic signed [23:0] twiddle1_imag;

  assign twiddle1_next = position_next - 6'(TWIDDLE1);

  cfi_fft_twiddle #(.WIDTH(24), .LOG_SPAN(6)) u_twiddle1 (
    .clk          (clk),
    .position_next(twiddle1_next),
    .in_real      (stage2_real),
    .in_imag      (stage2_imag),
    .out_real     (twiddle1_real),
    .out_imag     (twiddle1_imag)
  );

  // Stage 3, delay 8
  logic [5:0]         stage3_position;
  logic signed [24:0] delay3_real;
  logic signed [24:0] delay3_imag;
  logic signed [24:0] feedback3_real;
  logic signed [24:0] feedback3_imag;
  logic signed [24:0] stage3_real;
  logic signed [24:0] stage3_imag;

  assign stage3_position = position - 6'(STAGE3);

  cfi_fft_delay #(.WIDTH(50), .DEPTH(8)) u_line3 (
    .clk     (clk),
    .in_data ({feedback3_imag, feedback3_real}),
    .out_data({delay3_imag, delay3_real})
  );

  cfi_fft_butterfly #(.WIDTH(24), .LOG_DEPTH(3), .ROTATE(1'b0)) u_stage3 (
    .clk          (clk),
    .position     (stage3_position),
    .in_real      (twiddle1_real),
    .in_imag      (twiddle1_imag),
    .delay_real   (delay3_real),
    .delay_imag   (delay3_imag),
    .feedback_real(feedback3_real),
    .feedback_imag(feedback3_imag),
    .out_real     (stage3_real),
    .out_imag     (stage3_imag)
  );

  // Stage 4, delay 4, -j
  logic [5:0]         stage4_position;
  logic signed [25:0] delay4_real;
  logic signed [25:0] delay4_imag;
  logic signed [25:0] feedback4_real;
  logic signed [25:0] feedback4_imag;
  logic signed [25:0] stage4_real;
  logic signed [25:0] stage4_imag;

  assign stage4_position = position - 6'(STAGE4);

  cfi_fft_delay #(.WIDTH(52), .DEPTH(4)) u_line4 (
    .clk     (clk),
    .in_data ({feedback4_imag, feedback4_real}),
    .out_data({delay4_imag, delay4_real})
  );

  cfi_fft_butterfly #(.WIDTH(25), .LOG_DEPTH(2), .ROTATE(1'b1)) u_stage4 (
    .clk          (clk),
    .position     (stage4_position),
    .in_real      (stage3_real),
    .in_imag      (stage3_imag),
    .delay_real   (delay4_real),
    .delay_imag   (delay4_imag),
    .feedback_real(feedback4_real),
    .feedback_imag(feedback4_imag),
    .out_real     (stage4_real),
    .out_imag     (stage4_imag)
  );

  // Twiddle W16
  logic [5:0]         twiddle2_next;
  logic signed [25:0] twiddle2_real;
  logic signed [25:0] twiddle2_imag;

  assign twiddle2_next = position_next - 6'(TWIDDLE2);

  cfi_fft_twiddle #(.WIDTH(26), .LOG_SPAN(4)) u_twiddle2 (
    .clk          (clk),
    .position_next(twiddle2_next),
    .in_real      (stage4_real),
    .in_imag      (stage4_imag),
    .out_real     (twiddle2_real),
    .out_imag     (twiddle2_imag)
  );

  // Stage 5, delay 2
  logic [5:0]         stage5_position;
  logic signed [26:0] delay5_real;
  logic signed [26:0] delay5_imag;
  logic signed [26:0] feedback5_real;
  logic signed [26:0] feedback5_imag;
  logic signed [26:0] stage5_real;
  logic signed [26:0] stage5_imag;

  assign stage5_position = position - 6'(STAGE5);

  cfi_fft_delay #(.WIDTH(54), .DEPTH(2)) u_line5 (
    .clk     (clk),
    .in_data ({feedback5_imag, feedback5_real}),
    .out_data({delay5_imag, delay5_real})
  );

  cfi_fft_butterfly #(.WIDTH(26), .LOG_DEPTH(1), .ROTATE(1'b0)) u_stage5 (
    .clk          (clk),
    .position     (stage5_position),
    .in_real      (twiddle2_real),
    .in_imag      (twiddle2_imag),
    .delay_real   (delay5_real),
    .delay_imag   (delay5_imag),
    .feedback_real(feedback5_real),
    .feedback_imag(feedback5_imag),
    .out_real     (stage5_real),
    .out_imag     (stage5_imag)
  );

  // Stage 6, delay 1, -j
  logic [5:0]         stage6_position;
  logic signed [27:0] delay6_real;
  logic signed [27:0] delay6_imag;
  logic signed [27:0] feedback6_real;
  logic signed [27:0] feedback6_imag;

  assign stage6_position = position - 6'(STAGE6);

  cfi_fft_delay #(.WIDTH(56), .DEPTH(1)) u_line6 (
    .clk     (clk),
    .in_data ({feedback6_imag, feedback6_real}),
    .out_data({delay6_imag, delay6_real})
  );

  cfi_fft_butterfly #(.WIDTH(27), .LOG_DEPTH(0), .ROTATE(1'b1)) u_stage6 (
    .clk          (clk),
    .position     (stage6_position),
    .in_real      (stage5_real),
    .in_imag      (stage5_imag),
    .delay_real   (delay6_real),
    .delay_imag   (delay6_imag),
    .feedback_real(feedback6_real),
    .feedback_imag(feedback6_imag),
    .out_real     (out_real),
    .out_imag     (out_imag)
  );

endmodule
