// Unit testbench for the register ring, the clock crossings and the commit
`timescale 1ns / 1ps

module control_tb;
  import cfi_pkg::*;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_COMMIT = 8'h02;
  localparam logic [7:0] ADDR_SHIFT = 8'h03;
  localparam logic [7:0] ADDR_LANE = 8'h04;
  localparam logic [7:0] ADDR_TILES_ACCEPTED = 8'h05;
  localparam logic [7:0] ADDR_TILES_DROPPED = 8'h06;
  localparam logic [7:0] ADDR_GATES_SENT = 8'h07;
  localparam logic [7:0] ADDR_COEF = 8'h10;
  localparam logic [7:0] ADDR_WINDOW = 8'h20;

  localparam logic [7:0] CMD_READ = 8'h01;
  localparam logic [7:0] CMD_WRITE = 8'h02;
  localparam logic [7:0] DONE = 8'h80;
  localparam logic [7:0] REFUSED = 8'h40;

  localparam logic [2:0] STATUS_PENDING = 3'b001;
  localparam logic [2:0] STATUS_WRITTEN = 3'b010;
  localparam logic [2:0] STATUS_NEEDS_CONFIG = 3'b100;

  // Clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #0.45 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  logic rst;
  logic ring_rst;

  // Ring pins
  logic [7:0] ring_in_data = 8'd0;
  logic       ring_in_frame = 1'b0;
  logic [7:0] ring_out_data;
  logic       ring_out_frame;

  // Slice stubs
  logic ingress_busy = 1'b0;
  logic corner_turn_empty = 1'b1;
  logic egress_empty = 1'b1;
  logic tile_accepted = 1'b0;
  logic tile_error = 1'b0;
  logic gate_sent = 1'b0;

  // Configuration as a record of all its bits
  typedef struct packed {
    logic [255:0] coef;
    logic [511:0] window;
    logic [4:0]   shift;
    logic [2:0]   w0;
    logic [3:0]   m;
    logic [7:0]   margin;
    logic [7:0]   frac;
  } config_t;

  config_t ring_config;
  config_t core_config;
  config_t defaults;
  config_t expected_ring;

  logic         commit_request_ring;
  logic         commit_ack_ring;
  logic         needs_config_ring;
  logic [15:0]  ring_tiles_accepted;
  logic [15:0]  ring_tiles_dropped;
  logic [15:0]  ring_gates_sent;
  logic         commit_request;
  logic         commit_ack;
  logic         config_load;
  logic         needs_config;
  logic         hold;
  logic         eng_en;
  logic [LANES-1:0] lane_start;
  logic [2:0]   lane_entry;
  logic         alloc;
  logic [15:0]  tiles_accepted;
  logic [15:0]  tiles_dropped;
  logic [15:0]  gates_sent;

  int errors = 0;

  cfi_reset_sync #(.HOLD_CYCLES(16)) u_core_reset (
    .clk  (clk),
    .rst_n(rst_n),
    .rst  (rst)
  );

  cfi_reset_sync #(.HOLD_CYCLES(2)) u_ring_reset (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .rst  (ring_rst)
  );

  cfi_ring u_ring (
    .clk           (ring_clk),
    .rst           (ring_rst),
    .scan_en       (1'b0),
    .ring_in_data  (ring_in_data),
    .ring_in_frame (ring_in_frame),
    .ring_out_data (ring_out_data),
    .ring_out_frame(ring_out_frame),
    .commit_request(commit_request_ring),
    .commit_ack    (commit_ack_ring),
    .needs_config  (needs_config_ring),
    .tiles_accepted(ring_tiles_accepted),
    .tiles_dropped (ring_tiles_dropped),
    .gates_sent    (ring_gates_sent),
    .cfg_coef      (ring_config.coef),
    .cfg_window    (ring_config.window),
    .cfg_shift     (ring_config.shift),
    .cfg_w0        (ring_config.w0),
    .cfg_m         (ring_config.m),
    .cfg_margin    (ring_config.margin),
    .cfg_frac      (ring_config.frac)
  );

  cfi_config_sync u_config_sync (
    .clk                (clk),
    .rst                (rst),
    .ring_clk           (ring_clk),
    .ring_rst           (ring_rst),
    .scan_en            (1'b0),
    .ring_commit_request(commit_request_ring),
    .ring_commit_ack    (commit_ack_ring),
    .ring_needs_config  (needs_config_ring),
    .ring_coef          (ring_config.coef),
    .ring_window        (ring_config.window),
    .ring_shift         (ring_config.shift),
    .ring_w0            (ring_config.w0),
    .ring_m             (ring_config.m),
    .ring_margin        (ring_config.margin),
    .ring_frac          (ring_config.frac),
    .ring_tiles_accepted(ring_tiles_accepted),
    .ring_tiles_dropped (ring_tiles_dropped),
    .ring_gates_sent    (ring_gates_sent),
    .commit_request     (commit_request),
    .commit_ack         (commit_ack),
    .needs_config       (needs_config),
    .config_load        (config_load),
    .tiles_accepted     (tiles_accepted),
    .tiles_dropped      (tiles_dropped),
    .gates_sent         (gates_sent),
    .cfg_coef           (core_config.coef),
    .cfg_window         (core_config.window),
    .cfg_shift          (core_config.shift),
    .cfg_w0             (core_config.w0),
    .cfg_m              (core_config.m),
    .cfg_margin         (core_config.margin),
    .cfg_frac           (core_config.frac)
  );

  cfi_sequencer u_sequencer (
    .clk              (clk),
    .rst              (rst),
    .commit_request   (commit_request),
    .commit_ack       (commit_ack),
    .config_load      (config_load),
    .needs_config     (needs_config),
    .hold             (hold),
    .ingress_busy     (ingress_busy),
    .whiten_busy      (1'b0),
    .tile_accepted    (tile_accepted),
    .tile_error       (tile_error),
    .corner_turn_empty(corner_turn_empty),
    .smp_valid        (1'b0),
    .smp_first        (1'b0),
    .eng_en           (eng_en),
    .bin_first_next   (1'b0),
    .bin_valid        (1'b0),
    .bin_first        (1'b0),
    .bin_last         (1'b0),
    .bin_sub          (2'd0),
    .lane_idle        ({LANES{1'b1}}),
    .lane_start       (lane_start),
    .lane_entry       (lane_entry),
    .alloc            (alloc),
    .entry_free       (1'b1),
    .next_entry       (3'd0),
    .integrator_empty (1'b1),
    .egress_empty     (egress_empty),
    .gate_sent        (gate_sent),
    .tiles_accepted   (tiles_accepted),
    .tiles_dropped    (tiles_dropped),
    .gates_sent       (gates_sent)
  );

  // Checks
  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  task automatic check_core(input config_t expected, input string what);
    if (core_config !== expected) begin
      fail($sformatf("core settings are not the %s settings", what));
    end
  endtask

  task automatic check_idle_handshakes();
    if (commit_request_ring !== 1'b0 || commit_ack !== 1'b0 || commit_request !== 1'b0 || commit_ack_ring !== 1'b0) begin
      fail("commit handshake not idle");
    end
  endtask

  // Ring frames, one byte a cycle, with the output taken one cycle later
  task automatic ring_frame(input logic [7:0] frame_in [7], output logic [7:0] frame_out [7]);
    for (int position = 0; position <= 7; position++) begin
      @(negedge ring_clk);
      if (position > 0) begin
        frame_out[position - 1] = ring_out_data;
        if (ring_out_frame !== 1'b1) begin
          fail($sformatf("ring_out_frame low on byte %0d", position - 1));
        end
      end else if (ring_out_frame !== 1'b0) begin
        fail("ring_out_frame high before the frame");
      end
      if (position < 7) begin
        ring_in_frame = 1'b1;
        ring_in_data = frame_in[position];
      end else begin
        ring_in_frame = 1'b0;
        ring_in_data = 8'd0;
      end
    end
  endtask

  task automatic ring_access(input logic [7:0] hop, input logic [7:0] command, input logic [7:0] address, input logic [31:0] data, output logic [7:0] command_out, output logic [31:0] data_out);
    logic [7:0] frame_in [7];
    logic [7:0] frame_out [7];
    frame_in[0] = hop;
    frame_in[1] = command;
    frame_in[2] = address;
    for (int index = 0; index < 4; index++) begin
      frame_in[3 + index] = data[8 * index +: 8];
    end
    ring_frame(frame_in, frame_out);
    if (frame_out[0] !== ((hop == 8'd0) ? 8'd0 : hop - 8'd1)) begin
      fail($sformatf("hop count %0d left as %0d", hop, frame_out[0]));
    end
    if (frame_out[2] !== address) begin
      fail("address byte changed");
    end
    command_out = frame_out[1];
    for (int index = 0; index < 4; index++) begin
      data_out[8 * index +: 8] = frame_out[3 + index];
    end
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data, input logic expect_refused);
    logic [7:0] command_out;
    logic [31:0] data_out;
    ring_access(8'd1, CMD_WRITE, address, data, command_out, data_out);
    if (command_out !== (CMD_WRITE | DONE | (expect_refused ? REFUSED : 8'd0))) begin
      fail($sformatf("write to %02h returned command %02h", address, command_out));
    end
    if (data_out !== data) begin
      fail("write data bytes changed");
    end
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] data);
    logic [7:0] command_out;
    ring_access(8'd1, CMD_READ, address, 32'hA5A5_5A5A, command_out, data);
    if (command_out !== (CMD_READ | DONE)) begin
      fail($sformatf("read of %02h returned command %02h", address, command_out));
    end
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] data;
    ring_read(address, data);
    if (data !== expected) begin
      fail($sformatf("read of %02h gave %08h, expected %08h", address, data, expected));
    end
  endtask

  task automatic expect_status(input logic [2:0] expected);
    expect_read(ADDR_STATUS, {29'd0, expected});
  endtask

  // Configuration words
  function automatic logic [31:0] lane_word(input config_t settings);
    return {settings.frac, settings.margin, 4'd0, settings.m, 5'd0, settings.w0};
  endfunction

  task automatic write_config(input config_t settings);
    for (int word = 0; word < 8; word++) begin
      ring_write(ADDR_COEF + 8'(word), settings.coef[32 * word +: 32], 1'b0);
    end
    for (int word = 0; word < 16; word++) begin
      ring_write(ADDR_WINDOW + 8'(word), settings.window[32 * word +: 32], 1'b0);
    end
    ring_write(ADDR_SHIFT, {27'd0, settings.shift}, 1'b0);
    ring_write(ADDR_LANE, lane_word(settings), 1'b0);
  endtask

  task automatic read_config(input config_t settings);
    for (int word = 0; word < 8; word++) begin
      expect_read(ADDR_COEF + 8'(word), settings.coef[32 * word +: 32]);
    end
    for (int word = 0; word < 16; word++) begin
      expect_read(ADDR_WINDOW + 8'(word), settings.window[32 * word +: 32]);
    end
    expect_read(ADDR_SHIFT, {27'd0, settings.shift});
    expect_read(ADDR_LANE, lane_word(settings));
  endtask

  function automatic config_t random_config();
    config_t settings;
    for (int word = 0; word < 8; word++) begin
      settings.coef[32 * word +: 32] = $urandom;
    end
    for (int word = 0; word < 16; word++) begin
      settings.window[32 * word +: 32] = $urandom;
    end
    settings.shift = 5'($urandom);
    settings.w0 = 3'($urandom);
    settings.m = 4'($urandom);
    settings.margin = 8'($urandom);
    settings.frac = 8'($urandom);
    return settings;
  endfunction

  task automatic ring_cycles(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic wait_commit_done(input int limit);
    int cycles = 0;
    while ((commit_request_ring || commit_ack_ring || needs_config_ring || hold) && cycles < limit) begin
      @(negedge ring_clk);
      cycles++;
    end
    if (cycles >= limit) begin
      fail("commit did not finish");
    end
    ring_cycles(3);
  endtask

  task automatic start_commit();
    ring_write(ADDR_COMMIT, 32'd1, 1'b0);
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_cycles(4);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_cycles(2);
    wait_commit_done(100);
    check_core(defaults, "default");
    check_idle_handshakes();
  endtask

  task automatic pulse(ref logic signal_ref, input int count);
    repeat (count) begin
      @(negedge clk);
      signal_ref = 1'b1;
      @(negedge clk);
      signal_ref = 1'b0;
    end
  endtask

  // Reload and status crossing monitors
  int  command_meets_reload = 0;
  int  request_edges = 0;
  int  loads = 0;
  bit  watch_status = 1'b0;
  int  taken_in_reset = 0;
  logic [47:0] status_count;
  logic [47:0] status_before;
  logic        rst_before = 1'b0;

  // The reload request would rise at this edge if nothing held it off
  always @(posedge ring_clk) begin
    if (u_ring.byte_valid && u_ring.position == 3'd1 && u_ring.acting && u_ring.op_write &&
        u_ring.needs_config && !u_ring.commit_pending && !u_ring.written) begin
      command_meets_reload++;
    end
    if (commit_request_ring === 1'b1) begin
      request_edges++;
    end
  end

  always @(posedge clk) begin
    if (config_load === 1'b1) begin
      loads++;
    end
  end

  always @(negedge clk) begin
    if (watch_status && rst_before === 1'b1 && u_config_sync.status_hold !== status_before) begin
      fail($sformatf("status_hold changed from %012h to %012h in a cycle with rst high", status_before,
                     u_config_sync.status_hold));
    end
    status_before = u_config_sync.status_hold;
    rst_before = rst;
  end

  always @(posedge ring_clk) begin
    if (watch_status) begin
      if ({ring_gates_sent, ring_tiles_dropped, ring_tiles_accepted} !== status_count &&
          {ring_gates_sent, ring_tiles_dropped, ring_tiles_accepted} !== 48'd0) begin
        fail($sformatf("ring counters read %012h, neither %012h nor 0",
                       {ring_gates_sent, ring_tiles_dropped, ring_tiles_accepted}, status_count));
      end
      if (u_config_sync.status_request_ring && !u_config_sync.status_ack && rst === 1'b1) begin
        taken_in_reset++;
      end
    end
  end

  // Back-to-back frames with ring_in_frame high throughout
  task automatic ring_burst(input logic [7:0] sent [14], output logic [7:0] seen [14]);
    for (int position = 0; position <= 14; position++) begin
      @(negedge ring_clk);
      if (position > 0) begin
        seen[position - 1] = ring_out_data;
        if (ring_out_frame !== 1'b1) begin
          fail("ring_out_frame low inside back-to-back frames");
        end
      end
      ring_in_frame = position < 14;
      ring_in_data = (position < 14) ? sent[position] : 8'd0;
    end
  endtask

  // Tests
  task automatic test_defaults();
    logic [7:0] command_out;
    logic [31:0] data_out;
    expect_read(ADDR_ID, 32'h4346_4901);
    expect_status(3'b000);
    read_config(defaults);
    expect_read(ADDR_COMMIT, 32'd0);
    expect_read(8'h08, 32'd0);
    expect_read(8'hFF, 32'd0);
    if (hold !== 1'b0) begin
      fail("hold still high after the reload");
    end

    // A frame for another slice passes with only its hop count changed
    ring_access(8'd3, CMD_WRITE, ADDR_SHIFT, 32'h0000_0001, command_out, data_out);
    if (command_out !== CMD_WRITE || data_out !== 32'h0000_0001) begin
      fail("frame for a later slice was changed");
    end
    ring_access(8'd0, CMD_READ, ADDR_ID, 32'h1234_5678, command_out, data_out);
    if (command_out !== CMD_READ || data_out !== 32'h1234_5678) begin
      fail("frame with hop 0 was changed");
    end
    ring_access(8'd1, 8'h03, ADDR_ID, 32'h1234_5678, command_out, data_out);
    if (command_out !== (8'h03 | DONE | REFUSED) || data_out !== 32'h1234_5678) begin
      fail("unknown command not refused");
    end
    expect_read(ADDR_SHIFT, {27'd0, defaults.shift});

    // Writes to read-only and unmapped addresses have no effect
    ring_write(ADDR_ID, 32'hFFFF_FFFF, 1'b0);
    ring_write(ADDR_STATUS, 32'hFFFF_FFFF, 1'b0);
    ring_write(8'h30, 32'hFFFF_FFFF, 1'b0);
    expect_read(ADDR_ID, 32'h4346_4901);
    expect_status(3'b000);
    read_config(defaults);
    check_core(defaults, "default");
  endtask

  // Short, back-to-back and flagged frames
  task automatic test_frames();
    logic [7:0] command_out;
    logic [31:0] data_out;
    logic [7:0] sent [14];
    logic [7:0] seen [14];

    // A write cut after its first data byte is passed on but not performed
    sent = '{8'd1, CMD_WRITE, ADDR_SHIFT, 8'd5, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0};
    for (int position = 0; position <= 4; position++) begin
      @(negedge ring_clk);
      if (position > 0) begin
        seen[position - 1] = ring_out_data;
      end
      ring_in_frame = position < 4;
      ring_in_data = (position < 4) ? sent[position] : 8'd0;
    end
    @(negedge ring_clk);
    if (ring_out_frame !== 1'b0 || seen[0] !== 8'd0 || seen[1] !== (CMD_WRITE | DONE) || seen[3] !== 8'd5) begin
      fail("short frame not passed as received");
    end
    expect_read(ADDR_SHIFT, {27'd0, defaults.shift});

    // Two frames with ring_in_frame high throughout
    sent = '{8'd1, CMD_WRITE, ADDR_SHIFT, 8'd9, 8'd0, 8'd0, 8'd0, 8'd1, CMD_READ, ADDR_SHIFT, 8'd0, 8'd0, 8'd0, 8'd0};
    for (int position = 0; position <= 14; position++) begin
      @(negedge ring_clk);
      if (position > 0) begin
        seen[position - 1] = ring_out_data;
        if (ring_out_frame !== 1'b1) begin
          fail("ring_out_frame low inside back-to-back frames");
        end
      end
      ring_in_frame = position < 14;
      ring_in_data = (position < 14) ? sent[position] : 8'd0;
    end
    if (seen[1] !== (CMD_WRITE | DONE) || seen[8] !== (CMD_READ | DONE) || seen[10] !== 8'd9 || seen[11] !== 8'd0) begin
      fail("back-to-back frames not handled");
    end

    // Bits 5 to 2 of the command pass unchanged, and a refused flag from
    // the host is cleared on a good read
    ring_access(8'd1, 8'h7D, ADDR_ID, 32'd0, command_out, data_out);
    if (command_out !== 8'hBD || data_out !== 32'h4346_4901) begin
      fail($sformatf("read with spare command bits came back as %02h", command_out));
    end
    ring_write(ADDR_SHIFT, {27'd0, defaults.shift}, 1'b0);
    start_commit();
    wait_commit_done(100);
  endtask

  task automatic test_commit();
    config_t settings;
    settings = random_config();
    write_config(settings);
    expect_status(STATUS_WRITTEN);
    read_config(settings);
    check_core(defaults, "default");

    egress_empty = 1'b0;
    start_commit();
    expect_status(STATUS_PENDING);
    ring_write(ADDR_COEF, 32'h1111_1111, 1'b1);
    ring_write(ADDR_COMMIT, 32'd1, 1'b1);
    read_config(settings);
    if (hold !== 1'b1) begin
      fail("hold low during the drain");
    end
    check_core(defaults, "default");

    // The corner turn fills three cycles after the egress empties, as a tile
    // still in the whitener would: the load must wait for it
    @(negedge clk);
    egress_empty = 1'b1;
    repeat (3) @(negedge clk);
    corner_turn_empty = 1'b0;
    repeat (20) @(negedge clk);
    check_core(defaults, "default");
    corner_turn_empty = 1'b1;
    wait_commit_done(100);
    check_core(settings, "new");
    check_idle_handshakes();
    expect_status(3'b000);
    ring_write(ADDR_COEF, settings.coef[31:0], 1'b0);
  endtask

  task automatic test_ring_reset();
    config_t settings;
    config_t old_settings;
    old_settings = core_config;

    // Before the load: the core keeps the old settings
    settings = random_config();
    write_config(settings);
    egress_empty = 1'b0;
    start_commit();
    ring_cycles(5);
    if (u_sequencer.state != u_sequencer.DRAIN) begin
      fail("core is not draining");
    end
    ring_rst_n = 1'b0;
    ring_cycles(2);
    ring_rst_n = 1'b1;
    ring_cycles(10);
    check_core(old_settings, "old");
    check_idle_handshakes();
    if (hold !== 1'b0) begin
      fail("hold stays high after an aborted commit");
    end
    egress_empty = 1'b1;
    read_config(defaults);
    expect_status(3'b000);

    // After the load, with the acknowledge high: the core has the new ones
    write_config(settings);
    start_commit();
    wait (commit_ack === 1'b1);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_cycles(2);
    ring_rst_n = 1'b1;
    ring_cycles(10);
    check_core(settings, "new");
    check_idle_handshakes();
    read_config(defaults);
    check_core(settings, "new");
  endtask

  task automatic test_core_reset();
    config_t settings;

    // Reset in the drain: the pending commit completes after the reset
    settings = random_config();
    write_config(settings);
    egress_empty = 1'b0;
    start_commit();
    ring_cycles(5);
    rst_n = 1'b0;
    ring_cycles(1);
    rst_n = 1'b1;
    egress_empty = 1'b1;
    wait_commit_done(100);
    check_core(settings, "new");
    check_idle_handshakes();

    // Reset with the acknowledge high
    settings = random_config();
    write_config(settings);
    start_commit();
    wait (commit_ack === 1'b1);
    @(negedge clk);
    rst_n = 1'b0;
    ring_cycles(1);
    rst_n = 1'b1;
    wait_commit_done(100);
    check_core(settings, "new");
    check_idle_handshakes();

    // Reset alone: the reload brings the ring's settings back
    rst_n = 1'b0;
    ring_cycles(1);
    rst_n = 1'b1;
    ring_cycles(1);
    if (hold !== 1'b1) begin
      fail("hold low after a core reset");
    end
    wait_commit_done(100);
    check_core(settings, "ring");

    // Reset with writes since the last commit: no reload until a commit
    write_config(defaults);
    rst_n = 1'b0;
    ring_cycles(1);
    rst_n = 1'b1;
    ring_cycles(40);
    if (hold !== 1'b1 || commit_request_ring !== 1'b0) begin
      fail("reload started over unfinished writes");
    end
    expect_status(STATUS_WRITTEN | STATUS_NEEDS_CONFIG);
    check_core(settings, "old");
    start_commit();
    wait_commit_done(100);
    check_core(defaults, "new");
    expect_status(3'b000);
  endtask

  task automatic test_status();
    fork
      pulse(tile_accepted, 37);
      pulse(tile_error, 5);
      pulse(gate_sent, 300);
    join
    ring_cycles(8);
    expect_read(ADDR_TILES_ACCEPTED, 32'd37);
    expect_read(ADDR_TILES_DROPPED, 32'd5);
    expect_read(ADDR_GATES_SENT, 32'd300);

    // A ring reset clears the ring's copy until the next transfer
    ring_rst_n = 1'b0;
    ring_cycles(1);
    ring_rst_n = 1'b1;
    ring_cycles(8);
    expect_read(ADDR_GATES_SENT, 32'd300);

    // A core reset clears the counters
    rst_n = 1'b0;
    ring_cycles(1);
    rst_n = 1'b1;
    wait_commit_done(100);
    expect_read(ADDR_TILES_ACCEPTED, 32'd0);
    expect_read(ADDR_GATES_SENT, 32'd0);
  endtask

  // A frame that starts in the first cycle after the ring reset ends, and the
  // tail of a frame cut by a reset, which must not come out
  task automatic test_first_cycle();
    logic [7:0] frame_in [7];
    logic [7:0] frame_out [7];
    config_t settings;
    settings = random_config();

    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    wait (ring_rst === 1'b1);
    @(negedge ring_clk);
    ring_in_frame = 1'b1;
    ring_in_data = 8'd1;
    for (int position = 1; position < 4; position++) begin
      @(negedge ring_clk);
      if (ring_out_frame !== 1'b0) begin
        fail("ring output not idle in reset");
      end
    end
    ring_in_frame = 1'b0;
    ring_rst_n = 1'b1;
    wait (ring_rst === 1'b0);
    frame_in = '{8'd1, CMD_WRITE, ADDR_SHIFT, {3'd0, settings.shift}, 8'd0, 8'd0, 8'd0};
    ring_frame(frame_in, frame_out);
    if (frame_out[1] !== (CMD_WRITE | DONE)) begin
      fail("write in the first cycle after reset not done");
    end
    expect_read(ADDR_SHIFT, {27'd0, settings.shift});

    // Frame tail after a reset
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_in_frame = 1'b1;
    ring_in_data = 8'd1;
    ring_cycles(6);
    ring_rst_n = 1'b1;
    while (ring_rst === 1'b1) begin
      @(negedge ring_clk);
    end
    for (int position = 0; position < 12; position++) begin
      @(negedge ring_clk);
      if (ring_out_frame !== 1'b0) begin
        fail("tail of a cut frame came out");
      end
    end
    ring_in_frame = 1'b0;
    ring_cycles(2);
    expect_read(ADDR_SHIFT, {27'd0, defaults.shift});
  endtask

  // A core reset with nothing written, and a write to COEF 3 whose command
  // byte comes one ring cycle before, at, or after the edge where the reload
  // request rises. The write is either refused and the reload runs, or it is
  // accepted and the core waits for COMMIT.
  task automatic test_reload_write();
    logic [7:0]  sent [14];
    logic [7:0]  seen [14];
    logic [31:0] old_word;
    logic [31:0] status_word;
    config_t     old_settings;
    config_t     new_settings;
    int          loads_before;
    int          requests_before;
    int          meets_before;

    start_commit();
    wait_commit_done(100);
    old_settings = core_config;
    read_config(old_settings);
    old_word = old_settings.coef[96 +: 32];
    new_settings = old_settings;
    new_settings.coef[96 +: 32] = 32'h4BD6_E354;
    sent = '{8'h01, CMD_WRITE, ADDR_COEF + 8'd3, 8'h54, 8'hE3, 8'hD6, 8'h4B,
             8'h01, CMD_READ, ADDR_STATUS, 8'h00, 8'h00, 8'h00, 8'h00};

    for (int offset = -1; offset <= 2; offset++) begin
      expect_status(3'b000);
      loads_before = loads;
      requests_before = request_edges;
      meets_before = command_meets_reload;

      // rst_n falls at a ring_clk falling edge, so the core's flag is seen
      // after the second rising edge and the request rises at the third
      @(negedge ring_clk);
      fork
        begin
          ring_cycles(1);
          rst_n = 1'b0;
          #4;
          rst_n = 1'b1;
        end
        begin
          ring_cycles(1 + offset);
          ring_burst(sent, seen);
        end
      join

      status_word = {seen[13], seen[12], seen[11], seen[10]};
      $display("reload_write: offset %0d, command meets reload %0d, command out %02h, STATUS %0d", offset,
               command_meets_reload - meets_before, seen[1], status_word);
      if (seen[0] !== 8'd0 || seen[2] !== ADDR_COEF + 8'd3 || {seen[6], seen[5], seen[4], seen[3]} !== 32'h4BD6_E354) begin
        fail("write frame changed on its way");
      end
      if (seen[8] !== (CMD_READ | DONE)) begin
        fail($sformatf("STATUS read returned command %02h", seen[8]));
      end

      if (seen[1] === (CMD_WRITE | DONE)) begin
        // Accepted: no reload until COMMIT
        if (status_word !== 32'd6) begin
          fail($sformatf("STATUS read %0d right after an accepted write, expected 6", status_word));
        end
        ring_cycles(40);
        if (request_edges != requests_before || loads != loads_before || commit_ack_ring !== 1'b0) begin
          fail($sformatf("reload ran over an accepted write (%0d request edges, %0d loads)",
                         request_edges - requests_before, loads - loads_before));
        end
        if (hold !== 1'b1 || needs_config !== 1'b1) begin
          fail("core not waiting for a configuration after an accepted write");
        end
        expect_status(STATUS_WRITTEN | STATUS_NEEDS_CONFIG);
        expect_read(ADDR_COEF + 8'd3, 32'h4BD6_E354);
        check_core(old_settings, "old");
        start_commit();
        wait_commit_done(100);
        check_core(new_settings, "written");
        expect_status(3'b000);

        // Back to the old word for the next alignment
        ring_write(ADDR_COEF + 8'd3, old_word, 1'b0);
        start_commit();
        wait_commit_done(100);
        check_core(old_settings, "old");
      end else if (seen[1] === (CMD_WRITE | DONE | REFUSED)) begin
        // Refused: no effect, and the reload loads the ring registers as they were
        if (status_word[1] !== 1'b0) begin
          fail($sformatf("STATUS read %0d after a refused write", status_word));
        end
        wait_commit_done(100);
        if (loads != loads_before + 1) begin
          fail($sformatf("%0d loads after a refused write, expected the reload alone", loads - loads_before));
        end
        expect_status(3'b000);
        expect_read(ADDR_COEF + 8'd3, old_word);
        check_core(old_settings, "old");
      end else begin
        fail($sformatf("write returned command %02h", seen[1]));
        wait_commit_done(100);
      end
      check_idle_handshakes();
    end

    if (command_meets_reload == 0) begin
      fail("no write command byte came at the edge of the reload request");
    end
  endtask

  // A core reset between the core raising its status request and the ring
  // taking the word, with non-zero counters
  task automatic test_status_reset();
    rst_n = 1'b0;
    ring_cycles(1);
    rst_n = 1'b1;
    wait_commit_done(100);
    status_count = {16'd40, 16'd3, 16'h00FF};

    for (int delay = 0; delay <= 20; delay += 4) begin
      fork
        pulse(tile_accepted, 255);
        pulse(tile_error, 3);
        pulse(gate_sent, 40);
      join
      ring_cycles(12);
      expect_read(ADDR_TILES_ACCEPTED, 32'h0000_00FF);
      expect_read(ADDR_TILES_DROPPED, 32'd3);
      expect_read(ADDR_GATES_SENT, 32'd40);
      watch_status = 1'b1;

      wait (u_config_sync.status_request === 1'b0);
      wait (u_config_sync.status_request === 1'b1);
      repeat (delay) @(negedge clk);
      if (u_config_sync.status_hold !== status_count) begin
        fail("holding register does not hold the count");
      end
      rst_n = 1'b0;
      ring_cycles(1);
      rst_n = 1'b1;
      wait_commit_done(100);
      ring_cycles(12);
      watch_status = 1'b0;
      expect_read(ADDR_TILES_ACCEPTED, 32'd0);
      expect_read(ADDR_TILES_DROPPED, 32'd0);
      expect_read(ADDR_GATES_SENT, 32'd0);
    end

    $display("status_reset: the ring took the status word in %0d ring cycles with rst high", taken_in_reset);
    if (taken_in_reset == 0) begin
      fail("the ring never took the status word during a core reset");
    end
  endtask

  initial begin
    string test;
    for (int entry = 0; entry < 16; entry++) begin
      defaults.coef[16 * entry +: 16] = (entry % 5 == 0) ? 16'd16384 : 16'd0;
    end
    defaults.window = {512{1'b1}};
    defaults.shift = 5'd27;
    defaults.w0 = 3'd2;
    defaults.m = 4'd4;
    defaults.margin = 8'd16;
    defaults.frac = 8'd16;

    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end
    power_up();
    if (test == "defaults" || test == "all") test_defaults();
    if (test == "frames" || test == "all") test_frames();
    if (test == "commit" || test == "all") test_commit();
    if (test == "ring_reset" || test == "all") test_ring_reset();
    if (test == "core_reset" || test == "all") test_core_reset();
    if (test == "status" || test == "all") test_status();
    if (test == "first_cycle" || test == "all") test_first_cycle();
    if (test == "reload_write" || test == "all") test_reload_write();
    if (test == "status_reset" || test == "all") test_status_reset();

    if (errors == 0) begin
      $display("TEST PASS control %s", test);
    end else begin
      $display("TEST FAIL control %s: %0d errors", test, errors);
      $error("control test failed");
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("TEST FAIL control: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
