// Fit engine of a lane.
// Five table products on the shared multiplier give the parabola a + bk + ck^2
// of the log power. The curve is then stepped by forward differences from
// k = 0 out to W + 1 on each side, and each notch value is turned back into a
// power and written. The values at k = +-(W + 1) become the thresholds of the
// next sweep's growth test.
module cfi_lane_fit (
  input  logic               clk,
  input  logic               rst,
  input  logic               clear,
  input  logic               begin_fit,
  input  logic               proceed,
  input  logic               cancel,
  input  logic [2:0]         width,
  input  logic [3:0]         neighbours,
  input  logic [7:0]         margin,
  input  logic [16:0]        sum_y,
  input  logic signed [21:0] sum_ky,
  input  logic [23:0]        sum_kky,
  output logic               mul_request,
  output logic signed [28:0] mul_x,
  output logic signed [24:0] mul_y,
  input  logic signed [45:0] mul_product,
  output logic signed [26:0] threshold_pos,
  output logic signed [26:0] threshold_neg,
  output logic               write_valid,
  output logic [5:0]         write_index,
  output logic [27:0]        write_power,
  output logic               done
);

  // Product schedule
  // Step 0 is the cycle of begin_fit itself, so that the first product
  // issues as soon as the sums are ready.
  logic       solving;
  logic [3:0] count;
  logic [3:0] step;

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      solving <= 1'b0;
      count <= 4'd0;
    end else if (begin_fit) begin
      solving <= 1'b1;
      count <= 4'd1;
    end else if (solving & (count != 4'd8)) begin
      count <= count + 4'd1;
    end else if (solving & (proceed | cancel)) begin
      solving <= 1'b0;
    end
  end

  assign step = begin_fit ? 4'd0 : count;

  logic [1:0]  select;
  logic [27:0] coefficient;

  always_comb begin
    case (step)
      4'd0: select = 2'd0;
      4'd1: select = 2'd1;
      4'd2: select = 2'd3;
      4'd3: select = 2'd2;
      default: select = 2'd1;
    endcase
  end

  cfi_lane_fit_table u_table (
    .half_width(width),
    .neighbours(neighbours),
    .select    (select),
    .value     (coefficient)
  );

  assign mul_request = begin_fit | (solving & (count < 4'd5));
  assign mul_x = $signed({1'b0, coefficient});

  always_comb begin
    case (step)
      4'd1: mul_y = $signed({1'b0, sum_kky});
      4'd2: mul_y = 25'(sum_ky);
      4'd3: mul_y = $signed({1'b0, sum_kky});
      default: mul_y = $signed({8'd0, sum_y});
    endcase
  end

  // Coefficients
  // Products return three cycles after issue, in the order i11 Sy, n12 Skky,
  // r2 Sky, i22 Skky, n12 Sy. Differences are taken modulo 2^46, which holds
  // every a and c that the sums can give.
  logic signed [45:0] held;
  logic signed [45:0] difference;
  logic signed [25:0] a;
  logic signed [20:0] b;
  logic signed [21:0] c;

  assign difference = (step == 4'd4) ? (held <<< 6) - mul_product : held - (mul_product <<< 4);

  always_ff @(posedge clk) begin
    if (solving & ((step == 4'd3) | (step == 4'd6))) begin
      held <= mul_product;
    end
    if (solving & (step == 4'd4)) begin
      a <= difference[45:20];
    end
    if (solving & (step == 4'd5)) begin
      b <= mul_product[40:20];
    end
    if (solving & (step == 4'd7)) begin
      c <= difference[45:24];
    end
  end

  // Curve stepping
  logic               stepping;
  logic               negative_side;
  logic [3:0]         position;
  logic               at_edge;
  logic               start_curve;
  logic signed [26:0] curve;
  logic signed [25:0] slope;
  logic signed [25:0] slope_negative;
  logic signed [25:0] curvature;
  logic signed [26:0] margin_offset;

  assign start_curve = solving & (step == 4'd8) & proceed;
  assign at_edge = (position == {1'b0, width} + 4'd1);
  assign done = stepping & negative_side & at_edge;
  assign curvature = 26'(c) <<< 1;
  assign margin_offset = $signed({7'd0, margin, 12'd0});

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      stepping <= 1'b0;
      negative_side <= 1'b0;
      position <= 4'd0;
    end else if (start_curve) begin
      stepping <= 1'b1;
      negative_side <= 1'b0;
      position <= 4'd0;
    end else if (stepping & at_edge) begin
      stepping <= ~negative_side;
      negative_side <= 1'b1;
      position <= 4'd1;
    end else if (stepping) begin
      position <= position + 4'd1;
    end
  end

  // From k to k + 1 the curve rises by b + c (2k + 1), and from -k to -(k + 1)
  // by c (2k + 1) - b.
  always_ff @(posedge clk) begin
    if (start_curve) begin
      curve <= 27'(a);
      slope <= 26'(b) + 26'(c);
      slope_negative <= 26'(c) - 26'(b);
    end else if (stepping & at_edge & ~negative_side) begin
      curve <= 27'(a) + 27'(slope_negative);
      slope <= slope_negative + curvature;
    end else if (stepping) begin
      curve <= curve + 27'(slope);
      slope <= slope + curvature;
    end
  end

  logic signed [26:0] threshold;

  assign threshold = curve + margin_offset;

  always_ff @(posedge clk) begin
    if (stepping & at_edge & ~negative_side) begin
      threshold_pos <= threshold;
    end
    if (stepping & at_edge & negative_side) begin
      threshold_neg <= threshold;
    end
  end

  // Notch writes
  logic [27:0] power;

  cfi_lane_exp u_exp (
    .value(curve),
    .power(power)
  );

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= stepping & ~at_edge;
    end
  end

  always_ff @(posedge clk) begin
    if (stepping & ~at_edge) begin
      write_index <= negative_side ? 6'd0 - {2'd0, position} : {2'd0, position};
      write_power <= power;
    end
  end

endmodule
