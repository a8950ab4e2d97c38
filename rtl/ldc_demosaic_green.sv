// Horizontal and vertical chroma and high-pass at a green site, in three stages.
module ldc_demosaic_green (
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
  output logic [11:0] out_horizontal,   // colour of the horizontal neighbours
  output logic [11:0] out_vertical,     // colour of the vertical neighbours
  output logic [14:0] high_pass,        // signed
  output logic [12:0] gradient
);

  function automatic logic [11:0] saturate(input logic signed [15:0] value);
    if (value < 0) begin
      return 12'd0;
    end else if (value > 16'sd4095) begin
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
  logic [12:0] a_inner_h;       // m(-1,0) + m(1,0)
  logic [12:0] a_inner_v;
  logic [12:0] a_outer_h;       // m(-2,0) + m(2,0)
  logic [12:0] a_outer_v;
  logic [12:0] a_diagonal_north;
  logic [12:0] a_diagonal_south;
  logic [11:0] a_falling;       // |m(-1,-1) - m(1,1)|
  logic [11:0] a_rising;        // |m(1,-1) - m(-1,1)|

  always_ff @(posedge a_clk) begin
    a_center <= center;
    a_inner_h <= west1 + east1;
    a_inner_v <= north1 + south1;
    a_outer_h <= west2 + east2;
    a_outer_v <= north2 + south2;
    a_diagonal_north <= north_west + north_east;
    a_diagonal_south <= south_west + south_east;
    a_falling <= distance(north_west, south_east);
    a_rising <= distance(north_east, south_west);
  end

  // DIRECTIONAL ESTIMATES
  logic signed [15:0] twice_center;
  logic signed [15:0] inner_h;
  logic signed [15:0] inner_v;
  logic signed [15:0] outer_h;
  logic signed [15:0] outer_v;

  always_comb begin
    twice_center = 16'(signed'({1'b0, a_center, 1'b0}));
    inner_h = 16'(signed'({1'b0, a_inner_h}));
    inner_v = 16'(signed'({1'b0, a_inner_v}));
    outer_h = 16'(signed'({1'b0, a_outer_h}));
    outer_v = 16'(signed'({1'b0, a_outer_v}));
  end

  logic [11:0]        b_center;
  logic signed [15:0] b_estimate_h;
  logic signed [15:0] b_estimate_v;
  logic [13:0]        b_diagonal;
  logic [12:0]        b_gradient;

  always_ff @(posedge b_clk) begin
    b_center <= a_center;
    b_estimate_h <= 2 * inner_h + twice_center - outer_h;
    b_estimate_v <= 2 * inner_v + twice_center - outer_v;
    b_diagonal <= a_diagonal_north + a_diagonal_south;
    b_gradient <= a_falling + a_rising;
  end

  // CHROMA AND HIGH-PASS
  logic [11:0] c_center;
  logic [11:0] c_horizontal;
  logic [11:0] c_vertical;
  logic [14:0] c_high_pass;
  logic [12:0] c_gradient;

  always_ff @(posedge c_clk) begin
    c_center <= b_center;
    c_horizontal <= saturate((b_estimate_h + 16'sd2) >>> 2);
    c_vertical <= saturate((b_estimate_v + 16'sd2) >>> 2);
    c_high_pass <= {1'b0, b_center, 2'b00} - {1'b0, b_diagonal};
    c_gradient <= b_gradient;
  end

  assign out_center = c_center;
  assign out_horizontal = c_horizontal;
  assign out_vertical = c_vertical;
  assign high_pass = c_high_pass;
  assign gradient = c_gradient;

endmodule
