// Unit testbench of cfi_integrator and cfi_egress against the model's beats
module tb_integrator;
  import cfi_pkg::*;

  localparam int GATES_RUN = 64;

  logic                   clk = 1'b0;
  logic                   rst = 1'b1;
  logic                   alloc = 1'b0;
  logic [7:0]             alloc_tag = '0;
  logic [2:0]             alloc_gate = '0;
  logic                   entry_free;
  logic [2:0]             next_entry;
  logic [LANES-1:0]       res_valid = '0;
  logic [LANES-1:0]       res_ready;
  logic [LANES-1:0][2:0]  res_entry = '0;
  logic [LANES-1:0][33:0] res_lag0 = '0;
  logic [LANES-1:0][35:0] res_lag1_re = '0;
  logic [LANES-1:0][35:0] res_lag1_im = '0;
  logic [LANES-1:0][33:0] res_noise = '0;
  logic [LANES-1:0][33:0] res_clutter = '0;
  logic                   beat_ready;
  logic                   beat_valid;
  logic [127:0]           beat_data;
  logic [7:0]             beat_tag;
  logic                   beat_last;
  logic                   integrator_empty;
  logic                   out_valid;
  logic                   out_ready = 1'b0;
  logic [127:0]           out_data;
  logic                   out_last;
  logic [7:0]             out_tag;
  logic                   gate_sent;
  logic                   egress_empty;

  cfi_integrator dut (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .alloc      (alloc),
    .alloc_tag  (alloc_tag),
    .alloc_gate (alloc_gate),
    .entry_free (entry_free),
    .next_entry (next_entry),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_entry  (res_entry),
    .res_lag0   (res_lag0),
    .res_lag1_re(res_lag1_re),
    .res_lag1_im(res_lag1_im),
    .res_noise  (res_noise),
    .res_clutter(res_clutter),
    .beat_ready (beat_ready),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_tag   (beat_tag),
    .beat_last  (beat_last),
    .empty      (integrator_empty)
  );

  cfi_egress u_egress (
    .clk       (clk),
    .rst       (rst),
    .beat_valid(beat_valid),
    .beat_data (beat_data),
    .beat_tag  (beat_tag),
    .beat_last (beat_last),
    .beat_ready(beat_ready),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_last  (out_last),
    .out_tag   (out_tag),
    .gate_sent (gate_sent),
    .empty     (egress_empty)
  );

  always #5 clk = !clk;

  logic [847:0] vectors [GATES_RUN];
  string        folder;

  int passed = 0;
  int failed = 0;
  int sent_pulses = 0;
  int received = 0;
  int expected_gate = 0;
  int base_gate = 0;
  int cycle = 0;

  // Results handed to the lanes, each lane taking its own in order
  localparam int RESULTS = 4 * (GATES_RUN + 16);
  int result_gate [RESULTS];
  int result_sub [RESULTS];
  int result_entry [RESULTS];
  int result_lane [RESULTS];
  bit result_done [RESULTS];
  int results = 0;
  int lane_wait [LANES];

  task automatic fail(input string text);
    $error("%s", text);
    failed++;
  endtask

  function automatic logic [35:0] field(input int gate, input int sub, input int index);
    return vectors[gate][847 - 180 * sub - 36 * index -: 36];
  endfunction

  // Result port checks: lowest lane first, one a cycle
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      if ((res_ready & ~res_valid) != '0 || $countones(res_ready) > 1) begin
        fail($sformatf("res_ready %b for res_valid %b", res_ready, res_valid));
      end
      if (res_ready != '0 && ((res_ready - 1'b1) & res_valid) != '0) begin
        fail("a higher lane taken before a lower one");
      end
      if (gate_sent) begin
        sent_pulses <= sent_pulses + 1;
      end
    end
  end

  // Egress check, with out_valid held until taken
  logic         valid_before = 1'b0;
  logic         ready_before = 1'b0;
  logic [143:0] beat_before;

  always @(posedge clk) begin
    if (!rst && valid_before && !ready_before && (!out_valid || {out_tag, out_last, out_data} !== beat_before)) begin
      fail("egress beat changed before it was taken");
    end
    if (!rst && out_valid && out_ready) begin
      int gate;
      gate = expected_gate;
      if (out_data !== vectors[gate % GATES_RUN][127:0] || out_tag !== 8'(gate / 8)
          || out_last !== (gate % 8 == 7)) begin
        fail($sformatf("gate %0d: %h tag %h last %b, expected %h", gate, out_data, out_tag, out_last,
                       vectors[gate % GATES_RUN][127:0]));
      end else begin
        passed++;
      end
      expected_gate <= expected_gate + 1;
      received <= received + 1;
    end
    valid_before <= out_valid && !rst;
    ready_before <= out_ready;
    beat_before <= {out_tag, out_last, out_data};
  end

  task automatic step();
    @(posedge clk);
    #1;
  endtask

  // Lanes present results after a random delay and hold them until taken
  task automatic run_lanes(input int until_gate);
    while (expected_gate < until_gate) begin
      logic [LANES-1:0] taken;
      @(negedge clk);
      taken = res_valid & res_ready;
      step();
      for (int lane = 0; lane < LANES; lane++) begin
        if (taken[lane]) begin
          res_valid[lane] = 1'b0;
          lane_wait[lane] = $urandom_range(0, 300);
        end else if (lane_wait[lane] > 0) begin
          lane_wait[lane]--;
        end else if (!res_valid[lane]) begin
          for (int index = 0; index < results; index++) begin
            if (!res_valid[lane] && !result_done[index] && result_lane[index] == lane) begin
              int gate;
              int sub;
              gate = result_gate[index] % GATES_RUN;
              sub = result_sub[index];
              result_done[index] = 1'b1;
              res_valid[lane] = 1'b1;
              res_entry[lane] = 3'(result_entry[index]);
              res_lag0[lane] = 34'(field(gate, sub, 0));
              res_lag1_re[lane] = field(gate, sub, 1);
              res_lag1_im[lane] = field(gate, sub, 2);
              res_noise[lane] = 34'(field(gate, sub, 3));
              res_clutter[lane] = 34'(field(gate, sub, 4));
            end
          end
        end
      end
    end
  endtask

  // The sequencer allocates gates in order and spreads their spectra over lanes
  task automatic dispatch(input int first_gate, input int count);
    for (int gate = first_gate; gate < first_gate + count; gate++) begin
      int entry;
      while (!entry_free) begin
        step();
      end
      alloc = 1'b1;
      alloc_tag = 8'(gate / 8);
      alloc_gate = 3'(gate % 8);
      entry = int'(next_entry);
      step();
      alloc = 1'b0;
      for (int sub = 0; sub < 4; sub++) begin
        result_gate[results] = gate;
        result_sub[results] = sub;
        result_entry[results] = entry;
        result_lane[results] = $urandom_range(0, LANES - 1);
        result_done[results] = 1'b0;
        results++;
      end
      repeat ($urandom_range(0, 120)) step();
    end
  endtask

  task automatic drive_ready(input int until_gate);
    while (expected_gate < until_gate) begin
      out_ready = $urandom_range(0, 2) != 0;
      repeat ($urandom_range(1, $urandom_range(0, 3) == 0 ? 600 : 20)) step();
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/datapath/vectors";
    end
    $readmemh({folder, "/integrator.hex"}, vectors);
    void'($urandom(3));
    for (int lane = 0; lane < LANES; lane++) begin
      lane_wait[lane] = 0;
    end
    out_ready = 1'b1;
    repeat (4) step();
    if (out_valid !== 1'b0) begin
      fail("out_valid high in reset");
    end
    rst = 1'b0;

    fork
      dispatch(0, GATES_RUN);
      run_lanes(GATES_RUN);
      drive_ready(GATES_RUN);
    join
    out_ready = 1'b1;
    repeat (4) step();
    if (!integrator_empty || !egress_empty || sent_pulses != GATES_RUN || received != GATES_RUN) begin
      fail($sformatf("end state: empty %b %b, sent %0d, received %0d", integrator_empty, egress_empty,
                     sent_pulses, received));
    end

    // Reset with gates in the table and a beat at the port
    out_ready = 1'b0;
    dispatch(0, 3);
    fork
      run_lanes(1);
      begin
        repeat (2000) step();
      end
    join_any
    disable fork;
    rst = 1'b1;
    res_valid = '0;
    results = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_wait[lane] = 0;
    end
    repeat (2) step();
    if (out_valid !== 1'b0) begin
      fail("out_valid high during reset");
    end
    rst = 1'b0;
    if (!integrator_empty || !egress_empty || next_entry !== 3'd0 || !entry_free) begin
      fail("reset left entries behind");
    end
    expected_gate = 8;
    out_ready = 1'b1;
    fork
      dispatch(8, 8);
      run_lanes(16);
    join

    $display("integrator: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "integrator unit test failed");
    end
    $finish;
  end

  initial begin
    #10ms;
    $fatal(1, "watchdog");
  end

endmodule
