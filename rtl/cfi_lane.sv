// Clutter-fit lane.
// The lane stores one 64-bin power spectrum in its SRAM and takes the first
// fit sums while it loads. Each pass fits a parabola to the log power of the
// neighbours of the notch around zero Doppler, writes the fitted power over
// the notch and sweeps all 64 bins for the next pass's sums, the stop test
// and the result. The lane holds its result until it is taken.
module cfi_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        eng_en,
  input  logic        bin_valid,
  input  logic        bin_first,
  input  logic        bin_last,
  input  logic [5:0]  bin_index,
  input  logic [27:0] bin_power,
  input  logic        start,
  input  logic [2:0]  entry,
  input  logic [7:0]  tag,
  input  logic [2:0]  gate,
  input  logic [1:0]  sub,
  input  logic [2:0]  cfg_w0,
  input  logic [3:0]  cfg_m,
  input  logic [7:0]  cfg_margin,
  input  logic [7:0]  cfg_frac,
  output logic        idle,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [2:0]  res_entry,
  output logic [33:0] res_lag0,
  output logic [35:0] res_lag1_re,
  output logic [35:0] res_lag1_im,
  output logic [33:0] res_noise,
  output logic [33:0] res_clutter
);

  // Clock gate
  logic lane_clk;

  cfi_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (start | ~idle | rst),
    .test_enable(scan_en),
    .gated_clk  (lane_clk)
  );

  // Settings, taken with the spectrum
  logic [2:0] first_width;
  logic [3:0] neighbours;
  logic [7:0] margin;
  logic [7:0] fraction;

  assign first_width = (cfg_w0 == 3'd0) ? 3'd1 : cfg_w0;

  // Lane state
  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    FIT,
    SWEEP,
    RESULT
  } lane_state_t;

  lane_state_t state;
  logic        accept;
  logic        consume;
  logic [2:0]  pass;
  logic        products_done;
  logic        fit_done;
  logic        decided;
  logic        stop;
  logic        lag_ready;
  logic [5:0]  read_count;

  assign accept = idle & start;
  assign consume = (accept | (state == LOAD)) & eng_en & bin_valid;

  start_with_bin : assert property (@(posedge clk) disable iff (rst !== 1'b0) accept |-> (eng_en && bin_valid));

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      state <= IDLE;
      idle <= 1'b1;
      res_valid <= 1'b0;
      pass <= 3'd0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= LOAD;
            idle <= 1'b0;
            pass <= 3'd0;
          end
        end
        LOAD: begin
          if (consume & bin_last) begin
            state <= FIT;
          end
        end
        FIT: begin
          if (fit_done) begin
            state <= SWEEP;
            pass <= pass + 3'd1;
          end else if (decided & stop & (products_done | lag_ready)) begin
            state <= RESULT;
            res_valid <= 1'b1;
          end
        end
        SWEEP: begin
          if (read_count == 6'd63) begin
            state <= FIT;
          end
        end
        default: begin
          if (res_ready) begin
            state <= IDLE;
            idle <= 1'b1;
            res_valid <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge lane_clk) begin
    if (rst | accept | fit_done) begin
      products_done <= 1'b0;
    end else if (lag_ready) begin
      products_done <= 1'b1;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (accept) begin
      res_entry <= entry;
      neighbours <= (cfg_m < 4'd2) ? 4'd2 : (cfg_m > 4'd8) ? 4'd8 : cfg_m;
      margin <= cfg_margin;
      fraction <= cfg_frac;
    end
  end

  // Sweep reads
  // A sweep reads the bins of group q (q + 16, q + 48, q, q + 32) together,
  // for q = 0 to 15, and starts in the cycle after the last notch write.
  logic       read_issue;
  logic       read_valid;
  logic [5:0] read_index;
  logic       read_first;
  logic       read_last;
  logic       read_returned;
  logic [5:0] returned_index;
  logic       returned_first;
  logic       returned_last;

  assign read_issue = ((state == FIT) & fit_done) | (state == SWEEP);

  always_ff @(posedge lane_clk) begin
    if (rst | accept) begin
      read_count <= 6'd0;
    end else if (read_issue) begin
      read_count <= read_count + 6'd1;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_returned <= 1'b0;
    end else begin
      read_valid <= read_issue;
      read_returned <= read_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    read_index <= {read_count[0], ~read_count[1], read_count[5:2]};
    read_first <= (read_count == 6'd0);
    read_last <= (read_count == 6'd63);
    returned_index <= read_index;
    returned_first <= read_first;
    returned_last <= read_last;
  end

  // Bin register, from the engine during a load and from the SRAM in a sweep
  logic        stage_valid;
  logic        stage_load;
  logic        stage_first;
  logic        stage_last;
  logic [5:0]  stage_index;
  logic [27:0] stage_power;
  logic [27:0] ram_read_data;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      stage_load <= 1'b0;
      stage_first <= 1'b0;
      stage_last <= 1'b0;
    end else begin
      stage_valid <= consume | read_returned;
      stage_load <= consume;
      stage_first <= consume ? accept : read_returned & returned_first;
      stage_last <= consume ? bin_last : read_returned & returned_last;
    end
  end

  always_ff @(posedge lane_clk) begin
    stage_index <= consume ? bin_index : returned_index;
    stage_power <= consume ? bin_power : ram_read_data;
  end

  // Spectrum memory
  logic        fit_write_valid;
  logic [5:0]  fit_write_index;
  logic [27:0] fit_write_power;
  logic [5:0]  ram_address;
  logic [27:0] ram_write_data;

  assign ram_address = stage_load ? stage_index : fit_write_valid ? fit_write_index : read_index;
  assign ram_write_data = stage_load ? stage_power : fit_write_power;

  cfi_spectrum_ram u_spectrum_ram (
    .clk       (lane_clk),
    .enable    (stage_load | fit_write_valid | read_valid),
    .write     (stage_load | fit_write_valid),
    .address   (ram_address),
    .write_data(ram_write_data),
    .read_data (ram_read_data)
  );

  // Bin pipeline
  logic               post_fit;
  logic [2:0]         width;
  logic [16:0]        sum_y;
  logic signed [21:0] sum_ky;
  logic [23:0]        sum_kky;
  logic               sums_ready;
  logic [33:0]        total;
  logic               total_ready;
  logic [27:0]        minimum;
  logic signed [48:0] lag_re;
  logic signed [48:0] lag_im;
  logic signed [26:0] threshold_pos;
  logic signed [26:0] threshold_neg;
  logic               sweep_mul_request;
  logic signed [28:0] sweep_mul_x;
  logic signed [24:0] sweep_mul_y;
  logic signed [45:0] mul_product;

  assign post_fit = (pass != 3'd0);

  cfi_lane_sweep u_sweep (
    .clk           (lane_clk),
    .rst           (rst),
    .begin_spectrum(accept),
    .first_width   (first_width),
    .neighbours    (neighbours),
    .post_fit      (post_fit),
    .bin_valid     (stage_valid),
    .bin_first     (stage_first),
    .bin_last      (stage_last),
    .bin_index     (stage_index),
    .bin_power     (stage_power),
    .threshold_pos (threshold_pos),
    .threshold_neg (threshold_neg),
    .width         (width),
    .sum_y         (sum_y),
    .sum_ky        (sum_ky),
    .sum_kky       (sum_kky),
    .sums_ready    (sums_ready),
    .total         (total),
    .total_ready   (total_ready),
    .minimum       (minimum),
    .lag_re        (lag_re),
    .lag_im        (lag_im),
    .lag_ready     (lag_ready),
    .mul_request   (sweep_mul_request),
    .mul_x         (sweep_mul_x),
    .mul_y         (sweep_mul_y),
    .mul_product   (mul_product)
  );

  // Fit
  logic               fit_mul_request;
  logic signed [28:0] fit_mul_x;
  logic signed [24:0] fit_mul_y;

  cfi_lane_fit u_fit (
    .clk          (lane_clk),
    .rst          (rst),
    .clear        (accept),
    .begin_fit    (sums_ready),
    .proceed      (~post_fit | (decided & ~stop)),
    .cancel       (decided & stop),
    .width        (width),
    .neighbours   (neighbours),
    .margin       (margin),
    .sum_y        (sum_y),
    .sum_ky       (sum_ky),
    .sum_kky      (sum_kky),
    .mul_request  (fit_mul_request),
    .mul_x        (fit_mul_x),
    .mul_y        (fit_mul_y),
    .mul_product  (mul_product),
    .threshold_pos(threshold_pos),
    .threshold_neg(threshold_neg),
    .write_valid  (fit_write_valid),
    .write_index  (fit_write_index),
    .write_power  (fit_write_power),
    .done         (fit_done)
  );

  // Shared multiplier
  // The last lag-one product of a sweep issues two cycles before the fit's
  // first, so the two never meet.
  cfi_lane_multiplier u_multiplier (
    .clk         (lane_clk),
    .multiplicand(sweep_mul_request ? sweep_mul_x : fit_mul_x),
    .multiplier  (sweep_mul_request ? sweep_mul_y : fit_mul_y),
    .product     (mul_product)
  );

  shared_multiplier : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(sweep_mul_request && fit_mul_request));

  // Stop test
  cfi_lane_converge u_converge (
    .clk        (lane_clk),
    .rst        (rst),
    .clear      (accept),
    .post_fit   (post_fit),
    .last_pass  (pass == 3'd4),
    .fraction   (fraction),
    .total      (total),
    .total_ready(total_ready),
    .decided    (decided),
    .stop       (stop),
    .clutter    (res_clutter)
  );

  // Result
  assign res_lag0 = total;
  assign res_lag1_re = {lag_re[48], lag_re[48:14]};
  assign res_lag1_im = {lag_im[48], lag_im[48:14]};
  assign res_noise = {minimum, 6'd0};

endmodule
