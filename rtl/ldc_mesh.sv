// Mesh unit: displacement mesh memory, per-row interpolation and the pair stream to the patch file.
module ldc_mesh
  import ldc_pkg::*;
#(
  parameter int STEP_DEPTH = 11
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  config_t     cfg,
  input  logic        stripe_go,

  // PAIRS
  output logic        pair_valid,
  input  logic        pair_ready,
  output pair_t       pair,
  output logic        window_clamp_event,

  // MESH WRITES
  input  logic        mesh_write_valid,
  input  logic [7:0]  mesh_write_address,
  input  logic [95:0] mesh_write_data,
  output logic        mesh_write_done
);

  // STRIPE STATE
  localparam int SETUP_STAGES = 7;

  logic busy;
  logic stripe_done;
  logic start;
  logic [SETUP_STAGES-1:0] setup;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      setup <= '0;
      start <= 1'b0;
    end else begin
      if (stripe_go) begin
        busy <= 1'b1;
      end else if (stripe_done) begin
        busy <= 1'b0;
      end
      setup <= {setup[SETUP_STAGES-2:0], stripe_go};
      start <= setup[SETUP_STAGES-1];
    end
  end

  // STRIPE CONSTANTS
  // The output range and the walk are counted in column pairs. The walk takes one pair of margin on each
  // side of the output range that does not end at the stripe's edge, for the demosaic's 5x5 window.
  logic [1:0]  mesh_cell;
  logic [1:0]  bayer;
  logic [11:0] height;
  logic [7:0]  mesh_row;
  logic [7:0]  fy0;
  logic [6:0]  pair_last;
  logic [10:0] block_last;
  logic [7:0]  pair_count;
  logic [6:0]  out_first;
  logic [7:0]  out_span;
  logic [7:0]  out_capped;
  logic [7:0]  out_minimum;
  logic [7:0]  out_end;
  logic [6:0]  out_last;
  logic [6:0]  walk_first;
  logic [6:0]  walk_last;
  logic [13:0] x_start;
  logic [13:0] x_end;
  logic [7:0]  mesh_column;
  logic [7:0]  fx0;
  logic [8:0]  column_high;
  logic [8:0]  column_step_high;
  logic [7:0]  base_address;
  logic [3:0]  column_count;
  logic [3:0]  step_count;
  logic [4:0]  start_shift;
  logic [7:0]  start_mask;
  logic [4:0]  cell_shift;
  logic [7:0]  cell_mask;
  logic [7:0]  first_limit;
  logic [8:0]  out_sum;

  assign start_shift = 5'd5 + 5'(cfg.mesh_cell);
  assign start_mask = 8'((9'd32 << cfg.mesh_cell) - 9'd1);
  assign cell_shift = 5'd5 + 5'(mesh_cell);
  assign cell_mask = 8'((9'd32 << mesh_cell) - 9'd1);
  assign first_limit = (cfg.width[8:1] >= 8'd8) ? cfg.width[8:1] - 8'd8 : 8'd0;
  assign out_sum = 9'(out_first) + 9'(out_span);

  logic [SETUP_STAGES-1:0] setup_clk;

  for (genvar i = 0; i < SETUP_STAGES; i++) begin : g_setup_gate
    ldc_clock_gate u_setup_gate (
      .clk         (clk),
      .enable      (setup[i]),
      .test_enable (scan_en),
      .gated_clk   (setup_clk[i])
    );
  end

  always_ff @(posedge setup_clk[0]) begin
    mesh_cell <= cfg.mesh_cell;
    bayer <= cfg.bayer;
    height <= cfg.height;
    mesh_row <= 8'(cfg.y0 >> start_shift);
    fy0 <= 8'(cfg.y0) & start_mask;
    pair_last <= 7'(cfg.width >> 1) - 7'd1;
    block_last <= 11'(cfg.height >> 1) - 11'd1;
    pair_count <= cfg.width[8:1];
    out_first <= 7'((cfg.out_start[8:1] < first_limit) ? cfg.out_start[8:1] : first_limit);
    out_span <= cfg.out_width[8:1];
  end

  always_ff @(posedge setup_clk[1]) begin
    out_capped <= (out_sum < 9'(pair_count)) ? out_sum[7:0] : pair_count;
    out_minimum <= 8'(out_first) + 8'd8;
    walk_first <= out_first - 7'(out_first != '0);
  end

  always_ff @(posedge setup_clk[2]) begin
    out_end <= (out_capped > out_minimum) ? out_capped : out_minimum;
  end

  always_ff @(posedge setup_clk[3]) begin
    out_last <= 7'(out_end - 8'd1);
    walk_last <= 7'((out_end == pair_count) ? out_end - 8'd1 : out_end);
    x_start <= 14'(cfg.x0) + 14'({walk_first, 1'b0});
  end

  always_ff @(posedge setup_clk[4]) begin
    x_end <= 14'(cfg.x0) + 14'({walk_last, 1'b0}) + 14'd2;
    mesh_column <= 8'(x_start >> cell_shift);
    fx0 <= 8'(x_start) & cell_mask;
  end

  always_ff @(posedge setup_clk[5]) begin
    column_high <= 9'((x_end - 14'd1) >> cell_shift);
    column_step_high <= 9'((x_end - 14'd2) >> cell_shift);
    base_address <= (mesh_row << 4) + mesh_row + mesh_column;
  end

  always_ff @(posedge setup_clk[6]) begin
    column_count <= 4'(column_high - 9'(mesh_column) + 9'd2);
    step_count <= 4'(column_step_high - 9'(mesh_column) + 9'd1);
  end

  // MESH MEMORY
  logic         read_request;
  logic [7:0]   read_address;
  logic         write_go;
  logic         write_taken;
  logic         ram_enable;
  logic         ram_write;
  logic [7:0]   ram_address;
  logic [127:0] ram_read_data;

  // Writes only between stripes, so they never meet the interpolator's reads
  assign write_go = mesh_write_valid && !write_taken && !busy && !stripe_go;

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      write_taken <= 1'b0;
      mesh_write_done <= 1'b0;
    end else begin
      ram_enable <= read_request || write_go;
      ram_write <= write_go;
      if (write_go) begin
        write_taken <= 1'b1;
      end else if (!mesh_write_valid) begin
        write_taken <= 1'b0;
      end
      mesh_write_done <= ram_enable && ram_write;
    end
  end

  always_ff @(posedge clk) begin
    ram_address <= read_request ? read_address : mesh_write_address;
  end

  ldc_sram_256x128 u_mesh_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data ({32'd0, mesh_write_data}),
    .read_data  (ram_read_data)
  );

  // INTERPOLATION
  logic             push;
  logic [99:0]      push_data;
  logic             pop;
  logic [99:0]      step_head;
  logic [99:0]      step_second;
  logic             record_valid;
  logic [3:0][32:0] record_start;
  logic [10:0]      record_low;
  logic [10:0]      record_high;
  logic             record_take;

  ldc_mesh_interp #(
    .FIFO_DEPTH (STEP_DEPTH)
  ) u_interp (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .start        (start),
    .mesh_cell    (mesh_cell),
    .bayer        (bayer),
    .height       (height),
    .fx0          (fx0),
    .fy0          (fy0),
    .base_address (base_address),
    .column_count (column_count),
    .step_count   (step_count),
    .read_request (read_request),
    .read_address (read_address),
    .read_data    (ram_read_data[95:0]),
    .push         (push),
    .push_data    (push_data),
    .pop          (pop),
    .record_valid (record_valid),
    .record_start (record_start),
    .record_low   (record_low),
    .record_high  (record_high),
    .record_take  (record_take)
  );

  ldc_mesh_fifo #(
    .DEPTH (STEP_DEPTH),
    .WIDTH (100)
  ) u_step_fifo (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (push),
    .push_data (push_data),
    .pop       (pop),
    .head      (step_head),
    .second    (step_second)
  );

  // PAIR STREAM
  ldc_mesh_stepper u_stepper (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .start              (start),
    .mesh_cell          (mesh_cell),
    .height             (height),
    .pair_last          (pair_last),
    .walk_first         (walk_first),
    .walk_last          (walk_last),
    .out_first          (out_first),
    .out_last           (out_last),
    .block_last         (block_last),
    .fx0                (fx0),
    .record_valid       (record_valid),
    .record_start       (record_start),
    .record_low         (record_low),
    .record_high        (record_high),
    .record_take        (record_take),
    .step_head          (step_head),
    .step_second        (step_second),
    .pop                (pop),
    .pair_valid         (pair_valid),
    .pair_ready         (pair_ready),
    .pair               (pair),
    .window_clamp_event (window_clamp_event),
    .stripe_done        (stripe_done)
  );

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(stripe_go && busy))
        else $error("stripe start while the mesh unit is busy");
      assert (!(ram_enable && ram_write && busy))
        else $error("mesh write during a stripe");
    end
  end

endmodule
