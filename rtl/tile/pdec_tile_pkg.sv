// Sizes, word fields and lattice functions of the predecoder tile.
package pdec_tile_pkg;

  // SIZES
  localparam int WINDOW_DEPTH = 3;  // layers a job decodes
  localparam int STABILIZERS = 120;
  localparam int QUBITS = 121;
  localparam int PLAQUETTE_ROWS = 12;
  localparam int LABEL_BITS = 6;
  localparam int FLOOD_STEPS = 24;
  localparam int PEEL_CLOCKS = 8;
  localparam int WORD_BITS = 256;
  localparam int BEAT_BITS = 128;
  localparam int RESULT_BITS = 3 * BEAT_BITS;

  // SRAM WORD
  localparam int ERASURE_LSB = 120;
  localparam int PATCH_LSB = 241;
  localparam int ROUND_LSB = 248;

  // GRAPHS
  localparam bit X_GRAPH = 1'b0;
  localparam bit Z_GRAPH = 1'b1;

  // DIRECTIONS
  // Index d carries the direction code d + 1: NW, NE, SW, SE.
  // The opposite of d is 3 - d.
  function automatic int row_step(int direction);
    return direction < 2 ? -1 : 1;
  endfunction

  function automatic int column_step(int direction);
    return direction % 2 == 0 ? -1 : 1;
  endfunction

  // PLAQUETTES
  function automatic bit plaquette_used(int row, int column);
    if (row < 0 || row > 11 || column < 0 || column > 11)
      return 1'b0;
    if (row >= 1 && row <= 10 && column >= 1 && column <= 10)
      return 1'b1;
    if ((row == 0 || row == 11) && column >= 1 && column <= 10)
      return (row + column) % 2 == 0;
    if ((column == 0 || column == 11) && row >= 1 && row <= 10)
      return (row + column) % 2 == 1;
    return 1'b0;
  endfunction

  // Row 0 holds five X plaquettes, rows 1 to 10 eleven plaquettes each and row 11 five X plaquettes
  function automatic int stabilizer_at(int row, int column);
    if (!plaquette_used(row, column))
      return -1;
    if (row == 0)
      return (column - 2) / 2;
    if (row == 11)
      return 115 + (column - 1) / 2;
    return 5 + 11 * (row - 1) + (row % 2 == 1 ? column : column - 1);
  endfunction

  function automatic int stabilizer_row(int stabilizer);
    if (stabilizer < 5)
      return 0;
    if (stabilizer >= 115)
      return 11;
    return 1 + (stabilizer - 5) / 11;
  endfunction

  function automatic int stabilizer_column(int stabilizer);
    int row;
    row = stabilizer_row(stabilizer);
    if (row == 0)
      return 2 + 2 * stabilizer;
    if (row == 11)
      return 1 + 2 * (stabilizer - 115);
    return (stabilizer - 5) % 11 + (row % 2 == 1 ? 0 : 1);
  endfunction

  function automatic bit stabilizer_graph(int stabilizer);
    return (stabilizer_row(stabilizer) + stabilizer_column(stabilizer)) % 2 == 1 ? Z_GRAPH : X_GRAPH;
  endfunction

  // Own number of a stabilizer in its graph, 1 to 60 in row-major order
  function automatic int node_number(int stabilizer);
    int number;
    number = 0;
    for (int s = 0; s <= stabilizer; s++)
      if (stabilizer_graph(s) == stabilizer_graph(stabilizer))
        number++;
    return number;
  endfunction

  // EDGES
  function automatic int neighbour(int stabilizer, int direction);
    return stabilizer_at(stabilizer_row(stabilizer) + row_step(direction),
                         stabilizer_column(stabilizer) + column_step(direction));
  endfunction

  // Data qubit crossed by an edge, -1 where there is none
  function automatic int qubit(int stabilizer, int direction);
    int row;
    int column;
    row = stabilizer_row(stabilizer) - (direction < 2 ? 1 : 0);
    column = stabilizer_column(stabilizer) - (direction % 2 == 0 ? 1 : 0);
    if (row < 0 || row > 10 || column < 0 || column > 10)
      return -1;
    return 11 * row + column;
  endfunction

  function automatic bit boundary_edge(int stabilizer, int direction);
    return qubit(stabilizer, direction) >= 0 && neighbour(stabilizer, direction) < 0;
  endfunction

  function automatic bit [3:0] neighbour_mask(int stabilizer);
    bit [3:0] mask;
    for (int d = 0; d < 4; d++)
      mask[d] = neighbour(stabilizer, d) >= 0;
    return mask;
  endfunction

  function automatic bit [3:0] boundary_mask(int stabilizer);
    bit [3:0] mask;
    for (int d = 0; d < 4; d++)
      mask[d] = boundary_edge(stabilizer, d);
    return mask;
  endfunction

  // Boundary edge of lowest direction code, -1 where there is none
  function automatic int first_boundary(int stabilizer);
    for (int d = 0; d < 4; d++)
      if (boundary_edge(stabilizer, d))
        return d;
    return -1;
  endfunction

  // End of the edge of a qubit in one graph, as 4 * stabilizer + direction; -1 past the last end
  function automatic int edge_end(int qubit_index, bit graph, int which);
    int row;
    int column;
    int ends [2];
    int found;
    row = qubit_index / 11;
    column = qubit_index % 11;
    if (((row + column) % 2 == 1) == (graph == Z_GRAPH)) begin
      ends[0] = stabilizer_at(row, column) >= 0 ? 4 * stabilizer_at(row, column) + 3 : -1;
      ends[1] = stabilizer_at(row + 1, column + 1) >= 0 ? 4 * stabilizer_at(row + 1, column + 1) : -1;
    end else begin
      ends[0] = stabilizer_at(row, column + 1) >= 0 ? 4 * stabilizer_at(row, column + 1) + 2 : -1;
      ends[1] = stabilizer_at(row + 1, column) >= 0 ? 4 * stabilizer_at(row + 1, column) + 1 : -1;
    end
    found = 0;
    for (int k = 0; k < 2; k++)
      if (ends[k] >= 0) begin
        if (found == which)
          return ends[k];
        found++;
      end
    return -1;
  endfunction

  // Stabilizers of one plaquette row
  function automatic bit [STABILIZERS-1:0] row_mask(int row);
    bit [STABILIZERS-1:0] mask;
    for (int s = 0; s < STABILIZERS; s++)
      mask[s] = stabilizer_row(s) == row;
    return mask;
  endfunction

endpackage
