// Simulation model of the 256 x 32 single-port SRAM macro
module fakeram7_256x32 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [31:0] wd_in,
  output reg  [31:0] rd_out
);

  reg [31:0] mem [0:255];

  // A read returns the old word, also on a write. An unknown enable or
  // address spoils the whole array, as the macro gives no guarantee then.
  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      if ((ce_in !== 1'b1) || (^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (integer word = 0; word < 256; word = word + 1) begin
          mem[word] <= 32'bx;
        end
        rd_out <= 32'bx;
      end else begin
        if (we_in) begin
          mem[addr_in] <= wd_in;
        end
        rd_out <= mem[addr_in];
      end
    end else begin
      rd_out <= 32'bx;
    end
  end

endmodule
