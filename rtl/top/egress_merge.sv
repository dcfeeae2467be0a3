// Round-robin merge of whole tile results onto the output stream.
module egress_merge (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 port_rst_n,

  // TILE RESULTS
  input  logic [7:0]           res_tvalid,
  output logic [7:0]           res_tready,
  input  logic [7:0][127:0]    res_tdata,
  input  logic [7:0]           res_tlast,
  output logic [7:0]           result_sent,

  // OUTPUT STREAM
  output logic [127:0]         m_axis_tdata,
  output logic                 m_axis_tvalid,
  output logic                 m_axis_tlast,
  input  logic                 m_axis_tready,
  output logic                 active
);

  logic        granted;
  logic [2:0]  grant;
  logic [2:0]  last_served;
  logic        next_valid;
  logic [2:0]  next_tile;
  logic        beat_in;
  logic        result_end;
  logic [128:0] beat;
  logic [2:0]  base;
  logic        found;
  logic [2:0]  candidate;
  logic        handover;
  logic        grant_valid_next;
  logic [2:0]  grant_next;
  logic [1:0]  skid_count;
  logic [2:0]  occupancy;
  logic [128:0] skid_word [2];
  logic        output_free;
  logic        load_output;
  logic        write_pointer;
  logic        read_pointer;
  logic        departure;
  logic        room;

  // TILE SELECT
  assign beat_in    = res_tvalid[grant] && res_tready[grant];
  assign beat       = {res_tlast[grant], res_tdata[grant]};
  assign result_end = beat_in && res_tlast[grant];

  always_comb begin
    for (int tile = 0; tile < 8; tile++)
      result_sent[tile] = result_end && grant == 3'(tile);
  end

  // NEXT IN TURN
  // The next tile is chosen a cycle ahead, so a new grant follows the last
  // beat of a result without a gap. The choice is dropped in the cycle it is
  // taken, since it was made against the old grant.
  always_comb begin
    base      = granted ? grant : last_served;
    found     = 1'b0;
    candidate = '0;
    for (int step = 8; step >= 1; step--) begin
      if (res_tvalid[base + 3'(step)] && (step != 8 || !granted)) begin
        found     = 1'b1;
        candidate = base + 3'(step);
      end
    end
  end

  assign handover = (result_end || !granted) && next_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_tile  <= '0;
    end else begin
      next_valid <= found && !handover;
      next_tile  <= candidate;
    end
  end

  // GRANT
  always_comb begin
    grant_valid_next = granted;
    grant_next       = grant;
    if (result_end || !granted) begin
      grant_valid_next = next_valid;
      grant_next       = next_tile;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted     <= 1'b0;
      grant       <= '0;
      last_served <= 3'd7;
    end else begin
      granted <= grant_valid_next;
      grant   <= grant_next;
      if (result_end) last_served <= grant;
    end
  end

  // Room for one more beat whatever the sink does next. The beat leaving
  // at this edge counts, so the stream runs at one beat a clock.
  assign departure = m_axis_tvalid && m_axis_tready;
  assign occupancy = {1'b0, skid_count} + {2'b0, m_axis_tvalid} - {2'b0, departure};
  assign room      = occupancy + {2'b0, beat_in} <= 3'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) res_tready <= '0;
    else res_tready <= (grant_valid_next && room) ? 8'(1) << grant_next : 8'd0;
  end

  // SKID BUFFER
  // Every beat passes through the skid buffer, so the sink's ready reaches
  // only the output register and the read side.
  assign output_free = !m_axis_tvalid || m_axis_tready;
  assign load_output = output_free && skid_count != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count    <= '0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      skid_count <= skid_count + {1'b0, beat_in} - {1'b0, load_output};
      if (beat_in) write_pointer <= !write_pointer;
      if (load_output) read_pointer <= !read_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_word[0] <= '0;
      skid_word[1] <= '0;
    end else if (beat_in) begin
      skid_word[write_pointer] <= beat;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) m_axis_tvalid <= 1'b0;
    else if (!rst_n) m_axis_tvalid <= 1'b0;
    else if (output_free) m_axis_tvalid <= skid_count != 2'd0;
  end

  // The data loads whenever the output is free, so the sink's ready is one
  // gate from these enables. Data taken while TVALID stays low is unused.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tdata <= '0;
      m_axis_tlast <= 1'b0;
    end else if (output_free) begin
      {m_axis_tlast, m_axis_tdata} <= skid_word[read_pointer];
    end
  end

  // ACTIVITY
  // With no result offered or held, every register holds except the output
  // data, which takes the idle skid word once. The gate keeps a clock for that.
  assign active = res_tvalid != '0 || res_tready != '0 || granted || next_valid || skid_count != 2'd0
               || m_axis_tvalid;

endmodule
