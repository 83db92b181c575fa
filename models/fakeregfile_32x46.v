// Simulation model of the fakeregfile_32x46 register file
module fakeregfile_32x46 (
  input             wclk,
  input             wen_in,
  input      [4:0]  waddr_in,
  input      [45:0] wdata_in,
  input      [45:0] wmask_in,
  input             rclk,
  input             ren_in,
  input      [4:0]  raddr_in,
  output reg [45:0] rdata_out
);

  reg [45:0] mem [0:31];

  integer word;

  // Write under the bit mask; an unknown enable or address spoils every word
  always @(posedge wclk) begin
    if (^{wen_in, waddr_in} === 1'bx) begin
      for (word = 0; word < 32; word = word + 1)
        mem[word] <= {46{1'bx}};
    end else if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
  end

  // Read data is held only after an edge with ren_in high
  always @(posedge rclk) begin
    if (ren_in === 1'b1)
      rdata_out <= mem[raddr_in];
    else
      rdata_out <= {46{1'bx}};
  end

endmodule
