// Patch register file: tagged flop entries between the line-buffer banks and the two resamplers.
module ldc_patch_file
  import ldc_pkg::*;
#(
  parameter int PATCH_ENTRIES = 12
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  config_t                cfg,

  // PAIRS FROM THE MESH UNIT
  input  logic                   pair_valid,
  output logic                   pair_ready,
  input  pair_t                  pair,

  // INPUT AND ROW WINDOW
  input  logic                   stripe_go,
  input  logic [3:0]             input_claim,
  output logic [3:0]             fill_bank_used,
  output logic [10:0]            window_low_prev,
  input  logic [11:0]            rows_written,

  // LINE BUFFER
  output logic [3:0]             fill_enable,
  output logic [3:0][7:0]        fill_address,
  input  logic [3:0][95:0]       fill_data,

  // OUTPUT CREDITS
  input  logic                   credit_return,
  output logic                   drained,

  // RESAMPLERS
  output logic                   sample_valid,
  output logic [1:0][3:0][11:0]  sample,
  output logic [1:0][4:0]        phase_x,
  output logic [1:0][4:0]        phase_y,
  output logic                   sample_padding,
  output logic                   sample_row_first,
  output logic                   sample_row_last,
  output logic                   sample_stripe_first,
  output logic                   sample_stripe_last,
  output logic                   sample_makes_output,
  output logic                   sample_out_sos,
  output logic                   sample_out_eol
);

  localparam int INDEX_BITS = $clog2(PATCH_ENTRIES);
  localparam int CREDIT_BITS = $clog2(OUTPUT_DEPTH + 1);

  // A pair after the tags stage
  typedef struct packed {
    logic [7:0][11:0] block_id;
    logic [7:0]       active;
    logic [27:0]      duplicate_of;
    logic [27:0]      bank_before;
    logic [7:0][1:0]  sample_column;
    logic [1:0][4:0]  phase_x;
    logic [1:0][4:0]  phase_y;
    logic             odd_row;
    logic             padding;
    logic             row_first;
    logic             row_last;
    logic             stripe_first;
    logic             stripe_last;
    logic             makes_output;
    logic             out_sos;
    logic             out_eol;
    logic [10:0]      window_low;
    logic [10:0]      window_high;
  } request_t;

  // What travels with a pair from lookup to the resamplers
  typedef struct packed {
    logic [1:0][4:0]  phase_x;
    logic [1:0][4:0]  phase_y;
    logic             odd_row;
    logic             padding;
    logic             row_first;
    logic             row_last;
    logic             stripe_first;
    logic             stripe_last;
    logic             makes_output;
    logic             out_sos;
    logic             out_eol;
  } carry_t;

  request_t                          incoming;
  request_t                          head;
  request_t                          back;
  logic                              head_valid;
  logic                              back_valid;
  logic                              head_valid_next;
  logic                              back_valid_next;
  logic                              push;
  logic                              pass;
  logic                              stall;
  logic                              head_load;
  logic                              head_clk;
  logic                              back_clk;

  logic                              gate_open;
  logic                              gate_next;
  logic                              lookup_hold;
  logic [CREDIT_BITS-1:0]            credits;
  logic                              clear;

  logic [3:0][11:0]                  fill_block;
  logic [3:0][1:0]                   bank_slot;
  logic [3:0][PATCH_ENTRIES-1:0]     slot_entry;
  logic [7:0][INDEX_BITS-1:0]        hit_index;
  logic [7:0]                        filled;

  logic                              request_valid;
  logic                              bank_valid;
  logic                              read_valid;
  carry_t                            request_carry;
  carry_t                            bank_carry;
  carry_t                            read_carry;
  logic [7:0][1:0]                   request_column;
  logic [7:0][1:0]                   bank_column;
  logic [3:0][1:0]                   request_bank_slot;
  logic [3:0][PATCH_ENTRIES-1:0]     request_slot_entry;
  logic [7:0][INDEX_BITS-1:0]        request_hit_index;
  logic [7:0]                        request_filled;
  logic [7:0][1:0]                   request_block_bank;
  logic [3:0][INDEX_BITS-1:0]        slot_index;
  logic [7:0][INDEX_BITS-1:0]        port_index;
  logic [3:0][PATCH_ENTRIES-1:0]     bank_write;
  logic [7:0][INDEX_BITS-1:0]        bank_port_index;
  logic [7:0][PATCH_ENTRIES-1:0]     read_entry;
  logic [7:0][3:0]                   read_column;
  logic [3:0][PATCH_ENTRIES-1:0]     bank_victim;
  logic [7:0][11:0]                  read_sample;
  logic                              fill_clk;
  logic                              request_load;
  logic                              request_clk;
  logic                              bank_clk;
  logic                              read_clk;
  logic                              sample_clk;

  // TAGS STAGE
  ldc_patch_tags u_tags (
    .pair          (pair),
    .block_id      (incoming.block_id),
    .active        (incoming.active),
    .duplicate_of  (incoming.duplicate_of),
    .bank_before   (incoming.bank_before),
    .sample_column (incoming.sample_column)
  );

  always_comb begin
    for (int site = 0; site < 2; site++) begin
      incoming.phase_x[site] = pair.site[site].phase_x;
      incoming.phase_y[site] = pair.site[site].phase_y;
    end
    incoming.odd_row = pair.odd_row;
    incoming.padding = pair.padding;
    incoming.row_first = pair.row_first;
    incoming.row_last = pair.row_last;
    incoming.stripe_first = pair.stripe_first;
    incoming.stripe_last = pair.stripe_last;
    incoming.makes_output = pair.makes_output;
    incoming.out_sos = pair.out_sos;
    incoming.out_eol = pair.out_eol;
    incoming.window_low = pair.window_low;
    incoming.window_high = pair.window_high;
  end

  // SKID BUFFER
  // The head is the pair in lookup. Its clock gate holds it through a stall, so the stall reaches one
  // gate enable rather than every head flop. The back entry takes a pair that arrives behind a stall.
  assign push = pair_valid && pair_ready;
  assign pass = head_valid && !stall;
  assign head_load = (!head_valid || pass) && (back_valid || push);

  ldc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= back_valid ? back : incoming;
  end

  ldc_clock_gate u_back_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (back_clk)
  );

  always_ff @(posedge back_clk) begin
    back <= incoming;
  end

  always_comb begin
    if (!head_valid || pass) begin
      head_valid_next = back_valid || push;
      back_valid_next = back_valid && push;
    end else begin
      head_valid_next = 1'b1;
      back_valid_next = back_valid || push;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      back_valid <= 1'b0;
      pair_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      back_valid <= back_valid_next;
      pair_ready <= !(head_valid_next && back_valid_next);
    end
  end

  // ROW START AND CREDITS
  // A row's first pair waits until block row Hb(y) is written, or the whole stripe is. The compare is made
  // a cycle early, against the pair that will be in lookup. Rows written only grow, so the early compare
  // can hold a row back by one cycle but never lets it start too soon.
  always_comb begin
    if (head_load) begin
      gate_next = rows_written > {1'b0, back_valid ? back.window_high : incoming.window_high};
    end else begin
      gate_next = rows_written > {1'b0, head.window_high};
    end
    gate_next = gate_next || (rows_written == {1'b0, cfg.height[11:1]});
    lookup_hold = (head.row_first && !gate_open) || (head.makes_output && credits == '0);
  end

  always_ff @(posedge clk) begin
    gate_open <= gate_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CREDIT_BITS'(OUTPUT_DEPTH);
    end else begin
      credits <= credits - CREDIT_BITS'(pass && head.makes_output) + CREDIT_BITS'(credit_return);
    end
  end

  // LOOKUP
  ldc_patch_lookup #(
    .ENTRIES (PATCH_ENTRIES)
  ) u_lookup (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .lookup_valid   (head_valid),
    .lookup_hold    (lookup_hold),
    .block_id       (head.block_id),
    .active         (head.active),
    .duplicate_of   (head.duplicate_of),
    .bank_before    (head.bank_before),
    .row_first      (head.row_first),
    .window_low     (head.window_low[5:0]),
    .clear          (clear),
    .input_claim    (input_claim),
    .stall          (stall),
    .fill_bank_used (fill_bank_used),
    .fill_block     (fill_block),
    .bank_slot      (bank_slot),
    .slot_entry     (slot_entry),
    .hit_index      (hit_index),
    .filled         (filled)
  );

  // ROW WINDOW
  // Once a row's first pair has passed lookup the input may overwrite block rows below that row's window.
  // When the padding rows reach lookup every real row has passed, so the bound is lifted to its top and
  // the input writes the stripe's remaining block rows, which no row reads.
  always_ff @(posedge clk) begin
    if (rst || stripe_go) begin
      window_low_prev <= '0;
    end else if (head_valid && head.padding) begin
      window_low_prev <= '1;
    end else if (pass && head.row_first) begin
      window_low_prev <= head.window_low;
    end
  end

  // FILL REQUEST (t+1)
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_enable <= '0;
    end else begin
      fill_enable <= fill_bank_used;
    end
  end

  // The address and victims of a fill are used only with its bank's fill enable, and by a read port only
  // when the port's block was fetched in the same lookup.
  ldc_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (rst || fill_bank_used != 4'b0000),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    for (int b = 0; b < 4; b++) begin
      fill_address[b] <= {fill_block[b][9:7], fill_block[b][5:1]};
    end
    request_bank_slot <= bank_slot;
    request_slot_entry <= slot_entry;
  end

  // Entries of the fills and of every read port, resolved a cycle after the lookup
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      slot_index[m] = '0;
      for (int e = 0; e < PATCH_ENTRIES; e++) begin
        slot_index[m] = slot_index[m] | ({INDEX_BITS{request_slot_entry[m][e]}} & INDEX_BITS'(e));
      end
    end

    for (int b = 0; b < 4; b++) begin
      bank_write[b] = {PATCH_ENTRIES{fill_enable[b]}} & request_slot_entry[request_bank_slot[b]];
    end

    for (int k = 0; k < 8; k++) begin
      if (request_filled[k]) begin
        port_index[k] = slot_index[request_bank_slot[request_block_bank[k]]];
      end else begin
        port_index[k] = request_hit_index[k];
      end
    end
  end

  // BANK READ (t+2)
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_victim <= '0;
    end else begin
      bank_victim <= bank_write;
    end
  end

  // PAIR PIPELINE
  // Stage registers are named after their stage: request (t+1), bank (t+2) and read (t+3)
  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      bank_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      request_valid <= pass;
      bank_valid <= request_valid;
      read_valid <= bank_valid;
    end
  end

  // STAGE CLOCK GATES
  // A stage loads only when a pair enters it, and every later use of its registers is qualified by the
  // pair's valid. The request stage loads whenever the lookup may pass, also for a pair that then stalls
  // on a bank, so that the tag compare stays off the gate's enable.
  assign request_load = rst || (head_valid && !lookup_hold);

  ldc_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_load),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  ldc_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (rst || request_valid),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  ldc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (rst || bank_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  ldc_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (rst || read_valid),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge request_clk) begin
    request_carry.phase_x <= head.phase_x;
    request_carry.phase_y <= head.phase_y;
    request_carry.odd_row <= head.odd_row;
    request_carry.padding <= head.padding;
    request_carry.row_first <= head.row_first;
    request_carry.row_last <= head.row_last;
    request_carry.stripe_first <= head.stripe_first;
    request_carry.stripe_last <= head.stripe_last;
    request_carry.makes_output <= head.makes_output;
    request_carry.out_sos <= head.out_sos;
    request_carry.out_eol <= head.out_eol;
    request_column <= head.sample_column;
    request_hit_index <= hit_index;
    request_filled <= filled;
    for (int k = 0; k < 8; k++) begin
      request_block_bank[k] <= {head.block_id[k][6], head.block_id[k][0]};
    end
  end

  always_ff @(posedge bank_clk) begin
    bank_carry <= request_carry;
    bank_column <= request_column;
    bank_port_index <= port_index;
  end

  // One-hot selects are decoded a stage ahead of the read, so the read is a flat AND-OR
  always_ff @(posedge read_clk) begin
    read_carry <= bank_carry;
    for (int port = 0; port < 8; port++) begin
      for (int e = 0; e < PATCH_ENTRIES; e++) begin
        read_entry[port][e] <= bank_port_index[port] == INDEX_BITS'(e);
      end
      read_column[port] <= 4'b0001 << bank_column[port];
    end
  end

  // ENTRIES AND SAMPLE READ (t+2, t+3)
  ldc_patch_store #(
    .ENTRIES (PATCH_ENTRIES)
  ) u_store (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_entry  (bank_victim),
    .fill_data    (fill_data),
    .read_odd_row (read_carry.odd_row),
    .read_entry   (read_entry),
    .read_column  (read_column),
    .read_sample  (read_sample)
  );

  // STRIPE END
  // The tags are dropped and the next stripe may begin once the last padding pair has been read.
  assign clear = read_valid && read_carry.stripe_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      drained <= 1'b1;
    end else if (stripe_go) begin
      drained <= 1'b0;
    end else if (clear) begin
      drained <= 1'b1;
    end
  end

  // RESAMPLER INPUTS (t+4)
  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= read_valid;
    end
  end

  always_ff @(posedge sample_clk) begin
    for (int site = 0; site < 2; site++) begin
      for (int corner = 0; corner < 4; corner++) begin
        sample[site][corner] <= read_sample[4*site+corner];
      end
    end
    phase_x <= read_carry.phase_x;
    phase_y <= read_carry.phase_y;
    sample_padding <= read_carry.padding;
    sample_row_first <= read_carry.row_first;
    sample_row_last <= read_carry.row_last;
    sample_stripe_first <= read_carry.stripe_first;
    sample_stripe_last <= read_carry.stripe_last;
    sample_makes_output <= read_carry.makes_output;
    sample_out_sos <= read_carry.out_sos;
    sample_out_eol <= read_carry.out_eol;
  end

  // CHECKS
  // A reset that is still unknown, before its synchronizer has filled, holds the checks off like a reset.
  // Every pair that passes lookup reaches the resamplers four cycles later, and nothing else does. A reset
  // drops the pairs in flight, so cycles within four of a reset are not checked.
  five_cycle_latency: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $past(rst, 1) === 1'b0 && $past(rst, 2) === 1'b0 && $past(rst, 3) === 1'b0 && $past(rst, 4) === 1'b0
    |-> sample_valid == $past(pass, 4));

  // Fill data lands at the end of t+2 in the entries chosen at t, and the pair of lookup t reads at t+3.
  // With the lookup's own check that a victim is never hit, no entry changes under an earlier pair.
  fill_lands_at_t2: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $past(rst, 1) === 1'b0 && $past(rst, 2) === 1'b0
    |-> (bank_victim[0] | bank_victim[1] | bank_victim[2] | bank_victim[3])
        == $past(slot_entry[0] | slot_entry[1] | slot_entry[2] | slot_entry[3], 2));

  // Every fill reads a block row that the input has written in this stripe and not yet overwritten, so the
  // start rule and the input's window rule hold whatever the phase rounding does.
  for (genvar b = 0; b < 4; b++) begin : g_fill_row_check
    fill_row_written: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      fill_bank_used[b] |-> rows_written != '0 && 6'(rows_written[5:0] - 6'd1 - fill_block[b][11:6]) < 6'd16);
  end

  credits_bounded: assert property (@(posedge clk) disable iff (rst !== 1'b0) credits <= CREDIT_BITS'(OUTPUT_DEPTH));

  // REPEATED VICTIMS
  // Each bank's data lands in the victim that the bank's own fill took two cycles earlier, and the victims
  // of one cycle are distinct. So when an entry is chosen again while its earlier fill is in flight, the two
  // fills land one after the other in issue order, and the later block stays.
  let bank_choice(bank) = {PATCH_ENTRIES{fill_bank_used[bank]}} & slot_entry[bank_slot[bank]];
  let fill_in_flight = bank_write[0] | bank_write[1] | bank_write[2] | bank_write[3]
                     | bank_victim[0] | bank_victim[1] | bank_victim[2] | bank_victim[3];

  victims_distinct: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    ((slot_entry[0] & (slot_entry[1] | slot_entry[2] | slot_entry[3]))
     | (slot_entry[1] & (slot_entry[2] | slot_entry[3])) | (slot_entry[2] & slot_entry[3])) == '0);

  for (genvar b = 0; b < 4; b++) begin : g_fill_order
    fill_lands_in_victim: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      $past(rst, 1) === 1'b0 && $past(rst, 2) === 1'b0 |-> bank_victim[b] == $past(bank_choice(b), 2));

    // Fills of this bank whose victim still has a fill in flight, chosen one or two cycles earlier. The
    // count exists in simulation only. Synthesis leaves out a block that only a named event wakes, and the
    // RTL readers that build it drop assertions, so the increment sits in an assertion's action.
    event victim_again;
    int victim_again_count;

    victim_in_flight: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      |(bank_choice(b) & fill_in_flight) |-> $onehot(bank_choice(b)))
      if ($sampled(|(bank_choice(b) & fill_in_flight))) -> victim_again;

    always @(victim_again) begin
      victim_count_bounded: assert (victim_again_count < 32'h7fff_ffff) victim_again_count++;
    end
  end

  let victim_again_total = g_fill_order[0].victim_again_count + g_fill_order[1].victim_again_count
                         + g_fill_order[2].victim_again_count + g_fill_order[3].victim_again_count;

  // STRIPE END AND RUN END
  // Padding pairs fetch nothing, so the flush at a stripe end meets no fill in flight. The count is printed
  // at every stripe end, and a run given +victim_in_flight fails at its end if the count is still zero.
  stripe_end_quiet: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    clear |-> fill_enable == '0 && bank_victim == '0)
    if ($sampled(clear)) $display("COVER victim_in_flight %0d", victim_again_total);

  final begin
    victim_in_flight_reached: assert (victim_again_total != 0 || !$test$plusargs("victim_in_flight"))
      else $error("no victim was chosen while its earlier fill was in flight");
  end

endmodule
