// Egress port.
// A result beat is loaded only while out_valid is low, so out_ready reaches
// nothing but the next state of out_valid and its own pin register.
module cfi_egress (
  input  logic         clk,
  input  logic         rst,
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic [7:0]   beat_tag,
  input  logic         beat_last,
  output logic         beat_ready,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         out_last,
  output logic [7:0]   out_tag,
  output logic         gate_sent,
  output logic         empty
);

  logic load;
  logic hold_term;
  logic load_term;

  assign beat_ready = !out_valid;
  assign load = beat_valid && !out_valid;
  assign hold_term = out_valid && !rst;
  assign load_term = load && !rst;

  always_ff @(posedge clk) begin
    out_valid <= (hold_term && !out_ready) || load_term;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_data <= beat_data;
      out_last <= beat_last;
      out_tag <= beat_tag;
    end
  end

  // Sent gates, from the pin register
  logic ready_pin;
  logic valid_before;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_pin <= 1'b0;
      valid_before <= 1'b0;
    end else begin
      ready_pin <= out_ready;
      valid_before <= out_valid;
    end
  end

  assign gate_sent = valid_before && ready_pin;
  assign empty = !out_valid;

endmodule
