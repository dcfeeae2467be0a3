// One SRAM with its tile first, a one-word ingress write buffer and BIST access.
module sram_port (
  input  logic         clk,
  input  logic         rst_n,

  // TILE
  input  logic         tile_request,
  input  logic         tile_write,
  input  logic [5:0]   tile_address,
  input  logic [255:0] tile_write_data,
  output logic [255:0] read_data,

  // WRITE BUFFER
  input  logic         load,
  input  logic [5:0]   load_address,
  input  logic         load_drain,
  input  logic [255:0] load_word,
  output logic         buffer_full,
  output logic         write_done,
  output logic [3:0]   done_entry,
  output logic         done_drain,

  // BIST
  input  logic         bist_active,
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic [5:0]   bist_address
);

  logic [5:0]   buffer_address;
  logic         buffer_drain;
  logic [255:0] buffer_word;
  logic         tile_owns;
  logic         chip_enable;
  logic         write_enable;
  logic [5:0]   address;
  logic [255:0] write_data;

  // WRITE BUFFER

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_full    <= 1'b0;
      buffer_address <= '0;
      buffer_drain   <= 1'b0;
    end else if (load) begin
      buffer_full    <= 1'b1;
      buffer_address <= load_address;
      buffer_drain   <= load_drain;
    end else if (write_done) begin
      buffer_full    <= 1'b0;
    end
  end

  // The shared load word is zero in reset and holds the BIST pattern while
  // BIST runs, so the buffer needs no logic of its own.
  always_ff @(posedge clk) begin
    if (!rst_n || load || bist_active) buffer_word <= load_word;
  end

  assign write_done = buffer_full && !tile_request && !bist_active;
  assign done_entry = buffer_address[5:2];
  assign done_drain = buffer_drain;

  // ARBITER
  assign tile_owns = tile_request && !bist_active;

  always_comb begin
    if (bist_active) begin
      chip_enable  = bist_enable;
      write_enable = bist_write;
      address      = bist_address;
    end else if (tile_request) begin
      chip_enable  = 1'b1;
      write_enable = tile_write;
      address      = tile_address;
    end else begin
      chip_enable  = buffer_full;
      write_enable = 1'b1;
      address      = buffer_address;
    end
  end

  assign write_data = tile_owns ? tile_write_data : buffer_word;

  // MEMORY
  sram_64x256 memory (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (read_data)
  );

endmodule
