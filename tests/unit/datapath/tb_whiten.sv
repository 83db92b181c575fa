// Unit testbench of cfi_whiten against the model's vectors
module tb_whiten;

  localparam int VECTORS = 1024;
  localparam int GROUP = 64;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic [255:0] cfg_coef = '0;
  logic         wr_valid = 1'b0;
  logic [127:0] wr_data = '0;
  logic [8:0]   wr_beat = '0;
  logic         wr_buffer = 1'b0;
  logic [7:0]   wr_tag = '0;
  logic         wr_done = 1'b0;
  logic         wr_abort = 1'b0;
  logic         wh_valid;
  logic [127:0] wh_data;
  logic [8:0]   wh_beat;
  logic         wh_buffer;
  logic [7:0]   wh_tag;
  logic         wh_done;
  logic         wh_abort;
  logic         busy;

  cfi_whiten dut (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (1'b0),
    .cfg_coef (cfg_coef),
    .wr_valid (wr_valid),
    .wr_data  (wr_data),
    .wr_beat  (wr_beat),
    .wr_buffer(wr_buffer),
    .wr_tag   (wr_tag),
    .wr_done  (wr_done),
    .wr_abort (wr_abort),
    .wh_valid (wh_valid),
    .wh_data  (wh_data),
    .wh_beat  (wh_beat),
    .wh_buffer(wh_buffer),
    .wh_tag   (wh_tag),
    .wh_done  (wh_done),
    .wh_abort (wh_abort),
    .busy     (busy)
  );

  always #5 clk = !clk;

  logic [511:0] vectors [VECTORS];
  string        folder;

  // Expected outputs, in order: {abort, valid, done, buffer, tag, beat, data}
  logic [148:0] expected [$];
  int           passed = 0;
  int           failed = 0;
  int           gated_edges = 0;

  always @(posedge dut.gated_clk) begin
    gated_edges <= gated_edges + 1;
  end

  // Output check
  always @(posedge clk) begin
    if (!rst && (wh_valid || wh_abort)) begin
      if (expected.size() == 0) begin
        $error("unexpected output beat");
        failed++;
      end else begin
        logic [148:0] want;
        want = expected.pop_front();
        if ({wh_abort, wh_valid, wh_valid && wh_done, wh_buffer, wh_tag, wh_beat, wh_valid ? wh_data : 128'd0}
            !== want) begin
          $error("output %h, expected %h", {wh_abort, wh_valid, wh_done, wh_buffer, wh_tag, wh_beat, wh_data}, want);
          failed++;
        end else begin
          passed++;
        end
      end
    end
  end

  // Inputs change 1 time unit after the edge, clear of the sampling edge
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic send(input int index, input bit abort);
    wr_valid = !abort;
    wr_abort = abort;
    wr_data = vectors[index][255:128];
    wr_beat = 9'($urandom);
    wr_buffer = 1'($urandom);
    wr_tag = 8'($urandom);
    wr_done = 1'($urandom);
    expected.push_back({abort, !abort, !abort && wr_done, wr_buffer, wr_tag, wr_beat,
                        abort ? 128'd0 : vectors[index][127:0]});
    step();
    wr_valid = 1'b0;
    wr_abort = 1'b0;
  endtask

  task automatic drain();
    repeat (8) step();
    if (busy || expected.size() != 0) begin
      $error("pipeline not empty after a drain");
      failed++;
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/datapath/vectors";
    end
    $readmemh({folder, "/whiten.hex"}, vectors);
    void'($urandom(7));
    repeat (4) step();
    rst = 1'b0;

    for (int index = 0; index < VECTORS; index++) begin
      if (index % GROUP == 0) begin
        drain();
        cfg_coef = vectors[index][511:256];
        step();
      end
      if ($urandom_range(0, 9) == 0) begin
        send(index, 1'b1);
      end
      send(index, 1'b0);
      repeat ($urandom_range(0, 1) * $urandom_range(0, 3)) step();
    end
    drain();

    // The clock gate stays closed while idle
    begin
      int edges_before;
      edges_before = gated_edges;
      repeat (20) step();
      if (gated_edges != edges_before) begin
        $error("gated clock ran while idle");
        failed++;
      end
    end

    // Reset in mid-traffic drops every beat in flight
    for (int index = VECTORS - 3; index < VECTORS; index++) begin
      send(index, 1'b0);
    end
    rst = 1'b1;
    expected.delete();
    repeat (3) step();
    rst = 1'b0;
    send(VECTORS - 1, 1'b0);
    drain();

    $display("whiten: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "whiten unit test failed");
    end
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "watchdog");
  end

endmodule
