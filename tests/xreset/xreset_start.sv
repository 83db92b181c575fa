// Power-up state of the clock-gate cells and the SRAM models

`timescale 1ns/1ps

// The latch of every clock gate is held low from time 0 until its own enable
// is known, so a gate stays closed until reset logic opens it. A gate whose
// enable never becomes known stays closed for the whole run.
module xreset_gate_start (
  input logic ENA,
  input logic SE
);

  initial begin
    force ICGx1_ASAP7_75t_R.enable_latched = 1'b0;
    xreset_tb.gates_total++;
    wait (!$isunknown(ENA) && !$isunknown(SE));
    release ICGx1_ASAP7_75t_R.enable_latched;
    xreset_tb.gates_known++;
    xreset_tb.gates_known_time = $realtime;
  end

  final begin
    if ($isunknown(ENA) || $isunknown(SE)) begin
      $display("xreset: clock-gate enable unknown at the end of the run in %m");
    end
  end

endmodule

// Word 0 of every memory must still be unknown before the first clock edge
module xreset_memory_start #(
  parameter int WIDTH = 32
) (
  input logic [WIDTH-1:0] word
);

  initial begin
    xreset_tb.memories_total++;
    #0.2;
    if ($isunknown(word)) begin
      xreset_tb.memories_unknown++;
    end
  end

endmodule

bind ICGx1_ASAP7_75t_R xreset_gate_start u_xreset_start (.ENA(ENA), .SE(SE));
bind fakeram7_256x32 xreset_memory_start #(.WIDTH(32)) u_xreset_start (.word(mem[0]));
bind fakeram7_64x28 xreset_memory_start #(.WIDTH(28)) u_xreset_start (.word(memory[0]));
bind fakeregfile_32x46 xreset_memory_start #(.WIDTH(46)) u_xreset_start (.word(mem[0]));
