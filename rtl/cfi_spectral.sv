// Spectral engine: window, 64-point FFT and power on one gated clock.
// Every flop advances only in cycles with eng_en high. A frame counter
// cuts the sample stream into frames of 64, and a spectrum must start on a
// frame boundary. Each frame's valid, tag, gate and sub-gate travel beside
// it and come out with its bins LATENCY cycles later.
module cfi_spectral (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         eng_en,
  input  logic         smp_valid,
  input  logic [31:0]  smp_data,
  input  logic         smp_first,
  input  logic         smp_last,
  input  logic [7:0]   smp_tag,
  input  logic [2:0]   smp_gate,
  input  logic [1:0]   smp_sub,
  input  logic [511:0] cfg_window,
  input  logic [4:0]   cfg_shift,
  output logic         bin_valid,
  output logic         bin_first,
  output logic         bin_last,
  output logic [5:0]   bin_index,
  output logic [27:0]  bin_power,
  output logic [7:0]   bin_tag,
  output logic [2:0]   bin_gate,
  output logic [1:0]   bin_sub,
  output logic         bin_first_next
);

  localparam int WINDOW_LATENCY = 2;
  localparam int FFT_LATENCY = 73;
  localparam int POWER_LATENCY = 3;
  localparam int LATENCY = WINDOW_LATENCY + FFT_LATENCY + POWER_LATENCY;

  // Frame positions, counted at the engine input
  localparam logic [5:0] LAST_SAMPLE = 6'd63;
  localparam logic [5:0] BEFORE_LAST_BIN = 6'(LATENCY - 2);
  localparam logic [5:0] LAST_BIN = 6'(LATENCY - 1);

  // Engine clock
  logic gate_enable;
  logic engine_clk;

  assign gate_enable = eng_en | rst;

  cfi_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (engine_clk)
  );

  // Frame counter
  logic [5:0] position;
  logic [5:0] position_next;

  assign position_next = rst ? 6'd0 : position + 6'd1;

  always_ff @(posedge engine_clk) begin
    position <= position_next;
  end

  // Frame metadata, taken with the first sample and held until the first bin
  logic       head_valid;
  logic [7:0] head_tag;
  logic [2:0] head_gate;
  logic [1:0] head_sub;
  logic       tail_valid;
  logic [7:0] tail_tag;
  logic [2:0] tail_gate;
  logic [1:0] tail_sub;

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      head_tag <= 8'd0;
      head_gate <= 3'd0;
      head_sub <= 2'd0;
    end else if (position == 6'd0) begin
      head_valid <= smp_valid & smp_first;
      head_tag <= smp_tag;
      head_gate <= smp_gate;
      head_sub <= smp_sub;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      tail_valid <= 1'b0;
      tail_tag <= 8'd0;
      tail_gate <= 3'd0;
      tail_sub <= 2'd0;
    end else if (position == LAST_SAMPLE) begin
      tail_valid <= head_valid;
      tail_tag <= head_tag;
      tail_gate <= head_gate;
      tail_sub <= head_sub;
    end
  end

  // A spectrum must start on a frame boundary
  always_ff @(posedge engine_clk) begin
    if (!rst && smp_valid && smp_first) begin
      assert (position == 6'd0);
    end
    if (!rst && smp_valid && smp_last) begin
      assert (position == LAST_SAMPLE);
    end
  end

  // Bin flags and metadata
  logic [5:0] bin_position_next;
  logic       power_valid;

  assign bin_position_next = position_next - 6'(LATENCY);
  assign power_valid = (position == LAST_BIN) ? tail_valid : bin_valid;

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      bin_valid <= 1'b0;
      bin_tag <= 8'd0;
      bin_gate <= 3'd0;
      bin_sub <= 2'd0;
    end else if (position == LAST_BIN) begin
      bin_valid <= tail_valid;
      bin_tag <= tail_tag;
      bin_gate <= tail_gate;
      bin_sub <= tail_sub;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      bin_first <= 1'b0;
      bin_last <= 1'b0;
      bin_first_next <= 1'b0;
      bin_index <= 6'd0;
    end else begin
      bin_first <= (position == LAST_BIN) & tail_valid;
      bin_last <= (position == BEFORE_LAST_BIN) & bin_valid;
      bin_first_next <= (position == BEFORE_LAST_BIN) & tail_valid;
      bin_index <= {bin_position_next[0], bin_position_next[1], bin_position_next[2],
                    bin_position_next[3], bin_position_next[4], bin_position_next[5]};
    end
  end

  // Datapath
  logic signed [21:0] windowed_real;
  logic signed [21:0] windowed_imag;
  logic signed [27:0] bin_real;
  logic signed [27:0] bin_imag;

  cfi_window u_window (
    .clk          (engine_clk),
    .position_next(position_next),
    .sample_valid (smp_valid),
    .sample       (smp_data),
    .coefficients (cfg_window),
    .out_real     (windowed_real),
    .out_imag     (windowed_imag)
  );

  cfi_fft64 #(.OFFSET(WINDOW_LATENCY)) u_fft (
    .clk          (engine_clk),
    .position     (position),
    .position_next(position_next),
    .in_real      (windowed_real),
    .in_imag      (windowed_imag),
    .out_real     (bin_real),
    .out_imag     (bin_imag)
  );

  cfi_power u_power (
    .clk     (engine_clk),
    .in_real (bin_real),
    .in_imag (bin_imag),
    .shift   (cfg_shift),
    .valid   (power_valid),
    .power   (bin_power)
  );

endmodule
