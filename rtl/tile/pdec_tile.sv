// Hardened predecoder tile: one job at a time, from window load to write-back.
module pdec_tile
  import pdec_tile_pkg::*;
#(
  parameter int D = WINDOW_DEPTH  // 3 or 4
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // JOBS
  input  logic                 job_valid,
  output logic                 job_ready,
  input  logic [6:0]           job_patch,
  input  logic [7:0]           job_round,
  input  logic [2:0]           job_held,
  input  logic [1:0]           job_slot,
  output logic                 job_done,

  // SRAM
  output logic                 mem_req,
  output logic                 mem_we,
  output logic [5:0]           mem_addr,
  output logic [WORD_BITS-1:0] mem_wdata,
  input  logic [WORD_BITS-1:0] mem_rdata,

  // RESULTS
  output logic                 res_tvalid,
  input  logic                 res_tready,
  output logic [BEAT_BITS-1:0] res_tdata,
  output logic                 res_tlast,

  // JOB COUNTS
  output logic                 stat_valid,
  output logic [8:0]           stat_local,
  output logic [8:0]           stat_flood,
  output logic [6:0]           stat_unpaired,
  output logic                 stat_timeout,

  // SCAN
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [1:0]           scan_in,
  output logic [1:0]           scan_out
);

  // Chains are stitched after placement.
  assign scan_out = '0;

  // RESET
  // The reset input comes late from the spine, so it is registered once before it fans out.
  logic reset_n;

  always_ff @(posedge clk)
    reset_n <= rst_n;

  // SEQUENCE
  logic [6:0]           patch;
  logic [7:0]           newest_round;
  logic [2:0]           held;
  logic [1:0]           slot;
  logic                 clear;
  logic                 loading;
  logic                 flooding;
  logic                 peeling;
  logic                 peel_first;
  logic                 local_rules;
  logic                 committing;
  logic                 writing;
  logic [4:0]           step;
  logic                 write_issue;
  logic [$clog2(D)-1:0] write_layer;
  logic                 result_room;
  logic                 flood_changed;
  logic                 peel_finished;
  logic                 flood_timeout;
  logic                 peel_unfinished;

  tile_ctrl #(
    .D (D)
  ) u_ctrl (
    .clk             (clk),
    .rst_n           (reset_n),
    .job_valid       (job_valid),
    .job_ready       (job_ready),
    .job_patch       (job_patch),
    .job_round       (job_round),
    .job_held        (job_held),
    .job_slot        (job_slot),
    .job_done        (job_done),
    .stat_valid      (stat_valid),
    .patch           (patch),
    .newest_round    (newest_round),
    .held            (held),
    .slot            (slot),
    .clear           (clear),
    .loading         (loading),
    .flooding        (flooding),
    .peeling         (peeling),
    .peel_first      (peel_first),
    .local_rules     (local_rules),
    .committing      (committing),
    .writing         (writing),
    .step            (step),
    .write_issue     (write_issue),
    .write_layer     (write_layer),
    .result_room     (result_room),
    .flood_changed   (flood_changed),
    .peel_finished   (peel_finished),
    .flood_timeout   (flood_timeout),
    .peel_unfinished (peel_unfinished)
  );

  // WINDOW
  logic [D-1:0]           load;
  logic [STABILIZERS-1:0] load_events;
  logic [QUBITS-1:0]      load_erasures;
  logic [7:0]             load_round;
  logic [D-1:0]           valid;
  logic                   stale;
  logic [D-2:0]           time_edge;
  logic [WORD_BITS-1:0]   writeback_word;
  logic [STABILIZERS-1:0] parity [D];
  logic [QUBITS-1:0]      erasure [D];
  logic [7:0]             round [D];
  logic [QUBITS-1:0]      correction_x;
  logic [QUBITS-1:0]      correction_z;

  window_loader #(
    .D (D)
  ) u_loader (
    .clk            (clk),
    .rst_n          (reset_n),
    .loading        (loading),
    .step           (step),
    .write_issue    (write_issue),
    .write_layer    (write_layer),
    .patch          (patch),
    .held           (held),
    .slot           (slot),
    .mem_req        (mem_req),
    .mem_we         (mem_we),
    .mem_addr       (mem_addr),
    .mem_wdata      (mem_wdata),
    .mem_rdata      (mem_rdata),
    .round          (round),
    .writeback_word (writeback_word),
    .load           (load),
    .load_events    (load_events),
    .load_erasures  (load_erasures),
    .load_round     (load_round),
    .valid          (valid),
    .stale          (stale),
    .time_edge      (time_edge)
  );

  st_array #(
    .D (D)
  ) u_array (
    .clk           (clk),
    .clear         (clear),
    .load          (load),
    .load_events   (load_events),
    .load_erasures (load_erasures),
    .load_round    (load_round),
    .flood         (flooding),
    .peel          (peeling),
    .peel_first    (peel_first),
    .local_rules   (local_rules),
    .time_edge     (time_edge),
    .flood_changed (flood_changed),
    .peel_finished (peel_finished),
    .parity        (parity),
    .erasure       (erasure),
    .round         (round),
    .correction_x  (correction_x),
    .correction_z  (correction_z)
  );

  // COMMIT
  logic [RESULT_BITS-1:0] result;

  commit_unit #(
    .D (D)
  ) u_commit (
    .clk             (clk),
    .rst_n           (reset_n),
    .flooding        (flooding),
    .local_rules     (local_rules),
    .committing      (committing),
    .writing         (writing),
    .step            (step),
    .write_layer     (write_layer),
    .parity          (parity),
    .erasure         (erasure),
    .round           (round),
    .correction_x    (correction_x),
    .correction_z    (correction_z),
    .patch           (patch),
    .newest_round    (newest_round),
    .valid           (valid),
    .stale           (stale),
    .flood_timeout   (flood_timeout),
    .peel_unfinished (peel_unfinished),
    .result          (result),
    .writeback_word  (writeback_word),
    .stat_local      (stat_local),
    .stat_flood      (stat_flood),
    .stat_unpaired   (stat_unpaired),
    .stat_timeout    (stat_timeout)
  );

  result_buffer u_results (
    .clk         (clk),
    .rst_n       (reset_n),
    .write_masks (local_rules),
    .write       (committing),
    .result      (result),
    .room        (result_room),
    .res_tvalid  (res_tvalid),
    .res_tready  (res_tready),
    .res_tdata   (res_tdata),
    .res_tlast   (res_tlast)
  );

endmodule
