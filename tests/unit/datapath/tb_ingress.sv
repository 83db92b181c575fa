// Unit testbench of cfi_ingress against the model's framing
module tb_ingress;

  localparam int MAX_BEATS = 8192;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         rst;
  logic         rst_next;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [127:0] in_data = '0;
  logic         in_last = 1'b0;
  logic [7:0]   in_tag = '0;
  logic         hold = 1'b0;
  logic [1:0]   buf_free = 2'b11;
  logic         wr_valid;
  logic [127:0] wr_data;
  logic [8:0]   wr_beat;
  logic         wr_buffer;
  logic [7:0]   wr_tag;
  logic         wr_done;
  logic         wr_abort;
  logic         tile_error;
  logic         tile_accepted;
  logic         busy;

  cfi_reset_sync #(.HOLD_CYCLES(4)) u_reset_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .rst     (rst),
    .rst_next(rst_next)
  );

  cfi_ingress dut (
    .clk          (clk),
    .rst          (rst),
    .rst_next     (rst_next),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_data      (in_data),
    .in_last      (in_last),
    .in_tag       (in_tag),
    .hold         (hold),
    .buf_free     (buf_free),
    .wr_valid     (wr_valid),
    .wr_data      (wr_data),
    .wr_beat      (wr_beat),
    .wr_buffer    (wr_buffer),
    .wr_tag       (wr_tag),
    .wr_done      (wr_done),
    .wr_abort     (wr_abort),
    .tile_error   (tile_error),
    .tile_accepted(tile_accepted),
    .busy         (busy)
  );

  always #5 clk = !clk;

  logic [139:0] beats [MAX_BEATS];
  logic [151:0] events [MAX_BEATS];
  logic [31:0]  counts [4];
  string        folder;
  string        test;

  int passed = 0;
  int failed = 0;
  int event_index = 0;
  int errors = 0;
  int accepted = 0;
  int sent = 0;
  int total = 0;
  bit checking = 1'b1;

  task automatic fail(input string text);
    $error("%s", text);
    failed++;
  endtask

  // Model of the framing state of accepted beats, for the boundary checks
  int  position = 0;
  bit  discard = 1'b0;
  bit  buffer = 1'b0;
  bit  hold_before = 1'b1;
  bit  rst_before = 1'b0;
  logic [1:0] free_before = 2'b00;

  always @(posedge clk) begin
    if (rst_before && in_ready !== 1'b0) begin
      fail("in_ready high in the cycle after a reset edge");
    end
    if (rst === 1'b1 && in_ready !== 1'b0) begin
      fail($sformatf("in_ready %b in a cycle with rst high", in_ready));
    end
    if (rst === 1'b1 && in_valid && in_ready) begin
      fail("beat taken at an edge with rst high");
    end
    if (!rst && in_valid && in_ready) begin
      if (!discard && position == 0) begin
        if (hold_before) begin
          fail("beat 0 taken while hold was high at a tile boundary");
        end
        if (!free_before[buffer]) begin
          fail("beat 0 taken into a buffer that was not free");
        end
      end
      if (discard) begin
        discard = !in_last;
      end else if (position == 511) begin
        position = 0;
        if (in_last) begin
          buffer = !buffer;
        end else begin
          discard = 1'b1;
        end
      end else if (in_last) begin
        position = 0;
      end else begin
        position++;
      end
    end
    if (rst) begin
      position = 0;
      discard = 1'b0;
      buffer = 1'b0;
    end
    hold_before = hold;
    rst_before = rst;
    free_before = buf_free;
  end

  // Output check
  always @(posedge clk) begin
    if (!rst) begin
      errors <= errors + int'(tile_error);
      accepted <= accepted + int'(tile_accepted);
    end
    if (!rst && checking && (wr_valid || wr_abort)) begin
      if (event_index >= total) begin
        fail("unexpected write");
      end else if ({wr_buffer, wr_abort, wr_done, wr_valid, 3'b000, wr_beat, wr_tag, wr_data} !== events[event_index]) begin
        fail($sformatf("event %0d: %h, expected %h", event_index,
                       {wr_buffer, wr_abort, wr_done, wr_valid, 3'b000, wr_beat, wr_tag, wr_data}, events[event_index]));
      end else begin
        passed++;
      end
      event_index <= event_index + 1;
    end
  end

  // Corner-turn stand-in: a buffer stays full for a while after its tile
  always @(posedge clk) begin
    if (!rst && wr_done) begin
      fork
        begin
          automatic int which = int'(wr_buffer);
          #1;
          buf_free[which] = 1'b0;
          repeat ($urandom_range(200, 1500)) @(posedge clk);
          #1;
          buf_free[which] = 1'b1;
        end
      join_none
    end
  end

  task automatic step();
    @(posedge clk);
    #1;
  endtask

  // A beat goes in at the edge after a cycle with in_ready high
  task automatic offer(input logic last, input logic [7:0] tag, input logic [127:0] data);
    bit taken;
    in_valid = 1'b1;
    in_last = last;
    in_tag = tag;
    in_data = data;
    do begin
      @(negedge clk);
      taken = in_ready;
      step();
    end while (!taken);
    in_valid = 1'b0;
    sent++;
  endtask

  task automatic wait_idle();
    in_valid = 1'b0;
    in_last = 1'b0;
    hold = 1'b0;
    wait (buf_free == 2'b11);
    repeat (4) step();
  endtask

  // A tile of count beats whose in_last comes early, or late after a discard,
  // with hold raised before beat hold_at. Beat 0 of the next tile then waits
  // at the pin while hold stays high.
  task automatic misframed_hold(input int count, input int hold_at);
    int errors_before;
    int accepted_before;
    bit next_buffer;

    wait_idle();
    checking = 1'b0;
    errors_before = errors;
    accepted_before = accepted;
    for (int index = 0; index < count; index++) begin
      if (index == hold_at) begin
        hold = 1'b1;
      end
      offer(index == count - 1, 8'h3c, 128'(index + 2000));
    end

    in_valid = 1'b1;
    in_last = 1'b0;
    in_tag = 8'hc3;
    in_data = 128'(3000);
    for (int cycle = 0; cycle < 40; cycle++) begin
      @(negedge clk);
      if (in_ready !== 1'b0) begin
        fail($sformatf("in_ready high %0d cycles after a misframed end of %0d beats with hold high", cycle, count));
      end
      step();
    end
    if (errors != errors_before + 1) begin
      fail($sformatf("misframed tile of %0d beats counted %0d times", count, errors - errors_before));
    end

    next_buffer = buffer;
    event_index = 0;
    total = 512;
    for (int index = 0; index < 512; index++) begin
      events[index] = {next_buffer, 1'b0, index == 511, 1'b1, 3'b000, 9'(index), 8'hc3, 128'(index + 3000)};
    end
    checking = 1'b1;
    hold = 1'b0;
    for (int index = 0; index < 512; index++) begin
      offer(index == 511, index == 0 ? 8'hc3 : 8'h00, 128'(index + 3000));
    end
    repeat (4) step();
    if (event_index != 512 || accepted != accepted_before + 1 || busy) begin
      fail($sformatf("tile after a misframed end of %0d beats: %0d events, %0d tiles", count, event_index,
                     accepted - accepted_before));
    end
  endtask

  // Pin reset dropped between edges in mid-tile with in_valid held high. The
  // beat offered in the first cycle of the reset is beat 0 of a new tile, so a
  // beat lost there also shows up in the written tile.
  int live_resets = 0;

  task automatic reset_in_stream(input int cut, input int low_cycles, input int phase);
    int index;
    bit taken;
    bit live;

    wait_idle();
    checking = 1'b0;
    for (index = 0; index < cut; index++) begin
      offer(1'b0, 8'h77, 128'(index));
    end

    fork
      begin
        repeat (phase) #1;
        rst_n = 1'b0;
        repeat (low_cycles) @(posedge clk);
        repeat (phase) #1;
        rst_n = 1'b1;
      end
    join_none
    in_valid = 1'b1;
    live = 1'b0;
    while (rst !== 1'b1) begin
      in_data = 128'(index);
      @(negedge clk);
      taken = in_ready;
      step();
      live = taken;
      if (taken) begin
        index++;
      end
    end
    if (live) begin
      live_resets++;
    end

    event_index = 0;
    total = 512;
    for (int beat = 0; beat < 512; beat++) begin
      events[beat] = {1'b0, 1'b0, beat == 511, 1'b1, 3'b000, 9'(beat), 8'h96, 128'(beat + 5000)};
    end
    checking = 1'b1;

    // Release timing: low in the first cycle after rst falls, high in the next
    fork
      begin
        @(negedge rst);
        @(negedge clk);
        if (in_ready !== 1'b0) begin
          fail("in_ready high in the first cycle after the reset");
        end
        @(negedge clk);
        if (in_ready !== 1'b1) begin
          fail("in_ready still low in the second cycle after the reset");
        end
      end
    join_none
    for (int beat = 0; beat < 512; beat++) begin
      offer(beat == 511, beat == 0 ? 8'h96 : 8'h00, 128'(beat + 5000));
    end
    repeat (4) step();
    if (event_index != 512 || busy) begin
      fail($sformatf("tile after a reset at beat %0d not written in full (%0d events)", cut, event_index));
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/datapath/vectors";
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end
    $readmemh({folder, "/ingress_in.hex"}, beats);
    $readmemh({folder, "/ingress_out.hex"}, events);
    $readmemh({folder, "/ingress_count.hex"}, counts);
    total = int'(counts[1]);
    void'($urandom(5));

    // Reset with hold high, then hold falls as after a configuration load
    hold = 1'b1;
    in_valid = 1'b1;
    repeat (4) step();
    rst_n = 1'b1;
    while (rst !== 1'b0) begin
      step();
    end
    repeat (10) step();
    if (in_ready !== 1'b0) begin
      fail("in_ready high while hold is high after reset");
    end
    in_valid = 1'b0;
    hold = 1'b0;

    if (test == "framing" || test == "all") begin
      fork
        begin
          for (int index = 0; index < int'(counts[0]); index++) begin
            offer(beats[index][136], beats[index][135:128], beats[index][127:0]);
            if ($urandom_range(0, 7) == 0) begin
              repeat ($urandom_range(1, 5)) step();
            end
          end
        end
        begin
          while (sent < int'(counts[0])) begin
            repeat ($urandom_range(100, 3000)) step();
            hold = 1'b1;
            repeat ($urandom_range(1, 700)) step();
            hold = 1'b0;
          end
        end
      join
      hold = 1'b0;
      repeat (4) step();
      if (event_index != total || errors != int'(counts[2]) || accepted != int'(counts[3]) || busy) begin
        fail($sformatf("events %0d of %0d, errors %0d of %0d, tiles %0d of %0d, busy %b", event_index, total,
                       errors, counts[2], accepted, counts[3], busy));
      end

      // Reset in mid-tile, with a beat waiting at the pin when it ends
      checking = 1'b0;
      wait (buf_free == 2'b11);
      step();
      for (int index = 0; index < 20; index++) begin
        offer(1'b0, 8'h5a, 128'(index));
      end
      in_valid = 1'b1;
      rst_n = 1'b0;
      repeat (3) step();
      rst_n = 1'b1;
      while (rst !== 1'b1) begin
        step();
      end
      event_index = 0;
      total = 512;
      for (int index = 0; index < 512; index++) begin
        events[index] = {1'b0, 1'b0, index == 511, 1'b1, 3'b000, 9'(index), 8'ha5, 128'(index + 1000)};
      end
      checking = 1'b1;
      for (int index = 0; index < 512; index++) begin
        offer(index == 511, index == 0 ? 8'ha5 : 8'h00, 128'(index + 1000));
      end
      repeat (4) step();
      if (event_index != 512 || busy) begin
        fail("tile after the reset not written in full");
      end
    end

    // Early in_last, and 512 beats without in_last then an in_last, each with
    // hold high over the end of the tile
    if (test == "misframed_hold" || test == "all") begin
      misframed_hold(100, 20);
      misframed_hold(400, 399);
      misframed_hold($urandom_range(101, 399), 50);
      misframed_hold(513, 20);
      misframed_hold(512 + $urandom_range(2, 40), 511);
      misframed_hold(530, 529);
      $display("ingress misframed_hold: 6 misframed tiles ended under hold");
    end

    // Core reset from the pin through the reset synchronizer
    if (test == "core_reset" || test == "all") begin
      for (int trial = 0; trial < 6; trial++) begin
        reset_in_stream($urandom_range(20, 400), 3 + trial, 1 + trial);
      end
      if (live_resets != 6) begin
        fail($sformatf("only %0d of 6 resets came while beats were being taken", live_resets));
      end
      $display("ingress core_reset: %0d of 6 resets came while beats were being taken", live_resets);
    end

    $display("ingress: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "ingress unit test failed");
    end
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "watchdog");
  end

endmodule
