// Tag array of the patch file and its one-cycle lookup: compare, fills, victims, stall and tag update.
module ldc_patch_lookup #(
  parameter int ENTRIES = 12,
  parameter int INDEX_BITS = $clog2(ENTRIES)
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  // PAIR IN LOOKUP
  input  logic                         lookup_valid,
  input  logic                         lookup_hold,     // row start gated or no credit
  input  logic [7:0][11:0]             block_id,
  input  logic [7:0]                   active,
  input  logic [27:0]                  duplicate_of,
  input  logic [27:0]                  bank_before,
  input  logic                         row_first,
  input  logic [5:0]                   window_low,      // block row mod 64
  input  logic                         clear,           // stripe end
  input  logic [3:0]                   input_claim,

  // RESULT
  output logic                         stall,
  output logic [3:0]                   fill_bank_used,
  output logic [3:0][11:0]             fill_block,      // block that each bank fetches
  output logic [3:0][1:0]              bank_slot,       // victim number of each bank's fill
  output logic [3:0][ENTRIES-1:0]      slot_entry,      // victim m when there are more than m fills, one-hot
  output logic [7:0][INDEX_BITS-1:0]   hit_index,       // entry that each request hits
  output logic [7:0]                   filled           // request whose block is fetched now
);

  localparam int SEQUENCE = 2 * ENTRIES;
  localparam int LEVELS = $clog2(SEQUENCE);

  logic [ENTRIES-1:0]           tag_valid;
  logic [ENTRIES-1:0][11:0]     tag_block;
  logic [ENTRIES-1:0]           pointer;                // one-hot, where the victim search starts

  logic [7:0][3:0]              block_bank;
  logic [7:0][ENTRIES-1:0]      match;
  logic [7:0]                   hit;
  logic [ENTRIES-1:0]           hit_entry;

  logic                         allow;
  logic [7:0]                   want;
  logic [7:0]                   earlier;
  logic [7:0]                   first;
  logic [7:0]                   issue;
  logic [3:0]                   bank_want;

  logic [ENTRIES-1:0]           candidate;
  logic [ENTRIES-1:0]           at_or_after;
  logic [SEQUENCE-1:0]          in_order;
  logic [SEQUENCE-1:0][3:0]     count;                  // candidates up to and including each place
  logic [SEQUENCE-1:0][3:0]     ahead;                  // candidates ahead of each place
  logic [3:0][ENTRIES-1:0]      victim;
  logic [3:0][3:0]              slot;
  logic [3:0][11:0]             slot_block;             // block of the m-th fill in bank order
  logic [3:0]                   slot_used;              // more than m fills
  logic [ENTRIES-1:0]           last_victim;

  logic [ENTRIES-1:0]           written;
  logic [ENTRIES-1:0][11:0]     written_block;
  logic [ENTRIES-1:0]           outside;

  // Saturating sum of two counts kept as thermometer codes (bit i: at least i + 1)
  function automatic logic [3:0] count_add(input logic [3:0] a, input logic [3:0] b);
    logic [3:0] sum;
    sum[0] = a[0] | b[0];
    sum[1] = a[1] | b[1] | (a[0] & b[0]);
    sum[2] = a[2] | b[2] | (a[1] & b[0]) | (a[0] & b[1]);
    sum[3] = a[3] | b[3] | (a[2] & b[0]) | (a[1] & b[1]) | (a[0] & b[2]);
    return sum;
  endfunction

  // Inclusive running count over a sequence, a Kogge-Stone prefix in LEVELS steps of doubling span
  function automatic logic [SEQUENCE-1:0][3:0] prefix_count(input logic [SEQUENCE-1:0] bits);
    logic [SEQUENCE-1:0][3:0] span;
    logic [SEQUENCE-1:0][3:0] wider;
    for (int i = 0; i < SEQUENCE; i++) begin
      span[i] = {3'b000, bits[i]};
    end
    for (int level = 0; level < LEVELS; level++) begin
      for (int i = 0; i < SEQUENCE; i++) begin
        if (i >= (1 << level)) begin
          wider[i] = count_add(span[i], span[i-(1<<level)]);
        end else begin
          wider[i] = span[i];
        end
      end
      span = wider;
    end
    return span;
  endfunction

  // COMPARE
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      block_bank[k] = 4'b0001 << {block_id[k][6], block_id[k][0]};
      for (int e = 0; e < ENTRIES; e++) begin
        match[k][e] = tag_valid[e] && (tag_block[e] == block_id[k]);
      end
      hit[k] = |match[k];
    end

    for (int e = 0; e < ENTRIES; e++) begin
      hit_entry[e] = 1'b0;
      for (int k = 0; k < 8; k++) begin
        hit_entry[e] = hit_entry[e] | match[k][e];
      end
    end
  end

  // FILL CHOICE
  // One fill a bank and none on a bank that the input claims. A bank fills whenever some request in it
  // misses, so the bank's fill does not wait for the priority among its requests; the priority only
  // picks which block that fill fetches (the request listed first).
  always_comb begin
    allow = lookup_valid && !lookup_hold;
    for (int k = 0; k < 8; k++) begin
      want[k] = allow && active[k] && !hit[k];
    end

    for (int k = 0; k < 8; k++) begin
      earlier[k] = 1'b0;
      for (int j = 0; j < k; j++) begin
        earlier[k] = earlier[k] | (want[j] & bank_before[k*(k-1)/2+j]);
      end
      first[k] = want[k] && !earlier[k];
      issue[k] = first[k] && !(|(block_bank[k] & input_claim));
    end

    for (int k = 0; k < 8; k++) begin
      filled[k] = issue[k];
      for (int j = 0; j < k; j++) begin
        filled[k] = filled[k] | (issue[j] & duplicate_of[k*(k-1)/2+j]);
      end
    end

    for (int b = 0; b < 4; b++) begin
      bank_want[b] = 1'b0;
      fill_block[b] = '0;
      for (int k = 0; k < 8; k++) begin
        bank_want[b] = bank_want[b] | (want[k] & block_bank[k][b]);
        fill_block[b] = fill_block[b] | ({12{first[k] & block_bank[k][b]}} & block_id[k]);
      end
    end
    fill_bank_used = bank_want & ~input_claim;

    // A pair stalls on a claimed bank it needs, or on a second miss in one bank
    stall = lookup_valid && (lookup_hold || |(want & ~issue));
  end

  // VICTIM ORDER
  // Candidates are the entries that the pair does not hit, taken in circular order from the pointer.
  // The order is laid out as a sequence of twice the entry count, the candidates at or after the
  // pointer first and those before it second, so that a plain parallel prefix count ranks them.
  always_comb begin
    candidate = ~hit_entry;
    for (int e = 0; e < ENTRIES; e++) begin
      at_or_after[e] = 1'b0;
      for (int i = 0; i <= e; i++) begin
        at_or_after[e] = at_or_after[e] | pointer[i];
      end
    end

    in_order = {candidate & ~at_or_after, candidate & at_or_after};
  end

  // RANK
  always_comb begin
    count = prefix_count(in_order);
  end

  // VICTIMS
  // Victim m is the candidate with m candidates ahead of it in the order
  always_comb begin
    ahead[0] = 4'b0000;
    for (int i = 1; i < SEQUENCE; i++) begin
      ahead[i] = count[i-1];
    end

    for (int m = 0; m < 4; m++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        victim[m][e] = (in_order[e] && ahead[e] == 4'((1 << m) - 1))
                     || (in_order[ENTRIES+e] && ahead[ENTRIES+e] == 4'((1 << m) - 1));
      end
    end
  end

  // VICTIM OF EACH BANK
  // Fills take the victims in bank order, so bank b takes the victim numbered by the fills below it.
  always_comb begin
    slot[0] = 4'b0001;
    slot[1] = fill_bank_used[0] ? 4'b0010 : 4'b0001;
    case (fill_bank_used[1:0])
      2'b00:   slot[2] = 4'b0001;
      2'b11:   slot[2] = 4'b0100;
      default: slot[2] = 4'b0010;
    endcase
    case (fill_bank_used[2:0])
      3'b000:                      slot[3] = 4'b0001;
      3'b001, 3'b010, 3'b100:      slot[3] = 4'b0010;
      3'b111:                      slot[3] = 4'b1000;
      default:                     slot[3] = 4'b0100;
    endcase
  end

  // FILLS BY VICTIM NUMBER
  // The tag update takes victim m with the m-th fill, so the victim order and the fill choice, which
  // settle at about the same time, meet in a single AND-OR in front of the tag flops.
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      slot_block[m] = '0;
      for (int b = 0; b < 4; b++) begin
        slot_block[m] = slot_block[m] | ({12{fill_bank_used[b] & slot[b][m]}} & fill_block[b]);
      end
    end

    slot_used[0] = |fill_bank_used;
    slot_used[1] = (fill_bank_used[0] & (fill_bank_used[1] | fill_bank_used[2] | fill_bank_used[3]))
                 | (fill_bank_used[1] & (fill_bank_used[2] | fill_bank_used[3]))
                 | (fill_bank_used[2] & fill_bank_used[3]);
    slot_used[2] = (fill_bank_used[0] & fill_bank_used[1] & (fill_bank_used[2] | fill_bank_used[3]))
                 | (fill_bank_used[2] & fill_bank_used[3] & (fill_bank_used[0] | fill_bank_used[1]));
    slot_used[3] = &fill_bank_used;

    last_victim = '0;
    for (int m = 0; m < 4; m++) begin
      last_victim = last_victim | ({ENTRIES{slot_used[m] & ((m == 3) || !slot_used[(m+1)%4])}} & victim[m]);
    end
  end

  // RESULTS FOR THE PIPELINE
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      hit_index[k] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        hit_index[k] = hit_index[k] | ({INDEX_BITS{match[k][e]}} & INDEX_BITS'(e));
      end
    end

    for (int m = 0; m < 4; m++) begin
      slot_entry[m] = {ENTRIES{slot_used[m]}} & victim[m];
    end

    for (int b = 0; b < 4; b++) begin
      bank_slot[b] = '0;
      for (int m = 0; m < 4; m++) begin
        bank_slot[b] = bank_slot[b] | ({2{slot[b][m]}} & 2'(m));
      end
    end
  end

  // TAG UPDATE
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      written[e] = 1'b0;
      written_block[e] = '0;
      for (int m = 0; m < 4; m++) begin
        written[e] = written[e] | (victim[m][e] & slot_used[m]);
        written_block[e] = written_block[e] | ({12{victim[m][e]}} & slot_block[m]);
      end
      outside[e] = lookup_valid && row_first && ((tag_block[e][11:6] - window_low) >= 6'd16);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= written | (tag_valid & ~outside);
    end
  end

  // A clock gate per tag takes the late write enable, in place of a hold mux on twelve flops
  for (genvar e = 0; e < ENTRIES; e++) begin : g_tag
    logic tag_clk;
    logic [11:0] block;

    ldc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (written[e]),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      block <= written_block[e];
    end

    assign tag_block[e] = block;
  end

  // The search starts after the last victim taken
  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= ENTRIES'(1);
    end else if (|fill_bank_used) begin
      pointer <= {last_victim[ENTRIES-2:0], last_victim[ENTRIES-1]};
    end
  end

  // CHECKS
  // Held off while the reset is set or still unknown
  for (genvar b = 0; b < 4; b++) begin : g_bank_check
    logic [7:0] bank_issue;
    always_comb begin
      for (int k = 0; k < 8; k++) begin
        bank_issue[k] = issue[k] & block_bank[k][b];
      end
    end
    one_fill_a_bank: assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0(bank_issue));
  end

  no_fill_on_claim: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (fill_bank_used & input_claim) == 4'b0000);

  // A victim is never an entry that the pair in lookup hits. With the fixed schedule (fill chosen at t,
  // written at the end of t+2, every pair looked up before t read by t+2) this is what keeps an entry
  // from being replaced before an earlier pair has read it.
  victim_not_hit: assert property (@(posedge clk) disable iff (rst !== 1'b0) (written & hit_entry) == '0);

  // Repeated blocks were merged in the tags stage, so no two active requests fetch the same block
  for (genvar k = 1; k < 8; k++) begin : g_merge_check
    for (genvar j = 0; j < k; j++) begin : g_earlier
      blocks_merged: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !(lookup_valid && active[j] && active[k] && block_id[j] == block_id[k]));
    end
  end

  every_fill_has_victim: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    slot_used == {|slot_entry[3], |slot_entry[2], |slot_entry[1], |slot_entry[0]});

endmodule
