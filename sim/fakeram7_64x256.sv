// Simulation model of the 64-word by 256-bit SRAM macro.
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [64];

  // FAULT HOOK
  // +sram_fault=SRAM:KIND:FIELDS[,SRAM:KIND:FIELDS...] plants at most one fault in each SRAM named,
  // where SRAM is the tile index t of the slice[t] that holds the instance. The kinds are
  // stuck0:ADDRESS:BIT, stuck1:ADDRESS:BIT, alias:ADDRESS:OTHER (a write to ADDRESS also writes
  // OTHER) and couple:ADDRESS:BIT:VICTIM_ADDRESS:VICTIM_BIT (a write that takes the first bit from 0
  // to 1 sets the victim bit).
  typedef enum logic [2:0] {NONE, STUCK0, STUCK1, ALIAS, COUPLE} fault_kind_t;

  fault_kind_t fault = NONE;
  int          fault_address = 0;
  int          fault_bit = 0;
  int          victim_address = 0;
  int          victim_bit = 0;

  typedef string words_t [$];

  function automatic words_t split(string text, byte separator);
    words_t words;
    int start;
    start = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text.getc(i) == separator) begin
        words.push_back(i > start ? text.substr(start, i - 1) : "");
        start = i + 1;
      end
    return words;
  endfunction

  function automatic int number(string text, int limit, string entry);
    if (text.len() == 0 || text.len() > 3) $fatal(1, "sram fault '%s': '%s' is not a number up to %0d", entry, text, limit);
    for (int i = 0; i < text.len(); i++)
      if (text.getc(i) < "0" || text.getc(i) > "9") $fatal(1, "sram fault '%s': '%s' is not a number up to %0d", entry, text, limit);
    if (text.atoi() > limit) $fatal(1, "sram fault '%s': %0d is over %0d", entry, text.atoi(), limit);
    return text.atoi();
  endfunction

  function automatic int tile_of_path(string path);
    int start;
    int stop;
    start = -1;
    for (int i = 0; i + 6 <= path.len(); i++)
      if (path.substr(i, i + 5) == "slice[") start = i + 6;
    if (start < 0) return -1;
    stop = start;
    while (stop < path.len() && path.getc(stop) != "]") stop++;
    if (stop == start || stop == path.len() || stop - start > 1) return -1;
    if (path.getc(start) < "0" || path.getc(start) > "7") return -1;
    return path.substr(start, start).atoi();
  endfunction

  initial begin : plant
    string       setting;
    string       path;
    words_t      entries;
    words_t      fields;
    fault_kind_t kind;
    int          size;
    int          tile;
    int          sram;
    int          address;
    int          bit_index;
    int          other;
    int          other_bit;
    bit          named [8];

    named = '{default: 1'b0};
    if ($value$plusargs("sram_fault%s", setting)) begin
      if (setting.len() < 2 || setting.getc(0) != "=") $fatal(1, "unknown plusarg +sram_fault%s, expected +sram_fault=SRAM:KIND:FIELDS", setting);
      path = $sformatf("%m");
      if (path.len() > 6 && path.substr(path.len() - 6, path.len() - 1) == ".plant") path = path.substr(0, path.len() - 7);
      tile = tile_of_path(path);
      if (tile < 0) $fatal(1, "sram fault: no slice index 0 to 7 in the instance name %s", path);

      entries = split(setting.substr(1, setting.len() - 1), ",");
      foreach (entries[e]) begin
        fields = split(entries[e], ":");
        if (fields.size() < 2) $fatal(1, "sram fault '%s' is not SRAM:KIND:FIELDS", entries[e]);
        sram = number(fields[0], 7, entries[e]);
        if (named[sram]) $fatal(1, "sram fault '%s': SRAM %0d has a fault already", entries[e], sram);
        named[sram] = 1'b1;
        case (fields[1])
          "stuck0": begin kind = STUCK0; size = 4; end
          "stuck1": begin kind = STUCK1; size = 4; end
          "alias":  begin kind = ALIAS;  size = 4; end
          "couple": begin kind = COUPLE; size = 6; end
          default:  $fatal(1, "sram fault '%s': unknown kind '%s'", entries[e], fields[1]);
        endcase
        if (fields.size() != size) $fatal(1, "sram fault '%s' has %0d fields, %s takes %0d", entries[e], fields.size(), fields[1], size);

        address = number(fields[2], 63, entries[e]);
        bit_index = 0;
        other = 0;
        other_bit = 0;
        if (kind == ALIAS) other = number(fields[3], 63, entries[e]);
        else bit_index = number(fields[3], 255, entries[e]);
        if (kind == COUPLE) begin
          other = number(fields[4], 63, entries[e]);
          other_bit = number(fields[5], 255, entries[e]);
        end
        if (kind == ALIAS && other == address) $fatal(1, "sram fault '%s' aliases an address to itself", entries[e]);
        if (kind == COUPLE && other == address && other_bit == bit_index) $fatal(1, "sram fault '%s' couples a bit to itself", entries[e]);

        if (sram == tile) begin
          fault = kind;
          fault_address = address;
          fault_bit = bit_index;
          victim_address = other;
          victim_bit = other_bit;
          $display("sram fault %s planted in %s", entries[e], path);
        end
      end
    end
  end

  // A stuck bit is forced on the read path, so that it holds from time 0 whatever the memory
  // was filled with.
  function automatic logic [255:0] read_word(logic [5:0] address);
    logic [255:0] word;
    word = memory[address];
    if (fault == STUCK0 && address == 6'(fault_address)) word[fault_bit] = 1'b0;
    if (fault == STUCK1 && address == 6'(fault_address)) word[fault_bit] = 1'b1;
    return word;
  endfunction

  // Read data holds while the macro is idle or writing
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        if (fault == ALIAS && addr_in == 6'(fault_address)) memory[victim_address] <= wd_in;
        if (fault == COUPLE && addr_in == 6'(fault_address) && !memory[addr_in][fault_bit] && wd_in[fault_bit])
          memory[victim_address][victim_bit] <= 1'b1;
      end else begin
        rd_out <= read_word(addr_in);
      end
    end
  end

endmodule
