// Stop test after each sweep, and the removed clutter power
module cfi_lane_converge (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        post_fit,
  input  logic        last_pass,
  input  logic [7:0]  fraction,
  input  logic [33:0] total,
  input  logic        total_ready,
  output logic        decided,
  output logic        stop,
  output logic [33:0] clutter
);

  // The test 256 |R(j) - R(j-1)| < fraction |R(j)| is run on one adder as
  // fraction |R(j)| - 256 |T(j-1) - T(j)| > 0, starting from -|T(j-1) - T(j)|
  // and doubling once for each bit of the fraction, top bit first.
  logic [33:0]        total_load;
  logic [33:0]        total_before;
  logic signed [34:0] removed;
  logic signed [42:0] balance;
  logic [3:0]         count;
  logic [3:0]         bit_index;
  logic               testing;

  assign testing = total_ready & post_fit & ~last_pass;
  assign bit_index = count - 4'd2;

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      count <= 4'd0;
    end else if (testing) begin
      count <= 4'd11;
    end else if (count != 4'd0) begin
      count <= count - 4'd1;
    end
  end

  // Shared adder
  logic signed [42:0] operand_a;
  logic signed [42:0] operand_b;
  logic               subtract;
  logic signed [42:0] result;

  always_comb begin
    operand_a = {balance[41:0], 1'b0};
    operand_b = 43'sd0;
    subtract = removed[34];
    if (total_ready) begin
      operand_a = $signed({9'd0, total_load});
      operand_b = $signed({9'd0, total});
      subtract = 1'b1;
    end else if (count == 4'd11) begin
      operand_a = $signed({9'd0, total_before});
      operand_b = $signed({9'd0, total});
      subtract = 1'b1;
    end else if (count == 4'd10) begin
      operand_a = 43'sd0;
      operand_b = balance;
      subtract = 1'b1;
    end else if (fraction[bit_index[2:0]]) begin
      operand_b = 43'(removed);
    end
  end

  assign result = subtract ? operand_a - operand_b : operand_a + operand_b;

  always_ff @(posedge clk) begin
    if (total_ready & ~post_fit) begin
      total_load <= total;
    end
    if (total_ready & post_fit) begin
      removed <= result[34:0];
    end
    if (total_ready & ~post_fit) begin
      total_before <= total;
    end else if (count == 4'd1) begin
      total_before <= total;
    end
    if ((count == 4'd11) | ((count == 4'd10) & ~balance[42]) | ((count < 4'd10) & (count > 4'd1))) begin
      balance <= result;
    end
  end

  assign clutter = removed[34] ? 34'd0 : removed[33:0];

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      decided <= 1'b0;
      stop <= 1'b0;
    end else if (total_ready) begin
      decided <= post_fit & last_pass;
      stop <= post_fit & last_pass;
    end else if (count == 4'd1) begin
      decided <= 1'b1;
      stop <= ~balance[42] & (balance != 43'sd0);
    end
  end

endmodule
