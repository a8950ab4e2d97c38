// Scan shift testbench: a known pattern through every chain of the stitched netlist, checked bit by bit.
module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int  CHAINS       = 16;
  localparam int  MAX_FLOPS    = 4096;    // longest chain that the bench accepts
  localparam int  PATTERN_BITS = 200;     // bits that leave every chain after its own content
  localparam real PERIOD       = 10.0;    // 100 MHz shift on both clocks
  localparam real RING_OFFSET  = 2.0;     // ring_clk rises this long after clk

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n;
  logic        raw_valid;
  logic        raw_ready;
  logic [95:0] raw_data;
  logic        raw_sos;
  logic        raw_eol;
  logic        rgb_valid;
  logic        rgb_ready;
  logic [71:0] rgb_data;
  logic        rgb_sos;
  logic        rgb_eol;
  logic [31:0] ring_in_data;
  logic        ring_in_valid;
  logic        ring_in_sof;
  logic [31:0] ring_out_data;
  logic        ring_out_valid;
  logic        ring_out_sof;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  ldc dut (.*);

  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #(RING_OFFSET);
    forever #(PERIOD / 2) ring_clk = ~ring_clk;
  end

  // CHAIN RECORD
  int chain_flops [CHAINS];
  int chain_inversions [CHAINS];

  task automatic read_chains(input string path);
    int    file;
    int    line_number;
    int    fields;
    int    chain;
    int    flops;
    int    inversions;
    string clock_name;
    string line;
    bit    seen [CHAINS];

    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "SCAN SHIFT FAIL: cannot open the chain record %s", path);
    void'($fgets(line, file));
    if (line.substr(0, 4) != "chain") $fatal(1, "SCAN SHIFT FAIL: %s has no header line", path);
    line_number = 1;
    while ($fgets(line, file)) begin
      line_number++;
      if (line == "\n" || line == "") continue;
      fields = $sscanf(line, "%d %s %d %d", chain, clock_name, flops, inversions);
      if (fields != 4 || chain < 0 || chain >= CHAINS || seen[chain] || flops < 1 || flops > MAX_FLOPS
          || inversions < 0) begin
        $fatal(1, "SCAN SHIFT FAIL: %s line %0d is not a chain record: %s", path, line_number, line);
      end
      seen[chain] = 1'b1;
      chain_flops[chain] = flops;
      chain_inversions[chain] = inversions;
    end
    $fclose(file);
    foreach (seen[chain_index]) begin
      if (!seen[chain_index]) $fatal(1, "SCAN SHIFT FAIL: %s has no record of chain %0d", path, chain_index);
    end
  endtask

  // PATTERN
  // Each chain gets its own sequence from a multiplicative hash, so that crossed or swapped chains show up.
  function automatic bit pattern_bit(int chain, int cycle);
    logic [31:0] state;
    state = 32'(chain) * 32'h9E37_79B9 + 32'(cycle) * 32'h85EB_CA6B + 32'h6A09_E667;
    state ^= state >> 16;
    state *= 32'h7FEB_352D;
    state ^= state >> 15;
    state *= 32'h846C_A68B;
    state ^= state >> 16;
    return state[0];
  endfunction

  // SHIFT
  int  cycles;
  int  longest;
  int  shortest;
  int  total;
  int  checked [CHAINS];
  int  mismatches [CHAINS];
  int  errors;
  bit  expected;
  string path;

  initial begin
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "SCAN SHIFT FAIL: no +chains=FILE given");
    read_chains(path);
    longest = chain_flops.max()[0];
    shortest = chain_flops.min()[0];
    cycles = longest + PATTERN_BITS;

    // Functional inputs and resets toggle at random throughout, since shift must take nothing from them.
    scan_en = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #1;
      foreach (scan_in[chain]) scan_in[chain] = pattern_bit(chain, cycle);
      rst_n         = $urandom;
      ring_rst_n    = $urandom;
      raw_valid     = $urandom;
      raw_data      = {$urandom, $urandom, $urandom};
      raw_sos       = $urandom;
      raw_eol       = $urandom;
      rgb_ready     = $urandom;
      ring_in_data  = $urandom;
      ring_in_valid = $urandom;
      ring_in_sof   = $urandom;

      // Both clocks have risen once since the inputs were applied.
      #(PERIOD - 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < chain_flops[chain] - 1) continue;
        expected = pattern_bit(chain, cycle - chain_flops[chain] + 1) ^ chain_inversions[chain][0];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (errors < 10) begin
            $display("chain %0d cycle %0d: scan_out is %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
          errors++;
        end
      end
      #1;
    end

    total = checked.sum();
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %4d flops, %s, %0d bits checked, %0d wrong", chain, chain_flops[chain],
               chain_inversions[chain][0] ? "inverting" : "non-inverting", checked[chain], mismatches[chain]);
    end
    if (errors) begin
      $display("SCAN SHIFT FAIL: %0d of the bits leaving the chains are wrong", errors);
      $fatal(1);
    end
    $display("SCAN SHIFT PASS: %0d chains of %0d to %0d flops, %0d bits checked in %0d shift cycles", CHAINS,
             shortest, longest, total, cycles);
    $finish;
  end

endmodule
