// APB3 register slave whose registers live in the core clock domain.
module apb_regs (
  // APB SIDE
  input  logic             pclk,
  input  logic             apb_rst_n,
  input  logic             apb_psel,
  input  logic             apb_penable,
  input  logic             apb_pwrite,
  input  logic [11:0]      apb_paddr,
  input  logic [31:0]      apb_pwdata,
  output logic [31:0]      apb_prdata,
  output logic             apb_pready,
  output logic             apb_pslverr,

  // CORE SIDE
  input  logic             clk,
  input  logic             rst_n,
  output logic [127:0]     patch_enable,
  output logic             enable_write,
  output logic             disable_valid,
  output logic [1:0]       disable_group,
  output logic [31:0]      disable_mask,
  output logic             counter_clear,
  output logic             bist_start,
  input  logic             bist_busy,
  input  logic             bist_done,
  input  logic             bist_pass,
  input  logic [7:0]       bist_fail,
  output logic             counter_ingress,
  output logic [2:0]       counter_tile,
  output logic [2:0]       counter_field,
  input  logic [31:0]      counter_data
);

  localparam logic [31:0] IDENTITY = 32'h5044_4543;

  logic        select;
  logic        enable;
  logic        open;
  logic        sent;
  logic        closing;
  logic        bus_write;
  logic [9:0]  bus_address;
  logic [31:0] bus_data;
  logic        pending;
  logic        start;
  logic        source_idle;
  logic        source_done;
  logic [32:0] source_response;
  logic        serve;
  logic        served;
  logic [42:0] request;
  logic        request_write;
  logic [9:0]  word;
  logic [31:0] write_data;
  logic        is_identity;
  logic        is_control;
  logic        is_bist_control;
  logic        is_bist_status;
  logic [6:0]  enable_base;   // first patch of the addressed enable word
  logic        is_enable;
  logic        is_counter;
  logic        writable;
  logic        error;
  logic [31:0] local_value;
  logic        reply;
  logic        reply_counter;
  logic        reply_error;
  logic [31:0] reply_value;
  logic [31:0] response_data;

  // APB INPUT REGISTERS
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      select      <= 1'b0;
      enable      <= 1'b0;
      bus_write   <= 1'b0;
      bus_address <= '0;
      bus_data    <= '0;
    end else begin
      select      <= apb_psel;
      enable      <= apb_penable;
      bus_write   <= apb_pwrite;
      bus_address <= apb_paddr[11:2];
      bus_data    <= apb_pwdata;
    end
  end

  // APB TRANSFER
  // A transfer starts in its access phase, so one whose setup cycle falls
  // while this side leaves reset is still served. The sample taken as
  // PREADY closes a transfer still shows that transfer.
  assign open  = pending || sent || apb_pready || closing;
  assign start = pending || (select && enable && !open);

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      pending <= 1'b0;
      sent    <= 1'b0;
      closing <= 1'b0;
    end else begin
      pending <= start && !source_idle;
      sent    <= (sent || (start && source_idle)) && !source_done;
      closing <= apb_pready;
    end
  end

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) apb_pready <= 1'b0;
    else apb_pready <= source_done;
  end

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      apb_prdata  <= '0;
      apb_pslverr <= 1'b0;
    end else if (source_done) begin
      apb_prdata  <= source_response[31:0];
      apb_pslverr <= source_response[32];
    end
  end

  cdc_handshake #(
    .REQUEST_WIDTH  (43),
    .RESPONSE_WIDTH (33)
  ) crossing (
    .source_clk           (pclk),
    .source_rst_n         (apb_rst_n),
    .source_start         (start),
    .source_request       ({bus_write, bus_address, bus_data}),
    .source_idle          (source_idle),
    .source_done          (source_done),
    .source_response      (source_response),
    .destination_clk      (clk),
    .destination_rst_n    (rst_n),
    .destination_valid    (serve),
    .destination_request  (request),
    .destination_reply    (reply),
    .destination_response ({reply_error, response_data})
  );

  // REQUEST CAPTURE
  // The request is taken into core flops before it is decoded, so no core
  // path starts from the APB side.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      served <= 1'b0;
    end else begin
      served <= serve;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) {request_write, word, write_data} <= '0;
    else if (serve) {request_write, word, write_data} <= request;
  end

  // ADDRESS DECODE
  assign is_identity     = word == 10'h000;
  assign is_control      = word == 10'h001;
  assign is_bist_control = word == 10'h002;
  assign is_bist_status  = word == 10'h003;
  assign is_enable       = word[9:2] == 8'h01;
  assign is_counter      = (word[9:6] == 4'h1 && word[2:0] < 3'd5)
                        || (word[9:2] == 8'h20 && word[1:0] != 2'd3);
  assign writable        = is_control || is_bist_control || is_enable;
  assign error           = request_write ? !writable
                                         : !(writable || is_identity || is_bist_status || is_counter);

  assign enable_base     = {word[1:0], 5'd0};

  assign counter_ingress = word[7];
  assign counter_tile    = word[5:3];
  assign counter_field   = word[7] ? {1'b0, word[1:0]} : word[2:0];

  always_comb begin
    local_value = '0;
    if (is_identity)    local_value = IDENTITY;
    if (is_bist_status) local_value = {16'd0, bist_fail, 5'd0, bist_pass, bist_done, bist_busy};
    if (is_enable)      local_value = patch_enable[enable_base +: 32];
  end

  // REGISTER WRITES
  assign enable_write = served && request_write && is_enable;

  // Each word is written under its own constant index, since a part-select on the left with a
  // variable base was read differently by one of the tools that read this RTL.
  for (genvar group = 0; group < 4; group++) begin : enable_word
    always_ff @(posedge clk) begin
      if (!rst_n) patch_enable[32*group +: 32] <= '0;
      else if (enable_write && word[1:0] == 2'(group)) patch_enable[32*group +: 32] <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disable_valid <= 1'b0;
      counter_clear <= 1'b0;
      bist_start    <= 1'b0;
    end else begin
      disable_valid <= enable_write;
      counter_clear <= served && request_write && is_control && write_data[1];
      bist_start    <= served && request_write && is_bist_control && write_data[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disable_group <= '0;
      disable_mask  <= '0;
    end else if (enable_write) begin
      disable_group <= word[1:0];
      disable_mask  <= patch_enable[enable_base +: 32] & ~write_data;
    end
  end

  // READ REPLY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply         <= 1'b0;
      reply_counter <= 1'b0;
      reply_error   <= 1'b0;
      reply_value   <= '0;
    end else begin
      reply <= served;
      if (served) begin
        reply_counter <= !request_write && !error && is_counter;
        reply_error   <= error;
        reply_value   <= request_write || error ? 32'd0 : local_value;
      end
    end
  end

  assign response_data = reply_counter ? counter_data : reply_value;

endmodule
