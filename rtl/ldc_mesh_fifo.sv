// Shift FIFO of per-cell horizontal steps between the interpolator and the stepper.
module ldc_mesh_fifo #(
  parameter int DEPTH = 11,
  parameter int WIDTH = 100
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,      // step of the stepper's current cell
  output logic [WIDTH-1:0] second     // step of the cell after it
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [COUNT_BITS-1:0] count;
  logic [WIDTH-1:0]      entry [DEPTH];

  // OCCUPANCY
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // ENTRIES
  // An entry takes its successor while one is held behind it, else the pushed word, so the
  // late pop reaches only the clock-gate enables.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic             held_behind;
    logic             enable;
    logic [WIDTH-1:0] entry_next;
    logic [WIDTH-1:0] entry_value;

    assign held_behind = COUNT_BITS'(i + 1) < count;
    assign enable = pop ? (held_behind || (push && COUNT_BITS'(i + 1) == count)) :
                          (push && COUNT_BITS'(i) == count);

    if (i == DEPTH - 1) begin : g_last
      assign entry_next = push_data;
    end else begin : g_inner
      assign entry_next = held_behind ? entry[i+1] : push_data;
    end

    ldc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_value <= entry_next;
    end

    assign entry[i] = entry_value;
  end

  assign head = entry[0];
  assign second = entry[1];

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && !pop && count == COUNT_BITS'(DEPTH)))
        else $error("step FIFO overflow");
      assert (!(pop && count == '0))
        else $error("step FIFO underflow");
    end
  end

endmodule
