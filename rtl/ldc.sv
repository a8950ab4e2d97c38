// Lens-correction and demosaic pipe: raw Bayer blocks in, corrected RGB pixel pairs out.
module ldc
  import ldc_pkg::*;
#(
  parameter int PATCH_ENTRIES = 12   // 8 to 16
) (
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

  // RESETS
  logic rst;
  logic ring_rst;

  ldc_reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_sync    (rst)
  );

  ldc_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n),
    .rst_sync    (ring_rst)
  );

  // RING DOMAIN
  config_t     shadow;
  logic        arm;
  logic        hold;
  logic [7:0]  mesh_address;
  logic [95:0] mesh_data;
  logic        mesh_commit;
  logic        arm_clear;
  logic [3:0]  status_set;
  logic        core_busy;
  logic        mesh_open_core;
  logic        mesh_pending;

  ldc_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sof    (ring_in_sof),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sof   (ring_out_sof),
    .shadow         (shadow),
    .arm            (arm),
    .hold           (hold),
    .mesh_address   (mesh_address),
    .mesh_data      (mesh_data),
    .mesh_commit    (mesh_commit),
    .arm_clear      (arm_clear),
    .status_set     (status_set),
    .core_busy      (core_busy),
    .mesh_open_core (mesh_open_core),
    .mesh_pending   (mesh_pending)
  );

  // CONFIGURATION TRANSFER
  config_t     cfg;
  logic        start_request;
  logic        start_done;
  logic        start_armed;
  logic        hold_core;
  logic        mesh_write_valid;
  logic [7:0]  mesh_write_address;
  logic [95:0] mesh_write_data;
  logic        mesh_write_done;
  logic        busy;
  logic        idle;
  logic        window_clamp_event;
  logic        framing_error_event;

  ldc_config_sync u_config_sync (
    .clk                 (clk),
    .rst                 (rst),
    .ring_clk            (ring_clk),
    .ring_rst            (ring_rst),
    .scan_en             (scan_en),
    .shadow              (shadow),
    .arm                 (arm),
    .hold                (hold),
    .mesh_address        (mesh_address),
    .mesh_data           (mesh_data),
    .mesh_commit         (mesh_commit),
    .arm_clear           (arm_clear),
    .status_set          (status_set),
    .core_busy           (core_busy),
    .mesh_open_core      (mesh_open_core),
    .mesh_pending        (mesh_pending),
    .cfg                 (cfg),
    .start_request       (start_request),
    .start_done          (start_done),
    .start_armed         (start_armed),
    .hold_core           (hold_core),
    .mesh_write_valid    (mesh_write_valid),
    .mesh_write_address  (mesh_write_address),
    .mesh_write_data     (mesh_write_data),
    .mesh_write_done     (mesh_write_done),
    .busy                (busy),
    .idle                (idle),
    .window_clamp_event  (window_clamp_event),
    .framing_error_event (framing_error_event)
  );

  // INPUT AND LINE BUFFER
  logic             stripe_go;
  logic             drained;
  logic             write_valid;
  logic [1:0]       write_bank;
  logic [7:0]       write_address;
  logic [95:0]      write_data;
  logic [3:0]       input_claim;
  logic [3:0]       fill_bank_used;
  logic [10:0]      window_low_prev;
  logic [11:0]      rows_written;
  logic [3:0]       fill_enable;
  logic [3:0][7:0]  fill_address;
  logic [3:0][95:0] fill_data;

  ldc_input u_input (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .raw_valid           (raw_valid),
    .raw_ready           (raw_ready),
    .raw_data            (raw_data),
    .raw_sos             (raw_sos),
    .raw_eol             (raw_eol),
    .cfg                 (cfg),
    .hold_core           (hold_core),
    .start_request       (start_request),
    .start_done          (start_done),
    .stripe_go           (stripe_go),
    .drained             (drained),
    .write_valid         (write_valid),
    .write_bank          (write_bank),
    .write_address       (write_address),
    .write_data          (write_data),
    .input_claim         (input_claim),
    .fill_bank_used      (fill_bank_used),
    .window_low_prev     (window_low_prev),
    .rows_written        (rows_written),
    .busy                (busy),
    .idle                (idle),
    .framing_error_event (framing_error_event)
  );

  ldc_line_buffer u_line_buffer (
    .clk           (clk),
    .rst           (rst),
    .write_valid   (write_valid),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_data    (write_data),
    .fill_enable   (fill_enable),
    .fill_address  (fill_address),
    .fill_data     (fill_data)
  );

  // MESH AND SITES
  logic  pair_valid;
  logic  pair_ready;
  pair_t pair;

  ldc_mesh u_mesh (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .cfg                (cfg),
    .stripe_go          (stripe_go),
    .pair_valid         (pair_valid),
    .pair_ready         (pair_ready),
    .pair               (pair),
    .window_clamp_event (window_clamp_event),
    .mesh_write_valid   (mesh_write_valid),
    .mesh_write_address (mesh_write_address),
    .mesh_write_data    (mesh_write_data),
    .mesh_write_done    (mesh_write_done)
  );

  // PATCH FILE
  logic                  credit_return;
  logic                  sample_valid;
  logic [1:0][3:0][11:0] sample;
  logic [1:0][4:0]       phase_x;
  logic [1:0][4:0]       phase_y;
  logic                  sample_padding;
  logic                  sample_row_first;
  logic                  sample_row_last;
  logic                  sample_stripe_first;
  logic                  sample_stripe_last;
  logic                  sample_makes_output;
  logic                  sample_out_sos;
  logic                  sample_out_eol;

  ldc_patch_file #(
    .PATCH_ENTRIES (PATCH_ENTRIES)
  ) u_patch_file (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .cfg                 (cfg),
    .pair_valid          (pair_valid),
    .pair_ready          (pair_ready),
    .pair                (pair),
    .stripe_go           (stripe_go),
    .input_claim         (input_claim),
    .fill_bank_used      (fill_bank_used),
    .window_low_prev     (window_low_prev),
    .rows_written        (rows_written),
    .fill_enable         (fill_enable),
    .fill_address        (fill_address),
    .fill_data           (fill_data),
    .credit_return       (credit_return),
    .drained             (drained),
    .sample_valid        (sample_valid),
    .sample              (sample),
    .phase_x             (phase_x),
    .phase_y             (phase_y),
    .sample_padding      (sample_padding),
    .sample_row_first    (sample_row_first),
    .sample_row_last     (sample_row_last),
    .sample_stripe_first (sample_stripe_first),
    .sample_stripe_last  (sample_stripe_last),
    .sample_makes_output (sample_makes_output),
    .sample_out_sos      (sample_out_sos),
    .sample_out_eol      (sample_out_eol)
  );

  // RESAMPLERS
  logic [1:0]        resampled_valid;
  logic [1:0][11:0]  resampled;

  ldc_resampler u_resampler0 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (sample_valid),
    .p00       (sample[0][0]),
    .p01       (sample[0][1]),
    .p10       (sample[0][2]),
    .p11       (sample[0][3]),
    .phase_x   (phase_x[0]),
    .phase_y   (phase_y[0]),
    .out_valid (resampled_valid[0]),
    .sample    (resampled[0])
  );

  ldc_resampler u_resampler1 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (sample_valid),
    .p00       (sample[1][0]),
    .p01       (sample[1][1]),
    .p10       (sample[1][2]),
    .p11       (sample[1][3]),
    .phase_x   (phase_x[1]),
    .phase_y   (phase_y[1]),
    .out_valid (resampled_valid[1]),
    .sample    (resampled[1])
  );

  // The resamplers take two cycles, so the pair's flags take two flops
  logic [1:0][7:0] flags_delay;
  mosaic_pair_t    mosaic;

  always_ff @(posedge clk) begin
    flags_delay[0] <= {sample_padding, sample_row_first, sample_row_last, sample_stripe_first, sample_stripe_last,
                       sample_makes_output, sample_out_sos, sample_out_eol};
    flags_delay[1] <= flags_delay[0];
  end

  always_comb begin
    mosaic.sample = resampled;
    {mosaic.padding, mosaic.row_first, mosaic.row_last, mosaic.stripe_first, mosaic.stripe_last,
     mosaic.makes_output, mosaic.out_sos, mosaic.out_eol} = flags_delay[1];
  end

  // DEMOSAIC, GAINS AND SHARPENING
  logic             demosaic_valid;
  logic [1:0][11:0] demosaic_red;
  logic [1:0][11:0] demosaic_green;
  logic [1:0][11:0] demosaic_blue;
  logic [1:0][14:0] demosaic_high_pass;
  logic [1:0][12:0] demosaic_gradient;
  logic             demosaic_sos;
  logic             demosaic_eol;
  logic [11:0]      gain_red;
  logic [11:0]      gain_green;
  logic [11:0]      gain_blue;
  logic [7:0]       sharpen_gain;

  ldc_demosaic u_demosaic (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .cfg           (cfg),
    .in_valid      (resampled_valid[0]),
    .in            (mosaic),
    .out_valid     (demosaic_valid),
    .out_red       (demosaic_red),
    .out_green     (demosaic_green),
    .out_blue      (demosaic_blue),
    .out_high_pass (demosaic_high_pass),
    .out_gradient  (demosaic_gradient),
    .out_sos       (demosaic_sos),
    .out_eol       (demosaic_eol),
    .gain_red      (gain_red),
    .gain_green    (gain_green),
    .gain_blue     (gain_blue),
    .sharpen_gain  (sharpen_gain)
  );

  logic      sharpened_valid;
  rgb_beat_t sharpened;

  ldc_sharpen u_sharpen (
    .clk          (clk),
    .rst          (rst),
    .in_valid     (demosaic_valid),
    .in_red       (demosaic_red),
    .in_green     (demosaic_green),
    .in_blue      (demosaic_blue),
    .in_high_pass (demosaic_high_pass),
    .in_gradient  (demosaic_gradient),
    .in_sos       (demosaic_sos),
    .in_eol       (demosaic_eol),
    .gain_red     (gain_red),
    .gain_green   (gain_green),
    .gain_blue    (gain_blue),
    .sharpen_gain (sharpen_gain),
    .out_valid    (sharpened_valid),
    .out          (sharpened)
  );

  // RGB OUTPUT
  ldc_output u_output (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .in_valid      (sharpened_valid),
    .in            (sharpened),
    .rgb_valid     (rgb_valid),
    .rgb_ready     (rgb_ready),
    .rgb_data      (rgb_data),
    .rgb_sos       (rgb_sos),
    .rgb_eol       (rgb_eol),
    .credit_return (credit_return)
  );

  // Chains are stitched in the layout
  assign scan_out = '0;

endmodule
