// Crossing between the ring and core clock domains: shadow set at stripe start, mesh words, status and levels.
module ldc_config_sync
  import ldc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        scan_en,

  // RING SIDE
  input  config_t     shadow,
  input  logic        arm,
  input  logic        hold,
  input  logic [7:0]  mesh_address,
  input  logic [95:0] mesh_data,
  input  logic        mesh_commit,
  output logic        arm_clear,
  output logic [3:0]  status_set,
  output logic        core_busy,
  output logic        mesh_open_core,
  output logic        mesh_pending,

  // CORE SIDE
  output config_t     cfg,
  input  logic        start_request,
  output logic        start_done,
  output logic        start_armed,
  output logic        hold_core,
  output logic        mesh_write_valid,
  output logic [7:0]  mesh_write_address,
  output logic [95:0] mesh_write_data,
  input  logic        mesh_write_done,
  input  logic        busy,
  input  logic        idle,
  input  logic        window_clamp_event,
  input  logic        framing_error_event
);

  // The synchronizers have no reset. A reset of the receiving domain would otherwise show the sender's level
  // as 0 and fake an edge of a handshake that is still in flight.

  // CORE RESET RECOVERY
  // After a core reset the core side starts no handshake until recovery_flag has made a full round trip through
  // the ring domain, so that every level seen on either side is younger than the reset. Phases:
  //   1. flag low until the echo has been low for 31 cycles
  //   2. flag high until the echo is high
  //   3. flag low until the echo is low, then recovered
  // A reset may cut the flag after one cycle, and the ring may still echo that pulse. Its echo reaches the core
  // within two ring cycles and three core cycles of the reset, so phase 1 outlasts it for a ring clock of up to
  // 14 core periods.
  logic       recovery_flag;
  logic       recovery_returned;
  logic       recovered;
  logic [4:0] recovery_quiet;      // cycles the echo has been low in phase 1
  logic       recovery_flag_ring;
  logic       recovery_echo;
  logic       recovery_echo_core;

  always_ff @(posedge clk) begin
    if (rst) begin
      recovery_flag <= 1'b0;
      recovery_returned <= 1'b0;
      recovered <= 1'b0;
      recovery_quiet <= '0;
    end else if (recovery_flag) begin
      if (recovery_echo_core) begin
        recovery_flag <= 1'b0;
        recovery_returned <= 1'b1;
      end
    end else if (recovery_echo_core) begin
      recovery_quiet <= '0;
    end else if (recovery_returned) begin
      recovered <= 1'b1;
    end else if (recovery_quiet == 5'd31) begin
      recovery_flag <= 1'b1;
    end else begin
      recovery_quiet <= recovery_quiet + 5'd1;
    end
  end

  ldc_sync u_sync_recovery_flag (
    .clk      (ring_clk),
    .rst      (1'b0),
    .async_in (recovery_flag),
    .sync_out (recovery_flag_ring)
  );

  always_ff @(posedge ring_clk) begin
    recovery_echo <= recovery_flag_ring;
  end

  ldc_sync u_sync_recovery_echo (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (recovery_echo),
    .sync_out (recovery_echo_core)
  );

  // RESETS SEEN ACROSS
  // A ring reset lasts at least four ring cycles, so the core sees every one. The ring may miss a short core
  // reset, and uses the level only to tell both resets together from a ring reset alone.
  logic ring_reset_flag;
  logic ring_reset_core;
  logic core_reset_flag;
  logic core_reset_ring;

  always_ff @(posedge ring_clk) begin
    ring_reset_flag <= ring_rst;
  end

  ldc_sync u_sync_ring_reset (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (ring_reset_flag),
    .sync_out (ring_reset_core)
  );

  always_ff @(posedge clk) begin
    core_reset_flag <= rst;
  end

  ldc_sync u_sync_core_reset (
    .clk      (ring_clk),
    .rst      (1'b0),
    .async_in (core_reset_flag),
    .sync_out (core_reset_ring)
  );

  // STRIPE START
  // Four-phase request and answer with the shadow set held in the ring domain:
  //   1. core raises start_request_core, when recovered and the answer is low
  //   2. ring decides one cycle after the request arrives: takes ARM, and the shadow set if armed, and answers
  //   3. core sees the answer, copies the held set into cfg, pulses start_done and lowers the request
  //   4. ring lowers the answer when the request is gone
  // The decision waits a cycle so that a write whose data word arrives with the request is taken first.
  // The held set changes only at an armed decision, so it always equals the last set given to the core, and
  // the core copies it at every answer. The copy is made even when a core reset has cut the request, so ARM is
  // never cleared without the set arriving. A ring reset keeps an answer that is up and blocks decisions, so a
  // request that arrives in it is answered after it, unarmed.
  logic    start_request_core;
  logic    start_request_ring;
  logic    start_seen;
  logic    start_answer;
  logic    start_decide;
  config_t held_shadow;
  logic    held_armed;
  logic    start_answer_core;
  logic    start_answer_seen;
  logic    start_copy;

  ldc_sync u_sync_start_request (
    .clk      (ring_clk),
    .rst      (1'b0),
    .async_in (start_request_core),
    .sync_out (start_request_ring)
  );

  assign start_decide = start_seen & ~start_answer & ~ring_rst;
  assign arm_clear = start_decide & arm;

  always_ff @(posedge ring_clk) begin
    start_seen <= start_request_ring;
    start_answer <= start_seen & (start_answer | ~ring_rst);
  end

  always_ff @(posedge ring_clk) begin
    if (start_decide) begin
      held_armed <= arm;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (start_decide && arm) begin
      held_shadow <= shadow;
    end
  end

  ldc_sync u_sync_start_answer (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (start_answer),
    .sync_out (start_answer_core)
  );

  assign start_copy = start_answer_core & ~start_answer_seen;

  always_ff @(posedge clk) begin
    start_answer_seen <= start_answer_core;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      start_request_core <= 1'b0;
    end else if (start_copy) begin
      start_request_core <= 1'b0;
    end else if (start_request && recovered && !start_answer_core && !start_answer_seen && !start_done) begin
      start_request_core <= 1'b1;
    end
  end

  // Active set and the armed flag: held-data captures in the core
  // The active set keeps its values through a core reset, so the gate opens in a reset but the enable
  // still holds the registers.
  logic cfg_clk;

  ldc_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (start_copy || rst),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    if (start_copy) begin
      cfg <= held_shadow;
      start_armed <= held_armed;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      start_done <= 1'b0;
    end else begin
      start_done <= start_copy & start_request_core;
    end
  end

  // MESH WORD
  // Four-phase request and acknowledge, ring to core, with the word held in the ring domain until written:
  //   1. commit: the word goes into held_mesh_*, mesh_full rises, and mesh_request rises once the previous
  //      acknowledge is low
  //   2. core takes the word into mesh_write_* and has the mesh unit write it
  //   3. core raises mesh_written after the write, and the ring lowers mesh_request and mesh_full
  //   4. core lowers mesh_written when the request is gone
  // A core reset may drop the core's copy: the ring still offers the word, and the core takes it again after
  // recovery, since writing one word twice is harmless. A ring reset keeps the word and the request. Only a
  // ring reset while the ring sees the core in reset drops an offered word, as both resets together.
  logic        mesh_full;
  logic        mesh_request;
  logic [7:0]  held_mesh_address;
  logic [95:0] held_mesh_data;
  logic        mesh_request_core;
  logic        mesh_written;
  logic        mesh_written_ring;
  logic        mesh_take;
  logic        mesh_open_flag;

  always_ff @(posedge ring_clk) begin
    if (mesh_commit) begin
      held_mesh_address <= mesh_address;
      held_mesh_data <= mesh_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst && core_reset_ring) begin
      mesh_full <= 1'b0;
      mesh_request <= 1'b0;
    end else if (mesh_request && mesh_written_ring) begin
      mesh_full <= 1'b0;
      mesh_request <= 1'b0;
    end else if (mesh_commit) begin
      mesh_full <= 1'b1;
      mesh_request <= !mesh_written_ring;
    end else if (mesh_full && !mesh_written_ring) begin
      mesh_request <= 1'b1;
    end
  end

  assign mesh_pending = mesh_full;

  // The node refuses a commit while a word is pending
  always_ff @(posedge ring_clk) begin
    if (!ring_rst) begin
      assert (!(mesh_commit && mesh_full));
    end
  end

  ldc_sync u_sync_mesh_request (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (mesh_request),
    .sync_out (mesh_request_core)
  );

  assign mesh_take = recovered & mesh_request_core & ~mesh_written & ~mesh_write_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      mesh_write_valid <= 1'b0;
      mesh_written <= 1'b0;
    end else begin
      if (mesh_take) begin
        mesh_write_valid <= 1'b1;
      end else if (mesh_write_done) begin
        mesh_write_valid <= 1'b0;
      end

      if (mesh_write_valid && mesh_write_done) begin
        mesh_written <= 1'b1;
      end else if (!mesh_request_core) begin
        mesh_written <= 1'b0;
      end
    end
  end

  // The mesh unit answers only a word it was given
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!mesh_write_done || mesh_write_valid);
    end
  end

  // Mesh word: held-data capture in the core
  // A committed word survives a core reset, so here too the enable holds it while the gate is open.
  logic mesh_word_clk;

  ldc_clock_gate u_mesh_word_gate (
    .clk         (clk),
    .enable      (mesh_take || rst),
    .test_enable (scan_en),
    .gated_clk   (mesh_word_clk)
  );

  always_ff @(posedge mesh_word_clk) begin
    if (mesh_take) begin
      mesh_write_address <= held_mesh_address;
      mesh_write_data <= held_mesh_data;
    end
  end

  ldc_sync u_sync_mesh_written (
    .clk      (ring_clk),
    .rst      (1'b0),
    .async_in (mesh_written),
    .sync_out (mesh_written_ring)
  );

  // HOLD TOWARD THE CORE
  // Four-phase request and answer, ring to core. The request rises when HOLD is set or a committed word is
  // on its way, and falls only after the core has answered. A new request waits until the answer to the last
  // one has fallen. A core answer seen after a fast clear and set of HOLD would otherwise be the answer to the
  // old request, given by a core that may start a stripe in the gap. The request survives a ring reset alone,
  // like the word it protects.
  logic hold_request;
  logic hold_wanted;
  logic hold_seen;
  logic hold_seen_last;
  logic open_answer;

  assign hold_wanted = hold | mesh_full;

  always_ff @(posedge ring_clk) begin
    if (ring_rst && core_reset_ring) begin
      hold_request <= 1'b0;
    end else if (!hold_request && hold_wanted && !open_answer) begin
      hold_request <= 1'b1;
    end else if (hold_request && !hold_wanted && open_answer) begin
      hold_request <= 1'b0;
    end
  end

  assign mesh_open_core = hold_request & open_answer;

  ldc_sync u_sync_hold (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (hold_request),
    .sync_out (hold_seen)
  );

  always_ff @(posedge clk) begin
    hold_seen_last <= hold_seen;
  end

  assign hold_core = hold_seen | mesh_write_valid;

  // CORE LEVELS TOWARD THE RING
  // The core answers HOLD only after seeing it for two cycles, because raw_ready is a flop and may still
  // take a first beat in the cycle that HOLD arrives.
  logic busy_flag;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_flag <= 1'b0;
      mesh_open_flag <= 1'b0;
    end else begin
      busy_flag <= busy;
      mesh_open_flag <= idle & hold_seen & hold_seen_last & recovered & ~start_request & ~start_request_core;
    end
  end

  ldc_sync u_sync_busy (
    .clk      (ring_clk),
    .rst      (1'b0),
    .async_in (busy_flag),
    .sync_out (core_busy)
  );

  ldc_sync u_sync_mesh_open (
    .clk      (ring_clk),
    .rst      (1'b0),
    .async_in (mesh_open_flag),
    .sync_out (open_answer)
  );

  // STATUS EVENTS
  // Four-phase request and acknowledge, core to ring, with the events held in the core:
  //   1. core moves its gathered events into status_held and raises status_request
  //   2. ring takes status_held, pulses status_set and raises status_taken
  //   3. core lowers the request; new events meanwhile gather in status_gathered
  //   4. ring lowers status_taken when the request is gone
  // These flops have no core reset, so no event is lost to one. A ring reset, seen in the core, clears them
  // and the request, as it clears the status bits. The ring takes nothing while in reset.
  logic [2:0] status_gathered;      // framing error, unarmed start, window clamp
  logic [2:0] status_held;
  logic [2:0] status_events;
  logic       status_request;
  logic       status_request_ring;
  logic       status_seen;
  logic       status_taken;
  logic       status_taken_core;
  logic       status_send;
  logic       status_take;
  logic [2:0] status_word;
  logic       status_fresh;

  assign status_events = {framing_error_event, start_done & ~start_armed, window_clamp_event};
  assign status_send = ~status_request & ~status_taken_core & (status_gathered != '0);

  always_ff @(posedge clk) begin
    if (ring_reset_core) begin
      status_gathered <= '0;
      status_request <= 1'b0;
    end else if (status_request) begin
      status_gathered <= status_gathered | status_events;
      if (status_taken_core) begin
        status_request <= 1'b0;
      end
    end else if (status_send) begin
      status_gathered <= status_events;
      status_request <= 1'b1;
    end else begin
      status_gathered <= status_gathered | status_events;
    end
  end

  always_ff @(posedge clk) begin
    if (status_send) begin
      status_held <= status_gathered;
    end
  end

  ldc_sync u_sync_status_request (
    .clk      (ring_clk),
    .rst      (1'b0),
    .async_in (status_request),
    .sync_out (status_request_ring)
  );

  assign status_take = status_seen & ~status_taken & ~ring_rst;

  always_ff @(posedge ring_clk) begin
    status_seen <= status_request_ring;
    status_taken <= status_seen;
    status_fresh <= status_take;
  end

  // Status events: held-data capture in the ring
  always_ff @(posedge ring_clk) begin
    if (status_take) begin
      status_word <= status_held;
    end
  end

  assign status_set = status_fresh ? {status_word[2], 1'b0, status_word[1:0]} : 4'b0000;

  ldc_sync u_sync_status_taken (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (status_taken),
    .sync_out (status_taken_core)
  );

endmodule
