// Types shared by the units of the pipe.
package ldc_pkg;

  // ACTIVE CONFIGURATION
  typedef struct packed {
    logic [8:0]  width;         // pixels, multiple of 4, 16..256
    logic [11:0] height;        // rows, even, 8..4094
    logic [12:0] x0;
    logic [12:0] y0;
    logic [1:0]  mesh_cell;     // mesh cell 2^(5+mesh_cell) pixels
    logic [1:0]  bayer;         // 0 RGGB, 1 GRBG, 2 GBRG, 3 BGGR
    logic [11:0] gain_r;
    logic [11:0] gain_g;
    logic [11:0] gain_b;
    logic [7:0]  sharpen_gain;
    logic [8:0]  out_start;     // first output column
    logic [8:0]  out_width;     // output columns
  } config_t;

  // ONE OUTPUT SITE AFTER CLAMPS
  typedef struct packed {
    logic [7:0]  col_a;         // pixel column of the left neighbours
    logic [7:0]  col_b;         // pixel column of the right neighbours
    logic [10:0] row_a;         // block row of the upper neighbours
    logic [10:0] row_b;         // block row of the lower neighbours
    logic [4:0]  phase_x;
    logic [4:0]  phase_y;
  } site_t;

  // ONE PIXEL PAIR FROM THE MESH UNIT TO THE PATCH FILE
  typedef struct packed {
    site_t [1:0] site;          // [0] even column, [1] odd column
    logic        odd_row;       // output row is odd: pixel row = 2 * block row + 1
    logic        padding;       // one of the two rows after the stripe's last row
    logic        row_first;
    logic        row_last;
    logic        stripe_first;
    logic        stripe_last;   // last padding pair of the stripe
    logic        makes_output;  // takes an output credit: row 2 and below, or padding, in the output range
    logic        out_sos;       // makes the stripe's first output beat
    logic        out_eol;       // makes the last output beat of its row
    logic [10:0] window_low;    // Lb of this row
    logic [10:0] window_high;   // Hb of this row
  } pair_t;

  // ONE RESAMPLED PAIR OF THE CORRECTED MOSAIC
  typedef struct packed {
    logic [1:0][11:0] sample;   // [0] even column
    logic             padding;
    logic             row_first;
    logic             row_last;
    logic             stripe_first;
    logic             stripe_last;
    logic             makes_output;
    logic             out_sos;
    logic             out_eol;
  } mosaic_pair_t;

  // ONE RGB OUTPUT BEAT
  typedef struct packed {
    logic [71:0] data;
    logic        sos;
    logic        eol;
  } rgb_beat_t;

  localparam int BANKS = 4;
  localparam int OUTPUT_DEPTH = 32;

endpackage
