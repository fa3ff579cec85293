// ============================================================================
// dmmu_tb_l1.sv  L1 model: capability loads and the tag lanes
// ============================================================================

module dmmu_tb_l1
  import dmmu_pkg::*;
  import dmmu_tb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Capability-load data, both paths
  output logic                cld0_valid,
  input  logic                cld0_ready,
  output logic [CLD_ID_W-1:0] cld0_id,
  output logic [128:0]        cld0_cap,
  output cap_record_t         cld0_head,
  output logic                cld1_valid,
  input  logic                cld1_ready,
  output logic [CLD_ID_W-1:0] cld1_id,
  output logic [128:0]        cld1_cap,
  output cap_record_t         cld1_head,

  // Tag lanes
  input  logic                l1t_fill_valid,
  input  logic [LINE_W-1:0]   l1t_fill_line,
  input  logic [3:0]          l1t_fill_tags,
  input  logic                l1t_fill_pending,
  input  logic                l1t_upd_valid,
  output logic                l1t_upd_ready,
  input  logic [LINE_W-1:0]   l1t_upd_line,
  input  logic [3:0]          l1t_upd_tags,
  input  logic                l1t_upd_clear,
  output logic                l1t_wb_valid,
  input  logic                l1t_wb_ready,
  output logic [LINE_W-1:0]   l1t_wb_line,
  output logic [3:0]          l1t_wb_tags,
  output logic [3:0]          l1t_wb_known,

  // Fill bus as seen at the north edge, and line requests to the L2
  input  logic                fbo_valid,
  input  logic [FILL_W-1:0]   fbo_data,
  output logic                line_request_valid,
  output logic [LINE_W-1:0]   line_request
);

  localparam int FILL_OFF    = 0;
  localparam int FILL_POOL   = 1;
  localparam int FILL_STRIDE = 2;

  typedef struct packed {
    logic [3:0] tags;
    logic [3:0] known;
    logic       pending;
    logic       changed;
  } line_state_t;

  typedef struct packed {
    logic [LINE_W-1:0] line;
    logic [3:0]        tags;
    logic [3:0]        known;
  } write_back_t;

  // --------------------------------------------------------------------------
  // Sequencer controls
  // --------------------------------------------------------------------------
  cap_record_t cld_queue [2][$];
  bit          cld_enabled [2];
  int          cld_bubble_percent;
  int          cld_accepted [2];

  int          fill_mode;
  logic [47:0] pool_base;
  int          pool_lines;
  int          stride_next;
  int          max_requests;
  int          request_percent;
  int          capacity;
  int          store_percent;
  bit          store_revoked;
  bit          store_outside_sweep;
  int          evict_percent;
  bit          clean_write_back;
  bit          write_back_enabled;
  int          upd_ready_percent;

  // The L1 is not reset with the block: while set, it keeps its lines,
  // requests and pending reports through a reset of the block, and judges
  // the fill-tag lane during the reset too
  bit          kept_at_reset;

  // Event trace on +trace
  bit trace;

  // Counters
  int fills;
  int pending_fills;
  int updates;
  int updates_dropped;
  int clears;
  int write_backs;
  int wb_stall_cycles;

  // --------------------------------------------------------------------------
  // L1 state
  // --------------------------------------------------------------------------
  line_state_t       lines [logic [LINE_W-1:0]];
  logic [LINE_W-1:0] resident [$];
  bit                requested [logic [LINE_W-1:0]];
  logic [LINE_W-1:0] directed_requests [$];
  bit                pinned [logic [LINE_W-1:0]];
  write_back_t       wb_queue [$];
  int                wb_waiting [logic [LINE_W-1:0]];
  write_back_t       wb_offer;
  bit                wb_offered;

  // Lookups that the tag lane reported pending, as the tag cache holds them.
  // One update may answer every earlier report of its line, or each report
  // may get its own: an update needs an unanswered report, and a report left
  // at the end must have been followed by an update of its line, or by a
  // write-back of it, which tells the block that the L1 dropped the line.
  int                pending_records [logic [LINE_W-1:0]];
  longint            last_report [logic [LINE_W-1:0]];
  longint            last_update [logic [LINE_W-1:0]];
  longint            last_write_back [logic [LINE_W-1:0]];
  longint            pending_since [logic [LINE_W-1:0]];
  logic [3:0]        last_update_tags [logic [LINE_W-1:0]];

  // Capability-load sources
  logic [CLD_ID_W-1:0] cld_next_id [2];

  // Tag-lane history
  bit                fbo_seen;
  logic [LINE_W-1:0] fbo_seen_line;
  bit                upd_held;
  logic [LINE_W-1:0] upd_held_line;
  logic [3:0]        upd_held_tags;
  logic              upd_held_clear;

  // --------------------------------------------------------------------------
  // Sequencer interface
  // --------------------------------------------------------------------------
  task automatic cld_push(int path, cap_record_t record);
    cld_queue[path].push_back(record);
  endtask

  function automatic bit cld_idle(int path);
    return cld_queue[path].size() == 0 && !(path == 0 ? cld0_valid : cld1_valid);
  endfunction

  // A directed line is kept from random evictions
  task automatic request(logic [LINE_W-1:0] line);
    directed_requests.push_back(line);
    pinned[line] = 1;
  endtask

  function automatic void unpin_all();
    pinned.delete();
  endfunction

  function automatic bit is_resident(logic [LINE_W-1:0] line);
    return lines.exists(line);
  endfunction

  function automatic bit is_pending(logic [LINE_W-1:0] line);
    return lines.exists(line) && lines[line].pending;
  endfunction

  function automatic bit is_requested(logic [LINE_W-1:0] line);
    return requested.exists(line);
  endfunction

  function automatic bit write_back_waiting(logic [LINE_W-1:0] line);
    return wb_waiting.exists(line);
  endfunction

  function automatic bit updated_since(logic [LINE_W-1:0] line, longint since);
    return last_update.exists(line) && last_update[line] >= since;
  endfunction

  // Lines whose fill-tag message said pending and that wait for their update
  function automatic void pending_lines(ref logic [LINE_W-1:0] found [$]);
    found.delete();
    foreach (lines[line]) begin
      if (lines[line].pending) begin
        found.push_back(line);
      end
    end
  endfunction

  // A line that the block failed to deliver or to update is given up, so
  // that one missed check does not hold up the rest of the run
  function automatic void abandon(logic [LINE_W-1:0] line);
    int position [$];
    if (lines.exists(line) && lines[line].pending) begin
      lines.delete(line);
      position = resident.find_first_index(item) with (item == line);
      if (position.size() > 0) begin
        resident.delete(position[0]);
      end
    end
    requested.delete(line);
    pending_records.delete(line);
    last_report.delete(line);
    pending_since.delete(line);
  endfunction

  function automatic int resident_count();
    return resident.size();
  endfunction

  function automatic int requested_count();
    return requested.size() + directed_requests.size();
  endfunction

  function automatic int pending_count();
    int count;
    count = 0;
    foreach (lines[line]) begin
      if (lines[line].pending) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit tags_quiet();
    return requested_count() == 0 && pending_count() == 0 && wb_queue.size() == 0 && !wb_offered && !l1t_wb_valid;
  endfunction

  // No copy of any line of a tag line in the L1, nor on its way
  function automatic bit tag_line_absent(logic [37:0] tag_line);
    for (int offset = 0; offset < 16; offset++) begin
      logic [LINE_W-1:0] line;
      line = {tag_line, 4'(offset)};
      if (lines.exists(line) || requested.exists(line) || wb_waiting.exists(line)) begin
        return 0;
      end
    end
    foreach (directed_requests[index]) begin
      if (directed_requests[index][LINE_W-1:4] == tag_line) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic bit line_can_fill(logic [LINE_W-1:0] line);
    return !lines.exists(line) && !requested.exists(line) && !wb_waiting.exists(line);
  endfunction

  function automatic void store(logic [LINE_W-1:0] line, int granule, logic value);
    line_state_t state;
    state = lines[line];
    state.tags[granule] = value;
    state.known[granule] = 1'b1;
    state.changed = 1'b1;
    lines[line] = state;
  endfunction

  function automatic void evict(logic [LINE_W-1:0] line);
    line_state_t state;
    int          position [$];
    if (!lines.exists(line)) begin
      return;
    end
    state = lines[line];
    if (state.changed || clean_write_back) begin
      write_back_t entry;
      entry.line = line;
      entry.tags = state.tags;
      entry.known = state.changed ? state.known : (state.pending ? 4'b0000 : 4'b1111);
      if (entry.known != 4'b0000) begin
        wb_queue.push_back(entry);
        wb_waiting[line] = wb_waiting.exists(line) ? wb_waiting[line] + 1 : 1;
      end
    end
    lines.delete(line);
    pending_since.delete(line);
    position = resident.find_first_index(item) with (item == line);
    if (position.size() > 0) begin
      resident.delete(position[0]);
    end
  endfunction

  function automatic void evict_all();
    logic [LINE_W-1:0] all [$];
    all = resident;
    foreach (all[index]) begin
      evict(all[index]);
    end
  endfunction

  // Reports that no update answered
  function automatic int unanswered_reports();
    int count;
    count = 0;
    foreach (pending_records[line]) begin
      if (pending_records[line] > 0 && !(last_update.exists(line) && last_update[line] > last_report[line]) &&
          !(last_write_back.exists(line) && last_write_back[line] > last_report[line])) begin
        count++;
        if (count <= 4) begin
          $display("note: line %h reported pending at cycle %0d, no update since", line, last_report[line]);
        end
      end
    end
    return count;
  endfunction

  // Check that every resident line with known tags holds no revoked tag
  function automatic int revoked_tags_held();
    int count;
    count = 0;
    foreach (lines[line]) begin
      logic [63:0] revoked;
      logic [3:0]  bits;
      revoked = revoked_line(38'(line >> 4));
      bits = revoked[line[3:0] * 4 +: 4];
      if ((lines[line].tags & bits & lines[line].known) != 0) begin
        count++;
        if (count <= 4) begin
          $display("note: L1 line %h holds tags %b, revoked %b", line, lines[line].tags, bits);
        end
      end
    end
    return count;
  endfunction

  // --------------------------------------------------------------------------
  // Expected tags
  // --------------------------------------------------------------------------
  function automatic void check_tags(string lane, logic [LINE_W-1:0] line, logic [3:0] tags);
    logic [3:0] expected;
    logic [3:0] dont_care;
    expected = truth_tags(line);
    dont_care = sweep_dont_care(line);
    if (((tags ^ expected) & ~dont_care) != 4'b0000) begin
      check_fail($sformatf("%s tags of line %h: %b, expected %b (sweep don't-care %b)", lane, line, tags, expected, dont_care));
    end
  endfunction

  function automatic void install(logic [LINE_W-1:0] line, logic [3:0] tags, bit pending);
    line_state_t state;
    if (!requested.exists(line)) begin
      check_fail($sformatf("fill-tag message for line %h that the L1 did not request", line));
    end
    requested.delete(line);
    state.tags = pending ? 4'b0000 : tags;
    state.known = pending ? 4'b0000 : 4'b1111;
    state.pending = pending;
    state.changed = 1'b0;
    if (!lines.exists(line)) begin
      resident.push_back(line);
    end
    lines[line] = state;
    if (pending) begin
      pending_since[line] = cycle;
    end
  endfunction

  function automatic void apply_clear(logic [LINE_W-1:0] line, logic [3:0] mask);
    logic [63:0] revoked;
    revoked = revoked_line(38'(line >> 4));
    if ((mask & ~revoked[line[3:0] * 4 +: 4]) != 4'b0000) begin
      check_fail($sformatf("clear of line %h mask %b: not revoked granules (revoked %b)", line, mask, revoked[line[3:0] * 4 +: 4]));
    end
    if (lines.exists(line)) begin
      line_state_t state;
      state = lines[line];
      state.tags = state.tags & ~mask;
      lines[line] = state;
    end
    foreach (wb_queue[index]) begin
      if (wb_queue[index].line == line) begin
        wb_queue[index].tags = wb_queue[index].tags & ~mask;
      end
    end
  endfunction

  function automatic void apply_update(logic [LINE_W-1:0] line, logic [3:0] tags);
    if (!pending_records.exists(line) || pending_records[line] == 0) begin
      check_fail($sformatf("l1t_upd for line %h, which no fill reported pending", line));
    end else begin
      pending_records[line] = pending_records[line] - 1;
      last_update[line] = cycle;
      last_update_tags[line] = tags;
    end
    if (lines.exists(line) && lines[line].pending) begin
      line_state_t state;
      check_tags("update", line, tags);
      state = lines[line];
      state.tags = (state.tags & state.known) | (tags & ~state.known);
      state.known = 4'b1111;
      state.pending = 1'b0;
      lines[line] = state;
      pending_since.delete(line);
      updates <= updates + 1;
    end else begin
      updates_dropped <= updates_dropped + 1;
    end
  endfunction

  function automatic logic [LINE_W-1:0] random_resident();
    return resident[$urandom_range(resident.size() - 1)];
  endfunction

  function automatic bit store_allowed(logic [LINE_W-1:0] line);
    return !(sweep_active && in_sweep_range(38'(line >> 4))) &&
           !(store_outside_sweep && in_sweep_range(38'(line >> 4)));
  endfunction

  initial begin
    trace = $test$plusargs("trace");
    cld_enabled[0] = 0;
    cld_enabled[1] = 0;
    cld_bubble_percent = 0;
    cld_accepted[0] = 0;
    cld_accepted[1] = 0;
    cld_next_id[0] = '0;
    cld_next_id[1] = '0;
    fill_mode = FILL_OFF;
    pool_base = '0;
    pool_lines = 1;
    stride_next = 0;
    max_requests = 8;
    request_percent = 50;
    capacity = 64;
    store_percent = 0;
    store_revoked = 0;
    store_outside_sweep = 0;
    evict_percent = 0;
    clean_write_back = 0;
    write_back_enabled = 1;
    upd_ready_percent = 80;
    fills = 0;
    pending_fills = 0;
    updates = 0;
    updates_dropped = 0;
    clears = 0;
    write_backs = 0;
    wb_stall_cycles = 0;
    fbo_seen = 0;
    upd_held = 0;
    wb_offered = 0;
    kept_at_reset = 0;
    cld0_valid = 0;
    cld1_valid = 0;
    cld0_id = '0;
    cld1_id = '0;
    cld0_cap = '0;
    cld1_cap = '0;
    cld0_head = '0;
    cld1_head = '0;
    l1t_upd_ready = 0;
    l1t_wb_valid = 0;
    l1t_wb_line = '0;
    l1t_wb_tags = '0;
    l1t_wb_known = '0;
    line_request_valid = 0;
    line_request = '0;
  end

  // --------------------------------------------------------------------------
  // Capability-load sources
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int path = 0; path < 2; path++) begin
      logic valid;
      logic ready;
      valid = path == 0 ? cld0_valid : cld1_valid;
      ready = path == 0 ? cld0_ready : cld1_ready;
      if (valid && ready) begin
        cld_accepted[path] <= cld_accepted[path] + 1;
      end
      if (!valid || ready) begin
        if (cld_enabled[path] && cld_queue[path].size() > 0 && int'($urandom_range(99)) >= cld_bubble_percent) begin
          cap_record_t record;
          record = cld_queue[path].pop_front();
          if (path == 0) begin
            cld0_valid <= 1'b1;
            cld0_cap <= record[128:0];
            cld0_id <= cld_next_id[0];
            cld0_head <= record;
          end else begin
            cld1_valid <= 1'b1;
            cld1_cap <= record[128:0];
            cld1_id <= cld_next_id[1];
            cld1_head <= record;
          end
          cld_next_id[path] <= cld_next_id[path] + 1'b1;
        end else if (path == 0) begin
          cld0_valid <= 1'b0;
        end else begin
          cld1_valid <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Tag lanes
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    line_request_valid <= 1'b0;

    // Write-back lane: the tags handed over are those on the port at the edge
    if (l1t_wb_valid && l1t_wb_ready) begin
      if (trace) begin
        $display("trace %0d: wb line %h tags %b known %b", cycle, l1t_wb_line, l1t_wb_tags, l1t_wb_known);
      end
      write_backs <= write_backs + 1;
      truth_write_back(l1t_wb_line, l1t_wb_tags, l1t_wb_known);
      last_write_back[l1t_wb_line] = cycle;
      wb_waiting[l1t_wb_line] = wb_waiting[l1t_wb_line] - 1;
      if (wb_waiting[l1t_wb_line] == 0) begin
        wb_waiting.delete(l1t_wb_line);
      end
      wb_offered = 0;
    end else if (l1t_wb_valid) begin
      wb_stall_cycles <= wb_stall_cycles + 1;
    end

    if (!rst_n && !kept_at_reset) begin
      // The tag cache forgets its pending lookups; the L1 drops those lines
      automatic logic [LINE_W-1:0] stale [$];
      foreach (lines[line]) begin
        if (lines[line].pending) begin
          stale.push_back(line);
        end
      end
      foreach (stale[index]) begin
        automatic int position [$];
        lines.delete(stale[index]);
        position = resident.find_first_index(item) with (item == stale[index]);
        if (position.size() > 0) begin
          resident.delete(position[0]);
        end
      end
      requested.delete();
      pending_records.delete();
      last_report.delete();
      last_update.delete();
      last_write_back.delete();
      pending_since.delete();
      fbo_seen = 0;
      upd_held = 0;
      l1t_upd_ready <= 1'b0;
    end else begin
      // Fill-tag lane: one message the cycle after each line leaves on fbo
      if (fbo_seen && !l1t_fill_valid) begin
        check_fail($sformatf("no fill-tag message the cycle after line %h left on fbo%s", fbo_seen_line,
                             rst_n ? "" : " (Interface, Tag lanes, during reset)"));
      end else if (!fbo_seen && l1t_fill_valid) begin
        check_fail($sformatf("fill-tag message for line %h without a line on fbo", l1t_fill_line));
      end else if (fbo_seen && l1t_fill_line != fbo_seen_line) begin
        check_fail($sformatf("fill-tag message for line %h, fbo carried line %h", l1t_fill_line, fbo_seen_line));
      end
      if (l1t_fill_valid) begin
        if (trace) begin
          $display("trace %0d: fill line %h tags %b pending %0d truth %b", cycle, l1t_fill_line, l1t_fill_tags,
                   l1t_fill_pending, truth_tags(l1t_fill_line));
        end
        fills <= fills + 1;
        if (l1t_fill_pending) begin
          pending_fills <= pending_fills + 1;
          pending_records[l1t_fill_line] = pending_records.exists(l1t_fill_line) ? pending_records[l1t_fill_line] + 1 : 1;
          last_report[l1t_fill_line] = cycle;
        end else begin
          check_tags("fill", l1t_fill_line, l1t_fill_tags);
        end
        install(l1t_fill_line, l1t_fill_tags, l1t_fill_pending);
      end
      fbo_seen = fbo_valid;
      fbo_seen_line = fbo_data[553:512];

      // Update lane: valid/ready, held stable until taken
      if (upd_held && (!l1t_upd_valid || l1t_upd_line != upd_held_line || l1t_upd_tags != upd_held_tags ||
                       l1t_upd_clear != upd_held_clear)) begin
        check_fail($sformatf("l1t_upd withdrawn or changed before it was accepted%s",
                             rst_n ? "" : " (Interface, Conventions: valid held until the transfer, during reset)"));
      end
      upd_held = l1t_upd_valid && !l1t_upd_ready;
      upd_held_line = l1t_upd_line;
      upd_held_tags = l1t_upd_tags;
      upd_held_clear = l1t_upd_clear;
      if (l1t_upd_valid && l1t_upd_ready) begin
        if (trace) begin
          $display("trace %0d: upd line %h tags %b clear %0d truth %b", cycle, l1t_upd_line, l1t_upd_tags,
                   l1t_upd_clear, truth_tags(l1t_upd_line));
        end
        if (l1t_upd_clear) begin
          clears <= clears + 1;
          apply_clear(l1t_upd_line, l1t_upd_tags);
          if (wb_offered && wb_offer.line == l1t_upd_line) begin
            // The offered write-back is not handed over yet: it takes the clear
            wb_offer.tags = wb_offer.tags & ~l1t_upd_tags;
          end
        end else begin
          apply_update(l1t_upd_line, l1t_upd_tags);
        end
      end
      l1t_upd_ready <= clear_hold_ready(int'($urandom_range(99)) < upd_ready_percent);

      // Pending lines must get their update
      foreach (pending_since[line]) begin
        if (cycle - pending_since[line] == 6000) begin
          check_fail($sformatf("line %h still pending 6000 cycles after its fill", line));
        end
      end
    end

    if (!wb_offered && write_back_enabled && wb_queue.size() > 0) begin
      wb_offer = wb_queue.pop_front();
      wb_offered = 1;
    end
    l1t_wb_valid <= wb_offered;
    l1t_wb_line <= wb_offer.line;
    l1t_wb_tags <= wb_offer.tags;
    l1t_wb_known <= wb_offer.known;

    if (rst_n) begin
      // Stores: a tag set by a capability store or cleared by a data store
      if (store_percent > 0 && resident.size() > 0 && int'($urandom_range(99)) < store_percent) begin
        logic [LINE_W-1:0] line;
        line = random_resident();
        if (store_allowed(line)) begin
          int          granule;
          logic        value;
          logic [63:0] revoked;
          granule = $urandom_range(3);
          value = $urandom_range(1);
          revoked = revoked_line(38'(line >> 4));
          if (store_revoked && revoked[line[3:0] * 4 +: 4] != 4'b0000) begin
            for (int bit_index = 0; bit_index < 4; bit_index++) begin
              if (revoked[line[3:0] * 4 + bit_index]) begin
                granule = bit_index;
              end
            end
            value = 1'b1;
          end
          store(line, granule, value);
        end
      end

      // Evictions: over capacity, or now and then
      if (resident.size() > capacity || (evict_percent > 0 && resident.size() > 0 && int'($urandom_range(99)) < evict_percent)) begin
        logic [LINE_W-1:0] victim;
        victim = random_resident();
        if (!pinned.exists(victim)) begin
          evict(victim);
        end
      end

      // Line requests: the L1 asks for a line again only after its write-back was taken
      if (directed_requests.size() > 0) begin
        logic [LINE_W-1:0] line;
        line = directed_requests[0];
        if (line_can_fill(line)) begin
          void'(directed_requests.pop_front());
          requested[line] = 1;
          line_request_valid <= 1'b1;
          line_request <= line;
        end
      end else if (fill_mode != FILL_OFF && requested.size() < max_requests && int'($urandom_range(99)) < request_percent) begin
        logic [LINE_W-1:0] line;
        if (fill_mode == FILL_STRIDE) begin
          // A new tag line every fill, in 64 sets of the tag cache, so that victims are evicted
          line = LINE_W'((pool_base + 48'(stride_next % 64) * 48'd1024 + 48'(stride_next / 64) * 48'h4_0000) >> 6);
          stride_next = stride_next + 1;
        end else begin
          line = LINE_W'((pool_base >> 6) + 48'($urandom_range(pool_lines - 1)));
        end
        if (line_can_fill(line)) begin
          requested[line] = 1;
          line_request_valid <= 1'b1;
          line_request <= line;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Held clear
  // --------------------------------------------------------------------------
  // One clear, named by its line and a tag of its mask, waits on the update
  // lane for clear_hold_cycles cycles from its first offer. While armed,
  // every other message is taken in the cycle after it is offered, and with
  // clear_hold_cycles 0 every message is taken at once. Off while
  // clear_hold_cycles is negative, so that the random draw alone decides.
  int                clear_hold_cycles;
  logic [LINE_W-1:0] clear_hold_line;
  logic [3:0]        clear_hold_mask;
  int                clear_hold_waited;
  longint            clear_hold_offered;
  longint            clear_hold_taken;

  initial begin
    clear_hold_cycles = -1;
    clear_hold_line = '0;
    clear_hold_mask = '0;
    clear_hold_waited = 0;
    clear_hold_offered = -1;
    clear_hold_taken = -1;
  end

  task automatic hold_clear(logic [LINE_W-1:0] line, logic [3:0] mask, int cycles);
    clear_hold_line = line;
    clear_hold_mask = mask;
    clear_hold_waited = 0;
    clear_hold_offered = -1;
    clear_hold_taken = -1;
    clear_hold_cycles = cycles;
  endtask

  function automatic void release_clear_hold();
    clear_hold_cycles = -1;
  endfunction

  // Next l1t_upd_ready, from the state of the lane at this edge
  function automatic bit clear_hold_ready(bit drawn);
    bit target;
    if (clear_hold_cycles < 0) begin
      return drawn;
    end
    target = l1t_upd_valid && l1t_upd_clear && (l1t_upd_line == clear_hold_line) &&
             ((l1t_upd_tags & clear_hold_mask) != 4'b0000);
    if (target && clear_hold_offered < 0) begin
      clear_hold_offered = cycle;
    end
    if (target && l1t_upd_ready) begin
      clear_hold_taken = cycle;
    end
    if (clear_hold_cycles == 0) begin
      return 1'b1;
    end
    if (!l1t_upd_valid || l1t_upd_ready) begin
      return 1'b0;
    end
    if (!target) begin
      return 1'b1;
    end
    clear_hold_waited++;
    return clear_hold_waited >= clear_hold_cycles;
  endfunction

endmodule
