// Assertions on the top's clock gates and on the counts that each tile holds.
module pdec_assertions #(
  parameter int TILES = 8,
  parameter int UNITS = 5
) (
  input  logic                    clk,
  input  logic                    core_rst_n,
  input  logic [TILES-1:0]        tile_rst_n,
  input  logic                    scan_en,

  // UNIT GATES
  input  logic [UNITS-1:0]        unit_active,    // 0 to 4: ingress, scheduler, egress, counters, BIST
  input  logic [UNITS-1:0]        unit_clk,
  input  logic [TILES-1:0]        port_load,
  input  logic [TILES-1:0]        buffer_full,
  input  logic                    bist_active,
  input  logic [TILES-1:0]        port_clk,

  // TILES
  input  logic [TILES-1:0]        tile_clk,
  input  logic [TILES-1:0]        job_valid,
  input  logic [TILES-1:0]        job_ready,
  input  logic [TILES-1:0]        job_done,
  input  logic [TILES-1:0]        mem_req,
  input  logic [TILES-1:0]        mem_we,
  input  logic [TILES-1:0]        res_tvalid,
  input  logic [TILES-1:0][8:0]   stat_local,
  input  logic [TILES-1:0][8:0]   stat_flood,
  input  logic [TILES-1:0][6:0]   stat_unpaired,
  input  logic [TILES-1:0]        stat_timeout
);

  // A gate may open a clock or two ahead of the event that a port shows, and
  // may run up to two clocks past its last event. So each edge is judged two
  // clocks late, against events in a window around it. The window is wider
  // than needed, and only absorbs the order in which the simulator sees a gated
  // edge against the free clock.
  localparam int LATE   = 2;
  localparam int WINDOW = LATE + 4;

  // ARMING
  // The checks start once the core has been in reset for four clocks and has
  // left it, since the histories below mean nothing before. The arming flags
  // are the only registers with an initial value, so that a simulation from a
  // random or unknown start never judges the random state of the histories.
  logic [3:0] reset_history = 4'b0;
  logic       armed = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[2:0], !core_rst_n};
    armed         <= core_rst_n && (armed || &reset_history);
  end

  // TILE JOBS
  // A job runs from the edge that accepts it to its done pulse.
  logic [TILES-1:0] running;

  always_ff @(posedge clk)
    for (int t = 0; t < TILES; t++)
      running[t] <= tile_rst_n[t] && (job_valid[t] && job_ready[t] || running[t] && !job_done[t]);

  // GATED EDGES
  // Each gated clock turns a flag over on its edges, and the free clock sees the flag change.
  localparam int GATES = UNITS + 2 * TILES;

  logic [GATES-1:0] gated_clk;
  logic [GATES-1:0] wake;

  assign gated_clk = {tile_clk, port_clk, unit_clk};

  always_comb begin
    wake[UNITS-1:0] = unit_active;
    for (int t = 0; t < TILES; t++) begin
      wake[UNITS + t]         = port_load[t] || buffer_full[t] || mem_req[t] || bist_active;
      wake[UNITS + TILES + t] = !tile_rst_n[t] || job_valid[t] || running[t] || res_tvalid[t];
    end
  end

  for (genvar gate = 0; gate < GATES; gate++) begin : gate_check
    logic          turned;
    logic          turned_seen;
    logic [LATE:0] ran;                  // edges of the last clocks, newest first
    logic [3:0]    quiet;                // clocks since the last event, saturating

    always_ff @(posedge gated_clk[gate])
      turned <= core_rst_n && !turned;

    always_ff @(posedge clk) begin
      turned_seen <= turned;
      ran         <= {ran[LATE-1:0], turned != turned_seen};
      quiet       <= !core_rst_n || scan_en || wake[gate] ? 4'd0 : quiet + 4'(quiet != 4'd15);
    end

    localparam string NAME = gate < UNITS         ? "unit gate"
                           : gate < UNITS + TILES ? "SRAM port gate"
                           :                        "tile gate";
    localparam int    INDEX = gate < UNITS ? gate : (gate - UNITS) % TILES;

    always_ff @(posedge clk)
      assert (armed !== 1'b1 || $isunknown({ran[LATE], quiet}) || !ran[LATE] || quiet <= 4'(WINDOW))
        else $error("%s %0d ran with no event in the %0d clocks around its edge", NAME, INDEX, WINDOW);
  end

  // HELD COUNTS
  // The counters take a tile's counts a clock after its stat_valid, so the
  // tile must change them only at a commit, which starts its write-back.
  for (genvar t = 0; t < TILES; t++) begin : count_check
    logic [25:0]   counts;
    logic [25:0]   counts_seen;
    logic [LATE:0] changed;              // changes of the last clocks, newest first
    logic [3:0]    quiet;                // clocks since the last write or reset, saturating

    assign counts = {stat_local[t], stat_flood[t], stat_unpaired[t], stat_timeout[t]};

    always_ff @(posedge clk) begin
      counts_seen <= counts;
      changed     <= {changed[LATE-1:0], counts != counts_seen};
      quiet       <= !tile_rst_n[t] || mem_req[t] && mem_we[t] ? 4'd0 : quiet + 4'(quiet != 4'd15);
    end

    always_ff @(posedge clk)
      assert (armed !== 1'b1 || $isunknown({changed[LATE], quiet}) || !changed[LATE] || quiet <= 4'(2 * LATE))
        else $error("tile %0d changed its counts with no write-back in the %0d clocks around it", t, 2 * LATE);
  end

endmodule
