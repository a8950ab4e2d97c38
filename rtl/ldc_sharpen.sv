// Channel gains and gradient-weighted green high-pass added to all three channels, in four stages.
module ldc_sharpen
  import ldc_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  // DEMOSAICED PAIR
  input  logic             in_valid,
  input  logic [1:0][11:0] in_red,          // [0] even column
  input  logic [1:0][11:0] in_green,
  input  logic [1:0][11:0] in_blue,
  input  logic [1:0][14:0] in_high_pass,    // signed
  input  logic [1:0][12:0] in_gradient,
  input  logic             in_sos,
  input  logic             in_eol,

  // STRIPE SETTINGS
  input  logic [11:0]      gain_red,
  input  logic [11:0]      gain_green,
  input  logic [11:0]      gain_blue,
  input  logic [7:0]       sharpen_gain,

  // RGB BEAT
  output logic             out_valid,
  output rgb_beat_t        out
);

  localparam int STAGES = 4;

  // SETTINGS
  // The settings change a cycle ahead of a stripe's first beat, so this copy holds the new ones
  // when that beat arrives.
  logic [2:0][11:0] gain;             // [0] red, [1] green, [2] blue
  logic [7:0]       weight_gain;

  always_ff @(posedge clk) begin
    gain <= {gain_blue, gain_green, gain_red};
    weight_gain <= sharpen_gain;
  end

  // GAIN PRODUCTS AND WEIGHTED HIGH-PASS
  // Each 12 x 12 gain product is split at gain bit 6 and summed in the next stage.
  logic [1:0][2:0][11:0] value;
  logic signed [18:0]    high_pass [2];
  logic signed [18:0]    weight [2];

  always_comb begin
    for (int pixel = 0; pixel < 2; pixel++) begin
      value[pixel][0] = in_red[pixel];
      value[pixel][1] = in_green[pixel];
      value[pixel][2] = in_blue[pixel];
      high_pass[pixel] = 19'(signed'(in_high_pass[pixel]));
      weight[pixel] = (|in_gradient[pixel][12:8]) ? 19'sd16 : {15'd0, in_gradient[pixel][7:4]};
    end
  end

  logic [1:0][2:0][17:0] p1_product_low;
  logic [1:0][2:0][17:0] p1_product_high;
  logic signed [18:0]    p1_weighted [2];

  always_ff @(posedge clk) begin
    for (int pixel = 0; pixel < 2; pixel++) begin
      for (int channel = 0; channel < 3; channel++) begin
        p1_product_low[pixel][channel] <= value[pixel][channel] * gain[channel][5:0];
        p1_product_high[pixel][channel] <= value[pixel][channel] * gain[channel][11:6];
      end
      p1_weighted[pixel] <= high_pass[pixel] * weight[pixel];
    end
  end

  // SCALED CHANNELS AND SHARPEN PARTIAL PRODUCTS
  logic signed [22:0] weighted [2];
  logic signed [22:0] gain_low;
  logic signed [22:0] gain_high;

  always_comb begin
    for (int pixel = 0; pixel < 2; pixel++) begin
      weighted[pixel] = 23'(p1_weighted[pixel]);
    end
    gain_low = {19'd0, weight_gain[3:0]};
    gain_high = {19'd0, weight_gain[7:4]};
  end

  logic [1:0][2:0][15:0] p2_scaled;
  logic signed [22:0]    p2_part_low [2];
  logic signed [22:0]    p2_part_high [2];

  always_ff @(posedge clk) begin
    for (int pixel = 0; pixel < 2; pixel++) begin
      for (int channel = 0; channel < 3; channel++) begin
        p2_scaled[pixel][channel] <= 16'(({6'd0, p1_product_high[pixel][channel], 6'd0}
                                          + {12'd0, p1_product_low[pixel][channel]} + 30'd128) >> 8);
      end
      p2_part_low[pixel] <= weighted[pixel] * gain_low;
      p2_part_high[pixel] <= weighted[pixel] * gain_high;
    end
  end

  // SHARPEN DELTA
  logic signed [26:0] product [2];

  always_comb begin
    for (int pixel = 0; pixel < 2; pixel++) begin
      product[pixel] = 27'(p2_part_high[pixel]) * 27'sd16 + 27'(p2_part_low[pixel]) + 27'sd2048;
    end
  end

  logic [1:0][2:0][15:0] p3_scaled;
  logic signed [14:0]    p3_delta [2];

  always_ff @(posedge clk) begin
    p3_scaled <= p2_scaled;
    for (int pixel = 0; pixel < 2; pixel++) begin
      p3_delta[pixel] <= 15'(product[pixel] >>> 12);
    end
  end

  // SUM AND SATURATION
  function automatic logic [11:0] saturate(input logic signed [17:0] sum);
    if (sum < 0) begin
      return 12'd0;
    end else if (sum > 18'sd4095) begin
      return 12'd4095;
    end else begin
      return sum[11:0];
    end
  endfunction

  logic [1:0][2:0][11:0] result;

  always_comb begin
    for (int pixel = 0; pixel < 2; pixel++) begin
      for (int channel = 0; channel < 3; channel++) begin
        result[pixel][channel] = saturate($signed({2'b00, p3_scaled[pixel][channel]}) + 18'(p3_delta[pixel]));
      end
    end
  end

  // FLAGS
  logic [STAGES-1:0] stage_valid;
  logic [STAGES-2:0] stage_sos;
  logic [STAGES-2:0] stage_eol;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_sos <= {stage_sos[STAGES-3:0], in_sos};
    stage_eol <= {stage_eol[STAGES-3:0], in_eol};
  end

  // CHECKS
  // The settings change only with a stripe's first beat, when the previous stripe's last beat is at
  // least two rows ahead and out of the stages that use them.
  assert property (@(posedge clk) disable iff (rst)
                   !$stable({gain, weight_gain}) |-> in_valid && in_sos && !stage_valid[0])
    else $error("sharpening settings changed under a beat in flight");

  // OUTPUT REGISTER
  assign out_valid = stage_valid[STAGES-1];

  always_ff @(posedge clk) begin
    out.data <= {result[1][0], result[1][1], result[1][2], result[0][0], result[0][1], result[0][2]};
    out.sos <= stage_sos[STAGES-2];
    out.eol <= stage_eol[STAGES-2];
  end

endmodule
