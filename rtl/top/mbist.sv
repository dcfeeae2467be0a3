// March C- test of the eight SRAMs in parallel, with a fail flag for each.
module mbist (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic              idle,

  // SCHEDULER
  output logic              stall,
  output logic              drain,

  // SRAM PORTS
  output logic              active,
  output logic              sram_enable,
  output logic              sram_write,
  output logic [5:0]        sram_address,
  output logic              sram_pattern,
  input  logic [7:0][255:0] read_data,

  // STATUS
  output logic              busy,
  output logic              done,
  output logic              pass,
  output logic [7:0]        fail,
  output logic              unit_active
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    SETTLE,
    WAIT_IDLE,
    SETUP,
    RUN,
    FLUSH
  } state_t;

  state_t          state;
  logic [2:0]      wait_count;
  logic [2:0]      element;
  logic            phase;
  logic [5:0]      address;
  logic            descending;
  logic            last_address;
  logic            element_end;
  logic            read_now;
  logic            write_now;
  logic            check;
  logic            expect_one;
  logic            compare;
  logic [7:0][7:0] chunk_fail;

  // SEQUENCE
  assign descending   = element == 3'd3 || element == 3'd4;
  assign last_address = descending ? address == 6'd0 : address == 6'd63;
  assign read_now     = state == RUN && element != 3'd0 && !phase;
  assign write_now    = state == RUN && element != 3'd5 && (phase || element == 3'd0);
  assign element_end  = last_address && (phase || element == 3'd0 || element == 3'd5);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      wait_count <= '0;
      element    <= '0;
      phase      <= 1'b0;
      address    <= '0;
    end else begin
      case (state)
        IDLE:      if (start) state <= DRAIN;
        DRAIN:     begin
                     state      <= SETTLE;
                     wait_count <= '0;
                   end
        SETTLE:    begin
                     wait_count <= wait_count + 3'd1;
                     if (wait_count == 3'd4) state <= WAIT_IDLE;
                   end
        WAIT_IDLE: if (idle) state <= SETUP;
        SETUP:     begin
                     state   <= RUN;
                     element <= '0;
                     phase   <= 1'b0;
                     address <= '0;
                   end
        RUN:       begin
                     if (element == 3'd0 || element == 3'd5 || phase) begin
                       phase <= 1'b0;
                       if (element_end) begin
                         element <= element + 3'd1;
                         address <= element == 3'd2 || element == 3'd3 ? 6'd63 : 6'd0;
                         if (element == 3'd5) begin
                           state      <= FLUSH;
                           wait_count <= '0;
                         end
                       end else begin
                         address <= descending ? address - 6'd1 : address + 6'd1;
                       end
                     end else begin
                       phase <= 1'b1;
                     end
                   end
        FLUSH:     begin
                     wait_count <= wait_count + 3'd1;
                     if (wait_count == 3'd3) state <= IDLE;
                   end
        default:   state <= IDLE;
      endcase
    end
  end

  assign stall  = state != IDLE;
  assign busy   = state != IDLE;
  assign drain  = state == DRAIN;
  assign active = state == SETUP || state == RUN || state == FLUSH;

  assign sram_enable  = read_now || write_now;
  assign sram_write   = write_now;
  assign sram_address = address;
  assign sram_pattern = element[0];

  // CHECK
  // Read data appears in the cycle after the read, and the compare is
  // split over two cycles to keep the 256-bit reduction short.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check      <= 1'b0;
      expect_one <= 1'b0;
    end else begin
      check      <= read_now;
      expect_one <= !element[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare    <= 1'b0;
      chunk_fail <= '0;
    end else begin
      compare <= check;
      if (check) begin
        for (int memory = 0; memory < 8; memory++)
          for (int chunk = 0; chunk < 8; chunk++)
            chunk_fail[memory][chunk] <= expect_one ? !(&read_data[memory][32*chunk +: 32])
                                                    : |read_data[memory][32*chunk +: 32];
      end
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= '0;
      done <= 1'b0;
    end else if (state == IDLE && start) begin
      fail <= '0;
      done <= 1'b0;
    end else begin
      if (compare) begin
        for (int memory = 0; memory < 8; memory++)
          if (|chunk_fail[memory]) fail[memory] <= 1'b1;
      end
      if (state == FLUSH && wait_count == 3'd3) done <= 1'b1;
    end
  end

  assign pass = done && fail == 8'd0;

  // ACTIVITY
  assign unit_active = start || state != IDLE || check || compare;

endmodule
