// Ingress skid buffer and the accept, drop or wait decision for each beat.
module axis_ingress #(
  parameter int DEPTH = 3
) (
  input  logic         clk,
  input  logic         unit_clk,             // decision stage, gated at the root
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,

  // STREAM
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         stall,

  // LOOKUP
  input  logic         drain_pick_valid,
  input  logic [6:0]   drain_pick_patch,
  output logic [6:0]   lookup_patch,
  input  logic         lookup_fresh,
  input  logic         lookup_busy,
  input  logic         lookup_enabled,
  input  logic [1:0]   lookup_drain,
  input  logic         lookup_full,
  input  logic [7:0]   lookup_last,
  input  logic [1:0]   lookup_count,
  input  logic [7:0]   buffer_full,

  // ADVANCE
  output logic         advance,
  output logic         advance_drain,
  output logic [6:0]   advance_patch,
  output logic [7:0]   advance_round,
  output logic [1:0]   advance_slot,
  output logic [1:0]   advance_count,
  output logic         advance_full,

  // WRITE WORD
  input  logic         bist_active,
  input  logic         bist_pattern,
  output logic [255:0] write_word,

  // EVENTS
  output logic         dropped,
  output logic         repeated,
  output logic         gapped,
  output logic         active
);

  logic [255:0] head_word;
  logic [255:0] skid_word;
  logic         head_valid;
  logic         skid_valid;
  logic         arrive;
  logic         pop;
  logic         head_free;
  logic         skid_valid_next;
  logic [6:0]   head_patch;
  logic [7:0]   head_round;
  logic         candidate_valid;
  logic         candidate_drain;
  logic [6:0]   candidate_patch;
  logic         ready;
  logic         waiting;
  logic         holds_rounds;
  logic [7:0]   distance;
  logic         stale_round;
  logic         accept;
  logic         drop_disabled;
  logic         drop_repeat;
  logic         issue;
  logic         decided;
  logic         body_kept;
  logic         capture_clk;
  logic         capture_active;

  // CAPTURE CLOCK
  // The skid buffer runs only while a beat is offered or held. Its gate sits
  // beside the pins, since TVALID opens it.
  assign capture_active = s_axis_tvalid || head_valid || skid_valid || !s_axis_tready;

  unit_clock_gate #(
    .TAIL (0)
  ) capture_clock (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .active    (capture_active),
    .gated_clk (capture_clk)
  );

  // SKID BUFFER
  // Both words load on flop-driven enables. A word taken while TVALID is
  // low is never marked valid.
  assign arrive          = s_axis_tvalid && s_axis_tready;
  assign head_free       = !head_valid || pop;
  assign skid_valid_next = head_free ? 1'b0 : skid_valid || arrive;

  always_ff @(posedge capture_clk or negedge port_rst_n) begin
    if (!port_rst_n) s_axis_tready <= 1'b0;
    else s_axis_tready <= rst_n && !skid_valid_next;
  end

  always_ff @(posedge capture_clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      head_valid <= head_free ? skid_valid || arrive : 1'b1;
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge capture_clk) begin
    if (!rst_n) head_word <= '0;
    else if (head_free) head_word <= skid_valid ? skid_word : s_axis_tdata;
  end

  always_ff @(posedge capture_clk) begin
    if (!rst_n) skid_word <= '0;
    else if (s_axis_tready && !head_free) skid_word <= s_axis_tdata;
  end

  assign head_patch = head_word[247:241];
  assign head_round = head_word[255:248];

  // CANDIDATE
  // Drains go ahead of beats. A lookup read in the cycle of a decision, or
  // in the cycle after it while the state is being written, is stale.
  assign lookup_patch = drain_pick_valid ? drain_pick_patch : head_patch;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate_drain <= 1'b0;
      candidate_patch <= '0;
    end else begin
      candidate_valid <= !decided && !advance && (drain_pick_valid || (head_valid && !stall));
      candidate_drain <= drain_pick_valid;
      candidate_patch <= lookup_patch;
    end
  end

  // DECISION
  assign ready        = candidate_valid && lookup_fresh;
  assign waiting      = lookup_busy || lookup_drain != 2'd0;
  assign holds_rounds = lookup_full || lookup_count != 2'd0;
  assign distance     = head_round - lookup_last;
  assign stale_round  = holds_rounds && (distance == 8'd0 || distance[7]);

  assign issue         = ready && candidate_drain && lookup_drain != 2'd0 && !lookup_busy
                      && !buffer_full[candidate_patch[2:0]];
  assign drop_disabled = ready && !candidate_drain && !stall && !waiting && !lookup_enabled;
  assign drop_repeat   = ready && !candidate_drain && !stall && !waiting && lookup_enabled && stale_round;
  assign accept        = ready && !candidate_drain && !stall && !waiting && lookup_enabled && !stale_round
                      && !buffer_full[candidate_patch[2:0]];
  assign decided       = accept || issue || drop_disabled || drop_repeat;

  // An accepted beat leaves the head one cycle later, as its word is
  // copied into the write buffer.
  assign pop = drop_disabled || drop_repeat || (advance && !advance_drain);

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      advance       <= 1'b0;
      advance_drain <= 1'b0;
      dropped       <= 1'b0;
      repeated      <= 1'b0;
      gapped        <= 1'b0;
    end else begin
      advance       <= accept || issue;
      advance_drain <= issue;
      dropped       <= drop_disabled;
      repeated      <= drop_repeat;
      gapped        <= accept && holds_rounds && distance >= 8'd2;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      advance_patch <= '0;
      advance_round <= '0;
      advance_slot  <= '0;
      advance_count <= '0;
      advance_full  <= 1'b0;
    end else if (accept || issue) begin
      advance_patch <= candidate_patch;
      advance_round <= issue ? lookup_last + 8'd1 : head_round;
      advance_slot  <= lookup_count;
      advance_count <= lookup_count + 2'd1;
      advance_full  <= lookup_full || lookup_count == 2'(DEPTH - 1);
    end
  end

  // ACTIVITY
  // The decision stage and the scheduler's lookup copy run while a beat
  // waits or a decision is in flight. Drain picks are added at the top.
  assign active = head_valid || candidate_valid || advance || dropped || repeated || gapped;

  // WRITE WORD
  // One word feeds all eight write buffers. It is zero in reset, so the
  // buffers clear through it, and carries the BIST pattern while BIST runs.
  assign body_kept = rst_n && !advance_drain;

  always_comb begin
    if (bist_active) write_word = {256{bist_pattern}};
    else write_word = {advance_round, advance_patch, head_word[240:0] & {241{body_kept}}};
  end

endmodule
