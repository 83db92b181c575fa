// Scan shift through every chain of the routed netlist

`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MARGIN = 128;
  localparam int MIN_COMPARED = 64;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  wire         in_ready;
  wire         out_valid;
  wire         out_last;
  wire [127:0] out_data;
  wire [7:0]   out_tag;
  wire [7:0]   ring_out_data;
  wire         ring_out_frame;

  // Shift mode: scan enable and both resets held, functional inputs quiet
  imphal_cfi dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .in_valid       (1'b0),
    .in_ready       (in_ready),
    .in_data        (128'd0),
    .in_last        (1'b0),
    .in_tag         (8'd0),
    .out_valid      (out_valid),
    .out_ready      (1'b0),
    .out_data       (out_data),
    .out_last       (out_last),
    .out_tag        (out_tag),
    .ring_in_data   (8'd0),
    .ring_in_frame  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame)
  );

  int    length [CHAINS];
  string clock_name [CHAINS];
  int    cycles;
  bit    pattern [CHAINS][];
  logic  observed [CHAINS][];

  // Chain list: chain, clock, position, instance, with a header line.
  // Positions must run from 0 without a gap, as the stitch wrote them.
  task automatic read_chains(input string path);
    int    file;
    int    line_number;
    int    chain;
    int    position;
    string line;
    string clock;
    string instance_name;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open the chain list %s", path);
    end
    if ($fgets(line, file) == 0 || line.substr(0, 4) != "chain") begin
      $fatal(1, "%s: no header line", path);
    end
    line_number = 1;
    while ($fgets(line, file) != 0) begin
      line_number++;
      if (line.len() > 0 && line[line.len() - 1] == "\n") begin
        line = line.substr(0, line.len() - 2);
      end
      if (line.len() == 0) begin
        continue;
      end
      if ($sscanf(line, "%d %s %d %s", chain, clock, position, instance_name) != 4) begin
        $fatal(1, "%s:%0d: cannot read '%s'", path, line_number, line);
      end
      if (chain < 0 || chain >= CHAINS) begin
        $fatal(1, "%s:%0d: chain %0d, the block has %0d", path, line_number, chain, CHAINS);
      end
      if (clock != "clk" && clock != "ring_clk") begin
        $fatal(1, "%s:%0d: unknown clock %s", path, line_number, clock);
      end
      if (length[chain] == 0) begin
        clock_name[chain] = clock;
      end else if (clock != clock_name[chain]) begin
        $fatal(1, "%s:%0d: chain %0d on %s and %s", path, line_number, chain, clock_name[chain], clock);
      end
      if (position != length[chain]) begin
        $fatal(1, "%s:%0d: chain %0d position %0d, expected %0d", path, line_number, chain, position,
               length[chain]);
      end
      length[chain]++;
    end
    $fclose(file);

    for (int index = 0; index < CHAINS; index++) begin
      if (length[index] == 0) begin
        $fatal(1, "%s: chain %0d has no flops", path, index);
      end
    end
  endtask

  // Pattern of one chain, from a 32-bit xorshift with a seed of its own
  task automatic make_pattern(input int chain);
    bit [31:0] state;

    state = 32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1));
    pattern[chain] = new[cycles];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      pattern[chain][cycle] = state[16];
    end
  endtask

  // Shortest delay at which the output of a chain repeats the pattern of a
  // source to the end of the run, true or inverted. Returns -1 if none does.
  function automatic int find_delay(input int chain, input int source, output bit inverted);
    for (int delay = 1; delay <= cycles - MIN_COMPARED; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match = 1'b1;
        for (int cycle = delay; cycle < cycles && match; cycle++) begin
          bit expected = pattern[source][cycle - delay] ^ polarity[0];
          match = observed[chain][cycle] === expected;
        end
        if (match) begin
          inverted = polarity[0];
          return delay;
        end
      end
    end
    inverted = 1'b0;
    return -1;
  endfunction

  string chain_path;
  int    longest;
  int    flops;
  int    failed;

  initial begin
    if (!$value$plusargs("chains=%s", chain_path)) begin
      $fatal(1, "no chain list given (+chains=FILE)");
    end
    read_chains(chain_path);

    longest = 0;
    flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = (length[chain] > longest) ? length[chain] : longest;
      flops += length[chain];
    end
    cycles = longest + MARGIN;
    for (int chain = 0; chain < CHAINS; chain++) begin
      make_pattern(chain);
      observed[chain] = new[cycles];
    end

    // Both clocks at 10 ns. Inputs change and outputs are sampled 2 ns after
    // the falling edge, well away from either edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #2;
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
      #3;
      clk = 1'b1;
      ring_clk = 1'b1;
      #5;
      clk = 1'b0;
      ring_clk = 1'b0;
    end

    // Per chain: the length and polarity seen against the chain list
    $display("%5s  %8s  %8s  %8s  %8s  %8s  %s", "chain", "clock", "length", "seen", "polarity", "expected",
             "result");
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit    inverted;
      bit    inverted_expected;
      int    seen;
      int    source;
      string seen_text;
      string polarity_text;
      bit    pass;

      inverted_expected = length[chain][0];
      source = chain;
      seen = find_delay(chain, chain, inverted);
      for (int other = 0; other < CHAINS && seen < 0; other++) begin
        if (other != chain) begin
          seen = find_delay(chain, other, inverted);
          source = other;
        end
      end

      pass = (seen == length[chain]) && (source == chain) && (inverted == inverted_expected);
      failed += pass ? 0 : 1;
      if (seen < 0) begin
        seen_text = "none";
        polarity_text = "-";
      end else begin
        seen_text = $sformatf("%0d", seen);
        polarity_text = inverted ? "inverted" : "true";
      end
      $display("%5d  %8s  %8d  %8s  %8s  %8s  %s%s", chain, clock_name[chain], length[chain], seen_text,
               polarity_text, inverted_expected ? "inverted" : "true", pass ? "pass" : "FAIL",
               (seen >= 0 && source != chain) ? $sformatf(" (pattern of scan_in[%0d])", source) : "");
    end

    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d flops, %0d cycles", CHAINS, flops, cycles);
      $finish;
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1, "scan shift failed");
    end
  end

endmodule
