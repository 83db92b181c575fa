// Clock crossings between the ring and the core, and the core's shadow copy.
// The commit request, its acknowledge and the core's need for a configuration
// cross as levels through cfi_sync, and the shadow copy is loaded only while
// the ring holds its registers still. Status counters go the other way by a
// four-phase handshake around a holding register in the core.
module cfi_config_sync (
  input  logic         clk,
  input  logic         rst,
  input  logic         ring_clk,
  input  logic         ring_rst,
  input  logic         scan_en,

  // Ring side
  input  logic         ring_commit_request,
  output logic         ring_commit_ack,
  output logic         ring_needs_config,
  input  logic [255:0] ring_coef,
  input  logic [511:0] ring_window,
  input  logic [4:0]   ring_shift,
  input  logic [2:0]   ring_w0,
  input  logic [3:0]   ring_m,
  input  logic [7:0]   ring_margin,
  input  logic [7:0]   ring_frac,
  output logic [15:0]  ring_tiles_accepted,
  output logic [15:0]  ring_tiles_dropped,
  output logic [15:0]  ring_gates_sent,

  // Core side
  output logic         commit_request,
  input  logic         commit_ack,
  input  logic         needs_config,
  input  logic         config_load,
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

  logic        status_request;
  logic        status_request_ring;
  logic        status_ack;
  logic        status_ack_core;
  logic [47:0] status_hold;

  // Commit handshake
  cfi_sync u_commit_request_sync (
    .clk(clk),
    .d  (ring_commit_request),
    .q  (commit_request)
  );

  cfi_sync u_commit_ack_sync (
    .clk(ring_clk),
    .d  (commit_ack),
    .q  (ring_commit_ack)
  );

  cfi_sync u_needs_config_sync (
    .clk(ring_clk),
    .d  (needs_config),
    .q  (ring_needs_config)
  );

  // Shadow copy. The ring registers are stable while the request is high, and
  // the sequencer loads only then, so these paths need no synchronizer. Unlike
  // every other gate this one stays closed in reset, because the copy has no
  // reset and must keep one whole set of settings across a core reset.
  logic shadow_clk;

  cfi_clock_gate u_shadow_clock_gate (
    .clk        (clk),
    .enable     (config_load),
    .test_enable(scan_en),
    .gated_clk  (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    cfg_coef <= ring_coef;
    cfg_window <= ring_window;
    cfg_shift <= ring_shift;
    cfg_w0 <= ring_w0;
    cfg_m <= ring_m;
    cfg_margin <= ring_margin;
    cfg_frac <= ring_frac;
  end

  // Status handshake, core side
  always_ff @(posedge clk) begin
    if (rst) begin
      status_request <= 1'b0;
    end else if (status_request && status_ack_core) begin
      status_request <= 1'b0;
    end else if (!status_request && !status_ack_core) begin
      status_request <= 1'b1;
    end
  end

  // The holding register stands still in reset, while the ring may still be
  // taking it
  always_ff @(posedge clk) begin
    if (!rst && !status_request && !status_ack_core) begin
      status_hold <= {gates_sent, tiles_dropped, tiles_accepted};
    end
  end

  cfi_sync u_status_request_sync (
    .clk(ring_clk),
    .d  (status_request),
    .q  (status_request_ring)
  );

  cfi_sync u_status_ack_sync (
    .clk(clk),
    .d  (status_ack),
    .q  (status_ack_core)
  );

  // Status handshake, ring side
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      status_ack <= 1'b0;
    end else if (status_request_ring && !status_ack) begin
      status_ack <= 1'b1;
    end else if (!status_request_ring && status_ack) begin
      status_ack <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_tiles_accepted <= 16'd0;
      ring_tiles_dropped <= 16'd0;
      ring_gates_sent <= 16'd0;
    end else if (status_request_ring && !status_ack) begin
      ring_tiles_accepted <= status_hold[15:0];
      ring_tiles_dropped <= status_hold[31:16];
      ring_gates_sent <= status_hold[47:32];
    end
  end

endmodule
