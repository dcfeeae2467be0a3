// Wrapping 32-bit event counters for the tiles and the ingress.
module event_counters (
  input  logic            clk,
  input  logic            free_clk,          // free running, for the event flags and the APB reads
  input  logic            rst_n,
  input  logic            clear,

  // TILE EVENTS
  input  logic [7:0]      stat_valid,
  input  logic [7:0][8:0] stat_local,
  input  logic [7:0][8:0] stat_flood,
  input  logic [7:0][6:0] stat_unpaired,
  input  logic [7:0]      stat_timeout,
  input  logic [7:0]      result_sent,

  // INGRESS EVENTS
  input  logic            dropped,
  input  logic            repeated,
  input  logic            gapped,

  // READ PORT
  input  logic            read_ingress,
  input  logic [2:0]      read_tile,
  input  logic [2:0]      read_field,
  output logic [31:0]     read_data,
  output logic            active
);

  localparam int FIELDS = 5;

  logic [7:0][FIELDS-1:0][31:0] tile_count;
  logic [2:0][31:0]             ingress_count;
  logic [31:0]                  tile_word;
  logic [31:0]                  ingress_word;
  logic [7:0]                   pending;

  // TILE COUNTERS
  // The events are registered on the free-running clock first, since the
  // tile's outputs arrive too late for the unit gate at the root. The tile
  // holds its counts until its next commit, so they are taken a clock after
  // their pulse, and the adders and their clock gates start from flops.
  for (genvar tile = 0; tile < 8; tile++) begin : tile_counters
    logic                   arrived;
    logic                   finished;
    logic                   counted;
    logic                   sent;
    logic [FIELDS-1:1][8:0] step;
    logic [FIELDS-1:0][8:0] addend;
    logic [FIELDS-1:0]      step_valid;

    always_ff @(posedge free_clk) begin
      if (!rst_n) begin
        arrived  <= 1'b0;
        finished <= 1'b0;
      end else begin
        arrived  <= stat_valid[tile];
        finished <= result_sent[tile];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counted <= 1'b0;
        sent    <= 1'b0;
      end else begin
        counted <= arrived;
        sent    <= finished;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        step <= '0;
      end else if (arrived) begin
        step[1] <= stat_local[tile];
        step[2] <= stat_flood[tile];
        step[3] <= {2'b0, stat_unpaired[tile]};
        step[4] <= {8'b0, stat_timeout[tile]};
      end
    end

    assign pending[tile] = arrived || finished || counted || sent;
    assign addend     = {step, 9'd1};
    assign step_valid = {{FIELDS-1{counted}}, sent};

    for (genvar field = 0; field < FIELDS; field++) begin : field_counter
      always_ff @(posedge clk) begin
        if (!rst_n || clear) tile_count[tile][field] <= '0;
        else if (step_valid[field]) tile_count[tile][field] <= tile_count[tile][field] + {23'd0, addend[field]};
      end
    end
  end

  // INGRESS COUNTERS
  for (genvar field = 0; field < 3; field++) begin : ingress_counter
    logic seen;

    assign seen = field == 0 ? dropped : field == 1 ? repeated : gapped;

    always_ff @(posedge clk) begin
      if (!rst_n || clear) ingress_count[field] <= '0;
      else if (seen) ingress_count[field] <= ingress_count[field] + 32'd1;
    end
  end

  // READ PORT
  always_comb begin
    tile_word    = read_field < 3'(FIELDS) ? tile_count[read_tile][read_field] : 32'd0;
    ingress_word = read_field < 3'd3 ? ingress_count[read_field[1:0]] : 32'd0;
  end

  always_ff @(posedge free_clk) begin
    if (!rst_n) read_data <= '0;
    else read_data <= read_ingress ? ingress_word : tile_word;
  end

  // ACTIVITY
  assign active = clear || pending != '0 || dropped || repeated || gapped;

endmodule
