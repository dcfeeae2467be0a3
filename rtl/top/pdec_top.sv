// Top level of the predecoder around its eight tiles and their SRAMs.
module pdec_top (
  input  logic         clk,
  input  logic         rst_n,

  // INGRESS STREAM
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  // RESULT STREAM
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  // APB
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [17:0]  scan_in,
  output logic [17:0]  scan_out
);

  localparam int TILES = 8;
  localparam int DEPTH = pdec_tile_pkg::WINDOW_DEPTH;

  // RESETS
  logic                 core_port_rst_n;
  logic                 core_rst_early_n;
  logic                 core_rst_n;
  logic [TILES-1:0]     tile_rst_n;
  logic                 apb_rst_n;

  // LOOKUP AND ADVANCE
  logic [6:0]           lookup_patch;
  logic                 lookup_fresh;
  logic                 lookup_busy;
  logic                 lookup_enabled;
  logic [1:0]           lookup_drain;
  logic                 lookup_full;
  logic [7:0]           lookup_last;
  logic [1:0]           lookup_count;
  logic                 drain_pick_valid;
  logic [6:0]           drain_pick_patch;
  logic                 advance;
  logic                 advance_drain;
  logic [6:0]           advance_patch;
  logic [7:0]           advance_round;
  logic [1:0]           advance_slot;
  logic [1:0]           advance_count;
  logic                 advance_full;
  logic [255:0]         write_word;
  logic                 dropped;
  logic                 repeated;
  logic                 gapped;

  // REGISTERS
  logic [127:0]         patch_enable;
  logic                 enable_write;
  logic                 disable_valid;
  logic [1:0]           disable_group;
  logic [31:0]          disable_mask;
  logic                 counter_clear;
  logic                 counter_ingress;
  logic [2:0]           counter_tile;
  logic [2:0]           counter_field;
  logic [31:0]          counter_data;

  // BIST
  logic                 bist_start;
  logic                 bist_stall;
  logic                 bist_drain;
  logic                 bist_active;
  logic                 bist_enable;
  logic                 bist_write;
  logic [5:0]           bist_address;
  logic                 bist_pattern;
  logic                 bist_busy;
  logic                 bist_done;
  logic                 bist_pass;
  logic [7:0]           bist_fail;
  logic                 all_idle;

  // UNIT CLOCKS
  logic                    ingress_clk;
  logic                    scheduler_clk;
  logic                    egress_clk;
  logic                    counter_clk;
  logic                    bist_clk;
  logic [TILES-1:0]        port_clk;
  logic                    ingress_active;
  logic                    scheduler_active;
  logic                    egress_active;
  logic                    counter_active;
  logic                    bist_unit_active;
  logic [TILES-1:0]        port_load;

  // SRAM PORTS
  logic [TILES-1:0]        buffer_full;
  logic [TILES-1:0]        write_done;
  logic [TILES-1:0][3:0]   done_entry;
  logic [TILES-1:0]        done_drain;
  logic [TILES-1:0][255:0] read_data;

  // TILES
  logic [TILES-1:0]        tile_clk;
  logic [TILES-1:0]        job_valid;
  logic [TILES-1:0]        job_ready;
  logic [TILES-1:0][6:0]   job_patch;
  logic [TILES-1:0][7:0]   job_round;
  logic [TILES-1:0][2:0]   job_held;
  logic [TILES-1:0][1:0]   job_slot;
  logic [TILES-1:0]        job_done;
  logic [TILES-1:0]        job_active;
  logic [TILES-1:0]        mem_req;
  logic [TILES-1:0]        mem_we;
  logic [TILES-1:0][5:0]   mem_addr;
  logic [TILES-1:0][255:0] mem_wdata;
  logic [TILES-1:0]        res_tvalid;
  logic [TILES-1:0]        res_tready;
  logic [TILES-1:0][127:0] res_tdata;
  logic [TILES-1:0]        res_tlast;
  logic [TILES-1:0]        result_sent;
  logic [TILES-1:0]        stat_valid;
  logic [TILES-1:0][8:0]   stat_local;
  logic [TILES-1:0][8:0]   stat_flood;
  logic [TILES-1:0][6:0]   stat_unpaired;
  logic [TILES-1:0]        stat_timeout;

  // RESETS
  reset_sync core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_port_rst_n)
  );

  // Two stages after the synchronizer spread the core reset
  always_ff @(posedge clk) begin
    core_rst_early_n <= core_port_rst_n;
    core_rst_n       <= core_rst_early_n;
    tile_rst_n       <= {TILES{core_rst_early_n}};
  end

  reset_sync apb_reset (
    .clk         (pclk),
    .reset_in_n  (presetn),
    .test_mode   (test_mode),
    .reset_out_n (apb_rst_n)
  );

  // UNIT CLOCK GATES
  // One gate for each unit of the top stands at the root of the tree beside
  // the tile gates, so that an idle unit stops its whole branch.
  unit_clock_gate #(
    .TAIL (1)
  ) ingress_clock (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .active    (ingress_active || drain_pick_valid),
    .gated_clk (ingress_clk)
  );

  unit_clock_gate #(
    .TAIL (2)
  ) scheduler_clock (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .active    (scheduler_active),
    .gated_clk (scheduler_clk)
  );

  unit_clock_gate #(
    .TAIL (1)
  ) egress_clock (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .active    (egress_active),
    .gated_clk (egress_clk)
  );

  unit_clock_gate #(
    .TAIL (1)
  ) counter_clock (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .active    (counter_active),
    .gated_clk (counter_clk)
  );

  unit_clock_gate #(
    .TAIL (1)
  ) bist_clock (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .active    (bist_unit_active),
    .gated_clk (bist_clk)
  );

  // INGRESS
  axis_ingress #(
    .DEPTH (DEPTH)
  ) ingress (
    .clk              (clk),
    .unit_clk         (ingress_clk),
    .rst_n            (core_rst_n),
    .port_rst_n       (core_port_rst_n),
    .scan_en          (scan_en),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .stall            (bist_stall),
    .drain_pick_valid (drain_pick_valid),
    .drain_pick_patch (drain_pick_patch),
    .lookup_patch     (lookup_patch),
    .lookup_fresh     (lookup_fresh),
    .lookup_busy      (lookup_busy),
    .lookup_enabled   (lookup_enabled),
    .lookup_drain     (lookup_drain),
    .lookup_full      (lookup_full),
    .lookup_last      (lookup_last),
    .lookup_count     (lookup_count),
    .buffer_full      (buffer_full),
    .advance          (advance),
    .advance_drain    (advance_drain),
    .advance_patch    (advance_patch),
    .advance_round    (advance_round),
    .advance_slot     (advance_slot),
    .advance_count    (advance_count),
    .advance_full     (advance_full),
    .bist_active      (bist_active),
    .bist_pattern     (bist_pattern),
    .write_word       (write_word),
    .dropped          (dropped),
    .repeated         (repeated),
    .gapped           (gapped),
    .active           (ingress_active)
  );

  // SCHEDULER
  patch_scheduler #(
    .DEPTH (DEPTH)
  ) scheduler (
    .clk              (scheduler_clk),
    .lookup_clk       (ingress_clk),
    .rst_n            (core_rst_n),
    .patch_enable     (patch_enable),
    .enable_write     (enable_write),
    .disable_valid    (disable_valid),
    .disable_group    (disable_group),
    .disable_mask     (disable_mask),
    .bist_drain       (bist_drain),
    .all_idle         (all_idle),
    .lookup_patch     (lookup_patch),
    .lookup_fresh     (lookup_fresh),
    .lookup_busy      (lookup_busy),
    .lookup_enabled   (lookup_enabled),
    .lookup_drain     (lookup_drain),
    .lookup_full      (lookup_full),
    .lookup_last      (lookup_last),
    .lookup_count     (lookup_count),
    .buffer_full      (buffer_full),
    .drain_pick_valid (drain_pick_valid),
    .drain_pick_patch (drain_pick_patch),
    .advance          (advance),
    .advance_patch    (advance_patch),
    .advance_round    (advance_round),
    .advance_count    (advance_count),
    .advance_full     (advance_full),
    .write_done       (write_done),
    .done_entry       (done_entry),
    .done_drain       (done_drain),
    .job_valid        (job_valid),
    .job_ready        (job_ready),
    .job_patch        (job_patch),
    .job_round        (job_round),
    .job_held         (job_held),
    .job_slot         (job_slot),
    .job_done         (job_done),
    .job_active       (job_active),
    .active           (scheduler_active)
  );

  // TILE SLICES
  for (genvar t = 0; t < TILES; t++) begin : slice
    assign port_load[t] = advance && advance_patch[2:0] == 3'(t);

    // The SRAM is clocked behind this gate too
    unit_clock_gate #(
      .TAIL (1)
    ) port_clock (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .active    (port_load[t] || buffer_full[t] || mem_req[t] || bist_active),
      .gated_clk (port_clk[t])
    );

    sram_port port (
      .clk             (port_clk[t]),
      .rst_n           (core_rst_n),
      .tile_request    (mem_req[t]),
      .tile_write      (mem_we[t]),
      .tile_address    (mem_addr[t]),
      .tile_write_data (mem_wdata[t]),
      .read_data       (read_data[t]),
      .load            (port_load[t]),
      .load_address    ({advance_patch[6:3], advance_slot}),
      .load_drain      (advance_drain),
      .load_word       (write_word),
      .buffer_full     (buffer_full[t]),
      .write_done      (write_done[t]),
      .done_entry      (done_entry[t]),
      .done_drain      (done_drain[t]),
      .bist_active     (bist_active),
      .bist_enable     (bist_enable),
      .bist_write      (bist_write),
      .bist_address    (bist_address)
    );

    tile_clock_gate clock (
      .clk          (clk),
      .tile_rst_n   (tile_rst_n[t]),
      .scan_en      (scan_en),
      .job_active   (job_active[t]),
      .result_valid (res_tvalid[t]),
      .tile_clk     (tile_clk[t])
    );

    pdec_tile tile (
      .clk           (tile_clk[t]),
      .rst_n         (tile_rst_n[t]),
      .job_valid     (job_valid[t]),
      .job_ready     (job_ready[t]),
      .job_patch     (job_patch[t]),
      .job_round     (job_round[t]),
      .job_held      (job_held[t]),
      .job_slot      (job_slot[t]),
      .job_done      (job_done[t]),
      .mem_req       (mem_req[t]),
      .mem_we        (mem_we[t]),
      .mem_addr      (mem_addr[t]),
      .mem_wdata     (mem_wdata[t]),
      .mem_rdata     (read_data[t]),
      .res_tvalid    (res_tvalid[t]),
      .res_tready    (res_tready[t]),
      .res_tdata     (res_tdata[t]),
      .res_tlast     (res_tlast[t]),
      .stat_valid    (stat_valid[t]),
      .stat_local    (stat_local[t]),
      .stat_flood    (stat_flood[t]),
      .stat_unpaired (stat_unpaired[t]),
      .stat_timeout  (stat_timeout[t]),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .scan_in       (scan_in[2*t +: 2]),
      .scan_out      (scan_out[2*t +: 2])
    );
  end

  // Chains 16 and 17 are stitched after placement
  assign scan_out[17:16] = 2'b00;

  // EGRESS
  egress_merge egress (
    .clk           (egress_clk),
    .rst_n         (core_rst_n),
    .port_rst_n    (core_port_rst_n),
    .res_tvalid    (res_tvalid),
    .res_tready    (res_tready),
    .res_tdata     (res_tdata),
    .res_tlast     (res_tlast),
    .result_sent   (result_sent),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .active        (egress_active)
  );

  // COUNTERS
  event_counters counters (
    .clk           (counter_clk),
    .free_clk      (clk),
    .rst_n         (core_rst_n),
    .clear         (counter_clear),
    .stat_valid    (stat_valid),
    .stat_local    (stat_local),
    .stat_flood    (stat_flood),
    .stat_unpaired (stat_unpaired),
    .stat_timeout  (stat_timeout),
    .result_sent   (result_sent),
    .dropped       (dropped),
    .repeated      (repeated),
    .gapped        (gapped),
    .read_ingress  (counter_ingress),
    .read_tile     (counter_tile),
    .read_field    (counter_field),
    .read_data     (counter_data),
    .active        (counter_active)
  );

  // REGISTERS
  apb_regs registers (
    .pclk            (pclk),
    .apb_rst_n       (apb_rst_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .patch_enable    (patch_enable),
    .enable_write    (enable_write),
    .disable_valid   (disable_valid),
    .disable_group   (disable_group),
    .disable_mask    (disable_mask),
    .counter_clear   (counter_clear),
    .bist_start      (bist_start),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_pass       (bist_pass),
    .bist_fail       (bist_fail),
    .counter_ingress (counter_ingress),
    .counter_tile    (counter_tile),
    .counter_field   (counter_field),
    .counter_data    (counter_data)
  );

  // BIST
  mbist bist (
    .clk          (bist_clk),
    .rst_n        (core_rst_n),
    .start        (bist_start),
    .idle         (all_idle),
    .stall        (bist_stall),
    .drain        (bist_drain),
    .active       (bist_active),
    .sram_enable  (bist_enable),
    .sram_write   (bist_write),
    .sram_address (bist_address),
    .sram_pattern (bist_pattern),
    .read_data    (read_data),
    .busy         (bist_busy),
    .done         (bist_done),
    .pass         (bist_pass),
    .fail         (bist_fail),
    .unit_active  (bist_unit_active)
  );

  // ASSERTIONS
  pdec_assertions #(
    .TILES (TILES)
  ) assertions (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .tile_rst_n    (tile_rst_n),
    .scan_en       (scan_en),
    .unit_active   ({bist_unit_active, counter_active, egress_active, scheduler_active, ingress_active || drain_pick_valid}),
    .unit_clk      ({bist_clk, counter_clk, egress_clk, scheduler_clk, ingress_clk}),
    .port_load     (port_load),
    .buffer_full   (buffer_full),
    .bist_active   (bist_active),
    .port_clk      (port_clk),
    .tile_clk      (tile_clk),
    .job_valid     (job_valid),
    .job_ready     (job_ready),
    .job_done      (job_done),
    .mem_req       (mem_req),
    .mem_we        (mem_we),
    .res_tvalid    (res_tvalid),
    .stat_local    (stat_local),
    .stat_flood    (stat_flood),
    .stat_unpaired (stat_unpaired),
    .stat_timeout  (stat_timeout)
  );

endmodule
