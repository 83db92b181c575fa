// Corner turn between the whitener and the spectral engine.
// Whitened beats are written pulse-major into one buffer of eight banks while
// the other buffer is read gate-major, one spectrum of 64 words from one bank.
// Reads run ahead of the engine into a small prefetch FIFO, so that the
// engine's enable never has to reach the banks, and spectra are presented on a
// grid of 64 enabled cycles counted from reset.
module cfi_corner_turn (
  input  logic         clk,
  input  logic         rst,
  input  logic         wh_valid,
  input  logic [127:0] wh_data,
  input  logic [8:0]   wh_beat,
  input  logic         wh_buffer,
  input  logic [7:0]   wh_tag,
  input  logic         wh_done,
  input  logic         wh_abort,
  output logic [1:0]   buf_free,
  input  logic         eng_en,
  output logic         smp_valid,
  output logic [31:0]  smp_data,
  output logic         smp_first,
  output logic         smp_last,
  output logic [7:0]   smp_tag,
  output logic [2:0]   smp_gate,
  output logic [1:0]   smp_sub,
  output logic         empty
);

  localparam int DEPTH = 8;

  typedef enum logic [1:0] {
    EMPTY   = 2'd0,
    FULL    = 2'd1,
    READING = 2'd2
  } buffer_state_t;

  buffer_state_t state [2];
  logic [7:0]    tile_tag [2];
  logic          filling;

  // Read issue
  logic        read_active;
  logic        read_buffer;
  logic [10:0] read_count;
  logic [3:0]  outstanding;
  logic        issue;
  logic        issue_last;
  logic        start_idle;
  logic        start_next;

  assign issue = read_active && outstanding < 4'(DEPTH);
  assign issue_last = issue && read_count == 11'd2047;
  assign start_idle = !read_active && state[read_buffer] == FULL;
  assign start_next = issue_last && state[!read_buffer] == FULL;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
      read_buffer <= 1'b0;
      read_count <= '0;
    end else begin
      if (start_idle) begin
        read_active <= 1'b1;
      end else if (issue_last) begin
        read_active <= start_next;
        read_buffer <= !read_buffer;
      end
      if (issue) begin
        read_count <= read_count + 11'd1;
      end
    end
  end

  // Bank registers
  logic [1:0]  write_group;
  logic [7:0]  write_address;
  logic [3:0]  read_bank;
  logic [7:0]  read_address;
  logic        bank_ce [16];
  logic        bank_we [16];
  logic [7:0]  bank_address [16];
  logic [31:0] bank_wdata [8];
  logic [31:0] bank_rdata [16];

  assign write_group = {wh_buffer, wh_beat[0]};
  assign write_address = {wh_beat[2:1], wh_beat[8:3]};
  assign read_bank = {read_buffer, read_count[8], read_count[7:6]};
  assign read_address = {read_count[10:9], read_count[5:0]};

  for (genvar bank = 0; bank < 16; bank++) begin : gen_bank
    logic write_hit;
    logic read_hit;

    assign write_hit = wh_valid && write_group == 2'(bank / 4);
    assign read_hit = issue && read_bank == 4'(bank);

    always_ff @(posedge clk) begin
      if (rst) begin
        bank_ce[bank] <= 1'b0;
      end else begin
        bank_ce[bank] <= write_hit || read_hit;
      end
    end

    always_ff @(posedge clk) begin
      bank_we[bank] <= write_hit;
      bank_address[bank] <= write_hit ? write_address : read_address;
    end

    cfi_bank_ram u_bank (
      .clk  (clk),
      .ce   (bank_ce[bank]),
      .we   (bank_we[bank]),
      .addr (bank_address[bank]),
      .wdata(bank_wdata[bank % 8]),
      .rdata(bank_rdata[bank])
    );
  end

  // Bank b and bank b + 8 share one write data register, because only one
  // buffer is filled at a time.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_wdata[bank] <= wh_data[32 * (bank % 4) +: 32];
    end
  end

  // Read return
  logic       valid_bank;
  logic       valid_macro;
  logic       valid_group;
  logic [3:0] bank_bank;
  logic [3:0] bank_macro;
  logic [1:0] group_select;
  logic [31:0] group_data [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_bank <= 1'b0;
      valid_macro <= 1'b0;
      valid_group <= 1'b0;
    end else begin
      valid_bank <= issue;
      valid_macro <= valid_bank;
      valid_group <= valid_macro;
    end
  end

  always_ff @(posedge clk) begin
    bank_bank <= read_bank;
    bank_macro <= bank_bank;
    group_select <= bank_macro[3:2];
  end

  // The macro drives X after an edge without a read, so every group register
  // takes its word at the edge after the read.
  for (genvar group = 0; group < 4; group++) begin : gen_group
    always_ff @(posedge clk) begin
      group_data[group] <= bank_rdata[4 * group + int'(bank_macro[1:0])];
    end
  end

  // Prefetch FIFO
  logic [31:0]          fifo_data [DEPTH];
  logic [2:0]           fifo_write;
  logic [2:0]           fifo_read;
  logic [3:0]           fifo_count;
  logic                 load;
  logic                 pop;
  logic                 held;

  assign pop = eng_en && smp_valid;
  assign load = fifo_count != 4'd0 && (!held || pop);

  always_ff @(posedge clk) begin
    if (valid_group) begin
      fifo_data[fifo_write] <= group_data[group_select];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
      outstanding <= '0;
    end else begin
      if (valid_group) begin
        fifo_write <= fifo_write + 3'd1;
      end
      if (load) begin
        fifo_read <= fifo_read + 3'd1;
      end
      fifo_count <= fifo_count + 4'(valid_group) - 4'(load);
      outstanding <= outstanding + 4'(issue) - 4'(pop);
    end
  end

  // Output register and frame grid
  logic        head_buffer;
  logic [10:0] head_count;
  logic        head_last;
  logic [5:0]  phase;
  logic        phase_zero;

  assign head_last = load && head_count == 11'd2047;
  assign smp_valid = held && (!smp_first || phase_zero);

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 1'b0;
      head_buffer <= 1'b0;
      head_count <= '0;
      phase <= '0;
      phase_zero <= 1'b1;
    end else begin
      held <= load || (held && !pop);
      if (load) begin
        head_count <= head_count + 11'd1;
      end
      if (head_last) begin
        head_buffer <= !head_buffer;
      end
      if (eng_en) begin
        phase <= phase + 6'd1;
        phase_zero <= phase == 6'd63;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      smp_data <= fifo_data[fifo_read];
      smp_first <= head_count[5:0] == 6'd0;
      smp_last <= head_count[5:0] == 6'd63;
      smp_sub <= head_count[7:6];
      smp_gate <= head_count[10:8];
      smp_tag <= tile_tag[head_buffer];
    end
  end

  // Buffer states
  always_ff @(posedge clk) begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (rst) begin
        state[buffer] <= EMPTY;
      end else if (wh_valid && wh_done && wh_buffer == 1'(buffer)) begin
        state[buffer] <= FULL;
      end else if ((start_idle && read_buffer == 1'(buffer)) || (start_next && read_buffer != 1'(buffer))) begin
        state[buffer] <= READING;
      end else if (head_last && head_buffer == 1'(buffer)) begin
        state[buffer] <= EMPTY;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wh_valid && wh_done) begin
      tile_tag[wh_buffer] <= wh_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      filling <= 1'b0;
    end else if (wh_done || wh_abort) begin
      filling <= 1'b0;
    end else if (wh_valid) begin
      filling <= 1'b1;
    end
  end

  assign buf_free[0] = state[0] == EMPTY;
  assign buf_free[1] = state[1] == EMPTY;
  assign empty = state[0] == EMPTY && state[1] == EMPTY && !filling && !held;

endmodule
