// Four-state reset check of the whole slice

`timescale 1ns/1ps

module xreset_tb;

  // Reset timing of doc/interface.rst, in edges of each pin's own clock
  localparam int ASSERT_EDGES = 3;
  localparam int CORE_RELEASE_MIN = 18;
  localparam int CORE_RELEASE_MAX = 20;
  localparam int RING_RELEASE_MIN = 4;
  localparam int RING_RELEASE_MAX = 6;

  // The reload after a core reset takes about 10 ring_clk cycles. We allow
  // twice that after the later of the two resets has ended.
  localparam int READY_RING_CYCLES = 20;

  localparam int ERRORS_SHOWN = 10;

  // Settings, read before any process starts
  function automatic int setting(input string name, input int default_value);
    int value = default_value;
    void'($value$plusargs({name, "=%d"}, value));
    return value;
  endfunction

  int out_ready_level = setting("out_ready", 0);
  int core_reset_cycles = setting("core_reset_cycles", 4);
  int ring_reset_cycles = setting("ring_reset_cycles", 4);
  int window_cycles = setting("window_cycles", 4000);

  // Clocks. ring_clk starts 2.3 ns late, so its rising edges never meet
  // those of clk.
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #0.45 clk = ~clk;

  initial begin
    #2.3;
    forever #5 ring_clk = ~ring_clk;
  end

  // Ports
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         out_ready;
  wire          in_ready;
  wire          out_valid;
  wire  [127:0] out_data;
  wire          out_last;
  wire  [7:0]   out_tag;
  wire  [7:0]   ring_out_data;
  wire          ring_out_frame;
  wire  [15:0]  scan_out;

  assign out_ready = (out_ready_level != 0);

  imphal_cfi dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (1'b0),
    .in_ready      (in_ready),
    .in_data       (128'd0),
    .in_last       (1'b0),
    .in_tag        (8'd0),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_last      (out_last),
    .out_tag       (out_tag),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_data  (8'd0),
    .ring_in_frame (1'b0),
    .ring_out_data (ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // Counts kept by the start modules of xreset_start.sv
  int  gates_total;
  int  gates_known;
  real gates_known_time;
  int  memories_total;
  int  memories_unknown;

  // Failures
  int errors;

  function automatic void fail(input string message);
    errors++;
    if (errors <= ERRORS_SHOWN) begin
      $display("xreset: %0.3f ns  %s", $realtime, message);
    end
  endfunction

  // Edge counts
  int clk_edges;
  int ring_edges;

  always @(posedge clk) begin
    clk_edges++;
  end

  always @(posedge ring_clk) begin
    ring_edges++;
  end

  // Reset pins. Each is low from time 0 and rises after a falling edge of
  // its own clock.
  int  core_release_edge = -1;
  int  ring_release_edge = -1;
  real core_release_time;
  real ring_release_time;

  initial begin
    repeat (core_reset_cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_release_edge = clk_edges;
    core_release_time = $realtime;
  end

  initial begin
    repeat (ring_reset_cycles) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_release_edge = ring_edges;
    ring_release_time = $realtime;
  end

  // Both resets over, at the latest and at the earliest that the interface
  // allows
  function automatic bit resets_ended(input int core_after, input int ring_after);
    return core_release_edge >= 0 && clk_edges >= core_release_edge + core_after
        && ring_release_edge >= 0 && ring_edges >= ring_release_edge + ring_after;
  endfunction

  // Four-state start, before the first clock edge
  initial begin
    #0.2;
    if (!$isunknown(in_ready) || !$isunknown(out_valid) || !$isunknown(ring_out_frame)) begin
      fail($sformatf("outputs known before the first clock edge (in_ready %b, out_valid %b, ring_out_frame %b)",
                     in_ready, out_valid, ring_out_frame));
    end
    #0.1;
    $display("xreset: start  in_ready %b  out_valid %b  ring_out_frame %b  memories unknown %0d of %0d  clock gates closed %0d",
             in_ready, out_valid, ring_out_frame, memories_unknown, memories_total, gates_total);
    if (memories_total == 0 || memories_unknown != memories_total) begin
      fail($sformatf("%0d of %0d memories start unknown", memories_unknown, memories_total));
    end
    if (gates_total == 0) begin
      fail("no clock gate found");
    end
  end

  // Core outputs, sampled in the middle of every clk cycle once the reset
  // is asserted inside
  int  clk_checked;
  bit  ready_seen;
  real ready_time;
  bit  deadline_passed;
  real deadline_time;

  always @(negedge clk) begin
    if (clk_edges > ASSERT_EDGES) begin
      clk_checked++;

      if ($isunknown(in_ready)) begin
        fail("in_ready unknown");
      end
      if ($isunknown(out_valid)) begin
        fail("out_valid unknown");
      end
      if (out_valid === 1'b1 && $isunknown(out_last)) begin
        fail("out_last unknown while out_valid is high");
      end
      if ($isunknown(scan_out)) begin
        fail($sformatf("scan_out unknown (%b)", scan_out));
      end

      // No tile is sent, so no result may leave
      if (out_valid === 1'b1) begin
        fail("out_valid high, but no tile was sent");
      end

      // in_ready stays low until the reload, and high after it
      if (!ready_seen && in_ready === 1'b1) begin
        ready_seen = 1'b1;
        ready_time = $realtime;
        if (!resets_ended(CORE_RELEASE_MIN, RING_RELEASE_MIN)) begin
          fail("in_ready high before both resets can have ended");
        end
      end else if (ready_seen && in_ready === 1'b0) begin
        fail("in_ready fell again with no traffic and no commit");
      end

      if (!deadline_passed && resets_ended(CORE_RELEASE_MAX, RING_RELEASE_MAX + READY_RING_CYCLES)) begin
        deadline_passed = 1'b1;
        deadline_time = $realtime;
        if (!ready_seen) begin
          fail($sformatf("in_ready still low %0d ring_clk cycles after both resets ended", READY_RING_CYCLES));
        end
      end
    end
  end

  // Ring outputs, sampled in the middle of every ring_clk cycle
  int ring_checked;

  function automatic bit ring_in_reset();
    return ring_release_edge < 0 || ring_edges < ring_release_edge + RING_RELEASE_MIN;
  endfunction

  always @(negedge ring_clk) begin
    if (ring_edges > ASSERT_EDGES) begin
      ring_checked++;

      if ($isunknown(ring_out_frame)) begin
        fail("ring_out_frame unknown");
      end
      if ($isunknown(ring_out_data)) begin
        fail($sformatf("ring_out_data unknown (%b)", ring_out_data));
      end
      if (ring_out_frame === 1'b1) begin
        fail("ring_out_frame high, but no frame was sent");
      end
      if (ring_in_reset() && ring_out_data !== 8'd0) begin
        fail($sformatf("ring_out_data %b during the ring reset", ring_out_data));
      end
      if ($isunknown(scan_out)) begin
        fail($sformatf("scan_out unknown at ring_clk (%b)", scan_out));
      end
    end
  end

  // Window after the deadline, then the verdict
  initial begin
    wait (deadline_passed);
    repeat (window_cycles) @(posedge clk);
    @(negedge clk);
    #0.1;

    $display("xreset: out_ready %0d, rst_n low for %0d clk cycles, ring_rst_n low for %0d ring_clk cycles",
             out_ready_level, core_reset_cycles, ring_reset_cycles);
    $display("xreset: rst_n rose at %0.3f ns, ring_rst_n at %0.3f ns", core_release_time, ring_release_time);
    if (ready_seen) begin
      $display("xreset: in_ready rose at %0.3f ns, %0.3f ns after the later reset pin", ready_time,
               ready_time - ((core_release_time > ring_release_time) ? core_release_time : ring_release_time));
    end else begin
      $display("xreset: in_ready never rose");
    end
    $display("xreset: clock-gate enables known %0d of %0d, the last at %0.3f ns", gates_known, gates_total,
             gates_known_time);
    if (gates_known != gates_total) begin
      fail($sformatf("%0d clock-gate enables still unknown", gates_total - gates_known));
    end
    $display("xreset: checked %0d clk cycles and %0d ring_clk cycles, window %0d clk cycles after %0.3f ns",
             clk_checked, ring_checked, window_cycles, deadline_time);

    if (errors == 0) begin
      $display("XRESET PASS");
      $finish;
    end else begin
      $display("XRESET FAIL: %0d failed checks", errors);
      $fatal(1, "xreset failed");
    end
  end

endmodule
