// Unit testbench of cfi_lane against the vectors of model/lane.py
module tb_lane;

  localparam int WORDS = 72;
  localparam int MAX_CASES = 1000;

  logic        clk = 1'b0;
  logic        rst;
  logic        eng_en;
  logic        bin_valid;
  logic        bin_first;
  logic        bin_last;
  logic [5:0]  bin_index;
  logic [27:0] bin_power;
  logic        start;
  logic [2:0]  entry;
  logic [2:0]  cfg_w0;
  logic [3:0]  cfg_m;
  logic [7:0]  cfg_margin;
  logic [7:0]  cfg_frac;
  logic        idle;
  logic        res_valid;
  logic        res_ready;
  logic [2:0]  res_entry;
  logic [33:0] res_lag0;
  logic [35:0] res_lag1_re;
  logic [35:0] res_lag1_im;
  logic [33:0] res_noise;
  logic [33:0] res_clutter;

  always #500 clk = ~clk;

  cfi_lane dut (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .eng_en     (eng_en),
    .bin_valid  (bin_valid),
    .bin_first  (bin_first),
    .bin_last   (bin_last),
    .bin_index  (bin_index),
    .bin_power  (bin_power),
    .start      (start),
    .entry      (entry),
    .tag        (8'd0),
    .gate       (3'd0),
    .sub        (2'd0),
    .cfg_w0     (cfg_w0),
    .cfg_m      (cfg_m),
    .cfg_margin (cfg_margin),
    .cfg_frac   (cfg_frac),
    .idle       (idle),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_entry  (res_entry),
    .res_lag0   (res_lag0),
    .res_lag1_re(res_lag1_re),
    .res_lag1_im(res_lag1_im),
    .res_noise  (res_noise),
    .res_clutter(res_clutter)
  );

  logic [63:0] vectors [0:WORDS * MAX_CASES - 1];
  int          cases;
  int          passed;
  int          failed;
  int          cycle;
  int          worst_margin;

  always @(posedge clk) cycle <= cycle + 1;

  // Inputs change on the falling edge, clear of the gated clock.
  task automatic idle_bus();
    eng_en = 1'b1;
    bin_valid = 1'b0;
    bin_first = 1'b0;
    bin_last = 1'b0;
    start = 1'b0;
  endtask

  // A bin of another lane's spectrum
  task automatic foreign_bin();
    eng_en = ($urandom_range(3) != 0);
    bin_valid = 1'b1;
    bin_first = ($urandom_range(63) == 0);
    bin_last = ($urandom_range(63) == 0);
    bin_index = 6'($urandom);
    bin_power = 28'($urandom);
    start = 1'b0;
  endtask

  task automatic fail(input int number, input string text);
    $display("FAIL case %0d: %s", number, text);
    failed++;
  endtask

  // One spectrum: load with optional gaps, run, check and take the result
  task automatic run_case(input int number, input int gap_percent, input bit check_time);
    int          base;
    logic [63:0] settings;
    int          first_cycle;
    int          latency;
    int          width;
    int          bound;
    bit          bad;
    base = number * WORDS;
    settings = vectors[base];
    cfg_w0 = settings[2:0];
    cfg_m = settings[6:3];
    cfg_margin = settings[14:7];
    cfg_frac = settings[22:15];
    entry = settings[29:27];

    while (idle !== 1'b1) begin
      @(negedge clk);
    end

    // load
    first_cycle = 0;
    for (int position = 0; position < 64; position++) begin
      while ((position > 0) && ($urandom_range(99) < gap_percent)) begin
        foreign_bin();
        eng_en = 1'b0;
        @(negedge clk);
      end
      eng_en = 1'b1;
      bin_valid = 1'b1;
      bin_first = (position == 0);
      bin_last = (position == 63);
      bin_index = vectors[base + 1 + position][33:28];
      bin_power = vectors[base + 1 + position][27:0];
      start = (position == 0);
      if (position == 0) begin
        first_cycle = cycle;
      end
      @(negedge clk);
    end

    // other lanes' bins go by while this one works
    while (res_valid !== 1'b1) begin
      if ($urandom_range(1) == 0) begin
        foreign_bin();
      end else begin
        idle_bus();
      end
      if (idle !== 1'b0) begin
        fail(number, "idle while busy");
        return;
      end
      if (cycle - first_cycle > 2000) begin
        fail(number, "no result");
        return;
      end
      @(negedge clk);
    end
    latency = cycle - first_cycle;
    idle_bus();

    // result, held for a while before it is taken
    repeat ($urandom_range(3)) begin
      @(negedge clk);
    end
    bad = 0;
    if (res_valid !== 1'b1) begin
      bad = 1;
    end
    if (res_entry !== settings[29:27]) begin
      bad = 1;
    end
    if (res_lag0 !== vectors[base + 65][33:0]) begin
      bad = 1;
    end
    if (res_lag1_re !== vectors[base + 66][35:0]) begin
      bad = 1;
    end
    if (res_lag1_im !== vectors[base + 67][35:0]) begin
      bad = 1;
    end
    if (res_noise !== vectors[base + 68][33:0]) begin
      bad = 1;
    end
    if (res_clutter !== vectors[base + 69][33:0]) begin
      bad = 1;
    end
    width = int'(vectors[base + 70][3:0]);
    bound = 420 + 8 * width;
    if ($test$plusargs("verbose")) begin
      $display("case %0d: %0d passes, W %0d, %0d cycles, gaps %0d%%", number, vectors[base + 70][7:4],
               width, latency, gap_percent);
    end
    if (check_time && (latency > bound)) begin
      fail(number, $sformatf("%0d cycles, limit %0d", latency, bound));
    end else if (bad) begin
      fail(number, $sformatf("lag0 %h/%h re %h/%h im %h/%h noise %h/%h clutter %h/%h entry %0d",
                             res_lag0, vectors[base + 65][33:0], res_lag1_re, vectors[base + 66][35:0],
                             res_lag1_im, vectors[base + 67][35:0], res_noise, vectors[base + 68][33:0],
                             res_clutter, vectors[base + 69][33:0], res_entry));
    end else begin
      passed++;
    end
    if (check_time && (bound - latency < worst_margin)) begin
      worst_margin = bound - latency;
    end

    res_ready = 1'b1;
    @(negedge clk);
    res_ready = 1'b0;
    if ((res_valid !== 1'b0) || (idle !== 1'b1)) begin
      fail(number, "result not released");
    end
  endtask

  initial begin
    string path;
    int    interrupted;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "lane_vectors.hex";
    end
    if (!$value$plusargs("cases=%d", cases)) begin
      cases = 300;
    end
    $readmemh(path, vectors);
    passed = 0;
    failed = 0;
    cycle = 0;
    worst_margin = 1000;
    res_ready = 1'b0;
    idle_bus();
    cfg_w0 = 3'd1;
    cfg_m = 4'd2;
    cfg_margin = 8'd0;
    cfg_frac = 8'd0;
    entry = 3'd0;
    bin_index = 6'd0;
    bin_power = 28'd0;
    rst = 1'b1;
    repeat (4) begin
      @(negedge clk);
    end
    rst = 1'b0;
    @(negedge clk);
    if ((idle !== 1'b1) || (res_valid !== 1'b0)) begin
      fail(-1, "not idle after reset");
    end

    for (int number = 0; number < cases; number++) begin
      // every third case runs without gaps and is held to the cycle limit
      run_case(number, (number % 3 == 0) ? 0 : 1 + (number % 40), number % 3 == 0);

      // a reset in mid-run, then a spectrum in the first cycle after it
      if (number == 20) begin
        interrupted = number + 1;
        fork
          run_case(interrupted, 0, 1'b0);
        join_none
        repeat (150) begin
          @(negedge clk);
        end
        disable fork;
        rst = 1'b1;
        idle_bus();
        res_ready = 1'b0;
        @(negedge clk);
        rst = 1'b0;
        if ((idle !== 1'b1) || (res_valid !== 1'b0)) begin
          fail(interrupted, "not idle after reset");
        end
      end
    end

    $display("lane unit test: %0d cases, worst cycle margin %0d", cases, worst_margin);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "lane unit test failed");
    end
    $finish;
  end

endmodule
