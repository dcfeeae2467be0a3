// Runs the bench unchanged and records the switching of the design under it.
`timescale 1ns/1ps
module activity_tb;

  pdec_tb bench ();

  string dump_file;
  real window_start;
  real window_end;

  // The paced traffic sends its first beat one cycle after the window opens,
  // and the window lasts one round period for each round of the case
  initial begin
    if (!$value$plusargs("activity=%s", dump_file)) dump_file = "activity.vcd";
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
    @(posedge bench.s_axis_tvalid);
    window_start = $realtime - bench.clk_period;
    window_end = window_start + bench.round_total * bench.ROUND_CYCLES * bench.clk_period;
    $display("ACTIVITY window_start_ns %0d", $rtoi(window_start));
    $display("ACTIVITY window_end_ns %0d", $rtoi(window_end));
    if (!$test$plusargs("activity_whole")) begin
      #(window_end - $realtime + bench.clk_period);
      $dumpoff;
    end
  end

  final $display("ACTIVITY run_end_ns %0d", $rtoi($realtime));

endmodule
