// Unit testbench of cfi_corner_turn against the model's read order
module tb_corner_turn;

  localparam int TILES = 5;
  localparam int BEATS = 512;
  localparam int SAMPLES = 2048;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         wh_valid = 1'b0;
  logic [127:0] wh_data = '0;
  logic [8:0]   wh_beat = '0;
  logic         wh_buffer = 1'b0;
  logic [7:0]   wh_tag = '0;
  logic         wh_done = 1'b0;
  logic         wh_abort = 1'b0;
  logic [1:0]   buf_free;
  logic         eng_en = 1'b0;
  logic         smp_valid;
  logic [31:0]  smp_data;
  logic         smp_first;
  logic         smp_last;
  logic [7:0]   smp_tag;
  logic [2:0]   smp_gate;
  logic [1:0]   smp_sub;
  logic         empty;

  cfi_corner_turn dut (
    .clk      (clk),
    .rst      (rst),
    .wh_valid (wh_valid),
    .wh_data  (wh_data),
    .wh_beat  (wh_beat),
    .wh_buffer(wh_buffer),
    .wh_tag   (wh_tag),
    .wh_done  (wh_done),
    .wh_abort (wh_abort),
    .buf_free (buf_free),
    .eng_en   (eng_en),
    .smp_valid(smp_valid),
    .smp_data (smp_data),
    .smp_first(smp_first),
    .smp_last (smp_last),
    .smp_tag  (smp_tag),
    .smp_gate (smp_gate),
    .smp_sub  (smp_sub),
    .empty    (empty)
  );

  always #5 clk = !clk;

  logic [127:0] beats [TILES * BEATS];
  logic [39:0]  stream [TILES * SAMPLES];
  logic [7:0]   tags [TILES];
  string        folder;

  // Expected samples, {tag, flags, data}
  logic [47:0]  expected [$];
  int           passed = 0;
  int           failed = 0;
  int           cycle = 0;
  int           enabled = 0;
  int           consumed = 0;
  int           first_cycle [$];
  int           last_cycle [$];
  logic         in_spectrum = 1'b0;
  logic         write_buffer = 1'b0;

  task automatic fail(input string text);
    $error("%s", text);
    failed++;
  endtask

  // Consumer check
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      enabled <= 0;
      in_spectrum <= 1'b0;
    end else if (eng_en) begin
      enabled <= enabled + 1;
      if (smp_valid) begin
        logic [47:0] want;
        consumed <= consumed + 1;
        if (smp_first && enabled % 64 != 0) begin
          fail($sformatf("spectrum starts off the frame grid at %0d", enabled));
        end
        if (smp_first) begin
          first_cycle.push_back(cycle);
        end
        if (smp_last && smp_gate == 3'd7 && smp_sub == 2'd3) begin
          last_cycle.push_back(cycle);
        end
        in_spectrum <= !smp_last;
        if (expected.size() == 0) begin
          fail("sample without a tile");
        end else begin
          want = expected.pop_front();
          if ({smp_tag, 1'b0, smp_gate, smp_sub, smp_last, smp_first, smp_data} !== want) begin
            fail($sformatf("sample %h, expected %h", {smp_tag, 1'b0, smp_gate, smp_sub, smp_last, smp_first, smp_data}, want));
          end else begin
            passed++;
          end
        end
      end else if (in_spectrum) begin
        fail("gap inside a spectrum");
      end
    end
  end

  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic write_tile(input int tile, input int gaps, input int abort_after);
    while (!buf_free[write_buffer]) begin
      step();
    end
    for (int beat = 0; beat < BEATS; beat++) begin
      if (beat == abort_after) begin
        wh_abort = 1'b1;
        step();
        wh_abort = 1'b0;
        return;
      end
      wh_valid = 1'b1;
      wh_data = beats[tile * BEATS + beat];
      wh_beat = 9'(beat);
      wh_buffer = write_buffer;
      wh_tag = tags[tile];
      wh_done = beat == BEATS - 1;
      step();
      wh_valid = 1'b0;
      wh_done = 1'b0;
      repeat ($urandom_range(0, gaps)) step();
    end
    for (int sample = 0; sample < SAMPLES; sample++) begin
      expected.push_back({tags[tile], stream[tile * SAMPLES + sample]});
    end
    write_buffer = !write_buffer;
  endtask

  task automatic wait_consumed(input int count);
    int limit;
    limit = 0;
    while (consumed < count && limit < 100000) begin
      step();
      limit++;
    end
    if (consumed < count) begin
      fail("engine side stalled");
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/datapath/vectors";
    end
    $readmemh({folder, "/corner_beats.hex"}, beats);
    $readmemh({folder, "/corner_stream.hex"}, stream);
    $readmemh({folder, "/corner_tags.hex"}, tags);
    void'($urandom(11));
    repeat (4) step();
    rst = 1'b0;
    step();
    if (buf_free !== 2'b11 || empty !== 1'b1) begin
      fail("buffers not free after reset");
    end

    // Both buffers filled while the engine is stopped
    write_tile(0, 0, -1);
    write_tile(1, 2, -1);
    repeat (4) step();
    if (buf_free !== 2'b00 || empty !== 1'b0) begin
      fail("buffers still free after two tiles");
    end

    // Two tiles back to back at full rate, and a dropped fill meanwhile
    eng_en = 1'b1;
    fork
      wait_consumed(2 * SAMPLES);
      begin
        write_tile(2, 1, 77);
        write_tile(2, 1, -1);
      end
    join
    if (last_cycle.size() < 2 || first_cycle.size() == 0 || last_cycle[1] - first_cycle[0] != 2 * SAMPLES - 1) begin
      fail("two full tiles did not stream without a gap");
    end

    // Random engine enable
    fork
      begin
        while (consumed < 5 * SAMPLES) begin
          eng_en = $urandom_range(0, 3) != 0;
          repeat ($urandom_range(1, 40)) step();
        end
      end
      begin
        write_tile(3, 3, -1);
        write_tile(4, 0, -1);
      end
    join
    eng_en = 1'b1;
    repeat (20) step();
    if (empty !== 1'b1 || buf_free !== 2'b11 || expected.size() != 0) begin
      fail("not empty after the last tile");
    end

    // Reset in the middle of a tile's read
    write_tile(0, 0, -1);
    wait_consumed(5 * SAMPLES + 300);
    rst = 1'b1;
    step();
    rst = 1'b0;
    expected.delete();
    write_buffer = 1'b0;
    if (smp_valid !== 1'b0 || empty !== 1'b1 || buf_free !== 2'b11) begin
      fail("reset left state behind");
    end
    write_tile(1, 0, -1);
    wait_consumed(6 * SAMPLES + 300);
    repeat (20) step();
    if (empty !== 1'b1 || expected.size() != 0) begin
      fail("not empty after the tile that followed the reset");
    end

    $display("corner_turn: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "corner turn unit test failed");
    end
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "watchdog");
  end

endmodule
