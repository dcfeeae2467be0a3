module pdec_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int WINDOW_DEPTH = 3;  // window depth D as specified
  localparam int DRAINS = WINDOW_DEPTH - 1;
  localparam logic [6:0] UNUSED_LAYERS = 7'(((1 << (4 - WINDOW_DEPTH)) - 1) << (2 + WINDOW_DEPTH));
  localparam int PATCHES = 128;
  localparam int TILES = 8;
  localparam int MAX_BEATS = 4096;
  localparam int MAX_RESULTS = 8192;
  localparam int MAX_ROUNDS = 256;
  localparam int MAX_PATCH_BEATS = 64;
  localparam int COUNTERS = 43;
  localparam int ROUND_CYCLES = 1000;
  localparam int PATCH_CYCLES_LIMIT = 48;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 4;
  localparam int APB_WAIT_LIMIT = 100;
  localparam int RESULT_WAIT_LIMIT = 4000;
  localparam logic [31:0] ID_VALUE = 32'h5044_4543;
  localparam logic [7:0] BIST_FAILED = 8'hF0;  // SRAMs that the bist_fail run plants faults in

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_BIST_CTRL = 12'h008;
  localparam logic [11:0] ADDRESS_BIST_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_PATCH_EN = 12'h010;
  localparam logic [11:0] ADDRESS_DROPS = 12'h200;

  // PORTS

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [255:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  wire s_axis_tready;
  wire [127:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  logic m_axis_tready = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b1;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [17:0] scan_in = '0;
  wire [17:0] scan_out;

  pdec_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // SETTINGS AND CLOCKS

  string test_name = "";
  int unsigned seed = 1;
  real clk_period = 1.0;
  real pclk_period = 10.0;
  real pclk_phase = 3.37;
  bit clocks_on = 1'b0;
  longint watchdog_ns = 400000;
  longint cycle = 0;

  initial begin
    wait (clocks_on);
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    wait (clocks_on);
    #(pclk_phase);
    forever #(pclk_period / 2.0) pclk = ~pclk;
  end

  // Inputs change at the falling edge and checks sample a quarter period later. Resets move at
  // 0.85 of the clk period, so that no step of the bench falls on a design edge.
  task automatic core_slot();
    @(posedge clk);
    #(0.85 * clk_period);
  endtask

  // RANDOM

  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_next() % limit);
  endfunction

  // FAILURE

  task automatic fail(string reason);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endtask

  initial begin
    wait (clocks_on);
    #(watchdog_ns * 1.0);
    fail($sformatf("watchdog: test %s still running after %0d ns", test_name, watchdog_ns));
  end

  // CASE DATA

  logic [127:0] case_config [4];
  logic [255:0] beat_words [MAX_BEATS];
  logic [31:0] round_sizes [MAX_ROUNDS];
  logic [383:0] expect_words [MAX_RESULTS];
  logic [31:0] count_words [COUNTERS];
  int expect_first [PATCHES];
  int expect_following [MAX_RESULTS];
  string case_name = "";
  int beat_total = 0;
  int result_total = 0;
  int round_total = 0;
  int active_patches = 0;
  bit case_flush = 1'b0;
  logic [127:0] case_enables = '0;

  task automatic require_file(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) fail($sformatf("cannot read %s", path));
    $fclose(handle);
  endtask

  task automatic load_case(string name);
    string folder;
    int sum;
    int patch;
    int last [PATCHES];
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    require_file({folder, "config.hex"});
    require_file({folder, "beats.hex"});
    require_file({folder, "rounds.hex"});
    require_file({folder, "counts.hex"});
    for (int i = 0; i < 4; i++) case_config[i] = '1;
    $readmemh({folder, "config.hex"}, case_config);
    case_enables = case_config[0];
    beat_total = int'(case_config[1]);
    result_total = int'(case_config[2]);
    case_flush = case_config[3][0];
    if ($isunknown({case_config[1], case_config[2], case_config[3]}) || case_config[3] > 1)
      fail($sformatf("%sconfig.hex is not four lines", folder));
    if (case_config[1] == 0 || case_config[1] > MAX_BEATS || case_config[2] > MAX_RESULTS)
      fail($sformatf("case %s has %0d beats and %0d results, beyond the bench's arrays", name, case_config[1], case_config[2]));

    for (int i = 0; i < MAX_ROUNDS; i++) round_sizes[i] = '1;
    $readmemh({folder, "rounds.hex"}, round_sizes);
    sum = 0;
    round_total = 0;
    while (sum < beat_total) begin
      if (round_total == MAX_ROUNDS || round_sizes[round_total] == '1 || round_sizes[round_total] == 0 || $isunknown(round_sizes[round_total]))
        fail($sformatf("%srounds.hex does not add up to %0d beats", folder, beat_total));
      sum += int'(round_sizes[round_total]);
      round_total++;
    end
    if (sum != beat_total) fail($sformatf("%srounds.hex adds up to %0d beats, not %0d", folder, sum, beat_total));

    for (int i = 0; i < beat_total; i++) beat_words[i] = '1;
    $readmemh({folder, "beats.hex"}, beat_words);
    if (beat_words[beat_total - 1] === '1) fail($sformatf("%sbeats.hex has fewer than %0d lines", folder, beat_total));
    for (int i = 0; i < COUNTERS; i++) count_words[i] = '1;
    $readmemh({folder, "counts.hex"}, count_words);
    if (count_words[COUNTERS - 1] === '1) fail($sformatf("%scounts.hex has fewer than %0d lines", folder, COUNTERS));

    if (result_total > 0) begin
      require_file({folder, "expect.hex"});
      for (int i = 0; i < result_total; i++) expect_words[i] = '1;
      $readmemh({folder, "expect.hex"}, expect_words);
      if (expect_words[result_total - 1] === '1) fail($sformatf("%sexpect.hex has fewer than %0d lines", folder, result_total));
    end
    for (int p = 0; p < PATCHES; p++) begin
      expect_first[p] = -1;
      last[p] = -1;
    end
    active_patches = 0;
    for (int j = 0; j < result_total; j++) begin
      patch = int'(expect_words[j][127:121]);
      expect_following[j] = -1;
      if (last[patch] < 0) begin
        expect_first[patch] = j;
        active_patches++;
      end else expect_following[last[patch]] = j;
      last[patch] = j;
    end
    if (case_flush && result_total < DRAINS * active_patches)
      fail($sformatf("case %s has %0d results, fewer than the drains of its %0d patches", name, result_total, active_patches));
    $display("case %s: %0d beats in %0d rounds, %0d results from %0d patches, flush %0d",
             name, beat_total, round_total, result_total, active_patches, case_flush);
  endtask

  // SCOREBOARD

  int expect_next [PATCHES];
  int patch_results [PATCHES] = '{default: 0};
  int patch_beats [PATCHES] = '{default: 0};
  longint beat_cycles [PATCHES][MAX_PATCH_BEATS];
  longint tile_last_cycle [TILES];
  int tile_last_patch [TILES];
  int results_checked = 0;
  longint last_result_cycle = 0;
  bit measure_on = 1'b0;
  int patch_cycles_max = 0;
  int patch_cycles_intervals = 0;

  function automatic void scoreboard_arm();
    for (int p = 0; p < PATCHES; p++) begin
      expect_next[p] = expect_first[p];
      patch_results[p] = 0;
      patch_beats[p] = 0;
    end
    for (int t = 0; t < TILES; t++) begin
      tile_last_cycle[t] = -1;
      tile_last_patch[t] = -1;
    end
    results_checked = 0;
    patch_cycles_max = 0;
    patch_cycles_intervals = 0;
  endfunction

  function automatic void scoreboard_close();
    for (int p = 0; p < PATCHES; p++) expect_next[p] = -1;
  endfunction

  task automatic check_field(string where, string field, logic [127:0] seen, logic [127:0] wanted);
    if (seen !== wanted) fail($sformatf("%s: %s is %h, the model says %h", where, field, seen, wanted));
  endtask

  task automatic check_result(logic [127:0] first, logic [127:0] second, logic [127:0] third, longint start);
    int patch;
    int tile;
    int index;
    int spacing;
    logic [383:0] wanted;
    string where;
    patch = int'(first[127:121]);
    tile = patch % TILES;
    last_result_cycle = cycle;
    index = expect_next[patch];
    if (index < 0)
      fail($sformatf("unexpected result %0d of patch %0d in case %s (round field %0d)", patch_results[patch] + 1, patch, case_name, third[127:120]));
    wanted = expect_words[index];
    where = $sformatf("case %s, result %0d of patch %0d", case_name, patch_results[patch] + 1, patch);
    check_field(where, "X-correction mask", {7'd0, first[120:0]}, {7'd0, wanted[120:0]});
    if ((second[127:121] & UNUSED_LAYERS) != 0)
      fail($sformatf("%s: status flags %b mark a layer beyond the window depth of %0d", where, second[127:121], WINDOW_DEPTH));
    check_field(where, "status flags", {121'd0, second[127:121]}, {121'd0, wanted[255:249]});
    check_field(where, "Z-correction mask", {7'd0, second[120:0]}, {7'd0, wanted[248:128]});
    check_field(where, "round", {120'd0, third[127:120]}, {120'd0, wanted[383:376]});
    check_field(where, "unpaired defects", {8'd0, third[119:0]}, {8'd0, wanted[375:256]});

    if (measure_on && patch_results[patch] < patch_beats[patch] && patch_results[patch] < MAX_PATCH_BEATS) begin
      if (tile_last_cycle[tile] >= 0 && tile_last_patch[tile] != patch
          && beat_cycles[patch][patch_results[patch]] + PATCH_CYCLES_LIMIT <= tile_last_cycle[tile]) begin
        spacing = int'(start - tile_last_cycle[tile]);
        if (spacing > patch_cycles_max) patch_cycles_max = spacing;
        patch_cycles_intervals++;
      end
      tile_last_cycle[tile] = start;
      tile_last_patch[tile] = patch;
    end
    expect_next[patch] = expect_following[index];
    patch_results[patch]++;
    results_checked++;
  endtask

  task automatic check_results_complete();
    for (int p = 0; p < PATCHES; p++)
      if (expect_next[p] >= 0)
        fail($sformatf("case %s: patch %0d sent %0d results, the model has more", case_name, p, patch_results[p]));
    if (results_checked != result_total)
      fail($sformatf("case %s: %0d results, the model has %0d", case_name, results_checked, result_total));
    $display("results: %0d of %0d match the model field by field (case %s)", results_checked, result_total, case_name);
  endtask

  // CORE MONITOR

  int edges_since_release = 0;
  bit core_checks_on = 1'b0;
  int core_reset_epoch = 0;
  int egress_beat = 0;
  logic [127:0] egress_words [3];
  longint egress_start = 0;
  bit egress_holding = 1'b0;
  logic [127:0] held_data = '0;
  logic held_last = 1'b0;
  int egress_stalls = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n !== 1'b1) edges_since_release <= 0;
    else if (edges_since_release < 1000) edges_since_release <= edges_since_release + 1;
  end

  task automatic note_ingress(logic [255:0] word);
    int patch;
    patch = int'(word[247:241]);
    if (patch_beats[patch] < MAX_PATCH_BEATS) beat_cycles[patch][patch_beats[patch]] = cycle;
    patch_beats[patch]++;
  endtask

  task automatic take_beat(logic [127:0] data, logic last);
    if (egress_beat == 0) egress_start = cycle;
    egress_words[egress_beat] = data;
    if (egress_beat < 2) begin
      if (last) fail($sformatf("m_axis_tlast high on beat %0d of a result", egress_beat + 1));
      egress_beat++;
    end else begin
      if (!last) fail("m_axis_tlast low on beat 3 of a result");
      egress_beat = 0;
      check_result(egress_words[0], egress_words[1], egress_words[2], egress_start);
    end
  endtask

  task automatic sample_core();
    if (!core_checks_on) return;
    if (rst_n !== 1'b1) begin
      if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)
        fail($sformatf("s_axis_tready %b, m_axis_tvalid %b during the core reset", s_axis_tready, m_axis_tvalid));
      egress_beat = 0;
      egress_holding = 1'b0;
      return;
    end
    if ($isunknown({s_axis_tready, m_axis_tvalid}))
      fail($sformatf("s_axis_tready %b, m_axis_tvalid %b after reset", s_axis_tready, m_axis_tvalid));
    if (s_axis_tready && edges_since_release < 3)
      fail($sformatf("s_axis_tready high after %0d clk edges out of reset", edges_since_release));

    if (egress_holding) begin
      if (m_axis_tvalid !== 1'b1) fail("m_axis_tvalid fell before its transfer");
      if (m_axis_tdata !== held_data || m_axis_tlast !== held_last) fail("m_axis_tdata or m_axis_tlast changed before its transfer");
      egress_stalls++;
    end
    egress_holding = 1'b0;
    if (m_axis_tvalid) begin
      if ($isunknown({m_axis_tdata, m_axis_tlast})) fail("m_axis_tdata or m_axis_tlast unknown with m_axis_tvalid");
      if (m_axis_tready) take_beat(m_axis_tdata, m_axis_tlast);
      else begin
        egress_holding = 1'b1;
        held_data = m_axis_tdata;
        held_last = m_axis_tlast;
      end
    end
    if (s_axis_tvalid && s_axis_tready) note_ingress(s_axis_tdata);
  endtask

  always begin
    @(negedge clk);
    #(clk_period / 4.0);
    sample_core();
  end

  // INGRESS

  int ingress_gap_percent = 0;

  task automatic send_beats(int first, int count, output int sent);
    int epoch;
    bit accepted;
    sent = 0;
    epoch = core_reset_epoch;
    @(negedge clk);
    while (sent < count && core_reset_epoch == epoch) begin
      if (ingress_gap_percent != 0 && random_below(100) < ingress_gap_percent) begin
        s_axis_tvalid = 1'b0;
        @(negedge clk);
      end else begin
        s_axis_tdata = beat_words[first + sent];
        s_axis_tlast = 1'b1;
        s_axis_tvalid = 1'b1;
        accepted = 1'b0;
        while (!accepted && core_reset_epoch == epoch) begin
          #(clk_period / 4.0);
          accepted = s_axis_tready === 1'b1 && rst_n === 1'b1;
          @(negedge clk);
        end
        if (accepted && core_reset_epoch == epoch) sent++;
      end
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  task automatic send_all();
    int sent;
    send_beats(0, beat_total, sent);
    if (sent != beat_total) fail($sformatf("case %s: %0d of %0d beats sent", case_name, sent, beat_total));
  endtask

  task automatic send_paced(bit figures);
    longint start;
    longint longest;
    int offset;
    int sent;
    offset = 0;
    longest = 0;
    @(negedge clk);
    start = cycle;
    if (figures) $display("FIGURE load_start_ns %0d", $rtoi($realtime));
    for (int r = 0; r < round_total; r++) begin
      while (cycle < start + r * ROUND_CYCLES) @(negedge clk);
      send_beats(offset, int'(round_sizes[r]), sent);
      if (sent != int'(round_sizes[r])) fail($sformatf("case %s: round %0d stopped after %0d beats", case_name, r, sent));
      if (cycle - start - r * ROUND_CYCLES > longest) longest = cycle - start - r * ROUND_CYCLES;
      if (cycle > start + (r + 1) * ROUND_CYCLES)
        fail($sformatf("case %s: round %0d took %0d cycles to enter, over its %0d", case_name, r, cycle - start - r * ROUND_CYCLES, ROUND_CYCLES));
      offset += int'(round_sizes[r]);
    end
    while (cycle < start + round_total * ROUND_CYCLES) @(negedge clk);
    if (figures) $display("FIGURE load_end_ns %0d", $rtoi($realtime));
    $display("traffic: %0d rounds paced at %0d cycles, the longest entered in %0d cycles", round_total, ROUND_CYCLES, longest);
  endtask

  // EGRESS READY

  int egress_ready_percent = 100;
  int egress_stall_per_mille = 0;
  int stall_left = 0;

  function automatic bit next_egress_ready();
    if (egress_ready_percent >= 100) return 1'b1;
    if (stall_left > 0) begin
      stall_left--;
      return 1'b0;
    end
    if (random_below(1000) < egress_stall_per_mille) begin
      stall_left = 50 + random_below(350);
      return 1'b0;
    end
    return random_below(100) < egress_ready_percent;
  endfunction

  task automatic set_backpressure(int ready_percent, int stall_per_mille, int gap_percent);
    egress_ready_percent = ready_percent;
    egress_stall_per_mille = stall_per_mille;
    ingress_gap_percent = gap_percent;
  endtask

  always begin
    @(negedge clk);
    m_axis_tready = next_egress_ready();
  end

  task automatic wait_results(int target, string what);
    longint quiet_since;
    int seen;
    quiet_since = cycle;
    seen = results_checked;
    while (results_checked < target) begin
      @(posedge clk);
      if (results_checked != seen) begin
        seen = results_checked;
        quiet_since = cycle;
      end else if (cycle - quiet_since > RESULT_WAIT_LIMIT)
        fail($sformatf("case %s: %0d of %0d results %s, none for %0d cycles", case_name, results_checked, target, what, RESULT_WAIT_LIMIT));
    end
  endtask

  task automatic wait_quiet(int cycles);
    longint since;
    since = cycle;
    while (cycle - (last_result_cycle > since ? last_result_cycle : since) < cycles) @(posedge clk);
  endtask

  // APB

  int apb_reset_epoch = 0;
  real apb_setup_time = 0.0;
  real apb_complete_time = 0.0;

  function automatic void apb_release();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endfunction

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit slverr, output bit done);
    int epoch;
    int waited;
    rdata = '0;
    slverr = 1'b0;
    done = 1'b0;
    @(negedge pclk);
    epoch = apb_reset_epoch;
    if (presetn !== 1'b1) return;
    apb_setup_time = $realtime;
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = write ? data : random_next();
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(negedge pclk);
    if (apb_reset_epoch != epoch) begin
      apb_release();
      return;
    end
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      #(pclk_period / 4.0);
      if (apb_reset_epoch != epoch) begin
        apb_release();
        return;
      end
      if ($isunknown(apb_pready)) fail("apb_pready unknown in an access");
      if (apb_pready) begin
        rdata = apb_prdata;
        slverr = apb_pslverr;
        if ($isunknown(apb_pslverr) || (!write && $isunknown(apb_prdata)))
          fail($sformatf("apb_prdata %h or apb_pslverr %b unknown with apb_pready at %03h", apb_prdata, apb_pslverr, address));
        @(negedge pclk);
        apb_release();
        if (apb_reset_epoch != epoch) return;
        apb_complete_time = $realtime - pclk_period / 2.0;
        done = 1'b1;
        return;
      end
      @(negedge pclk);
      if (apb_reset_epoch != epoch) begin
        apb_release();
        return;
      end
      waited++;
      if (waited > APB_WAIT_LIMIT)
        fail($sformatf("APB %s at %03h: no apb_pready in %0d pclk cycles", write ? "write" : "read", address, APB_WAIT_LIMIT));
    end
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit slverr;
    bit done;
    apb_access(1'b1, address, data, rdata, slverr, done);
    if (!done) fail($sformatf("APB write at %03h did not complete", address));
    if (slverr) fail($sformatf("APB write at %03h gave apb_pslverr", address));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    bit slverr;
    bit done;
    apb_access(1'b0, address, '0, data, slverr, done);
    if (!done) fail($sformatf("APB read at %03h did not complete", address));
    if (slverr) fail($sformatf("APB read at %03h gave apb_pslverr", address));
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] wanted, string what);
    logic [31:0] value;
    apb_read(address, value);
    if (value !== wanted) fail($sformatf("%s at %03h reads %h, expected %h", what, address, value, wanted));
  endtask

  task automatic apb_refused(bit write, logic [11:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit slverr;
    bit done;
    apb_access(write, address, data, rdata, slverr, done);
    if (!done) fail($sformatf("APB access at %03h did not complete", address));
    if (!slverr) fail($sformatf("APB %s at %03h gave no apb_pslverr", write ? "write" : "read", address));
    if (!write && rdata !== 32'd0) fail($sformatf("refused read at %03h returned %h, not 0", address, rdata));
  endtask

  function automatic logic [11:0] counter_address(int index);
    if (index < 40) return 12'h100 + 12'(32 * (index / 5) + 4 * (index % 5));
    return ADDRESS_DROPS + 12'(4 * (index - 40));
  endfunction

  function automatic string counter_name(int index);
    string fields [5];
    string totals [3];
    fields = '{"RESULTS", "LOCAL", "FLOOD", "UNPAIRED", "TIMEOUTS"};
    totals = '{"DROPS", "REPEATS", "GAPS"};
    if (index < 40) return $sformatf("TILE%0d_%s", index / 5, fields[index % 5]);
    return totals[index - 40];
  endfunction

  task automatic set_enables(logic [127:0] enables);
    for (int r = 0; r < 4; r++) apb_write(ADDRESS_PATCH_EN + 12'(4 * r), enables[32 * r +: 32]);
  endtask

  task automatic check_enables(logic [127:0] enables, string what);
    for (int r = 0; r < 4; r++) apb_expect(ADDRESS_PATCH_EN + 12'(4 * r), enables[32 * r +: 32], {"PATCH_EN ", what});
  endtask

  task automatic check_counters(string what);
    logic [31:0] value;
    int wrong;
    wrong = 0;
    for (int i = 0; i < COUNTERS; i++) begin
      apb_read(counter_address(i), value);
      if (value !== count_words[i]) begin
        $display("counter %s reads %0d, the model says %0d", counter_name(i), value, count_words[i]);
        wrong++;
      end
    end
    if (wrong != 0) fail($sformatf("%0d of %0d counters differ from the model (%s)", wrong, COUNTERS, what));
    $display("counters: all %0d match the model (%s)", COUNTERS, what);
  endtask

  task automatic check_counters_cleared(int drops, string what);
    logic [31:0] value;
    for (int i = 0; i < COUNTERS; i++) begin
      apb_read(counter_address(i), value);
      if (value !== (counter_address(i) == ADDRESS_DROPS ? drops : 0))
        fail($sformatf("counter %s reads %0d %s", counter_name(i), value, what));
    end
  endtask

  // RESETS

  task automatic core_reset(int cycles);
    rst_n = 1'b0;
    core_reset_epoch++;
    #(clk_period / 10.0);
    if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)
      fail($sformatf("s_axis_tready %b, m_axis_tvalid %b in the cycle rst_n asserts", s_axis_tready, m_axis_tvalid));
    #(cycles * clk_period - clk_period / 10.0);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(int cycles);
    presetn = 1'b0;
    apb_reset_epoch++;
    apb_release();
    #(clk_period / 10.0);
    if (apb_pready !== 1'b0) fail($sformatf("apb_pready %b in the cycle presetn asserts", apb_pready));
    #(cycles * pclk_period - clk_period / 10.0);
    presetn = 1'b1;
  endtask

  task automatic initial_reset();
    #(0.3 * clk_period);
    rst_n = 1'b0;
    presetn = 1'b0;
    core_reset_epoch++;
    apb_reset_epoch++;

    // From a random start the synchronized resets may already be low, so the first reset is
    // judged after two edges of each clock and not at once.
    repeat (2) @(posedge pclk);
    #(clk_period / 10.0);
    core_checks_on = 1'b1;
    if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0 || apb_pready !== 1'b0)
      fail($sformatf("s_axis_tready %b, m_axis_tvalid %b, apb_pready %b in the first reset", s_axis_tready, m_axis_tvalid, apb_pready));
    #(2 * APB_RESET_CYCLES * pclk_period);
    core_slot();
    rst_n = 1'b1;
    presetn = 1'b1;

    // Accesses in the first cycle after a reset are checked by the reset runs alone.
    repeat (APB_RESET_CYCLES) @(posedge pclk);
  endtask

  // Flush only once every job from the beats has sent its result, because a beat still waiting
  // in the ingress would be dropped as disabled.
  task automatic finish_case();
    if (case_flush) begin
      wait_results(result_total - DRAINS * active_patches, "before the flush");
      repeat (50) @(posedge clk);
      for (int r = 0; r < 4; r++) apb_write(ADDRESS_PATCH_EN + 12'(4 * r), 32'h0);
    end
    wait_results(result_total, "after the flush");
    repeat (300) @(posedge clk);
    check_results_complete();
  endtask

  task automatic run_case(string name, bit paced);
    load_case(name);
    scoreboard_arm();
    set_enables(case_enables);
    if (paced) send_paced(1'b0);
    else send_all();
    finish_case();
    check_counters(name);
  endtask

  // TESTS

  task automatic test_load(string name, bit figures);
    load_case(name);
    scoreboard_arm();
    set_enables(case_enables);
    measure_on = figures;
    send_paced(figures);
    measure_on = 1'b0;
    finish_case();
    check_counters(name);
    if (figures) begin
      $display("FIGURE patch_cycles %0d", patch_cycles_max);
      if (patch_cycles_intervals == 0) fail("no result spacing with jobs waiting was measured");
      $display("throughput: %0d spacings with jobs waiting, the longest %0d cycles", patch_cycles_intervals, patch_cycles_max);
      if (patch_cycles_max > PATCH_CYCLES_LIMIT)
        fail($sformatf("results of one tile %0d cycles apart with jobs waiting, over %0d", patch_cycles_max, PATCH_CYCLES_LIMIT));
    end
  endtask

  task automatic test_backpressure();
    set_backpressure(50, 5, 10);
    run_case("review", 1'b0);
    apb_write(ADDRESS_CTRL, 32'h2);
    set_backpressure(70, 1, 10);
    run_case("full", 1'b0);
    if (egress_stalls == 0) fail("m_axis_tready never held a beat back");
    $display("axis: %0d stalled egress cycles with the beat held stable", egress_stalls);
  endtask

  task automatic test_errors();
    logic [31:0] value;
    run_case("errors", 1'b0);
    for (int i = 40; i < COUNTERS; i++) begin
      apb_read(counter_address(i), value);
      if (value == 0) fail($sformatf("the errors case gives no %s", counter_name(i)));
      $display("errors: %s %0d as the model says", counter_name(i), value);
    end
  endtask

  task automatic test_bist();
    logic [31:0] status;
    int sent;
    int last_round;
    int polls;
    int in_flight;
    load_case("review");
    scoreboard_arm();
    set_enables(case_enables);
    last_round = beat_total - int'(round_sizes[round_total - 1]);
    send_beats(0, last_round, sent);
    if (sent != last_round) fail("review beats before BIST not sent");
    wait_quiet(200);

    // Start BIST a few cycles after the last round enters, so that its jobs are still in flight.
    send_beats(last_round, beat_total - last_round, sent);
    if (sent != beat_total - last_round) fail("last review round not sent");
    repeat (4) @(posedge clk);
    in_flight = beat_total - results_checked;
    apb_write(ADDRESS_BIST_CTRL, 32'h1);
    apb_read(ADDRESS_BIST_STATUS, status);
    if (status[1:0] !== 2'b01) fail($sformatf("BIST_STATUS %h just after the start, expected busy and not done", status));
    apb_write(ADDRESS_BIST_CTRL, 32'h1);
    polls = 0;
    while (status[1] !== 1'b1) begin
      apb_read(ADDRESS_BIST_STATUS, status);
      polls++;
      if (polls > 200) fail($sformatf("BIST not done after %0d polls, BIST_STATUS %h", polls, status));
    end
    if (status !== 32'h6) fail($sformatf("BIST_STATUS %h at the end, expected done and pass", status));
    $display("bist: done and pass after %0d polls, started with %0d of %0d jobs from beats in flight", polls, in_flight, beat_total);
    check_results_complete();
    check_enables(case_enables, "after BIST");
    apb_expect(ADDRESS_BIST_STATUS, 32'h6, "BIST_STATUS after a second start");
    $display("bist: enables kept, drained results match the model");

    apb_write(ADDRESS_CTRL, 32'h2);
    scoreboard_arm();
    send_all();
    finish_case();
    check_counters("review after BIST");
  endtask

  // Only the beats that the case's enables accept, so that no job touches the SRAM of a patch that
  // the case leaves disabled.
  function automatic void keep_enabled_beats();
    int kept;
    int offset;
    int size;
    kept = 0;
    offset = 0;
    for (int r = 0; r < round_total; r++) begin
      size = 0;
      for (int i = offset; i < offset + int'(round_sizes[r]); i++)
        if (case_enables[beat_words[i][247:241]]) begin
          beat_words[kept] = beat_words[i];
          kept++;
          size++;
        end
      offset += int'(round_sizes[r]);
      round_sizes[r] = size;
    end
    beat_total = kept;
  endfunction

  // The run plants one fault in each SRAM of tiles 4 to 7. The half case enables exactly the
  // patches of tiles 0 to 3, so its model results hold once software has disabled the failed tiles.
  task automatic test_bist_fail();
    logic [31:0] status;
    logic [31:0] failed_status;
    logic [127:0] enables;
    int sent;
    int last_round;
    int polls;
    int in_flight;

    // traffic on tiles 0 to 3 with every patch enabled
    load_case("half");
    keep_enabled_beats();
    scoreboard_arm();
    set_enables('1);
    last_round = beat_total - int'(round_sizes[round_total - 1]);
    send_beats(0, last_round, sent);
    if (sent != last_round) fail("half beats before BIST not sent");
    wait_quiet(200);
    send_beats(last_round, beat_total - last_round, sent);
    if (sent != beat_total - last_round) fail("last half round not sent");
    repeat (4) @(posedge clk);
    in_flight = beat_total - results_checked;

    // BIST on the faulty SRAMs
    failed_status = {16'd0, BIST_FAILED, 8'h02};
    apb_write(ADDRESS_BIST_CTRL, 32'h1);
    apb_read(ADDRESS_BIST_STATUS, status);
    if (status[1:0] !== 2'b01) fail($sformatf("BIST_STATUS %h just after the start, expected busy and not done", status));
    polls = 0;
    while (status[1] !== 1'b1) begin
      apb_read(ADDRESS_BIST_STATUS, status);
      polls++;
      if (polls > 200) fail($sformatf("BIST not done after %0d polls, BIST_STATUS %h", polls, status));
    end
    if (status !== failed_status) fail($sformatf("BIST_STATUS %h at the end, expected done and fail %h", status, failed_status));
    $display("bist: done and fail %h after %0d polls, started with %0d of %0d jobs from beats in flight",
             status[15:8], polls, in_flight, beat_total);
    check_results_complete();
    check_enables('1, "after a failed BIST");
    $display("bist: enables kept, drained results match the model");

    // software disables the failed tiles and the whole half stream follows
    enables = '1;
    for (int p = 0; p < PATCHES; p++)
      if (status[8 + p % TILES]) enables[p] = 1'b0;
    if (enables !== case_enables) fail($sformatf("the failed SRAMs %h leave enables %h, not those of the half case", status[15:8], enables));
    set_enables(enables);
    apb_write(ADDRESS_CTRL, 32'h2);
    load_case("half");
    scoreboard_arm();
    send_all();
    finish_case();
    check_counters("half after a failed BIST");
    apb_expect(ADDRESS_BIST_STATUS, failed_status, "BIST_STATUS after the traffic");
    $display("bist: patches of the failed tiles disabled, fresh windows on tiles 0 to 3 match the model");
  endtask

  task automatic test_apb();
    logic [31:0] value;
    logic [31:0] patterns [4];
    logic [11:0] unmapped [12];
    int sent;
    int idle_patch;
    logic [127:0] toggled;
    bit traffic_done;

    apb_expect(ADDRESS_ID, ID_VALUE, "ID");
    apb_expect(12'h003, ID_VALUE, "ID with address bits 1:0 set");
    apb_expect(ADDRESS_CTRL, 32'h0, "CTRL");
    apb_expect(ADDRESS_BIST_CTRL, 32'h0, "BIST_CTRL");
    apb_expect(ADDRESS_BIST_STATUS, 32'h0, "BIST_STATUS");
    check_enables('0, "after reset");
    check_counters_cleared(0, "after reset");
    $display("apb: reset values read back");

    patterns = '{32'hA5A5_5A5A, 32'h0123_4567, 32'hFFFF_FFFF, 32'h8000_0001};
    for (int r = 0; r < 4; r++) apb_write(ADDRESS_PATCH_EN + 12'(4 * r), patterns[r]);
    for (int r = 0; r < 4; r++) apb_expect(ADDRESS_PATCH_EN + 12'(4 * r), patterns[r], "PATCH_EN");
    apb_write(12'h012, 32'h5A5A_A5A5);
    apb_expect(ADDRESS_PATCH_EN, 32'h5A5A_A5A5, "PATCH_EN0 written with address bits 1:0 set");
    for (int r = 1; r < 4; r++) apb_expect(ADDRESS_PATCH_EN + 12'(4 * r), patterns[r], "PATCH_EN");
    $display("apb: PATCH_EN0 to PATCH_EN3 read and write");

    unmapped = '{12'h020, 12'h0FC, 12'h114, 12'h118, 12'h11C, 12'h1F4, 12'h1FC, 12'h20C, 12'h300, 12'h410, 12'h810, 12'hFFC};
    foreach (unmapped[i]) apb_refused(1'b0, unmapped[i], '0);
    foreach (unmapped[i]) apb_refused(1'b1, unmapped[i], 32'hFFFF_FFFF);
    apb_refused(1'b1, 12'h408, 32'h1);
    apb_refused(1'b1, ADDRESS_ID, 32'h0);
    apb_refused(1'b1, ADDRESS_BIST_STATUS, 32'h6);
    apb_refused(1'b1, counter_address(0), 32'h1234);
    apb_refused(1'b1, ADDRESS_DROPS, 32'h1234);
    apb_expect(ADDRESS_ID, ID_VALUE, "ID after a write");
    apb_expect(ADDRESS_BIST_STATUS, 32'h0, "BIST_STATUS after refused writes");
    apb_expect(ADDRESS_PATCH_EN, 32'h5A5A_A5A5, "PATCH_EN0 after refused writes");
    for (int r = 1; r < 4; r++) apb_expect(ADDRESS_PATCH_EN + 12'(4 * r), patterns[r], "PATCH_EN after refused writes");
    check_counters_cleared(0, "after refused writes");
    $display("apb: unmapped addresses and read-only registers give apb_pslverr and change nothing");

    // APB accesses during traffic
    load_case("review");
    scoreboard_arm();
    set_enables(case_enables);
    idle_patch = PATCHES - 1;
    while (case_enables[idle_patch]) idle_patch--;
    toggled = case_enables;
    toggled[idle_patch] = 1'b1;
    traffic_done = 1'b0;
    fork
      begin
        send_all();
        traffic_done = 1'b1;
      end
      begin
        while (!traffic_done) begin
          apb_expect(ADDRESS_ID, ID_VALUE, "ID during traffic");
          apb_write(ADDRESS_PATCH_EN + 12'(4 * (idle_patch / 32)), toggled[32 * (idle_patch / 32) +: 32]);
          apb_expect(ADDRESS_PATCH_EN + 12'(4 * (idle_patch / 32)), toggled[32 * (idle_patch / 32) +: 32], "PATCH_EN during traffic");
          apb_write(ADDRESS_PATCH_EN + 12'(4 * (idle_patch / 32)), case_enables[32 * (idle_patch / 32) +: 32]);
          apb_read(counter_address(0), value);
          apb_write(ADDRESS_PATCH_EN, case_enables[31:0]);
        end
      end
    join
    finish_case();
    check_counters("review with APB traffic");
    $display("apb: accesses during traffic left the results and counters as the model says");

    apb_write(ADDRESS_CTRL, 32'h1);
    apb_write(ADDRESS_CTRL, 32'h0);
    apb_refused(1'b1, 12'h404, 32'h2);
    check_counters("after CTRL writes without bit 1 and a refused alias");
    apb_write(ADDRESS_CTRL, 32'h2);
    apb_expect(ADDRESS_CTRL, 32'h0, "CTRL after a clear");
    check_counters_cleared(0, "after the clear");
    $display("apb: counter clear");
  endtask

  // A write that the core has served may be cleared by the reset, since the core cannot tell.
  // One it cannot have served yet must be carried out after the reset, and one that completed must be gone.
  task automatic sweep_core_reset();
    logic [31:0] value;
    logic [31:0] seen;
    logic [31:0] rdata;
    bit slverr;
    bit done;
    real span;
    real setup_time;
    real reset_time;
    real complete_time;
    int points;
    int carried;
    int served;
    real last_carried;
    real first_served;

    apb_write(ADDRESS_PATCH_EN, 32'h0000_0001);
    span = apb_complete_time - apb_setup_time;
    points = $rtoi(span / clk_period) + 4;
    carried = 0;
    served = 0;
    last_carried = 0.0;
    first_served = 0.0;
    for (int k = 0; k < points; k++) begin
      value = 32'h1000_0001 | (k << 8);
      fork
        apb_access(1'b1, ADDRESS_PATCH_EN, value, rdata, slverr, done);
        begin
          @(negedge pclk);
          setup_time = $realtime;
          repeat (k + 1) @(posedge clk);
          #(0.85 * clk_period);
          reset_time = $realtime;
          core_reset(CORE_RESET_CYCLES);
        end
      join
      if (!done || slverr) fail($sformatf("write with a core reset %0.2f ns into it did not complete cleanly", reset_time - setup_time));
      complete_time = apb_complete_time;
      apb_read(ADDRESS_PATCH_EN, seen);
      if (seen !== value && seen !== 32'h0)
        fail($sformatf("PATCH_EN0 reads %h after a core reset %0.2f ns into a write of %h", seen, reset_time - setup_time, value));
      if (seen !== value && reset_time < setup_time + pclk_period / 2.0 + 2.0 * clk_period)
        fail($sformatf("write lost: core reset %0.2f ns into it, before the core could serve it", reset_time - setup_time));
      if (seen !== 32'h0 && reset_time > complete_time)
        fail($sformatf("write of %h survived a core reset after it completed", value));
      if (seen === value) begin
        carried++;
        last_carried = reset_time - setup_time;
      end else begin
        if (served == 0) first_served = reset_time - setup_time;
        served++;
      end
    end
    $display("reset: core reset swept over %0d cycles of a %0.0f ns write, carried out after the reset %0d times (last at %0.1f ns), cleared with it %0d times (first at %0.1f ns)",
             points, span, carried, last_carried, served, first_served);

    for (int k = 0; k < points; k++) begin
      fork
        apb_access(1'b0, ADDRESS_ID, '0, rdata, slverr, done);
        begin
          @(negedge pclk);
          setup_time = $realtime;
          repeat (k + 1) @(posedge clk);
          #(0.85 * clk_period);
          reset_time = $realtime;
          core_reset(CORE_RESET_CYCLES);
        end
      join
      if (!done || slverr || rdata !== ID_VALUE)
        fail($sformatf("read of ID with a core reset %0.2f ns into it: done %b, apb_pslverr %b, data %h", reset_time - setup_time, done, slverr, rdata));
    end
    check_enables('0, "after the sweep");
    $display("reset: core reset swept over %0d cycles of a read, every read returned ID", points);
  endtask

  // Nothing may change when the APB reset comes before the setup edge, and a request raised by
  // then must be carried out by the core.
  task automatic sweep_apb_reset();
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] seen;
    logic [31:0] rdata;
    bit slverr;
    bit done;
    real span;
    real setup_time;
    real reset_time;
    int points;
    int taken;
    int dropped;

    previous = 32'h0F0F_0001;
    apb_write(ADDRESS_PATCH_EN + 12'h4, previous);
    span = apb_complete_time - apb_setup_time;
    points = $rtoi(span / clk_period) + 4;
    taken = 0;
    dropped = 0;
    for (int k = 0; k < points; k++) begin
      value = 32'h2000_0003 | (k << 8);
      fork
        apb_access(1'b1, ADDRESS_PATCH_EN + 12'h4, value, rdata, slverr, done);
        begin
          @(negedge pclk);
          setup_time = $realtime;
          repeat (k + 1) @(posedge clk);
          #(0.85 * clk_period);
          reset_time = $realtime;
          apb_reset(APB_RESET_CYCLES);
        end
      join
      apb_read(ADDRESS_PATCH_EN + 12'h4, seen);
      if (seen !== value && seen !== previous)
        fail($sformatf("PATCH_EN1 reads %h after an APB reset %0.2f ns into a write of %h over %h", seen, reset_time - setup_time, value, previous));
      if (seen !== previous && reset_time < setup_time + pclk_period / 2.0)
        fail($sformatf("write invented: APB reset %0.2f ns into it, before its setup edge", reset_time - setup_time));
      if (seen !== value && reset_time > setup_time + 3.5 * pclk_period)
        fail($sformatf("write lost: APB reset %0.2f ns into it, after its request was raised", reset_time - setup_time));
      if (seen !== value && done) fail("a completed write was undone by a later APB reset");
      if (done && slverr) fail("write gave apb_pslverr in the reset sweep");
      if (seen === value) taken++;
      else dropped++;
      previous = seen;
    end
    $display("reset: APB reset swept over %0d cycles of a write, carried out %0d times, not started %0d times", points, taken, dropped);
  endtask

  // A read changes nothing in the core, so an APB reset in it may only lose it. The access right
  // after the reset reads another register, so a dropped acknowledge or a stale read word shows.
  task automatic sweep_apb_reset_read();
    logic [31:0] swept_value;
    logic [31:0] next_value;
    logic [31:0] rdata;
    logic [31:0] seen;
    logic [127:0] enables;
    bit slverr;
    bit done;
    real span;
    real setup_time;
    real reset_time;
    int points;
    int served;
    int dropped;

    swept_value = 32'h3C3C_A5A5;
    next_value = 32'h0000_C3C3;
    apb_write(ADDRESS_PATCH_EN + 12'h8, swept_value);
    apb_write(ADDRESS_PATCH_EN + 12'hC, next_value);
    for (int r = 0; r < 4; r++) begin
      apb_read(ADDRESS_PATCH_EN + 12'(4 * r), seen);
      enables[32 * r +: 32] = seen;
    end
    if (enables[64 +: 64] !== {next_value, swept_value}) fail($sformatf("PATCH_EN2 and PATCH_EN3 read %h before the read sweep", enables[64 +: 64]));
    span = apb_complete_time - apb_setup_time;
    points = $rtoi((span + pclk_period) / clk_period) + 4;
    served = 0;
    dropped = 0;
    for (int k = 0; k < points; k++) begin
      fork
        apb_access(1'b0, ADDRESS_PATCH_EN + 12'h8, '0, rdata, slverr, done);
        begin
          @(negedge pclk);
          setup_time = $realtime;
          repeat (k + 1) @(posedge clk);
          #(0.85 * clk_period);
          reset_time = $realtime;
          apb_reset(APB_RESET_CYCLES);
        end
      join
      if (done && (slverr || rdata !== swept_value))
        fail($sformatf("read of PATCH_EN2 with an APB reset %0.2f ns into it: apb_pslverr %b, data %h, expected %h", reset_time - setup_time, slverr, rdata, swept_value));
      apb_read(ADDRESS_PATCH_EN + 12'hC, seen);
      if (seen !== next_value)
        fail($sformatf("first read after an APB reset %0.2f ns into a read of PATCH_EN2 returns %h, PATCH_EN3 holds %h", reset_time - setup_time, seen, next_value));
      if (done) served++;
      else dropped++;
    end
    if (served == 0 || dropped == 0) fail($sformatf("the read sweep ended %0d reads and completed %0d, it must do both", dropped, served));
    check_enables(enables, "after the APB reset sweeps");
    $display("reset: APB reset swept over %0d cycles of a read, %0d completed with their data, %0d dropped, every next read got its own register",
             points, served, dropped);
  endtask

  task automatic first_accesses_after_core_reset(int beat_index);
    logic [31:0] value;
    int sent;
    fork
      send_beats(beat_index, 1, sent);
      apb_read(ADDRESS_PATCH_EN, value);
    join
    if (sent != 1) fail("the beat in the first cycle after the core reset was not taken");
    if (value !== 32'h0) fail($sformatf("PATCH_EN0 reads %h in the first access after a core reset", value));
  endtask

  task automatic wait_busy_ports(int limit);
    for (int i = 0; i < limit; i++) begin
      @(negedge clk);
      #(clk_period / 4.0);
      if (s_axis_tvalid && s_axis_tready && m_axis_tvalid && m_axis_tready) return;
    end
    fail($sformatf("the ingress and egress were never busy in one cycle within %0d cycles", limit));
  endtask

  task automatic clean_review(string what);
    apb_write(ADDRESS_CTRL, 32'h2);
    set_backpressure(100, 0, 0);
    run_case("review", 1'b0);
    $display("reset: clean review traffic after %s matches the model", what);
  endtask

  task automatic test_reset_core();
    int sent;
    load_case("full");
    scoreboard_arm();
    set_enables(case_enables);
    fork
      send_beats(0, beat_total, sent);
      begin
        while (results_checked < 2 * TILES) @(posedge clk);
        wait_busy_ports(4000);
        #(clk_period / 10.0);
        core_reset(CORE_RESET_CYCLES);
        scoreboard_close();
        first_accesses_after_core_reset(0);
      end
    join
    check_enables('0, "after a core reset");
    check_counters_cleared(1, "after a core reset and one beat");
    $display("reset: core reset mid-traffic after %0d beats and %0d results, ports low at once, enables and counters cleared",
             sent, results_checked);
    clean_review("a core reset");
    sweep_core_reset();
  endtask

  task automatic test_reset_apb();
    logic [31:0] rdata;
    bit slverr;
    bit done;
    int pending;
    load_case("review");
    scoreboard_arm();
    set_enables(case_enables);
    fork
      send_all();
      begin
        repeat (20) @(posedge clk);
        fork
          apb_access(1'b0, counter_address(0), '0, rdata, slverr, done);
          begin
            @(posedge apb_pready);
            #(0.3 * pclk_period);
            apb_reset(APB_RESET_CYCLES);
          end
        join
        if (done) fail("an APB read completed through an APB reset");
        if (results_checked >= result_total - DRAINS * active_patches) fail("the APB reset came after the traffic");
        pending = result_total - results_checked;
        apb_expect(ADDRESS_ID, ID_VALUE, "ID in the first access after an APB reset");
        check_enables(case_enables, "after an APB reset");
      end
    join
    finish_case();
    check_counters("review with an APB reset");
    $display("reset: APB reset with apb_pready high and %0d results to come, enables, counters and results kept", pending);
    sweep_apb_reset();
    sweep_apb_reset_read();
    check_counters("after the APB reset sweeps");
  endtask

  task automatic both_resets(int core_cycles, int apb_cycles, int core_delay, int apb_delay, int beat_index, output logic [31:0] enable0);
    int sent;
    fork
      begin
        repeat (core_delay) core_slot();
        core_reset(core_cycles);
        scoreboard_close();
        send_beats(beat_index, 1, sent);
        if (sent != 1) fail("the beat in the first cycle after the core reset was not taken");
      end
      begin
        repeat (apb_delay) core_slot();
        apb_reset(apb_cycles);
        apb_read(ADDRESS_PATCH_EN, enable0);
      end
    join
  endtask

  task automatic test_reset_both();
    logic [31:0] rdata;
    logic [31:0] enable0;
    bit slverr;
    bit done;
    int sent;
    int delay;
    int core_cycles;
    int apb_cycles;
    int core_delay;
    int apb_delay;

    // together at minimum length
    load_case("full");
    scoreboard_arm();
    set_enables(case_enables);
    set_backpressure(60, 2, 10);
    delay = 300 + random_below(700);
    fork
      send_beats(0, beat_total, sent);
      begin
        repeat (delay) @(posedge clk);
        fork
          apb_access(1'b0, counter_address(random_below(COUNTERS)), '0, rdata, slverr, done);
          begin
            @(negedge pclk);
            repeat (random_below(60)) @(posedge clk);
            core_slot();
            both_resets(CORE_RESET_CYCLES, APB_RESET_CYCLES, 0, 0, 0, enable0);
          end
        join
      end
    join
    if (enable0 !== 32'h0) fail($sformatf("PATCH_EN0 reads %h in the first access after both resets", enable0));
    check_enables('0, "after both resets");
    check_counters_cleared(1, "after both resets and one beat");
    $display("reset: both resets together at minimum length after %0d cycles of traffic, enables and counters cleared", delay);

    // random lengths and order
    apb_write(ADDRESS_CTRL, 32'h2);
    load_case("review");
    scoreboard_arm();
    set_enables(case_enables);
    set_backpressure(60, 2, 20);
    delay = 20 + random_below(300);
    core_cycles = CORE_RESET_CYCLES + random_below(32);
    apb_cycles = APB_RESET_CYCLES + random_below(4);
    core_delay = random_below(40);
    apb_delay = random_below(40);
    fork
      send_beats(0, beat_total, sent);
      begin
        repeat (delay) @(posedge clk);
        both_resets(core_cycles, apb_cycles, core_delay, apb_delay, 1, enable0);
      end
    join
    if (enable0 !== 32'h0 && enable0 !== case_enables[31:0]) fail($sformatf("PATCH_EN0 reads %h after both resets", enable0));
    check_enables('0, "after both resets");
    check_counters_cleared(1, "after both resets and one beat");
    $display("reset: rst_n for %0d cycles after %0d, presetn for %0d pclk cycles after %0d, at cycle %0d of review traffic",
             core_cycles, core_delay, apb_cycles, apb_delay, delay);
    clean_review("both resets");
  endtask

  // MAIN

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "full";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.0;
    random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0) random_state = 1;
    pclk_phase = 3.37 + 0.01 * random_below(12);
    case (test_name)
      "reset_core", "reset_apb": watchdog_ns = 600000;
      default: watchdog_ns = 400000;
    endcase
    $display("test %s, seed %0d, clk %0.3f ns, pclk %0.1f ns from %0.2f ns", test_name, seed, clk_period, pclk_period, pclk_phase);
    scoreboard_close();
    clocks_on = 1'b1;
    initial_reset();
    case (test_name)
      "idle": begin
        run_case("idle", 1'b1);
      end
      "half": test_load("half", 1'b0);
      "full": test_load("full", 1'b1);
      "backpressure": test_backpressure();
      "errors": test_errors();
      "local": run_case("local", 1'b0);
      "bist": test_bist();
      "bist_fail": test_bist_fail();
      "apb": test_apb();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_both": test_reset_both();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("BENCH PASS");
    $finish;
  end

endmodule
