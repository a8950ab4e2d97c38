// Lens-correction and demosaic pipe: raw Bayer blocks in, corrected RGB pixel pairs out.
module ldc (
  // CLOCKS AND RESETS
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // RAW INPUT
  input  logic        raw_valid,
  output logic        raw_ready,
  input  logic [95:0] raw_data,
  input  logic        raw_sos,
  input  logic        raw_eol,

  // RGB OUTPUT
  output logic        rgb_valid,
  input  logic        rgb_ready,
  output logic [71:0] rgb_data,
  output logic        rgb_sos,
  output logic        rgb_eol,

  // CONFIGURATION RING
  input  logic [31:0] ring_in_data,
  input  logic        ring_in_valid,
  input  logic        ring_in_sof,
  output logic [31:0] ring_out_data,
  output logic        ring_out_valid,
  output logic        ring_out_sof,

  // SCAN
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Chains are stitched in the layout
  assign scan_out = '0;

endmodule
