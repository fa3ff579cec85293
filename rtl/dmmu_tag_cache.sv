// ============================================================================
// dmmu_tag_cache.sv  Tag cache: fill lookup, write-back, probes, sweep
// ============================================================================

module dmmu_tag_cache
  import dmmu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // Fill lookup from S1 of the fill bus
  input  logic                  s1_valid,
  input  logic [LINE_W-1:0]     s1_line,

  // Fill-tag lane
  output logic                  l1t_fill_valid,
  output logic [LINE_W-1:0]     l1t_fill_line,
  output logic [3:0]            l1t_fill_tags,
  output logic                  l1t_fill_pending,

  // Update lane
  output logic                  l1t_upd_valid,
  input  logic                  l1t_upd_ready,
  output logic [LINE_W-1:0]     l1t_upd_line,
  output logic [3:0]            l1t_upd_tags,
  output logic                  l1t_upd_clear,

  // Write-back lane
  input  logic                  l1t_wb_valid,
  output logic                  l1t_wb_ready,
  input  logic [LINE_W-1:0]     l1t_wb_line,
  input  logic [3:0]            l1t_wb_tags,
  input  logic [3:0]            l1t_wb_known,

  // L2 client
  output logic                  req_valid,
  input  logic                  req_ready,
  output logic [1:0]            req_kind,
  output logic [GRANULE_W-1:0]  req_addr,
  output logic [127:0]          req_wdata,
  output logic [15:0]           req_mask,
  output logic [L2_TAG_W-1:0]   req_tag,
  input  logic                  fill_valid,
  input  logic [L2_TAG_W-1:0]   fill_tag,
  input  logic [127:0]          fill_data,

  // Probes from the L2
  input  logic                  l2_prb_valid,
  output logic                  l2_prb_ready,
  input  logic [TAG_LINE_W-1:0] l2_prb_line,

  // Fill hold to the L2
  output logic                  l2_fill_hold,

  // Tag table base
  input  logic [PA_W-1:0]       tag_base,

  // Sweep lookup
  input  logic                  sw_look_valid,
  output logic                  sw_look_ready,
  input  logic [TAG_LINE_W-1:0] sw_look_line,
  output logic                  sw_look_rsp_valid,
  output logic [63:0]           sw_look_rsp_tags,

  // Sweep clear
  input  logic                  sw_clear_valid,
  output logic                  sw_clear_ready,
  input  logic [GRANULE_W-1:0]  sw_clear_granule,
  output logic                  sw_clear_busy,

  // Probe answer taken by the L2
  input  logic                  probe_ack_sent,

  // Control
  input  logic                  ctrl_hold_wb,
  input  logic                  ctrl_hold_fill,
  input  logic                  ctrl_init,
  input  logic                  cold_reset,
  output logic                  idle,
  input  logic                  flush_valid,
  output logic                  flush_done,

  // Memory BIST
  input  bist_bus_t             bist,
  output logic [2*TC_WAYS-1:0]  bist_fail
);

  localparam int WAY_W           = (TC_WAYS > 1) ? $clog2(TC_WAYS) : 1;
  localparam int TRACKER_ENTRIES = 8;
  localparam int TRACKER_W       = $clog2(TRACKER_ENTRIES);
  localparam int TRACKER_COUNT_W = $clog2(TRACKER_ENTRIES + 1);
  localparam int BUFFER_ENTRIES  = 8;
  localparam int BUFFER_COUNT_W  = $clog2(BUFFER_ENTRIES + 1);
  localparam int HOLD_FREE       = L2_STOP_CYCLES + 2;
  localparam int STARVE_LIMIT    = 16;

  // ==========================================================================
  // Signals between the parts
  // ==========================================================================

  // Macro port
  logic                         engine_read;
  logic                         engine_write;
  logic [7:0]                   engine_set;
  logic [WAY_W-1:0]             engine_way;
  logic [33:0]                  engine_tag_word;
  logic [63:0]                  engine_data;
  logic [TC_WAYS-1:0][33:0]     tag_rdata;
  logic [TC_WAYS-1:0][63:0]     data_rdata;

  // RMW stage
  logic                         rmw_valid;
  logic [TAG_LINE_W-1:0]        rmw_tl;
  logic                         rmw_present;
  logic [63:0]                  rmw_data;

  // Pending tracker
  logic                         trk_s2_hit;
  logic                         trk_engine_hit;
  logic                         trk_engine_arrived;
  logic                         trk_alloc;
  logic                         trk_alloc_look;
  logic                         trk_look_set;
  logic                         trk_issue_valid;
  logic [TRACKER_W-1:0]         trk_issue_entry;
  logic [TAG_LINE_W-1:0]        trk_issue_tl;
  logic                         trk_issue_done;
  logic                         trk_issue_half;
  logic                         trk_refill_valid;
  logic [TRACKER_W-1:0]         trk_refill_entry;
  logic [TAG_LINE_W-1:0]        trk_refill_tl;
  logic [TRACKER_W-1:0]         trk_select_entry;
  logic [63:0]                  trk_select_data;
  logic [15:0]                  trk_select_mask;
  logic                         trk_select_look;
  logic                         trk_refill_done;
  logic [TAG_LINE_W-1:0]        trk_query_tl;
  logic [TRACKER_COUNT_W-1:0]   trk_free_count;
  logic                         trk_empty;

  // Write-back grant and buffer
  logic                         grant_need;
  logic [TAG_LINE_W-1:0]        offer_tl;
  logic                         grant_set;
  logic                         install_valid;
  logic                         probe_busy;
  logic [TAG_LINE_W-1:0]        probe_tl;
  logic [3:0]                   fwd_tags;
  logic [3:0]                   fwd_known;
  logic                         buf_capture;
  logic                         buf_abandon;
  logic                         buf_merging;
  logic [TAG_LINE_W-1:0]        a_tl;
  logic                         a_commit;
  logic [63:0]                  a_tags;
  logic [63:0]                  a_known;
  logic                         a_any;
  logic                         buf_merge_valid;
  logic [TAG_LINE_W-1:0]        buf_merge_tl;
  logic [BUFFER_COUNT_W-1:0]    buf_free_count;
  logic                         buf_empty;
  logic                         filter_valid;
  logic [LINE_W-1:0]            filter_line;
  logic [3:0]                   filter_mask;

  // Pinned tag lines
  logic [TAG_LINE_W-1:0]        pin_tl;
  logic                         buf_pinned;
  logic                         upd_pinned;

  // Request queue
  logic                         req_space;
  logic                         req_offer;
  logic                         req_push;
  logic [1:0]                   req_push_kind;
  logic [TAG_LINE_W-1:0]        req_push_tl;
  logic [63:0]                  req_push_data;
  logic                         req_push_dirty;
  logic                         req_empty;

  // Update lane
  logic                         upd_space;
  logic                         upd_push;
  logic                         upd_push_clear;
  logic [TAG_LINE_W-1:0]        upd_push_tl;
  logic [63:0]                  upd_push_word;
  logic [15:0]                  upd_push_mask;
  logic                         upd_clear_outstanding;
  logic                         upd_empty;

  // Control
  logic                         flush_active;
  logic                         starve;
  logic                         alloc_refused;
  logic                         engine_busy;

  // ==========================================================================
  // Macros: one data and one tag macro per way
  // ==========================================================================
  // A fill lookup in S1 reads every way. The engine reads every way, or
  // writes one, in cycles without a lookup.
  logic       lookup_read;
  logic [7:0] macro_set;

  assign lookup_read = s1_valid && !ctrl_init;
  assign macro_set = lookup_read ? s1_line[11:4] : engine_set;

  for (genvar way = 0; way < TC_WAYS; way++) begin : g_way
    logic way_write;
    logic way_enable;

    assign way_write = !lookup_read && engine_write && (engine_way == WAY_W'(way));
    assign way_enable = lookup_read || engine_read || way_write;

    dmmu_sram_256x64 u_data (
      .clk   (clk),
      .rst_n (rst_n),
      .ce    (way_enable),
      .we    (way_write),
      .addr  (macro_set),
      .wdata (engine_data),
      .rdata (data_rdata[way]),
      .bist  (bist),
      .fail  (bist_fail[2 * way])
    );

    dmmu_sram_256x34 u_tag (
      .clk   (clk),
      .rst_n (rst_n),
      .ce    (way_enable),
      .we    (way_write),
      .addr  (macro_set),
      .wdata (engine_tag_word),
      .rdata (tag_rdata[way]),
      .bist  (bist),
      .fail  (bist_fail[2 * way + 1])
    );
  end

  // ==========================================================================
  // Fill lookup, S2 cycle
  // ==========================================================================
  // A fill in S1 or S2 when the block is reset still gets its fill-tag
  // message, so these valid flops have no reset. The cache is discarded
  // from the edge at which the reset acts, and during the walk S1 reads no
  // macro: a lookup in S2 then says pending, and the line gets its tags
  // from memory after the walk.
  logic                  s2_valid;
  logic                  s2_unread;
  logic [LINE_W-1:0]     s2_line;
  logic [TAG_LINE_W-1:0] s2_tl;
  logic [3:0]            s2_index;

  always_ff @(posedge clk) begin
    s2_valid <= s1_valid;
    s2_unread <= ctrl_init;
  end

  logic s2_clk;

  dmmu_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (test_mode),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_line <= s1_line;
  end

  assign s2_tl = s2_line[LINE_W-1:4];
  assign s2_index = s2_line[3:0];

  // Way compare and 16:1 tag select
  logic [TC_WAYS-1:0] way_hit;
  logic               macro_hit;
  logic [3:0]         macro_tags;

  always_comb begin
    macro_tags = 4'b0000;
    for (int way = 0; way < TC_WAYS; way++) begin
      way_hit[way] = tag_rdata[way][TC_VALID] && (tag_rdata[way][TC_TAG_LSB +: 30] == s2_line[LINE_W-1:12]);
      if (way_hit[way]) begin
        macro_tags = macro_tags | data_rdata[way][s2_index * 4 +: 4];
      end
    end
  end

  assign macro_hit = |way_hit;

  // RMW stage in place of the macros. A refill's victim still hits in the
  // macros until the write; it is never pinned, so its word is current.
  logic       rmw_match;
  logic       line_hit;
  logic [3:0] base_tags;

  assign rmw_match = rmw_valid && (rmw_tl == s2_tl);
  assign line_hit = rmw_match ? rmw_present : macro_hit;
  assign base_tags = rmw_match ? rmw_data[s2_index * 4 +: 4] : macro_tags;

  // Held write-backs over the line. A write-back is held only for a line
  // that stays present until it has merged, so a line with held tags hits.
  logic [3:0] lookup_tags;
  logic       pending;
  logic       s2_setbit;
  logic       s2_alloc;

  assign lookup_tags = (base_tags & ~fwd_known) | (fwd_tags & fwd_known);
  assign pending = !line_hit || s2_unread || ctrl_init;
  assign s2_setbit = s2_valid && trk_s2_hit;
  assign s2_alloc = s2_valid && pending && !trk_s2_hit;

  // Fill-tag lane flops
  always_ff @(posedge clk) begin
    l1t_fill_valid <= s2_valid;
  end

  logic fill_tag_clk;

  dmmu_clock_gate u_fill_tag_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (test_mode),
    .gated_clk   (fill_tag_clk)
  );

  always_ff @(posedge fill_tag_clk) begin
    l1t_fill_line <= s2_line;
    l1t_fill_tags <= pending ? 4'b0000 : lookup_tags;
    l1t_fill_pending <= pending;
  end

  // ==========================================================================
  // Pending tracker
  // ==========================================================================
  dmmu_tc_pending #(
    .ENTRIES (TRACKER_ENTRIES)
  ) u_pending (
    .clk               (clk),
    .rst_n             (rst_n),
    .clear             (ctrl_init),
    .cold_reset        (cold_reset),
    .test_mode         (test_mode),
    .s2_valid          (s2_valid),
    .s2_tl             (s2_tl),
    .s2_index          (s2_index),
    .s2_hit            (trk_s2_hit),
    .s2_setbit         (s2_setbit),
    .s2_alloc          (s2_alloc),
    .engine_tl         (trk_query_tl),
    .engine_hit        (trk_engine_hit),
    .engine_arrived    (trk_engine_arrived),
    .engine_alloc      (trk_alloc),
    .engine_alloc_look (trk_alloc_look),
    .engine_look_set   (trk_look_set),
    .issue_valid       (trk_issue_valid),
    .issue_entry       (trk_issue_entry),
    .issue_tl          (trk_issue_tl),
    .issue_done        (trk_issue_done),
    .issue_half        (trk_issue_half),
    .fill_valid        (fill_valid),
    .fill_tag          (fill_tag),
    .fill_data         (fill_data),
    .refill_valid      (trk_refill_valid),
    .refill_entry      (trk_refill_entry),
    .refill_tl         (trk_refill_tl),
    .select_entry      (trk_select_entry),
    .select_data       (trk_select_data),
    .select_mask       (trk_select_mask),
    .select_look       (trk_select_look),
    .refill_done       (trk_refill_done),
    .free_count        (trk_free_count),
    .empty             (trk_empty)
  );

  // ==========================================================================
  // Write-back buffer
  // ==========================================================================
  dmmu_tc_wb_buffer #(
    .ENTRIES (BUFFER_ENTRIES)
  ) u_wb_buffer (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (ctrl_init),
    .test_mode       (test_mode),
    .wb_valid        (l1t_wb_valid),
    .wb_ready        (l1t_wb_ready),
    .wb_line         (l1t_wb_line),
    .wb_tags         (l1t_wb_tags),
    .wb_known        (l1t_wb_known),
    .hold            (ctrl_hold_wb || flush_active || flush_valid),
    .grant_need      (grant_need),
    .offer_tl        (offer_tl),
    .grant_set       (grant_set),
    .install_valid   (install_valid),
    .install_tl      (a_tl),
    .probe_busy      (probe_busy),
    .probe_tl        (probe_tl),
    .filter_valid    (filter_valid),
    .filter_line     (filter_line),
    .filter_mask     (filter_mask),
    .query_next_line (s1_line),
    .query_check     (s2_valid),
    .query_line      (s2_line),
    .query_tags      (fwd_tags),
    .query_known     (fwd_known),
    .capture         (buf_capture),
    .abandon         (buf_abandon),
    .merging         (buf_merging),
    .a_tl            (a_tl),
    .a_commit        (a_commit),
    .a_tags          (a_tags),
    .a_known         (a_known),
    .a_any           (a_any),
    .pin_tl          (pin_tl),
    .pinned          (buf_pinned),
    .merge_valid     (buf_merge_valid),
    .merge_tl        (buf_merge_tl),
    .free_count      (buf_free_count),
    .empty           (buf_empty)
  );

  // ==========================================================================
  // Write engine
  // ==========================================================================
  dmmu_tc_engine #(
    .WAYS            (TC_WAYS),
    .WAY_W           (WAY_W),
    .TRACKER_W       (TRACKER_W),
    .TRACKER_COUNT_W (TRACKER_COUNT_W),
    .HOLD_FREE       (HOLD_FREE),
    .STARVE_LIMIT    (STARVE_LIMIT)
  ) u_engine (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .init                  (ctrl_init),
    .cold_reset            (cold_reset),
    .test_mode             (test_mode),
    .s1_valid              (s1_valid),
    .s2_valid              (s2_valid),
    .port_read             (engine_read),
    .port_write            (engine_write),
    .port_set              (engine_set),
    .port_way              (engine_way),
    .port_tag_word         (engine_tag_word),
    .port_data             (engine_data),
    .read_tag_word         (tag_rdata),
    .read_data             (data_rdata),
    .rmw_valid             (rmw_valid),
    .rmw_tl                (rmw_tl),
    .rmw_present           (rmw_present),
    .rmw_data              (rmw_data),
    .trk_refill_valid      (trk_refill_valid),
    .trk_refill_entry      (trk_refill_entry),
    .trk_refill_tl         (trk_refill_tl),
    .trk_select_entry      (trk_select_entry),
    .trk_select_data       (trk_select_data),
    .trk_select_mask       (trk_select_mask),
    .trk_select_look       (trk_select_look),
    .trk_refill_done       (trk_refill_done),
    .trk_query_tl          (trk_query_tl),
    .trk_query_hit         (trk_engine_hit),
    .trk_query_arrived     (trk_engine_arrived),
    .trk_alloc             (trk_alloc),
    .trk_alloc_look        (trk_alloc_look),
    .trk_look_set          (trk_look_set),
    .trk_free_count        (trk_free_count),
    .trk_empty             (trk_empty),
    .grant_need            (grant_need),
    .offer_tl              (offer_tl),
    .grant_set             (grant_set),
    .install_valid         (install_valid),
    .buf_merge_valid       (buf_merge_valid),
    .buf_merge_tl          (buf_merge_tl),
    .buf_capture           (buf_capture),
    .buf_abandon           (buf_abandon),
    .buf_merging           (buf_merging),
    .a_tl                  (a_tl),
    .a_commit              (a_commit),
    .a_tags                (a_tags),
    .a_known               (a_known),
    .a_any                 (a_any),
    .buf_empty             (buf_empty),
    .pin_tl                (pin_tl),
    .buf_pinned            (buf_pinned),
    .upd_pinned            (upd_pinned),
    .req_space             (req_space),
    .req_offer             (req_offer),
    .req_push              (req_push),
    .req_kind              (req_push_kind),
    .req_tl                (req_push_tl),
    .req_data              (req_push_data),
    .req_dirty             (req_push_dirty),
    .req_empty             (req_empty),
    .upd_space             (upd_space),
    .upd_push              (upd_push),
    .upd_push_clear        (upd_push_clear),
    .upd_push_tl           (upd_push_tl),
    .upd_push_word         (upd_push_word),
    .upd_push_mask         (upd_push_mask),
    .upd_clear_outstanding (upd_clear_outstanding),
    .prb_valid             (l2_prb_valid),
    .prb_ready             (l2_prb_ready),
    .prb_line              (l2_prb_line),
    .probe_busy            (probe_busy),
    .probe_tl              (probe_tl),
    .probe_ack_sent        (probe_ack_sent),
    .look_valid            (sw_look_valid),
    .look_ready            (sw_look_ready),
    .look_line             (sw_look_line),
    .look_rsp_valid        (sw_look_rsp_valid),
    .look_rsp_tags         (sw_look_rsp_tags),
    .erase_valid           (sw_clear_valid),
    .erase_ready           (sw_clear_ready),
    .erase_granule         (sw_clear_granule),
    .erase_busy            (sw_clear_busy),
    .filter_valid          (filter_valid),
    .filter_line           (filter_line),
    .filter_mask           (filter_mask),
    .flush_valid           (flush_valid),
    .flush_done            (flush_done),
    .flush_active          (flush_active),
    .starve                (starve),
    .alloc_refused         (alloc_refused),
    .busy                  (engine_busy)
  );

  // ==========================================================================
  // L2 request queue
  // ==========================================================================
  dmmu_tc_request #(
    .ENTRY_W (TRACKER_W)
  ) u_request (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (ctrl_init),
    .test_mode    (test_mode),
    .tag_base     (tag_base),
    .engine_offer (req_offer),
    .engine_push  (req_push),
    .engine_kind  (req_push_kind),
    .engine_tl    (req_push_tl),
    .engine_data  (req_push_data),
    .engine_dirty (req_push_dirty),
    .engine_space (req_space),
    .issue_valid  (trk_issue_valid),
    .issue_entry  (trk_issue_entry),
    .issue_tl     (trk_issue_tl),
    .issue_done   (trk_issue_done),
    .issue_half   (trk_issue_half),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_kind     (req_kind),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .req_mask     (req_mask),
    .req_tag      (req_tag),
    .empty        (req_empty)
  );

  // ==========================================================================
  // Update lane
  // ==========================================================================
  dmmu_tc_update u_update (
    .clk               (clk),
    .cold_reset        (cold_reset),
    .test_mode         (test_mode),
    .push              (upd_push),
    .push_clear        (upd_push_clear),
    .push_tl           (upd_push_tl),
    .push_word         (upd_push_word),
    .push_mask         (upd_push_mask),
    .space             (upd_space),
    .pin_tl            (pin_tl),
    .pinned            (upd_pinned),
    .upd_valid         (l1t_upd_valid),
    .upd_ready         (l1t_upd_ready),
    .upd_line          (l1t_upd_line),
    .upd_tags          (l1t_upd_tags),
    .upd_clear         (l1t_upd_clear),
    .clear_outstanding (upd_clear_outstanding),
    .empty             (upd_empty)
  );

  // ==========================================================================
  // Fill hold
  // ==========================================================================
  // The tracker term counts an allocation made at this edge, so the hold
  // rises in the same cycle in which free entries fall to HOLD_FREE. Fills
  // still in S1, on the bus and sent during the L2's stop time need at most
  // HOLD_FREE entries after that.
  logic hold_tracker;
  logic hold_buffer;
  logic hold_next;

  assign hold_tracker = (32'(trk_free_count) <= HOLD_FREE)
                        || ((32'(trk_free_count) == HOLD_FREE + 1) && (s2_alloc || trk_alloc));
  assign hold_buffer = 32'(buf_free_count) <= HOLD_FREE;
  assign hold_next = ctrl_init || ctrl_hold_fill || flush_active || hold_tracker || hold_buffer || starve || alloc_refused;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_fill_hold <= 1'b1;
    end else begin
      l2_fill_hold <= hold_next;
    end
  end

  // ==========================================================================
  // Idle
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= !s1_valid && !s2_valid && !l1t_fill_valid && trk_empty && buf_empty && !engine_busy
              && req_empty && upd_empty && !sw_look_rsp_valid;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  // Every read of a set checks that no tag line is valid in two of its ways.
  logic read_last;

  always_ff @(posedge clk) begin
    if (!rst_n || ctrl_init) begin
      read_last <= 1'b0;
    end else begin
      read_last <= lookup_read || engine_read;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && !ctrl_init) begin
      if (read_last) begin
        for (int first = 0; first < TC_WAYS; first++) begin
          for (int second = first + 1; second < TC_WAYS; second++) begin
            assert (!(tag_rdata[first][TC_VALID] && tag_rdata[second][TC_VALID]
                      && (tag_rdata[first][TC_TAG_LSB +: 30] == tag_rdata[second][TC_TAG_LSB +: 30])));
          end
        end
      end
      if (s2_valid) begin
        assert (!(trk_s2_hit && line_hit));
        assert (!((fwd_known != 4'b0000) && !line_hit));
      end
    end
  end

endmodule
