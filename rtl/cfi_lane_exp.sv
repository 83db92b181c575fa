// Power of a fitted log value with 16 fraction bits
module cfi_lane_exp (
  input  logic signed [26:0] value,
  output logic [27:0]        power
);

  logic [43:0] shifted;

  assign shifted = {27'd0, 1'b1, value[15:0]} << value[20:16];

  always_comb begin
    if (value < 0) begin
      power = 28'd0;
    end else if (value[26:16] >= 11'd28) begin
      power = 28'hfffffff;
    end else begin
      power = shifted[43:16];
    end
  end

endmodule
