// Ingress port and tile framing.
// Beats are taken into pin registers and counted 0 to 511 within a tile. A
// complete tile moves the fill to the other buffer, and a misframed one is
// dropped and counted. in_ready is a register whose next state sees in_valid
// and in_last through multiplexers between values computed from registered
// state.
module cfi_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_next,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         in_last,
  input  logic [7:0]   in_tag,
  input  logic         hold,
  input  logic [1:0]   buf_free,
  output logic         wr_valid,
  output logic [127:0] wr_data,
  output logic [8:0]   wr_beat,
  output logic         wr_buffer,
  output logic [7:0]   wr_tag,
  output logic         wr_done,
  output logic         wr_abort,
  output logic         tile_error,
  output logic         tile_accepted,
  output logic         busy
);

  // Pin registers
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_last;
  logic [7:0]   beat_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= in_valid && in_ready;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= in_data;
    beat_last <= in_last;
    beat_tag <= in_tag;
  end

  // Framing
  logic [8:0] position;
  logic       discard;
  logic       buffer;
  logic [7:0] tile_tag;
  logic [8:0] position_next;
  logic       discard_next;
  logic       buffer_next;
  logic       final_beat;

  assign final_beat = position == 9'd511;

  always_comb begin
    wr_valid = 1'b0;
    wr_done = 1'b0;
    wr_abort = 1'b0;
    position_next = position;
    discard_next = discard;
    buffer_next = buffer;
    if (beat_valid) begin
      if (discard) begin
        discard_next = !beat_last;
      end else if (final_beat) begin
        position_next = '0;
        if (beat_last) begin
          wr_valid = 1'b1;
          wr_done = 1'b1;
          buffer_next = !buffer;
        end else begin
          wr_abort = 1'b1;
          discard_next = 1'b1;
        end
      end else if (beat_last) begin
        wr_abort = 1'b1;
        position_next = '0;
      end else begin
        wr_valid = 1'b1;
        position_next = position + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      position <= '0;
      discard <= 1'b0;
      buffer <= 1'b0;
    end else begin
      position <= position_next;
      discard <= discard_next;
      buffer <= buffer_next;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && position == 9'd0 && !discard) begin
      tile_tag <= beat_tag;
    end
  end

  assign wr_data = beat_data;
  assign wr_beat = position;
  assign wr_buffer = buffer;
  assign wr_tag = position == 9'd0 ? beat_tag : tile_tag;
  assign tile_error = wr_abort;
  assign tile_accepted = wr_done;
  assign busy = beat_valid || position != 9'd0 || discard;

  // Ready
  // A beat taken at the pin now gets position_next. At a tile boundary the
  // next beat needs a free buffer and hold low; after a final beat the ready
  // drops for a cycle until the pin registers show whether the tile is done.
  // A beat with in_last before beat 511, or one that ends a discard, makes the
  // next beat a tile boundary in the same buffer. in_ready is low from the
  // edge at which rst rises, so no beat is taken in reset.
  logic boundary;
  logic start_ok;
  logic ready_idle;
  logic ready_taken;
  logic ready_last;

  assign boundary = position_next == 9'd0 && !discard_next;
  assign start_ok = !hold && buf_free[buffer_next];
  assign ready_idle = !rst && (!boundary || start_ok);
  assign ready_taken = !rst && (in_ready ? discard_next || position_next != 9'd511 : ready_idle);
  assign ready_last = !rst && (in_ready ? (discard_next || position_next != 9'd511) && start_ok : ready_idle);

  always_ff @(posedge clk) begin
    in_ready <= !rst_next && (in_valid ? (in_last ? ready_last : ready_taken) : ready_idle);
  end

endmodule
