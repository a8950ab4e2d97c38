// Four-state reset testbench: after both resets, no control output of the block may be unknown.
module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD  = 1.0;
  localparam real RING_PERIOD  = 4.0;
  localparam real RING_OFFSET  = 0.3;    // the ring clock has no phase relation to the core clock
  localparam int  RESET_CYCLES = 8;      // ring cycles with both resets asserted
  localparam int  STALL_CYCLES = 32;     // core cycles with rgb_ready low after the release
  localparam int  RUN_CYCLES   = 400;    // core cycles sampled after the release

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        raw_valid = 1'b0;
  logic        raw_ready;
  logic [95:0] raw_data = '0;
  logic        raw_sos = 1'b0;
  logic        raw_eol = 1'b0;
  logic        rgb_valid;
  logic        rgb_ready = 1'b0;
  logic [71:0] rgb_data;
  logic        rgb_sos;
  logic        rgb_eol;
  logic [31:0] ring_in_data = '0;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_sof = 1'b0;
  logic [31:0] ring_out_data;
  logic        ring_out_valid;
  logic        ring_out_sof;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  ldc dut (.*);

  always #(CORE_PERIOD / 2) clk = ~clk;

  initial begin
    #(RING_OFFSET);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // SAMPLING
  // Outputs are sampled just before each rising edge of their own clock, once both resets are released.
  bit    released;
  int    core_samples;
  int    ring_samples;
  int    unknown [string];

  task automatic sample(string name, logic [15:0] value, int cycle);
    if ($isunknown(value)) begin
      if (!unknown.exists(name)) $display("%s is %0b in sampled cycle %0d after the release", name, value, cycle);
      unknown[name]++;
    end
  endtask

  always @(posedge clk) begin
    if (released) begin
      sample("raw_ready", raw_ready, core_samples);
      sample("rgb_valid", rgb_valid, core_samples);
      sample("rgb_sos", rgb_sos, core_samples);
      sample("rgb_eol", rgb_eol, core_samples);
      sample("scan_out", scan_out, core_samples);
      core_samples++;
    end
  end

  always @(posedge ring_clk) begin
    if (released) begin
      sample("ring_out_valid", ring_out_valid, ring_samples);
      sample("ring_out_sof", ring_out_sof, ring_samples);
      ring_samples++;
    end
  end

  // RESET AND RUN
  // Both resets are asserted from time zero and released together between edges of both clocks. The
  // output side is stalled for a while after the release, so that an output register that holds its
  // own value cannot be cleared by the handshake alone.
  initial begin
    repeat (RESET_CYCLES) @(posedge ring_clk);
    #(CORE_PERIOD / 4);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    released = 1'b1;
    repeat (STALL_CYCLES) @(posedge clk);
    #(CORE_PERIOD / 4);
    rgb_ready = 1'b1;
    repeat (RUN_CYCLES - STALL_CYCLES) @(posedge clk);
    #(CORE_PERIOD / 4);

    if (unknown.num()) begin
      string list;
      foreach (unknown[name]) list = {list, list.len() ? ", " : "", $sformatf("%s in %0d", name, unknown[name])};
      $display("RESET X FAIL: unknown after the release in %0d core and %0d ring cycles: %s", core_samples,
               ring_samples, list);
      $fatal(1);
    end
    $display("RESET X PASS: control outputs known in %0d core and %0d ring cycles after the release",
             core_samples, ring_samples);
    $finish;
  end

endmodule
