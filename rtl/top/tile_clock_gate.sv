// Clock gate ahead of one tile that runs only while the tile has work.
module tile_clock_gate (
  input  logic clk,
  input  logic tile_rst_n,
  input  logic scan_en,
  input  logic job_active,
  input  logic result_valid,
  output logic tile_clk
);

  logic enable;
  logic reset_tail;

  // The tile registers its reset once, so the clock runs one cycle longer
  always_ff @(posedge clk) reset_tail <= !tile_rst_n;

  assign enable = !tile_rst_n || reset_tail || job_active || result_valid;

  clock_gate gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (tile_clk)
  );

endmodule
