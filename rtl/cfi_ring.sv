// Register ring node and configuration registers in the ring_clk domain.
// Every byte passes through one output register, and the node acts on the
// frame whose hop count it decrements to zero: it marks the command byte,
// returns read data or performs a write. Writes are refused while a commit is
// pending, and a commit starts on a write to COMMIT or when the core asks.
module cfi_ring (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,

  output logic         commit_request,
  input  logic         commit_ack,
  input  logic         needs_config,

  input  logic [15:0]  tiles_accepted,
  input  logic [15:0]  tiles_dropped,
  input  logic [15:0]  gates_sent,

  output logic [255:0] cfg_coef,
  output logic [511:0] cfg_window,
  output logic [4:0]   cfg_shift,
  output logic [2:0]   cfg_w0,
  output logic [3:0]   cfg_m,
  output logic [7:0]   cfg_margin,
  output logic [7:0]   cfg_frac
);

  // Register map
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

  localparam logic [31:0] IDENTIFICATION = 32'h4346_4901;

  // Command byte
  localparam logic [1:0] OP_READ = 2'b01;
  localparam logic [1:0] OP_WRITE = 2'b10;
  localparam int DONE_BIT = 7;
  localparam int REFUSED_BIT = 6;

  // Defaults
  localparam logic [15:0] COEF_ONE = 16'd16384;
  localparam logic [15:0] WINDOW_DEFAULT = 16'hFFFF;
  localparam logic [4:0] SHIFT_DEFAULT = 5'd27;
  localparam logic [2:0] W0_DEFAULT = 3'd2;
  localparam logic [3:0] M_DEFAULT = 4'd4;
  localparam logic [7:0] MARGIN_DEFAULT = 8'd16;
  localparam logic [7:0] FRAC_DEFAULT = 8'd16;

  // Byte position 7 means the rest of a frame is skipped
  localparam logic [2:0] SKIP = 3'd7;

  logic [2:0]  position;
  logic        byte_valid;
  logic        acting;
  logic        is_read;
  logic        write_accepted;
  logic        write_in_flight;
  logic [7:0]  address;
  logic [23:0] data_shift;
  logic [31:0] read_data;
  logic [31:0] write_data;
  logic        write_now;
  logic        config_write;
  logic        config_rst;
  logic        written;
  logic        commit_pending;
  logic        auto_commit;
  logic        op_read;
  logic        op_write;
  logic [7:0]  command_out;
  logic [7:0]  hop_out;
  logic [7:0]  next_data;
  logic [2:0]  status;

  logic        shift_clk;
  logic        lane_clk;

  // Frame position
  always_ff @(posedge clk) begin
    if (rst) begin
      position <= ring_in_frame ? SKIP : 3'd0;
    end else if (!ring_in_frame) begin
      position <= 3'd0;
    end else if (position == 3'd6) begin
      position <= 3'd0;
    end else if (position != SKIP) begin
      position <= position + 3'd1;
    end
  end

  assign byte_valid = ring_in_frame && (position != SKIP);

  // Frame fields
  assign op_read = ring_in_data[1:0] == OP_READ;
  assign op_write = ring_in_data[1:0] == OP_WRITE;
  assign commit_pending = commit_request || commit_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      acting <= 1'b0;
      is_read <= 1'b0;
      write_accepted <= 1'b0;
    end else if (byte_valid && position == 3'd0) begin
      acting <= ring_in_data == 8'd1;
      is_read <= 1'b0;
      write_accepted <= 1'b0;
    end else if (byte_valid && position == 3'd1) begin
      is_read <= acting && op_read;
      write_accepted <= acting && op_write && !commit_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (byte_valid && position == 3'd2) begin
      address <= ring_in_data;
    end
  end

  // Read data bytes 1 to 3 and write data bytes 0 to 2 share one register
  always_ff @(posedge clk) begin
    if (byte_valid && position == 3'd3 && is_read) begin
      data_shift <= read_data[31:8];
    end else if (byte_valid) begin
      data_shift <= {ring_in_data, data_shift[23:8]};
    end
  end

  assign write_data = {ring_in_data, data_shift};
  assign write_now = byte_valid && position == 3'd6 && write_accepted;
  // A write to this node counts as on its way from its command byte on, so
  // that the reload cannot start at the edge that accepts it
  assign write_in_flight = byte_valid && ((position == 3'd1 && acting && op_write) || (position >= 3'd2 && write_accepted));

  // Outgoing byte
  assign hop_out = (ring_in_data == 8'd0) ? 8'd0 : ring_in_data - 8'd1;

  always_comb begin
    command_out = ring_in_data;
    if (acting) begin
      command_out[DONE_BIT] = 1'b1;
      command_out[REFUSED_BIT] = (op_write && commit_pending) || !(op_read || op_write);
    end
  end

  always_comb begin
    next_data = ring_in_data;
    case (position)
      3'd0: next_data = hop_out;
      3'd1: next_data = command_out;
      3'd3: begin
        if (is_read) begin
          next_data = read_data[7:0];
        end
      end
      3'd4, 3'd5, 3'd6: begin
        if (is_read) begin
          next_data = data_shift[7:0];
        end
      end
      default: begin
        next_data = ring_in_data;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_frame <= 1'b0;
      ring_out_data <= 8'd0;
    end else begin
      ring_out_frame <= byte_valid;
      ring_out_data <= byte_valid ? next_data : 8'd0;
    end
  end

  // Commit request and write flag
  assign auto_commit = needs_config && !commit_pending && !written && !write_in_flight;

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_request <= 1'b0;
    end else if (commit_ack) begin
      commit_request <= 1'b0;
    end else if (write_now && address == ADDR_COMMIT) begin
      commit_request <= 1'b1;
    end else if (auto_commit) begin
      commit_request <= 1'b1;
    end
  end

  assign config_write = write_now && (address == ADDR_SHIFT || address == ADDR_LANE || address[7:3] == ADDR_COEF[7:3] || address[7:4] == ADDR_WINDOW[7:4]);

  always_ff @(posedge clk) begin
    if (rst) begin
      written <= 1'b0;
    end else if (config_write) begin
      written <= 1'b1;
    end else if (commit_request) begin
      written <= 1'b0;
    end
  end

  // The configuration resets one cycle after the request, so that the core
  // sees the request fall before any configuration bit changes.
  always_ff @(posedge clk) begin
    config_rst <= rst;
  end

  // Configuration registers, one clock gate a word. A gate opens for a
  // write to its word and for the configuration reset.
  for (genvar word = 0; word < 8; word++) begin : coef
    logic        word_clk;
    logic [31:0] value;

    cfi_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (config_rst || (write_now && address == ADDR_COEF + 8'(word))),
      .test_enable(scan_en),
      .gated_clk  (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (config_rst) begin
        value <= {(((2 * word + 1) % 5 == 0) ? COEF_ONE : 16'd0), (((2 * word) % 5 == 0) ? COEF_ONE : 16'd0)};
      end else begin
        value <= write_data;
      end
    end

    assign cfg_coef[32 * word +: 32] = value;
  end

  for (genvar word = 0; word < 16; word++) begin : window
    logic        word_clk;
    logic [31:0] value;

    cfi_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (config_rst || (write_now && address == ADDR_WINDOW + 8'(word))),
      .test_enable(scan_en),
      .gated_clk  (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (config_rst) begin
        value <= {WINDOW_DEFAULT, WINDOW_DEFAULT};
      end else begin
        value <= write_data;
      end
    end

    assign cfg_window[32 * word +: 32] = value;
  end

  cfi_clock_gate u_shift_clock_gate (
    .clk        (clk),
    .enable     (config_rst || (write_now && address == ADDR_SHIFT)),
    .test_enable(scan_en),
    .gated_clk  (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    if (config_rst) begin
      cfg_shift <= SHIFT_DEFAULT;
    end else begin
      cfg_shift <= write_data[4:0];
    end
  end

  cfi_clock_gate u_lane_clock_gate (
    .clk        (clk),
    .enable     (config_rst || (write_now && address == ADDR_LANE)),
    .test_enable(scan_en),
    .gated_clk  (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    if (config_rst) begin
      cfg_w0 <= W0_DEFAULT;
      cfg_m <= M_DEFAULT;
      cfg_margin <= MARGIN_DEFAULT;
      cfg_frac <= FRAC_DEFAULT;
    end else begin
      cfg_w0 <= write_data[2:0];
      cfg_m <= write_data[11:8];
      cfg_margin <= write_data[23:16];
      cfg_frac <= write_data[31:24];
    end
  end

  // Read multiplexer
  assign status = {needs_config, written, commit_pending};

  always_comb begin
    read_data = 32'd0;
    if (address[7:3] == ADDR_COEF[7:3]) begin
      read_data = cfg_coef[32 * address[2:0] +: 32];
    end else if (address[7:4] == ADDR_WINDOW[7:4]) begin
      read_data = cfg_window[32 * address[3:0] +: 32];
    end else begin
      case (address)
        ADDR_ID: read_data = IDENTIFICATION;
        ADDR_STATUS: read_data = {29'd0, status};
        ADDR_SHIFT: read_data = {27'd0, cfg_shift};
        ADDR_LANE: read_data = {cfg_frac, cfg_margin, 4'd0, cfg_m, 5'd0, cfg_w0};
        ADDR_TILES_ACCEPTED: read_data = {16'd0, tiles_accepted};
        ADDR_TILES_DROPPED: read_data = {16'd0, tiles_dropped};
        ADDR_GATES_SENT: read_data = {16'd0, gates_sent};
        default: read_data = 32'd0;
      endcase
    end
  end

endmodule
