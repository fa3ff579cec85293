// ============================================================================
// dmmu_tc_pending.sv  Pending tag-line tracker and refill data
// ============================================================================

// One entry per missing tag line, from the miss until the write engine
// installs the line. The entry number is the L2 tag of its READ_OWN. The
// waiting mask has one bit per data line of the 1 KB whose fill-tag message
// said pending; each gets an update when the line is installed.
//
// The L1 keeps waiting through a reset of the block alone, so the entries
// stay. The reset and the initialization walk forget only the requests in
// flight: each entry sends its READ_OWN again once the walk has ended.

module dmmu_tc_pending
  import dmmu_pkg::*;
#(
  parameter int ENTRIES = 8,
  parameter int ENTRY_W = $clog2(ENTRIES),
  parameter int COUNT_W = $clog2(ENTRIES + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,
  input  logic                  cold_reset,
  input  logic                  test_mode,

  // Fill lookup in S2
  input  logic                  s2_valid,
  input  logic [TAG_LINE_W-1:0] s2_tl,
  input  logic [3:0]            s2_index,
  output logic                  s2_hit,
  input  logic                  s2_setbit,
  input  logic                  s2_alloc,

  // Write engine query and allocation
  input  logic [TAG_LINE_W-1:0] engine_tl,
  output logic                  engine_hit,
  output logic                  engine_arrived,
  input  logic                  engine_alloc,
  input  logic                  engine_alloc_look,
  input  logic                  engine_look_set,

  // READ_OWN issue
  output logic                  issue_valid,
  output logic [ENTRY_W-1:0]    issue_entry,
  output logic [TAG_LINE_W-1:0] issue_tl,
  input  logic                  issue_done,
  input  logic                  issue_half,

  // Fill from the L2 port
  input  logic                  fill_valid,
  input  logic [L2_TAG_W-1:0]   fill_tag,
  input  logic [127:0]          fill_data,

  // Refill into the macros
  output logic                  refill_valid,
  output logic [ENTRY_W-1:0]    refill_entry,
  output logic [TAG_LINE_W-1:0] refill_tl,
  input  logic [ENTRY_W-1:0]    select_entry,
  output logic [63:0]           select_data,
  output logic [15:0]           select_mask,
  output logic                  select_look,
  input  logic                  refill_done,

  // Occupancy
  output logic [COUNT_W-1:0]    free_count,
  output logic                  empty
);

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  logic [ENTRIES-1:0]    entry_valid;
  logic [ENTRIES-1:0]    entry_issued;
  logic [ENTRIES-1:0]    entry_arrived;
  logic [ENTRIES-1:0]    entry_look;
  logic [ENTRIES-1:0]    entry_half;
  logic [TAG_LINE_W-1:0] entry_tl   [ENTRIES];
  logic [15:0]           entry_mask [ENTRIES];
  logic [63:0]           entry_data [ENTRIES];

  // --------------------------------------------------------------------------
  // Matches
  // --------------------------------------------------------------------------
  logic [ENTRIES-1:0] s2_match;
  logic [ENTRIES-1:0] engine_match;
  logic [ENTRY_W-1:0] s2_entry;
  logic [ENTRY_W-1:0] engine_entry;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      s2_match[entry] = entry_valid[entry] && (entry_tl[entry] == s2_tl);
      engine_match[entry] = entry_valid[entry] && (entry_tl[entry] == engine_tl);
    end
  end

  always_comb begin
    s2_entry = '0;
    engine_entry = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (s2_match[entry]) begin
        s2_entry = s2_entry | ENTRY_W'(entry);
      end
      if (engine_match[entry]) begin
        engine_entry = engine_entry | ENTRY_W'(entry);
      end
    end
  end

  assign s2_hit = |s2_match;
  assign engine_hit = |engine_match;
  assign engine_arrived = |(engine_match & entry_arrived);

  // --------------------------------------------------------------------------
  // Lowest free, lowest to issue, lowest arrived
  // --------------------------------------------------------------------------
  logic [ENTRIES-1:0] to_issue;
  logic [ENTRIES-1:0] arrived;
  logic [ENTRY_W-1:0] free_index;
  logic               free_any;

  assign to_issue = entry_valid & ~entry_issued;
  assign arrived = entry_valid & entry_arrived;

  logic [ENTRIES-1:0] issue_first;
  logic [ENTRIES-1:0] refill_first;

  assign issue_first = to_issue & (~to_issue + 1'b1);
  assign refill_first = arrived & (~arrived + 1'b1);

  always_comb begin
    free_index = '0;
    issue_entry = '0;
    refill_entry = '0;
    issue_tl = '0;
    refill_tl = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry]) begin
        free_index = ENTRY_W'(entry);
      end
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (issue_first[entry]) begin
        issue_entry = issue_entry | ENTRY_W'(entry);
        issue_tl = issue_tl | entry_tl[entry];
      end
      if (refill_first[entry]) begin
        refill_entry = refill_entry | ENTRY_W'(entry);
        refill_tl = refill_tl | entry_tl[entry];
      end
    end
  end

  assign free_any = entry_valid != '1;
  assign issue_valid = |to_issue;
  assign refill_valid = |arrived;

  // --------------------------------------------------------------------------
  // Selected entry for the write engine
  // --------------------------------------------------------------------------
  // A pending lookup that sets its bit at the edge where the entry is
  // installed is passed straight to the engine.
  logic [15:0] index_bit;

  assign index_bit = 16'(1) << s2_index;
  assign select_data = entry_data[select_entry];
  assign select_look = entry_look[select_entry];
  assign select_mask = entry_mask[select_entry] | ((s2_setbit && (s2_entry == select_entry)) ? index_bit : 16'd0);

  // --------------------------------------------------------------------------
  // Entry control
  // --------------------------------------------------------------------------
  // The engine allocates only in cycles without a lookup in S2, so the
  // early S2 valid picks the source.
  logic                  alloc;
  logic [TAG_LINE_W-1:0] alloc_tl;
  logic [15:0]           alloc_mask;
  logic                  fill_taken;

  assign alloc = s2_alloc || engine_alloc;
  assign alloc_tl = s2_valid ? s2_tl : engine_tl;
  assign alloc_mask = s2_valid ? index_bit : 16'd0;
  assign fill_taken = fill_valid && entry_valid[fill_tag[ENTRY_W-1:0]] && entry_issued[fill_tag[ENTRY_W-1:0]] && !entry_arrived[fill_tag[ENTRY_W-1:0]];

  logic forget;

  assign forget = !rst_n || clear;

  always_ff @(posedge clk) begin
    if (cold_reset) begin
      entry_valid <= '0;
      entry_issued <= '0;
      entry_arrived <= '0;
      entry_look <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (refill_done && (select_entry == ENTRY_W'(entry))) begin
          entry_valid[entry] <= 1'b0;
        end else if (alloc && (free_index == ENTRY_W'(entry))) begin
          entry_valid[entry] <= 1'b1;
          entry_issued[entry] <= 1'b0;
          entry_arrived[entry] <= 1'b0;
          entry_look[entry] <= !s2_alloc && engine_alloc_look;
        end else begin
          if (issue_done && (issue_entry == ENTRY_W'(entry))) begin
            entry_issued[entry] <= 1'b1;
          end
          if (fill_taken && (fill_tag[ENTRY_W-1:0] == ENTRY_W'(entry))) begin
            entry_arrived[entry] <= 1'b1;
          end
          if (engine_look_set && (engine_entry == ENTRY_W'(entry))) begin
            entry_look[entry] <= 1'b1;
          end
        end
      end

      // Requests in flight and sweep lookups are lost with the reset
      if (forget) begin
        entry_issued <= '0;
        entry_arrived <= '0;
        entry_look <= '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Entry data
  // --------------------------------------------------------------------------
  // The lowest free entry takes the allocation's tag line in every cycle;
  // only its valid flop waits for the late allocation. The fill data of an
  // entry loads once, when its READ_OWN is answered.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic tl_clk;
    logic data_clk;

    dmmu_clock_gate u_tl_gate (
      .clk         (clk),
      .enable      (!entry_valid[entry] && (free_index == ENTRY_W'(entry))),
      .test_enable (test_mode),
      .gated_clk   (tl_clk)
    );

    logic [TAG_LINE_W-1:0] tl_q;
    logic [63:0]           data_q;

    always_ff @(posedge tl_clk) begin
      tl_q <= alloc_tl;
    end

    assign entry_tl[entry] = tl_q;

    dmmu_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (fill_taken && (fill_tag[ENTRY_W-1:0] == ENTRY_W'(entry))),
      .test_enable (test_mode),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= entry_half[entry] ? fill_data[127:64] : fill_data[63:0];
    end

    assign entry_data[entry] = data_q;
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (!entry_valid[entry] && (free_index == ENTRY_W'(entry))) begin
        entry_mask[entry] <= alloc_mask;
      end else if (s2_setbit && (s2_entry == ENTRY_W'(entry))) begin
        entry_mask[entry] <= entry_mask[entry] | index_bit;
      end
      if (issue_done && (issue_entry == ENTRY_W'(entry))) begin
        entry_half[entry] <= issue_half;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Occupancy
  // --------------------------------------------------------------------------
  always_comb begin
    free_count = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      free_count = free_count + COUNT_W'(!entry_valid[entry]);
    end
  end

  assign empty = entry_valid == '0;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_n && !clear) begin
      assert (!(alloc && !free_any));
      assert (!(s2_valid && engine_alloc));
      assert (!(s2_alloc && s2_hit));
      assert (!(engine_alloc && engine_hit));
      assert (!(s2_setbit && !s2_hit));
      assert ((s2_match & (s2_match - 1'b1)) == '0);
      assert ((engine_match & (engine_match - 1'b1)) == '0);
      assert (!(refill_done && !(entry_valid[select_entry] && entry_arrived[select_entry])));
      assert (!(fill_valid && (32'(fill_tag) >= ENTRIES)));
    end
  end

endmodule
