// Reset synchronizer: an active-low port reset becomes an active-high synchronous reset of one clock domain.
module ldc_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_sync
);

  logic stage1;
  logic stage2;

  // Assertion and release both pass two flops, so the port reset must be held for at least four cycles
  always_ff @(posedge clk) begin
    stage1 <= rst_n_async;
    stage2 <= stage1;
  end

  assign rst_sync = ~stage2;

endmodule
