// Unit testbench of cfi_ingress against the model's framing
module tb_ingress;

  localparam int MAX_BEATS = 8192;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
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

  cfi_ingress dut (
    .clk          (clk),
    .rst          (rst),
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
  bit  regular = 1'b1;
  bit  hold_before = 1'b1;
  bit  rst_before = 1'b0;
  logic [1:0] free_before = 2'b00;

  always @(posedge clk) begin
    if (rst_before && in_ready !== 1'b0) begin
      fail("in_ready high in the cycle after a reset edge");
    end
    if (!rst && in_valid && in_ready) begin
      if (!discard && position == 0 && regular) begin
        if (hold_before) begin
          fail("beat 0 taken while hold was high at a tile boundary");
        end
        if (!free_before[buffer]) begin
          fail("beat 0 taken into a buffer that was not free");
        end
      end
      regular = 1'b0;
      if (discard) begin
        discard = !in_last;
      end else if (position == 511) begin
        position = 0;
        if (in_last) begin
          buffer = !buffer;
          regular = 1'b1;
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
      regular = 1'b1;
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

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/datapath/vectors";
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
    rst = 1'b0;
    repeat (10) step();
    if (in_ready !== 1'b0) begin
      fail("in_ready high while hold is high after reset");
    end
    in_valid = 1'b0;
    hold = 1'b0;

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
    rst = 1'b1;
    repeat (3) step();
    rst = 1'b0;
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
