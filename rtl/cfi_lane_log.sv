// Piecewise-linear log2 of a bin power, 8 fraction bits
module cfi_lane_log (
  input  logic [27:0] power,
  output logic [12:0] log_value
);

  logic [4:0]  exponent;
  logic [27:0] normalized;

  // Leading one
  always_comb begin
    exponent = 5'd0;
    for (int position = 1; position < 28; position++) begin
      if (power[position]) begin
        exponent = position[4:0];
      end
    end
  end

  // Eight bits below the leading one
  assign normalized = power << (5'd27 - exponent);

  assign log_value = (power == 28'd0) ? 13'd0 : {exponent, normalized[26:19]};

endmodule
