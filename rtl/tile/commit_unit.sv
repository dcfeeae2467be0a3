// Result word, write-back words and defect counts of a job.
module commit_unit
  import pdec_tile_pkg::*;
#(
  parameter int D = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // SEQUENCE
  input  logic                   flooding,
  input  logic                   local_rules,
  input  logic                   committing,
  input  logic                   writing,
  input  logic [4:0]             step,
  input  logic [$clog2(D)-1:0]   write_layer,

  // ARRAY
  input  logic [STABILIZERS-1:0] parity [D],
  input  logic [QUBITS-1:0]      erasure [D],
  input  logic [7:0]             round [D],
  input  logic [QUBITS-1:0]      correction_x,
  input  logic [QUBITS-1:0]      correction_z,

  // JOB
  input  logic [6:0]             patch,
  input  logic [7:0]             newest_round,
  input  logic [D-1:0]           valid,
  input  logic                   stale,
  input  logic                   flood_timeout,
  input  logic                   peel_unfinished,

  // RESULTS
  output logic [RESULT_BITS-1:0] result,
  output logic [WORD_BITS-1:0]   writeback_word,
  output logic [8:0]             stat_local,
  output logic [8:0]             stat_flood,
  output logic [6:0]             stat_unpaired,
  output logic                   stat_timeout
);

  // RESULT
  // Layer 0 of a window that holds fewer than D rounds takes the round number it would have had.
  logic [6:0] status;
  logic [7:0] oldest_round;

  assign status = {stale, 4'(valid), peel_unfinished, flood_timeout};
  assign oldest_round = valid[0] ? round[0] : newest_round - 8'(D - 1);

  assign result = {oldest_round, parity[0],
                   status, correction_z,
                   patch, correction_x};

  // WRITE-BACK WORD
  always_comb begin
    writeback_word = {round[D-1], patch, erasure[D-1], parity[D-1]};
    for (int layer = 1; layer < D - 1; layer++)
      if (write_layer == $clog2(D)'(layer))
        writeback_word = {round[layer], patch, erasure[layer], parity[layer]};
  end

  // COUNTS
  // Each layer is counted in the first flood clock (detection events), in the local clock (after
  // the peel) and in the commit clock (residual), in two halves to keep the adder trees short.
  // The sums over the window follow one clock later.
  localparam int HALF = STABILIZERS / 2;

  logic [5:0] half_count [2 * D];
  logic [8:0] count_sum;
  logic [8:0] before_peel;
  logic [8:0] after_peel;
  logic       count;

  assign count = (flooding && step == '0) || local_rules || committing;

  for (genvar half = 0; half < 2 * D; half++) begin : half_counter
    always_ff @(posedge clk)
      if (count)
        half_count[half] <= 6'($countones(parity[half / 2][(half % 2) * HALF +: HALF]));
  end

  always_comb begin
    count_sum = '0;
    for (int half = 0; half < 2 * D; half++)
      count_sum = count_sum + 9'(half_count[half]);
  end

  always_ff @(posedge clk)
    if (flooding && step == 5'd1)
      before_peel <= count_sum;

  always_ff @(posedge clk)
    if (committing)
      after_peel <= count_sum;

  always_ff @(posedge clk)
    if (!rst_n) begin
      stat_local <= '0;
      stat_flood <= '0;
      stat_unpaired <= '0;
      stat_timeout <= 1'b0;
    end else if (writing && step == '0) begin
      stat_local <= after_peel - count_sum;
      stat_flood <= before_peel - after_peel;
      stat_unpaired <= 7'(half_count[0]) + 7'(half_count[1]);
      stat_timeout <= flood_timeout | peel_unfinished;
    end

endmodule
