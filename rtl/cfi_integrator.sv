// Gate integrator.
// An 8-entry table, allocated in gate order, adds up the four sub-gate results
// of each gate exactly. One read port serves both the accumulation and the
// hand-off: when the oldest entry holds four results and egress is free, the
// port forms that entry's beat and no lane result is taken in that cycle.
// Each entry's sums sit behind their own clock gate, which opens for an add.
module cfi_integrator
  import cfi_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    alloc,
  input  logic [7:0]              alloc_tag,
  input  logic [2:0]              alloc_gate,
  output logic                    entry_free,
  output logic [2:0]              next_entry,
  input  logic [LANES-1:0]        res_valid,
  output logic [LANES-1:0]        res_ready,
  input  logic [LANES-1:0][2:0]   res_entry,
  input  logic [LANES-1:0][33:0]  res_lag0,
  input  logic [LANES-1:0][35:0]  res_lag1_re,
  input  logic [LANES-1:0][35:0]  res_lag1_im,
  input  logic [LANES-1:0][33:0]  res_noise,
  input  logic [LANES-1:0][33:0]  res_clutter,
  input  logic                    beat_ready,
  output logic                    beat_valid,
  output logic [127:0]            beat_data,
  output logic [7:0]              beat_tag,
  output logic                    beat_last,
  output logic                    empty
);

  // Table
  logic [35:0] sum_lag0 [ENTRIES];
  logic [37:0] sum_lag1_re [ENTRIES];
  logic [37:0] sum_lag1_im [ENTRIES];
  logic [35:0] sum_noise [ENTRIES];
  logic [35:0] sum_clutter [ENTRIES];
  logic [2:0]  count [ENTRIES];
  logic [7:0]  entry_tag [ENTRIES];
  logic        entry_last [ENTRIES];
  logic [2:0]  oldest;
  logic [3:0]  used;

  assign entry_free = used != 4'(ENTRIES);
  assign empty = used == 4'd0;

  // Hand-off takes the read port
  logic send;

  assign send = used != 4'd0 && count[oldest] == 3'd4 && beat_ready;

  // Lowest lane first
  logic             take;
  logic [LANES-1:0] lowest;

  always_comb begin
    lowest = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (res_valid[lane]) begin
        lowest = '0;
        lowest[lane] = 1'b1;
      end
    end
  end

  assign take = res_valid != '0 && !send;
  assign res_ready = send ? '0 : lowest;

  // Selected result
  logic [2:0]  result_entry;
  logic [33:0] result_lag0;
  logic [35:0] result_lag1_re;
  logic [35:0] result_lag1_im;
  logic [33:0] result_noise;
  logic [33:0] result_clutter;

  always_comb begin
    result_entry = '0;
    result_lag0 = '0;
    result_lag1_re = '0;
    result_lag1_im = '0;
    result_noise = '0;
    result_clutter = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lowest[lane]) begin
        result_entry = res_entry[lane];
        result_lag0 = res_lag0[lane];
        result_lag1_re = res_lag1_re[lane];
        result_lag1_im = res_lag1_im[lane];
        result_noise = res_noise[lane];
        result_clutter = res_clutter[lane];
      end
    end
  end

  // Read port
  logic [2:0]  port_entry;
  logic        port_clear;
  logic [35:0] port_lag0;
  logic [37:0] port_lag1_re;
  logic [37:0] port_lag1_im;
  logic [35:0] port_noise;
  logic [35:0] port_clutter;

  assign port_entry = send ? oldest : result_entry;
  assign port_clear = count[port_entry] == 3'd0;
  assign port_lag0 = port_clear ? '0 : sum_lag0[port_entry];
  assign port_lag1_re = port_clear ? '0 : sum_lag1_re[port_entry];
  assign port_lag1_im = port_clear ? '0 : sum_lag1_im[port_entry];
  assign port_noise = port_clear ? '0 : sum_noise[port_entry];
  assign port_clutter = port_clear ? '0 : sum_clutter[port_entry];

  // Accumulation
  logic [35:0] next_lag0;
  logic [37:0] next_lag1_re;
  logic [37:0] next_lag1_im;
  logic [35:0] next_noise;
  logic [35:0] next_clutter;

  assign next_lag0 = port_lag0 + 36'(result_lag0);
  assign next_lag1_re = port_lag1_re + 38'(signed'(result_lag1_re));
  assign next_lag1_im = port_lag1_im + 38'(signed'(result_lag1_im));
  assign next_noise = port_noise + 36'(result_noise);
  assign next_clutter = port_clutter + 36'(result_clutter);

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_entry
    logic add;
    logic entry_clk;

    assign add = take && result_entry == 3'(entry);

    cfi_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (add || rst),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    logic [35:0] lag0;
    logic [37:0] lag1_re;
    logic [37:0] lag1_im;
    logic [35:0] noise;
    logic [35:0] clutter;

    always_ff @(posedge entry_clk) begin
      lag0 <= next_lag0;
      lag1_re <= next_lag1_re;
      lag1_im <= next_lag1_im;
      noise <= next_noise;
      clutter <= next_clutter;
    end

    assign sum_lag0[entry] = lag0;
    assign sum_lag1_re[entry] = lag1_re;
    assign sum_lag1_im[entry] = lag1_im;
    assign sum_noise[entry] = noise;
    assign sum_clutter[entry] = clutter;

    always_ff @(posedge clk) begin
      if (rst) begin
        count[entry] <= '0;
      end else if (alloc && next_entry == 3'(entry)) begin
        count[entry] <= '0;
      end else if (add) begin
        count[entry] <= count[entry] + 3'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (alloc && next_entry == 3'(entry)) begin
        entry_tag[entry] <= alloc_tag;
        entry_last[entry] <= alloc_gate == 3'd7;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_entry <= '0;
      oldest <= '0;
      used <= '0;
    end else begin
      if (alloc) begin
        next_entry <= next_entry + 3'd1;
      end
      if (send) begin
        oldest <= oldest + 3'd1;
      end
      used <= used + 4'(alloc) - 4'(send);
    end
  end

  // Result beat
  assign beat_valid = send;
  assign beat_tag = entry_tag[oldest];
  assign beat_last = entry_last[oldest];
  assign beat_data[25:0] = 26'(port_lag0 >> 10);
  assign beat_data[51:26] = saturate_26(port_lag1_re);
  assign beat_data[77:52] = saturate_26(port_lag1_im);
  assign beat_data[102:78] = limit_25(port_noise);
  assign beat_data[127:103] = limit_25(port_clutter);

  // Four 34-bit sums shifted by 10 fit 26 bits, so lag0 never saturates.
  function automatic logic [25:0] saturate_26(input logic signed [37:0] sum);
    logic signed [27:0] scaled;
    scaled = 28'(sum >>> 10);
    if (scaled > 28'sd33554431) begin
      saturate_26 = 26'h1ffffff;
    end else if (scaled < -28'sd33554432) begin
      saturate_26 = 26'h2000000;
    end else begin
      saturate_26 = scaled[25:0];
    end
  endfunction

  function automatic logic [24:0] limit_25(input logic [35:0] sum);
    if (sum[35]) begin
      limit_25 = '1;
    end else begin
      limit_25 = sum[34:10];
    end
  endfunction

endmodule
