// Green interpolation, opposite chroma and high-pass at a red or blue site, in three stages.
module ldc_demosaic_chroma (
  // STAGE CLOCKS, EACH GATED BY THE VALID OF THE PAIR IT TAKES
  input  logic        a_clk,
  input  logic        b_clk,
  input  logic        c_clk,

  // SITE WINDOW
  input  logic [11:0] center,
  input  logic [11:0] west1,
  input  logic [11:0] west2,
  input  logic [11:0] east1,
  input  logic [11:0] east2,
  input  logic [11:0] north1,
  input  logic [11:0] north2,
  input  logic [11:0] south1,
  input  logic [11:0] south2,
  input  logic [11:0] north_west,
  input  logic [11:0] north_east,
  input  logic [11:0] south_west,
  input  logic [11:0] south_east,

  // RESULTS, FROM THE LAST STAGE'S REGISTERS
  output logic [11:0] out_center,
  output logic [11:0] out_green,
  output logic [11:0] out_other,     // the opposite chroma
  output logic [14:0] high_pass,     // signed
  output logic [12:0] gradient
);

  function automatic logic [11:0] saturate(input logic signed [16:0] value);
    if (value < 0) begin
      return 12'd0;
    end else if (value > 17'sd4095) begin
      return 12'd4095;
    end else begin
      return value[11:0];
    end
  endfunction

  function automatic logic [11:0] distance(input logic [11:0] a, input logic [11:0] b);
    return (a < b) ? b - a : a - b;
  endfunction

  // DIFFERENCES AND PAIR SUMS
  logic [11:0] a_center;
  logic [11:0] a_step_h;        // |m(-1,0) - m(1,0)|
  logic [11:0] a_step_v;
  logic [12:0] a_inner_h;       // m(-1,0) + m(1,0)
  logic [12:0] a_inner_v;
  logic [12:0] a_outer_h;       // m(-2,0) + m(2,0)
  logic [12:0] a_outer_v;
  logic [12:0] a_diagonal_north;
  logic [12:0] a_diagonal_south;

  always_ff @(posedge a_clk) begin
    a_center <= center;
    a_step_h <= distance(west1, east1);
    a_step_v <= distance(north1, south1);
    a_inner_h <= west1 + east1;
    a_inner_v <= north1 + south1;
    a_outer_h <= west2 + east2;
    a_outer_v <= north2 + south2;
    a_diagonal_north <= north_west + north_east;
    a_diagonal_south <= south_west + south_east;
  end

  // GRADIENTS AND DIRECTIONAL ESTIMATES
  // |2C - outer| is taken by choosing between both signed sums, so only one carry chain is in series.
  logic signed [15:0] twice_center;
  logic signed [15:0] step_h;
  logic signed [15:0] step_v;
  logic signed [15:0] inner_h;
  logic signed [15:0] inner_v;
  logic signed [15:0] outer_h;
  logic signed [15:0] outer_v;
  logic [13:0]        rise_h;          // |m(-1,0) - m(1,0)| + 2C - outer
  logic [13:0]        fall_h;          // |m(-1,0) - m(1,0)| - 2C + outer
  logic [13:0]        rise_v;
  logic [13:0]        fall_v;

  always_comb begin
    twice_center = 16'(signed'({1'b0, a_center, 1'b0}));
    step_h = 16'(signed'({1'b0, a_step_h}));
    step_v = 16'(signed'({1'b0, a_step_v}));
    inner_h = 16'(signed'({1'b0, a_inner_h}));
    inner_v = 16'(signed'({1'b0, a_inner_v}));
    outer_h = 16'(signed'({1'b0, a_outer_h}));
    outer_v = 16'(signed'({1'b0, a_outer_v}));
    rise_h = 14'(step_h + twice_center - outer_h);
    fall_h = 14'(step_h - twice_center + outer_h);
    rise_v = 14'(step_v + twice_center - outer_v);
    fall_v = 14'(step_v - twice_center + outer_v);
  end

  logic [11:0]        b_center;
  logic [13:0]        b_gradient_h;
  logic [13:0]        b_gradient_v;
  logic signed [15:0] b_estimate_h;   // nh
  logic signed [15:0] b_estimate_v;   // nv
  logic [13:0]        b_diagonal;
  logic [13:0]        b_cross;
  logic [12:0]        b_gradient;

  always_ff @(posedge b_clk) begin
    b_center <= a_center;
    b_gradient_h <= (twice_center < outer_h) ? fall_h : rise_h;
    b_gradient_v <= (twice_center < outer_v) ? fall_v : rise_v;
    b_estimate_h <= 2 * inner_h + twice_center - outer_h;
    b_estimate_v <= 2 * inner_v + twice_center - outer_v;
    b_diagonal <= a_diagonal_north + a_diagonal_south;
    b_cross <= a_inner_h + a_inner_v;
    b_gradient <= a_step_h + a_step_v;
  end

  // CANDIDATES
  logic signed [16:0] estimate_sum;

  assign estimate_sum = b_estimate_h + b_estimate_v + 17'sd4;

  logic        c_less_h;
  logic        c_less_v;
  logic [11:0] c_green_h;
  logic [11:0] c_green_v;
  logic [11:0] c_green_hv;
  logic [11:0] c_center;
  logic [11:0] c_other;
  logic [13:0] c_cross;
  logic [12:0] c_gradient;

  always_ff @(posedge c_clk) begin
    c_less_h <= b_gradient_h < b_gradient_v;
    c_less_v <= b_gradient_v < b_gradient_h;
    c_green_h <= saturate((b_estimate_h + 16'sd2) >>> 2);
    c_green_v <= saturate((b_estimate_v + 16'sd2) >>> 2);
    c_green_hv <= saturate(estimate_sum >>> 3);
    c_center <= b_center;
    c_other <= 12'((b_diagonal + 14'd2) >> 2);
    c_cross <= b_cross;
    c_gradient <= b_gradient;
  end

  // DIRECTION CHOICE
  always_comb begin
    if (c_less_h) begin
      out_green = c_green_h;
    end else if (c_less_v) begin
      out_green = c_green_v;
    end else begin
      out_green = c_green_hv;
    end
    high_pass = {1'b0, out_green, 2'b00} - {1'b0, c_cross};
  end

  assign out_center = c_center;
  assign out_other = c_other;
  assign gradient = c_gradient;

endmodule
