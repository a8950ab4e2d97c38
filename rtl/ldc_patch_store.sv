// Data of the patch entries: flops behind one clock gate per entry, the fill write and eight sample read ports.
module ldc_patch_store #(
  parameter int ENTRIES = 12
) (
  input  logic                     clk,
  input  logic                     scan_en,

  // FILL WRITE
  input  logic [3:0][ENTRIES-1:0]  write_entry,    // per bank, one-hot: entry written at the end of this cycle
  input  logic [3:0][95:0]         fill_data,

  // SAMPLE READ
  input  logic                     read_odd_row,
  input  logic [7:0][ENTRIES-1:0]  read_entry,     // per port, one-hot
  input  logic [7:0][3:0]          read_column,    // per port, one-hot
  output logic [7:0][11:0]         read_sample
);

  logic [ENTRIES-1:0][95:0] entry_data;
  logic [ENTRIES-1:0][95:0] entry_next;
  logic [ENTRIES-1:0]       entry_write;
  logic [ENTRIES-1:0]       entry_clk;
  logic [ENTRIES-1:0][47:0] entry_row;

  // ENTRIES
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    always_comb begin
      entry_write[e] = 1'b0;
      entry_next[e] = '0;
      for (int b = 0; b < 4; b++) begin
        entry_write[e] = entry_write[e] | write_entry[b][e];
        entry_next[e] = entry_next[e] | ({96{write_entry[b][e]}} & fill_data[b]);
      end
    end

    ldc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_write[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [95:0] data;

    always_ff @(posedge entry_clk[e]) begin
      data <= entry_next[e];
    end

    assign entry_data[e] = data;
  end

  // ROW OF THE PAIR
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_row[e] = read_odd_row ? entry_data[e][95:48] : entry_data[e][47:0];
    end
  end

  // READ PORTS
  always_comb begin
    for (int port = 0; port < 8; port++) begin
      read_sample[port] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        for (int column = 0; column < 4; column++) begin
          read_sample[port] = read_sample[port]
                            | ({12{read_entry[port][e] & read_column[port][column]}} & entry_row[e][12*column+:12]);
        end
      end
    end
  end

endmodule
