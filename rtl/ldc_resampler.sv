// Bilinear resampler of one site over its four same-colour neighbours, two cycles from samples to result.
module ldc_resampler (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [11:0] p00,
  input  logic [11:0] p01,
  input  logic [11:0] p10,
  input  logic [11:0] p11,
  input  logic [4:0]  phase_x,
  input  logic [4:0]  phase_y,
  output logic        out_valid,
  output logic [11:0] sample
);

  logic signed [12:0] top_step;
  logic signed [12:0] bottom_step;
  logic signed [18:0] top_next;
  logic signed [18:0] bottom_next;
  logic [16:0]        top;
  logic [16:0]        bottom;
  logic [4:0]         phase_y_held;
  logic               middle_valid;
  logic signed [17:0] vertical_step;
  logic signed [23:0] sum;
  logic               horizontal_clk;
  logic               vertical_clk;

  // HORIZONTAL
  // p0 * (32 - px) + p1 * px is taken as p0 * 32 + (p1 - p0) * px, one narrow product per row
  always_comb begin
    top_step = $signed({1'b0, p01}) - $signed({1'b0, p00});
    bottom_step = $signed({1'b0, p11}) - $signed({1'b0, p10});
    top_next = $signed({2'b00, p00, 5'b00000}) + top_step * $signed({1'b0, phase_x});
    bottom_next = $signed({2'b00, p10, 5'b00000}) + bottom_step * $signed({1'b0, phase_x});
  end

  // Each stage loads only with the samples of a pair, and the demosaic takes the result only with out_valid
  ldc_clock_gate u_horizontal_gate (
    .clk         (clk),
    .enable      (rst | in_valid),
    .test_enable (scan_en),
    .gated_clk   (horizontal_clk)
  );

  always_ff @(posedge horizontal_clk) begin
    top <= top_next[16:0];
    bottom <= bottom_next[16:0];
    phase_y_held <= phase_y;
  end

  always_ff @(posedge clk) begin
    middle_valid <= in_valid;
  end

  // VERTICAL
  // The weights sum to 1024, so the rounded result always fits 12 bits
  always_comb begin
    vertical_step = $signed({1'b0, bottom}) - $signed({1'b0, top});
    sum = $signed({2'b00, top, 5'b00000}) + vertical_step * $signed({1'b0, phase_y_held}) + 24'sd512;
  end

  ldc_clock_gate u_vertical_gate (
    .clk         (clk),
    .enable      (rst | middle_valid),
    .test_enable (scan_en),
    .gated_clk   (vertical_clk)
  );

  always_ff @(posedge vertical_clk) begin
    sample <= sum[21:10];
  end

  always_ff @(posedge clk) begin
    out_valid <= middle_valid;
  end

endmodule
