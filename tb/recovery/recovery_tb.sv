// Core recovery after a core reset, seen at the block's ports.
//
// Interface specification, section Resets: after rst_n rises the core recovers, 32 core cycles and then two round
// trips of a flag through the ring domain, about 55 to 65 core cycles after rst_n rises at the rated clocks. Until
// the recovery ends the core sends no stripe start request and does not answer HOLD; a first beat taken meanwhile
// waits in the beat buffer. Section Stripe start and configuration: the ring domain decides a start at the fourth
// ring_clk edge after the request, three to four ring cycles later, and clears ARM if it is set. Section Mesh
// writes: MESH_OPEN reads 1 once the core's answer to HOLD is seen in the ring domain.
//
// Sixteen rounds each reset the core alone, with rst_n low for four to eight core cycles and released at each of
// the four core edges within a ring cycle, while the ring reads one register back to back:
//   start: ARM set and a first beat with raw_sos offered from the release on; CONTROL is read until ARM is clear
//   hold:  HOLD set and answered before the reset; STATUS is read until MESH_OPEN is 1 again
// A read returns the register's value in the ring cycle in which its data word arrives, so the change lies between
// the last read of the old value and the first read of the new one, eight core cycles apart. Counted in core cycles
// from the rise of rst_n, the first read of the new value must not come before the window opens, and the last read
// of the old value must not come after it closes:
//   start: opens at the recovery's earliest end (55) plus three ring cycles to the decision; closes at its latest
//          end (65) plus two core cycles for the request to leave and four ring cycles to the decision
//   hold:  opens at the recovery's earliest end plus one ring cycle for the answer to cross; closes at its latest
//          end plus two core cycles and three ring cycles
// The window holds at the rated clocks only (core 1 ns, ring 4 ns), which are the bench's.
module recovery_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 1.0;
  localparam real RING_PERIOD = 4.0;
  localparam real RING_OFFSET = 1.3;       // the ring clock has no phase relation to the core clock
  localparam int  EARLIEST_END = 55;       // core cycles after rst_n rises
  localparam int  LATEST_END = 65;
  localparam int  WATCHDOG = 2000;         // core cycles for one round

  localparam logic [7:0]  REG_CONTROL = 8'h00;
  localparam logic [7:0]  REG_STATUS  = 8'h01;
  localparam logic [31:0] ARM         = 32'h001;
  localparam logic [31:0] HOLD        = 32'h002;
  localparam logic [31:0] MESH_OPEN   = 32'h200;

  // PORTS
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
  logic        rgb_ready = 1'b1;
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

  ldc dut (.*);

  always #(CORE_PERIOD / 2) clk = ~clk;

  initial begin
    #(RING_OFFSET);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("RECOVERY ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  // RING
  // Words are driven a quarter ring period after an edge and taken by the block at the next edge, which is the
  // time recorded for them. Forwarded words are sampled just before an edge.
  typedef struct {
    bit          write;
    logic [7:0]  address;
    logic [31:0] data;
    real         data_time;     // ring edge at which the data word arrives
  } frame_t;

  frame_t      send_queue [$];
  frame_t      sent [$];
  bit          send_data = 1'b0;
  frame_t      sending;
  bit          ring_live = 1'b0;

  // results of the frames sent, in order
  logic [31:0] result_value [$];
  logic [3:0]  result_status [$];
  real         result_time [$];
  logic [3:0]  header_status;
  bit          header_seen = 1'b0;

  initial begin
    forever begin
      @(posedge ring_clk);
      #(RING_PERIOD / 4);
      if (send_data) begin
        ring_in_valid = 1'b1;
        ring_in_sof = 1'b0;
        ring_in_data = sending.data;
        sending.data_time = $realtime + 0.75 * RING_PERIOD;
        sent.push_back(sending);
        send_data = 1'b0;
      end else if (send_queue.size() > 0) begin
        sending = send_queue.pop_front();
        ring_in_valid = 1'b1;
        ring_in_sof = 1'b1;
        ring_in_data = {8'h00, sending.write, 3'b000, 4'h0, 8'h00, sending.address};
        send_data = 1'b1;
      end else begin
        ring_in_valid = 1'b0;
        ring_in_sof = 1'b0;
        ring_in_data = '0;
      end
      #(RING_PERIOD * 0.6);
      if (ring_live) begin
        if ($isunknown(ring_out_valid)) begin
          fail($sformatf("ring_out_valid is %b", ring_out_valid));
        end else if (ring_out_valid) begin
          if (ring_out_sof) begin
            header_status = ring_out_data[19:16];
            header_seen = 1'b1;
          end else if (!header_seen || sent.size() == 0) begin
            fail("a data word was forwarded with no frame of the bench before it");
          end else begin
            result_value.push_back(ring_out_data);
            result_status.push_back(header_status);
            result_time.push_back(sent[0].data_time);
            void'(sent.pop_front());
            header_seen = 1'b0;
          end
        end
      end
    end
  end

  // One frame, waited for; done (status 1) is required
  task automatic ring_frame(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] value);
    frame_t frame;
    int results;
    results = result_value.size();
    frame.write = write;
    frame.address = address;
    frame.data = data;
    send_queue.push_back(frame);
    while (result_value.size() == results) begin
      @(posedge ring_clk);
    end
    value = result_value[results];
    if (result_status[results] !== 4'd1) begin
      fail($sformatf("%s of address %0d has status %0d", write ? "write" : "read", address, result_status[results]));
    end
  endtask

  task automatic ring_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] value;
    ring_frame(1'b1, address, data, value);
  endtask

  // Reads STATUS until the bits of mask equal want
  task automatic ring_poll(logic [31:0] mask, logic [31:0] want, string what);
    logic [31:0] value;
    for (int tries = 0; tries < 200; tries++) begin
      ring_frame(1'b0, REG_STATUS, '0, value);
      if ((value & mask) === want) begin
        return;
      end
    end
    fail($sformatf("STATUS never read %h under mask %h (%s)", want, mask, what));
  endtask

  // CORE RESET
  real rise_time;
  real beat_time;
  bit  offer_beat = 1'b0;

  // rst_n changes a quarter period after a core edge; the release comes at a chosen core edge modulo four
  task automatic core_reset(int low_cycles, int release_slot);
    rise_time = 1.0e12;
    @(posedge clk);
    #(CORE_PERIOD / 4);
    rst_n = 1'b0;
    repeat (low_cycles) @(posedge clk);
    while ((int'($realtime / CORE_PERIOD) % 4) != release_slot) begin
      @(posedge clk);
    end
    #(CORE_PERIOD / 4);
    rst_n = 1'b1;
    rise_time = $realtime;
  endtask

  // The first beat of a stripe is offered from the release until it is taken
  initial begin
    forever begin
      @(posedge clk);
      #(CORE_PERIOD / 4);
      raw_valid = offer_beat;
      raw_sos = offer_beat;
      raw_data = {8{12'h200}};
      #(CORE_PERIOD * 0.6);
      if (offer_beat && rst_n && raw_ready === 1'b1) begin
        offer_beat = 1'b0;
        beat_time = $realtime;
      end
    end
  end

  // ONE ROUND
  // Reads of one register go out back to back from before the reset until the watched bit changes; the change
  // lies between the last read of the old value and the first read of the new one. Only reads whose data word
  // arrives after the release count, and the new value counts only after the old one has been read, since
  // MESH_OPEN may fall a few cycles after the release of a short reset.
  task automatic measure(logic [7:0] address, logic [31:0] bit_mask, logic [31:0] old_value, string what,
                         real lower, real upper, output real last_old, output real first_new);
    frame_t frame;
    int first;
    int index;
    bit changed;
    frame.write = 1'b0;
    frame.address = address;
    frame.data = '0;
    first = result_value.size() + send_queue.size() + (send_data ? 1 : 0);
    index = first;
    changed = 1'b0;
    last_old = -1.0;
    first_new = -1.0;
    for (int cycles = 0; cycles < WATCHDOG && !changed; cycles++) begin
      @(posedge clk);
      if (send_queue.size() == 0 && !send_data) begin
        send_queue.push_back(frame);
      end
      while (!changed && index < result_value.size()) begin
        if (result_status[index] !== 4'd1) begin
          fail($sformatf("read of address %0d has status %0d", address, result_status[index]));
        end else if (result_time[index] > rise_time && (result_value[index] & bit_mask) === old_value) begin
          last_old = result_time[index];
        end else if (result_time[index] > rise_time && last_old >= 0) begin
          changed = 1'b1;
          first_new = result_time[index];
        end
        index++;
      end
    end
    // let the last frame's answer come back before the next round
    while (send_queue.size() > 0 || send_data || sent.size() > 0) begin
      @(posedge ring_clk);
    end
    if (!changed) begin
      fail($sformatf("%s: no change within %0d core cycles of the release", what, WATCHDOG));
      return;
    end
    if (last_old < 0) begin
      fail($sformatf("%s: no read of the old value after the release", what));
      return;
    end
    last_old = (last_old - rise_time) / CORE_PERIOD;
    first_new = (first_new - rise_time) / CORE_PERIOD;
    $display("NOTE %s: changed between %0.1f and %0.1f core cycles after rst_n rose", what, last_old, first_new);
    if (first_new < lower) begin
      fail($sformatf("%s: changed by %0.1f core cycles after rst_n rose, earlier than %0.1f", what, first_new,
                     lower));
    end
    if (last_old > upper) begin
      fail($sformatf("%s: not changed at %0.1f core cycles after rst_n rose, later than %0.1f", what, last_old,
                     upper));
    end
  endtask

  // MAIN SEQUENCE
  initial begin
    real last_old;
    real first_new;
    real lowest [2];
    real highest [2];
    string name;

    lowest = '{1.0e9, 1.0e9};
    highest = '{-1.0, -1.0};

    // both resets together at power-up, then the recovery that follows it
    repeat (8) @(posedge ring_clk);
    #(CORE_PERIOD / 4);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (6) @(posedge ring_clk);
    ring_live = 1'b1;
    repeat (200) @(posedge clk);

    for (int round = 0; round < 16; round++) begin
      bit hold_round;
      int slot;
      int low_cycles;
      hold_round = round % 2 == 1;
      slot = (round / 2) % 4;
      low_cycles = 4 + (round / 2) % 4 + round / 8;
      name = $sformatf("round %0d, %s, rst_n low %0d cycles, released at slot %0d", round,
                       hold_round ? "hold" : "start", low_cycles, slot);
      if (hold_round) begin
        ring_write(REG_CONTROL, HOLD);
        ring_poll(MESH_OPEN, MESH_OPEN, {name, ": MESH_OPEN before the reset"});
        fork
          core_reset(low_cycles, slot);
        join_none
        wait (rst_n === 1'b0);
        measure(REG_STATUS, MESH_OPEN, '0, name, EARLIEST_END + RING_PERIOD / CORE_PERIOD,
                LATEST_END + 2 + 3 * RING_PERIOD / CORE_PERIOD, last_old, first_new);
        ring_write(REG_CONTROL, '0);
      end else begin
        ring_write(REG_CONTROL, ARM);
        fork
          begin
            core_reset(low_cycles, slot);
            offer_beat = 1'b1;
            beat_time = -1.0;
          end
        join_none
        wait (rst_n === 1'b0);
        measure(REG_CONTROL, ARM, ARM, name, EARLIEST_END + 3 * RING_PERIOD / CORE_PERIOD,
                LATEST_END + 2 + 4 * RING_PERIOD / CORE_PERIOD, last_old, first_new);
        // the beat must have waited for the recovery, not for raw_ready
        if (beat_time < 0 || beat_time - rise_time > 10 * CORE_PERIOD) begin
          fail($sformatf("%s: the first beat was not taken within 10 core cycles of the release", name));
        end
        // a core reset drops the stripe, so that the next round starts idle
        core_reset(4, 0);
        repeat (200) @(posedge clk);
      end
      if (first_new >= 0) begin
        lowest[hold_round] = last_old < lowest[hold_round] ? last_old : lowest[hold_round];
        highest[hold_round] = first_new > highest[hold_round] ? first_new : highest[hold_round];
      end
    end

    // the changes of all rounds lie within these spans
    $display("NOTE ARM cleared within %0.1f to %0.1f and MESH_OPEN rose within %0.1f to %0.1f core cycles after rst_n rose",
             lowest[0], highest[0], lowest[1], highest[1]);
    if (errors > 0) begin
      $display("RECOVERY FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("RECOVERY PASS: 16 core resets, each start decided and each HOLD answered within the recovery's window");
    $finish;
  end

endmodule
