// Two-stage synchronizer for levels from another clock domain
module cfi_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // No reset on purpose: both stages keep following the source while the
  // receiving domain is in reset, so the level is valid when reset ends.
  logic [WIDTH-1:0] meta;

  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
