// Self-checking top-level testbench of the slice. It sends tiles from
// tests/cases, drives the register ring as the host of a chain that holds this
// one slice, and compares every result beat with the model's vectors for the
// settings in force.
module imphal_cfi_tb;
  import cfi_tb_pkg::*;

  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_PHASE_NS = 3.7;
  localparam int RESET_SETTLE = 5;
  localparam int RESET_RELEASE = 18;
  localparam int RING_RESET_SETTLE = 5;
  localparam int RING_RESET_RELEASE = 4;
  localparam int MAX_FAILURES = 10;

  // Ports
  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         in_valid;
  logic         in_ready;
  logic [127:0] in_data;
  logic         in_last;
  logic [7:0]   in_tag;
  logic         out_valid;
  logic         out_ready;
  logic [127:0] out_data;
  logic         out_last;
  logic [7:0]   out_tag;
  logic [7:0]   ring_in_data;
  logic         ring_in_frame;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  imphal_cfi dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_last       (in_last),
    .in_tag        (in_tag),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_last      (out_last),
    .out_tag       (out_tag),
    .ring_in_data  (ring_in_data),
    .ring_in_frame (ring_in_frame),
    .ring_out_data (ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Vectors
  logic [127:0] tile_mem [TILES * TILE_BEATS + 1];
  logic [15:0]  config_mem [CONFIGS * CONFIG_WORDS + 1];
  logic [127:0] expected_mem [TILES * CONFIGS * GATES + 1];
  logic [127:0] timing_mem [TILES * CONFIGS + HELD_LINES + 1];

  // Run state. Variables that other processes change are initialized where
  // they are declared, because Verilator treats an assignment at the top of an
  // initial block as a constant across the block's later waits.
  string       test_name;
  int          seed;
  real         period_ns;
  longint      cycle = 0;
  longint      watchdog_cycles = 100000;
  int          failures = 0;
  logic [31:0] main_random;
  logic [31:0] core_random;
  logic [31:0] ring_random;

  // Failures and the end of a run
  task automatic finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures in run %s", failures, test_name);
    end
    $finish(0);
  endtask

  task automatic fail(string text);
    failures++;
    $display("BENCH FAIL at cycle %0d: %s", cycle, text);
    if (failures >= MAX_FAILURES) begin
      finish_run();
    end
  endtask

  function automatic int main_below(int limit);
    main_random = next_random(main_random);
    return int'(main_random % limit);
  endfunction

  function automatic int core_below(int limit);
    core_random = next_random(core_random);
    return int'(core_random % limit);
  endfunction

  // Clocks
  initial begin
    period_ns = 0.9;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The ring clock starts at an unrelated phase
  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE_NS);
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // Settings bookkeeping

  // Generation g is the g-th set of settings that the core may load; gen_config
  // gives its vector set. A tile may use any generation from gen_floor (known
  // to be loaded) to the newest committed one.
  int          gen_config[$];
  int          gen_floor = 0;
  int          last_gen = 0;
  bit          reload_waiting = 1'b0;
  logic [31:0] ring_image [256];
  bit          ring_written;

  function automatic logic [31:0] config_value(int cfg, logic [7:0] address);
    int base;
    int entry;
    base = cfg * CONFIG_WORDS;
    if (address >= REG_COEF && address < REG_COEF + COEF_REGS) begin
      entry = 2 * int'(address - REG_COEF);
      return {config_mem[base + entry + 1], config_mem[base + entry]};
    end
    if (address >= REG_WINDOW && address < REG_WINDOW + WINDOW_REGS) begin
      entry = 16 + 2 * int'(address - REG_WINDOW);
      return {config_mem[base + entry + 1], config_mem[base + entry]};
    end
    if (address == REG_SHIFT) begin
      return {27'd0, config_mem[base + 48][4:0]};
    end
    if (address == REG_LANE) begin
      return {config_mem[base + 52][7:0], config_mem[base + 51][7:0], 4'd0,
              config_mem[base + 50][3:0], 5'd0, config_mem[base + 49][2:0]};
    end
    return 32'd0;
  endfunction

  function automatic bit is_config_register(logic [7:0] address);
    return address == REG_SHIFT || address == REG_LANE ||
           (address >= REG_COEF && address < REG_COEF + COEF_REGS) ||
           (address >= REG_WINDOW && address < REG_WINDOW + WINDOW_REGS);
  endfunction

  function automatic logic [31:0] register_mask(logic [7:0] address);
    case (address)
      REG_SHIFT: return 32'h0000_001f;
      REG_LANE: return 32'hffff_0f07;
      default: return 32'hffff_ffff;
    endcase
  endfunction

  function automatic int image_config();
    bit same;
    for (int cfg = 0; cfg < CONFIGS; cfg++) begin
      same = 1'b1;
      for (int address = 0; address < 256; address++) begin
        if (is_config_register(8'(address)) && ring_image[address] != config_value(cfg, 8'(address))) begin
          same = 1'b0;
        end
      end
      if (same) begin
        return cfg;
      end
    end
    return -1;
  endfunction

  function automatic void ring_defaults();
    for (int address = 0; address < 256; address++) begin
      ring_image[address] = config_value(CFG_DEFAULT, 8'(address));
    end
    ring_written = 1'b0;
  endfunction

  // Core reset tracking and port checks

  int     reset_age = 0;
  int     released_age = 0;
  bit     core_armed = 1'b0;
  bit     core_configured = 1'b0;
  bit     ready_drop_due = 1'b0;
  int     core_resets = 0;
  bit     in_reset_window = 1'b0;
  logic   last_out_valid = 1'b0;
  logic   last_out_ready = 1'b0;
  logic [127:0] last_out_data;
  logic   last_out_last;
  logic [7:0] last_out_tag;

  // counts since the last core reset, as the status registers give them
  int     tiles_framed;
  int     tiles_misframed;
  int     gates_received;
  longint result_cycles[$];

  // Scoreboard

  record_t      records[$];
  bit           tile_open = 1'b0;
  record_t      open_record;
  int           open_gate;
  logic [127:0] open_beats [GATES];
  int           tiles_checked = 0;
  int           tiles_dropped_seen = 0;
  int           used_config[$];

  // Result timing of a tile alone in the slice, from the cycle each beat was
  // offered. The tile counts only if it entered an empty slice, no other beat
  // came in before its last gate left, and out_ready was always high or held
  // low until the release.
  longint       offer_cycle = 0;
  longint       offered [GATES];
  longint       release_cycle = -1;
  int           held_release = 0;
  bit           timing_active = 1'b0;
  bit           timing_clean = 1'b0;
  bit           timing_held = 1'b0;
  bit           timing_tile_in = 1'b0;
  logic [7:0]   timing_tag;
  int           timed_tiles = 0;

  task automatic check_timing(int tile, int cfg);
    logic [127:0] expected;
    longint       got;
    longint       want;
    if (timing_held) begin
      if (tile != int'(timing_mem[TILES * CONFIGS][47:32]) || cfg != int'(timing_mem[TILES * CONFIGS][31:16])) begin
        fail($sformatf("held egress on tile %s with %s, which has no held timing", tile_name(tile), config_name(cfg)));
        return;
      end
      expected = timing_mem[TILES * CONFIGS + 1];
    end else begin
      expected = timing_mem[tile * CONFIGS + cfg];
    end
    timed_tiles++;
    for (int gate = 1; gate < GATES; gate++) begin
      got = offered[gate] - offered[0];
      want = longint'(expected[16 * gate +: 16]) - longint'(expected[15:0]);
      if (got != want) begin
        fail($sformatf("tile %s with %s%s: gate %0d offered %0d cycles after gate 0, expected %0d",
                       tile_name(tile), config_name(cfg), timing_held ? ", egress held" : "", gate, got, want));
      end
    end
  endtask

  task automatic core_reset_acted();
    for (int index = 0; index < records.size(); index++) begin
      records[index].droppable = 1'b1;
    end
    if (tile_open) begin
      tiles_dropped_seen++;
    end
    tile_open = 1'b0;
    timing_active = 1'b0;
    timing_tile_in = 1'b0;
    tiles_framed = 0;
    tiles_misframed = 0;
    gates_received = 0;
    core_resets++;
    core_configured = 1'b0;
    if (ring_written) begin
      reload_waiting = 1'b1;
    end else begin
      gen_config.push_back(image_config());
      gen_floor = gen_config.size() - 1;
    end
    core_armed = 1'b1;
  endtask

  task automatic close_tile();
    int low;
    int cfg;
    int base;
    bit same;
    bit matched;
    low = (open_record.gen_low > last_gen) ? open_record.gen_low : last_gen;
    matched = 1'b0;
    for (int gen = low; gen <= open_record.gen_high && !matched; gen++) begin
      cfg = gen_config[gen];
      if (cfg >= 0) begin
        base = (open_record.tile * CONFIGS + cfg) * GATES;
        same = 1'b1;
        for (int gate = 0; gate < GATES; gate++) begin
          if (open_beats[gate] !== expected_mem[base + gate]) begin
            same = 1'b0;
          end
        end
        if (same) begin
          matched = 1'b1;
          last_gen = gen;
          used_config.push_back(cfg);
        end
      end
    end
    tiles_checked++;
    if (timing_active && open_record.tag == timing_tag) begin
      timing_active = 1'b0;
      timing_tile_in = 1'b0;
      release_cycle = -1;
      if (matched && timing_clean) begin
        check_timing(open_record.tile, used_config[used_config.size() - 1]);
      end
    end
    if (matched) begin
      return;
    end
    fail($sformatf("tile %s, tag %0d: results match no settings of generations %0d to %0d",
                   tile_name(open_record.tile), open_record.tag, low, open_record.gen_high));
    cfg = gen_config[open_record.gen_high];
    if (cfg >= 0) begin
      base = (open_record.tile * CONFIGS + cfg) * GATES;
      for (int gate = 0; gate < GATES; gate++) begin
        if (open_beats[gate] !== expected_mem[base + gate]) begin
          $display("  gate %0d got      %s", gate, result_text(open_beats[gate]));
          $display("  gate %0d expected %s (%s)", gate, result_text(expected_mem[base + gate]), config_name(cfg));
        end
      end
    end
  endtask

  task automatic take_result(logic [127:0] data, logic last, logic [7:0] tag);
    gates_received++;
    result_cycles.push_back(cycle);
    if (!tile_open) begin
      while (records.size() > 0 && records[0].tag != tag && records[0].droppable) begin
        void'(records.pop_front());
        tiles_dropped_seen++;
      end
      if (records.size() == 0) begin
        fail($sformatf("result with tag %0d, but no tile is outstanding", tag));
        return;
      end
      if (records[0].tag != tag) begin
        fail($sformatf("result with tag %0d, but tile %s with tag %0d is next",
                       tag, tile_name(records[0].tile), records[0].tag));
        void'(records.pop_front());
        return;
      end
      open_record = records.pop_front();
      tile_open = 1'b1;
      open_gate = 0;
    end else if (tag != open_record.tag) begin
      fail($sformatf("gate %0d of tag %0d came with tag %0d", open_gate, open_record.tag, tag));
    end
    if (last != (open_gate == GATES - 1)) begin
      fail($sformatf("out_last is %0d on gate %0d of tag %0d", last, open_gate, open_record.tag));
    end
    open_beats[open_gate] = data;
    offered[open_gate] = offer_cycle;
    open_gate++;
    if (open_gate == GATES) begin
      tile_open = 1'b0;
      close_tile();
    end
  endtask

  function automatic int outstanding();
    int count;
    count = 0;
    foreach (records[index]) begin
      if (!records[index].droppable) begin
        count++;
      end
    end
    return count + (tile_open ? 1 : 0);
  endfunction

  // Ingress and egress drivers

  typedef enum int {
    READY_ON,
    READY_OFF,
    READY_RANDOM,
    READY_BURSTS,
    READY_HELD
  } ready_mode_t;

  job_t        jobs[$];
  job_t        job;
  bit          job_active = 1'b0;
  int          beat = 0;
  int          valid_percent = 100;
  bit          hold_valid_in_reset = 1'b0;
  ready_mode_t ready_mode = READY_ON;
  int          ready_percent = 100;
  logic [7:0]  next_tag;
  int          tiles_started = 0;
  longint      ready_low_cycles = 0;

  task automatic ingress_edge();
    bit offer;

    // transfer at this edge
    if (in_valid && in_ready && job_active) begin
      if (timing_tile_in) begin
        timing_clean = 1'b0;
      end
      if (beat == 0) begin
        tiles_started++;
        if (job.framing == FRAMED && !timing_active && outstanding() == 0 && ready_mode inside {READY_ON, READY_HELD}) begin
          timing_active = 1'b1;
          timing_clean = 1'b1;
          timing_held = ready_mode == READY_HELD;
          timing_tile_in = 1'b0;
          timing_tag = job.tag;
        end
        if (job.framing == FRAMED) begin
          records.push_back('{tag: job.tag, tile: job.tile, gen_low: gen_floor,
                              gen_high: gen_config.size() - 1, droppable: 1'b0});
        end
      end
      beat++;
      ready_drop_due = beat == TILE_BEATS && job.framing == FRAMED;
      if (timing_active && !timing_tile_in && job.tag == timing_tag && beat == TILE_BEATS) begin
        timing_tile_in = 1'b1;
      end
      if (beat == job.beats) begin
        job_active = 1'b0;
        if (job.framing == FRAMED) begin
          tiles_framed++;
        end else if (job.framing == MISFRAMED) begin
          tiles_misframed++;
        end
      end
    end

    // a core reset abandons the tile in progress
    if (!rst_n && job_active && beat > 0) begin
      job_active = 1'b0;
    end

    if (!job_active && jobs.size() > 0) begin
      job = jobs.pop_front();
      job_active = 1'b1;
      beat = 0;
    end

    // a beat once offered stays until it is taken
    if (in_valid && !in_ready && job_active && rst_n) begin
      return;
    end

    offer = job_active && core_below(100) < valid_percent;
    if (!rst_n) begin
      offer = job_active && hold_valid_in_reset && reset_age >= RESET_SETTLE;
    end
    if (offer) begin
      in_valid <= 1'b1;
      in_data <= tile_mem[job.tile * TILE_BEATS + beat % TILE_BEATS];
      in_last <= beat == job.last_at;
      in_tag <= (beat == 0) ? job.tag : 8'(core_below(256));
    end else begin
      in_valid <= 1'b0;
      in_data <= {4{core_random}};
      in_last <= core_random[7];
      in_tag <= core_random[15:8];
    end
  endtask

  task automatic egress_edge();
    case (ready_mode)
      READY_ON: out_ready <= 1'b1;
      READY_OFF: out_ready <= 1'b0;
      READY_RANDOM: out_ready <= core_below(100) < ready_percent;
      READY_HELD: out_ready <= release_cycle >= 0 && cycle + 1 >= release_cycle;
      default: begin
        if (core_below(1000) < 4) begin
          out_ready <= !out_ready;
        end
      end
    endcase
  endtask

  // Every core clock edge, in a fixed order
  always @(posedge clk) begin
    cycle++;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end

    // reset ages
    if (!rst_n) begin
      reset_age++;
      released_age = 0;
    end else if (reset_age > 0) begin
      reset_age++;
      released_age++;
    end
    if (reset_age == RESET_SETTLE) begin
      core_reset_acted();
    end
    in_reset_window = reset_age >= RESET_SETTLE && (!rst_n || released_age < RESET_RELEASE);
    if (rst_n && released_age >= RESET_RELEASE && reset_age > RESET_SETTLE) begin
      reset_age = 0;
    end

    // port rules
    if (core_armed) begin
      if ($isunknown({in_ready, out_valid})) begin
        fail("in_ready or out_valid is unknown after reset");
      end
      if (in_reset_window && in_ready) begin
        fail("in_ready is high during a core reset");
      end
      if (in_reset_window && out_valid) begin
        fail("out_valid is high during a core reset");
      end
      if (!in_reset_window && last_out_valid && !last_out_ready &&
          (!out_valid || out_data !== last_out_data || out_last !== last_out_last || out_tag !== last_out_tag)) begin
        fail("a result beat changed or left before it was taken");
      end
      if (out_valid && !(last_out_valid && !last_out_ready)) begin
        offer_cycle = cycle;
        if (timing_active && timing_held && release_cycle < 0) begin
          release_cycle = cycle + held_release;
        end
      end
      if (timing_active && ready_mode != (timing_held ? READY_HELD : READY_ON)) begin
        timing_clean = 1'b0;
      end
      if (!in_reset_window && out_valid && out_ready) begin
        take_result(out_data, out_last, out_tag);
      end
      if (ready_drop_due && in_ready) begin
        fail("in_ready stayed high in the cycle after beat 511");
      end
      if (!in_reset_window && in_ready) begin
        core_configured = 1'b1;
      end
    end
    ready_drop_due = 1'b0;
    last_out_valid = out_valid;
    last_out_ready = out_ready;
    last_out_data = out_data;
    last_out_last = out_last;
    last_out_tag = out_tag;
    ready_low_cycles = in_ready ? 0 : ready_low_cycles + 1;

    ingress_edge();
    egress_edge();
  end

  // Register ring

  int          ring_reset_age = 0;
  int          ring_released_age = 0;
  bit          ring_armed = 1'b0;
  bit          ring_in_reset = 1'b0;
  int          ring_resets = 0;
  int          ring_position = 0;
  int          short_frames = 0;
  logic [55:0] ring_frame_in = '0;
  logic [55:0] replies[$];
  logic [55:0] tx_frames[$];
  int          tx_lengths[$];
  int          tx_index = 0;
  bit          ring_tracing = 1'b0;
  logic [8:0]  ring_trace[$];

  always @(posedge ring_clk) begin
    if (ring_tracing) begin
      ring_trace.push_back({ring_out_frame, ring_out_data});
    end

    if (!ring_rst_n) begin
      ring_reset_age++;
      ring_released_age = 0;
    end else if (ring_reset_age > 0) begin
      ring_reset_age++;
      ring_released_age++;
    end
    if (ring_reset_age == RING_RESET_SETTLE) begin
      ring_defaults();
      ring_resets++;
      ring_armed = 1'b1;
      if (!core_configured) begin
        // a reload that the ring reset cut off starts again with the defaults
        gen_config.push_back(CFG_DEFAULT);
      end
    end
    ring_in_reset = ring_reset_age >= RING_RESET_SETTLE && (!ring_rst_n || ring_released_age < RING_RESET_RELEASE);
    if (ring_rst_n && ring_released_age >= RING_RESET_RELEASE && ring_reset_age > RING_RESET_SETTLE) begin
      ring_reset_age = 0;
    end

    // frames coming back
    if (ring_in_reset) begin
      if (ring_out_frame !== 1'b0 || ring_out_data !== 8'd0) begin
        fail("the ring output is not idle during a ring reset");
      end
      ring_position = 0;
    end else if (ring_armed) begin
      if ($isunknown(ring_out_frame)) begin
        fail("ring_out_frame is unknown after reset");
      end
      if (ring_out_frame) begin
        if (ring_position == 0) begin
          ring_frame_in = '0;
        end
        ring_frame_in[8 * ring_position +: 8] = ring_out_data;
        ring_position++;
        if (ring_position == FRAME_BYTES) begin
          replies.push_back(ring_frame_in);
          ring_position = 0;
        end
      end else if (ring_position != 0) begin
        if (short_frames > 0) begin
          short_frames--;
          replies.push_back(ring_frame_in);
        end else begin
          fail($sformatf("ring frame cut short after %0d bytes", ring_position));
        end
        ring_position = 0;
      end
    end

    // frames going out, back to back while more are queued
    if (tx_frames.size() > 0) begin
      ring_in_frame <= 1'b1;
      ring_in_data <= tx_frames[0][8 * tx_index +: 8];
      tx_index++;
      if (tx_index == tx_lengths[0]) begin
        void'(tx_frames.pop_front());
        void'(tx_lengths.pop_front());
        tx_index = 0;
      end
    end else begin
      ring_random = next_random(ring_random);
      ring_in_frame <= 1'b0;
      ring_in_data <= ring_random[7:0];
    end
  end

  task automatic ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // Frames out and their replies back, in order; a missing reply is '1. The
  // bytes go out from the ring clock process, so that they change on its edge.
  task automatic ring_burst(logic [55:0] frames[$], int length, output logic [55:0] answers[$]);
    replies.delete();
    answers.delete();
    foreach (frames[index]) begin
      tx_frames.push_back(frames[index]);
      tx_lengths.push_back(length);
    end
    wait (tx_frames.size() == 0);
    repeat (5) begin
      @(posedge ring_clk);
    end
    foreach (frames[index]) begin
      answers.push_back(replies.size() > 0 ? replies.pop_front() : '1);
    end
  endtask

  // One frame out and its reply back; answered is 0 when none came
  task automatic ring_transfer(logic [55:0] frame, output logic [55:0] reply, output bit answered);
    replies.delete();
    tx_frames.push_back(frame);
    tx_lengths.push_back(FRAME_BYTES);
    wait (tx_frames.size() == 0);
    answered = 1'b0;
    reply = '0;
    repeat (5) begin
      if (!answered) begin
        @(posedge ring_clk);
        if (replies.size() > 0) begin
          reply = replies.pop_front();
          answered = 1'b1;
        end
      end
    end
  endtask

  task automatic check_reply(logic [55:0] frame, logic [55:0] reply, bit read, string what);
    logic [7:0] command;
    command = reply[15:8];
    if (reply[7:0] != 8'd0) begin
      fail($sformatf("%s: hop count %0d in the reply", what, reply[7:0]));
    end
    if (!command[CMD_DONE] || command[5:0] != frame[13:8]) begin
      fail($sformatf("%s: command byte %02h in the reply", what, command));
    end
    if (reply[23:16] != frame[23:16]) begin
      fail($sformatf("%s: address %02h in the reply", what, reply[23:16]));
    end
    if (!read && reply[55:24] != frame[55:24]) begin
      fail($sformatf("%s: write data %08h came back as %08h", what, frame[55:24], reply[55:24]));
    end
  endtask

  task automatic ring_write(logic [7:0] address, logic [31:0] data, output bit refused);
    logic [55:0] frame;
    logic [55:0] reply;
    bit          answered;
    int          resets;
    resets = ring_resets;
    frame = {data, address, CMD_WRITE, 8'd1};
    ring_transfer(frame, reply, answered);
    refused = 1'b1;
    if (!answered) begin
      ring_cycles(RING_RESET_SETTLE);
      if (resets == ring_resets && ring_reset_age == 0) begin
        fail($sformatf("no reply to a write of register %02h", address));
      end
      return;
    end
    check_reply(frame, reply, 1'b0, $sformatf("write of register %02h", address));
    refused = reply[8 + CMD_REFUSED];
    if (!refused && is_config_register(address)) begin
      ring_image[address] = data & register_mask(address);
      ring_written = 1'b1;
    end
  endtask

  task automatic ring_read(logic [7:0] address, output logic [31:0] data);
    logic [55:0] frame;
    logic [55:0] reply;
    bit          answered;
    frame = {32'd0, address, CMD_READ, 8'd1};
    ring_transfer(frame, reply, answered);
    data = reply[55:24];
    if (!answered) begin
      fail($sformatf("no reply to a read of register %02h", address));
      return;
    end
    check_reply(frame, reply, 1'b1, $sformatf("read of register %02h", address));
    if (reply[8 + CMD_REFUSED]) begin
      fail($sformatf("read of register %02h refused", address));
    end
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    bit refused;
    for (int attempt = 0; attempt < 400; attempt++) begin
      ring_write(address, data, refused);
      if (!refused) begin
        return;
      end
      ring_cycles(20);
    end
    fail($sformatf("write of register %02h refused for too long", address));
  endtask

  // Writes only the registers that differ from what the ring holds
  task automatic write_config(int cfg);
    for (int address = 0; address < 256; address++) begin
      if (is_config_register(8'(address)) && ring_image[address] != config_value(cfg, 8'(address))) begin
        write_register(8'(address), config_value(cfg, 8'(address)));
      end
    end
  endtask

  task automatic commit_config();
    bit refused;
    int resets;
    for (int attempt = 0; attempt < 400; attempt++) begin
      gen_config.push_back(image_config());
      resets = ring_resets;
      ring_write(REG_COMMIT, 32'd1, refused);
      if (!refused || resets != ring_resets || ring_reset_age > 0) begin
        ring_written = 1'b0;
        if (reload_waiting) begin
          gen_floor = gen_config.size() - 1;
          reload_waiting = 1'b0;
        end
        return;
      end
      void'(gen_config.pop_back());
      ring_cycles(20);
    end
    fail("commit refused for too long");
  endtask

  task automatic wait_commit_done(longint limit = 40000);
    logic [31:0] status;
    longint      start;
    start = cycle;
    forever begin
      ring_read(REG_STATUS, status);
      if (!status[STATUS_PENDING] && !status[STATUS_NEEDS_CONFIG]) begin
        break;
      end
      if (cycle - start > limit) begin
        fail($sformatf("commit still pending after %0d cycles (status %0h)", limit, status));
        return;
      end
      ring_cycles(10);
    end
    gen_floor = gen_config.size() - 1;
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] value, string what);
    logic [31:0] data;
    ring_read(address, data);
    if (data != value) begin
      fail($sformatf("%s: register %02h reads %08h, expected %08h", what, address, data, value));
    end
  endtask

  task automatic check_counters(string what);
    core_cycles(300);
    ring_cycles(20);
    expect_register(REG_TILES_ACCEPTED, 32'(tiles_framed) & 32'hFFFF, what);
    expect_register(REG_TILES_DROPPED, 32'(tiles_misframed) & 32'hFFFF, what);
    expect_register(REG_GATES_SENT, 32'(gates_received) & 32'hFFFF, what);
  endtask

  // Sequencing tasks

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic send(int tile, framing_t framing = FRAMED, int beats = TILE_BEATS, int last_at = TILE_BEATS - 1);
    jobs.push_back('{tile: tile, tag: next_tag, beats: beats, last_at: last_at, framing: framing});
    next_tag++;
  endtask

  task automatic wait_drained(string what, longint limit = 60000);
    longint start;
    start = cycle;
    while (jobs.size() > 0 || job_active || outstanding() > 0) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s: %0d tiles still outstanding after %0d cycles", what, outstanding(), limit));
        return;
      end
      @(posedge clk);
    end
  endtask

  task automatic wait_in_ready(string what, longint limit = 4000);
    longint start;
    start = cycle;
    while (!in_ready) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s: in_ready still low after %0d cycles", what, limit));
        return;
      end
      @(posedge clk);
    end
  endtask

  // The pin changes away from any clock edge
  task automatic pulse_core_reset(real low_ns);
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset(real low_ns);
    #(RING_PERIOD_NS * 0.41);
    ring_rst_n = 1'b0;
    #(low_ns);
    ring_rst_n = 1'b1;
  endtask

  task automatic power_up();
    core_cycles(3);
    #(period_ns * 0.29);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_cycles(100);
    #(period_ns * 0.21);
    ring_rst_n = 1'b1;
    core_cycles(13);
    #(period_ns * 0.33);
    rst_n = 1'b1;
    wait_in_ready("power-up", 2000);
    gen_floor = gen_config.size() - 1;
  endtask

  // Runs

  // Sustained worst case: W = 7 for four passes on every spectrum
  task automatic run_workload();
    int first;
    int last;
    longint span;
    watchdog_cycles = 40000;
    power_up();
    write_config(CFG_WORKLOAD);
    commit_config();
    wait_commit_done();
    send(TILE_MIXED_A);
    send(TILE_MIXED_B);
    send(TILE_CLUTTER);
    send(TILE_WEATHER);
    send(TILE_CLUTTER_WEATHER);
    send(TILE_WIDE_CLUTTER);
    wait_drained("workload");

    // mean interval from the second tile's first gate over 32 gates
    first = GATES;
    last = first + 32;
    if (result_cycles.size() <= last) begin
      fail($sformatf("workload gave %0d result beats", result_cycles.size()));
      return;
    end
    span = result_cycles[last] - result_cycles[first];
    $display("FIGURE gate_cycles %0d", (span + (last - first) - 1) / (last - first));
    $display("FIGURE lanes %0d", cfi_pkg::LANES);
  endtask

  // One tile at the reset settings, then silence; also the ring's frames
  task automatic run_single();
    logic [55:0] frame;
    logic [55:0] reply;
    logic [55:0] frames[$];
    logic [55:0] answers[$];
    logic [7:0]  addresses[$];
    bit          answered;
    bit          refused;
    watchdog_cycles = 30000;
    power_up();

    // every register read back to back
    for (int address = 0; address < 256; address++) begin
      if (address < 8 || is_config_register(8'(address)) || address inside {8'h08, 8'h0f, 8'h18, 8'h1f, 8'h30, 8'hff}) begin
        addresses.push_back(8'(address));
        frames.push_back({32'hdead_beef, 8'(address), CMD_READ, 8'd1});
      end
    end
    ring_burst(frames, FRAME_BYTES, answers);
    foreach (frames[index]) begin
      check_reply(frames[index], answers[index], 1'b1, $sformatf("read of register %02h in a burst", addresses[index]));
      case (addresses[index])
        REG_ID: reply = {ID_VALUE, frames[index][23:0]};
        REG_STATUS, REG_TILES_ACCEPTED, REG_TILES_DROPPED, REG_GATES_SENT: reply = {32'd0, frames[index][23:0]};
        default: reply = {config_value(CFG_DEFAULT, addresses[index]), frames[index][23:0]};
      endcase
      if (answers[index][55:24] != reply[55:24]) begin
        fail($sformatf("register %02h reads %08h after reset, expected %08h",
                       addresses[index], answers[index][55:24], reply[55:24]));
      end
    end

    // a frame for the next slice passes with its hop count decremented
    frame = {32'h1234_5678, REG_SHIFT, CMD_WRITE, 8'd2};
    ring_transfer(frame, reply, answered);
    if (!answered || reply != {frame[55:8], 8'd1}) begin
      fail($sformatf("frame for the next slice came back as %014h", reply));
    end
    frame = {32'h9abc_def0, REG_ID, CMD_READ, 8'd0};
    ring_transfer(frame, reply, answered);
    if (!answered || reply != frame) begin
      fail($sformatf("frame with hop count 0 came back as %014h", reply));
    end
    expect_register(REG_SHIFT, config_value(CFG_DEFAULT, REG_SHIFT), "after a frame for the next slice");

    // unknown operations are refused, and command bits 5:2 pass
    frame = {32'd0, REG_SHIFT, 8'h03, 8'd1};
    ring_transfer(frame, reply, answered);
    if (!answered || reply[15:8] != 8'hc3) begin
      fail($sformatf("unknown operation 3 came back as %014h", reply));
    end
    frame = {32'd0, REG_SHIFT, 8'h3c, 8'd1};
    ring_transfer(frame, reply, answered);
    if (!answered || reply[15:8] != 8'hfc) begin
      fail($sformatf("unknown operation 0 came back as %014h", reply));
    end
    frame = {32'h0000_0015, REG_SHIFT, 8'h3e, 8'd1};
    ring_transfer(frame, reply, answered);
    if (!answered || reply != {frame[55:16], 8'hbe, 8'd0}) begin
      fail($sformatf("write with command bits 5:2 set came back as %014h", reply));
    end

    // unused bits are ignored, and read-only registers keep their value
    write_register(REG_SHIFT, 32'hffff_ffe5);
    expect_register(REG_SHIFT, 32'h0000_0005, "unused bits");
    write_register(REG_LANE, 32'hffff_ffff);
    expect_register(REG_LANE, 32'hffff_0f07, "unused bits");
    ring_write(REG_ID, 32'd0, refused);
    expect_register(REG_ID, ID_VALUE, "after a write to the identification");
    ring_write(REG_TILES_ACCEPTED, 32'h0000_1234, refused);
    expect_register(REG_TILES_ACCEPTED, 32'd0, "after a write to a counter");

    // a write cut short is not performed
    short_frames = 1;
    frames.delete();
    frames.push_back({32'h0000_0011, REG_SHIFT, CMD_WRITE, 8'd1});
    ring_burst(frames, 5, answers);
    if (answers[0][39:0] != {8'h00, 8'h11, REG_SHIFT, 8'h82, 8'h00}) begin
      fail($sformatf("a write cut after 5 bytes came back as %014h", answers[0]));
    end
    short_frames = 0;
    expect_register(REG_SHIFT, 32'h0000_0005, "after a write cut short");

    write_config(CFG_DEFAULT);
    commit_config();
    wait_commit_done();
    expect_register(REG_COMMIT, 32'd0, "commit register");

    send(TILE_MIXED_A);
    wait_drained("single tile");
    core_cycles(4000);
    if (gates_received != GATES) begin
      fail($sformatf("a single tile gave %0d result beats", gates_received));
    end

    // The egress is held and then released so that a hand-off meets the last
    // result of a gate in lane 0, which must wait exactly one cycle.
    if (int'(timing_mem[TILES * CONFIGS][31:16]) != CFG_DEFAULT) begin
      fail("the held timing in tests/cases is not for the reset settings");
    end
    held_release = int'(timing_mem[TILES * CONFIGS][15:0]);
    ready_mode = READY_HELD;
    send(int'(timing_mem[TILES * CONFIGS][47:32]));
    wait_drained("held egress");
    ready_mode = READY_ON;
    if (timed_tiles != 2) begin
      fail($sformatf("%0d of 2 tiles were timed", timed_tiles));
    end
    check_counters("single tile");
  endtask

  // Random gaps on the ingress and random stalls on the egress
  task automatic run_backpressure();
    watchdog_cycles = 40000;
    valid_percent = 30 + main_below(60);
    ready_mode = READY_BURSTS;
    power_up();
    write_config(CFG_TYPICAL);
    commit_config();
    wait_commit_done();
    send(TILE_WEATHER);
    send(TILE_CLUTTER_WEATHER);
    send(main_below(2) ? TILE_NOISE : TILE_MIXED_B);
    send(TILE_ZERO);
    fork
      wait_drained("back-pressure");
      begin
        logic [31:0] status;
        while (jobs.size() > 0 || job_active || outstanding() > 0) begin
          ring_read(REG_STATUS, status);
          ring_cycles(main_below(40));
        end
      end
    join
    ready_mode = READY_ON;
    check_counters("back-pressure");
  endtask

  // Egress held off until the slice fills; a commit waits for it
  task automatic run_egress_hold();
    logic [31:0] status;
    bit          refused;
    watchdog_cycles = 50000;
    ready_mode = READY_OFF;
    power_up();
    write_config(CFG_TYPICAL);
    commit_config();
    wait_commit_done();
    send(TILE_WEATHER);
    send(TILE_CLUTTER);
    send(TILE_MIXED_A);
    send(TILE_NOISE);
    while (ready_low_cycles < 2000) begin
      core_cycles(100);
    end
    if (gates_received != 0) begin
      fail("results taken while out_ready was low");
    end

    write_config(CFG_ALTERNATE);
    commit_config();
    for (int check = 0; check < 3; check++) begin
      core_cycles(1500);
      ring_read(REG_STATUS, status);
      if (!status[STATUS_PENDING]) begin
        fail($sformatf("commit not pending while egress is held off (status %0h)", status));
      end
    end
    ring_write(REG_SHIFT, 32'd9, refused);
    if (!refused) begin
      fail("a write during a pending commit was not refused");
    end
    expect_register(REG_SHIFT, config_value(CFG_ALTERNATE, REG_SHIFT), "after a refused write");

    ready_mode = READY_ON;
    wait_commit_done();
    send(TILE_WEATHER);
    send(TILE_MIXED_B);
    wait_drained("egress hold");
    if (used_config.size() < 2 || used_config[used_config.size() - 1] != CFG_ALTERNATE) begin
      fail("tiles after the commit did not use the new settings");
    end
  endtask

  // Misframed tiles are dropped and counted; framing recovers
  task automatic run_malformed();
    watchdog_cycles = 50000;
    valid_percent = 85;
    power_up();
    send(TILE_WEATHER);
    send(TILE_NOISE, MISFRAMED, 300, 299);
    send(TILE_CLUTTER);
    send(TILE_ZERO, MISFRAMED, 1, 0);
    send(TILE_MIXED_A);
    // no in_last on beat 511: beats up to the next in_last are discarded
    send(TILE_CLUTTER_WEATHER, MISFRAMED, TILE_BEATS + 20, TILE_BEATS + 19);
    send(TILE_MIXED_B);
    send(TILE_WEATHER, MISFRAMED, TILE_BEATS, -1);
    send(TILE_CLUTTER, DISCARDED);
    send(TILE_EXTREMES);
    send(TILE_NOISE, MISFRAMED, 511, 510);
    send(TILE_WIDE_CLUTTER);
    wait_drained("malformed tiles", 80000);
    check_counters("malformed tiles");
  endtask

  // Wide clutter against the W clamp, saturation and extremes, then the low
  // bits of quiet tiles. Each group drains before the next commit, because a
  // tile that is still queued when the commit starts runs on the new settings.
  task automatic run_arithmetic();
    watchdog_cycles = 90000;
    power_up();
    write_config(CFG_WIDE);
    commit_config();
    wait_commit_done();
    send(TILE_WIDE_CLUTTER);
    send(TILE_CLUTTER_WEATHER);
    send(TILE_QUIET);
    wait_drained("wide settings");

    write_config(CFG_SATURATE);
    commit_config();
    wait_commit_done();
    send(TILE_EXTREMES);
    send(TILE_ZERO);
    send(TILE_CLUTTER);
    wait_drained("saturating settings");

    write_config(CFG_TYPICAL);
    commit_config();
    wait_commit_done();
    send(TILE_EXTREMES);
    wait_drained("typical settings");

    // With these settings quiet spectra stop after two or four passes. In this
    // tile two lanes then finish in the same cycle, and one held lane also
    // meets a hand-off.
    send(TILE_QUIET);
    send(TILE_QUIET);
    wait_drained("lanes finishing together");

    write_config(CFG_QUIET);
    commit_config();
    wait_commit_done();
    send(TILE_QUIET);
    wait_drained("quiet settings");
  endtask

  // Every pair of notch half-width and neighbour count, one set a tile
  task automatic run_fit_sweep();
    watchdog_cycles = 120000;
    power_up();
    for (int cfg = CFG_FIT_FIRST; cfg < CFG_FIT_FIRST + FIT_CONFIGS; cfg++) begin
      write_config(cfg);
      commit_config();
      wait_commit_done();
      send(TILE_WIDE_CLUTTER);
    end
    wait_drained("fit sweep", 80000);
  endtask

  // Settings written and committed while tiles stream
  task automatic run_commit();
    bit refused;
    logic [31:0] status;
    bit seen_alternate;
    watchdog_cycles = 60000;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    power_up();
    write_config(CFG_TYPICAL);
    commit_config();
    wait_commit_done();
    send(TILE_WEATHER);
    send(TILE_MIXED_A);
    send(TILE_MIXED_B);
    send(TILE_WEATHER);
    send(TILE_MIXED_A);
    send(TILE_MIXED_B);
    core_cycles(1200 + main_below(1500));
    write_config(CFG_ALTERNATE);
    commit_config();

    // the drain takes a tile time, so the commit is still pending here
    ring_write(REG_LANE, 32'h0000_0707, refused);
    if (!refused) begin
      fail("a write during a pending commit was not refused");
    end
    ring_read(REG_STATUS, status);
    if (!status[STATUS_PENDING]) begin
      fail($sformatf("status %0h does not show the pending commit", status));
    end
    expect_register(REG_LANE, config_value(CFG_ALTERNATE, REG_LANE), "after a refused write");
    wait_commit_done();

    core_cycles(main_below(3000));
    write_config(CFG_TYPICAL);
    commit_config();
    wait_commit_done();
    wait_drained("commit in traffic", 80000);

    seen_alternate = 1'b0;
    foreach (used_config[index]) begin
      if (used_config[index] == CFG_ALTERNATE) begin
        seen_alternate = 1'b1;
      end
    end
    if (!seen_alternate) begin
      fail("no tile ran on the settings committed in traffic");
    end
  endtask

  // Core resets in traffic, short, during a partial update and during writes
  task automatic run_core_reset();
    logic [31:0] status;
    longint      start;
    watchdog_cycles = 80000;
    power_up();
    write_config(CFG_TYPICAL);
    commit_config();
    wait_commit_done();

    // in traffic, with a beat offered through the reset and after it
    send(TILE_MIXED_A);
    send(TILE_WEATHER);
    send(TILE_MIXED_B);
    send(TILE_CLUTTER);
    while (tiles_started < 2) begin
      core_cycles(1);
    end
    core_cycles(150 + main_below(200));
    hold_valid_in_reset = 1'b1;
    fork
      pulse_core_reset(period_ns * 80);
      begin
        ring_cycles(1);
        ring_read(REG_STATUS, status);
        if (!status[STATUS_NEEDS_CONFIG]) begin
          fail($sformatf("status %0h during a core reset does not ask for settings", status));
        end
      end
    join
    wait_drained("core reset in traffic");
    hold_valid_in_reset = 1'b0;
    if (tiles_dropped_seen == 0) begin
      fail("no tile was in flight at the core reset");
    end

    // one clock period of reset lands during a status transfer
    pulse_core_reset(period_ns * 3);
    core_cycles(30);
    wait_in_ready("short core reset");
    send(TILE_NOISE);
    wait_drained("short core reset");

    // reset after part of the coefficients was written
    for (int index = 0; index < 4; index++) begin
      write_register(REG_COEF + 8'(index), config_value(CFG_ALTERNATE, REG_COEF + 8'(index)));
    end
    pulse_core_reset(period_ns * 20);
    start = cycle;
    while (cycle - start < 3000) begin
      if (in_ready) begin
        fail("in_ready rose before the partial update was committed");
        break;
      end
      core_cycles(1);
    end
    ring_read(REG_STATUS, status);
    if (status != 32'd6) begin
      fail($sformatf("status %0h after a reset during a partial update", status));
    end
    write_config(CFG_ALTERNATE);
    commit_config();
    wait_in_ready("commit after a partial update");
    send(TILE_MIXED_A);
    wait_drained("partial update");
    if (used_config[used_config.size() - 1] != CFG_ALTERNATE) begin
      fail("the tile after a partial update did not use the full new settings");
    end

    // reset that ends while the host is writing
    fork
      write_config(CFG_TYPICAL);
      begin
        ring_cycles(5 * 9);
        pulse_core_reset(period_ns * 30);
      end
    join
    commit_config();
    wait_in_ready("commit after writes across a reset");
    send(TILE_WEATHER);
    wait_drained("reset during writes");
    check_counters("core reset");
  endtask

  // A core reset at every phase of a commit
  task automatic run_core_reset_phases();
    real offsets [9] = '{6.5, 7.7, 8.3, 8.9, 9.6, 10.4, 11.5, 13.2, 15.0};
    int framed;
    watchdog_cycles = 90000;
    power_up();
    for (int point = 0; point < 10; point++) begin
      write_config(point % 2 ? CFG_DEFAULT : CFG_DEFAULT_B);
      if (point == 9) begin
        // the drain phase, with a tile in the slice
        framed = tiles_framed;
        send(TILE_MIXED_B);
        while (tiles_framed == framed) begin
          core_cycles(1);
        end
        core_cycles(500);
        fork
          commit_config();
          begin
            ring_cycles(10);
            pulse_core_reset(period_ns * 8);
          end
        join
      end else begin
        fork
          commit_config();
          begin
            #(RING_PERIOD_NS * offsets[point]);
            pulse_core_reset(period_ns * (3 + 4 * point));
          end
        join
      end
      wait_in_ready($sformatf("core reset at commit phase %0d", point));
      send(point % 2 ? TILE_MIXED_A : TILE_MIXED_B);
      wait_drained($sformatf("core reset at commit phase %0d", point));
      if (used_config[used_config.size() - 1] != (point % 2 ? CFG_DEFAULT : CFG_DEFAULT_B)) begin
        fail($sformatf("core reset at commit phase %0d kept the old settings", point));
      end
    end
  endtask

  // A ring reset while a frame passes. Counting ring edges from the start,
  // byte 0 of the frame is taken at edge 4 and leaves for the edge-5 sample,
  // and the pin falls after edge cut, so the reset acts once cut bytes have
  // left, or two fewer where the synchronizer is quicker. An odd cut sends a
  // second frame back to back, which the reset must swallow whole.
  task automatic ring_reset_in_frame(int cut, int low_cycles);
    logic [55:0] frames[$];
    logic [55:0] expected;
    logic [55:0] next_frame;
    logic [55:0] reply;
    logic [8:0]  sample;
    bit          answered;
    bit          ended;
    int          next_edge;
    int          position;
    int          seen;
    string       what;

    what = $sformatf("ring reset %0d bytes into a frame", cut);
    if (cut % 2 == 1) begin
      frames.push_back({32'h5a5a_0011, REG_SHIFT, CMD_WRITE, 8'd3});
      frames.push_back({32'd9, REG_SHIFT, CMD_WRITE, 8'd1});
      expected = {32'h5a5a_0011, REG_SHIFT, CMD_WRITE, 8'd2};
    end else if (cut % 4 == 0) begin
      frames.push_back({32'd0, REG_ID, CMD_READ, 8'd1});
      expected = {ID_VALUE, REG_ID, CMD_READ | 8'h80, 8'd0};
    end else begin
      frames.push_back({32'd9, REG_SHIFT, CMD_WRITE, 8'd1});
      expected = {32'd9, REG_SHIFT, CMD_WRITE | 8'h80, 8'd0};
    end

    // the next frame follows one idle cycle after the last, and comes no
    // earlier than the first cycle after the slowest release
    next_edge = 5 + FRAME_BYTES * frames.size();
    if (next_edge < cut + low_cycles + 7) begin
      next_edge = cut + low_cycles + 7;
    end
    next_frame = {32'd0, REG_SHIFT, CMD_READ, 8'd1};

    @(posedge ring_clk);
    #(RING_PERIOD_NS * 0.2);
    ring_trace.delete();
    ring_tracing = 1'b1;
    fork
      begin
        #(RING_PERIOD_NS * 2);
        foreach (frames[index]) begin
          tx_frames.push_back(frames[index]);
          tx_lengths.push_back(FRAME_BYTES);
        end
      end
      begin
        #(RING_PERIOD_NS * cut);
        pulse_ring_reset(RING_PERIOD_NS * low_cycles);
      end
      begin
        #(RING_PERIOD_NS * (next_edge - 2));
        ring_transfer(next_frame, reply, answered);
      end
    join
    ring_tracing = 1'b0;

    // the head of the right frame, then idle until the next frame
    seen = 0;
    ended = 1'b0;
    for (int edge_index = 1; edge_index <= next_edge; edge_index++) begin
      sample = ring_trace[edge_index - 1];
      position = edge_index - 5;
      if ($isunknown(sample)) begin
        fail($sformatf("%s: ring output unknown at edge %0d", what, edge_index));
        break;
      end
      if (edge_index >= cut + 5 && edge_index <= cut + low_cycles + 5 && sample != 9'd0) begin
        fail($sformatf("%s: ring output %0d, %02h during the reset at edge %0d", what, sample[8], sample[7:0], edge_index));
        break;
      end
      if (sample[8]) begin
        if (ended || position >= FRAME_BYTES) begin
          fail($sformatf("%s: byte %02h left at edge %0d, after the frame was cut", what, sample[7:0], edge_index));
          break;
        end
        if (position < 0) begin
          fail($sformatf("%s: byte %02h left at edge %0d, before the frame", what, sample[7:0], edge_index));
          break;
        end
        if (sample[7:0] != expected[8 * position +: 8]) begin
          fail($sformatf("%s: byte %0d left as %02h, expected %02h", what, position, sample[7:0],
                         expected[8 * position +: 8]));
          break;
        end
        seen++;
      end else if (position >= 0) begin
        ended = 1'b1;
      end
    end
    if (seen < cut - 2 || seen > cut) begin
      fail($sformatf("%s: %0d bytes left before the reset", what, seen));
    end

    if (!answered) begin
      fail($sformatf("%s: no reply to the next frame", what));
    end else begin
      check_reply(next_frame, reply, 1'b1, $sformatf("%s, next frame", what));
      if (reply[55:24] != config_value(CFG_DEFAULT, REG_SHIFT)) begin
        fail($sformatf("%s: SHIFT reads %08h afterwards", what, reply[55:24]));
      end
    end
  endtask

  // Ring resets in traffic and at every phase of a commit
  task automatic run_ring_reset();
    real offsets [8] = '{6.5, 7.7, 8.3, 8.9, 9.6, 10.4, 11.5, 13.2};
    logic [55:0] frame;
    logic [55:0] reply;
    bit          answered;
    logic [31:0] status;
    watchdog_cycles = 80000;
    power_up();
    write_config(CFG_TYPICAL);
    commit_config();
    wait_commit_done();

    // in traffic: the core keeps its settings, the ring returns to defaults
    send(TILE_MIXED_A);
    send(TILE_WEATHER);
    send(TILE_MIXED_B);
    core_cycles(900 + main_below(400));
    pulse_ring_reset(RING_PERIOD_NS * 4);

    // a frame right after the reset is answered whole or not at all, and one
    // whose first byte comes 8 edges after the pin rises is answered
    frame = {32'd0, REG_ID, CMD_READ, 8'd1};
    for (int delay = 0; delay < 8; delay++) begin
      if (delay > 0) begin
        pulse_ring_reset(RING_PERIOD_NS * (3 + delay % 3));
      end
      ring_cycles(delay);
      ring_transfer(frame, reply, answered);
      if (answered) begin
        check_reply(frame, reply, 1'b1, "read after a ring reset");
        if (reply[55:24] != ID_VALUE) begin
          fail($sformatf("identification reads %08h after a ring reset", reply[55:24]));
        end
      end else if (delay >= 6) begin
        fail($sformatf("no reply to a frame %0d cycles after a ring reset", delay + 2));
      end
    end

    // frames cut after 0 to 7 bytes have left
    for (int cut = 0; cut < 8; cut++) begin
      ring_reset_in_frame(cut, 3 + cut % 3);
    end

    expect_register(REG_SHIFT, config_value(CFG_DEFAULT, REG_SHIFT), "after a ring reset");
    expect_register(REG_LANE, config_value(CFG_DEFAULT, REG_LANE), "after a ring reset");
    expect_register(REG_COEF + 8'd3, config_value(CFG_DEFAULT, REG_COEF + 8'd3), "after a ring reset");
    wait_drained("ring reset in traffic");
    check_counters("ring reset in traffic");

    // at each phase of a commit; the core keeps the old or takes the new
    for (int point = 0; point < 8; point++) begin
      write_config(CFG_DEFAULT_B);
      fork
        commit_config();
        begin
          #(RING_PERIOD_NS * offsets[point]);
          pulse_ring_reset(RING_PERIOD_NS * (3 + point % 3));
        end
      join
      ring_cycles(30);
      wait_in_ready($sformatf("ring reset at commit phase %0d", point), 8000);
      send(point % 2 ? TILE_MIXED_A : TILE_MIXED_B);
      ring_read(REG_STATUS, status);
      if (status[STATUS_PENDING]) begin
        ring_cycles(20);
        ring_read(REG_STATUS, status);
        if (status[STATUS_PENDING]) begin
          fail($sformatf("commit still pending after a ring reset at phase %0d", point));
        end
      end
    end
    wait_drained("ring reset at commit phases");

    // during the reload after a core reset: the old settings or the defaults
    write_config(CFG_DEFAULT_B);
    commit_config();
    wait_commit_done();
    for (int point = 0; point < 4; point++) begin
      fork
        pulse_core_reset(period_ns * 4);
        begin
          #(period_ns * 30 + RING_PERIOD_NS * (0.3 + 0.7 * point));
          pulse_ring_reset(RING_PERIOD_NS * 3);
        end
      join
      wait_in_ready($sformatf("ring reset during a reload, point %0d", point), 8000);
      send(TILE_MIXED_B);
      wait_drained($sformatf("ring reset during a reload, point %0d", point));
      if (!(used_config[used_config.size() - 1] inside {CFG_DEFAULT, CFG_DEFAULT_B})) begin
        fail("a ring reset during a reload left neither the old settings nor the defaults");
      end
      write_config(CFG_DEFAULT_B);
      commit_config();
      wait_commit_done();
    end

    // the next commit loads what the ring holds
    write_config(CFG_DEFAULT_B);
    commit_config();
    wait_commit_done();
    send(TILE_MIXED_A);
    wait_drained("commit after ring resets");
    if (used_config[used_config.size() - 1] != CFG_DEFAULT_B) begin
      fail("a commit after ring resets did not load the ring's settings");
    end
  endtask

  // Start

  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    in_last = 1'b0;
    in_tag = '0;
    out_ready = 1'b0;
    ring_in_data = '0;
    ring_in_frame = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "single";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    main_random = 32'h9e37_79b9 ^ 32'(seed);
    core_random = 32'h7f4a_7c15 ^ (32'(seed) << 8);
    ring_random = 32'h2545_f491 ^ (32'(seed) << 16);
    next_tag = 8'(seed * 37);

    $readmemh("tests/cases/tiles.hex", tile_mem);
    $readmemh("tests/cases/configs.hex", config_mem);
    $readmemh("tests/cases/expected.hex", expected_mem);
    $readmemh("tests/cases/timing.hex", timing_mem);
    if (tile_mem[TILES * TILE_BEATS] !== END_MARKER || config_mem[CONFIGS * CONFIG_WORDS] !== END_MARKER[15:0] ||
        expected_mem[TILES * CONFIGS * GATES] !== END_MARKER || timing_mem[TILES * CONFIGS + HELD_LINES] !== END_MARKER) begin
      fail("the vector files in tests/cases do not match the bench; run tests/cases/gen_cases.py");
      finish_run();
    end
    ring_defaults();

    case (test_name)
      "workload": run_workload();
      "single": run_single();
      "backpressure": run_backpressure();
      "egress_hold": run_egress_hold();
      "malformed": run_malformed();
      "arithmetic": run_arithmetic();
      "commit": run_commit();
      "fit_sweep": run_fit_sweep();
      "core_reset": run_core_reset();
      "core_reset_phases": run_core_reset_phases();
      "ring_reset": run_ring_reset();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    $display("run %s: %0d tiles checked, %0d timed, %0d dropped at resets, %0d core and %0d ring resets, %0d cycles",
             test_name, tiles_checked, timed_tiles, tiles_dropped_seen, core_resets, ring_resets, cycle);
    if (outstanding() > 0) begin
      fail($sformatf("%0d tiles never came out", outstanding()));
    end
    finish_run();
  end

endmodule
