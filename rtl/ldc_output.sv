// Output FIFO and the registered rgb_ handshake, returning one credit per transferred beat.
module ldc_output
  import ldc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // RGB BEATS FROM SHARPENING
  input  logic        in_valid,
  input  rgb_beat_t   in,

  // RGB OUTPUT
  output logic        rgb_valid,
  input  logic        rgb_ready,
  output logic [71:0] rgb_data,
  output logic        rgb_sos,
  output logic        rgb_eol,

  // CREDITS TO THE LOOKUP
  output logic        credit_return
);

  localparam int POINTER_BITS = $clog2(OUTPUT_DEPTH);

  // FIFO
  // Credits bound the beats in flight to OUTPUT_DEPTH, so a write never finds the FIFO full. The
  // pointers carry one extra bit to tell full from empty.
  wire rgb_beat_t          entry [OUTPUT_DEPTH];
  logic [POINTER_BITS:0]   write_pointer;
  logic [POINTER_BITS:0]   read_pointer;
  logic                    empty;
  logic                    full;
  logic                    pop;

  assign empty = write_pointer == read_pointer;
  assign full = write_pointer == {!read_pointer[POINTER_BITS], read_pointer[POINTER_BITS-1:0]};

  // One clock gate per entry in place of a hold mux on each of its flops
  for (genvar index = 0; index < OUTPUT_DEPTH; index++) begin : g_entry
    logic      entry_clk;
    rgb_beat_t stored;

    ldc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (in_valid && write_pointer[POINTER_BITS-1:0] == POINTER_BITS'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= in;
    end

    assign entry[index] = stored;
  end

  // rgb_ready goes only to the hold mux and the pop
  assign pop = !empty & (!rgb_valid | rgb_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (in_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // OUTPUT REGISTER
  // The register holds while rgb_valid is high and rgb_ready low, and takes the FIFO head otherwise.
  always_ff @(posedge clk) begin
    if (rst) begin
      rgb_valid <= 1'b0;
    end else begin
      rgb_valid <= !empty | (rgb_valid & !rgb_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      rgb_data <= entry[read_pointer[POINTER_BITS-1:0]].data;
    end
  end

  // The flags are control outputs, so they take a known value in reset
  always_ff @(posedge clk) begin
    if (rst) begin
      rgb_sos <= 1'b0;
      rgb_eol <= 1'b0;
    end else if (pop) begin
      rgb_sos <= entry[read_pointer[POINTER_BITS-1:0]].sos;
      rgb_eol <= entry[read_pointer[POINTER_BITS-1:0]].eol;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= rgb_valid & rgb_ready;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst && in_valid) begin
      assert (!full || pop)
        else $error("output FIFO written while full");
    end
  end

endmodule
