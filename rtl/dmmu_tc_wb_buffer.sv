// ============================================================================
// dmmu_tc_wb_buffer.sv  Tag write-back grant, input flop and buffer
// ============================================================================

// A write-back with known tags is taken only while its tag line is granted:
// the write engine sets the grant once it has found the line present, and
// the line is pinned (neither evicted nor given up) while the grant, the
// input flop or a buffer entry holds it. A write-back spends one cycle in
// the input flop and then joins the entry of its data line, or takes a free
// one. The engine merges every entry of one tag line in one read-modify-
// write (absorb port). The entry matches of the fill lookup and of the
// engine are compared one cycle early and kept up to date in flops.

module dmmu_tc_wb_buffer
  import dmmu_pkg::*;
#(
  parameter int ENTRIES = 8,
  parameter int ENTRY_W = $clog2(ENTRIES),
  parameter int COUNT_W = $clog2(ENTRIES + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,
  input  logic                  test_mode,

  // Write-back port from the L1
  input  logic                  wb_valid,
  output logic                  wb_ready,
  input  logic [LINE_W-1:0]     wb_line,
  input  logic [3:0]            wb_tags,
  input  logic [3:0]            wb_known,
  input  logic                  hold,

  // Grant of the offered tag line
  output logic                  grant_need,
  output logic [TAG_LINE_W-1:0] offer_tl,
  input  logic                  grant_set,
  input  logic                  install_valid,
  input  logic [TAG_LINE_W-1:0] install_tl,
  input  logic                  probe_busy,
  input  logic [TAG_LINE_W-1:0] probe_tl,

  // Sweep clear not yet seen by the L1
  input  logic                  filter_valid,
  input  logic [LINE_W-1:0]     filter_line,
  input  logic [3:0]            filter_mask,

  // Fill lookup forward: entry matches of the line in S1, tags for S2
  input  logic [LINE_W-1:0]     query_next_line,
  input  logic                  query_check,
  input  logic [LINE_W-1:0]     query_line,
  output logic [3:0]            query_tags,
  output logic [3:0]            query_known,

  // Absorb port; a capture takes the entry matches for the next cycle
  input  logic                  capture,
  input  logic                  abandon,
  input  logic                  merging,
  input  logic [TAG_LINE_W-1:0] a_tl,
  input  logic                  a_commit,
  output logic [63:0]           a_tags,
  output logic [63:0]           a_known,
  output logic                  a_any,

  // Pinned tag lines
  input  logic [TAG_LINE_W-1:0] pin_tl,
  output logic                  pinned,

  // Oldest tag line to merge
  output logic                  merge_valid,
  output logic [TAG_LINE_W-1:0] merge_tl,

  // Occupancy
  output logic [COUNT_W-1:0]    free_count,
  output logic                  empty
);

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  logic [ENTRIES-1:0]    entry_valid;
  logic [LINE_W-1:0]     entry_line  [ENTRIES];
  logic [3:0]            entry_tags  [ENTRIES];
  logic [3:0]            entry_known [ENTRIES];

  logic                  input_valid;
  logic [LINE_W-1:0]     input_line;
  logic [3:0]            input_tags;
  logic [3:0]            input_known;

  logic                  grant_valid;
  logic [TAG_LINE_W-1:0] grant_tl;

  // --------------------------------------------------------------------------
  // Input flop view after the clear filter
  // --------------------------------------------------------------------------
  // A write-back handed over before the L1 saw a sweep clear of its line can
  // still carry the cleared tag, so the tag is zeroed here.
  logic                  filter_hit;
  logic [3:0]            in_tags;
  logic [TAG_LINE_W-1:0] input_tl;
  logic [3:0]            input_index;
  logic [63:0]           input_tags_wide;
  logic [63:0]           input_known_wide;

  assign filter_hit = filter_valid && (filter_line == input_line);
  assign in_tags = input_tags & ~(filter_hit ? filter_mask : 4'b0000);
  assign input_tl = input_line[LINE_W-1:4];
  assign input_index = input_line[3:0];

  always_comb begin
    for (int slot = 0; slot < 16; slot++) begin
      input_tags_wide[slot * 4 +: 4] = (input_index == 4'(slot)) ? in_tags : 4'b0000;
      input_known_wide[slot * 4 +: 4] = (input_index == 4'(slot)) ? input_known : 4'b0000;
    end
  end

  // --------------------------------------------------------------------------
  // Matches against the entries
  // --------------------------------------------------------------------------
  logic [ENTRIES-1:0] input_match;
  logic [ENTRIES-1:0] a_compare;
  logic [ENTRIES-1:0] query_next;
  logic [ENTRIES-1:0] query_compare;
  logic [ENTRIES-1:0] pin_match;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      input_match[entry] = entry_valid[entry] && (entry_line[entry] == input_line);
      a_compare[entry] = entry_valid[entry] && (entry_line[entry][LINE_W-1:4] == a_tl);
      query_next[entry] = entry_valid[entry] && (entry_line[entry] == query_next_line);
      query_compare[entry] = entry_valid[entry] && (entry_line[entry] == query_line);
      pin_match[entry] = entry_valid[entry] && (entry_line[entry][LINE_W-1:4] == pin_tl);
    end
  end

  assign pinned = (|pin_match) || (input_valid && (input_tl == pin_tl)) || (grant_valid && (grant_tl == pin_tl));

  // --------------------------------------------------------------------------
  // Input flop move
  // --------------------------------------------------------------------------
  // A write-back with no known tag changes nothing and is dropped here.
  logic               input_a;
  logic               input_absorbed;
  logic               input_write;
  logic               input_move;
  logic               input_coalesce;
  logic [ENTRIES-1:0] free_entries;
  logic [ENTRY_W-1:0] free_index;
  logic               free_any;
  logic [ENTRIES-1:0] allocated;
  logic [ENTRIES-1:0] load;

  assign input_a = input_valid && (input_tl == a_tl);
  assign input_absorbed = a_commit && input_a;
  assign input_write = input_valid && (input_known != 4'b0000);
  assign input_move = input_write && !input_absorbed;
  assign input_coalesce = |input_match;
  assign free_entries = ~entry_valid;

  always_comb begin
    free_index = '0;
    free_any = 1'b0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (free_entries[entry]) begin
        free_index = ENTRY_W'(entry);
        free_any = 1'b1;
      end
    end
  end

  // The entry is loaded even when the engine takes the write-back at this
  // edge; the entry is then freed or stays free, so the load is harmless
  // and keeps the late absorb signals off the clock-gate enables.
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      allocated[entry] = input_move && !input_coalesce && (free_index == ENTRY_W'(entry));
      load[entry] = input_write && (input_match[entry] || (!input_coalesce && (free_index == ENTRY_W'(entry))));
    end
  end

  // --------------------------------------------------------------------------
  // Entry control
  // --------------------------------------------------------------------------
  logic [ENTRIES-1:0] absorbed;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~absorbed) | allocated;
    end
  end

  // --------------------------------------------------------------------------
  // Entry data, one clock gate per entry
  // --------------------------------------------------------------------------
  // A write-back joining the entry of its line rewrites the same line
  // address, so the whole entry loads together.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic entry_clk;

    dmmu_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[entry]),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    logic [LINE_W-1:0] line_q;
    logic [3:0]        tags_q;
    logic [3:0]        known_q;

    always_ff @(posedge entry_clk) begin
      line_q <= input_line;
      tags_q <= input_match[entry] ? ((tags_q & ~input_known) | (in_tags & input_known)) : in_tags;
      known_q <= input_match[entry] ? (known_q | input_known) : input_known;
    end

    assign entry_line[entry] = line_q;
    assign entry_tags[entry] = tags_q;
    assign entry_known[entry] = known_q;
  end

  // --------------------------------------------------------------------------
  // Absorb port
  // --------------------------------------------------------------------------
  logic [ENTRIES-1:0] a_match;
  logic [63:0]        a_entry_tags;
  logic [63:0]        a_entry_known;

  // An abandoned operation leaves the entries of the line that pinned it,
  // so that they merge next.
  logic [ENTRIES-1:0] a_source;

  assign absorbed = a_commit ? a_match : '0;
  assign a_source = capture ? a_compare : (abandon ? pin_match : a_match);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      a_match <= '0;
    end else begin
      a_match <= (a_source & ~absorbed) | (input_a ? allocated : '0);
    end
  end

  always_comb begin
    a_entry_tags = '0;
    a_entry_known = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      for (int slot = 0; slot < 16; slot++) begin
        if (a_match[entry] && (entry_line[entry][3:0] == 4'(slot))) begin
          a_entry_tags[slot * 4 +: 4] = a_entry_tags[slot * 4 +: 4] | entry_tags[entry];
          a_entry_known[slot * 4 +: 4] = a_entry_known[slot * 4 +: 4] | entry_known[entry];
        end
      end
    end
  end

  // The input flop is newer than any entry, so its known tags win
  assign a_known = a_entry_known | (input_a ? input_known_wide : 64'd0);
  assign a_tags = input_a ? ((a_entry_tags & ~input_known_wide) | input_tags_wide) : a_entry_tags;
  assign a_any = (|a_match) || (input_a && (input_known != 4'b0000));

  // --------------------------------------------------------------------------
  // Fill lookup forward
  // --------------------------------------------------------------------------
  logic [ENTRIES-1:0] query_match;
  logic               input_next;
  logic [3:0]         query_entry_tags;
  logic [3:0]         query_entry_known;
  logic               query_input;

  assign input_next = input_valid && (input_line == query_next_line);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      query_match <= '0;
    end else begin
      query_match <= (query_next & ~absorbed) | (input_next ? allocated : '0);
    end
  end

  always_comb begin
    query_entry_tags = 4'b0000;
    query_entry_known = 4'b0000;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (query_match[entry]) begin
        query_entry_tags = query_entry_tags | entry_tags[entry];
        query_entry_known = query_entry_known | entry_known[entry];
      end
    end
  end

  assign query_input = input_valid && (input_line == query_line);
  assign query_known = query_entry_known | (query_input ? input_known : 4'b0000);
  assign query_tags = query_input ? ((query_entry_tags & ~input_known) | (in_tags & input_known)) : query_entry_tags;

  // --------------------------------------------------------------------------
  // Grant
  // --------------------------------------------------------------------------
  // The grant lives while write-backs of its tag line are offered. It is
  // withdrawn for a tag line that a probe waits for, so that the probe is
  // answered once the held write-backs have merged.
  logic                  accept;
  logic                  offer_granted;
  logic                  probe_blocks_grant;
  logic                  probe_blocks_offer;
  logic                  install_grant;
  logic                  grant_load;
  logic                  grant_keep;
  logic                  grant_valid_next;

  assign accept = wb_valid && wb_ready;
  assign offer_tl = wb_line[LINE_W-1:4];
  assign offer_granted = grant_valid && (grant_tl == offer_tl);
  assign probe_blocks_grant = probe_busy && (probe_tl == grant_tl);
  assign probe_blocks_offer = probe_busy && (probe_tl == offer_tl);
  assign install_grant = install_valid && wb_valid && (install_tl == offer_tl);
  assign grant_load = (grant_set || install_grant) && !probe_blocks_offer && !hold;
  assign grant_keep = offer_granted && wb_valid && !probe_blocks_grant && !hold;
  assign grant_valid_next = grant_load || grant_keep;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      grant_valid <= 1'b0;
      grant_need <= 1'b0;
    end else begin
      grant_valid <= grant_valid_next;
      grant_need <= wb_valid && !accept && (wb_known != 4'b0000) && !grant_valid_next && !probe_blocks_offer && !hold;
    end
  end

  logic grant_clk;

  dmmu_clock_gate u_grant_gate (
    .clk         (clk),
    .enable      (grant_load),
    .test_enable (test_mode),
    .gated_clk   (grant_clk)
  );

  always_ff @(posedge grant_clk) begin
    grant_tl <= offer_tl;
  end

  // --------------------------------------------------------------------------
  // Input flop and ready
  // --------------------------------------------------------------------------
  // The ready flop rises for the offer seen in this cycle, so it stays low
  // in the cycle after a handshake, when the L1 may offer another line. A
  // write-back taken always finds a free entry one cycle later.
  logic space;

  assign space = 32'(free_count) > 32'(input_valid);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      input_valid <= 1'b0;
      wb_ready <= 1'b0;
    end else begin
      input_valid <= accept;
      wb_ready <= wb_valid && !accept && !hold && space && ((wb_known == 4'b0000) || grant_valid_next);
    end
  end

  logic input_clk;

  dmmu_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_mode),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_line <= wb_line;
    input_tags <= wb_tags;
    input_known <= wb_known;
  end

  // --------------------------------------------------------------------------
  // Merge selection and occupancy
  // --------------------------------------------------------------------------
  // The entries of the last operation's tag line go first. After a probe
  // or refill abandoned on a held write-back they name the pinned line (the
  // probed line, or the refill's victim), which a stream of newer
  // write-backs in lower entries would otherwise hold off.
  logic [ENTRIES-1:0] merge_candidates;
  logic [ENTRIES-1:0] merge_first;

  assign merge_candidates = (a_match != '0) ? a_match : entry_valid;
  assign merge_first = merge_candidates & (~merge_candidates + 1'b1);

  always_comb begin
    merge_tl = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (merge_first[entry]) begin
        merge_tl = merge_tl | entry_line[entry][LINE_W-1:4];
      end
    end
  end

  assign merge_valid = |entry_valid;

  always_comb begin
    free_count = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      free_count = free_count + COUNT_W'(free_entries[entry]);
    end
  end

  assign empty = (entry_valid == '0) && !input_valid;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_n && !clear) begin
      assert (!(input_move && !input_coalesce && !free_any));
      assert ((input_match & (input_match - 1'b1)) == '0);
      assert (!(accept && (wb_known != 4'b0000) && !offer_granted));
      assert (!(grant_set && !wb_valid));
      if (query_check) begin
        assert (query_match == query_compare);
      end
      if (merging) begin
        assert (a_match == a_compare);
      end
    end
  end

endmodule
