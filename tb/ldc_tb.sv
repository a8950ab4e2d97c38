// Self-checking top-level testbench of the lens-correction and demosaic pipe.
module ldc_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // SIZES
  localparam int MAX_STRIPES = 32;
  localparam int MAX_RAW     = 131072;    // the tallest stripe of tallmesh alone has 66,048 beats
  localparam int MAX_RGB     = 131072;
  localparam int MESH_WORDS  = 221;
  localparam int MAX_ERRORS  = 10;
  localparam int IDLE_LIMIT  = 5000;      // core cycles without any transfer on any port
  localparam int POLL_LIMIT  = 200;
  localparam int COMMIT_GAP  = 18;        // ring cycles between commits; a word lands within 16
  localparam real SLOW_PERIOD_NS = 10.0;  // core clock while a status event is cleared as it arrives
  localparam real MIN_SUSTAINED = 1.8;    // pixels a cycle on the workload, from the requirements

  // REGISTER MAP
  localparam logic [7:0] REG_CONTROL      = 8'h00;
  localparam logic [7:0] REG_STATUS       = 8'h01;
  localparam logic [7:0] REG_GEOMETRY     = 8'h02;
  localparam logic [7:0] REG_POSITION     = 8'h03;
  localparam logic [7:0] REG_GAIN_RG      = 8'h05;
  localparam logic [7:0] REG_SHARPEN      = 8'h07;
  localparam logic [7:0] REG_MESH_ADDRESS = 8'h08;
  localparam logic [7:0] REG_MESH_DATA0   = 8'h09;
  localparam logic [7:0] REG_MESH_DATA1   = 8'h0A;
  localparam logic [7:0] REG_MESH_DATA2   = 8'h0B;
  localparam logic [7:0] REG_OUTPUT       = 8'h0C;
  localparam int         REG_COUNT        = 13;

  localparam logic [31:0] ARM          = 32'h001;
  localparam logic [31:0] HOLD         = 32'h002;
  localparam logic [31:0] UNARMED      = 32'h002;
  localparam logic [31:0] MESH_ERROR   = 32'h004;
  localparam logic [31:0] FRAMING      = 32'h008;
  localparam logic [31:0] SHADOW_ERROR = 32'h010;
  localparam logic [31:0] RANGE_ERROR  = 32'h020;
  localparam logic [31:0] STICKY       = 32'h03F;
  localparam logic [31:0] BUSY         = 32'h100;
  localparam logic [31:0] MESH_OPEN    = 32'h200;

  // FRAME STATUS SETS (one bit per code)
  localparam logic [3:0] ST_DONE         = 4'b0010;
  localparam logic [3:0] ST_REFUSED      = 4'b0100;
  localparam logic [3:0] ST_DONE_OR_BUSY = 4'b1010;
  localparam logic [3:0] ST_ANY          = 4'b1111;

  // RING QUEUE ENTRIES
  localparam int ENTRY_WORD       = 0;
  localparam int ENTRY_IDLE       = 1;
  localparam int ENTRY_RESET_LOW  = 2;
  localparam int ENTRY_RESET_HIGH = 3;

  localparam int CHECK_FORWARD = 0;
  localparam int CHECK_DROPPED = 1;
  localparam int CHECK_NONE    = 2;

  typedef struct {
    int          kind;
    logic        sof;
    logic [31:0] data;
    bit          gap_ok;
    int          check;
    logic [31:0] expect_data;
    logic [31:0] expect_mask;
    logic [3:0]  status_ok;       // executed header: allowed STATUS codes
    logic [7:0]  address;         // for messages
    int          id;
  } ring_entry_t;

  // DESIGN PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        raw_valid = 1'b0;
  logic        raw_ready;
  logic [95:0] raw_data = '0;
  logic        raw_sos = 1'b0;
  logic        raw_eol = 1'b0;
  logic        rgb_valid;
  logic        rgb_ready = 1'b0;
  logic [71:0] rgb_data;
  logic        rgb_sos;
  logic        rgb_eol;
  logic [31:0] ring_in_data = '0;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_sof = 1'b0;
  logic [31:0] ring_out_data;
  logic        ring_out_valid;
  logic        ring_out_sof;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  ldc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .raw_valid      (raw_valid),
    .raw_ready      (raw_ready),
    .raw_data       (raw_data),
    .raw_sos        (raw_sos),
    .raw_eol        (raw_eol),
    .rgb_valid      (rgb_valid),
    .rgb_ready      (rgb_ready),
    .rgb_data       (rgb_data),
    .rgb_sos        (rgb_sos),
    .rgb_eol        (rgb_eol),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sof    (ring_in_sof),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sof   (ring_out_sof),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN SETTINGS
  string test_name = "workload";
  string case_name = "workload";
  string case_list [$];
  int    seed = 1;
  real   period_ns = 1.0;
  real   ring_period_ns = 4.0;
  real   ring_phase_ns = 1.3;
  bit    back_to_back = 1'b0;
  int    raw_gap_pct = 0;
  bit    raw_gap_phased = 1'b0;
  int    rgb_ready_pct = 100;
  bit    rgb_ready_phased = 1'b0;
  int    ring_gap_pct = 10;
  bit    framing_test = 1'b0;
  bit    handover_test = 1'b0;
  bit    range_error_test = 1'b0;

  // CASE DATA
  logic [31:0]  case_count [0:2] = '{default: '0};
  logic [287:0] stripe_line [0:MAX_STRIPES-1] = '{default: '0};   // flags, seven shadow words, expect
  // The beat arrays are cleared in load_case instead of by an initializer, which Verilator 5.046 turns
  // into C++ that does not compile at these sizes
  logic [99:0]  raw_beat [0:MAX_RAW-1];
  logic [75:0]  rgb_beat [0:MAX_RGB-1];
  logic [95:0]  mesh_word [0:MESH_WORDS-1] = '{default: '0};
  logic [95:0]  mesh2_word [0:MESH_WORDS-1] = '{default: '0};
  int stripe_count = 0;
  int raw_total = 0;
  int rgb_total = 0;
  int raw_start [0:MAX_STRIPES] = '{default: '0};
  int rgb_start [0:MAX_STRIPES] = '{default: '0};
  logic [31:0] stripe_flags [0:MAX_STRIPES-1] = '{default: '0};
  logic [31:0] stripe_expect [0:MAX_STRIPES-1] = '{default: '0};
  logic [31:0] active_position [0:MAX_STRIPES-1] = '{default: '0};
  logic [31:0] active_mesh_config [0:MAX_STRIPES-1] = '{default: '0};
  int stripe_width [0:MAX_STRIPES-1] = '{default: '0};
  int stripe_height [0:MAX_STRIPES-1] = '{default: '0};
  int output_first [0:MAX_STRIPES-1] = '{default: '0};   // first output pair of a row
  int output_beats [0:MAX_STRIPES-1] = '{default: '0};   // output beats of a row

  // BENCH STATE
  int    errors = 0;
  string sequence_step = "start";
  logic [31:0] random_state [0:2] = '{default: '0};
  localparam int STREAM_RAW  = 0;
  localparam int STREAM_RGB  = 1;
  localparam int STREAM_RING = 2;

  // core side
  int core_edge = 0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_reset_acted = 1'b0;           // the power-up reset has reached the outputs
  bit core_reset_request = 1'b0;
  bit core_release_ok = 1'b0;
  int aborted_stripe = -1;
  int idle_edges = 0;
  bit ring_activity = 1'b0;
  bit hold_seen = 1'b0;
  bit shadow_test_done = 1'b0;
  bit hold_toggle_done = 1'b0;
  int phase_raw_pct = 0;
  int phase_rgb_pct = 100;

  // mesh commit answered done, followed from its header until its word can have landed
  bit  commit_in_flight = 1'b0;
  bit  commit_data_seen = 1'b0;
  real commit_header_time = 0.0;
  real commit_landing_time = 0.0;       // earliest time the word can be in the mesh memory
  real first_sos_after_commit = -1.0;

  int raw_pointer = 0;
  bit raw_offering = 1'b0;
  bit raw_offering_stray = 1'b0;
  bit raw_go [0:MAX_STRIPES] = '{default: '0};
  int raw_taken [0:MAX_STRIPES] = '{default: '0};
  int raw_taken_total = 0;
  bit stray_pending = 1'b0;
  int stray_taken = 0;
  int first_raw_edge = -1;
  int raw_wait_since = -1;

  int rgb_pointer = 0;
  int rgb_transfers = 0;
  int last_rgb_edge = -1;
  bit rgb_previous_stalled = 1'b0;
  int last_beat_held = -1;
  logic [73:0] rgb_previous = '0;

  // ring side
  ring_entry_t ring_queue [$];
  ring_entry_t ring_current = '{default: '0};
  ring_entry_t ring_previous = '{default: '0};
  bit ring_current_word = 1'b0;
  bit ring_previous_word = 1'b0;
  int ring_next_id = 1;
  int ring_done_id = 0;
  logic [31:0] ring_seen [int];
  int ring_word_edge [int];
  int ring_edge = 0;
  bit ring_reset_acted = 1'b0;           // the power-up reset has reached the outputs
  int ring_low_edges = 0;
  int ring_high_edges = 0;

  // RANDOM NUMBERS
  // Each stream has a generator of its own, so both simulators draw the same sequence.
  function automatic int unsigned next_random(int stream);
    logic [31:0] state;
    state = random_state[stream];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    random_state[stream] = state;
    return state;
  endfunction

  function automatic bit chance(int stream, int percent);
    return (next_random(stream) % 100) < percent;
  endfunction

  // REPORTING
  function automatic void finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns (core cycle %0d): %s", $realtime, core_edge, message);
    if (errors >= MAX_ERRORS) begin
      finish_bench();
    end
  endfunction

  function automatic logic [31:0] stripe_word(int stripe, int index);
    return stripe_line[stripe][287 - 32 * index -: 32];
  endfunction

  function automatic int stripe_of_raw(int index);
    int stripe;
    stripe = 0;
    while (stripe < stripe_count && index >= raw_start[stripe + 1]) begin
      stripe++;
    end
    return stripe;
  endfunction

  function automatic int stripe_of_rgb(int index);
    int stripe;
    stripe = 0;
    while (stripe < stripe_count && index >= rgb_start[stripe + 1]) begin
      stripe++;
    end
    return stripe;
  endfunction

  // A stripe is in progress from its first beat taken until its last output beat has left
  function automatic int stripe_in_progress();
    for (int k = 0; k < stripe_count; k++) begin
      if (raw_taken[k] > 0 && rgb_pointer < rgb_start[k + 1]) begin
        return k;
      end
    end
    return -1;
  endfunction

  // A word cannot reach the mesh memory before its data word has passed the ring node and two core cycles of
  // synchronizer, so a beat with raw_sos taken before then shows a stripe that started under an accepted commit.
  function automatic void check_sos_after_commit(real taken);
    if (!commit_in_flight) begin
      return;
    end
    if (!commit_data_seen) begin
      if (first_sos_after_commit < 0.0) begin
        first_sos_after_commit = taken;
      end
    end else if (taken < commit_landing_time) begin
      fail($sformatf("beat with raw_sos taken at %0.3f ns, before the mesh word committed at %0.3f ns can have landed",
                     taken, commit_header_time));
    end
  endfunction

  // CLOCKS
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns <= 0.0) begin
        period_ns = 1.0;
      end
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The next rising edge is already scheduled a little after a falling edge, so the new period starts cleanly
  task automatic set_core_period(real period);
    @(negedge clk);
    #(0.1 * period_ns);
    $display("NOTE core clock %0.3f ns from %0.3f ns on", period, $realtime);
    period_ns = period;
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
    end
    #(ring_phase_ns + 0.1 * (seed % 17));
    forever begin
      ring_clk = ~ring_clk;
      #(ring_period_ns / 2.0);
    end
  end

  // DESIGN ASSERTIONS AT POWER-UP
  // Flops start at random values, and the reset synchronizers take two edges to pass a reset on, so the
  // design's own assertions are switched on only after both resets have been low for three edges.
  initial begin
    $assertoff(0, dut);
    fork
      begin
        int low_edges;
        low_edges = 0;
        while (low_edges < 3) begin
          @(posedge clk);
          low_edges = rst_n ? 0 : low_edges + 1;
        end
      end
      begin
        int low_edges;
        low_edges = 0;
        while (low_edges < 3) begin
          @(posedge ring_clk);
          low_edges = ring_rst_n ? 0 : low_edges + 1;
        end
      end
    join
    $asserton(0, dut);
  end

  // CORE CLOCK DOMAIN
  // Inputs change a quarter period after the rising edge, and outputs are sampled just before the next one.
  initial begin
    forever begin
      @(posedge clk);
      #(period_ns * 0.25);
      core_drive();
      #(period_ns * 0.6);
      core_sample();
    end
  end

  task automatic core_drive();
    int stripe;
    logic [99:0] beat;

    // core reset
    if (core_reset_request && rst_n) begin
      rst_n = 1'b0;
      core_reset_request = 1'b0;
      aborted_stripe = stripe_of_rgb(rgb_pointer);
      if (aborted_stripe >= stripe_count || raw_taken[aborted_stripe] == 0) begin
        aborted_stripe = -1;
      end
      if (raw_offering && !raw_offering_stray) begin
        raw_offering = 1'b0;
      end
      if (aborted_stripe >= 0) begin
        $display("NOTE core reset asserted at %0.3f ns, stripe %0d: raw beats %0d of %0d taken, rgb beats %0d of %0d",
                 $realtime, aborted_stripe + 1, raw_taken[aborted_stripe],
                 raw_start[aborted_stripe + 1] - raw_start[aborted_stripe],
                 rgb_pointer - rgb_start[aborted_stripe], rgb_start[aborted_stripe + 1] - rgb_start[aborted_stripe]);
        if (raw_pointer < raw_start[aborted_stripe + 1]) begin
          raw_pointer = raw_start[aborted_stripe + 1];
        end
      end else begin
        $display("NOTE core reset asserted at %0.3f ns, no stripe in progress", $realtime);
      end
    end else if (!rst_n && core_release_ok && core_low_edges >= 8) begin
      rst_n = 1'b1;
      core_release_ok = 1'b0;
    end

    // phases of random gaps and back-pressure
    if (core_edge % 256 == 0) begin
      case (next_random(STREAM_RAW) % 4)
        0: phase_raw_pct = 0;
        1: phase_raw_pct = 25;
        2: phase_raw_pct = 50;
        default: phase_raw_pct = 80;
      endcase
      case (next_random(STREAM_RGB) % 4)
        0: phase_rgb_pct = 100;
        1: phase_rgb_pct = 80;
        2: phase_rgb_pct = 40;
        default: phase_rgb_pct = 10;
      endcase
    end

    // raw beat
    if (!raw_offering && rst_n) begin
      stripe = stripe_of_raw(raw_pointer);
      if (stray_pending) begin
        raw_offering = 1'b1;
        raw_offering_stray = 1'b1;
        raw_data = ~raw_beat[raw_pointer < raw_total ? raw_pointer : 0][95:0];
        raw_sos = 1'b0;
        raw_eol = 1'b0;
      end else if (raw_pointer < raw_total && raw_go[stripe]
                   && !chance(STREAM_RAW, raw_gap_phased ? phase_raw_pct : raw_gap_pct)) begin
        beat = raw_beat[raw_pointer];
        raw_offering = 1'b1;
        raw_offering_stray = 1'b0;
        raw_data = beat[95:0];
        raw_sos = beat[96];
        raw_eol = beat[97];
        if (framing_test && stripe == 0) begin
          framing_flags(raw_pointer - raw_start[0], stripe_width[0] / 4);
        end
      end
    end
    if (!raw_offering) begin
      raw_data = {3{next_random(STREAM_RAW)}};
      raw_sos = next_random(STREAM_RAW) % 2 == 0;
      raw_eol = next_random(STREAM_RAW) % 2 == 0;
    end
    raw_valid = raw_offering;

    // rgb back-pressure
    rgb_ready = chance(STREAM_RGB, rgb_ready_phased ? phase_rgb_pct : rgb_ready_pct);

    // A stripe's last beat has nothing queued behind it, so holding it once tests the output register alone
    if (rgb_ready_phased && rgb_valid === 1'b1 && rgb_pointer != last_beat_held
        && rgb_pointer == rgb_start[stripe_of_rgb(rgb_pointer) + 1] - 1) begin
      rgb_ready = 1'b0;
      last_beat_held = rgb_pointer;
    end
  endtask

  // Flags that disagree with the beat count, on the first stripe of the framing run
  task automatic framing_flags(int index, int beats_per_row);
    if (index == 3 * beats_per_row - 1) begin
      raw_eol = 1'b0;
    end
    if (index == 5 * beats_per_row + 2) begin
      raw_eol = 1'b1;
    end
    if (index == 6 * beats_per_row + 1) begin
      raw_sos = 1'b1;
    end
  endtask

  task automatic core_sample();
    bit quiet;
    bit raw_transfer;
    bit rgb_transfer;
    int stripe;

    core_edge++;
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
      core_low_edges = 0;
    end

    // Flops hold their power-up state until the first reset acts, so nothing before it is judged or counted
    if (!rst_n && core_low_edges >= 5) begin
      core_reset_acted = 1'b1;
    end

    // Reset takes effect two or three cycles after the port changes, and outputs stay low one cycle more
    quiet = (!rst_n && core_low_edges >= 5) || (rst_n && core_high_edges <= 3);

    if (core_reset_acted && !(!rst_n && core_low_edges < 5)) begin
      if ($isunknown(raw_ready)) begin
        fail($sformatf("raw_ready is unknown (%b)", raw_ready));
      end
      if ($isunknown(rgb_valid)) begin
        fail($sformatf("rgb_valid is unknown (%b)", rgb_valid));
      end
    end
    if (quiet && core_reset_acted) begin
      if (raw_ready !== 1'b0) begin
        fail($sformatf("raw_ready is %b during core reset or in the cycle after it (rst_n %b, %0d cycles)",
                       raw_ready, rst_n, rst_n ? core_high_edges : core_low_edges));
      end
      if (rgb_valid !== 1'b0) begin
        fail($sformatf("rgb_valid is %b during core reset or in the cycle after it (rst_n %b, %0d cycles)",
                       rgb_valid, rst_n, rst_n ? core_high_edges : core_low_edges));
      end
    end
    if (core_reset_acted && hold_seen && raw_ready === 1'b1) begin
      fail("raw_ready is high while HOLD is set and MESH_OPEN has been read as 1");
    end

    // nothing of an aborted stripe is expected once the reset acts
    if (!rst_n && core_low_edges == 5 && aborted_stripe >= 0 && aborted_stripe < stripe_count) begin
      if (rgb_pointer < rgb_start[aborted_stripe + 1]) begin
        rgb_pointer = rgb_start[aborted_stripe + 1];
      end
    end

    // raw transfer
    raw_transfer = core_reset_acted && raw_offering && raw_ready === 1'b1;
    if (!raw_offering || raw_transfer) begin
      raw_wait_since = -1;
    end else if (raw_wait_since < 0) begin
      raw_wait_since = core_edge;
    end
    if (raw_transfer) begin
      raw_offering = 1'b0;
      if (raw_offering_stray) begin
        raw_offering_stray = 1'b0;
        stray_pending = 1'b0;
        stray_taken++;
      end else begin
        stripe = stripe_of_raw(raw_pointer);
        raw_taken[stripe]++;
        raw_taken_total++;
        raw_pointer++;
      end
      if (raw_sos === 1'b1) begin
        check_sos_after_commit($realtime + 0.15 * period_ns);
      end
      if (first_raw_edge < 0) begin
        first_raw_edge = core_edge;
      end
    end

    // rgb transfer and scoreboard
    rgb_transfer = core_reset_acted && rgb_valid === 1'b1 && rgb_ready;
    if (rgb_transfer) begin
      check_rgb_beat();
      rgb_pointer++;
      rgb_transfers++;
      last_rgb_edge = core_edge;
    end

    // output held while stalled
    if (rgb_previous_stalled && rst_n && core_high_edges > 3) begin
      if (rgb_valid !== 1'b1) begin
        fail("rgb_valid fell while rgb_ready was low");
      end else if ({rgb_data, rgb_sos, rgb_eol} !== rgb_previous) begin
        fail($sformatf("rgb beat changed while rgb_ready was low: data %h sos %b eol %b, held was data %h sos %b eol %b",
                       rgb_data, rgb_sos, rgb_eol, rgb_previous[73:2], rgb_previous[1], rgb_previous[0]));
      end
    end
    rgb_previous_stalled = core_reset_acted && rgb_valid === 1'b1 && !rgb_ready;
    rgb_previous = {rgb_data, rgb_sos, rgb_eol};

    // watchdog
    if (raw_transfer || rgb_transfer || ring_activity) begin
      idle_edges = 0;
    end else begin
      idle_edges++;
    end
    ring_activity = 1'b0;
    if (idle_edges > IDLE_LIMIT) begin
      errors++;
      $display("ERROR at %0.3f ns: watchdog, no transfer on any port for %0d core cycles while %s",
               $realtime, IDLE_LIMIT, sequence_step);
      $display("  raw beats %0d of %0d taken (raw_valid %b raw_ready %b), rgb beats %0d of %0d (rgb_valid %b)",
               raw_taken_total, raw_total, raw_valid, raw_ready, rgb_pointer, rgb_total, rgb_valid);
      if (raw_wait_since >= 0) begin
        $display("  raw beat %0d has waited for raw_ready since %0.1f ns", raw_pointer,
                 (raw_wait_since - 0.5) * period_ns);
      end
      finish_bench();
    end
  endtask

  task automatic check_rgb_beat();
    logic [75:0] expected;
    int stripe;
    int beat;
    int beats;
    int column;
    string where;
    string seen;
    string wanted;

    if (rgb_pointer >= rgb_total) begin
      fail($sformatf("extra rgb beat after all %0d expected: data %h sos %b eol %b",
                     rgb_total, rgb_data, rgb_sos, rgb_eol));
      return;
    end
    expected = rgb_beat[rgb_pointer];
    if ({rgb_eol, rgb_sos, rgb_data} !== expected[73:0]) begin
      stripe = stripe_of_rgb(rgb_pointer);
      beat = rgb_pointer - rgb_start[stripe];
      beats = output_beats[stripe] > 0 ? output_beats[stripe] : 1;
      column = 2 * (output_first[stripe] + beat % beats);
      where = $sformatf("rgb beat %0d (stripe %0d, row %0d, columns %0d and %0d)", rgb_pointer, stripe + 1,
                        beat / beats, column, column + 1);
      seen = $sformatf("sos %b eol %b R %h G %h B %h | R %h G %h B %h", rgb_sos, rgb_eol, rgb_data[35:24],
                       rgb_data[23:12], rgb_data[11:0], rgb_data[71:60], rgb_data[59:48], rgb_data[47:36]);
      wanted = $sformatf("sos %b eol %b R %h G %h B %h | R %h G %h B %h", expected[72], expected[73],
                         expected[35:24], expected[23:12], expected[11:0], expected[71:60], expected[59:48],
                         expected[47:36]);
      fail($sformatf("%s: seen %s, expected %s", where, seen, wanted));
    end
  endtask

  // RING CLOCK DOMAIN
  initial begin
    forever begin
      @(posedge ring_clk);
      #(ring_period_ns * 0.25);
      ring_drive();
      #(ring_period_ns * 0.6);
      ring_sample();
    end
  end

  task automatic ring_drive();
    bit driven;
    ring_entry_t entry;

    driven = 1'b0;
    ring_current_word = 1'b0;
    ring_current.id = 0;
    while (!driven) begin
      if (ring_queue.size() == 0) begin
        driven = 1'b1;
      end else if (ring_queue[0].gap_ok && chance(STREAM_RING, ring_gap_pct)) begin
        driven = 1'b1;
      end else begin
        entry = ring_queue.pop_front();
        case (entry.kind)
          ENTRY_RESET_LOW: ring_rst_n = 1'b0;
          ENTRY_RESET_HIGH: ring_rst_n = 1'b1;
          ENTRY_IDLE: begin
            ring_current = entry;
            driven = 1'b1;
          end
          default: begin
            ring_current = entry;
            ring_current_word = 1'b1;
            driven = 1'b1;
          end
        endcase
      end
    end
    if (ring_current_word) begin
      ring_in_valid = 1'b1;
      ring_in_sof = ring_current.sof;
      ring_in_data = ring_current.data;
    end else begin
      ring_in_valid = 1'b0;
      ring_in_sof = next_random(STREAM_RING) % 2 == 0;
      ring_in_data = next_random(STREAM_RING);
    end
  endtask

  task automatic ring_sample();
    bit quiet;
    string what;
    int running;

    ring_edge++;
    if (!ring_rst_n) begin
      ring_low_edges++;
      ring_high_edges = 0;
    end else begin
      ring_high_edges++;
      ring_low_edges = 0;
    end
    if (!ring_rst_n && ring_low_edges >= 5) begin
      ring_reset_acted = 1'b1;
    end
    quiet = (!ring_rst_n && ring_low_edges >= 5) || (ring_rst_n && ring_high_edges <= 4);

    if (ring_reset_acted && !(!ring_rst_n && ring_low_edges < 5) && $isunknown(ring_out_valid)) begin
      fail($sformatf("ring_out_valid is unknown (%b)", ring_out_valid));
    end
    if (quiet && ring_reset_acted && ring_out_valid !== 1'b0) begin
      fail("ring_out_valid is high during ring reset or in the cycle after it");
    end

    // forward of the word driven one cycle earlier
    if (ring_previous_word) begin
      what = $sformatf("ring word %h (sof %b, register 0x%h)", ring_previous.data, ring_previous.sof,
                       ring_previous.address);
      case (ring_previous.check)
        CHECK_FORWARD: begin
          if (ring_out_valid !== 1'b1) begin
            fail($sformatf("%s was not forwarded one ring cycle later", what));
          end else if (ring_out_sof !== ring_previous.sof) begin
            fail($sformatf("%s forwarded with sof %b", what, ring_out_sof));
          end else if ((ring_out_data & ring_previous.expect_mask)
                       !== (ring_previous.expect_data & ring_previous.expect_mask)) begin
            fail($sformatf("%s forwarded as %h, expected %h under mask %h", what, ring_out_data,
                           ring_previous.expect_data, ring_previous.expect_mask));
          end else if (ring_previous.status_ok != 4'b0000
                       && (ring_out_data[19:18] != 2'b00 || !ring_previous.status_ok[ring_out_data[17:16]])) begin
            fail($sformatf("%s returned STATUS %0d, allowed codes %b", what, ring_out_data[19:16],
                           ring_previous.status_ok));
          end
        end
        CHECK_DROPPED: begin
          if (ring_out_valid !== 1'b0) begin
            fail($sformatf("%s was forwarded (as %h) although the ring reset drops it", what, ring_out_data));
          end
        end
        default: begin
        end
      endcase
    end else if (ring_reset_acted && !(!ring_rst_n && ring_low_edges < 5) && ring_out_valid !== 1'b0) begin
      fail($sformatf("ring_out_valid is %b one cycle after a cycle with ring_in_valid low", ring_out_valid));
    end
    // Every commit answered done must find no stripe in progress, and no stripe may start until its word lands
    if (!ring_rst_n && !commit_data_seen) begin
      commit_in_flight = 1'b0;
    end
    if (ring_previous_word && ring_previous.check == CHECK_FORWARD && ring_out_valid === 1'b1) begin
      if (ring_previous.sof) begin
        if (!commit_data_seen) begin
          commit_in_flight = 1'b0;
        end
        if (ring_previous.data[31:24] == 8'h00 && ring_previous.data[23]
            && ring_previous.data[7:0] == REG_MESH_DATA2 && ring_out_data[19:16] == 4'd1) begin
          commit_header_time = $realtime - 0.85 * ring_period_ns;
          running = stripe_in_progress();
          if (running >= 0) begin
            what = $sformatf("stripe %0d (%0d raw beats taken, rgb beat %0d)", running + 1, raw_taken[running],
                             rgb_pointer);
            fail($sformatf("mesh commit answered done at %0.3f ns during %s", commit_header_time, what));
          end
          commit_in_flight = 1'b1;
          commit_data_seen = 1'b0;
          first_sos_after_commit = -1.0;
        end
      end else if (commit_in_flight && !commit_data_seen) begin
        commit_data_seen = 1'b1;
        commit_landing_time = $realtime - 0.85 * ring_period_ns + 2.0 * period_ns;
        if (first_sos_after_commit >= 0.0) begin
          check_sos_after_commit(first_sos_after_commit);
        end
      end
    end

    if (ring_previous_word || (ring_reset_acted && ring_out_valid === 1'b1)) begin
      ring_activity = 1'b1;
    end
    if (ring_previous.id != 0) begin
      ring_seen[ring_previous.id] = ring_out_data;
      ring_done_id = ring_previous.id;
    end
    if (ring_current.id != 0) begin
      ring_word_edge[ring_current.id] = ring_edge;
    end
    ring_previous = ring_current;
    ring_previous_word = ring_current_word;
  endtask

  // RING FRAMES
  function automatic logic [31:0] make_header(bit write, logic [7:0] address, logic [7:0] hop);
    logic [31:0] header;
    header = next_random(STREAM_RING);
    header[31:24] = hop;
    header[23] = write;
    header[19:16] = 4'd0;
    header[7:0] = address;
    return header;
  endfunction

  function automatic int push_entry(int kind, logic sof, logic [31:0] data, bit gap_ok, int check,
                                    logic [31:0] expect_data, logic [31:0] expect_mask,
                                    logic [3:0] status_ok, logic [7:0] address);
    ring_entry_t entry;
    entry.kind = kind;
    entry.sof = sof;
    entry.data = data;
    entry.gap_ok = gap_ok;
    entry.check = check;
    entry.expect_data = expect_data;
    entry.expect_mask = expect_mask;
    entry.status_ok = status_ok;
    entry.address = address;
    entry.id = ring_next_id;
    ring_next_id++;
    ring_queue.push_back(entry);
    return entry.id;
  endfunction

  function automatic int push_idle();
    return push_entry(ENTRY_IDLE, 1'b0, '0, 1'b0, CHECK_NONE, '0, '0, 4'b0000, 8'h00);
  endfunction

  function automatic void push_reset(bit level);
    void'(push_entry(level ? ENTRY_RESET_HIGH : ENTRY_RESET_LOW, 1'b0, '0, 1'b0, CHECK_NONE, '0, '0,
                     4'b0000, 8'h00));
  endfunction

  // Header of a frame for this block: forwarded with HOP 0xFF and a STATUS from the allowed set
  function automatic int push_header(bit write, logic [7:0] address, logic [3:0] status_ok, bit gap_ok);
    logic [31:0] header;
    header = make_header(write, address, 8'h00);
    return push_entry(ENTRY_WORD, 1'b1, header, gap_ok, CHECK_FORWARD, {8'hFF, header[23:0]}, 32'hFFF0_FFFF,
                      status_ok, address);
  endfunction

  task automatic ring_wait(int id);
    while (ring_done_id < id) begin
      @(posedge ring_clk);
    end
  endtask

  task automatic ring_idle(int cycles);
    int id;
    id = 0;
    for (int i = 0; i < cycles; i++) begin
      id = push_idle();
    end
    ring_wait(id);
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] data, logic [3:0] status_ok, output int status);
    int header_id;
    int data_id;
    header_id = push_header(1'b1, address, status_ok, 1'b1);
    data_id = push_entry(ENTRY_WORD, 1'b0, data, 1'b1, CHECK_FORWARD, data, 32'hFFFF_FFFF, 4'b0000, address);
    ring_wait(data_id);
    status = int'(ring_seen[header_id][19:16]);
  endtask

  task automatic reg_write_ok(logic [7:0] address, logic [31:0] data);
    int status;
    reg_write(address, data, ST_DONE, status);
  endtask

  function automatic int reg_write_queued(logic [7:0] address, logic [31:0] data);
    void'(push_header(1'b1, address, ST_DONE, 1'b1));
    return push_entry(ENTRY_WORD, 1'b0, data, 1'b1, CHECK_FORWARD, data, 32'hFFFF_FFFF, 4'b0000, address);
  endfunction

  task automatic reg_read(logic [7:0] address, output logic [31:0] value);
    int data_id;
    void'(push_header(1'b0, address, ST_DONE, 1'b1));
    data_id = push_entry(ENTRY_WORD, 1'b0, next_random(STREAM_RING), 1'b1, CHECK_FORWARD, '0, '0, 4'b0000,
                         address);
    ring_wait(data_id);
    value = ring_seen[data_id];
  endtask

  task automatic reg_check(logic [7:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register 0x%h reads %h, expected %h under mask %h", what, address, value, expected,
                     mask));
    end
  endtask

  // Polls STATUS until the masked bits equal the wanted value
  task automatic poll_status(logic [31:0] mask, logic [31:0] wanted, string what, output logic [31:0] value);
    int polls;
    polls = 0;
    reg_read(REG_STATUS, value);
    while ((value & mask) !== wanted && polls < POLL_LIMIT) begin
      ring_idle(2);
      reg_read(REG_STATUS, value);
      polls++;
    end
    if ((value & mask) !== wanted) begin
      fail($sformatf("%s: STATUS still reads %h after %0d polls (wanted %h under mask %h)", what, value, polls,
                     wanted, mask));
    end
  endtask

  // Reads STATUS back to back until the masked bits are set, writes 1 to them at once and reads again. One
  // event sets its bit once, so the write clears it even though it lands a few ring cycles after the event.
  task automatic clear_when_set(logic [31:0] mask, string what);
    logic [31:0] value;
    int data_id;
    int polls;

    polls = 0;
    value = '0;
    while ((value & mask) != mask && polls < POLL_LIMIT) begin
      void'(push_header(1'b0, REG_STATUS, ST_DONE, 1'b0));
      data_id = push_entry(ENTRY_WORD, 1'b0, next_random(STREAM_RING), 1'b0, CHECK_FORWARD, '0, '0, 4'b0000,
                           REG_STATUS);
      ring_wait(data_id);
      value = ring_seen[data_id];
      polls++;
    end
    if ((value & (STICKY | BUSY)) != mask) begin
      fail($sformatf("%s: STATUS reads %h after %0d polls, expected %h under mask %h", what, value, polls, mask,
                     STICKY | BUSY));
      return;
    end

    void'(push_header(1'b1, REG_STATUS, ST_DONE, 1'b0));
    data_id = push_entry(ENTRY_WORD, 1'b0, mask, 1'b0, CHECK_FORWARD, mask, 32'hFFFF_FFFF, 4'b0000, REG_STATUS);
    ring_wait(data_id);
    reg_check(REG_STATUS, 32'h0, STICKY | BUSY, $sformatf("%s, written with 1 as soon as it read 1", what));
  endtask

  // CASE FILES
  // Counts the lines of a file, or returns -1 when it is missing
  function automatic int count_lines(string path);
    int handle;
    int lines;
    string line;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return -1;
    end
    lines = 0;
    while ($fgets(line, handle) != 0) begin
      if (line.len() > 1) begin
        lines++;
      end
    end
    $fclose(handle);
    return lines;
  endfunction

  function automatic void require_lines(string path, int expected);
    int lines;
    lines = count_lines(path);
    if (lines < 0) begin
      $display("ERROR: case file %s is missing", path);
      errors++;
      finish_bench();
    end else if (expected >= 0 && lines != expected) begin
      fail($sformatf("case file %s has %0d lines, expected %0d", path, lines, expected));
    end
  endfunction

  // A line of another length would be read into the wrong fields
  function automatic void require_digits(string path, int digits);
    int handle;
    int number;
    int count;
    string line;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return;
    end
    number = 0;
    while ($fgets(line, handle) != 0) begin
      number++;
      count = 0;
      for (int i = 0; i < line.len(); i++) begin
        if (line[i] != " " && line[i] != "\n" && line[i] != "\r" && line[i] != "\t") begin
          count++;
        end
      end
      if (count != 0 && count != digits) begin
        $display("ERROR: line %0d of %s has %0d digits, expected %0d", number, path, count, digits);
        errors++;
        $fclose(handle);
        finish_bench();
      end
    end
    $fclose(handle);
  endfunction

  // Output range of a stripe in pairs of columns, from WIDTH and the OUTPUT register
  function automatic void output_range(int width, logic [31:0] output_word, output int first, output int beats);
    int pairs;
    int finish;
    pairs = width / 2;
    first = int'(output_word[8:1]);
    if (first > pairs - 8) begin
      first = pairs - 8;
    end
    finish = first + int'(output_word[24:17]);
    if (finish > pairs) begin
      finish = pairs;
    end
    if (finish < first + 8) begin
      finish = first + 8;
    end
    beats = finish - first;
  endfunction

  // OUTPUT_RANGE_ERROR rule of an arming write, in column pairs of the shadow fields
  function automatic bit range_error_expected(logic [31:0] geometry, logic [31:0] output_word);
    return int'(output_word[8:1]) + int'(output_word[24:17]) > int'(geometry[8:1]);
  endfunction

  task automatic load_case();
    string folder;
    logic [31:0] geometry = '0;
    logic [31:0] position = '0;
    logic [31:0] mesh_config = '0;
    logic [31:0] output_word = '0;
    int raw_sum;
    int rgb_sum;
    int flag_errors;
    int index;
    bit sos;
    bit eol;
    bit range_flag;
    int errors_before;
    string cases_folder;

    // A failure in an earlier case of the run must not stop this one from loading
    errors_before = errors;
    // A patched copy of the bench reads its own vectors, named by +cases
    if (!$value$plusargs("cases=%s", cases_folder)) begin
      cases_folder = "tests/cases";
    end
    folder = $sformatf("%s/%s/", cases_folder, case_name);
    foreach (raw_beat[i]) begin
      raw_beat[i] = '0;
    end
    foreach (rgb_beat[i]) begin
      rgb_beat[i] = '0;
    end
    foreach (stripe_line[i]) begin
      stripe_line[i] = '0;
    end
    foreach (case_count[i]) begin
      case_count[i] = '0;
    end
    foreach (mesh_word[i]) begin
      mesh_word[i] = '0;
      mesh2_word[i] = '0;
    end

    foreach (raw_go[i]) begin
      raw_go[i] = 1'b0;
      raw_taken[i] = 0;
    end
    raw_pointer = 0;
    raw_taken_total = 0;
    rgb_pointer = 0;

    require_lines({folder, "count.hex"}, 3);
    require_lines({folder, "stripes.hex"}, -1);
    require_lines({folder, "raw.hex"}, -1);
    require_lines({folder, "rgb.hex"}, -1);
    require_lines({folder, "mesh.hex"}, -1);
    require_digits({folder, "stripes.hex"}, 72);
    if (errors != errors_before) begin
      return;
    end
    foreach (stripe_flags[i]) begin
      stripe_flags[i] = '0;
    end
    $readmemh({folder, "count.hex"}, case_count);
    $readmemh({folder, "stripes.hex"}, stripe_line);
    $readmemh({folder, "raw.hex"}, raw_beat);
    $readmemh({folder, "rgb.hex"}, rgb_beat);
    $readmemh({folder, "mesh.hex"}, mesh_word);

    stripe_count = case_count[0];
    raw_total = case_count[1];
    rgb_total = case_count[2];
    if (stripe_count < 1 || stripe_count > MAX_STRIPES || raw_total < 1 || raw_total >= MAX_RAW
        || rgb_total < 1 || rgb_total >= MAX_RGB) begin
      $display("ERROR: case %s has %0d stripes, %0d raw beats and %0d rgb beats, beyond the bench's sizes",
               case_name, stripe_count, raw_total, rgb_total);
      errors++;
      finish_bench();
    end

    // active set of each stripe, and its beat counts
    raw_sum = 0;
    rgb_sum = 0;
    for (int k = 0; k < stripe_count; k++) begin
      stripe_flags[k] = stripe_word(k, 0);
      stripe_expect[k] = stripe_word(k, 8) & STICKY;
      range_flag = stripe_armed(k) && range_error_expected(stripe_word(k, 1), stripe_word(k, 7));
      if (stripe_expect[k][5] !== range_flag) begin
        fail($sformatf("case %s: stripe %0d expects OUTPUT_RANGE_ERROR %b, the rule gives %b (GEOMETRY %h, OUTPUT %h)",
                       case_name, k + 1, stripe_expect[k][5], range_flag, stripe_word(k, 1), stripe_word(k, 7)));
      end
      if (stripe_armed(k)) begin
        geometry = stripe_word(k, 1);
        position = stripe_word(k, 2);
        mesh_config = stripe_word(k, 3);
        output_word = stripe_word(k, 7);
      end else if (k == 0) begin
        $display("ERROR: case %s starts with an unarmed stripe, so its active set is undefined", case_name);
        errors++;
        finish_bench();
      end
      active_position[k] = position;
      active_mesh_config[k] = mesh_config;
      stripe_width[k] = int'(geometry[8:0]);
      stripe_height[k] = int'(geometry[27:16]);
      raw_start[k] = raw_sum;
      rgb_start[k] = rgb_sum;
      raw_sum += stripe_height[k] / 2 * (stripe_width[k] / 4);
      output_range(stripe_width[k], output_word, output_first[k], output_beats[k]);
      rgb_sum += stripe_height[k] * output_beats[k];
      if (stripe_flags[k][1]) begin
        require_lines({folder, "mesh2.hex"}, MESH_WORDS);
        $readmemh({folder, "mesh2.hex"}, mesh2_word);
      end
    end
    raw_start[stripe_count] = raw_sum;
    rgb_start[stripe_count] = rgb_sum;

    // the files must agree with count.hex and the stripe geometry
    if (raw_sum != raw_total || rgb_sum != rgb_total) begin
      fail($sformatf("case %s: stripe geometry gives %0d raw and %0d rgb beats, count.hex says %0d and %0d",
                     case_name, raw_sum, rgb_sum, raw_total, rgb_total));
    end
    require_lines({folder, "stripes.hex"}, stripe_count);
    require_lines({folder, "raw.hex"}, raw_total);
    require_lines({folder, "rgb.hex"}, rgb_total);
    require_lines({folder, "mesh.hex"}, MESH_WORDS);
    for (int k = 0; k < stripe_count; k++) begin
      if (raw_beat[raw_start[k]][96] !== 1'b1 || rgb_beat[rgb_start[k]][72] !== 1'b1) begin
        fail($sformatf("case %s: stripe %0d does not begin with a sos beat in raw.hex and rgb.hex", case_name,
                       k + 1));
      end
    end

    // rgb_sos and rgb_eol of rgb.hex where the output range puts them
    flag_errors = 0;
    for (int k = 0; k < stripe_count; k++) begin
      for (int beat = 0; beat < rgb_start[k + 1] - rgb_start[k]; beat++) begin
        index = rgb_start[k] + beat;
        sos = beat == 0;
        eol = beat % output_beats[k] == output_beats[k] - 1;
        if (rgb_beat[index][72] !== sos || rgb_beat[index][73] !== eol) begin
          if (flag_errors == 0) begin
            fail($sformatf("case %s: rgb.hex beat %0d (stripe %0d, %0d beats a row) has sos %b eol %b, expected %b %b",
                           case_name, index, k + 1, output_beats[k], rgb_beat[index][72], rgb_beat[index][73], sos,
                           eol));
          end
          flag_errors++;
        end
      end
    end
    if (errors != errors_before) begin
      finish_bench();
    end
    $display("NOTE case %s: %0d stripes, %0d raw beats, %0d rgb beats", case_name, stripe_count, raw_total,
             rgb_total);
  endtask

  // REGISTER TESTS
  function automatic logic [31:0] reset_value(int address);
    case (address)
      2: return 32'h0040_0100;
      4: return 32'h0000_0003;
      5: return 32'h0100_0100;
      6: return 32'h0000_0100;
      12: return 32'h0100_0000;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] writable_bits(int address);
    case (address)
      0: return 32'h0000_0003;
      2: return 32'h0FFF_01FF;
      3: return 32'h1FFF_1FFF;
      4: return 32'h0000_0033;
      5: return 32'h0FFF_0FFF;
      6: return 32'h0000_0FFF;
      7: return 32'h0000_00FF;
      8: return 32'h0000_00FF;
      9, 10, 11: return 32'hFFFF_FFFF;
      12: return 32'h01FF_01FF;
      default: return 32'h0000_0000;
    endcase
  endfunction

  task automatic register_test();
    int status;
    int id;
    logic [31:0] header;
    logic [31:0] word;

    sequence_step = "register test";
    for (int address = 0; address < REG_COUNT; address++) begin
      reg_check(address[7:0], reset_value(address), 32'hFFFF_FFFF, "reset value");
    end

    // addresses outside the map
    void'(push_header(1'b0, 8'(REG_COUNT), ST_REFUSED, 1'b1));
    id = push_entry(ENTRY_WORD, 1'b0, 32'h1234_5678, 1'b1, CHECK_FORWARD, 32'h1234_5678, 32'hFFFF_FFFF, 4'b0000,
                    8'(REG_COUNT));
    reg_write(8'(REG_COUNT), 32'hFFFF_FFFF, ST_REFUSED, status);
    reg_write(8'hA7, 32'hFFFF_FFFF, ST_REFUSED, status);

    // bits that a table does not name read as 0; a commit while mesh writes are closed is refused
    for (int address = 2; address < REG_COUNT; address++) begin
      reg_write(address[7:0], 32'hFFFF_FFFF, address == 11 ? ST_REFUSED : ST_DONE, status);
    end
    // MESH_DATA2 is not read back: the specification leaves its value after a refused commit open
    for (int address = 2; address < REG_COUNT; address++) begin
      if (address != int'(REG_MESH_DATA2)) begin
        reg_check(address[7:0], 32'hFFFF_FFFF & writable_bits(address), 32'hFFFF_FFFF, "all-ones write");
      end
    end
    reg_check(REG_STATUS, MESH_ERROR, 32'hFFFF_FFFF, "refused commit while idle without HOLD");
    reg_write_ok(REG_STATUS, 32'hFFFF_FFFF);
    reg_check(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after writing ones to clear");
    reg_write_ok(REG_MESH_ADDRESS, 32'h0000_0000);

    // a frame for another block is forwarded with HOP less one and nothing else changed
    header = make_header(1'b1, REG_CONTROL, 8'h03);
    void'(push_entry(ENTRY_WORD, 1'b1, header, 1'b1, CHECK_FORWARD, {8'h02, header[23:0]}, 32'hFFFF_FFFF,
                     4'b0000, REG_CONTROL));
    void'(push_entry(ENTRY_WORD, 1'b0, HOLD, 1'b1, CHECK_FORWARD, HOLD, 32'hFFFF_FFFF, 4'b0000, REG_CONTROL));
    header = make_header(1'b0, REG_SHARPEN, 8'hFF);
    void'(push_entry(ENTRY_WORD, 1'b1, header, 1'b1, CHECK_FORWARD, {8'hFE, header[23:0]}, 32'hFFFF_FFFF,
                     4'b0000, REG_SHARPEN));
    word = next_random(STREAM_RING);
    void'(push_entry(ENTRY_WORD, 1'b0, word, 1'b1, CHECK_FORWARD, word, 32'hFFFF_FFFF, 4'b0000, REG_SHARPEN));
    reg_check(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after a write addressed to another block");

    // a header followed by a header is not executed; the second frame is
    void'(push_header(1'b1, REG_SHARPEN, ST_ANY, 1'b0));
    void'(push_header(1'b0, REG_SHARPEN, ST_DONE, 1'b0));
    id = push_entry(ENTRY_WORD, 1'b0, 32'h0000_0012, 1'b1, CHECK_FORWARD, 32'h0000_00FF, 32'hFFFF_FFFF, 4'b0000,
                    REG_SHARPEN);
    word = next_random(STREAM_RING);
    id = push_entry(ENTRY_WORD, 1'b0, word, 1'b0, CHECK_FORWARD, word, 32'hFFFF_FFFF, 4'b0000, 8'h00);
    ring_wait(id);
    reg_check(REG_SHARPEN, 32'h0000_00FF, 32'hFFFF_FFFF, "SHARPEN after a header without data");

    // back-to-back frames with no idle word between them
    void'(push_header(1'b1, REG_SHARPEN, ST_DONE, 1'b0));
    void'(push_entry(ENTRY_WORD, 1'b0, 32'h0000_005A, 1'b0, CHECK_FORWARD, 32'h0000_005A, 32'hFFFF_FFFF,
                     4'b0000, REG_SHARPEN));
    void'(push_header(1'b0, REG_SHARPEN, ST_DONE, 1'b0));
    id = push_entry(ENTRY_WORD, 1'b0, 32'hFFFF_FFFF, 1'b0, CHECK_FORWARD, 32'h0000_005A, 32'hFFFF_FFFF, 4'b0000,
                    REG_SHARPEN);
    ring_wait(id);
  endtask

  // CONFIGURATION
  // Shadow words 1 to 6 go to GEOMETRY to SHARPEN, word 7 to OUTPUT
  function automatic logic [7:0] shadow_address(int word);
    return word == 7 ? REG_OUTPUT : 8'(word + 1);
  endfunction

  task automatic write_shadows(int stripe, int first_word, int last_word);
    int id;
    id = 0;
    for (int i = first_word; i <= last_word; i++) begin
      id = reg_write_queued(shadow_address(i), stripe_word(stripe, i));
    end
    ring_wait(id);
  endtask

  function automatic bit stripe_armed(int stripe);
    return stripe_flags[stripe][0] && !stripe_flags[stripe][2];
  endfunction

  // Mesh word address in a stripe's mesh region: its first mesh column and its last mesh row
  function automatic logic [7:0] mesh_target(int stripe);
    int shift;
    int column;
    int row;
    shift = 5 + int'(active_mesh_config[stripe][1:0]);
    column = int'(active_position[stripe][12:0]) >> shift;
    row = ((int'(active_position[stripe][28:16]) + stripe_height[stripe] - 1) >> shift) + 1;
    if (column > 16) begin
      column = 16;
    end
    if (row > 12) begin
      row = 12;
    end
    return 8'(17 * row + column);
  endfunction

  // Mesh word address of the point at a stripe's first pixel
  function automatic int mesh_origin(int stripe);
    int shift;
    shift = 5 + int'(active_mesh_config[stripe][1:0]);
    return 17 * (int'(active_position[stripe][28:16]) >> shift) + (int'(active_position[stripe][12:0]) >> shift);
  endfunction

  // HOLD is cleared and at once set again, with a commit right behind, while the stripe's first beat waits on
  // raw_. The core may take the beat in that gap, and then the commit must be refused. The staged word equals
  // the loaded one, so the output is the same whichever way the commit goes.
  task automatic hold_toggle_commit(int stripe, logic [7:0] target, logic [95:0] word, int last_commit);
    logic [31:0] armed;
    logic [31:0] value;
    int header_id;
    int id;
    int status;
    int polls;
    bit started;

    sequence_step = $sformatf("HOLD cleared and set again before stripe %0d", stripe + 1);
    armed = stripe_armed(stripe) ? ARM : 32'h0;
    reg_write_ok(REG_CONTROL, HOLD | armed);
    reg_write_ok(REG_MESH_ADDRESS, 32'(target));
    reg_write_ok(REG_MESH_DATA0, word[31:0]);
    reg_write_ok(REG_MESH_DATA1, word[63:32]);
    while (ring_edge < last_commit + COMMIT_GAP) begin
      @(posedge ring_clk);
    end
    if (!raw_offering || raw_offering_stray || raw_pointer != raw_start[stripe] || raw_taken[stripe] != 0) begin
      fail($sformatf("the first beat of stripe %0d is not waiting on raw_ before HOLD is cleared", stripe + 1));
    end

    hold_seen = 1'b0;
    void'(push_header(1'b1, REG_CONTROL, ST_DONE, 1'b0));
    void'(push_entry(ENTRY_WORD, 1'b0, armed, 1'b0, CHECK_FORWARD, armed, 32'hFFFF_FFFF, 4'b0000, REG_CONTROL));
    void'(push_header(1'b1, REG_CONTROL, ST_DONE, 1'b0));
    void'(push_entry(ENTRY_WORD, 1'b0, HOLD | armed, 1'b0, CHECK_FORWARD, HOLD | armed, 32'hFFFF_FFFF, 4'b0000,
                     REG_CONTROL));
    header_id = push_header(1'b1, REG_MESH_DATA2, ST_DONE | ST_REFUSED, 1'b0);
    id = push_entry(ENTRY_WORD, 1'b0, word[95:64], 1'b0, CHECK_FORWARD, word[95:64], 32'hFFFF_FFFF, 4'b0000,
                    REG_MESH_DATA2);
    ring_wait(id);
    status = int'(ring_seen[header_id][19:16]);

    // wait until the core holds again or the stripe has started
    polls = 0;
    reg_read(REG_STATUS, value);
    while ((value & MESH_OPEN) == 0 && raw_taken[stripe] == 0 && polls < POLL_LIMIT) begin
      ring_idle(2);
      reg_read(REG_STATUS, value);
      polls++;
    end
    started = raw_taken[stripe] > 0;
    $display("NOTE commit right behind HOLD cleared and set again: STATUS %0d, stripe %0d %s", status, stripe + 1,
             started ? "started in the gap" : "held");
    if (!started && (value & MESH_OPEN) == 0) begin
      fail($sformatf("neither MESH_OPEN nor the start of stripe %0d after HOLD was set again", stripe + 1));
    end
    if (status == 1 && started) begin
      fail($sformatf("commit answered done, yet stripe %0d started while HOLD was set", stripe + 1));
    end
    hold_seen = !started;
    reg_check(REG_MESH_ADDRESS, 32'(status == 1 ? int'(target) + 1 : int'(target)), 32'hFFFF_FFFF,
              $sformatf("MESH_ADDRESS after a commit answered %0d", status));
    reg_check(REG_STATUS, status == 1 ? 32'h0 : MESH_ERROR, MESH_ERROR,
              $sformatf("MESH_WRITE_ERROR after a commit answered %0d", status));
    reg_write_ok(REG_STATUS, MESH_ERROR);

    // A stripe that started in the gap took the armed set, and ARM may have been set again behind it
    if (started) begin
      ring_idle(16);
    end
    hold_seen = 1'b0;
    reg_write_ok(REG_CONTROL, started ? 32'h0 : armed);
    hold_toggle_done = 1'b1;
  endtask

  // Sets HOLD, loads a mesh while the core is idle, writes the stripe's shadow set and clears HOLD with ARM.
  // The stripe's first beat is offered during the load and must wait.
  task automatic mesh_load(bit second, int stripe, bit busy_test);
    logic [31:0] value;
    logic [95:0] word;
    logic [95:0] next_word;
    int status;
    int last_commit;
    int data_id;
    int id;
    int target;

    sequence_step = $sformatf("loading mesh%s.hex before stripe %0d", second ? "2" : "", stripe + 1);
    reg_check(REG_STATUS, 32'h0, MESH_OPEN, "MESH_OPEN before HOLD");
    reg_write_ok(REG_CONTROL, HOLD);
    poll_status(MESH_OPEN | BUSY, MESH_OPEN, "waiting for MESH_OPEN after HOLD", value);
    hold_seen = 1'b1;
    raw_go[stripe] = 1'b1;

    write_shadows(stripe, 1, stripe_flags[stripe][2] ? 2 : 7);
    reg_write_ok(REG_MESH_ADDRESS, 32'h0);
    last_commit = -100;
    target = mesh_origin(stripe);
    for (int w = 0; w < MESH_WORDS; w++) begin
      word = second ? mesh2_word[w] : mesh_word[w];
      if (handover_test && w == target) begin
        word = {3{32'h7FFF_7FFF}};
      end
      void'(reg_write_queued(REG_MESH_DATA0, word[31:0]));
      id = reg_write_queued(REG_MESH_DATA1, word[63:32]);
      ring_wait(id);
      while (ring_edge < last_commit + COMMIT_GAP - 2 || ring_queue.size() != 0) begin
        @(posedge ring_clk);
      end
      void'(push_header(1'b1, REG_MESH_DATA2, ST_DONE, 1'b0));
      data_id = push_entry(ENTRY_WORD, 1'b0, word[95:64], 1'b0, CHECK_FORWARD, word[95:64], 32'hFFFF_FFFF,
                           4'b0000, REG_MESH_DATA2);
      if (busy_test && (w == target || w == target + 17)) begin
        // The next word, which the stripe uses, is committed right behind: busy and committed again later, or
        // accepted, when it must land like any other
        next_word = second ? mesh2_word[w + 1] : mesh_word[w + 1];
        void'(reg_write_queued(REG_MESH_DATA0, next_word[31:0]));
        void'(reg_write_queued(REG_MESH_DATA1, next_word[63:32]));
        void'(push_header(1'b1, REG_MESH_DATA2, ST_DONE_OR_BUSY, 1'b0));
        id = push_entry(ENTRY_WORD, 1'b0, next_word[95:64], 1'b0, CHECK_FORWARD, next_word[95:64], 32'hFFFF_FFFF,
                        4'b0000, REG_MESH_DATA2);
        ring_wait(id);
        last_commit = ring_word_edge[data_id];
        status = int'(ring_seen[id - 1][19:16]);
        if (status == 3) begin
          reg_check(REG_STATUS, MESH_ERROR, MESH_ERROR, "MESH_WRITE_ERROR after a busy commit");
          reg_check(REG_MESH_ADDRESS, 32'(w + 1), 32'hFF, "MESH_ADDRESS after a busy commit");
        end else begin
          last_commit = ring_word_edge[id];
          reg_check(REG_MESH_ADDRESS, 32'(w + 2), 32'hFF, "MESH_ADDRESS after two accepted commits");
        end
        $display("NOTE commit of word %0d right behind word %0d: STATUS %0d", w + 1, w, status);
        if (status != 3) begin
          w++;
        end
      end else begin
        ring_wait(data_id);
        last_commit = ring_word_edge[data_id];
      end
    end
    reg_check(REG_MESH_ADDRESS, 32'(MESH_WORDS), 32'hFFFF_FFFF, "MESH_ADDRESS after a whole mesh");

    if (handover_test) begin
      // The right word is committed again just after rst_n falls. Accepted, it must land once the core is
      // out of reset, idle and holding; refused (MESH_OPEN already seen low), it is committed again.
      sequence_step = "mesh commit during a core reset";
      word = mesh_word[target];
      reg_write_ok(REG_MESH_ADDRESS, 32'(target));
      void'(reg_write_queued(REG_MESH_DATA0, word[31:0]));
      id = reg_write_queued(REG_MESH_DATA1, word[63:32]);
      ring_wait(id);
      while (ring_edge < last_commit + COMMIT_GAP - 2 || ring_queue.size() != 0) begin
        @(posedge ring_clk);
      end
      core_reset_request = 1'b1;
      while (rst_n) begin
        @(posedge clk);
      end
      void'(push_header(1'b1, REG_MESH_DATA2, ST_DONE | ST_REFUSED, 1'b0));
      data_id = push_entry(ENTRY_WORD, 1'b0, word[95:64], 1'b0, CHECK_FORWARD, word[95:64], 32'hFFFF_FFFF,
                           4'b0000, REG_MESH_DATA2);
      ring_wait(data_id);
      status = int'(ring_seen[data_id - 1][19:16]);
      $display("NOTE mesh commit sent while rst_n was low: STATUS %0d", status);
      while (core_low_edges < 8) begin
        @(posedge clk);
      end
      core_release_ok = 1'b1;
      while (!rst_n) begin
        @(posedge clk);
      end
      poll_status(MESH_OPEN | BUSY, MESH_OPEN, "MESH_OPEN after a core reset while holding", value);
      if (status == 2) begin
        reg_check(REG_MESH_ADDRESS, 32'(target), 32'hFFFF_FFFF, "MESH_ADDRESS after a refused commit");
        reg_write_ok(REG_MESH_DATA2, word[95:64]);
      end
      reg_check(REG_MESH_ADDRESS, 32'(target + 1), 32'hFFFF_FFFF, "MESH_ADDRESS after the commit");
    end
    reg_write_ok(REG_STATUS, STICKY);
    reg_check(REG_STATUS, MESH_OPEN, 32'hFFFF_FFFF, "STATUS at the end of the mesh load");

    if (test_name == "meshwrite" && second) begin
      target = mesh_origin(stripe);
      hold_toggle_commit(stripe, 8'(target), mesh2_word[target], last_commit);
    end else begin
      // HOLD is cleared at once, with ARM for an armed stripe, while the last word may still be on its way
      hold_seen = 1'b0;
      reg_write_ok(REG_CONTROL, stripe_armed(stripe) ? ARM : 32'h0);
    end
  endtask

  // Shadow writes while ARM is set are refused and leave the armed set whole, while CONTROL stays writable
  task automatic armed_shadow_write(int stripe);
    logic [31:0] gain;
    logic [31:0] range;
    logic [31:0] other_range;
    int status;

    sequence_step = $sformatf("shadow writes while stripe %0d is armed", stripe + 1);
    gain = stripe_word(stripe, 4) & writable_bits(int'(REG_GAIN_RG));
    range = stripe_word(stripe, 7) & writable_bits(int'(REG_OUTPUT));
    other_range = range == 32'h0010_0000 ? 32'h0020_0000 : 32'h0010_0000;
    reg_check(REG_CONTROL, ARM, 32'hFFFF_FFFF, $sformatf("CONTROL after arming stripe %0d", stripe + 1));
    reg_check(REG_STATUS, 32'h0, SHADOW_ERROR, "SHADOW_WRITE_ERROR before a shadow write while armed");
    reg_write(REG_GAIN_RG, gain ^ 32'h0080_0040, ST_REFUSED, status);
    reg_write(REG_OUTPUT, other_range, ST_REFUSED, status);
    reg_check(REG_GAIN_RG, gain, 32'hFFFF_FFFF, "GAIN_RG after a write while armed");
    reg_check(REG_OUTPUT, range, 32'hFFFF_FFFF, "OUTPUT after a write while armed");
    reg_check(REG_STATUS, SHADOW_ERROR, SHADOW_ERROR, "SHADOW_WRITE_ERROR after shadow writes while armed");
    reg_write_ok(REG_STATUS, SHADOW_ERROR);
    reg_check(REG_STATUS, 32'h0, SHADOW_ERROR, "SHADOW_WRITE_ERROR after writing 1 to clear it");

    reg_write_ok(REG_CONTROL, ARM | HOLD);
    reg_check(REG_CONTROL, ARM | HOLD, 32'hFFFF_FFFF, "CONTROL after setting HOLD while armed");
    reg_write_ok(REG_CONTROL, ARM);
    reg_check(REG_CONTROL, ARM, 32'hFFFF_FFFF, "CONTROL after clearing HOLD while armed");
    shadow_test_done = 1'b1;
  endtask

  task automatic configure(int stripe);
    sequence_step = $sformatf("configuring stripe %0d", stripe + 1);
    write_shadows(stripe, 1, stripe_flags[stripe][2] ? 2 : 7);
    if (stripe_armed(stripe)) begin
      reg_write_ok(REG_CONTROL, ARM);
    end
  endtask

  // Waits for the stripe's first beat, then for the ring domain's answer to its start request
  task automatic after_start(int stripe);
    logic [31:0] value;
    int polls;

    sequence_step = $sformatf("waiting for the first beat of stripe %0d", stripe + 1);
    while (raw_taken[stripe] == 0) begin
      @(posedge ring_clk);
    end
    sequence_step = $sformatf("waiting for the start of stripe %0d", stripe + 1);
    if (stripe_armed(stripe)) begin
      polls = 0;
      reg_read(REG_CONTROL, value);
      while (value[0] && polls < POLL_LIMIT) begin
        reg_read(REG_CONTROL, value);
        polls++;
      end
      if (value !== 32'h0) begin
        fail($sformatf("CONTROL reads %h after the start of armed stripe %0d, expected 0 (ARM cleared)", value,
                       stripe + 1));
      end
    end else if (back_to_back && stripe_expect[stripe][1]) begin
      poll_status(UNARMED, UNARMED, $sformatf("UNARMED_START for stripe %0d", stripe + 1), value);
    end

    // the shadow set is not written again until its copy has surely reached the core
    ring_idle(16);
    if (back_to_back) begin
      reg_check(REG_STATUS, stripe_expect[stripe] & UNARMED, UNARMED,
                $sformatf("UNARMED_START after the start of stripe %0d", stripe + 1));
      reg_write_ok(REG_STATUS, UNARMED);
    end
    if (stripe_flags[stripe][2]) begin
      write_shadows(stripe, 3, 7);
    end
  endtask

  task automatic wait_stripe_output(int stripe);
    sequence_step = $sformatf("waiting for the output of stripe %0d (%0d beats)", stripe + 1,
                              rgb_start[stripe + 1] - rgb_start[stripe]);
    while (rgb_pointer < rgb_start[stripe + 1]) begin
      @(posedge ring_clk);
    end
  endtask

  // STATUS after a stripe: its sticky bits, cleared again
  task automatic stripe_status_check(int stripe, logic [31:0] injected, bit subset);
    logic [31:0] value;
    logic [31:0] wanted;

    wait_stripe_output(stripe);
    sequence_step = $sformatf("checking STATUS after stripe %0d", stripe + 1);
    poll_status(BUSY, 32'h0, $sformatf("BUSY after the last output beat of stripe %0d", stripe + 1), value);
    wanted = stripe_expect[stripe] | injected;
    if (subset && (value & STICKY & ~wanted) != 0) begin
      fail($sformatf("STATUS after stripe %0d reads %h, sticky bits expected within %h", stripe + 1, value,
                     wanted));
    end else if (!subset && (value & STICKY) != wanted) begin
      fail($sformatf("STATUS after stripe %0d reads %h, sticky bits expected %h", stripe + 1, value, wanted));
    end
    reg_write_ok(REG_STATUS, STICKY);
    reg_check(REG_STATUS, 32'h0, STICKY | MESH_OPEN, "STATUS after clearing");
    reg_check(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, $sformatf("CONTROL after stripe %0d", stripe + 1));
  endtask

  // STATUS after back-to-back stripes: the union of their bits, UNARMED_START checked at each start
  task automatic union_status_check(int last_stripe, logic [31:0] injected);
    logic [31:0] value;
    logic [31:0] wanted;

    wait_stripe_output(last_stripe);
    sequence_step = $sformatf("checking STATUS after stripe %0d", last_stripe + 1);
    poll_status(BUSY, 32'h0, "BUSY after the last output beat", value);
    wanted = injected;
    for (int k = 0; k <= last_stripe; k++) begin
      wanted |= stripe_expect[k] & ~UNARMED;
    end
    if ((value & STICKY) != wanted) begin
      fail($sformatf("STATUS after stripes up to %0d reads %h, sticky bits expected %h", last_stripe + 1, value,
                     wanted));
    end
    reg_write_ok(REG_STATUS, STICKY);
  endtask

  task automatic wait_mid_stripe(int stripe);
    int half;
    half = (raw_start[stripe + 1] - raw_start[stripe]) / 2;
    sequence_step = $sformatf("waiting for the middle of stripe %0d", stripe + 1);
    while (raw_taken[stripe] < half || rgb_pointer == rgb_start[stripe]) begin
      @(posedge clk);
    end
    if (rgb_pointer >= rgb_start[stripe + 1]) begin
      fail($sformatf("stripe %0d ended before the bench reached its middle", stripe + 1));
    end
  endtask

  // A commit while a stripe is in progress is refused and leaves MESH_ADDRESS as it was
  task automatic refused_commit(logic [7:0] target, string what);
    int status;
    reg_write_ok(REG_MESH_ADDRESS, 32'(target));
    reg_write_ok(REG_MESH_DATA0, 32'h7FFF_7FFF);
    reg_write_ok(REG_MESH_DATA1, 32'h7FFF_7FFF);
    reg_write(REG_MESH_DATA2, 32'h7FFF_7FFF, ST_REFUSED, status);
    reg_check(REG_STATUS, MESH_ERROR, MESH_ERROR, $sformatf("MESH_WRITE_ERROR after a refused commit %s", what));
    reg_check(REG_MESH_ADDRESS, 32'(target), 32'hFFFF_FFFF, $sformatf("MESH_ADDRESS after a refused commit %s", what));
  endtask

  // An unarmed stripe that starts while the ring is in reset is answered after the reset, as unarmed
  task automatic start_in_ring_reset(int stripe);
    logic [31:0] value;
    configure(stripe);
    sequence_step = $sformatf("start of stripe %0d during a ring reset", stripe + 1);
    push_reset(1'b0);
    ring_idle(6);
    raw_go[stripe] = 1'b1;
    while (raw_taken[stripe] == 0) begin
      ring_idle(1);
    end
    ring_idle(12);
    push_reset(1'b1);
    ring_idle(8);
    poll_status(UNARMED, UNARMED, "UNARMED_START after a start during the ring reset", value);
    for (int address = 2; address < REG_COUNT; address++) begin
      reg_check(address[7:0], reset_value(address), 32'hFFFF_FFFF, "register after the ring reset");
    end
  endtask

  // A word committed as a core reset begins, and cut by a ring reset inside that core reset, is dropped: the
  // stripe after it must still see the mesh as loaded, although the word aims at its first mesh point.
  task automatic joint_reset_drop(int stripe);
    logic [31:0] value;
    logic [7:0] target;
    int data_id;

    target = 8'(mesh_origin(stripe));
    sequence_step = "mesh commit cut by a joint reset";
    reg_write_ok(REG_CONTROL, HOLD);
    poll_status(MESH_OPEN | BUSY, MESH_OPEN, "MESH_OPEN before the joint reset", value);
    reg_write_ok(REG_MESH_ADDRESS, 32'(target));
    reg_write_ok(REG_MESH_DATA0, 32'h7FFF_7FFF);
    reg_write_ok(REG_MESH_DATA1, 32'h7FFF_7FFF);

    // The commit must be accepted, or the check would not run
    core_reset_request = 1'b1;
    while (rst_n) begin
      @(posedge clk);
    end
    void'(push_header(1'b1, REG_MESH_DATA2, ST_DONE, 1'b0));
    data_id = push_entry(ENTRY_WORD, 1'b0, 32'h7FFF_7FFF, 1'b0, CHECK_FORWARD, 32'h7FFF_7FFF, 32'hFFFF_FFFF,
                         4'b0000, REG_MESH_DATA2);
    push_reset(1'b0);
    ring_idle(8);
    push_reset(1'b1);
    ring_idle(8);
    core_release_ok = 1'b1;
    while (!rst_n) begin
      @(posedge clk);
    end
    ring_idle(8);
    for (int address = 0; address < REG_COUNT; address++) begin
      if (address != 1) begin
        reg_check(address[7:0], reset_value(address), 32'hFFFF_FFFF, "register after the joint reset");
      end
    end
    reg_check(REG_STATUS, 32'h0, STICKY | MESH_OPEN, "STATUS after the joint reset");
  endtask

  // OUTPUT_RANGE_ERROR while idle, on WIDTH 64 with OUT_START 48: OUT_WIDTH 16 ends exactly at the stripe's
  // edge (24 + 8 of 32 pairs) and OUT_WIDTH 18 one pair beyond it
  task automatic range_error_registers();
    localparam logic [31:0] GEOMETRY_64 = 32'h0008_0040;
    localparam logic [31:0] OUTPUT_EXACT = 32'h0010_0030;
    localparam logic [31:0] OUTPUT_OVER = 32'h0012_0030;
    int id;

    sequence_step = "OUTPUT_RANGE_ERROR at the stripe's edge";
    reg_write_ok(REG_STATUS, STICKY);
    reg_write_ok(REG_GEOMETRY, GEOMETRY_64);
    reg_write_ok(REG_OUTPUT, OUTPUT_EXACT);
    reg_write_ok(REG_CONTROL, ARM);
    reg_check(REG_CONTROL, ARM, 32'hFFFF_FFFF, "CONTROL after arming 24 + 8 pairs of 32");
    reg_check(REG_STATUS, 32'h0, STICKY | BUSY, "STATUS after arming 24 + 8 pairs of 32");

    // shadow writes and CONTROL writes without ARM never set it
    sequence_step = "OUTPUT_RANGE_ERROR without an arming write";
    reg_write_ok(REG_STATUS, STICKY);
    reg_write_ok(REG_CONTROL, 32'h0);
    reg_write_ok(REG_OUTPUT, OUTPUT_OVER);
    reg_write_ok(REG_GEOMETRY, 32'h0008_0020);
    reg_write_ok(REG_GEOMETRY, GEOMETRY_64);
    reg_write_ok(REG_CONTROL, ~ARM);
    reg_check(REG_CONTROL, HOLD, 32'hFFFF_FFFF, "CONTROL after a write of all ones but ARM");
    reg_write_ok(REG_CONTROL, 32'h0);
    reg_check(REG_STATUS, 32'h0, STICKY | BUSY, "STATUS after shadow writes and CONTROL writes with ARM clear");

    // A CONTROL header followed by a read header is answered done but never executed. The read's data word
    // carries ARM, so a node that took it for the CONTROL frame would arm.
    sequence_step = "CONTROL header followed by another header";
    reg_write_ok(REG_STATUS, STICKY);
    void'(push_header(1'b1, REG_CONTROL, ST_DONE, 1'b0));
    void'(push_header(1'b0, REG_STATUS, ST_DONE, 1'b0));
    id = push_entry(ENTRY_WORD, 1'b0, ARM, 1'b0, CHECK_FORWARD, 32'h0, STICKY, 4'b0000, REG_STATUS);
    ring_wait(id);
    reg_check(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after a CONTROL header without its data word");
    reg_check(REG_STATUS, 32'h0, STICKY | BUSY, "STATUS after a CONTROL header without its data word");

    // one pair beyond the edge
    sequence_step = "OUTPUT_RANGE_ERROR one pair beyond the stripe's edge";
    reg_write_ok(REG_CONTROL, ARM);
    reg_check(REG_STATUS, RANGE_ERROR, STICKY | BUSY, "STATUS after arming 24 + 9 pairs of 32");
    reg_check(REG_CONTROL, ARM, 32'hFFFF_FFFF, "CONTROL after arming 24 + 9 pairs of 32");
    reg_check(REG_OUTPUT, OUTPUT_OVER, 32'hFFFF_FFFF, "OUTPUT after arming 24 + 9 pairs of 32");

    // write of 1 to clear, and an event in the frame right after a clear
    sequence_step = "OUTPUT_RANGE_ERROR cleared";
    reg_write_ok(REG_STATUS, STICKY & ~RANGE_ERROR);
    reg_check(REG_STATUS, RANGE_ERROR, STICKY | BUSY, "STATUS after writing 1 to the other sticky bits");
    reg_write_ok(REG_STATUS, RANGE_ERROR);
    reg_check(REG_STATUS, 32'h0, STICKY | BUSY, "STATUS after writing 1 to OUTPUT_RANGE_ERROR");
    void'(reg_write_queued(REG_STATUS, RANGE_ERROR));
    id = reg_write_queued(REG_CONTROL, ARM);
    ring_wait(id);
    reg_check(REG_STATUS, RANGE_ERROR, STICKY | BUSY, "STATUS after a clear and an arming write in the next frame");
    void'(reg_write_queued(REG_CONTROL, ARM));
    id = reg_write_queued(REG_STATUS, RANGE_ERROR);
    ring_wait(id);
    reg_check(REG_STATUS, 32'h0, STICKY | BUSY, "STATUS after an arming write and a clear in the next frame");

    // a ring reset while it is set
    sequence_step = "ring reset with OUTPUT_RANGE_ERROR set";
    reg_write_ok(REG_CONTROL, ARM);
    reg_check(REG_STATUS, RANGE_ERROR, STICKY | BUSY, "STATUS before the ring reset");
    push_reset(1'b0);
    ring_idle(8);
    push_reset(1'b1);
    ring_idle(8);
    reg_check(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after the ring reset");
    reg_check(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after the ring reset");
    reg_check(REG_GEOMETRY, reset_value(int'(REG_GEOMETRY)), 32'hFFFF_FFFF, "GEOMETRY after the ring reset");
    reg_check(REG_OUTPUT, reset_value(int'(REG_OUTPUT)), 32'hFFFF_FFFF, "OUTPUT after the ring reset");

    // the reset values end exactly at WIDTH 256
    reg_write_ok(REG_STATUS, STICKY);
    reg_write_ok(REG_CONTROL, ARM);
    reg_check(REG_STATUS, 32'h0, STICKY | BUSY, "STATUS after arming the reset values");
    reg_write_ok(REG_CONTROL, 32'h0);
  endtask

  // RUNS
  task automatic run_stripes();
    logic [31:0] injected [0:MAX_STRIPES-1];
    real run_period_ns;

    foreach (injected[k]) begin
      injected[k] = '0;
    end
    for (int k = 0; k < stripe_count; k++) begin
      if (k == 0 || stripe_flags[k][1]) begin
        if (k > 0 && back_to_back) begin
          union_status_check(k - 1, '0);
        end
        mesh_load(k > 0, k, test_name == "meshwrite" && k > 0);
      end else if (handover_test && !stripe_armed(k) && !stripe_flags[k][2]) begin
        start_in_ring_reset(k);
      end else if (handover_test && k == stripe_count - 1) begin
        joint_reset_drop(k);
        configure(k);
        raw_go[k] = 1'b1;
      end else begin
        configure(k);
        if (test_name == "configs" && stripe_armed(k) && !shadow_test_done) begin
          armed_shadow_write(k);
        end
        raw_go[k] = 1'b1;
      end
      after_start(k);

      if (test_name == "meshwrite" && k == 0) begin
        wait_mid_stripe(0);
        sequence_step = "refused commit during stripe 1";
        reg_check(REG_STATUS, BUSY, BUSY | MESH_OPEN, "STATUS in the middle of stripe 1");
        refused_commit(mesh_target(0), "during stripe 1");
        if (rgb_pointer >= rgb_start[1]) begin
          fail("stripe 1 ended before the refused commit was complete");
        end
        injected[0] |= MESH_ERROR;
      end
      if (framing_test && k == 0) begin
        injected[0] |= FRAMING;
      end

      if (!back_to_back) begin
        stripe_status_check(k, injected[k], 1'b0);
      end

      if (framing_test && k == 0) begin
        // A beat without raw_sos while no stripe is in progress is taken and dropped. The core clock is slowed
        // meanwhile, so that the status handshake's round trip outlasts the few ring cycles that the bench needs
        // to clear the bit, and a status word taken more than once would set it again over the clear.
        sequence_step = "stray beat between stripes";
        run_period_ns = period_ns;
        set_core_period(SLOW_PERIOD_NS);
        stray_pending = 1'b1;
        while (stray_pending) begin
          @(posedge ring_clk);
        end
        clear_when_set(FRAMING, "FRAMING_ERROR after a stray beat while idle");
        set_core_period(run_period_ns);
      end
    end
    if (back_to_back) begin
      union_status_check(stripe_count - 1, '0);
    end

    if (framing_test && stray_taken != 1) begin
      fail($sformatf("%0d stray beats taken, expected 1", stray_taken));
    end
    if (test_name == "configs" && !shadow_test_done) begin
      fail("the case has no armed stripe after the first, so shadow writes while armed were not tested");
    end
    if (test_name == "meshwrite" && !hold_toggle_done) begin
      fail("the case loads no second mesh, so HOLD cleared and set again was not tested");
    end
  endtask

  task automatic run_core_reset();
    logic [31:0] snapshot [0:REG_COUNT-1];
    logic [31:0] mask;
    logic [7:0] target;
    int status;

    mesh_load(1'b0, 0, 1'b0);
    after_start(0);

    // stripe 2 armed before the reset, and a refused commit aimed at its mesh region
    configure(1);
    target = mesh_target(1);
    refused_commit(target, "during stripe 1");
    wait_mid_stripe(0);

    sequence_step = "registers before the core reset";
    for (int address = 0; address < REG_COUNT; address++) begin
      reg_read(address[7:0], snapshot[address]);
    end
    if (snapshot[0] !== ARM) begin
      fail($sformatf("CONTROL reads %h before the core reset, expected ARM", snapshot[0]));
    end

    sequence_step = "core reset in the middle of stripe 1";
    core_reset_request = 1'b1;
    while (rst_n || core_low_edges < 10) begin
      @(posedge clk);
    end
    for (int address = 0; address < REG_COUNT; address++) begin
      mask = address == 1 ? ~(BUSY | stripe_expect[0]) : 32'hFFFF_FFFF;
      reg_check(address[7:0], snapshot[address], mask, "register during the core reset");
    end
    reg_write(REG_MESH_DATA2, snapshot[11], ST_REFUSED, status);
    reg_check(REG_MESH_ADDRESS, 32'(target), 32'hFFFF_FFFF, "MESH_ADDRESS after a commit during core reset");
    reg_write_ok(REG_STATUS, STICKY);
    reg_check(REG_STATUS, 32'h0, STICKY | MESH_OPEN, "STATUS cleared during the core reset");
    // Stripe 2 was armed before this clear, so its OUTPUT_RANGE_ERROR is not seen after it
    stripe_expect[1] &= ~RANGE_ERROR;

    // stripe 2's first beat is offered in the first cycle after rst_n rises
    raw_go[1] = 1'b1;
    core_release_ok = 1'b1;
    while (!rst_n) begin
      @(posedge clk);
    end
    if (raw_taken[0] == raw_start[1] - raw_start[0]) begin
      fail("the input of stripe 1 was complete before the core reset");
    end
    after_start(1);
    stripe_status_check(1, '0, 1'b0);

    sequence_step = "registers after stripe 2";
    for (int address = 2; address < REG_COUNT; address++) begin
      reg_check(address[7:0], snapshot[address], 32'hFFFF_FFFF, "register after the core reset and stripe 2");
    end
  endtask

  task automatic run_ring_reset();
    int id;
    logic [31:0] header;

    mesh_load(1'b0, 0, 1'b0);
    after_start(0);
    wait_mid_stripe(0);

    // Release takes two or three cycles and the cycle after it drops too, so words in the first three cycles
    // after ring_rst_n rises are dropped, and a frame from the fifth cycle on is executed.
    sequence_step = "ring reset in the middle of stripe 1";
    push_reset(1'b0);
    for (int i = 0; i < 5; i++) begin
      void'(push_idle());
    end
    header = make_header(1'b1, REG_CONTROL, 8'h00);
    void'(push_entry(ENTRY_WORD, 1'b1, header, 1'b0, CHECK_DROPPED, '0, '0, 4'b0000, REG_CONTROL));
    void'(push_entry(ENTRY_WORD, 1'b0, HOLD, 1'b0, CHECK_DROPPED, '0, '0, 4'b0000, REG_CONTROL));
    void'(push_idle());
    void'(push_idle());
    push_reset(1'b1);
    header = make_header(1'b1, REG_POSITION, 8'h00);
    void'(push_entry(ENTRY_WORD, 1'b1, header, 1'b0, CHECK_DROPPED, '0, '0, 4'b0000, REG_POSITION));
    void'(push_entry(ENTRY_WORD, 1'b0, 32'h0123_0456, 1'b0, CHECK_DROPPED, '0, '0, 4'b0000, REG_POSITION));
    void'(push_entry(ENTRY_WORD, 1'b0, 32'h0000_0077, 1'b0, CHECK_DROPPED, '0, '0, 4'b0000, 8'h00));
    void'(push_idle());
    void'(push_header(1'b1, REG_SHARPEN, ST_DONE, 1'b0));
    id = push_entry(ENTRY_WORD, 1'b0, 32'h0000_005A, 1'b0, CHECK_FORWARD, 32'h0000_005A, 32'hFFFF_FFFF,
                    4'b0000, REG_SHARPEN);
    ring_wait(id);
    if (rgb_pointer >= rgb_start[1]) begin
      fail("stripe 1 ended before the ring reset was released");
    end

    sequence_step = "registers after the ring reset";
    for (int address = 0; address < REG_COUNT; address++) begin
      if (address == 1) begin
        reg_check(REG_STATUS, 32'h0, ~(BUSY | stripe_expect[0]), "STATUS after the ring reset");
      end else begin
        reg_check(address[7:0], address == 7 ? 32'h5A : reset_value(address), 32'hFFFF_FFFF,
                  "register after the ring reset");
      end
    end

    // stripe 1 keeps its active set and runs to the end; its events before the reset are lost
    stripe_status_check(0, '0, 1'b1);
    configure(1);
    raw_go[1] = 1'b1;
    after_start(1);
    stripe_status_check(1, '0, 1'b0);
  endtask

  // MAIN SEQUENCE
  initial begin
    int drain;
    real figure;

    random_state[STREAM_RAW] = 32'h1234_5678;
    random_state[STREAM_RGB] = 32'h9E37_79B9;
    random_state[STREAM_RING] = 32'h0BAD_F00D;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    for (int stream = 0; stream < 3; stream++) begin
      random_state[stream] ^= 32'(seed) * 32'h0001_0DCD;
      if (random_state[stream] == 0) begin
        random_state[stream] = 32'h1;
      end
    end

    case (test_name)
      "workload": begin
        case_name = "workload";
        back_to_back = 1'b1;
        ring_gap_pct = 0;
      end
      "backpressure": begin
        case_name = "small";
        back_to_back = 1'b1;
        raw_gap_phased = 1'b1;
        rgb_ready_phased = 1'b1;
        ring_gap_pct = 20;
      end
      "widths": begin
        case_list = '{"widths", "narrow"};
      end
      "tallmesh", "window": begin
        case_name = test_name;
      end
      "configs": begin
        case_name = "configs";
        back_to_back = 1'b1;
      end
      "conflicts": begin
        case_list = '{"conflicts", "lookup", "victim_in_flight"};
        back_to_back = 1'b1;
        raw_gap_phased = 1'b1;
      end
      "meshwrite": begin
        case_name = "meshwrite";
      end
      "core_reset": begin
        case_name = "small";
        raw_gap_pct = 60;
        rgb_ready_pct = 50;
      end
      "ring_reset": begin
        case_name = "small";
        raw_gap_pct = 40;
      end
      "framing": begin
        case_name = "small";
        framing_test = 1'b1;
      end
      "reset_handover": begin
        case_name = "configs";
        handover_test = 1'b1;
      end
      default: begin
        $display("ERROR: unknown +test=%s", test_name);
        errors++;
        finish_bench();
      end
    endcase
    if (case_list.size() == 0) begin
      case_list.push_back(case_name);
    end
    // The range error test goes first, on its own case, ahead of the run's cases
    if ($test$plusargs("range_error")) begin
      range_error_test = 1'b1;
      case_list.push_front("range_error");
    end
    $display("NOTE run %s on %0d case(s) from %s, seed %0d, core clock %0.3f ns, ring clock %0.3f ns", test_name,
             case_list.size(), case_list[0], seed, period_ns, ring_period_ns);

    // The cases of a run follow each other without a reset, each with its own mesh load
    foreach (case_list[c]) begin
      case_name = case_list[c];
      load_case();

      if (c == 0) begin
        // RESETS
        sequence_step = "power-up reset";
        ring_idle(8);
        push_reset(1'b1);
        core_release_ok = 1'b1;
        ring_idle(8);
        while (!rst_n) begin
          @(posedge clk);
        end
        register_test();
      end

      if (range_error_test && case_name == "range_error") begin
        range_error_registers();
        run_stripes();
      end else begin
        case (test_name)
          "core_reset": run_core_reset();
          "ring_reset": run_ring_reset();
          default: run_stripes();
        endcase
      end

      // END OF CASE
      sequence_step = $sformatf("draining case %s", case_name);
      wait_stripe_output(stripe_count - 1);
      for (drain = 0; drain < 400; drain++) begin
        @(posedge clk);
      end
      if (rgb_pointer != rgb_total) begin
        fail($sformatf("case %s: %0d rgb beats checked, expected %0d", case_name, rgb_pointer, rgb_total));
      end
      if (raw_pointer != raw_total || raw_offering) begin
        // The format is one literal, because the simulator misreads a real argument after a concatenated format
        fail($sformatf("case %s: raw beats %0d of %0d taken; beat %0d (stripe %0d) waits since %0.1f ns", case_name,
                       raw_taken_total, raw_total, raw_pointer, stripe_of_raw(raw_pointer) + 1,
                       (raw_wait_since - 0.5) * period_ns));
      end
    end

    // END OF RUN
    if (test_name == "workload") begin
      figure = 2.0 * rgb_transfers / (last_rgb_edge - first_raw_edge + 1);
      $display("NOTE %0d rgb beats in %0d core cycles from the first raw beat to the last rgb beat",
               rgb_transfers, last_rgb_edge - first_raw_edge);
      $display("FIGURE sustained_pixels_per_cycle %0.3f", figure);
      if (figure < MIN_SUSTAINED) begin
        fail($sformatf("sustained figure %0.3f pixels a cycle, below the required %0.1f", figure, MIN_SUSTAINED));
      end
    end
    $display("FIGURE cycles %0d", core_edge);
    finish_bench();
  end

endmodule
