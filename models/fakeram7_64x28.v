// Simulation model of the fakeram7_64x28 macro, never synthesized
module fakeram7_64x28 (
  output reg  [27:0] rd_out,
  input  wire [5:0]  addr_in,
  input  wire        we_in,
  input  wire [27:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [27:0] memory [0:63];

  // Read data is unknown after an edge without ce_in, so that a design that
  // relies on it holding fails in simulation.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= 28'bx;
      end else begin
        rd_out <= memory[addr_in];
      end
    end else begin
      rd_out <= 28'bx;
    end
  end

endmodule
