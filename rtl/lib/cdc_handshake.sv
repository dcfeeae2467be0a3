// Four-phase request and acknowledge crossing that carries one word each way.
module cdc_handshake #(
  parameter int REQUEST_WIDTH  = 43,
  parameter int RESPONSE_WIDTH = 33
) (
  // SOURCE SIDE
  input  logic                      source_clk,
  input  logic                      source_rst_n,
  input  logic                      source_start,
  input  logic [REQUEST_WIDTH-1:0]  source_request,
  output logic                      source_idle,
  output logic                      source_done,
  output logic [RESPONSE_WIDTH-1:0] source_response,

  // DESTINATION SIDE
  input  logic                      destination_clk,
  input  logic                      destination_rst_n,
  output logic                      destination_valid,
  output logic [REQUEST_WIDTH-1:0]  destination_request,
  input  logic                      destination_reply,
  input  logic [RESPONSE_WIDTH-1:0] destination_response
);

  logic                      request;
  logic [REQUEST_WIDTH-1:0]  request_word;
  logic [1:0]                settle_count;
  logic                      acknowledge;
  logic                      acknowledge_seen;
  logic                      request_seen;
  logic                      serving;
  logic [RESPONSE_WIDTH-1:0] response_word;

  // SOURCE SIDE

  cdc_sync acknowledge_sync (
    .clk      (source_clk),
    .rst_n    (source_rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  // The acknowledge synchronizer reads 0 for two cycles after a source
  // reset, whatever the far side holds, so no request starts before then.
  always_ff @(posedge source_clk) begin
    if (!source_rst_n) settle_count <= 2'd0;
    else if (settle_count != 2'd2) settle_count <= settle_count + 2'd1;
  end

  assign source_idle = !request && !acknowledge_seen && settle_count == 2'd2;
  assign source_done = request && acknowledge_seen;

  always_ff @(posedge source_clk) begin
    if (!source_rst_n) request <= 1'b0;
    else if (source_start && source_idle) request <= 1'b1;
    else if (source_done) request <= 1'b0;
  end

  always_ff @(posedge source_clk) begin
    if (!source_rst_n) request_word <= '0;
    else if (source_start && source_idle) request_word <= source_request;
  end

  // Stable while the acknowledge is high
  assign source_response = response_word;

  // DESTINATION SIDE

  cdc_sync request_sync (
    .clk      (destination_clk),
    .rst_n    (destination_rst_n),
    .data_in  (request),
    .data_out (request_seen)
  );

  // Stable while the request is high
  assign destination_request = request_word;
  assign destination_valid   = request_seen && !acknowledge && !serving;

  always_ff @(posedge destination_clk) begin
    if (!destination_rst_n) serving <= 1'b0;
    else if (destination_reply) serving <= 1'b0;
    else if (destination_valid) serving <= 1'b1;
  end

  always_ff @(posedge destination_clk) begin
    if (!destination_rst_n) acknowledge <= 1'b0;
    else if (destination_reply) acknowledge <= 1'b1;
    else if (!request_seen) acknowledge <= 1'b0;
  end

  // The response word is left out of the reset. A destination reset can
  // cut an acknowledge that the source has already caught, and the word
  // must still be the reply when the source samples it.
  always_ff @(posedge destination_clk) begin
    if (destination_reply) response_word <= destination_response;
  end

endmodule
