// Times of the first raw beat and the last RGB beat of a bench run, bound into the block.
module ldc_stream_window (
  input logic clk,
  input logic raw_valid,
  input logic raw_ready,
  input logic rgb_valid,
  input logic rgb_ready
);

  realtime first_raw = -1.0;
  realtime last_rgb = -1.0;
  int      edges = 0;
  int      first_edge = -1;
  int      last_edge = -1;

  always @(posedge clk) begin
    edges++;
    if (raw_valid === 1'b1 && raw_ready === 1'b1 && first_raw < 0.0) begin
      first_raw = $realtime;
      first_edge = edges;
    end
    if (rgb_valid === 1'b1 && rgb_ready === 1'b1) begin
      last_rgb = $realtime;
      last_edge = edges;
    end
  end

  final begin
    $display("STREAM WINDOW from_ns %0.3f to_ns %0.3f core_cycles %0d", first_raw, last_rgb, last_edge - first_edge);
  end

endmodule

bind ldc ldc_stream_window u_stream_window (
  .clk       (clk),
  .raw_valid (raw_valid),
  .raw_ready (raw_ready),
  .rgb_valid (rgb_valid),
  .rgb_ready (rgb_ready)
);
