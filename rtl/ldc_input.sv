// Raw input: beat buffer, stripe start, block position and the line-buffer writes.
module ldc_input
  import ldc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // RAW INPUT
  input  logic         raw_valid,
  output logic         raw_ready,
  input  logic [95:0]  raw_data,
  input  logic         raw_sos,
  input  logic         raw_eol,

  // STRIPE START
  input  config_t      cfg,
  input  logic         hold_core,
  output logic         start_request,
  input  logic         start_done,
  output logic         stripe_go,
  input  logic         drained,

  // LINE BUFFER WRITE
  output logic         write_valid,
  output logic [1:0]   write_bank,
  output logic [7:0]   write_address,
  output logic [95:0]  write_data,

  // BANKS SHARED WITH THE PATCH FILE
  output logic [3:0]   input_claim,
  input  logic [3:0]   fill_bank_used,
  input  logic [10:0]  window_low_prev,
  output logic [11:0]  rows_written,

  // STATUS
  output logic         busy,
  output logic         idle,
  output logic         framing_error_event
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0][95:0] beat_data;
  logic [DEPTH-1:0]       beat_sos;
  logic [DEPTH-1:0]       beat_eol;
  logic [1:0]             head;
  logic [1:0]             tail;
  logic [2:0]             count;
  logic [2:0]             count_next;

  logic                   in_stripe;
  logic                   in_stripe_next;
  logic                   running;
  logic                   running_next;
  logic [16:0]            arrivals;
  logic [16:0]            arrivals_next;
  logic [16:0]            total_beats;
  logic [5:0]             last_column;
  logic [10:0]            last_row;

  logic                   port_valid;
  logic [95:0]            port_data;
  logic                   port_sos;
  logic                   port_eol;
  logic                   port_ready;
  logic                   take;
  logic                   start;
  logic                   push;
  logic                   write_now;
  logic                   window_ok;
  logic [1:0]             head_bank;
  logic                   head_sos;
  logic                   head_eol;
  logic                   row_end;
  logic                   stripe_end;
  logic [5:0]             column;
  logic [10:0]            row;
  logic [5:0]             column_next;
  logic [10:0]            row_next;
  logic                   framing_error;
  logic                   write_clk;

  // STRIPE GEOMETRY
  // The active set is valid from the cycle after start_done; beats wait in the buffer until then.
  always_ff @(posedge clk) begin
    total_beats <= {6'b000000, cfg.height[11:1]} * {10'b0000000000, cfg.width[8:2]};
    last_column <= 6'(cfg.width[8:2] - 7'd1);
    last_row <= cfg.height[11:1] - 11'd1;
  end

  // PORT REGISTER
  // The port's pins go straight into flops. A beat transferred in one cycle is taken from them in the
  // next, so raw_ready counts a possible transfer in the current cycle as taken.
  always_ff @(posedge clk) begin
    port_valid <= raw_valid;
    port_data <= raw_data;
    port_sos <= raw_sos;
    port_eol <= raw_eol;
  end

  // ACCEPT
  always_comb begin
    take = port_valid && port_ready;
    start = take && !in_stripe && port_sos;
    push = take && (in_stripe || port_sos);
  end

  // WRITE
  // The head beat goes to its bank when its block row may overwrite the window and no fill of the
  // lookup uses that bank. When the buffer is full the bank was claimed a cycle ahead, so no fill is there.
  always_comb begin
    head_bank = {row[0], column[0]};
    head_sos = beat_sos[head];
    head_eol = beat_eol[head];
    window_ok = {1'b0, row} < ({1'b0, window_low_prev} + 12'd16);
    write_now = running && (count != 3'd0) && window_ok && !fill_bank_used[head_bank];
    row_end = column == last_column;
    stripe_end = row_end && (row == last_row);
  end

  always_comb begin
    column_next = column;
    row_next = row;
    if (start) begin
      column_next = '0;
      row_next = '0;
    end else if (write_now) begin
      if (row_end) begin
        column_next = '0;
        row_next = row + 11'd1;
      end else begin
        column_next = column + 6'd1;
      end
    end
  end

  // STRIPE STATE
  always_comb begin
    count_next = count + 3'(push) - 3'(write_now);
    in_stripe_next = start || (in_stripe && !(write_now && stripe_end));
    running_next = (running || stripe_go) && !(write_now && stripe_end);
    arrivals_next = start ? 17'd1 : arrivals + 17'(push);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      in_stripe <= 1'b0;
      running <= 1'b0;
      start_request <= 1'b0;
      stripe_go <= 1'b0;
      raw_ready <= 1'b0;
      port_ready <= 1'b0;
      input_claim <= '0;
      write_valid <= 1'b0;
      framing_error_event <= 1'b0;
    end else begin
      head <= head + 2'(write_now);
      tail <= tail + 2'(push);
      count <= count_next;
      in_stripe <= in_stripe_next;
      running <= running_next;
      start_request <= start || (start_request && !start_done);
      stripe_go <= start_done;
      write_valid <= write_now;
      framing_error_event <= framing_error;

      // A stripe's last beat closes the input until the pipe has drained
      port_ready <= raw_ready;
      if (in_stripe_next) begin
        raw_ready <= (4'(count_next) + 4'(raw_ready) < 4'(DEPTH)) &&
                     !(running && arrivals_next + 17'(raw_ready) >= total_beats);
      end else begin
        raw_ready <= drained && !hold_core;
      end

      // Claim the head's bank for the next cycle when the buffer stays full. A write now always
      // leaves room, because a full buffer takes no beat, so the claim is for the same head.
      input_claim <= '0;
      if (!write_now && running && window_ok && (count == 3'(DEPTH) || (count == 3'(DEPTH - 1) && push))) begin
        input_claim <= 4'b0001 << head_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      arrivals <= '0;
      column <= '0;
      row <= '0;
    end else begin
      arrivals <= arrivals_next;
      column <= column_next;
      row <= row_next;
    end
  end

  assign rows_written = {1'b0, row};

  // BEAT BUFFER
  // Each entry has its own clock gate, so that a beat clocks only the entry that takes it.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_beat
    logic beat_clk;

    ldc_clock_gate u_beat_gate (
      .clk         (clk),
      .enable      ((push && tail == 2'(entry)) || rst),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      beat_data[entry] <= port_data;
      beat_sos[entry] <= port_sos;
      beat_eol[entry] <= port_eol;
    end
  end

  // The line buffer takes the write registers only with write_valid, so they load only on a write
  ldc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_now || rst),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_bank <= head_bank;
    write_address <= {row[3:1], column[5:1]};
    write_data <= beat_data[head];
  end

  // FRAMING
  // A beat whose flags disagree with its position is still written there
  always_comb begin
    framing_error = take && !in_stripe && !port_sos;
    if (write_now) begin
      if (head_sos && (row != '0 || column != '0)) begin
        framing_error = 1'b1;
      end
      if (head_eol != row_end) begin
        framing_error = 1'b1;
      end
    end
  end

  assign busy = in_stripe;
  assign idle = !in_stripe && drained;

  // CHECKS
  // Held off while the reset is set or still unknown
  claim_is_written: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (input_claim != 4'b0000) |-> (write_now && input_claim == (4'b0001 << head_bank)));

  no_push_when_full: assert property (@(posedge clk) disable iff (rst !== 1'b0) push |-> count != 3'(DEPTH));

  no_write_before_start: assert property (@(posedge clk) disable iff (rst !== 1'b0) write_now |-> running);

endmodule
