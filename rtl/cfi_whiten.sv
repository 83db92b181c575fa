// Whitening of the four sub-gate samples of a beat.
// Every beat is multiplied by the 4 x 4 coefficient matrix, I and Q apart, in
// three register stages: the input beat, the 32 products, and the row sums
// rounded and saturated to 16 bits. The
// sideband of the ingress travels with the data, and the unit's own clock gate
// closes when no beat or abort is in the pipeline.
module cfi_whiten (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [255:0] cfg_coef,
  input  logic         wr_valid,
  input  logic [127:0] wr_data,
  input  logic [8:0]   wr_beat,
  input  logic         wr_buffer,
  input  logic [7:0]   wr_tag,
  input  logic         wr_done,
  input  logic         wr_abort,
  output logic         wh_valid,
  output logic [127:0] wh_data,
  output logic [8:0]   wh_beat,
  output logic         wh_buffer,
  output logic [7:0]   wh_tag,
  output logic         wh_done,
  output logic         wh_abort,
  output logic         busy
);

  localparam int SIDEBAND = 19;

  // Clock gate
  logic gated_clk;
  logic enable;
  logic valid_input;
  logic valid_product;
  logic abort_input;
  logic abort_product;

  assign busy = valid_input | abort_input | valid_product | abort_product | wh_valid | wh_abort;
  assign enable = wr_valid | wr_abort | busy | rst;

  cfi_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // Input stage
  logic [127:0]        data_input;
  logic [SIDEBAND-1:0] side_input;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      valid_input <= 1'b0;
      abort_input <= 1'b0;
    end else begin
      valid_input <= wr_valid;
      abort_input <= wr_abort;
    end
  end

  always_ff @(posedge gated_clk) begin
    data_input <= wr_data;
    side_input <= {wr_beat, wr_buffer, wr_tag, wr_done};
  end

  // Products
  logic signed [15:0] coef [16];
  logic signed [15:0] sample_i [4];
  logic signed [15:0] sample_q [4];
  logic signed [31:0] product_i [16];
  logic signed [31:0] product_q [16];
  logic [SIDEBAND-1:0] side_product;

  always_comb begin
    for (int entry = 0; entry < 16; entry++) begin
      coef[entry] = cfg_coef[16 * entry +: 16];
    end
    for (int sub = 0; sub < 4; sub++) begin
      sample_i[sub] = data_input[32 * sub +: 16];
      sample_q[sub] = data_input[32 * sub + 16 +: 16];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      valid_product <= 1'b0;
      abort_product <= 1'b0;
    end else begin
      valid_product <= valid_input;
      abort_product <= abort_input;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int entry = 0; entry < 16; entry++) begin
      product_i[entry] <= coef[entry] * sample_i[entry % 4];
      product_q[entry] <= coef[entry] * sample_q[entry % 4];
    end
    side_product <= side_input;
  end

  // Row sums, rounding and saturation
  logic [127:0] data_output;

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      data_output[32 * row +: 16] = round_saturate(product_i[4 * row], product_i[4 * row + 1],
                                                   product_i[4 * row + 2], product_i[4 * row + 3]);
      data_output[32 * row + 16 +: 16] = round_saturate(product_q[4 * row], product_q[4 * row + 1],
                                                        product_q[4 * row + 2], product_q[4 * row + 3]);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      wh_valid <= 1'b0;
      wh_abort <= 1'b0;
    end else begin
      wh_valid <= valid_product;
      wh_abort <= abort_product;
    end
  end

  always_ff @(posedge gated_clk) begin
    wh_data <= data_output;
    {wh_beat, wh_buffer, wh_tag, wh_done} <= side_product;
  end

  function automatic logic [15:0] round_saturate(input logic signed [31:0] term0,
                                                 input logic signed [31:0] term1,
                                                 input logic signed [31:0] term2,
                                                 input logic signed [31:0] term3);
    logic signed [33:0] sum;
    logic signed [19:0] scaled;
    sum = 34'(term0) + 34'(term1) + 34'(term2) + 34'(term3) + 34'sd8192;
    scaled = 20'(sum >>> 14);
    if (scaled > 20'sd32767) begin
      round_saturate = 16'h7fff;
    end else if (scaled < -20'sd32768) begin
      round_saturate = 16'h8000;
    end else begin
      round_saturate = scaled[15:0];
    end
  endfunction

endmodule
