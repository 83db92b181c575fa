// Unit testbench for the clock gate, synchronizer and reset synchronizer
`timescale 1ns / 1ps

module wrappers_tb;

  localparam int HOLD_CYCLES = 16;

  logic clk = 1'b0;
  always #0.45 clk = ~clk;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // Clock gate: count gated edges against the enable of the cycle before
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;
  int   gated_edges = 0;
  int   expected_edges = 0;

  cfi_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(test_enable),
    .gated_clk  (gated_clk)
  );

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  always @(posedge clk) begin
    if (enable || test_enable) begin
      expected_edges++;
    end
  end

  // Synchronizer
  logic [3:0] sync_in = 4'd0;
  logic [3:0] sync_out;

  cfi_sync #(.WIDTH(4)) u_sync (
    .clk(clk),
    .d  (sync_in),
    .q  (sync_out)
  );

  // Reset synchronizer
  logic rst_n = 1'b0;
  logic rst;

  cfi_reset_sync #(.HOLD_CYCLES(HOLD_CYCLES)) u_reset_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .rst  (rst)
  );

  task automatic check_reset(input int low_cycles);
    int cycles;
    @(negedge clk);
    #0.2;
    rst_n = 1'b0;
    cycles = 0;
    while (rst !== 1'b1) begin
      @(posedge clk);
      #0.01;
      cycles++;
      if (cycles > 3) begin
        fail("reset not asserted within three edges");
        break;
      end
    end
    repeat (low_cycles) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    cycles = 0;
    while (rst === 1'b1 && cycles < 100) begin
      @(posedge clk);
      #0.01;
      cycles++;
    end
    if (cycles < HOLD_CYCLES + 2 || cycles > HOLD_CYCLES + 4) begin
      fail($sformatf("reset ended %0d edges after the pin, expected %0d to %0d", cycles, HOLD_CYCLES + 2, HOLD_CYCLES + 4));
    end
  endtask

  initial begin
    // Gate closed, open, and forced open by the test enable
    repeat (4) @(negedge clk);
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(negedge clk);
      #0.1;
      enable = ($urandom_range(2) == 0);
      test_enable = (cycle >= 150);
    end
    @(negedge clk);
    enable = 1'b0;
    test_enable = 1'b0;
    repeat (2) @(negedge clk);
    if (gated_edges != expected_edges || gated_edges == 0) begin
      fail($sformatf("%0d gated edges, expected %0d", gated_edges, expected_edges));
    end

    // Two edges through the synchronizer
    @(negedge clk);
    sync_in = 4'b1010;
    @(posedge clk);
    #0.01;
    if (sync_out === 4'b1010) begin
      fail("synchronizer passed the value in one edge");
    end
    @(posedge clk);
    #0.01;
    if (sync_out !== 4'b1010) begin
      fail("synchronizer did not pass the value in two edges");
    end

    // Resets of one cycle and of many
    check_reset(1);
    check_reset(40);

    if (errors == 0) begin
      $display("TEST PASS wrappers");
    end else begin
      $display("TEST FAIL wrappers: %0d errors", errors);
      $error("wrappers test failed");
    end
    $finish;
  end

endmodule
