// Tile sequencer: engine enable, lane dispatch, integrator allocation and the
// drain for a configuration load. A spectrum goes to the lowest-numbered idle
// lane in the cycle of its first bin, and the engine enable drops one cycle
// ahead when that bin would find no idle lane or, for sub-gate 0, no free
// integrator entry. A commit holds the ingress at the next tile boundary,
// waits until the whole slice is empty and then loads the shadow copy.
module cfi_sequencer
  import cfi_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  // Commit handshake
  input  logic             commit_request,
  output logic             commit_ack,
  output logic             config_load,
  output logic             needs_config,

  // Ingress, whitener and corner turn
  output logic             hold,
  input  logic             ingress_busy,
  input  logic             whiten_busy,
  input  logic             tile_accepted,
  input  logic             tile_error,
  input  logic             corner_turn_empty,
  input  logic             smp_valid,
  input  logic             smp_first,

  // Spectral engine
  output logic             eng_en,
  input  logic             bin_first_next,
  input  logic             bin_valid,
  input  logic             bin_first,
  input  logic             bin_last,
  input  logic [1:0]       bin_sub,

  // Lanes
  input  logic [LANES-1:0] lane_idle,
  output logic [LANES-1:0] lane_start,
  output logic [2:0]       lane_entry,

  // Integrator and egress
  output logic             alloc,
  input  logic             entry_free,
  input  logic [2:0]       next_entry,
  input  logic             integrator_empty,
  input  logic             egress_empty,
  input  logic             gate_sent,

  // Status counters
  output logic [15:0]      tiles_accepted,
  output logic [15:0]      tiles_dropped,
  output logic [15:0]      gates_sent
);

  typedef enum logic [1:0] {
    RUN,
    DRAIN,
    ACK
  } commit_state_t;

  // Consecutive empty cycles before a load, enough to cover the gaps between
  // one unit's busy flag and the next one's in the pipelines between them.
  localparam int QUIET_CYCLES = 8;

  localparam int QUIET_WIDTH = $clog2(QUIET_CYCLES);

  commit_state_t state;
  logic [QUIET_WIDTH-1:0] quiet;
  logic       slice_empty;
  logic       drained;
  logic [2:0] spectra_in_engine;
  logic       spectrum_in;
  logic       spectrum_out;
  logic       dispatch;
  logic       upcoming_first;
  logic       no_lane;
  logic       no_entry;
  logic [1:0] next_sub;
  logic [2:0] gate_entry;
  logic [LANES-1:0] lowest_idle;

  // Spectra inside the engine
  assign spectrum_in = eng_en && smp_valid && smp_first;
  assign spectrum_out = eng_en && bin_valid && bin_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      spectra_in_engine <= 3'd0;
    end else if (spectrum_in && !spectrum_out) begin
      spectra_in_engine <= spectra_in_engine + 3'd1;
    end else if (spectrum_out && !spectrum_in) begin
      spectra_in_engine <= spectra_in_engine - 3'd1;
    end
  end

  // Engine enable, one cycle ahead
  assign upcoming_first = eng_en ? bin_first_next : (bin_valid && bin_first);
  assign no_lane = ~|lane_idle;
  assign no_entry = (next_sub == 2'd0) && !entry_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      eng_en <= 1'b1;
    end else begin
      eng_en <= !(upcoming_first && (no_lane || no_entry));
    end
  end

  // Dispatch
  assign dispatch = eng_en && bin_valid && bin_first;

  always_comb begin
    lowest_idle = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lane_idle[lane]) begin
        lowest_idle = '0;
        lowest_idle[lane] = 1'b1;
      end
    end
  end

  assign lane_start = dispatch ? lowest_idle : '0;
  assign alloc = dispatch && (bin_sub == 2'd0);
  assign lane_entry = (bin_sub == 2'd0) ? next_entry : gate_entry;

  always_ff @(posedge clk) begin
    if (alloc) begin
      gate_entry <= next_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_sub <= 2'd0;
    end else if (dispatch) begin
      next_sub <= bin_sub + 2'd1;
    end
  end

  // Drain detection
  assign slice_empty = !ingress_busy && !whiten_busy && corner_turn_empty && (spectra_in_engine == 3'd0) && (&lane_idle) && integrator_empty && egress_empty;

  always_ff @(posedge clk) begin
    if (rst || state != DRAIN || !slice_empty) begin
      quiet <= '0;
    end else if (!drained) begin
      quiet <= quiet + 1'b1;
    end
  end

  assign drained = slice_empty && (quiet == QUIET_WIDTH'(QUIET_CYCLES - 1));

  // Commit
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= RUN;
      commit_ack <= 1'b0;
      config_load <= 1'b0;
    end else begin
      config_load <= 1'b0;
      case (state)
        RUN: begin
          if (commit_request) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!commit_request) begin
            state <= RUN;
          end else if (drained) begin
            state <= ACK;
            commit_ack <= 1'b1;
            config_load <= 1'b1;
          end
        end
        default: begin
          if (!commit_request) begin
            state <= RUN;
            commit_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      needs_config <= 1'b1;
    end else if (config_load) begin
      needs_config <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold <= 1'b1;
    end else begin
      hold <= needs_config || state == DRAIN;
    end
  end

  // Status counters
  always_ff @(posedge clk) begin
    if (rst) begin
      tiles_accepted <= 16'd0;
    end else if (tile_accepted) begin
      tiles_accepted <= tiles_accepted + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tiles_dropped <= 16'd0;
    end else if (tile_error) begin
      tiles_dropped <= tiles_dropped + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gates_sent <= 16'd0;
    end else if (gate_sent) begin
      gates_sent <= gates_sent + 16'd1;
    end
  end

endmodule
