// Unit testbench of the spectral engine, vectors from make_vectors.py
module tb_spectral;

  localparam int MAX_SLOTS = 1 << 15;
  localparam int MAX_BINS = 1 << 14;
  localparam int MAX_CONFIGS = 16;

  logic         clk = 1'b0;
  logic         rst;
  logic         scan_en;
  logic         eng_en;
  logic         smp_valid;
  logic [31:0]  smp_data;
  logic         smp_first;
  logic         smp_last;
  logic [7:0]   smp_tag;
  logic [2:0]   smp_gate;
  logic [1:0]   smp_sub;
  logic [511:0] cfg_window;
  logic [4:0]   cfg_shift;
  logic         bin_valid;
  logic         bin_first;
  logic         bin_last;
  logic [5:0]   bin_index;
  logic [27:0]  bin_power;
  logic [7:0]   bin_tag;
  logic [2:0]   bin_gate;
  logic [1:0]   bin_sub;
  logic         bin_first_next;

  cfi_spectral u_spectral (.*);

  always #5 clk = ~clk;

  // Vectors
  logic [52:0]  slots [MAX_SLOTS];
  logic [68:0]  expected [MAX_BINS];
  logic [516:0] configs [MAX_CONFIGS];
  logic [31:0]  counts [3];

  int slot_count;
  int bin_count;
  int stall_percent;
  int seed;
  int errors;
  int next_bin;
  int stalls;
  string folder;

  // Outputs as seen in the last cycle, to check that a stall holds them
  logic [50:0] seen;
  logic [50:0] outputs;
  logic        promised;
  logic        promise_known;

  assign outputs = {bin_valid, bin_first, bin_last, bin_index, bin_power, bin_tag, bin_gate, bin_sub,
                    bin_first_next};

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  task automatic drive_noise();
    smp_valid = 1'($urandom);
    smp_data = $urandom;
    smp_first = 1'($urandom);
    smp_last = 1'($urandom);
    smp_tag = 8'($urandom);
    smp_gate = 3'($urandom);
    smp_sub = 2'($urandom);
  endtask

  task automatic drive_slot(input logic [52:0] word);
    smp_data = word[31:0];
    smp_sub = word[33:32];
    smp_gate = word[36:34];
    smp_tag = word[44:37];
    smp_last = word[45];
    smp_first = word[46];
    smp_valid = word[47];
    cfg_window = configs[word[51:48]][511:0];
    cfg_shift = configs[word[51:48]][516:512];
  endtask

  // Outputs in the cycle of slot number slot
  task automatic check_slot(input int slot);
    logic [68:0] entry;
    if (next_bin < bin_count) begin
      entry = expected[next_bin];
    end else begin
      entry = '1;
    end
    if (bin_valid) begin
      if (next_bin >= bin_count) begin
        fail($sformatf("slot %0d: bin %0d with no bin expected", slot, bin_index));
      end else begin
        if (int'(entry[68:49]) != slot) begin
          fail($sformatf("slot %0d: bin %0d due at slot %0d", slot, bin_index, entry[68:49]));
        end
        if (bin_index != entry[48:43]) begin
          fail($sformatf("slot %0d: index %0d, expected %0d", slot, bin_index, entry[48:43]));
        end
        if (bin_power != entry[42:15]) begin
          fail($sformatf("slot %0d: bin %0d power %0d, expected %0d", slot, bin_index, bin_power,
                         entry[42:15]));
        end
        if ({bin_tag, bin_gate, bin_sub, bin_first, bin_last} != entry[14:0]) begin
          fail($sformatf("slot %0d: bin %0d tag, gate, sub, first, last %h, expected %h", slot,
                         bin_index, {bin_tag, bin_gate, bin_sub, bin_first, bin_last}, entry[14:0]));
        end
        next_bin++;
      end
    end else begin
      if (next_bin < bin_count && int'(entry[68:49]) <= slot) begin
        fail($sformatf("slot %0d: bin %0d missing", slot, entry[48:43]));
        next_bin++;
      end
      if (bin_power != 28'd0 || bin_first || bin_last) begin
        fail($sformatf("slot %0d: no valid bin, yet power %0d first %b last %b", slot, bin_power,
                       bin_first, bin_last));
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors=FOLDER given");
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 30;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $readmemh({folder, "/counts.hex"}, counts);
    slot_count = counts[0];
    bin_count = counts[1];
    if (slot_count == 0 || slot_count > MAX_SLOTS || bin_count > MAX_BINS || counts[2] > MAX_CONFIGS) begin
      $fatal(1, "vector counts out of range: %0d slots, %0d bins", slot_count, bin_count);
    end
    $readmemh({folder, "/slots.hex"}, slots, 0, slot_count - 1);
    $readmemh({folder, "/bins.hex"}, expected, 0, bin_count - 1);
    $readmemh({folder, "/configs.hex"}, configs, 0, counts[2] - 1);

    errors = 0;
    next_bin = 0;
    stalls = 0;
    promise_known = 1'b0;
    scan_en = 1'b0;
    eng_en = 1'b0;
    rst = 1'b1;
    drive_noise();
    drive_slot(slots[0]);
    repeat (3) @(negedge clk);

    for (int slot = 0; slot < slot_count; slot++) begin
      // Reset before this slot, with eng_en low, and the slot right after it
      if (slots[slot][52] || slot == 0) begin
        @(negedge clk);
        rst = 1'b1;
        eng_en = 1'b0;
        drive_noise();
        repeat (2) @(negedge clk);
        rst = 1'b0;
        seen = outputs;
        promise_known = 1'b0;
        if ($isunknown(outputs)) begin
          fail($sformatf("slot %0d: unknown output after reset", slot));
        end
        if ({bin_valid, bin_first, bin_last, bin_first_next} !== 4'd0) begin
          fail($sformatf("slot %0d: flags set after reset", slot));
        end
      end else begin
        // Stalled cycles with noise on the inputs
        while (int'($urandom_range(99)) < stall_percent) begin
          @(negedge clk);
          eng_en = 1'b0;
          drive_noise();
          stalls++;
          if (outputs !== seen) begin
            fail($sformatf("slot %0d: outputs moved during a stall", slot));
          end
        end
        @(negedge clk);
        if (outputs !== seen) begin
          fail($sformatf("slot %0d: outputs moved during a stall", slot));
        end
      end

      // bin_first_next of the last enabled cycle
      if (promise_known && bin_first !== promised) begin
        fail($sformatf("slot %0d: bin_first %b, but bin_first_next was %b", slot, bin_first, promised));
      end
      promised = bin_first_next;
      promise_known = 1'b1;

      // Enabled cycle of this slot
      eng_en = 1'b1;
      drive_slot(slots[slot]);
      check_slot(slot);
      @(posedge clk);
      #1;
      seen = outputs;
    end

    @(negedge clk);
    eng_en = 1'b0;
    if (next_bin != bin_count) begin
      fail($sformatf("%0d of %0d bins came out", next_bin, bin_count));
    end
    $display("spectral unit test: %0d slots, %0d bins checked, %0d stall cycles, %0d errors",
             slot_count, next_bin, stalls, errors);
    if (errors != 0) begin
      $fatal(1, "spectral unit test FAILED");
    end
    $display("spectral unit test PASSED");
    $finish;
  end

endmodule
