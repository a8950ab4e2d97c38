// Block requests of a pixel pair: the neighbour blocks of both sites, merged.
module ldc_patch_tags
  import ldc_pkg::*;
(
  input  pair_t            pair,
  output logic [7:0][11:0] block_id,       // {block row mod 64, block column}
  output logic [7:0]       active,         // first request of its block, and not padding
  output logic [27:0]      duplicate_of,   // lower triangle: request k repeats the block of request j
  output logic [27:0]      bank_before,    // lower triangle: request j < k uses the bank of request k
  output logic [7:0][1:0]  sample_column   // column of each request's sample inside its block
);

  logic [7:0][7:0] pixel_column;
  logic [7:0][5:0] block_row;
  logic [7:0][7:0] same_block;
  logic [7:0][7:0] first_of;

  // REQUEST LIST
  // Request 4*site + corner, corner bit 0 selects the right column and bit 1 the lower row, so the
  // requests of a site are p00, p01, p10 and p11 in that order.
  always_comb begin
    for (int site = 0; site < 2; site++) begin
      for (int corner = 0; corner < 4; corner++) begin
        pixel_column[4*site+corner] = corner[0] ? pair.site[site].col_b : pair.site[site].col_a;
        block_row[4*site+corner] = corner[1] ? pair.site[site].row_b[5:0] : pair.site[site].row_a[5:0];
      end
    end

    for (int k = 0; k < 8; k++) begin
      block_id[k] = {block_row[k], pixel_column[k][7:2]};
      sample_column[k] = pixel_column[k][1:0];
    end
  end

  // MERGE REPEATED BLOCKS
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      for (int j = 0; j < 8; j++) begin
        same_block[k][j] = block_id[k] == block_id[j];
      end
    end

    for (int k = 0; k < 8; k++) begin
      for (int j = 0; j < 8; j++) begin
        first_of[k][j] = (j <= k) && same_block[k][j];
        for (int i = 0; i < j; i++) begin
          first_of[k][j] = first_of[k][j] && !same_block[k][i];
        end
      end
      active[k] = first_of[k][k] && !pair.padding;
    end
  end

  // LOWER TRIANGLES
  // Pair (k, j) with j < k sits at bit k*(k-1)/2 + j.
  always_comb begin
    for (int k = 1; k < 8; k++) begin
      for (int j = 0; j < k; j++) begin
        duplicate_of[k*(k-1)/2+j] = first_of[k][j];
        bank_before[k*(k-1)/2+j] = (block_id[k][6] == block_id[j][6]) && (block_id[k][0] == block_id[j][0]);
      end
    end
  end

endmodule
