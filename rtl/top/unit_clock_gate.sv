// Clock gate at the root of the tree for one unit of the top level.
module unit_clock_gate #(
  parameter int TAIL = 1                 // clocks kept after the last active one
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic active,
  output logic gated_clk
);

  logic enable;
  logic held;

  // The unit's registers settle in the clocks after its last event, so the
  // gate stays open that long. It also stays open in reset, since every
  // register behind it resets synchronously.
  if (TAIL > 0) begin : settle
    logic [1:0] tail;

    always_ff @(posedge clk) begin
      if (!rst_n || active) tail <= 2'(TAIL);
      else if (tail != 2'd0) tail <= tail - 2'd1;
    end

    assign held = tail != 2'd0;
  end else begin : no_settle
    assign held = 1'b0;
  end

  assign enable = !rst_n || active || held;

  clock_gate gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

endmodule
