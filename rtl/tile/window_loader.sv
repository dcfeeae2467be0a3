// SRAM port of the tile: window reads, layer unpacking and write-back requests.
module window_loader
  import pdec_tile_pkg::*;
#(
  parameter int D = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // SEQUENCE
  input  logic                   loading,
  input  logic [4:0]             step,
  input  logic                   write_issue,
  input  logic [$clog2(D)-1:0]   write_layer,

  // JOB FIELDS
  input  logic [6:0]             patch,
  input  logic [2:0]             held,
  input  logic [1:0]             slot,

  // SRAM
  output logic                   mem_req,
  output logic                   mem_we,
  output logic [5:0]             mem_addr,
  output logic [WORD_BITS-1:0]   mem_wdata,
  input  logic [WORD_BITS-1:0]   mem_rdata,

  // ARRAY
  input  logic [7:0]             round [D],
  input  logic [WORD_BITS-1:0]   writeback_word,
  output logic [D-1:0]           load,
  output logic [STABILIZERS-1:0] load_events,
  output logic [QUBITS-1:0]      load_erasures,
  output logic [7:0]             load_round,

  // LAYERS
  output logic [D-1:0]           valid,
  output logic                   stale,
  output logic [D-2:0]           time_edge
);

  // Layer L is read in step L, its word is in the port register in step L + 3 and goes into the
  // array at the end of that step.
  localparam int CAPTURE_FIRST = 2;
  localparam int LOAD_FIRST = 3;

  logic                 read_issue;
  logic [1:0]           read_layer;
  logic [1:0]           request_layer;
  logic                 capture;
  logic [WORD_BITS-1:0] word;

  assign read_issue = loading && step < 5'(D);
  assign read_layer = step[1:0];
  assign capture = loading && step >= 5'(CAPTURE_FIRST) && step < 5'(CAPTURE_FIRST + D);

  // SRAM REQUESTS
  // Slot of layer L is the newest slot minus D - 1 - L, modulo 4.
  assign request_layer = read_issue ? read_layer : 2'(write_layer);

  // A layer that is not valid is not written back.
  logic write_valid;

  always_comb begin
    write_valid = valid[D-1];
    for (int layer = 1; layer < D - 1; layer++)
      if (write_layer == $clog2(D)'(layer))
        write_valid = valid[layer];
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      mem_req <= 1'b0;
      mem_we <= 1'b0;
    end else begin
      mem_req <= read_issue | (write_issue & write_valid);
      mem_we <= write_issue & write_valid;
    end

  always_ff @(posedge clk)
    if (!rst_n)
      mem_addr <= '0;
    else if (read_issue || write_issue)
      mem_addr <= {patch[6:3], slot + request_layer - 2'(D - 1)};

  always_ff @(posedge clk)
    if (!rst_n)
      mem_wdata <= '0;
    else if (write_issue)
      mem_wdata <= writeback_word;

  // PORT REGISTER
  always_ff @(posedge clk)
    if (capture)
      word <= mem_rdata;

  // LAYER UNPACKING
  // A layer older than the rounds held, or stale, goes in empty.
  logic [D-1:0] held_layer;
  logic         patch_match;
  logic         layer_valid;
  logic         stale_layer;

  for (genvar layer = 0; layer < D; layer++) begin : layer_load
    assign load[layer] = loading && step == 5'(LOAD_FIRST + layer);
    assign held_layer[layer] = 3'(D - 1 - layer) < held;
  end

  assign patch_match = word[PATCH_LSB +: 7] == patch;
  assign layer_valid = |(load & held_layer) & patch_match;
  assign stale_layer = |(load & held_layer) & ~patch_match;

  assign load_events = layer_valid ? word[STABILIZERS-1:0] : '0;
  assign load_erasures = layer_valid ? word[ERASURE_LSB +: QUBITS] : '0;
  assign load_round = word[ROUND_LSB +: 8];

  for (genvar layer = 0; layer < D; layer++) begin : layer_valid_flag
    always_ff @(posedge clk)
      if (load[layer])
        valid[layer] <= layer_valid;
  end

  always_ff @(posedge clk)
    if (load[0])
      stale <= stale_layer;
    else if (|load)
      stale <= stale | stale_layer;

  // TIME EDGES
  // Layer L - 1 is already in the array when layer L is in the port register.
  for (genvar layer = 1; layer < D; layer++) begin : layer_time_edge
    always_ff @(posedge clk)
      if (load[layer])
        time_edge[layer - 1] <= valid[layer - 1] & layer_valid & (load_round == round[layer - 1] + 8'd1);
  end

endmodule
