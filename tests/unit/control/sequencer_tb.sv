// Unit testbench for engine enable, lane dispatch and integrator allocation
`timescale 1ns / 1ps

module sequencer_tb;
  import cfi_pkg::*;

  localparam int LATENCY = 78;
  localparam int FRAMES = 400;
  localparam int POSITIONS = FRAMES * 64;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.45 clk = ~clk;

  // Engine stream: each frame of 64 enabled cycles is a spectrum or a gap
  bit   frame_valid [FRAMES];
  int   frame_sub [FRAMES];
  int   out_position;
  int   lane_time_min;
  int   lane_time_span;
  int   free_time;

  function automatic bit is_first(input int position);
    if (position < 0 || position >= POSITIONS) begin
      return 1'b0;
    end
    return frame_valid[position / 64] && (position % 64 == 0);
  endfunction

  function automatic bit is_valid(input int position);
    if (position < 0 || position >= POSITIONS) begin
      return 1'b0;
    end
    return frame_valid[position / 64];
  endfunction

  logic       eng_en;
  logic       bin_valid;
  logic       bin_first;
  logic       bin_last;
  logic [1:0] bin_sub;
  logic       bin_first_next;
  logic       smp_valid;
  logic       smp_first;

  assign bin_valid = is_valid(out_position);
  assign bin_first = is_first(out_position);
  assign bin_last = bin_valid && (out_position % 64 == 63);
  assign bin_sub = bin_valid ? 2'(frame_sub[out_position / 64]) : 2'd3;
  assign bin_first_next = is_first(out_position + 1);
  assign smp_valid = is_valid(out_position + LATENCY);
  assign smp_first = is_first(out_position + LATENCY);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_position <= -LATENCY;
    end else if (eng_en) begin
      out_position <= out_position + 1;
    end
  end

  // Lanes
  logic [LANES-1:0] lane_idle;
  logic [LANES-1:0] lane_start;
  logic [2:0]       lane_entry;
  int               lane_busy [LANES];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst) begin
        lane_idle[lane] <= 1'b1;
        lane_busy[lane] <= 0;
      end else if (lane_start[lane] && lane_idle[lane]) begin
        lane_idle[lane] <= 1'b0;
        lane_busy[lane] <= lane_time_min + int'($urandom_range(lane_time_span));
      end else if (lane_busy[lane] > 1) begin
        lane_busy[lane] <= lane_busy[lane] - 1;
      end else begin
        lane_idle[lane] <= 1'b1;
        lane_busy[lane] <= 0;
      end
    end
  end

  // Integrator table: entries are taken in order and freed in order
  logic       alloc;
  logic       entry_free;
  logic [2:0] next_entry;
  logic [2:0] oldest_entry;
  int         used;
  int         free_count;

  assign entry_free = used < ENTRIES;

  always_ff @(posedge clk) begin
    if (rst) begin
      used <= 0;
      next_entry <= 3'd0;
      oldest_entry <= 3'd0;
      free_count <= 0;
    end else begin
      if (used > 0 && free_count >= free_time) begin
        free_count <= 0;
        oldest_entry <= oldest_entry + 3'd1;
      end else if (used > 0) begin
        free_count <= free_count + 1;
      end
      if (alloc) begin
        next_entry <= next_entry + 3'd1;
      end
      used <= used + int'(alloc) - int'(used > 0 && free_count >= free_time);
    end
  end

  logic commit_ack;
  logic config_load;
  logic needs_config;
  logic hold;
  logic [15:0] tiles_accepted;
  logic [15:0] tiles_dropped;
  logic [15:0] gates_sent;

  cfi_sequencer u_sequencer (
    .clk              (clk),
    .rst              (rst),
    .commit_request   (1'b0),
    .commit_ack       (commit_ack),
    .config_load      (config_load),
    .needs_config     (needs_config),
    .hold             (hold),
    .ingress_busy     (1'b0),
    .whiten_busy      (1'b0),
    .tile_accepted    (1'b0),
    .tile_error       (1'b0),
    .corner_turn_empty(1'b1),
    .smp_valid        (smp_valid),
    .smp_first        (smp_first),
    .eng_en           (eng_en),
    .bin_first_next   (bin_first_next),
    .bin_valid        (bin_valid),
    .bin_first        (bin_first),
    .bin_last         (bin_last),
    .bin_sub          (bin_sub),
    .lane_idle        (lane_idle),
    .lane_start       (lane_start),
    .lane_entry       (lane_entry),
    .alloc            (alloc),
    .entry_free       (entry_free),
    .next_entry       (next_entry),
    .integrator_empty (used == 0),
    .egress_empty     (1'b1),
    .gate_sent        (1'b0),
    .tiles_accepted   (tiles_accepted),
    .tiles_dropped    (tiles_dropped),
    .gates_sent       (gates_sent)
  );

  // Checks
  int errors = 0;
  int dispatched = 0;
  int expected_spectra = 0;
  int stalls = 0;
  int in_engine = 0;
  logic [2:0] gate_entry;
  logic [LANES-1:0] expected_start;
  bit no_lane_before;
  bit no_entry_before;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  always @(negedge clk) begin
    if (!rst) begin
      expected_start = '0;
      if (eng_en && bin_first) begin
        for (int lane = LANES - 1; lane >= 0; lane--) begin
          if (lane_idle[lane]) begin
            expected_start = '0;
            expected_start[lane] = 1'b1;
          end
        end
        if (expected_start == '0) begin
          fail("first bin presented with no idle lane");
        end
        if (bin_sub == 2'd0 && !entry_free) begin
          fail("first bin of sub-gate 0 presented with no free entry");
        end
      end
      if (lane_start !== expected_start) begin
        fail($sformatf("lane_start %b, expected %b", lane_start, expected_start));
      end
      if (alloc !== (eng_en && bin_first && bin_sub == 2'd0)) begin
        fail("alloc not with the first bin of sub-gate 0");
      end
      if (eng_en && bin_first) begin
        dispatched++;
        if (bin_sub == 2'd0 && lane_entry !== next_entry) begin
          fail("lane_entry is not the new entry");
        end
        if (bin_sub != 2'd0 && lane_entry !== gate_entry) begin
          fail("lane_entry is not the gate's entry");
        end
      end
      if (alloc) begin
        gate_entry = next_entry;
      end

      // The enable may drop only for a first bin that had nowhere to go
      if (!eng_en) begin
        stalls++;
        if (!(bin_first && (no_lane_before || (bin_sub == 2'd0 && no_entry_before)))) begin
          fail("engine stopped without cause");
        end
      end
      no_lane_before = lane_idle == '0;
      no_entry_before = !entry_free;

      // Spectra inside the engine
      if (u_sequencer.spectra_in_engine != 3'(in_engine)) begin
        fail("spectra_in_engine is wrong");
      end
      in_engine = in_engine + int'(eng_en && smp_valid && smp_first) - int'(eng_en && bin_valid && bin_last);
    end else begin
      in_engine = 0;
    end
  end

  task automatic run_stream(input int gap_percent, input int lane_min, input int lane_span, input int free_cycles, input int seed);
    int sub;
    void'($urandom(seed));
    lane_time_min = lane_min;
    lane_time_span = lane_span;
    free_time = free_cycles;
    sub = 0;
    for (int frame = 0; frame < FRAMES; frame++) begin
      frame_valid[frame] = ($urandom_range(99) >= gap_percent);
      frame_sub[frame] = sub;
      if (frame_valid[frame]) begin
        sub = (sub + 1) % 4;
        expected_spectra++;
      end
    end
    rst = 1'b1;
    repeat (5) @(negedge clk);
    rst = 1'b0;
    while (out_position < POSITIONS) begin
      @(negedge clk);
    end
    repeat (5) @(negedge clk);
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end
    if (test == "fast" || test == "all") begin
      run_stream(10, 100, 200, 60, 1);
    end
    if (test == "lanes" || test == "all") begin
      run_stream(0, 380, 100, 60, 2);
    end
    if (test == "entries" || test == "all") begin
      run_stream(20, 40, 40, 400, 3);
    end
    $display("dispatched %0d of %0d spectra, %0d stalled cycles", dispatched, expected_spectra, stalls);
    if (dispatched != expected_spectra) begin
      fail("not every spectrum was dispatched");
    end
    if (stalls == 0 && test != "fast") begin
      fail("the engine never had to stop");
    end
    if (errors == 0) begin
      $display("TEST PASS sequencer %s", test);
    end else begin
      $display("TEST FAIL sequencer %s: %0d errors", test, errors);
      $error("sequencer test failed");
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("TEST FAIL sequencer: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
