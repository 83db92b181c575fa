// Bin pipeline of a load or a sweep.
// Every bin passes a log stage, a classification stage and an accumulation
// stage that forms the fit sums for the next pass. The two bin pairs whose
// membership depends on the growth test (|k| = W + 1 and |k| = W + M + 1) are
// held aside and added as two extra entries once the test is decided. Sweeps
// after a pass also form the lag-one sums, one group of four bins a quarter
// turn apart at a time, on the shared multiplier.
module cfi_lane_sweep (
  input  logic               clk,
  input  logic               rst,
  input  logic               begin_spectrum,
  input  logic [2:0]         first_width,
  input  logic [3:0]         neighbours,
  input  logic               post_fit,
  input  logic               bin_valid,
  input  logic               bin_first,
  input  logic               bin_last,
  input  logic [5:0]         bin_index,
  input  logic [27:0]        bin_power,
  input  logic signed [26:0] threshold_pos,
  input  logic signed [26:0] threshold_neg,
  output logic [2:0]         width,
  output logic [16:0]        sum_y,
  output logic signed [21:0] sum_ky,
  output logic [23:0]        sum_kky,
  output logic               sums_ready,
  output logic [33:0]        total,
  output logic               total_ready,
  output logic [27:0]        minimum,
  output logic signed [48:0] lag_re,
  output logic signed [48:0] lag_im,
  output logic               lag_ready,
  output logic               mul_request,
  output logic signed [28:0] mul_x,
  output logic signed [24:0] mul_y,
  input  logic signed [45:0] mul_product
);

  // Log stage
  logic [12:0] log_value;

  cfi_lane_log u_log (
    .power    (bin_power),
    .log_value(log_value)
  );

  logic        valid_b;
  logic        first_b;
  logic        last_b;
  logic [12:0] log_b;
  logic [5:0]  magnitude_b;
  logic [7:0]  square_b;
  logic        negative_b;
  logic [5:0]  magnitude_a;

  assign magnitude_a = bin_index[5] ? 6'd0 - bin_index : bin_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_b <= 1'b0;
      first_b <= 1'b0;
      last_b <= 1'b0;
    end else begin
      valid_b <= bin_valid;
      first_b <= bin_valid & bin_first;
      last_b <= bin_valid & bin_last;
    end
  end

  // |k| and the sign of k
  always_ff @(posedge clk) begin
    log_b <= log_value;
    magnitude_b <= magnitude_a;
    square_b <= {4'd0, magnitude_a[3:0]} * {4'd0, magnitude_a[3:0]};
    negative_b <= bin_index[5];
  end

  // Total and minimum
  always_ff @(posedge clk) begin
    if (bin_valid) begin
      if (bin_first) begin
        total <= {6'd0, bin_power};
      end else begin
        total <= total + {6'd0, bin_power};
      end
      if (bin_first || bin_power < minimum) begin
        minimum <= bin_power;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      total_ready <= 1'b0;
    end else begin
      total_ready <= bin_valid & bin_last;
    end
  end

  // Lag-one groups
  // A sweep reads q + 16, q + 48, q and q + 32 in turn, so that
  // B = P(q + 16) - P(q + 48) and A = P(q) - P(q + 32) need one complex
  // product with e^(j 2 pi q / 64) for the whole group. Each difference is
  // used in the two cycles after it is formed, before the next group
  // overwrites it.
  logic               b_done;
  logic               a_done;
  logic signed [28:0] group_a;
  logic signed [28:0] group_b;
  logic signed [28:0] group_difference;
  logic [3:0]         group_q;

  assign b_done = bin_valid & post_fit & (bin_index[5:4] == 2'b11);
  assign a_done = bin_valid & post_fit & (bin_index[5:4] == 2'b10);
  assign group_difference = (bin_index[5] ? (bin_index[4] ? group_b : group_a) : 29'sd0) - $signed({1'b0, bin_power});

  always_ff @(posedge clk) begin
    if (bin_valid & post_fit & bin_index[4]) begin
      group_b <= bin_index[5] ? group_difference : $signed({1'b0, bin_power});
    end
    if (bin_valid & post_fit & ~bin_index[4]) begin
      group_a <= bin_index[5] ? group_difference : $signed({1'b0, bin_power});
    end
    if (b_done | a_done) begin
      group_q <= bin_index[3:0];
    end
  end

  // Products issue in the order B S, B C, A C, A S and return three cycles
  // later.
  logic [4:0] b_step;
  logic [4:0] a_step;
  logic [4:0] last_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      b_step <= 5'd0;
      a_step <= 5'd0;
      last_step <= 5'd0;
    end else begin
      b_step <= {b_step[3:0], b_done};
      a_step <= {a_step[3:0], a_done};
      last_step <= {last_step[3:0], a_done & bin_last};
    end
  end

  logic        cosine_step;
  logic [4:0]  angle;
  logic [14:0] weight;

  assign cosine_step = b_step[1] | a_step[0];
  assign angle = cosine_step ? {1'b0, group_q} : 5'd16 - {1'b0, group_q};

  cfi_lane_cosine u_cosine (
    .angle(angle),
    .value(weight)
  );

  assign mul_request = b_step[0] | b_step[1] | a_step[0] | a_step[1];
  assign mul_x = (a_step[0] | a_step[1]) ? group_a : group_b;
  assign mul_y = $signed({10'd0, weight});

  // Returning products: B S from lag_re, B C and A S to lag_im, A C to lag_re
  logic               to_im;
  logic               negate;
  logic signed [48:0] lag_before;
  logic signed [48:0] lag_after;
  logic signed [48:0] product_extended;

  assign to_im = b_step[4] | a_step[4];
  assign negate = b_step[3];
  assign product_extended = 49'(mul_product);
  assign lag_before = to_im ? lag_im : lag_re;
  assign lag_after = negate ? lag_before - product_extended : lag_before + product_extended;

  always_ff @(posedge clk) begin
    if (bin_valid & bin_first & post_fit) begin
      lag_re <= 49'sd0;
      lag_im <= 49'sd0;
    end else if (b_step[3] | a_step[3]) begin
      lag_re <= lag_after;
    end else if (to_im) begin
      lag_im <= lag_after;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lag_ready <= 1'b0;
    end else begin
      lag_ready <= last_step[4];
    end
  end

  // Classification stage
  // The edges W + 1 and W + M + 1 are registered a cycle behind W and M,
  // which is in time for the first bin after a start.
  logic [3:0] inner_edge;
  logic [4:0] outer_edge;
  logic [7:0] inner_square;
  logic [7:0] outer_square;
  logic [3:0] inner_next;
  logic [4:0] outer_next;
  logic       common_b;
  logic       inner_b;
  logic       outer_b;

  assign inner_next = {1'b0, width} + 4'd1;
  assign outer_next = {2'b0, width} + {1'b0, neighbours} + 5'd1;

  always_ff @(posedge clk) begin
    inner_edge <= inner_next;
    outer_edge <= outer_next;
    inner_square <= {4'd0, inner_next} * {4'd0, inner_next};
    outer_square <= {4'd0, outer_next[3:0]} * {4'd0, outer_next[3:0]};
  end
  assign common_b = (magnitude_b > {2'b0, inner_edge}) & (magnitude_b < {1'b0, outer_edge});
  assign inner_b = (magnitude_b == {2'b0, inner_edge});
  assign outer_b = (magnitude_b == {1'b0, outer_edge});

  // Growth test on the bins just outside the notch
  logic               exceed;
  logic               grow;
  logic signed [26:0] threshold;

  assign threshold = negative_b ? threshold_neg : threshold_pos;
  assign exceed = valid_b & post_fit & inner_b & (width != 3'd7) & ($signed({6'd0, log_b, 8'd0}) > threshold);

  always_ff @(posedge clk) begin
    if (rst) begin
      grow <= 1'b0;
    end else if (valid_b) begin
      grow <= (grow & ~first_b) | exceed;
    end
  end

  // Edge pairs held until the test is decided
  logic [12:0] inner_pos;
  logic [12:0] inner_neg;
  logic [12:0] outer_pos;
  logic [12:0] outer_neg;

  always_ff @(posedge clk) begin
    if (valid_b & inner_b & ~negative_b) begin
      inner_pos <= log_b;
    end
    if (valid_b & inner_b & negative_b) begin
      inner_neg <= log_b;
    end
    if (valid_b & outer_b & ~negative_b) begin
      outer_pos <= log_b;
    end
    if (valid_b & outer_b & negative_b) begin
      outer_neg <= log_b;
    end
  end

  // Two extra entries after the last bin carry the chosen pair
  logic [3:0] extra;

  always_ff @(posedge clk) begin
    if (rst) begin
      extra <= 4'd0;
    end else begin
      extra <= {extra[2:0], valid_b & last_b};
    end
  end

  assign sums_ready = extra[3];

  always_ff @(posedge clk) begin
    if (rst) begin
      width <= 3'd1;
    end else if (begin_spectrum) begin
      width <= first_width;
    end else if (extra[1] & grow) begin
      width <= width + 3'd1;
    end
  end

  logic        term_valid;
  logic [12:0] term_y;
  logic [3:0]  term_magnitude;
  logic        term_negative;
  logic [7:0]  term_square;

  always_comb begin
    if (extra[0] | extra[1]) begin
      term_valid = 1'b1;
      term_negative = extra[1];
      if (grow) begin
        term_magnitude = outer_edge[3:0];
        term_square = outer_square;
        term_y = extra[1] ? outer_neg : outer_pos;
      end else begin
        term_magnitude = inner_edge;
        term_square = inner_square;
        term_y = extra[1] ? inner_neg : inner_pos;
      end
    end else begin
      term_valid = valid_b & common_b;
      term_negative = negative_b;
      term_magnitude = magnitude_b[3:0];
      term_square = square_b;
      term_y = log_b;
    end
  end

  // Accumulation stage
  logic        add_valid;
  logic        add_first;
  logic        add_negative;
  logic [12:0] add_y;
  logic [16:0] add_ky;
  logic [20:0] add_kky;

  always_ff @(posedge clk) begin
    if (rst) begin
      add_valid <= 1'b0;
      add_first <= 1'b0;
    end else begin
      add_valid <= term_valid;
      add_first <= valid_b & first_b;
    end
  end

  always_ff @(posedge clk) begin
    add_negative <= term_negative;
    add_y <= term_y;
    add_ky <= {4'd0, term_y} * {13'd0, term_magnitude};
    add_kky <= {8'd0, term_y} * {13'd0, term_square};
  end

  logic [16:0]        next_y;
  logic signed [21:0] next_ky;
  logic [23:0]        next_kky;

  assign next_y = add_first ? 17'd0 : sum_y;
  assign next_ky = add_first ? 22'sd0 : sum_ky;
  assign next_kky = add_first ? 24'd0 : sum_kky;

  always_ff @(posedge clk) begin
    if (add_valid) begin
      sum_y <= next_y + {4'd0, add_y};
      if (add_negative) begin
        sum_ky <= next_ky - $signed({5'd0, add_ky});
      end else begin
        sum_ky <= next_ky + $signed({5'd0, add_ky});
      end
      sum_kky <= next_kky + {3'd0, add_kky};
    end else if (add_first) begin
      sum_y <= 17'd0;
      sum_ky <= 22'sd0;
      sum_kky <= 24'd0;
    end
  end

endmodule
