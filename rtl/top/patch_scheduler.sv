// Per-patch round state, drains and the job queue of each tile.
module patch_scheduler #(
  parameter int DEPTH = 3
) (
  input  logic             clk,
  input  logic             lookup_clk,       // gated with the ingress decision stage
  input  logic             rst_n,

  // ENABLES AND DRAIN REQUESTS
  input  logic [127:0]     patch_enable,
  input  logic             enable_write,
  input  logic             disable_valid,
  input  logic [1:0]       disable_group,
  input  logic [31:0]      disable_mask,
  input  logic             bist_drain,
  output logic             all_idle,

  // LOOKUP
  input  logic [6:0]       lookup_patch,
  output logic             lookup_fresh,
  output logic             lookup_busy,
  output logic             lookup_enabled,
  output logic [1:0]       lookup_drain,
  output logic             lookup_full,
  output logic [7:0]       lookup_last,
  output logic [1:0]       lookup_count,

  // DRAIN PICK
  input  logic [7:0]       buffer_full,
  output logic             drain_pick_valid,
  output logic [6:0]       drain_pick_patch,

  // ADVANCE
  input  logic             advance,
  input  logic [6:0]       advance_patch,
  input  logic [7:0]       advance_round,
  input  logic [1:0]       advance_count,
  input  logic             advance_full,

  // WRITE DONE
  input  logic [7:0]       write_done,
  input  logic [7:0][3:0]  done_entry,
  input  logic [7:0]       done_drain,

  // JOBS
  output logic [7:0]       job_valid,
  input  logic [7:0]       job_ready,
  output logic [7:0][6:0]  job_patch,
  output logic [7:0][7:0]  job_round,
  output logic [7:0][2:0]  job_held,
  output logic [7:0][1:0]  job_slot,
  input  logic [7:0]       job_done,
  output logic [7:0]       job_active,
  output logic             active
);

  localparam int PATCHES = 128;
  localparam int TILES   = 8;
  localparam int ENTRIES = 16;

  // Rounds held equals the count until it reaches the window depth, so one
  // flag for a full window stands in for it.
  logic [PATCHES-1:0][7:0] last_round;
  logic [PATCHES-1:0][1:0] round_count;
  logic [PATCHES-1:0]      full;
  logic [PATCHES-1:0]      busy;
  logic [PATCHES-1:0][1:0] drain;
  logic [PATCHES-1:0]      drain_ready;

  logic [TILES-1:0]        inflight;
  logic [TILES-1:0][3:0]   inflight_entry;
  logic [TILES-1:0]        inflight_drain;
  logic [TILES-1:0]        finished;

  // PATCH STATE
  for (genvar tile = 0; tile < TILES; tile++) begin : tile_finished
    assign finished[tile] = job_done[tile] && inflight[tile];
  end

  for (genvar patch = 0; patch < PATCHES; patch++) begin : patch_state
    localparam int TILE  = patch % TILES;
    localparam int ENTRY = patch / TILES;

    logic advanced;
    logic done;
    logic drain_done;
    logic emptied;
    logic triggered;
    logic start_drain;

    assign advanced    = advance && advance_patch == 7'(patch);
    assign done        = finished[TILE] && inflight_entry[TILE] == 4'(ENTRY);
    assign drain_done  = done && inflight_drain[TILE];
    assign emptied     = drain_done && drain[patch] == 2'd1;
    assign triggered   = bist_drain
                      || (disable_valid && disable_group == 2'(patch / 32) && disable_mask[patch % 32]);
    assign start_drain = triggered && drain[patch] == 2'd0
                      && (full[patch] || round_count[patch] != 2'd0 || advanced);

    // The advance word is zero in reset, so the last round clears through
    // it. It is left as is after the drains, since it is read only while
    // rounds are held.
    always_ff @(posedge clk) begin
      if (!rst_n || advanced) last_round[patch] <= advance_round;
    end

    always_ff @(posedge clk) begin
      if (!rst_n || emptied) begin
        round_count[patch] <= '0;
        full[patch]        <= 1'b0;
      end else if (advanced) begin
        round_count[patch] <= advance_count;
        full[patch]        <= advance_full;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) busy[patch] <= 1'b0;
      else if (advanced) busy[patch] <= 1'b1;
      else if (done) busy[patch] <= 1'b0;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) drain[patch] <= '0;
      else if (drain_done) drain[patch] <= drain[patch] - 2'd1;
      else if (start_drain) drain[patch] <= 2'(DEPTH - 1);
    end

    assign drain_ready[patch] = drain[patch] != 2'd0 && !busy[patch] && !buffer_full[TILE];
  end

  // LOOKUP
  // The copy runs on the ingress decision clock, so it can be stale while
  // no beat waits. A beat opens that clock a cycle before its decision,
  // which reads the copy afresh. The read is registered. A job that ends in the read cycle is applied to
  // the copy, so a waiting beat is decided in the next cycle. Enable writes
  // and drain requests mark the copy stale instead.
  logic [6:0] read_patch;
  logic [2:0] read_tile;
  logic       read_done;
  logic       read_emptied;

  assign read_patch   = lookup_patch;
  assign read_tile    = read_patch[2:0];
  assign read_done    = finished[read_tile] && inflight_entry[read_tile] == read_patch[6:3];
  assign read_emptied = read_done && inflight_drain[read_tile] && drain[read_patch] == 2'd1;

  always_ff @(posedge lookup_clk) begin
    if (!rst_n) begin
      lookup_fresh   <= 1'b0;
      lookup_busy    <= 1'b0;
      lookup_enabled <= 1'b0;
      lookup_drain   <= '0;
      lookup_full    <= 1'b0;
      lookup_last    <= '0;
      lookup_count   <= '0;
    end else begin
      lookup_fresh   <= !(enable_write || disable_valid || bist_drain);
      lookup_busy    <= busy[read_patch] && !read_done;
      lookup_enabled <= patch_enable[read_patch];
      lookup_drain   <= drain[read_patch] - {1'b0, read_done && inflight_drain[read_tile]};
      lookup_full    <= !read_emptied && full[read_patch];
      lookup_last    <= last_round[read_patch];
      lookup_count   <= read_emptied ? 2'd0 : round_count[read_patch];
    end
  end

  // DRAIN PICK
  logic [TILES-1:0]      group_ready;
  logic [TILES-1:0][3:0] group_first;
  logic [2:0]            first_group;

  always_comb begin
    first_group = '0;
    for (int group = TILES - 1; group >= 0; group--) begin
      group_ready[group] = drain_ready[16*group +: 16] != '0;
      group_first[group] = '0;
      for (int index = 15; index >= 0; index--)
        if (drain_ready[16*group + index]) group_first[group] = 4'(index);
      if (group_ready[group]) first_group = 3'(group);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_pick_valid <= 1'b0;
      drain_pick_patch <= '0;
    end else begin
      drain_pick_valid <= group_ready != '0;
      drain_pick_patch <= {first_group, group_first[first_group]};
    end
  end

  // IDLE
  logic [TILES-1:0] tile_quiet;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_quiet <= '0;
      all_idle   <= 1'b0;
    end else begin
      for (int group = 0; group < TILES; group++) begin
        tile_quiet[group] <= busy[16*group +: 16] == '0 && drain[16*group +: 16] == '0;
      end
      all_idle <= &tile_quiet;
    end
  end

  // JOB QUEUES AND DISPATCH
  logic [TILES-1:0]      push;
  logic [TILES-1:0][4:0] push_word;

  always_ff @(posedge clk) begin
    if (!rst_n) push <= '0;
    else push <= write_done;
  end

  for (genvar tile = 0; tile < TILES; tile++) begin : push_capture
    always_ff @(posedge clk) begin
      if (!rst_n) push_word[tile] <= '0;
      else if (write_done[tile]) push_word[tile] <= {done_entry[tile], done_drain[tile]};
    end
  end

  for (genvar tile = 0; tile < TILES; tile++) begin : tile_queue
    logic [ENTRIES-1:0][4:0] queue;
    logic [3:0]              write_pointer;
    logic [3:0]              read_pointer;
    logic [4:0]              queue_count;
    logic                    pop;
    logic                    accepted;
    logic [3:0]              head_entry;
    logic                    head_drain;
    logic [3:0]              job_entry;
    logic                    job_drain;
    logic [6:0]              head_patch;

    assign pop      = !job_valid[tile] && queue_count != 5'd0;
    assign accepted = job_valid[tile] && job_ready[tile];
    assign {head_entry, head_drain} = queue[read_pointer];
    assign head_patch = {head_entry, 3'(tile)};

    // The push word is zero in reset, so the queue clears through it
    for (genvar slot = 0; slot < ENTRIES; slot++) begin : queue_slot
      always_ff @(posedge clk) begin
        if (!rst_n || (push[tile] && write_pointer == 4'(slot))) queue[slot] <= push_word[tile];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer  <= '0;
        queue_count   <= '0;
      end else begin
        if (push[tile]) write_pointer <= write_pointer + 4'd1;
        if (pop) read_pointer <= read_pointer + 4'd1;
        queue_count <= queue_count + {4'd0, push[tile]} - {4'd0, pop};
      end
    end

    // The patch is busy from its beat to its job_done, so its state is
    // stable while the job waits here.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        job_valid[tile] <= 1'b0;
      end else if (pop) begin
        job_valid[tile] <= 1'b1;
      end else if (accepted) begin
        job_valid[tile] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        job_entry        <= '0;
        job_drain        <= 1'b0;
        job_patch[tile]  <= '0;
        job_round[tile]  <= '0;
        job_held[tile]   <= '0;
        job_slot[tile]   <= '0;
      end else if (pop) begin
        job_entry        <= head_entry;
        job_drain        <= head_drain;
        job_patch[tile]  <= head_patch;
        job_round[tile]  <= last_round[head_patch];
        job_held[tile]   <= full[head_patch] ? 3'(DEPTH) : {1'b0, round_count[head_patch]};
        job_slot[tile]   <= round_count[head_patch] - 2'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        inflight[tile]       <= 1'b0;
        inflight_entry[tile] <= '0;
        inflight_drain[tile] <= 1'b0;
      end else if (accepted) begin
        inflight[tile]       <= 1'b1;
        inflight_entry[tile] <= job_entry;
        inflight_drain[tile] <= job_drain;
      end else if (job_done[tile]) begin
        inflight[tile]       <= 1'b0;
      end
    end

    assign job_active[tile] = push[tile] || job_valid[tile] || inflight[tile] || queue_count != 5'd0;
  end

  // ACTIVITY
  // The state changes only on these events. The idle flags follow two
  // clocks later, so the gate keeps two clocks after the last of them.
  assign active = advance || job_done != '0 || buffer_full != '0 || job_active != '0
               || disable_valid || bist_drain || drain_pick_valid || !all_idle;

endmodule
