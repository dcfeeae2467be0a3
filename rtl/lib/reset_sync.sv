// Reset synchronizer that asserts at once and releases on the clock.
module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic first_qn;
  logic second_qn;

  // Both stages clear together, so the QN outputs read 1 during reset.
  DFFASRHQNx1_ASAP7_75t_R first_stage (
    .QN     (first_qn),
    .D      (1'b1),
    .RESETN (reset_in_n),
    .SETN   (1'b1),
    .CLK    (clk)
  );

  DFFASRHQNx1_ASAP7_75t_R second_stage (
    .QN     (second_qn),
    .D      (~first_qn),
    .RESETN (reset_in_n),
    .SETN   (1'b1),
    .CLK    (clk)
  );

  assign reset_out_n = ~second_qn | test_mode;

endmodule
