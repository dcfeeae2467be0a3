// Two-result buffer of the tile and its result stream register.
module result_buffer
  import pdec_tile_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // COMMIT
  input  logic                   write_masks,     // correction masks, a clock ahead of the rest
  input  logic                   write,
  input  logic [RESULT_BITS-1:0] result,
  output logic                   room,

  // RESULT STREAM
  output logic                   res_tvalid,
  input  logic                   res_tready,
  output logic [BEAT_BITS-1:0]   res_tdata,
  output logic                   res_tlast
);

  // The masks fill bits 120:0 of the first two beats.
  localparam int MASK_BITS = QUBITS;
  localparam int FIELD_BITS = BEAT_BITS - QUBITS;

  logic [RESULT_BITS-1:0] entry [2];
  logic [MASK_BITS-1:0]   mask_x [2];
  logic [MASK_BITS-1:0]   mask_z [2];
  logic [FIELD_BITS-1:0]  patch_field [2];
  logic [FIELD_BITS-1:0]  status_field [2];
  logic [BEAT_BITS-1:0]   third_beat [2];
  logic [1:0]             full;
  logic                   write_pointer;
  logic                   read_pointer;
  logic [1:0]             beat;
  logic                   advance;
  logic                   last_beat;

  assign room = ~full[write_pointer];
  assign advance = full[read_pointer] & (~res_tvalid | res_tready);
  assign last_beat = beat == 2'd2;

  // ENTRIES
  for (genvar index = 0; index < 2; index++) begin : entries
    always_ff @(posedge clk)
      if (write_masks && write_pointer == 1'(index)) begin
        mask_x[index] <= result[0 +: MASK_BITS];
        mask_z[index] <= result[BEAT_BITS +: MASK_BITS];
      end

    always_ff @(posedge clk)
      if (write && write_pointer == 1'(index)) begin
        patch_field[index] <= result[MASK_BITS +: FIELD_BITS];
        status_field[index] <= result[BEAT_BITS + MASK_BITS +: FIELD_BITS];
        third_beat[index] <= result[2 * BEAT_BITS +: BEAT_BITS];
      end

    assign entry[index] = {third_beat[index], status_field[index], mask_z[index], patch_field[index], mask_x[index]};
  end

  // POINTERS
  always_ff @(posedge clk)
    if (!rst_n) begin
      full <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      beat <= '0;
    end else begin
      for (int index = 0; index < 2; index++)
        full[index] <= (full[index] & ~(advance & last_beat & read_pointer == 1'(index)))
                     | (write & write_pointer == 1'(index));
      if (write)
        write_pointer <= ~write_pointer;
      if (advance) begin
        beat <= last_beat ? 2'd0 : beat + 2'd1;
        if (last_beat)
          read_pointer <= ~read_pointer;
      end
    end

  // STREAM REGISTER
  logic [BEAT_BITS-1:0] head_beat;

  always_comb
    case (beat)
      2'd0:    head_beat = entry[read_pointer][0 +: BEAT_BITS];
      2'd1:    head_beat = entry[read_pointer][BEAT_BITS +: BEAT_BITS];
      default: head_beat = entry[read_pointer][2 * BEAT_BITS +: BEAT_BITS];
    endcase

  always_ff @(posedge clk)
    if (!rst_n)
      res_tvalid <= 1'b0;
    else if (advance)
      res_tvalid <= 1'b1;
    else if (res_tready)
      res_tvalid <= 1'b0;

  always_ff @(posedge clk)
    if (!rst_n) begin
      res_tdata <= '0;
      res_tlast <= 1'b0;
    end else if (advance) begin
      res_tdata <= head_beat;
      res_tlast <= last_beat;
    end

endmodule
