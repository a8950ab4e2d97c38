// Edge-directed 5x5 demosaic over a four-row store, one RGB pair out for every mosaic pair that makes output.
module ldc_demosaic
  import ldc_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  config_t          cfg,

  // CORRECTED MOSAIC
  input  logic             in_valid,
  input  mosaic_pair_t     in,

  // DEMOSAICED PAIR TO SHARPENING
  output logic             out_valid,
  output logic [1:0][11:0] out_red,         // [0] even column
  output logic [1:0][11:0] out_green,
  output logic [1:0][11:0] out_blue,
  output logic [1:0][14:0] out_high_pass,   // signed
  output logic [1:0][12:0] out_gradient,
  output logic             out_sos,
  output logic             out_eol,

  // STRIPE SETTINGS
  output logic [11:0]      gain_red,
  output logic [11:0]      gain_green,
  output logic [11:0]      gain_blue,
  output logic [7:0]       sharpen_gain
);

  // ROW AND COLUMN TRACKING
  logic [2:0] row_count;            // input rows ended in this stripe, saturating at 4
  logic       row_odd;
  logic       padding_ended;        // the first padding row has ended
  logic [6:0] pair_count;
  logic [1:0] bayer;

  logic [2:0] row_now;
  logic       odd_now;
  logic       padding_ended_now;
  logic [6:0] pair_now;
  logic [1:0] bayer_now;
  logic       green_left_now;

  always_comb begin
    row_now = in.stripe_first ? 3'd0 : row_count;
    odd_now = in.stripe_first ? 1'b0 : row_odd;
    padding_ended_now = in.stripe_first ? 1'b0 : padding_ended;
    pair_now = in.row_first ? 7'd0 : pair_count;
    bayer_now = in.stripe_first ? cfg.bayer : bayer;
    green_left_now = odd_now ^ bayer_now[0] ^ bayer_now[1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_count <= '0;
      row_odd <= 1'b0;
      padding_ended <= 1'b0;
      pair_count <= '0;
    end else if (in_valid) begin
      if (in.row_last) begin
        row_count <= (row_now == 3'd4) ? 3'd4 : row_now + 3'd1;
        row_odd <= !odd_now;
        padding_ended <= padding_ended_now | in.padding;
        pair_count <= '0;
      end else begin
        row_count <= row_now;
        row_odd <= odd_now;
        padding_ended <= padding_ended_now;
        pair_count <= pair_now + 7'd1;
      end
    end
  end

  // STRIPE SETTINGS
  // Settings are taken with the stripe's first pair, which never makes output itself.
  logic [11:0] stripe_gain_red;
  logic [11:0] stripe_gain_green;
  logic [11:0] stripe_gain_blue;
  logic [7:0]  stripe_sharpen_gain;

  logic settings_clk;

  ldc_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (in_valid & in.stripe_first),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    bayer <= cfg.bayer;
    stripe_gain_red <= cfg.gain_r;
    stripe_gain_green <= cfg.gain_g;
    stripe_gain_blue <= cfg.gain_b;
    stripe_sharpen_gain <= cfg.sharpen_gain;
  end

  // ROW STORE
  // Word of one column pair: sample (age, pixel) at bits 24*age + 12*pixel, age 0 the oldest of the
  // four rows above the incoming one.
  logic         store_enable;
  logic         store_clk;
  logic [127:0] store_read_data;
  logic         store_write;
  logic [6:0]   store_write_address;
  logic [127:0] store_write_data;

  assign store_enable = in_valid | store_write;

  ldc_clock_gate u_row_store_gate (
    .clk         (clk),
    .enable      (store_enable),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  ldc_rf_128x64 u_row_store_lo (
    .clk           (store_clk),
    .read_enable   (in_valid),
    .read_address  (pair_now),
    .read_data     (store_read_data[63:0]),
    .write_enable  (store_write),
    .write_address (store_write_address),
    .write_data    (store_write_data[63:0])
  );

  ldc_rf_128x64 u_row_store_hi (
    .clk           (store_clk),
    .read_enable   (in_valid),
    .read_address  (pair_now),
    .read_data     (store_read_data[127:64]),
    .write_enable  (store_write),
    .write_address (store_write_address),
    .write_data    (store_write_data[127:64])
  );

  // READ STAGE
  logic             read_valid;
  logic [1:0][11:0] read_sample;
  logic [6:0]       read_address;
  logic             read_first;
  logic             read_last;
  logic             read_padding;
  logic             read_second_padding;
  logic             read_top_row;      // output row 0
  logic             read_second_row;   // output row 1
  logic             read_makes_output;
  logic             read_sos;
  logic             read_eol;
  logic             read_green_left;
  logic             read_red_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= in_valid;
    end
  end

  logic read_clk;

  ldc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_sample <= in.sample;
    read_address <= pair_now;
    read_first <= in.row_first;
    read_last <= in.row_last;
    read_padding <= in.padding;
    read_second_padding <= padding_ended_now;
    read_top_row <= row_now == 3'd2;
    read_second_row <= row_now == 3'd3;
    read_makes_output <= in.makes_output;
    read_sos <= in.out_sos;
    read_eol <= in.out_eol;
    read_green_left <= green_left_now;
    read_red_row <= odd_now == bayer_now[1];
  end

  // COLUMN STAGE
  // Padding rows take the mirrored rows H-2 and H-3 from the store, so that the rows written back
  // mirror the stripe's bottom edge for the next padding row too.
  logic [3:0][1:0][11:0] stored_rows;
  logic [1:0][11:0]      incoming_row;

  assign stored_rows = store_read_data[95:0];

  always_comb begin
    incoming_row = read_sample;
    if (read_padding) begin
      incoming_row = read_second_padding ? stored_rows[0] : stored_rows[2];
    end
  end

  logic                  column_valid;
  logic [4:0][1:0][11:0] column_rows;     // [4] the incoming row
  logic [6:0]            column_address;
  logic                  column_first;
  logic                  column_last;
  logic                  column_top_row;
  logic                  column_second_row;
  logic                  column_makes_output;
  logic                  column_sos;
  logic                  column_eol;
  logic                  column_green_left;
  logic                  column_red_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      column_valid <= 1'b0;
    end else begin
      column_valid <= read_valid;
    end
  end

  logic column_clk;

  ldc_clock_gate u_column_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  always_ff @(posedge column_clk) begin
    column_rows <= {incoming_row, stored_rows};
    column_address <= read_address;
    column_first <= read_first;
    column_last <= read_last;
    column_top_row <= read_top_row;
    column_second_row <= read_second_row;
    column_makes_output <= read_makes_output;
    column_sos <= read_sos;
    column_eol <= read_eol;
    column_green_left <= read_green_left;
    column_red_row <= read_red_row;
  end

  // Each column pair is read again only a whole row later, so the write never meets its own read.
  assign store_write = column_valid;
  assign store_write_address = column_address;
  assign store_write_data = {32'd0, column_rows[4:1]};

  // Rows -2 and -1 mirror about the stripe's top row
  logic [4:0][1:0][11:0] column_window;

  always_comb begin
    column_window = column_rows;
    if (column_top_row) begin
      column_window[0] = column_rows[4];
      column_window[1] = column_rows[3];
    end else if (column_second_row) begin
      column_window[0] = column_rows[2];
    end
  end

  // HORIZONTAL WINDOW
  // Three column pairs; the centre one is emitted once its right neighbour is in. A row's last pair
  // has no right neighbour, so the window shifts once more after it, with or without a new pair.
  typedef struct packed {
    logic valid;
    logic first;
    logic last;
    logic makes_output;
    logic sos;
    logic eol;
    logic green_left;
    logic red_row;
  } window_tag_t;

  logic [2:0][4:0][1:0][11:0] window;   // [column pair][row][pixel]
  window_tag_t [2:1]          window_tag;
  logic                       flush;
  logic                       shift;
  logic                       shifted;
  window_tag_t                column_tag;

  assign shift = column_valid | flush;

  always_comb begin
    column_tag.valid = column_valid;
    column_tag.first = column_first;
    column_tag.last = column_last;
    column_tag.makes_output = column_makes_output;
    column_tag.sos = column_sos;
    column_tag.eol = column_eol;
    column_tag.green_left = column_green_left;
    column_tag.red_row = column_red_row;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flush <= 1'b0;
      shifted <= 1'b0;
      window_tag[1].valid <= 1'b0;
      window_tag[2].valid <= 1'b0;
    end else begin
      flush <= column_valid & column_last;
      shifted <= shift;
      if (shift) begin
        window_tag[1] <= window_tag[2];
        window_tag[2] <= column_tag;
      end
    end
  end

  logic window_clk;

  ldc_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window[0] <= window[1];
    window[1] <= window[2];
    window[2] <= column_window;
  end

  // SITE SELECTION
  // Columns x-2 .. x+3 around the centre pair, mirrored at the row's first and last pair.
  logic [4:0][5:0][11:0] span;          // [row][column]

  always_comb begin
    for (int row = 0; row < 5; row++) begin
      span[row][0] = window_tag[1].first ? window[2][row][0] : window[0][row][0];
      span[row][1] = window_tag[1].first ? window[1][row][1] : window[0][row][1];
      span[row][2] = window[1][row][0];
      span[row][3] = window[1][row][1];
      span[row][4] = window_tag[1].last ? window[1][row][0] : window[2][row][0];
      span[row][5] = window_tag[1].last ? window[0][row][1] : window[2][row][1];
    end
  end

  // One site of a pair is green and the other red or blue; green_left says which is which.
  logic [4:0][4:0][11:0] chroma_span;   // [row][column], centred on the red or blue site
  logic [4:0][4:0][11:0] green_span;

  always_comb begin
    for (int row = 0; row < 5; row++) begin
      for (int column = 0; column < 5; column++) begin
        chroma_span[row][column] = window_tag[1].green_left ? span[row][column + 1] : span[row][column];
        green_span[row][column] = window_tag[1].green_left ? span[row][column] : span[row][column + 1];
      end
    end
  end

  // SITE REGISTERS
  // They take a pair that makes output in the cycle after its window shift, and hold otherwise
  logic              emit;
  logic              site_clk;
  logic [12:0][11:0] chroma_site;
  logic [12:0][11:0] green_site;

  assign emit = shifted & window_tag[1].valid & window_tag[1].makes_output;

  ldc_clock_gate u_site_gate (
    .clk         (clk),
    .enable      (rst | emit),
    .test_enable (scan_en),
    .gated_clk   (site_clk)
  );

  always_ff @(posedge site_clk) begin
    chroma_site <= {chroma_span[2][2], chroma_span[2][1], chroma_span[2][0], chroma_span[2][3], chroma_span[2][4],
                    chroma_span[1][2], chroma_span[0][2], chroma_span[3][2], chroma_span[4][2],
                    chroma_span[1][1], chroma_span[1][3], chroma_span[3][1], chroma_span[3][3]};
    green_site <= {green_span[2][2], green_span[2][1], green_span[2][0], green_span[2][3], green_span[2][4],
                   green_span[1][2], green_span[0][2], green_span[3][2], green_span[4][2],
                   green_span[1][1], green_span[1][3], green_span[3][1], green_span[3][3]};
  end

  // SITE PIPELINES
  logic [11:0] chroma_center;
  logic [11:0] chroma_green;
  logic [11:0] chroma_other;
  logic [14:0] chroma_high_pass;
  logic [12:0] chroma_gradient;
  logic [11:0] green_center;
  logic [11:0] green_horizontal;
  logic [11:0] green_vertical;
  logic [14:0] green_high_pass;
  logic [12:0] green_gradient;
  logic        a_clk;
  logic        b_clk;
  logic        c_clk;

  ldc_demosaic_chroma u_chroma (
    .a_clk      (a_clk),
    .b_clk      (b_clk),
    .c_clk      (c_clk),
    .center     (chroma_site[12]),
    .west1      (chroma_site[11]),
    .west2      (chroma_site[10]),
    .east1      (chroma_site[9]),
    .east2      (chroma_site[8]),
    .north1     (chroma_site[7]),
    .north2     (chroma_site[6]),
    .south1     (chroma_site[5]),
    .south2     (chroma_site[4]),
    .north_west (chroma_site[3]),
    .north_east (chroma_site[2]),
    .south_west (chroma_site[1]),
    .south_east (chroma_site[0]),
    .out_center (chroma_center),
    .out_green  (chroma_green),
    .out_other  (chroma_other),
    .high_pass  (chroma_high_pass),
    .gradient   (chroma_gradient)
  );

  ldc_demosaic_green u_green (
    .a_clk          (a_clk),
    .b_clk          (b_clk),
    .c_clk          (c_clk),
    .center         (green_site[12]),
    .west1          (green_site[11]),
    .west2          (green_site[10]),
    .east1          (green_site[9]),
    .east2          (green_site[8]),
    .north1         (green_site[7]),
    .north2         (green_site[6]),
    .south1         (green_site[5]),
    .south2         (green_site[4]),
    .north_west     (green_site[3]),
    .north_east     (green_site[2]),
    .south_west     (green_site[1]),
    .south_east     (green_site[0]),
    .out_center     (green_center),
    .out_horizontal (green_horizontal),
    .out_vertical   (green_vertical),
    .high_pass      (green_high_pass),
    .gradient       (green_gradient)
  );

  // TAG PIPELINE
  // Site registers, then the three stages inside the site pipelines.
  localparam int SITE_STAGES = 4;

  logic [SITE_STAGES-1:0] stage_valid;
  logic [SITE_STAGES-1:0] stage_sos;
  logic [SITE_STAGES-1:0] stage_eol;
  logic [SITE_STAGES-1:0] stage_green_left;
  logic [SITE_STAGES-1:0] stage_red_row;
  logic                   out_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[SITE_STAGES-2:0], emit};
    end
  end

  always_ff @(posedge clk) begin
    stage_sos <= {stage_sos[SITE_STAGES-2:0], window_tag[1].sos};
    stage_eol <= {stage_eol[SITE_STAGES-2:0], window_tag[1].eol};
    stage_green_left <= {stage_green_left[SITE_STAGES-2:0], window_tag[1].green_left};
    stage_red_row <= {stage_red_row[SITE_STAGES-2:0], window_tag[1].red_row};
  end

  // STAGE CLOCK GATES
  // Each stage of both site pipelines, and the output register, loads only when the stage before it holds a pair
  ldc_clock_gate u_a_gate (
    .clk         (clk),
    .enable      (rst | stage_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (a_clk)
  );

  ldc_clock_gate u_b_gate (
    .clk         (clk),
    .enable      (rst | stage_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (b_clk)
  );

  ldc_clock_gate u_c_gate (
    .clk         (clk),
    .enable      (rst | stage_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (c_clk)
  );

  ldc_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (rst | stage_valid[SITE_STAGES-1]),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  // PIXEL ASSEMBLY
  logic             last_green_left;
  logic             last_red_row;
  logic [1:0][11:0] red;
  logic [1:0][11:0] green;
  logic [1:0][11:0] blue;
  logic [1:0][14:0] high_pass;
  logic [1:0][12:0] gradient;
  logic [11:0]      chroma_red;
  logic [11:0]      chroma_blue;
  logic [11:0]      green_red;
  logic [11:0]      green_blue;

  assign last_green_left = stage_green_left[SITE_STAGES-1];
  assign last_red_row = stage_red_row[SITE_STAGES-1];

  always_comb begin
    chroma_red = last_red_row ? chroma_center : chroma_other;
    chroma_blue = last_red_row ? chroma_other : chroma_center;
    green_red = last_red_row ? green_horizontal : green_vertical;
    green_blue = last_red_row ? green_vertical : green_horizontal;
    if (last_green_left) begin
      red = {chroma_red, green_red};
      green = {chroma_green, green_center};
      blue = {chroma_blue, green_blue};
      high_pass = {chroma_high_pass, green_high_pass};
      gradient = {chroma_gradient, green_gradient};
    end else begin
      red = {green_red, chroma_red};
      green = {green_center, chroma_green};
      blue = {green_blue, chroma_blue};
      high_pass = {green_high_pass, chroma_high_pass};
      gradient = {green_gradient, chroma_gradient};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage_valid[SITE_STAGES-1];
    end
  end

  // The gains at the outputs change a cycle ahead of the stripe's first output beat, because the
  // previous stripe's last beats can still be in this pipeline when the next stripe's first pair
  // arrives. Sharpening registers them once more before use.
  logic gain_clk;

  ldc_clock_gate u_gain_gate (
    .clk         (clk),
    .enable      (stage_valid[SITE_STAGES-2] & stage_sos[SITE_STAGES-2]),
    .test_enable (scan_en),
    .gated_clk   (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    gain_red <= stripe_gain_red;
    gain_green <= stripe_gain_green;
    gain_blue <= stripe_gain_blue;
    sharpen_gain <= stripe_sharpen_gain;
  end

  always_ff @(posedge out_clk) begin
    out_red <= red;
    out_green <= green;
    out_blue <= blue;
    out_high_pass <= high_pass;
    out_gradient <= gradient;
    out_sos <= stage_sos[SITE_STAGES-1];
    out_eol <= stage_eol[SITE_STAGES-1];
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst && in_valid && in.row_first) begin
      assert (pair_count == 7'd0)
        else $error("row_first after %0d pairs of the previous row", pair_count);
    end
  end

endmodule
