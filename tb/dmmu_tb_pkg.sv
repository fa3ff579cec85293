// ============================================================================
// dmmu_tb_pkg.sv  Testbench vectors, shared state and reference checks
// ============================================================================

package dmmu_tb_pkg;
  import dmmu_pkg::*;

  // --------------------------------------------------------------------------
  // Files and configuration words
  // --------------------------------------------------------------------------
  localparam string CASES = "tests/cases/";

  localparam int CFG_TAG_BASE           = 0;
  localparam int CFG_BITMAP_BASE        = 1;
  localparam int CFG_REGION_BASE        = 2;
  localparam int CFG_REGION_SIZE        = 3;
  localparam int CFG_REGION_SIZE_SMALL  = 4;
  localparam int CFG_SWEEP_START        = 5;
  localparam int CFG_SWEEP_END          = 6;
  localparam int CFG_PT_ROOT            = 7;
  localparam int CFG_PT_ROOT_OTHER      = 8;
  localparam int CFG_ASID_MAIN          = 9;
  localparam int CFG_ASID_OTHER         = 10;
  localparam int CFG_FILL_WORKLOAD_BASE = 11;
  localparam int CFG_FILL_STRESS_BASE   = 12;
  localparam int CFG_FILL_TAGS_BASE     = 13;
  localparam int CFG_PAGES              = 14;
  localparam int CFG_OPS_WORKLOAD       = 15;
  localparam int CFG_OPS_WORKLOAD_WARM  = 16;
  localparam int CFG_OPS_TRANSLATE      = 17;
  localparam int CFG_OPS_BOUNDS         = 18;
  localparam int CFG_OPS_FLUSH          = 19;
  localparam int CFG_OPS_DIRECTED       = 20;
  localparam int CFG_CAPS_WORKLOAD      = 21;
  localparam int CFG_CAPS_WORKLOAD_WARM = 22;
  localparam int CFG_CAPS_REVOKE        = 23;
  localparam int CFG_CAPS_DIRECTED      = 24;
  localparam int CFG_FLIPS              = 25;
  localparam int CFG_BITMAP_BEATS       = 26;
  localparam int CFG_SWEEP_BEATS        = 27;
  localparam int CFG_FLUSH_VA_VPN       = 28;
  localparam int CFG_STUCK_BITMAP_LINE  = 29;
  localparam int CFG_REGION_BASE_WIDE   = 30;
  localparam int CFG_REGION_SIZE_WIDE   = 31;
  localparam int CFG_CAPS_REVOKE_WIDE   = 32;
  localparam int CFG_WORDS              = 33;

  localparam int MAX_PAGES   = 512;
  localparam int MAX_OPS     = 2048;
  localparam int MAX_CAPS    = 2560;
  localparam int MAX_FLIPS   = 128;
  localparam int MAX_BITMAP  = 512;
  localparam int MAX_SWEEP   = 1024;
  localparam int SWEEP_LINES = MAX_SWEEP / 64;

  localparam int PHASE_BIST_FLIP = 8;
  localparam int PHASE_WIDE      = 3;
  localparam int INIT_CYCLES     = 256;

  // Operation record: [63:0] address, [192:64] capability, [194:193] kind,
  // [197:195] size, [198] user, [199] expected valid, [203:200] fault,
  // [251:204] physical address, [252] pipe
  typedef logic [255:0] op_record_t;

  // Capability-load record: [128:0] capability, [288:160] expected result,
  // [292] expected valid, [293] path, [299:296] phase
  typedef logic [319:0] cap_record_t;

  // Page record: [35:0] vpn, [51:36] asid, [87:52] ppn, [123:88] alternate
  // ppn, [130:124] perm, [131] global, [132] fault, [133] remappable,
  // [143:136] extra walk cycles, [159] present
  typedef logic [159:0] page_record_t;

  logic [63:0]  config_words    [CFG_WORDS];
  page_record_t page_records    [MAX_PAGES];
  op_record_t   ops_workload    [MAX_OPS];
  op_record_t   ops_translate   [MAX_OPS];
  op_record_t   ops_bounds      [MAX_OPS];
  op_record_t   ops_flush       [MAX_OPS];
  op_record_t   ops_directed    [16];
  cap_record_t  caps_workload   [MAX_CAPS];
  cap_record_t  caps_revoke     [MAX_CAPS];
  cap_record_t  caps_directed   [16];
  logic [31:0]  bitmap_flips    [MAX_FLIPS];
  logic [127:0] bitmap_memory   [MAX_BITMAP];
  logic [127:0] sweep_memory    [MAX_SWEEP];
  logic [63:0]  sweep_revoked   [SWEEP_LINES];

  function automatic logic [63:0] cfg(int index);
    return config_words[index];
  endfunction

  function automatic int cfg_count(int index);
    return int'(config_words[index]);
  endfunction

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------
  // Shared state is written either by the sequencer on the falling clock edge
  // or by the one model that owns it on the rising edge, so that no two models
  // race on it.
  longint cycle;
  int     error_count;

  function automatic void check_fail(string what);
    error_count++;
    if (error_count <= 100) begin
      $display("CHECK FAILED cycle %0d: %s", cycle, what);
    end
  endfunction

  // Register values that the block should be using
  logic [15:0] asid_now;
  logic [15:0] asid_next;
  logic [35:0] root_now;
  logic [35:0] root_next;
  bit          root_known;
  logic [63:0] region_base_now;
  int          region_size_now;
  logic [47:0] bitmap_base_now;
  logic [47:0] tag_base_now;
  int          cap_phase;

  // A change window lies between the request of a flush or register write
  // and its acknowledge: an operation accepted inside may see either state.
  bit change_window;
  bit table_pristine;

  // --------------------------------------------------------------------------
  // Page table
  // --------------------------------------------------------------------------
  int page_count;
  int page_map [logic [52:0]];
  bit page_alternate [MAX_PAGES];
  bit page_pending   [MAX_PAGES];

  function automatic logic [35:0] page_vpn(int index);
    return page_records[index][35:0];
  endfunction

  function automatic logic [15:0] page_asid(int index);
    return page_records[index][51:36];
  endfunction

  function automatic logic [6:0] page_perm(int index);
    return page_records[index][130:124];
  endfunction

  function automatic bit page_global(int index);
    return page_records[index][131];
  endfunction

  function automatic bit page_fault(int index);
    return page_records[index][132];
  endfunction

  function automatic bit page_remappable(int index);
    return page_records[index][133];
  endfunction

  function automatic int page_slow(int index);
    return int'(page_records[index][143:136]);
  endfunction

  function automatic logic [35:0] page_ppn(int index, bit pending_view);
    bit alternate;
    alternate = page_alternate[index] ^ (pending_view & page_pending[index]);
    return alternate ? page_records[index][123:88] : page_records[index][87:52];
  endfunction

  function automatic int find_page(logic [35:0] vpn, logic [15:0] asid);
    if (page_map.exists({1'b1, 16'h0, vpn})) begin
      return page_map[{1'b1, 16'h0, vpn}];
    end
    if (page_map.exists({1'b0, asid, vpn})) begin
      return page_map[{1'b0, asid, vpn}];
    end
    return -1;
  endfunction

  // Mark the remappable entries that a flush covers; the change applies at its acknowledge
  function automatic void mark_flush(logic [1:0] kind, logic [15:0] asid, logic [35:0] vpn);
    for (int index = 0; index < page_count; index++) begin
      bit covered;
      covered = 0;
      if (page_remappable(index)) begin
        case (kind)
          FLUSH_ALL:  covered = 1;
          FLUSH_ASID: covered = !page_global(index) && page_asid(index) == asid;
          default:    covered = page_vpn(index) == vpn;
        endcase
      end
      page_pending[index] = covered;
    end
  endfunction

  function automatic void apply_flush();
    for (int index = 0; index < page_count; index++) begin
      if (page_pending[index]) begin
        page_alternate[index] = !page_alternate[index];
        table_pristine = 0;
      end
      page_pending[index] = 0;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Capability decompression and operation check
  // --------------------------------------------------------------------------
  // These mirror model/dmmu_model.py. Every vector carries the model's own
  // expected result, and the scoreboard compares the two wherever the test
  // state still matches the vector's, so this copy is checked against it.
  function automatic void decode(input logic [127:0] cap, output logic [63:0] base, output logic [64:0] top);
    logic [63:0] address;
    logic [13:0] bottom_field;
    logic [13:0] top_field;
    int          exponent;
    logic [13:0] address_middle;
    logic [2:0]  limit;
    bit          address_high;
    bit          bottom_high;
    bit          top_high;
    logic [64:0] unit;
    logic [64:0] address_upper;
    logic [64:0] base_upper;
    logic [64:0] top_upper;

    address = cap[63:0];
    bottom_field = cap[77:64];
    top_field = cap[91:78];
    exponent = (cap[97:92] > 6'd50) ? 50 : int'(cap[97:92]);
    address_middle = 14'(address >> exponent);
    limit = bottom_field[13:11] - 3'd1;
    address_high = address_middle[13:11] < limit;
    bottom_high = bottom_field[13:11] < limit;
    top_high = top_field[13:11] < limit;
    unit = 65'd1 << (exponent + 14);
    address_upper = {1'b0, address} & ~(unit - 65'd1);

    base_upper = address_upper;
    if (bottom_high && !address_high) begin
      base_upper = address_upper + unit;
    end else if (address_high && !bottom_high) begin
      base_upper = address_upper - unit;
    end
    top_upper = address_upper;
    if (top_high && !address_high) begin
      top_upper = address_upper + unit;
    end else if (address_high && !top_high) begin
      top_upper = address_upper - unit;
    end

    base = base_upper[63:0] | (64'(bottom_field) << exponent);
    top = top_upper | (65'(top_field) << exponent);
  endfunction

  function automatic logic [3:0] cap_fault(logic [1:0] kind, logic [2:0] size, logic [128:0] cap, logic [63:0] address);
    logic [7:0]  perms;
    logic [7:0]  needed;
    logic [63:0] base;
    logic [64:0] top;
    logic [64:0] length;

    perms = cap[CAP_PERM_LSB +: 8];
    case (kind)
      KIND_LOAD:      needed = 8'b0001;
      KIND_STORE:     needed = 8'b0010;
      KIND_CAP_LOAD:  needed = 8'b0101;
      default:        needed = 8'b1010;
    endcase
    if (!cap[CAP_TAG]) begin
      return FAULT_TAG;
    end
    if (cap[CAP_SEALED]) begin
      return FAULT_SEAL;
    end
    if ((perms & needed) != needed) begin
      return FAULT_CAP_PERM;
    end
    decode(cap[127:0], base, top);
    length = 65'd1 << size;
    if (!(base <= address && {1'b0, address} + length <= top)) begin
      return FAULT_BOUNDS;
    end
    if (size > 3'd4) begin
      return FAULT_ALIGN;
    end
    if ((kind == KIND_CAP_LOAD || kind == KIND_CAP_STORE) && (size != 3'd4 || address[3:0] != 4'd0)) begin
      return FAULT_ALIGN;
    end
    if ({53'd0, address[11:0]} + length > 65'd4096) begin
      return FAULT_ALIGN;
    end
    if (address[63:47] != '0 && address[63:47] != '1) begin
      return FAULT_CANONICAL;
    end
    return FAULT_NONE;
  endfunction

  function automatic logic [3:0] page_perm_fault(logic [1:0] kind, logic user, logic [6:0] perm);
    bit is_load;
    is_load = (kind == KIND_LOAD || kind == KIND_CAP_LOAD);
    if (!perm[PTE_A]) begin
      return FAULT_PAGE_PERM;
    end
    if (is_load && !perm[PTE_R]) begin
      return FAULT_PAGE_PERM;
    end
    if (!is_load && !(perm[PTE_W] && perm[PTE_D])) begin
      return FAULT_PAGE_PERM;
    end
    if (kind == KIND_CAP_LOAD && !perm[PTE_CL]) begin
      return FAULT_PAGE_PERM;
    end
    if (kind == KIND_CAP_STORE && !perm[PTE_CS]) begin
      return FAULT_PAGE_PERM;
    end
    if (user && !perm[PTE_U]) begin
      return FAULT_PAGE_PERM;
    end
    return FAULT_NONE;
  endfunction

  typedef struct packed {
    logic [3:0]  fault;
    logic [47:0] pa;
  } op_result_t;

  function automatic op_result_t expect_operation(logic [1:0] kind, logic [2:0] size, logic user, logic [128:0] cap,
                                                  logic [63:0] address, logic [15:0] asid, bit pending_view);
    op_result_t result;
    int         index;
    result.fault = cap_fault(kind, size, cap, address);
    result.pa = '0;
    if (result.fault != FAULT_NONE) begin
      return result;
    end
    index = find_page(address[47:12], asid);
    if (index < 0 || page_fault(index)) begin
      result.fault = FAULT_PAGE;
      return result;
    end
    result.fault = page_perm_fault(kind, user, page_perm(index));
    if (result.fault == FAULT_NONE) begin
      result.pa = {page_ppn(index, pending_view), address[11:0]};
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Revocation
  // --------------------------------------------------------------------------
  // Fixed hash of the bench's default memory contents
  function automatic logic [63:0] mix64(logic [63:0] value);
    value = value * 64'h9E3779B97F4A7C15;
    value ^= value >> 29;
    value = value * 64'hBF58476D1CE4E5B9;
    value ^= value >> 32;
    return value;
  endfunction

  // The bitmap file fills the first MAX_BITMAP beats from the configured
  // bitmap base. Beyond them, as a region of up to 4 GB needs, every byte
  // reads as a fixed hash of its address (model/dmmu_model.py, the same).
  function automatic bit in_loaded_bitmap(logic [47:0] address);
    return address >= 48'(cfg(CFG_BITMAP_BASE)) && address < 48'(cfg(CFG_BITMAP_BASE)) + 48'(16 * MAX_BITMAP);
  endfunction

  function automatic logic [7:0] bitmap_byte(logic [47:0] address);
    logic [47:0] offset;
    logic [63:0] word;
    if (in_loaded_bitmap(address)) begin
      offset = address - 48'(cfg(CFG_BITMAP_BASE));
      return bitmap_memory[offset >> 4][offset[3:0] * 8 +: 8];
    end
    word = mix64(64'(address >> 3) ^ 64'hB17A5);
    return word[address[2:0] * 8 +: 8];
  endfunction

  function automatic logic [127:0] bitmap_beat(logic [47:0] address);
    logic [127:0] beat;
    for (int offset = 0; offset < 16; offset++) begin
      beat[offset * 8 +: 8] = bitmap_byte({address[47:4], 4'(offset)});
    end
    return beat;
  endfunction

  function automatic bit bitmap_bit(logic [47:0] granule);
    logic [7:0] value;
    value = bitmap_byte(bitmap_base_now + (granule >> 3));
    return value[granule[2:0]];
  endfunction

  function automatic void flip_bitmap(logic [47:0] granule);
    logic [47:0] byte_address;
    byte_address = (granule >> 3);
    bitmap_memory[byte_address >> 4][byte_address[3:0] * 8 + int'(granule[2:0])] ^= 1'b1;
  endfunction

  function automatic void apply_flips(int phase);
    for (int index = 0; index < cfg_count(CFG_FLIPS); index++) begin
      if (int'(bitmap_flips[index][19:16]) == phase) begin
        flip_bitmap(48'(bitmap_flips[index][15:0]));
      end
    end
  endfunction

  function automatic logic [128:0] expect_revoke(logic [128:0] cap);
    logic [63:0] base;
    logic [64:0] top;
    logic [63:0] offset;
    if (!cap[CAP_TAG]) begin
      return cap;
    end
    decode(cap[127:0], base, top);
    if ((base >> region_size_now) != (region_base_now >> region_size_now)) begin
      return cap;
    end
    offset = (base - region_base_now) & ((64'd1 << region_size_now) - 64'd1);
    if (bitmap_bit(48'(offset >> 4))) begin
      cap[CAP_TAG] = 1'b0;
    end
    return cap;
  endfunction

  // --------------------------------------------------------------------------
  // Tag table: memory as the L2 holds it, and the truth with write-backs merged
  // --------------------------------------------------------------------------
  logic [63:0] tag_memory [logic [37:0]];
  logic [63:0] tag_truth  [logic [37:0]];
  bit          sweep_active;

  function automatic logic [63:0] tag_line_default(logic [37:0] index);
    return mix64(64'(index) ^ 64'h5DEECE66D);
  endfunction

  function automatic logic [63:0] memory_line(logic [37:0] index);
    return tag_memory.exists(index) ? tag_memory[index] : tag_line_default(index);
  endfunction

  function automatic logic [63:0] truth_line(logic [37:0] index);
    return tag_truth.exists(index) ? tag_truth[index] : tag_line_default(index);
  endfunction

  function automatic logic [3:0] truth_tags(logic [LINE_W-1:0] line);
    logic [63:0] value;
    value = truth_line(38'(line >> 4));
    return value[line[3:0] * 4 +: 4];
  endfunction

  function automatic void truth_write_back(logic [LINE_W-1:0] line, logic [3:0] tags, logic [3:0] known);
    logic [37:0] index;
    logic [63:0] value;
    index = 38'(line >> 4);
    value = truth_line(index);
    for (int granule = 0; granule < 4; granule++) begin
      if (known[granule]) begin
        value[line[3:0] * 4 + granule] = tags[granule];
      end
    end
    tag_truth[index] = value;
  endfunction

  // Reset of the block discards the tag cache, dirty lines included
  function automatic void truth_from_memory();
    foreach (tag_truth[index]) begin
      tag_truth[index] = memory_line(index);
    end
    foreach (tag_memory[index]) begin
      tag_truth[index] = tag_memory[index];
    end
  endfunction

  // After the tag cache is written back, memory holds the truth for every line
  function automatic int compare_tag_table();
    int mismatches;
    mismatches = 0;
    foreach (tag_truth[index]) begin
      if (memory_line(index) != tag_truth[index]) begin
        mismatches++;
        if (mismatches <= 4) begin
          check_fail($sformatf("tag line %h in memory %h, expected %h", index, memory_line(index), tag_truth[index]));
        end
      end
    end
    foreach (tag_memory[index]) begin
      if (!tag_truth.exists(index) && tag_memory[index] != tag_line_default(index)) begin
        mismatches++;
        if (mismatches <= 4) begin
          check_fail($sformatf("tag line %h written to %h, expected unchanged %h", index, tag_memory[index], tag_line_default(index)));
        end
      end
    end
    return mismatches;
  endfunction

  function automatic bit in_sweep_range(logic [37:0] index);
    return index >= 38'(cfg(CFG_SWEEP_START) >> 10) && index < 38'(cfg(CFG_SWEEP_END) >> 10);
  endfunction

  function automatic logic [63:0] revoked_line(logic [37:0] index);
    if (!in_sweep_range(index)) begin
      return '0;
    end
    return sweep_revoked[int'(index - 38'(cfg(CFG_SWEEP_START) >> 10))];
  endfunction

  // Tags that may read either way while a sweep runs: revoked granules of the range
  function automatic logic [3:0] sweep_dont_care(logic [LINE_W-1:0] line);
    logic [63:0] revoked;
    if (!sweep_active) begin
      return 4'b0000;
    end
    revoked = revoked_line(38'(line >> 4));
    return revoked[line[3:0] * 4 +: 4];
  endfunction

  function automatic void truth_apply_sweep();
    for (logic [37:0] index = 38'(cfg(CFG_SWEEP_START) >> 10); index < 38'(cfg(CFG_SWEEP_END) >> 10); index++) begin
      tag_truth[index] = truth_line(index) & ~revoked_line(index);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Loading
  // --------------------------------------------------------------------------
  function automatic void load_cases();
    $readmemh({CASES, "config.hex"}, config_words);
    $readmemh({CASES, "page_table.hex"}, page_records);
    $readmemh({CASES, "ops_workload.hex"}, ops_workload);
    $readmemh({CASES, "ops_translate.hex"}, ops_translate);
    $readmemh({CASES, "ops_bounds.hex"}, ops_bounds);
    $readmemh({CASES, "ops_flush.hex"}, ops_flush);
    $readmemh({CASES, "ops_directed.hex"}, ops_directed);
    $readmemh({CASES, "caps_workload.hex"}, caps_workload);
    $readmemh({CASES, "caps_revoke.hex"}, caps_revoke);
    $readmemh({CASES, "caps_directed.hex"}, caps_directed);
    $readmemh({CASES, "bitmap_flips.hex"}, bitmap_flips);
    $readmemh({CASES, "bitmap.hex"}, bitmap_memory);
    $readmemh({CASES, "sweep_data.hex"}, sweep_memory);
    $readmemh({CASES, "sweep_revoked.hex"}, sweep_revoked);

    if (cfg_count(CFG_PAGES) == 0 || cfg_count(CFG_PAGES) > MAX_PAGES) begin
      check_fail("tests/cases/config.hex unreadable or page count out of range");
    end
    page_count = cfg_count(CFG_PAGES);
    for (int index = 0; index < page_count; index++) begin
      if (!page_records[index][159]) begin
        check_fail($sformatf("page record %0d missing", index));
      end
      if (page_global(index)) begin
        page_map[{1'b1, 16'h0, page_vpn(index)}] = index;
      end else begin
        page_map[{1'b0, page_asid(index), page_vpn(index)}] = index;
      end
      page_alternate[index] = 0;
      page_pending[index] = 0;
    end

    asid_now = 16'(cfg(CFG_ASID_MAIN));
    asid_next = asid_now;
    root_now = 36'(cfg(CFG_PT_ROOT));
    root_next = root_now;
    root_known = 0;
    region_base_now = cfg(CFG_REGION_BASE);
    region_size_now = cfg_count(CFG_REGION_SIZE);
    bitmap_base_now = 48'(cfg(CFG_BITMAP_BASE));
    tag_base_now = 48'(cfg(CFG_TAG_BASE));
    cap_phase = 0;
    change_window = 0;
    table_pristine = 1;
    sweep_active = 0;
  endfunction

endpackage
