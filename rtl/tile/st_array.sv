// Space-time array of the window: cells with the lattice wiring, layer words and correction masks.
module st_array
  import pdec_tile_pkg::*;
#(
  parameter int D = 4
) (
  input  logic                   clk,

  // SEQUENCE
  input  logic                   clear,
  input  logic [D-1:0]           load,              // one layer a clock
  input  logic [STABILIZERS-1:0] load_events,
  input  logic [QUBITS-1:0]      load_erasures,
  input  logic [7:0]             load_round,
  input  logic                   flood,
  input  logic                   peel,
  input  logic                   peel_first,
  input  logic                   local_rules,
  input  logic [D-2:0]           time_edge,         // between layers L and L + 1

  // STOP CONDITIONS
  output logic                   flood_changed,     // a newest-layer label moved in the last flood step
  output logic                   peel_finished,     // every newest-layer cell done after this peel clock

  // LAYERS
  output logic [STABILIZERS-1:0] parity [D],
  output logic [QUBITS-1:0]      erasure [D],
  output logic [7:0]             round [D],

  // CORRECTIONS
  // Valid in the local rules clock, when the peel marks are final and the local pairs are formed.
  output logic [QUBITS-1:0]      correction_x,      // marks of the Z graph
  output logic [QUBITS-1:0]      correction_z       // marks of the X graph
);

  // CELL SIGNALS
  // Only the newest layer is flooded and peeled. Every older layer was peeled when it was the
  // newest, and a second flood and peel would leave its parity as it is.
  localparam int NEWEST = D - 1;

  logic [LABEL_BITS-1:0]  label [STABILIZERS];
  logic [3:0]             parent [STABILIZERS];
  logic [STABILIZERS-1:0] adopt;
  logic [STABILIZERS-1:0] order;
  logic [STABILIZERS-1:0] ready_0;
  logic [STABILIZERS-1:0] ready_1;
  logic [STABILIZERS-1:0] ready_2;
  logic [STABILIZERS-1:0] parity_1;
  logic [STABILIZERS-1:0] parity_2;
  logic [STABILIZERS-1:0] marked;
  logic [STABILIZERS-1:0] single [D];
  logic [STABILIZERS-1:0] boundary_pair [D];

  // LAYER WORDS
  // Layer 0 leaves the window and is not written back, so its erasures are not kept.
  for (genvar layer = 0; layer < D; layer++) begin : layer_word
    always_ff @(posedge clk)
      if (load[layer])
        round[layer] <= load_round;

    if (layer > 0) begin : kept
      always_ff @(posedge clk)
        if (load[layer])
          erasure[layer] <= load_erasures;
    end else begin : leaving
      assign erasure[layer] = '0;
    end
  end

  // LABEL ORDER
  // A plaquette and the one two columns east share both their neighbours to the south and to the
  // north, which take the pair as NW and NE or as SW and SE. The pair is compared once.
  for (genvar s = 0; s < STABILIZERS; s++) begin : label_order
    localparam int EAST = stabilizer_at(stabilizer_row(s), stabilizer_column(s) + 2);

    if (EAST >= 0) begin : pair
      assign order[s] = label[s] <= label[EAST];
    end else begin : single_plaquette
      assign order[s] = 1'b1;
    end
  end

  // CELLS
  for (genvar layer = 0; layer < D; layer++) begin : layer_cells
    for (genvar s = 0; s < STABILIZERS; s++) begin : stabilizer
      localparam bit [3:0] NEIGHBOURS = neighbour_mask(s);
      localparam bit [3:0] BOUNDARIES = boundary_mask(s);

      logic [3:0] neighbour_parity;
      logic [3:0] neighbour_single;
      logic [1:0] time_edges;
      logic [1:0] time_parity;
      logic [1:0] time_single;

      for (genvar d = 0; d < 4; d++) begin : direction
        localparam int NEIGHBOUR = neighbour(s, d);

        if (NEIGHBOUR >= 0) begin : linked
          assign neighbour_parity[d] = parity[layer][NEIGHBOUR];
          assign neighbour_single[d] = single[layer][NEIGHBOUR];
        end else begin : unlinked
          assign neighbour_parity[d] = 1'b0;
          assign neighbour_single[d] = 1'b0;
        end
      end

      if (layer > 0) begin : older
        assign time_edges[0] = time_edge[layer - 1];
        assign time_parity[0] = parity[layer - 1][s];
        assign time_single[0] = single[layer - 1][s];
      end else begin : oldest
        assign time_edges[0] = 1'b0;
        assign time_parity[0] = 1'b0;
        assign time_single[0] = 1'b0;
      end

      if (layer < NEWEST) begin : newer
        assign time_edges[1] = time_edge[layer];
        assign time_parity[1] = parity[layer + 1][s];
        assign time_single[1] = single[layer + 1][s];
      end else begin : newest
        assign time_edges[1] = 1'b0;
        assign time_parity[1] = 1'b0;
        assign time_single[1] = 1'b0;
      end

      if (layer < NEWEST) begin : local_cell
        st_local_cell #(
          .NEIGHBOUR (NEIGHBOURS),
          .BOUNDARY  (BOUNDARIES)
        ) u_cell (
          .clk              (clk),
          .load             (load[layer]),
          .load_defect      (load_events[s]),
          .local_rules      (local_rules),
          .neighbour_parity (neighbour_parity),
          .time_edge        (time_edges),
          .time_parity      (time_parity),
          .time_single      (time_single),
          .neighbour_single (neighbour_single),
          .parity           (parity[layer][s]),
          .single           (single[layer][s]),
          .boundary_pair    (boundary_pair[layer][s])
        );
      end else begin : full_cell
        logic [3:0]            erased;
        logic [LABEL_BITS-1:0] neighbour_label [4];
        logic                  north_order;
        logic                  south_order;
        logic [3:0]            neighbour_child;
        logic [3:0]            neighbour_ready_0;
        logic [3:0]            neighbour_ready_1;
        logic [3:0]            neighbour_ready_2;
        logic [3:0]            neighbour_parity_1;
        logic [3:0]            neighbour_parity_2;

        for (genvar d = 0; d < 4; d++) begin : tree_direction
          localparam int NEIGHBOUR = neighbour(s, d);
          localparam int QUBIT = qubit(s, d);

          if (QUBIT >= 0) begin : edge_qubit
            assign erased[d] = erasure[layer][QUBIT];
          end else begin : no_qubit
            assign erased[d] = 1'b0;
          end

          if (NEIGHBOUR >= 0) begin : linked
            assign neighbour_label[d] = label[NEIGHBOUR];
            assign neighbour_child[d] = parent[NEIGHBOUR][3 - d];
            assign neighbour_ready_0[d] = ready_0[NEIGHBOUR];
            assign neighbour_ready_1[d] = ready_1[NEIGHBOUR];
            assign neighbour_ready_2[d] = ready_2[NEIGHBOUR];
            assign neighbour_parity_1[d] = parity_1[NEIGHBOUR];
            assign neighbour_parity_2[d] = parity_2[NEIGHBOUR];
          end else begin : unlinked
            assign neighbour_label[d] = '1;
            assign neighbour_child[d] = 1'b0;
            assign neighbour_ready_0[d] = 1'b1;
            assign neighbour_ready_1[d] = 1'b1;
            assign neighbour_ready_2[d] = 1'b1;
            assign neighbour_parity_1[d] = 1'b0;
            assign neighbour_parity_2[d] = 1'b0;
          end
        end

        if (NEIGHBOURS[0] && NEIGHBOURS[1]) begin : north_pair
          assign north_order = order[neighbour(s, 0)];
        end else begin : north_alone
          assign north_order = 1'b1;
        end

        if (NEIGHBOURS[2] && NEIGHBOURS[3]) begin : south_pair
          assign south_order = order[neighbour(s, 2)];
        end else begin : south_alone
          assign south_order = 1'b1;
        end

        st_cell #(
          .NODE          (node_number(s)),
          .NEIGHBOUR     (NEIGHBOURS),
          .BOUNDARY      (BOUNDARIES),
          .BOUNDARY_RULE (1'b0)
        ) u_cell (
          .clk                (clk),
          .clear              (clear),
          .load               (load[layer]),
          .load_defect        (load_events[s]),
          .flood              (flood),
          .peel               (peel),
          .peel_first         (peel_first),
          .local_rules        (local_rules),
          .erased             (erased),
          .neighbour_label    (neighbour_label),
          .north_order        (north_order),
          .south_order        (south_order),
          .label              (label[s]),
          .adopt              (adopt[s]),
          .parent             (parent[s]),
          .neighbour_child    (neighbour_child),
          .ready_0            (ready_0[s]),
          .ready_1            (ready_1[s]),
          .ready_2            (ready_2[s]),
          .parity_0           (parity[layer][s]),
          .parity_1           (parity_1[s]),
          .parity_2           (parity_2[s]),
          .neighbour_ready_0  (neighbour_ready_0),
          .neighbour_ready_1  (neighbour_ready_1),
          .neighbour_ready_2  (neighbour_ready_2),
          .neighbour_parity_0 (neighbour_parity),
          .neighbour_parity_1 (neighbour_parity_1),
          .neighbour_parity_2 (neighbour_parity_2),
          .marked             (marked[s]),
          .time_edge          (time_edges),
          .time_parity        (time_parity),
          .time_single        (time_single),
          .neighbour_single   (neighbour_single),
          .single             (single[layer][s]),
          .boundary_pair      (boundary_pair[layer][s])
        );
      end
    end
  end

  // FLOOD MOVEMENT
  // One flag a plaquette row keeps the OR of the step short; it is read in the next clock.
  logic [PLAQUETTE_ROWS-1:0] row_changed;

  for (genvar row = 0; row < PLAQUETTE_ROWS; row++) begin : row_flag
    localparam bit [STABILIZERS-1:0] ROW = row_mask(row);

    always_ff @(posedge clk)
      if (flood)
        row_changed[row] <= |(adopt & ROW);
  end

  assign flood_changed = |row_changed;

  // PEEL PROGRESS
  // A cell whose children are all done before the third stage is done after it.
  assign peel_finished = &ready_2;

  // CORRECTION MASKS
  // Each data qubit is one edge of each graph. The local mark of every layer comes from a space
  // pair across the edge or a boundary pair of its end, and the peel mark of the newest layer from
  // the end whose parent is the other. A cell that passed its parity holds none, so the two marks
  // never meet on an edge.
  for (genvar graph = 0; graph < 2; graph++) begin : graph_marks
    for (genvar q = 0; q < QUBITS; q++) begin : edge_mark
      localparam int FIRST = edge_end(q, graph == 1, 0);
      localparam int SECOND = edge_end(q, graph == 1, 1);
      localparam int FIRST_CELL = FIRST / 4;
      localparam int FIRST_DIRECTION = FIRST % 4;

      logic [D-1:0] layer_mark;
      logic [D-1:0] local_mark;
      logic         peel_mark;

      for (genvar layer = 0; layer < D; layer++) begin : layer_edge
        if (SECOND >= 0) begin : inner
          assign local_mark[layer] = single[layer][FIRST_CELL] & single[layer][SECOND / 4];
        end else if (first_boundary(FIRST_CELL) == FIRST_DIRECTION) begin : first_outer
          assign local_mark[layer] = boundary_pair[layer][FIRST_CELL];
        end else begin : outer
          assign local_mark[layer] = 1'b0;
        end
      end

      if (SECOND >= 0) begin : inner_peel
        localparam int SECOND_CELL = SECOND / 4;
        localparam int SECOND_DIRECTION = SECOND % 4;

        assign peel_mark = (marked[FIRST_CELL] & parent[FIRST_CELL][FIRST_DIRECTION])
                         | (marked[SECOND_CELL] & parent[SECOND_CELL][SECOND_DIRECTION]);
      end else begin : outer_peel
        assign peel_mark = marked[FIRST_CELL] & parent[FIRST_CELL][FIRST_DIRECTION];
      end

      assign layer_mark = {local_mark[NEWEST] | peel_mark, local_mark[NEWEST-1:0]};

      if (graph == 1) begin : z_graph
        assign correction_x[q] = ^layer_mark;
      end else begin : x_graph
        assign correction_z[q] = ^layer_mark;
      end
    end
  end

endmodule
