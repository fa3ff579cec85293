// ============================================================================
// tag_cache_env.sv  Tag cache with the control unit, for proofs
// ============================================================================

// The control unit is the only reader of the tag cache's idle output, so
// the two together are the scope in which a change of that output can be
// judged. Every other unit's signals are free inputs.
module tag_cache_env
  import dmmu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  // Register port
  input  logic                   reg_req,
  input  logic                   reg_we,
  input  logic [7:0]             reg_addr,
  input  logic [63:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [63:0]            reg_rdata,

  // Configuration to the other units
  output logic [ASID_W-1:0]      asid,
  output logic [PPN_W-1:0]       pt_root,
  output logic [PA_W-1:0]        tag_base,
  output logic [PA_W-1:0]        bitmap_base,
  output logic [63:0]            region_base,
  output logic [5:0]             region_size,

  // Sweep engine
  output logic [PA_W-1:0]        sweep_start,
  output logic [PA_W-1:0]        sweep_end,
  output logic                   sweep_go,
  input  logic                   sweep_busy,
  input  logic [31:0]            sweep_cleared,
  input  logic                   sw_look_valid,
  output logic                   sw_look_ready,
  input  logic [TAG_LINE_W-1:0]  sw_look_line,
  output logic                   sw_look_rsp_valid,
  output logic [63:0]            sw_look_rsp_tags,
  input  logic                   sw_clear_valid,
  output logic                   sw_clear_ready,
  input  logic [GRANULE_W-1:0]   sw_clear_granule,
  output logic                   sw_clear_busy,
  input  logic                   probe_ack_sent,

  // Translation and bitmap flushes
  output logic                   flush_valid,
  output logic [1:0]             flush_kind,
  output logic [ASID_W-1:0]      flush_asid,
  output logic [VPN_W-1:0]       flush_vpn,
  input  logic                   pipe0_flush_done,
  input  logic                   pipe1_flush_done,
  input  logic                   l2tlb_flush_done,
  output logic                   bm_flush,

  // Holds and initialization
  output logic                   hold_agu,
  output logic                   hold_cld,
  output logic                   hold_wb,
  output logic                   hold_fill,
  output logic                   ctrl_init,

  // Other units' idles
  input  logic                   pipe0_idle,
  input  logic                   pipe1_idle,
  input  logic                   l2tlb_idle,
  input  logic                   l2_port_idle,
  input  logic                   ret0_idle,
  input  logic                   ret1_idle,
  input  logic                   sweep_idle,

  // Memory BIST
  input  logic                   bist_start,
  output logic                   bist_done,
  output logic [MACRO_COUNT-1:0] bist_fail,
  output bist_bus_t              bist,
  input  logic [9:0]             other_macro_fail,

  // Fill lookup
  input  logic                   s1_valid,
  input  logic [LINE_W-1:0]      s1_line,

  // L1 lanes
  output logic                   l1t_fill_valid,
  output logic [LINE_W-1:0]      l1t_fill_line,
  output logic [3:0]             l1t_fill_tags,
  output logic                   l1t_fill_pending,
  output logic                   l1t_upd_valid,
  input  logic                   l1t_upd_ready,
  output logic [LINE_W-1:0]      l1t_upd_line,
  output logic [3:0]             l1t_upd_tags,
  output logic                   l1t_upd_clear,
  input  logic                   l1t_wb_valid,
  output logic                   l1t_wb_ready,
  input  logic [LINE_W-1:0]      l1t_wb_line,
  input  logic [3:0]             l1t_wb_tags,
  input  logic [3:0]             l1t_wb_known,

  // L2 client, probes and fill hold
  output logic                   req_valid,
  input  logic                   req_ready,
  output logic [1:0]             req_kind,
  output logic [GRANULE_W-1:0]   req_addr,
  output logic [127:0]           req_wdata,
  output logic [15:0]            req_mask,
  output logic [L2_TAG_W-1:0]    req_tag,
  input  logic                   fill_valid,
  input  logic [L2_TAG_W-1:0]    fill_tag,
  input  logic [127:0]           fill_data,
  input  logic                   l2_prb_valid,
  output logic                   l2_prb_ready,
  input  logic [TAG_LINE_W-1:0]  l2_prb_line,
  output logic                   l2_fill_hold
);

  logic                   tc_flush;
  logic                   tc_flush_done;
  logic                   tag_cache_idle;
  logic                   cold_reset;
  logic [2*TC_WAYS-1:0]   tag_cache_fail;
  logic [MACRO_COUNT-1:0] macro_fail;

  assign macro_fail = {tag_cache_fail, other_macro_fail};

  dmmu_control u_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .asid             (asid),
    .pt_root          (pt_root),
    .tag_base         (tag_base),
    .bitmap_base      (bitmap_base),
    .region_base      (region_base),
    .region_size      (region_size),
    .sweep_start      (sweep_start),
    .sweep_end        (sweep_end),
    .sweep_go         (sweep_go),
    .sweep_busy       (sweep_busy),
    .sweep_cleared    (sweep_cleared),
    .flush_valid      (flush_valid),
    .flush_kind       (flush_kind),
    .flush_asid       (flush_asid),
    .flush_vpn        (flush_vpn),
    .pipe0_flush_done (pipe0_flush_done),
    .pipe1_flush_done (pipe1_flush_done),
    .l2tlb_flush_done (l2tlb_flush_done),
    .bm_flush         (bm_flush),
    .tc_flush         (tc_flush),
    .tc_flush_done    (tc_flush_done),
    .hold_agu         (hold_agu),
    .hold_cld         (hold_cld),
    .hold_wb          (hold_wb),
    .hold_fill        (hold_fill),
    .ctrl_init        (ctrl_init),
    .cold_reset       (cold_reset),
    .pipe0_idle       (pipe0_idle),
    .pipe1_idle       (pipe1_idle),
    .l2tlb_idle       (l2tlb_idle),
    .l2_port_idle     (l2_port_idle),
    .ret0_idle        (ret0_idle),
    .ret1_idle        (ret1_idle),
    .tag_cache_idle   (tag_cache_idle),
    .sweep_idle       (sweep_idle),
    .bist_start       (bist_start),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .bist             (bist),
    .macro_fail       (macro_fail)
  );

  dmmu_tag_cache u_tag_cache (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .s1_valid          (s1_valid),
    .s1_line           (s1_line),
    .l1t_fill_valid    (l1t_fill_valid),
    .l1t_fill_line     (l1t_fill_line),
    .l1t_fill_tags     (l1t_fill_tags),
    .l1t_fill_pending  (l1t_fill_pending),
    .l1t_upd_valid     (l1t_upd_valid),
    .l1t_upd_ready     (l1t_upd_ready),
    .l1t_upd_line      (l1t_upd_line),
    .l1t_upd_tags      (l1t_upd_tags),
    .l1t_upd_clear     (l1t_upd_clear),
    .l1t_wb_valid      (l1t_wb_valid),
    .l1t_wb_ready      (l1t_wb_ready),
    .l1t_wb_line       (l1t_wb_line),
    .l1t_wb_tags       (l1t_wb_tags),
    .l1t_wb_known      (l1t_wb_known),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req_kind          (req_kind),
    .req_addr          (req_addr),
    .req_wdata         (req_wdata),
    .req_mask          (req_mask),
    .req_tag           (req_tag),
    .fill_valid        (fill_valid),
    .fill_tag          (fill_tag),
    .fill_data         (fill_data),
    .l2_prb_valid      (l2_prb_valid),
    .l2_prb_ready      (l2_prb_ready),
    .l2_prb_line       (l2_prb_line),
    .l2_fill_hold      (l2_fill_hold),
    .tag_base          (tag_base),
    .sw_look_valid     (sw_look_valid),
    .sw_look_ready     (sw_look_ready),
    .sw_look_line      (sw_look_line),
    .sw_look_rsp_valid (sw_look_rsp_valid),
    .sw_look_rsp_tags  (sw_look_rsp_tags),
    .sw_clear_valid    (sw_clear_valid),
    .sw_clear_ready    (sw_clear_ready),
    .sw_clear_granule  (sw_clear_granule),
    .sw_clear_busy     (sw_clear_busy),
    .probe_ack_sent    (probe_ack_sent),
    .ctrl_hold_wb      (hold_wb),
    .ctrl_hold_fill    (hold_fill),
    .ctrl_init         (ctrl_init),
    .cold_reset        (cold_reset),
    .idle              (tag_cache_idle),
    .flush_valid       (tc_flush),
    .flush_done        (tc_flush_done),
    .bist              (bist),
    .bist_fail         (tag_cache_fail)
  );

endmodule
