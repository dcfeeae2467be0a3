// One stabilizer of one window layer: flood label, tree pointer, peel and local pairing.
module st_cell
  import pdec_tile_pkg::*;
#(
  parameter int NODE = 1,                   // own label
  parameter bit [3:0] NEIGHBOUR = 4'b0000,  // neighbour cell by direction
  parameter bit [3:0] BOUNDARY = 4'b0000,   // boundary edge by direction
  parameter bit BOUNDARY_RULE = 1'b1        // boundary pairs allowed in this layer
) (
  input  logic                  clk,

  // SEQUENCE
  input  logic                  clear,
  input  logic                  load,
  input  logic                  load_defect,
  input  logic                  flood,
  input  logic                  peel,
  input  logic                  peel_first,
  input  logic                  local_rules,

  // FLOOD
  input  logic [3:0]            erased,
  input  logic [LABEL_BITS-1:0] neighbour_label [4],
  input  logic                  north_order,      // NW label not above NE label
  input  logic                  south_order,      // SW label not above SE label
  output logic [LABEL_BITS-1:0] label,
  output logic                  adopt,

  // TREE
  output logic [3:0]            parent,           // one-hot direction, zero for a root
  input  logic [3:0]            neighbour_child,  // the neighbour's parent is this cell

  // PEEL
  output logic                  ready_0,          // every child done, by peel stage
  output logic                  ready_1,
  output logic                  ready_2,
  output logic                  parity_0,
  output logic                  parity_1,
  output logic                  parity_2,
  input  logic [3:0]            neighbour_ready_0,
  input  logic [3:0]            neighbour_ready_1,
  input  logic [3:0]            neighbour_ready_2,
  input  logic [3:0]            neighbour_parity_0,
  input  logic [3:0]            neighbour_parity_1,
  input  logic [3:0]            neighbour_parity_2,
  output logic                  marked,           // parity passed over the parent edge

  // LOCAL RULES
  input  logic [1:0]            time_edge,        // to the older and the newer layer
  input  logic [1:0]            time_parity,
  input  logic [1:0]            time_single,
  input  logic [3:0]            neighbour_single,
  output logic                  single,
  output logic                  boundary_pair
);

  logic parity;
  logic ready;

  // FLOOD STEP
  // An erased boundary edge offers 0, which beats every label in the first step, so such a cell
  // takes the boundary then and never changes again; its neighbour offers are ignored.
  logic [3:0]            offer;
  logic [3:0]            boundary_offer;
  logic                  north_first;
  logic                  south_first;
  logic                  north_wins;
  logic [LABEL_BITS-1:0] north_label;
  logic [LABEL_BITS-1:0] south_label;
  logic [LABEL_BITS-1:0] best_label;
  logic [3:0]            best_direction;
  logic [3:0]            boundary_direction;
  logic [3:0]            next_parent;

  assign offer = erased & NEIGHBOUR;
  assign boundary_offer = erased & BOUNDARY;

  assign north_first = offer[0] & (~offer[1] | north_order);
  assign south_first = offer[2] & (~offer[3] | south_order);
  assign north_label = north_first ? neighbour_label[0] : neighbour_label[1];
  assign south_label = south_first ? neighbour_label[2] : neighbour_label[3];
  assign north_wins = (|offer[1:0]) & (~|offer[3:2] | north_label <= south_label);
  assign best_label = north_wins ? north_label : south_label;
  assign best_direction = north_wins ? {2'b00, ~north_first, north_first}
                                     : {~south_first, south_first, 2'b00};

  assign boundary_direction = boundary_offer & ~(boundary_offer - 4'd1);

  always_comb begin
    if (|boundary_offer) begin
      adopt = label != '0;
      next_parent = boundary_direction;
    end else begin
      adopt = (|offer) & (best_label < label);
      next_parent = best_direction;
    end
  end

  // A label never rises above the own number, so only the bits that number needs are stored.
  localparam int OWN_BITS = $clog2(NODE + 1);
  localparam bit [3:0] EDGE = NEIGHBOUR | BOUNDARY;

  logic [OWN_BITS-1:0] own_label;
  logic [OWN_BITS-1:0] next_label;

  assign next_label = |boundary_offer ? '0 : best_label[OWN_BITS-1:0];

  always_ff @(posedge clk)
    if (clear || (flood && adopt))
      own_label <= clear ? OWN_BITS'(NODE) : next_label;

  assign label = LABEL_BITS'(own_label);

  for (genvar d = 0; d < 4; d++) begin : direction
    if (EDGE[d]) begin : edge_pointer
      logic pointer;

      always_ff @(posedge clk)
        if (clear || (flood && adopt))
          pointer <= ~clear & next_parent[d];

      assign parent[d] = pointer;
    end else begin : no_edge
      assign parent[d] = 1'b0;
    end
  end

  // PEEL LEVELS
  // ready_k is set when every child is done after the levels before stage k, so the cell is done
  // after stage k and hands its parity up in that stage. A done cell with a parent holds no parity.
  logic       has_parent;
  logic       no_child;
  logic [3:0] child;
  logic       ready_3;
  logic       parity_3;
  logic       give_1;
  logic       give_2;
  logic       give_3;

  assign has_parent = |parent;
  assign child = neighbour_child & NEIGHBOUR;
  assign no_child = ~|child;

  assign ready_0 = peel_first ? no_child : ready;
  assign parity_0 = parity;

  assign ready_1 = &(~child | neighbour_ready_0);
  assign give_1 = ready_0 & parity_0 & has_parent;
  assign parity_1 = (parity_0 & ~(ready_0 & has_parent)) ^ (^(child & neighbour_ready_0 & neighbour_parity_0));

  assign ready_2 = &(~child | neighbour_ready_1);
  assign give_2 = ready_1 & parity_1 & has_parent;
  assign parity_2 = (parity_1 & ~(ready_1 & has_parent)) ^ (^(child & neighbour_ready_1 & neighbour_parity_1));

  assign ready_3 = &(~child | neighbour_ready_2);
  assign give_3 = ready_2 & parity_2 & has_parent;
  assign parity_3 = (parity_2 & ~(ready_2 & has_parent)) ^ (^(child & neighbour_ready_2 & neighbour_parity_2));

  always_ff @(posedge clk)
    if (peel)
      ready <= ready_3;

  always_ff @(posedge clk)
    if (clear || peel)
      marked <= ~clear & (marked | give_1 | give_2 | give_3);

  // LOCAL RULES
  logic [5:0] around;
  logic       seen_one;
  logic       seen_two;
  logic       paired;

  assign around = {time_edge & time_parity, neighbour_parity_0 & NEIGHBOUR};

  always_comb begin
    seen_one = 1'b0;
    seen_two = 1'b0;
    for (int i = 0; i < 6; i++) begin
      seen_two = seen_two | (seen_one & around[i]);
      seen_one = seen_one | around[i];
    end
  end

  assign single = parity & seen_one & ~seen_two;
  assign boundary_pair = parity & ~seen_one & (|BOUNDARY) & BOUNDARY_RULE;
  assign paired = (single & ((|(neighbour_single & NEIGHBOUR)) | (|(time_single & time_edge)))) | boundary_pair;

  // PARITY
  always_ff @(posedge clk)
    if (load || peel || local_rules)
      parity <= (load & load_defect) | (peel & parity_3) | (local_rules & parity & ~paired);

endmodule
