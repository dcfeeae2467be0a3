// One stabilizer of an older window layer: defect parity and local pairing.
module st_local_cell
  import pdec_tile_pkg::*;
#(
  parameter bit [3:0] NEIGHBOUR = 4'b0000,  // neighbour cell by direction
  parameter bit [3:0] BOUNDARY = 4'b0000    // boundary edge by direction
) (
  input  logic       clk,

  // SEQUENCE
  input  logic       load,
  input  logic       load_defect,
  input  logic       local_rules,

  // LOCAL RULES
  input  logic [3:0] neighbour_parity,
  input  logic [1:0] time_edge,         // to the older and the newer layer
  input  logic [1:0] time_parity,
  input  logic [1:0] time_single,
  input  logic [3:0] neighbour_single,
  output logic       parity,
  output logic       single,
  output logic       boundary_pair
);

  // NEIGHBOUR COUNT
  logic [5:0] around;
  logic       seen_one;
  logic       seen_two;
  logic       paired;

  assign around = {time_edge & time_parity, neighbour_parity & NEIGHBOUR};

  always_comb begin
    seen_one = 1'b0;
    seen_two = 1'b0;
    for (int i = 0; i < 6; i++) begin
      seen_two = seen_two | (seen_one & around[i]);
      seen_one = seen_one | around[i];
    end
  end

  // PAIRS
  assign single = parity & seen_one & ~seen_two;
  assign boundary_pair = parity & ~seen_one & (|BOUNDARY);
  assign paired = (single & ((|(neighbour_single & NEIGHBOUR)) | (|(time_single & time_edge)))) | boundary_pair;

  // PARITY
  always_ff @(posedge clk)
    if (load || local_rules)
      parity <= load ? load_defect : parity & ~paired;

endmodule
