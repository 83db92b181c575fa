// Imphal-CFI slice top level
module imphal_cfi
  import cfi_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         in_last,
  input  logic [7:0]   in_tag,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         out_last,
  output logic [7:0]   out_tag,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Chains are stitched after synthesis
  assign scan_out = 16'd0;

  // Resets
  logic rst;
  logic rst_next;
  logic ring_rst;

  cfi_reset_sync #(.HOLD_CYCLES(64)) u_core_reset (
    .clk  (clk),
    .rst_n   (rst_n),
    .rst     (rst),
    .rst_next(rst_next)
  );

  cfi_reset_sync #(.HOLD_CYCLES(2)) u_ring_reset (
    .clk  (ring_clk),
    .rst_n   (ring_rst_n),
    .rst     (ring_rst),
    .rst_next()
  );

  // Configuration
  logic [255:0] cfg_coef;
  logic [511:0] cfg_window;
  logic [4:0]   cfg_shift;
  logic [2:0]   cfg_w0;
  logic [3:0]   cfg_m;
  logic [7:0]   cfg_margin;
  logic [7:0]   cfg_frac;

  // Ingress to whitener
  logic         hold;
  logic [1:0]   buf_free;
  logic         wr_valid;
  logic [127:0] wr_data;
  logic [8:0]   wr_beat;
  logic         wr_buffer;
  logic [7:0]   wr_tag;
  logic         wr_done;
  logic         wr_abort;
  logic         tile_error;
  logic         tile_accepted;
  logic         ingress_busy;

  cfi_ingress u_ingress (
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
    .busy         (ingress_busy)
  );

  // Whitener to corner turn
  logic         wh_valid;
  logic [127:0] wh_data;
  logic [8:0]   wh_beat;
  logic         wh_buffer;
  logic [7:0]   wh_tag;
  logic         wh_done;
  logic         wh_abort;
  logic         whiten_busy;

  cfi_whiten u_whiten (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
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
    .busy     (whiten_busy)
  );

  // Corner turn to spectral engine
  logic        eng_en;
  logic        smp_valid;
  logic [31:0] smp_data;
  logic        smp_first;
  logic        smp_last;
  logic [7:0]  smp_tag;
  logic [2:0]  smp_gate;
  logic [1:0]  smp_sub;
  logic        corner_turn_empty;

  cfi_corner_turn u_corner_turn (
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
    .empty    (corner_turn_empty)
  );

  // Spectral engine to lanes
  logic        bin_valid;
  logic        bin_first;
  logic        bin_last;
  logic [5:0]  bin_index;
  logic [27:0] bin_power;
  logic [7:0]  bin_tag;
  logic [2:0]  bin_gate;
  logic [1:0]  bin_sub;
  logic        bin_first_next;

  cfi_spectral u_spectral (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .eng_en        (eng_en),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .smp_first     (smp_first),
    .smp_last      (smp_last),
    .smp_tag       (smp_tag),
    .smp_gate      (smp_gate),
    .smp_sub       (smp_sub),
    .cfg_window    (cfg_window),
    .cfg_shift     (cfg_shift),
    .bin_valid     (bin_valid),
    .bin_first     (bin_first),
    .bin_last      (bin_last),
    .bin_index     (bin_index),
    .bin_power     (bin_power),
    .bin_tag       (bin_tag),
    .bin_gate      (bin_gate),
    .bin_sub       (bin_sub),
    .bin_first_next(bin_first_next)
  );

  // Clutter-fit lanes
  logic [LANES-1:0]        lane_idle;
  logic [LANES-1:0]        lane_start;
  logic [2:0]              lane_entry;
  logic [LANES-1:0]        res_valid;
  logic [LANES-1:0]        res_ready;
  logic [LANES-1:0][2:0]   res_entry;
  logic [LANES-1:0][33:0]  res_lag0;
  logic [LANES-1:0][35:0]  res_lag1_re;
  logic [LANES-1:0][35:0]  res_lag1_im;
  logic [LANES-1:0][33:0]  res_noise;
  logic [LANES-1:0][33:0]  res_clutter;

  for (genvar i = 0; i < LANES; i++) begin : gen_lane
    cfi_lane u_lane (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .eng_en     (eng_en),
      .bin_valid  (bin_valid),
      .bin_first  (bin_first),
      .bin_last   (bin_last),
      .bin_index  (bin_index),
      .bin_power  (bin_power),
      .start      (lane_start[i]),
      .entry      (lane_entry),
      .tag        (bin_tag),
      .gate       (bin_gate),
      .sub        (bin_sub),
      .cfg_w0     (cfg_w0),
      .cfg_m      (cfg_m),
      .cfg_margin (cfg_margin),
      .cfg_frac   (cfg_frac),
      .idle       (lane_idle[i]),
      .res_valid  (res_valid[i]),
      .res_ready  (res_ready[i]),
      .res_entry  (res_entry[i]),
      .res_lag0   (res_lag0[i]),
      .res_lag1_re(res_lag1_re[i]),
      .res_lag1_im(res_lag1_im[i]),
      .res_noise  (res_noise[i]),
      .res_clutter(res_clutter[i])
    );
  end

  // Gate integrator and egress
  logic         alloc;
  logic         entry_free;
  logic [2:0]   next_entry;
  logic         integrator_empty;
  logic         beat_valid;
  logic         beat_ready;
  logic [127:0] beat_data;
  logic [7:0]   beat_tag;
  logic         beat_last;
  logic         gate_sent;
  logic         egress_empty;

  cfi_integrator u_integrator (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .alloc      (alloc),
    .alloc_tag  (bin_tag),
    .alloc_gate (bin_gate),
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

  // Control
  logic        commit_request;
  logic        commit_ack;
  logic        config_load;
  logic        needs_config;
  logic [15:0] tiles_accepted;
  logic [15:0] tiles_dropped;
  logic [15:0] gates_sent;

  cfi_sequencer u_sequencer (
    .clk              (clk),
    .rst              (rst),
    .commit_request   (commit_request),
    .commit_ack       (commit_ack),
    .config_load      (config_load),
    .needs_config     (needs_config),
    .hold             (hold),
    .ingress_busy     (ingress_busy),
    .whiten_busy      (whiten_busy),
    .tile_accepted    (tile_accepted),
    .tile_error       (tile_error),
    .corner_turn_empty(corner_turn_empty),
    .smp_valid        (smp_valid),
    .smp_first        (smp_first),
    .eng_en           (eng_en),
    .bin_first_next   (bin_first_next),
    .bin_valid        (bin_valid),
    .bin_first        (bin_first),
    .bin_last         (bin_last),
    .bin_sub          (bin_sub),
    .lane_idle        (lane_idle),
    .lane_start       (lane_start),
    .lane_entry       (lane_entry),
    .alloc            (alloc),
    .entry_free       (entry_free),
    .next_entry       (next_entry),
    .integrator_empty (integrator_empty),
    .egress_empty     (egress_empty),
    .gate_sent        (gate_sent),
    .tiles_accepted   (tiles_accepted),
    .tiles_dropped    (tiles_dropped),
    .gates_sent       (gates_sent)
  );

  // Register ring
  logic         ring_commit_request;
  logic         ring_commit_ack;
  logic         ring_needs_config;
  logic [15:0]  ring_tiles_accepted;
  logic [15:0]  ring_tiles_dropped;
  logic [15:0]  ring_gates_sent;
  logic [255:0] ring_coef;
  logic [511:0] ring_window;
  logic [4:0]   ring_shift;
  logic [2:0]   ring_w0;
  logic [3:0]   ring_m;
  logic [7:0]   ring_margin;
  logic [7:0]   ring_frac;

  cfi_ring u_ring (
    .clk           (ring_clk),
    .rst           (ring_rst),
    .scan_en       (scan_en),
    .ring_in_data  (ring_in_data),
    .ring_in_frame (ring_in_frame),
    .ring_out_data (ring_out_data),
    .ring_out_frame(ring_out_frame),
    .commit_request(ring_commit_request),
    .commit_ack    (ring_commit_ack),
    .needs_config  (ring_needs_config),
    .tiles_accepted(ring_tiles_accepted),
    .tiles_dropped (ring_tiles_dropped),
    .gates_sent    (ring_gates_sent),
    .cfg_coef      (ring_coef),
    .cfg_window    (ring_window),
    .cfg_shift     (ring_shift),
    .cfg_w0        (ring_w0),
    .cfg_m         (ring_m),
    .cfg_margin    (ring_margin),
    .cfg_frac      (ring_frac)
  );

  cfi_config_sync u_config_sync (
    .clk                (clk),
    .rst                (rst),
    .ring_clk           (ring_clk),
    .ring_rst           (ring_rst),
    .scan_en            (scan_en),
    .ring_commit_request(ring_commit_request),
    .ring_commit_ack    (ring_commit_ack),
    .ring_needs_config  (ring_needs_config),
    .ring_coef          (ring_coef),
    .ring_window        (ring_window),
    .ring_shift         (ring_shift),
    .ring_w0            (ring_w0),
    .ring_m             (ring_m),
    .ring_margin        (ring_margin),
    .ring_frac          (ring_frac),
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
    .cfg_coef           (cfg_coef),
    .cfg_window         (cfg_window),
    .cfg_shift          (cfg_shift),
    .cfg_w0             (cfg_w0),
    .cfg_m              (cfg_m),
    .cfg_margin         (cfg_margin),
    .cfg_frac           (cfg_frac)
  );

endmodule
