// Reset synchronizer with a minimum reset length. rst_next is the next state
// of rst, for a port that must be idle from the first cycle of the reset.
module cfi_reset_sync #(
  parameter int HOLD_CYCLES = 16
) (
  input  logic clk,
  input  logic rst_n,
  output logic rst,
  output logic rst_next
);

  localparam int COUNT_WIDTH = $clog2(HOLD_CYCLES + 1);

  logic pin_reset;
  logic pin_reset_sync;
  logic [COUNT_WIDTH-1:0] count;

  assign pin_reset = ~rst_n;

  cfi_sync u_sync (
    .clk(clk),
    .d  (pin_reset),
    .q  (pin_reset_sync)
  );

  // Stretch after the pin releases
  always_ff @(posedge clk) begin
    if (pin_reset_sync) begin
      count <= COUNT_WIDTH'(HOLD_CYCLES);
    end else if (count != '0) begin
      count <= count - 1'b1;
    end
  end

  assign rst_next = pin_reset_sync | (count != '0);

  always_ff @(posedge clk) begin
    rst <= rst_next;
  end

endmodule
