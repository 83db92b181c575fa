// First FFT stage's 32-word delay in the register file
module cfi_delay_ram (
  input  logic        clk,
  input  logic [4:0]  write_address,
  input  logic [45:0] write_data,
  input  logic [4:0]  read_address,
  output logic [45:0] read_data
);

  // The clock only runs in enabled cycles, and every one of them writes and reads
  fakeregfile_32x46 u_ram (
    .wclk     (clk),
    .wen_in   (1'b1),
    .waddr_in (write_address),
    .wdata_in (write_data),
    .wmask_in ({46{1'b1}}),
    .rclk     (clk),
    .ren_in   (1'b1),
    .raddr_in (read_address),
    .rdata_out(read_data)
  );

endmodule
