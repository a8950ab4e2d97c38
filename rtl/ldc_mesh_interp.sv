// Vertical mesh interpolation, row start values and row window, one row ahead of the stepper.
module ldc_mesh_interp #(
  parameter int FIFO_DEPTH = 11
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // STRIPE
  input  logic             start,
  input  logic [1:0]       mesh_cell,
  input  logic [1:0]       bayer,
  input  logic [11:0]      height,
  input  logic [7:0]       fx0,             // X0 within its mesh cell
  input  logic [7:0]       fy0,             // Y0 within its mesh cell
  input  logic [7:0]       base_address,    // word of mesh point (X0 >> k, Y0 >> k)
  input  logic [3:0]       column_count,    // mesh columns of the row window
  input  logic [3:0]       step_count,      // mesh cells that the stepper crosses

  // MESH MEMORY
  output logic             read_request,
  output logic [7:0]       read_address,
  input  logic [95:0]      read_data,       // macro output, two cycles after the request

  // STEP FIFO
  output logic             push,
  output logic [99:0]      push_data,
  input  logic             pop,

  // ROW RECORD
  output logic             record_valid,
  output logic [3:0][32:0] record_start,
  output logic [10:0]      record_low,
  output logic [10:0]      record_high,
  input  logic             record_take
);

  typedef enum logic [1:0] {
    BUFFER_EMPTY,
    BUFFER_FILLING,
    BUFFER_FULL
  } buffer_state_t;

  localparam int RESERVE_BITS = $clog2(FIFO_DEPTH + 1);

  logic [8:0] cell_size;
  logic [7:0] cell_mask;
  logic [4:0] cell_shift;

  assign cell_size = 9'd32 << mesh_cell;
  assign cell_mask = 8'(cell_size - 9'd1);
  assign cell_shift = 5'd5 + 5'(mesh_cell);

  // ROW STATE
  logic        row_active;
  logic [3:0]  finish;
  logic [11:0] row;
  logic [7:0]  row_fy;
  logic [7:0]  row_address;
  logic [10:0] low_prev;
  logic        more_rows;
  logic        row_begin;

  assign more_rows = (row + 12'd1) != height;
  assign row_begin = start || (record_take && more_rows);

  always_ff @(posedge clk) begin
    if (rst) begin
      row_active <= 1'b0;
    end else if (start) begin
      row_active <= 1'b1;
    end else if (record_take) begin
      row_active <= more_rows;
    end else if (finish[3]) begin
      row_active <= 1'b0;
    end
  end

  // The row registers change only at a stripe start or a taken record, and their gate opens for those
  // cycles and in a reset. The enables inside still decide the update.
  logic row_clk;

  ldc_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (start || record_take || rst),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (start) begin
      row <= '0;
      row_fy <= fy0;
      row_address <= base_address;
      low_prev <= '0;
    end else if (record_take) begin
      row <= row + 12'd1;
      row_fy <= (row_fy + 8'd1) & cell_mask;
      if (row_fy == cell_mask) begin
        row_address <= row_address + 8'd17;
      end
      low_prev <= record_low;
    end
  end

  // FIELDS OF THE ROW
  // Slots 0 to 3 are x and y of the even and odd site, slot 4 is the y field of the third colour.
  logic       site0_green;
  logic       chroma_red;
  logic [1:0] colour_site0;
  logic [1:0] colour_site1;
  logic [1:0] colour_other;
  logic [2:0] slot_field [8];

  assign site0_green = row[0] ^ bayer[0] ^ bayer[1];
  assign chroma_red = !(row[0] ^ bayer[1]);
  assign colour_site0 = site0_green ? 2'd1 : (chroma_red ? 2'd0 : 2'd2);
  assign colour_site1 = site0_green ? (chroma_red ? 2'd0 : 2'd2) : 2'd1;
  assign colour_other = chroma_red ? 2'd2 : 2'd0;
  assign slot_field[0] = {colour_site0, 1'b0};
  assign slot_field[1] = {colour_site0, 1'b1};
  assign slot_field[2] = {colour_site1, 1'b0};
  assign slot_field[3] = {colour_site1, 1'b1};
  assign slot_field[4] = {colour_other, 1'b1};
  assign slot_field[5] = '0;
  assign slot_field[6] = '0;
  assign slot_field[7] = '0;

  // MESH FETCH
  buffer_state_t buffer_state;
  logic [3:0]    fetch_column;
  logic          fetch_second;
  logic          read_first;
  logic          tag1_valid;
  logic          tag1_second;
  logic          tag2_valid;
  logic          tag2_second;
  logic          buffer_release;

  assign read_first = row_active && !fetch_second && buffer_state == BUFFER_EMPTY &&
                      fetch_column != column_count;
  assign read_request = read_first || fetch_second;
  assign read_address = row_address + 8'(fetch_column) + (fetch_second ? 8'd17 : 8'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_state <= BUFFER_EMPTY;
      fetch_second <= 1'b0;
      tag1_valid <= 1'b0;
      tag2_valid <= 1'b0;
    end else begin
      tag1_valid <= read_request;
      tag2_valid <= tag1_valid;
      fetch_second <= read_first;
      if (row_begin || buffer_release) begin
        buffer_state <= BUFFER_EMPTY;
      end else if (read_first) begin
        buffer_state <= BUFFER_FILLING;
      end else if (tag2_valid && tag2_second) begin
        buffer_state <= BUFFER_FULL;
      end
    end
  end

  always_ff @(posedge clk) begin
    tag1_second <= fetch_second;
    tag2_second <= tag1_second;
    if (row_begin) begin
      fetch_column <= '0;
    end else if (fetch_second) begin
      fetch_column <= fetch_column + 4'd1;
    end
  end

  // Column words, upper mesh row first
  logic        word_upper_clk;
  logic        word_lower_clk;
  logic [95:0] word_upper;
  logic [95:0] word_lower;

  ldc_clock_gate u_word_upper_gate (
    .clk         (clk),
    .enable      (tag2_valid && !tag2_second),
    .test_enable (scan_en),
    .gated_clk   (word_upper_clk)
  );

  ldc_clock_gate u_word_lower_gate (
    .clk         (clk),
    .enable      (tag2_valid && tag2_second),
    .test_enable (scan_en),
    .gated_clk   (word_lower_clk)
  );

  always_ff @(posedge word_upper_clk) begin
    word_upper <= read_data;
  end

  always_ff @(posedge word_lower_clk) begin
    word_lower <= read_data;
  end

  // PASS ISSUE
  // Columns 0 and 1, then the four start values, then the other columns; five mesh passes a column.
  logic                    issue_start;     // start-value passes
  logic [3:0]              issue_column;
  logic [2:0]              issue_slot;
  logic                    issue_done;
  logic                    issue_ready;
  logic                    issue_fire;
  logic                    column_pushes;
  logic                    last_slot;
  logic [RESERVE_BITS-1:0] reserved;
  logic                    reserve;

  assign column_pushes = issue_column != 4'd0 && issue_column <= step_count;
  assign issue_ready = issue_start || issue_slot != 3'd0 ||
                       (buffer_state == BUFFER_FULL &&
                        (!column_pushes || reserved != RESERVE_BITS'(FIFO_DEPTH)));
  assign issue_fire = row_active && !issue_done && issue_ready;
  assign last_slot = issue_slot == (issue_start ? 3'd3 : 3'd4);
  assign reserve = issue_fire && !issue_start && issue_slot == 3'd0 && column_pushes;

  // The fetch may overwrite the words two cycles after slot 1 reads them, when slot 4 has read them too
  assign buffer_release = issue_fire && !issue_start && issue_slot == 3'd1;

  always_ff @(posedge clk) begin
    if (row_begin) begin
      issue_start <= 1'b0;
      issue_column <= '0;
      issue_slot <= '0;
      issue_done <= 1'b0;
    end else if (issue_fire) begin
      if (!last_slot) begin
        issue_slot <= issue_slot + 3'd1;
      end else begin
        issue_slot <= '0;
        if (issue_start) begin
          issue_start <= 1'b0;
          issue_column <= 4'd2;
          issue_done <= column_count == 4'd2;
        end else if (issue_column == 4'd1) begin
          issue_start <= 1'b1;
        end else if (issue_column + 4'd1 == column_count) begin
          issue_done <= 1'b1;
        end else begin
          issue_column <= issue_column + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + RESERVE_BITS'(reserve) - RESERVE_BITS'(pop);
    end
  end

  // OPERANDS
  // Mesh pass: V = (M0 << k) + fy * (M1 - M0).
  // Start pass: D + offsets = (V(1) << k) + offsets - (S - f) * (V(1) - V(0)), f = X - (X0 >> k) * S.
  logic signed [23:0] previous_value [4];
  logic signed [24:0] staging [4];
  logic [2:0]         field;
  logic [15:0]        upper_field;
  logic [15:0]        lower_field;
  logic [8:0]         left_weight;
  logic signed [24:0] operand_a;
  logic [8:0]         operand_b;
  logic signed [23:0] operand_base;

  assign field = slot_field[issue_slot];

  always_comb begin
    upper_field = word_upper[15:0];
    lower_field = word_lower[15:0];
    for (int f = 1; f < 6; f++) begin
      if (field == 3'(f)) begin
        upper_field = word_upper[16*f +: 16];
        lower_field = word_lower[16*f +: 16];
      end
    end
  end
  assign left_weight = cell_size - 9'(fx0) - 9'(issue_slot[1]);

  always_comb begin
    if (issue_start) begin
      operand_a = -staging[issue_slot[1:0]];
      operand_b = left_weight;
      operand_base = previous_value[issue_slot[1:0]];
    end else begin
      operand_a = 25'($signed(lower_field)) - 25'($signed(upper_field));
      operand_b = {1'b0, row_fy};
      operand_base = 24'($signed(upper_field));
    end
  end

  // MULTIPLIER PIPELINE
  logic               issued_valid;
  logic               issued_start;
  logic [2:0]         issued_slot;
  logic               issued_first;
  logic               issued_push;
  logic signed [24:0] issued_a;
  logic [8:0]         issued_b;
  logic signed [23:0] issued_base;
  logic               issued_clk;

  logic               product_valid;
  logic               product_start;
  logic [2:0]         product_slot;
  logic               product_first;
  logic               product_push;
  logic signed [28:0] product_low;
  logic signed [29:0] product_high;
  logic signed [32:0] product_base;
  logic               product_clk;

  logic               sum_valid;
  logic               sum_start;
  logic [2:0]         sum_slot;
  logic               sum_first;
  logic               sum_push;
  logic signed [32:0] sum_value;
  logic               sum_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      issued_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      issued_valid <= issue_fire;
      product_valid <= issued_valid;
      sum_valid <= product_valid;
    end
  end

  ldc_clock_gate u_issued_gate (
    .clk         (clk),
    .enable      (issue_fire),
    .test_enable (scan_en),
    .gated_clk   (issued_clk)
  );

  always_ff @(posedge issued_clk) begin
    issued_start <= issue_start;
    issued_slot <= issue_slot;
    issued_first <= issue_column == 4'd0;
    issued_push <= column_pushes;
    issued_a <= operand_a;
    issued_b <= operand_b;
    issued_base <= operand_base;
  end

  // Rounding of the displacement and of the lattice phase folded into one offset
  logic signed [32:0] rounding;

  assign rounding = (33'sd1 <<< (5'd9 + 5'(2 * mesh_cell))) + (33'sd1 <<< (5'd13 + 5'(2 * mesh_cell)));

  ldc_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (issued_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  // Two 4-bit weight digits keep each product near 12 x 12 bits. A weight of 256 has no lower
  // bits, so it takes the shifted operand.
  always_ff @(posedge product_clk) begin
    product_start <= issued_start;
    product_slot <= issued_slot;
    product_first <= issued_first;
    product_push <= issued_push;
    product_low <= issued_a * $signed({1'b0, issued_b[3:0]});
    product_high <= issued_b[8] ? 30'(issued_a) <<< 4 : issued_a * $signed({1'b0, issued_b[7:4]});
    product_base <= (33'(issued_base) <<< cell_shift) + (issued_start ? rounding : 33'sd0);
  end

  ldc_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_start <= product_start;
    sum_slot <= product_slot;
    sum_first <= product_first;
    sum_push <= product_push;
    sum_value <= 33'(product_low) + (33'(product_high) <<< 4) + product_base;
  end

  // RESULTS
  logic mesh_result;
  logic start_result;
  logic window_result;
  logic push_pending;

  assign mesh_result = sum_valid && !sum_start;
  assign start_result = sum_valid && sum_start;
  assign window_result = mesh_result && (sum_slot == 3'd1 || sum_slot == 3'd3 || sum_slot == 3'd4);

  for (genvar g = 0; g < 4; g++) begin : g_slot
    logic               value_clk;
    logic               start_clk;
    logic signed [24:0] staging_value;
    logic signed [23:0] mesh_value;
    logic signed [32:0] start_value;

    ldc_clock_gate u_value_gate (
      .clk         (clk),
      .enable      (mesh_result && sum_slot == 3'(g)),
      .test_enable (scan_en),
      .gated_clk   (value_clk)
    );

    always_ff @(posedge value_clk) begin
      staging_value <= 25'(sum_value) - 25'(mesh_value);
      mesh_value <= 24'(sum_value);
    end

    ldc_clock_gate u_start_gate (
      .clk         (clk),
      .enable      (start_result && sum_slot == 3'(g)),
      .test_enable (scan_en),
      .gated_clk   (start_clk)
    );

    always_ff @(posedge start_clk) begin
      start_value <= sum_value;
    end

    assign staging[g] = staging_value;
    assign previous_value[g] = mesh_value;
    assign record_start[g] = start_value;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      push_pending <= 1'b0;
    end else begin
      push_pending <= mesh_result && sum_slot == 3'd3 && sum_push;
    end
  end

  assign push = push_pending;
  assign push_data = {staging[3], staging[2], staging[1], staging[0]};

  // ROW WINDOW
  logic signed [23:0] value_min;
  logic signed [23:0] value_max;
  logic               window_clk;

  ldc_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_result || rst),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (window_result) begin
      if (sum_first && sum_slot == 3'd1) begin
        value_min <= 24'(sum_value);
        value_max <= 24'(sum_value);
      end else begin
        if (24'(sum_value) < value_min) begin
          value_min <= 24'(sum_value);
        end
        if (24'(sum_value) > value_max) begin
          value_max <= 24'(sum_value);
        end
      end
    end
  end

  logic               drained;
  logic [4:0]         row_shift;
  logic [23:0]        fraction_mask;
  logic               round_up;
  logic signed [13:0] source_low;
  logic signed [13:0] source_high;
  logic signed [13:0] last_row;
  logic [10:0]        block_low;
  logic [10:0]        block_high;
  logic [11:0]        block_limit;
  logic [10:0]        capped_low;
  logic [10:0]        capped_high;
  logic [10:0]        window_low;
  logic [10:0]        window_high;

  assign drained = issue_done && !issued_valid && !product_valid && !sum_valid;
  assign row_shift = 5'd13 + 5'(mesh_cell);
  assign fraction_mask = ~(24'hffffff << row_shift);
  assign round_up = (value_max & fraction_mask) != '0;
  assign last_row = 14'(height) - 14'sd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      finish <= '0;
    end else begin
      finish <= {finish[2:0], row_active && drained && finish == '0};
    end
  end

  // Displacement rounded outward to whole rows, then the reach of both neighbour rows
  logic finish_clk;

  ldc_clock_gate u_finish_gate (
    .clk         (clk),
    .enable      (finish != '0 || rst),
    .test_enable (scan_en),
    .gated_clk   (finish_clk)
  );

  always_ff @(posedge finish_clk) begin
    if (finish[0]) begin
      source_low <= $signed({2'b00, row}) + 14'(value_min >>> row_shift) - 14'sd2;
      source_high <= $signed({2'b00, row}) + 14'(value_max >>> row_shift) + 14'sd2 + 14'(round_up);
    end
    if (finish[1]) begin
      block_low <= source_low < 0 ? 11'd0 : (source_low > last_row ? 11'(last_row >>> 1) : 11'(source_low >>> 1));
      block_high <= source_high < 0 ? 11'd0 : (source_high > last_row ? 11'(last_row >>> 1) : 11'(source_high >>> 1));
      block_limit <= 12'(low_prev) + 12'd15;
    end
    if (finish[2]) begin
      // The limit wins only when it is below a block row, so it fits in 11 bits
      capped_low <= 12'(block_low) < block_limit ? block_low : 11'(block_limit);
      capped_high <= 12'(block_high) < block_limit ? block_high : 11'(block_limit);
    end
  end

  // Lb never falls, and Hb is at least Lb
  assign window_low = capped_low > low_prev ? capped_low : low_prev;
  assign window_high = capped_high > window_low ? capped_high : window_low;

  always_ff @(posedge finish_clk) begin
    if (finish[3]) begin
      record_low <= window_low;
      record_high <= window_high;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start || record_take) begin
      record_valid <= 1'b0;
    end else if (finish[3]) begin
      record_valid <= 1'b1;
    end
  end

endmodule
