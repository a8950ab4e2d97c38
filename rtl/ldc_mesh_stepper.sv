// Site generator and displacement stepper: pairs row by row, source lattice positions and clamps.
module ldc_mesh_stepper
  import ldc_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // STRIPE
  input  logic             start,
  input  logic [1:0]       mesh_cell,
  input  logic [11:0]      height,
  input  logic [6:0]       pair_last,       // W/2 - 1
  input  logic [6:0]       walk_first,      // first pair of each row
  input  logic [6:0]       walk_last,
  input  logic [6:0]       out_first,       // first pair that makes output
  input  logic [6:0]       out_last,
  input  logic [10:0]      block_last,      // H/2 - 1
  input  logic [7:0]       fx0,             // first walk column within its mesh cell

  // ROW RECORD
  input  logic             record_valid,
  input  logic [3:0][32:0] record_start,
  input  logic [10:0]      record_low,
  input  logic [10:0]      record_high,
  output logic             record_take,

  // STEP FIFO
  input  logic [99:0]      step_head,
  input  logic [99:0]      step_second,
  output logic             pop,

  // PAIRS
  output logic             pair_valid,
  input  logic             pair_ready,
  output pair_t            pair,
  output logic             window_clamp_event,
  output logic             stripe_done
);

  logic       advance;
  logic [7:0] cell_mask;

  assign advance = !pair_valid || pair_ready;
  assign cell_mask = 8'((9'd32 << mesh_cell) - 9'd1);

  // SITE GENERATOR
  logic               site_valid;
  logic [11:0]        site_row;
  logic [6:0]         site_pair;
  logic [7:0]         site_fx;          // X0 + 2 * pair within its mesh cell
  logic               site_first;
  logic               site_last_pixel;  // the odd site starts the next cell
  logic               site_cross;       // the next pair starts in the next cell
  logic               site_last;
  logic               site_real;        // a stripe row, not padding
  logic [10:0]        site_low;
  logic [10:0]        site_high;
  logic signed [32:0] accumulator [4];  // D + rounding offsets, x and y of the even then the odd site
  logic [11:0]        next_row;
  logic               rows_pending;
  logic               next_real;
  logic               row_ready;
  logic               site_move;
  logic               site_step;
  logic               site_load;
  logic               site_clk;
  logic               accumulator_clk;

  assign next_real = next_row < height;
  assign row_ready = rows_pending && (!next_real || record_valid);
  assign site_move = site_valid && advance;
  assign site_step = site_move && !site_last;
  assign site_load = (!site_valid || (site_move && site_last)) && row_ready;
  assign pop = site_move && site_real && (site_cross || site_last);
  assign record_take = site_load && next_real;

  always_ff @(posedge clk) begin
    if (rst) begin
      site_valid <= 1'b0;
      rows_pending <= 1'b0;
    end else begin
      if (site_load || site_step) begin
        site_valid <= 1'b1;
      end else if (site_move) begin
        site_valid <= 1'b0;
      end
      if (start) begin
        rows_pending <= 1'b1;
      end else if (site_load && next_row == height + 12'd1) begin
        rows_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      next_row <= '0;
    end else if (site_load) begin
      next_row <= next_row + 12'd1;
    end
  end

  ldc_clock_gate u_site_gate (
    .clk         (clk),
    .enable      (site_load || site_step),
    .test_enable (scan_en),
    .gated_clk   (site_clk)
  );

  // Cell flags of the next pair come from this pair's position, off the step path
  always_ff @(posedge site_clk) begin
    if (!site_valid || site_last) begin
      site_row <= next_row;
      site_pair <= walk_first;
      site_first <= 1'b1;
      site_fx <= fx0;
      site_last_pixel <= fx0 == cell_mask;
      site_cross <= fx0[7:1] == cell_mask[7:1];
      site_last <= 1'b0;
      site_real <= next_real;
      if (next_real) begin
        site_low <= record_low;
        site_high <= record_high;
      end
    end else begin
      site_pair <= site_pair + 7'd1;
      site_first <= 1'b0;
      site_fx <= (site_fx + 8'd2) & cell_mask;
      site_last_pixel <= site_fx == cell_mask - 8'd2;
      site_cross <= site_fx[7:1] == 7'((cell_mask - 8'd3) >> 1);
      site_last <= site_pair + 7'd1 == walk_last;
    end
  end

  // STEPPING
  // Each site moves two pixels a pair, with the step of the cell that holds each pixel.
  logic signed [24:0] step_first [4];
  logic signed [24:0] step_second_pixel [4];

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      logic signed [24:0] here;
      logic signed [24:0] next;
      here = step_head[25*g +: 25];
      next = step_second[25*g +: 25];
      if (g < 2) begin
        step_first[g] = here;
        step_second_pixel[g] = site_last_pixel ? next : here;
      end else begin
        step_first[g] = site_last_pixel ? next : here;
        step_second_pixel[g] = site_cross ? next : here;
      end
    end
  end

  // Padding rows hold the accumulators
  ldc_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      ((site_load && next_real) || (site_step && site_real)),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    for (int g = 0; g < 4; g++) begin
      if (!site_valid || site_last) begin
        accumulator[g] <= record_start[g];
      end else begin
        accumulator[g] <= accumulator[g] + 33'(step_first[g]) + 33'(step_second_pixel[g]);
      end
    end
  end

  // LATTICE POSITION
  // Bits 2k+16 to 2k+4 of the accumulator hold the lattice carry and the 5-bit phase.
  logic               position_valid;
  logic signed [8:0]  position_column [2];
  logic signed [12:0] position_row [2];
  logic [4:0]         position_phase_x [2];
  logic [4:0]         position_phase_y [2];
  logic               position_row_first;
  logic               position_row_last;
  logic               position_stripe_first;
  logic               position_stripe_last;
  logic               position_makes_output;
  logic               position_out_sos;
  logic               position_out_eol;
  logic               position_odd_row;
  logic               position_padding;
  logic [10:0]        position_low;
  logic [10:0]        position_high;
  logic               position_clk;
  logic [12:0]        lattice [4];

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      lattice[g] = 13'(accumulator[g] >>> (14 + 2 * mesh_cell));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      position_valid <= 1'b0;
    end else if (advance) begin
      position_valid <= site_valid;
    end
  end

  ldc_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (site_move),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk) begin
    for (int s = 0; s < 2; s++) begin
      position_column[s] <= $signed({2'b00, site_pair}) + 9'($signed(lattice[2*s][12:5]));
      position_row[s] <= $signed({2'b00, site_row[11:1]}) + 13'($signed(lattice[2*s+1][12:5]));
      position_phase_x[s] <= lattice[2*s][4:0];
      position_phase_y[s] <= lattice[2*s+1][4:0];
    end
    position_row_first <= site_first;
    position_row_last <= site_last;
    position_stripe_first <= site_row == '0 && site_first;
    position_stripe_last <= site_row == height + 12'd1 && site_last;
    position_makes_output <= site_row >= 12'd2 && site_pair >= out_first && site_pair <= out_last;
    position_out_sos <= site_row == 12'd2 && site_pair == out_first;
    position_out_eol <= site_pair == out_last;
    position_odd_row <= site_row[0];
    position_padding <= !site_real;
    position_low <= site_low;
    position_high <= site_high;
  end

  // CLAMPS
  site_t              clamped [2];
  logic [1:0]         clamp_event;
  logic signed [12:0] low_signed;
  logic signed [12:0] high_signed;
  logic signed [8:0]  column_last;

  assign low_signed = $signed({2'b00, position_low});
  assign high_signed = $signed({2'b00, position_high});
  assign column_last = $signed({2'b00, pair_last});

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      logic signed [8:0]  column_b;
      logic signed [12:0] row_b;
      logic [6:0]         lattice_a;
      logic [6:0]         lattice_b;

      column_b = position_column[s] + 9'sd1;
      row_b = position_row[s] + 13'sd1;

      if (position_column[s] < 0) begin
        lattice_a = '0;
      end else if (position_column[s] > column_last) begin
        lattice_a = pair_last;
      end else begin
        lattice_a = 7'(position_column[s]);
      end
      if (column_b < 0) begin
        lattice_b = '0;
      end else if (column_b > column_last) begin
        lattice_b = pair_last;
      end else begin
        lattice_b = 7'(column_b);
      end
      clamped[s].col_a = {lattice_a, s[0]};
      clamped[s].col_b = {lattice_b, s[0]};

      if (position_row[s] < low_signed) begin
        clamped[s].row_a = position_low;
      end else if (position_row[s] > high_signed) begin
        clamped[s].row_a = position_high;
      end else begin
        clamped[s].row_a = 11'(position_row[s]);
      end
      if (row_b < low_signed) begin
        clamped[s].row_b = position_low;
      end else if (row_b > high_signed) begin
        clamped[s].row_b = position_high;
      end else begin
        clamped[s].row_b = 11'(row_b);
      end

      clamped[s].phase_x = position_phase_x[s];
      clamped[s].phase_y = position_phase_y[s];

      // A window edge that is also a stripe edge clamps no differently from the stripe
      clamp_event[s] = (position_row[s] < low_signed && position_low != '0) ||
                      (position_row[s] >= high_signed && position_high != block_last);
    end
  end

  // OUTPUT
  logic output_event;
  logic output_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
      window_clamp_event <= 1'b0;
    end else begin
      if (advance) begin
        pair_valid <= position_valid;
      end
      window_clamp_event <= pair_valid && pair_ready && output_event;
    end
  end

  ldc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (advance && position_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    pair.site[0] <= clamped[0];
    pair.site[1] <= clamped[1];
    pair.odd_row <= position_odd_row;
    pair.padding <= position_padding;
    pair.row_first <= position_row_first;
    pair.row_last <= position_row_last;
    pair.stripe_first <= position_stripe_first;
    pair.stripe_last <= position_stripe_last;
    pair.makes_output <= position_makes_output;
    pair.out_sos <= position_out_sos;
    pair.out_eol <= position_out_eol;
    pair.window_low <= position_low;
    pair.window_high <= position_high;
    output_event <= !position_padding && (|clamp_event);
  end

  assign stripe_done = pair_valid && pair_ready && pair.stripe_last;

endmodule
