// ============================================================================
// dmmu.sv  Capability-checked data translation unit, top level
// ============================================================================

module dmmu
  import dmmu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // AGU pipe 0
  input  logic                  agu0_valid,
  output logic                  agu0_ready,
  input  logic [1:0]            agu0_kind,
  input  logic [2:0]            agu0_size,
  input  logic                  agu0_user,
  input  logic [OP_ID_W-1:0]    agu0_id,
  input  logic [128:0]          agu0_cap,
  input  logic [63:0]           agu0_addr,

  // AGU pipe 1
  input  logic                  agu1_valid,
  output logic                  agu1_ready,
  input  logic [1:0]            agu1_kind,
  input  logic [2:0]            agu1_size,
  input  logic                  agu1_user,
  input  logic [OP_ID_W-1:0]    agu1_id,
  input  logic [128:0]          agu1_cap,
  input  logic [63:0]           agu1_addr,

  // Capability-load results
  output logic                  res0_valid,
  output logic [CLD_ID_W-1:0]   res0_id,
  output logic [128:0]          res0_cap,
  output logic                  res1_valid,
  output logic [CLD_ID_W-1:0]   res1_id,
  output logic [128:0]          res1_cap,

  // Register port
  input  logic                  reg_req,
  input  logic                  reg_we,
  input  logic [7:0]            reg_addr,
  input  logic [63:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [63:0]           reg_rdata,

  // Physical address and fault to the L1
  output logic                  l1a0_valid,
  output logic [OP_ID_W-1:0]    l1a0_id,
  output logic [PA_W-1:0]       l1a0_pa,
  output logic [3:0]            l1a0_fault,
  output logic                  l1a1_valid,
  output logic [OP_ID_W-1:0]    l1a1_id,
  output logic [PA_W-1:0]       l1a1_pa,
  output logic [3:0]            l1a1_fault,

  // Capability-load data from the L1
  input  logic                  cld0_valid,
  output logic                  cld0_ready,
  input  logic [CLD_ID_W-1:0]   cld0_id,
  input  logic [128:0]          cld0_cap,
  input  logic                  cld1_valid,
  output logic                  cld1_ready,
  input  logic [CLD_ID_W-1:0]   cld1_id,
  input  logic [128:0]          cld1_cap,

  // Tag lanes to and from the L1
  output logic                  l1t_fill_valid,
  output logic [LINE_W-1:0]     l1t_fill_line,
  output logic [3:0]            l1t_fill_tags,
  output logic                  l1t_fill_pending,
  output logic                  l1t_upd_valid,
  input  logic                  l1t_upd_ready,
  output logic [LINE_W-1:0]     l1t_upd_line,
  output logic [3:0]            l1t_upd_tags,
  output logic                  l1t_upd_clear,
  input  logic                  l1t_wb_valid,
  output logic                  l1t_wb_ready,
  input  logic [LINE_W-1:0]     l1t_wb_line,
  input  logic [3:0]            l1t_wb_tags,
  input  logic [3:0]            l1t_wb_known,

  // Fill bus, south to north
  input  logic                  fbi_valid,
  input  logic [FILL_W-1:0]     fbi_data,
  output logic                  fbo_valid,
  output logic [FILL_W-1:0]     fbo_data,

  // L2 request, fill and probe channels
  output logic                  l2_req_valid,
  input  logic                  l2_req_ready,
  output logic [1:0]            l2_req_kind,
  output logic [GRANULE_W-1:0]  l2_req_addr,
  output logic [127:0]          l2_req_wdata,
  output logic [15:0]           l2_req_mask,
  output logic [L2_ID_W-1:0]    l2_req_id,
  input  logic                  l2_fill_valid,
  output logic                  l2_fill_ready,
  input  logic [L2_ID_W-1:0]    l2_fill_id,
  input  logic [127:0]          l2_fill_data,
  input  logic                  l2_prb_valid,
  output logic                  l2_prb_ready,
  input  logic [TAG_LINE_W-1:0] l2_prb_line,
  output logic                  l2_fill_hold,
  input  logic                  l2_idle,

  // Page walker
  output logic                  ptw_req_valid,
  input  logic                  ptw_req_ready,
  output logic [PTW_ID_W-1:0]   ptw_req_id,
  output logic [VPN_W-1:0]      ptw_req_vpn,
  output logic [ASID_W-1:0]     ptw_req_asid,
  output logic [PPN_W-1:0]      ptw_req_root,
  input  logic                  ptw_rsp_valid,
  input  logic [PTW_ID_W-1:0]   ptw_rsp_id,
  input  logic [PPN_W-1:0]      ptw_rsp_ppn,
  input  logic [6:0]            ptw_rsp_perm,
  input  logic                  ptw_rsp_global,
  input  logic                  ptw_rsp_fault,
  input  logic                  ptw_idle,

  // Test
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [15:0]           scan_in,
  output logic [15:0]           scan_out,
  input  logic                  bist_start,
  output logic                  bist_done,
  output logic [MACRO_COUNT-1:0] bist_fail
);

  // ==========================================================================
  // Internal nets
  // ==========================================================================

  // Configuration
  logic [ASID_W-1:0]              asid;
  logic [PPN_W-1:0]               pt_root;
  logic [PA_W-1:0]                tag_base;
  logic [PA_W-1:0]                bitmap_base;
  logic [63:0]                    region_base;
  logic [5:0]                     region_size;
  logic [PA_W-1:0]                sweep_start;
  logic [PA_W-1:0]                sweep_end;
  logic                           sweep_go;
  logic                           sweep_busy;
  logic [31:0]                    sweep_cleared;

  // Flushes, holds and initialization
  logic                           flush_valid;
  logic [1:0]                     flush_kind;
  logic [ASID_W-1:0]              flush_asid;
  logic [VPN_W-1:0]               flush_vpn;
  logic                           pipe0_flush_done;
  logic                           pipe1_flush_done;
  logic                           l2tlb_flush_done;
  logic                           bm_flush;
  logic                           tc_flush;
  logic                           tc_flush_done;
  logic                           hold_agu;
  logic                           hold_cld;
  logic                           hold_wb;
  logic                           hold_fill;
  logic                           ctrl_init;
  logic                           cold_reset;

  // Unit idles
  logic                           pipe0_idle;
  logic                           pipe1_idle;
  logic                           l2tlb_idle;
  logic                           l2_port_idle;
  logic                           probe_ack_sent;
  logic                           ret0_idle;
  logic                           ret1_idle;
  logic                           tag_cache_idle;
  logic                           sweep_idle;

  // BIST bus and per-macro fail bits
  bist_bus_t                      bist;
  logic [MACRO_COUNT-1:0]         macro_fail;

  // DTLB misses and refills
  logic                           miss0_valid;
  logic                           miss0_ready;
  logic [VPN_W-1:0]               miss0_vpn;
  logic                           refill0_valid;
  logic [TE_W-1:0]                refill0_entry;
  logic                           refill0_fault;
  logic                           miss1_valid;
  logic                           miss1_ready;
  logic [VPN_W-1:0]               miss1_vpn;
  logic                           refill1_valid;
  logic [TE_W-1:0]                refill1_entry;
  logic                           refill1_fault;

  // L2 port clients
  logic [3:0]                     c_req_valid;
  logic [3:0]                     c_req_ready;
  logic [3:0][1:0]                c_req_kind;
  logic [3:0][GRANULE_W-1:0]      c_req_addr;
  logic [3:0][127:0]              c_req_wdata;
  logic [3:0][15:0]               c_req_mask;
  logic [3:0][L2_TAG_W-1:0]       c_req_tag;
  logic [3:0]                     c_fill_valid;
  logic [L2_TAG_W-1:0]            c_fill_tag;
  logic [127:0]                   c_fill_data;

  // Fill lookup
  logic                           s1_valid;
  logic [LINE_W-1:0]              s1_line;

  // Sweep to tag cache
  logic                           sw_look_valid;
  logic                           sw_look_ready;
  logic [TAG_LINE_W-1:0]          sw_look_line;
  logic                           sw_look_rsp_valid;
  logic [63:0]                    sw_look_rsp_tags;
  logic                           sw_clear_valid;
  logic                           sw_clear_ready;
  logic                           sw_clear_busy;
  logic [GRANULE_W-1:0]           sw_clear_granule;

  // ==========================================================================
  // Register port, sequencer and BIST controller
  // ==========================================================================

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

  // ==========================================================================
  // Operation pipes
  // ==========================================================================

  dmmu_op_pipe u_pipe0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .agu_valid    (agu0_valid),
    .agu_ready    (agu0_ready),
    .agu_kind     (agu0_kind),
    .agu_size     (agu0_size),
    .agu_user     (agu0_user),
    .agu_id       (agu0_id),
    .agu_cap      (agu0_cap),
    .agu_addr     (agu0_addr),
    .l1a_valid    (l1a0_valid),
    .l1a_id       (l1a0_id),
    .l1a_pa       (l1a0_pa),
    .l1a_fault    (l1a0_fault),
    .miss_valid   (miss0_valid),
    .miss_ready   (miss0_ready),
    .miss_vpn     (miss0_vpn),
    .refill_valid (refill0_valid),
    .refill_entry (refill0_entry),
    .refill_fault (refill0_fault),
    .asid         (asid),
    .ctrl_hold    (hold_agu),
    .ctrl_init    (ctrl_init),
    .idle         (pipe0_idle),
    .flush_valid  (flush_valid),
    .flush_kind   (flush_kind),
    .flush_asid   (flush_asid),
    .flush_vpn    (flush_vpn),
    .flush_done   (pipe0_flush_done),
    .bist         (bist),
    .bist_fail    (macro_fail[1:0])
  );

  dmmu_op_pipe u_pipe1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .agu_valid    (agu1_valid),
    .agu_ready    (agu1_ready),
    .agu_kind     (agu1_kind),
    .agu_size     (agu1_size),
    .agu_user     (agu1_user),
    .agu_id       (agu1_id),
    .agu_cap      (agu1_cap),
    .agu_addr     (agu1_addr),
    .l1a_valid    (l1a1_valid),
    .l1a_id       (l1a1_id),
    .l1a_pa       (l1a1_pa),
    .l1a_fault    (l1a1_fault),
    .miss_valid   (miss1_valid),
    .miss_ready   (miss1_ready),
    .miss_vpn     (miss1_vpn),
    .refill_valid (refill1_valid),
    .refill_entry (refill1_entry),
    .refill_fault (refill1_fault),
    .asid         (asid),
    .ctrl_hold    (hold_agu),
    .ctrl_init    (ctrl_init),
    .idle         (pipe1_idle),
    .flush_valid  (flush_valid),
    .flush_kind   (flush_kind),
    .flush_asid   (flush_asid),
    .flush_vpn    (flush_vpn),
    .flush_done   (pipe1_flush_done),
    .bist         (bist),
    .bist_fail    (macro_fail[3:2])
  );

  // ==========================================================================
  // L2 TLB and walker interface
  // ==========================================================================

  dmmu_l2tlb u_l2tlb (
    .clk            (clk),
    .rst_n          (rst_n),
    .miss0_valid    (miss0_valid),
    .miss0_ready    (miss0_ready),
    .miss0_vpn      (miss0_vpn),
    .refill0_valid  (refill0_valid),
    .refill0_entry  (refill0_entry),
    .refill0_fault  (refill0_fault),
    .miss1_valid    (miss1_valid),
    .miss1_ready    (miss1_ready),
    .miss1_vpn      (miss1_vpn),
    .refill1_valid  (refill1_valid),
    .refill1_entry  (refill1_entry),
    .refill1_fault  (refill1_fault),
    .ptw_req_valid  (ptw_req_valid),
    .ptw_req_ready  (ptw_req_ready),
    .ptw_req_id     (ptw_req_id),
    .ptw_req_vpn    (ptw_req_vpn),
    .ptw_req_asid   (ptw_req_asid),
    .ptw_req_root   (ptw_req_root),
    .ptw_rsp_valid  (ptw_rsp_valid),
    .ptw_rsp_id     (ptw_rsp_id),
    .ptw_rsp_ppn    (ptw_rsp_ppn),
    .ptw_rsp_perm   (ptw_rsp_perm),
    .ptw_rsp_global (ptw_rsp_global),
    .ptw_rsp_fault  (ptw_rsp_fault),
    .ptw_idle       (ptw_idle),
    .asid           (asid),
    .pt_root        (pt_root),
    .ctrl_init      (ctrl_init),
    .idle           (l2tlb_idle),
    .flush_valid    (flush_valid),
    .flush_kind     (flush_kind),
    .flush_asid     (flush_asid),
    .flush_vpn      (flush_vpn),
    .flush_done     (l2tlb_flush_done),
    .bist           (bist),
    .bist_fail      (macro_fail[7:4])
  );

  // ==========================================================================
  // L2 port
  // ==========================================================================

  dmmu_l2_port u_l2_port (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .c_req_valid   (c_req_valid),
    .c_req_ready   (c_req_ready),
    .c_req_kind    (c_req_kind),
    .c_req_addr    (c_req_addr),
    .c_req_wdata   (c_req_wdata),
    .c_req_mask    (c_req_mask),
    .c_req_tag     (c_req_tag),
    .c_fill_valid  (c_fill_valid),
    .c_fill_tag    (c_fill_tag),
    .c_fill_data   (c_fill_data),
    .l2_req_valid  (l2_req_valid),
    .l2_req_ready  (l2_req_ready),
    .l2_req_kind   (l2_req_kind),
    .l2_req_addr   (l2_req_addr),
    .l2_req_wdata  (l2_req_wdata),
    .l2_req_mask   (l2_req_mask),
    .l2_req_id     (l2_req_id),
    .l2_fill_valid (l2_fill_valid),
    .l2_fill_ready (l2_fill_ready),
    .l2_fill_id    (l2_fill_id),
    .l2_fill_data  (l2_fill_data),
    .l2_idle       (l2_idle),
    .ctrl_init     (ctrl_init),
    .probe_ack_sent (probe_ack_sent),
    .idle          (l2_port_idle)
  );

  // ==========================================================================
  // Capability-load return paths
  // ==========================================================================

  dmmu_cap_return u_ret0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .cld_valid   (cld0_valid),
    .cld_ready   (cld0_ready),
    .cld_id      (cld0_id),
    .cld_cap     (cld0_cap),
    .res_valid   (res0_valid),
    .res_id      (res0_id),
    .res_cap     (res0_cap),
    .req_valid   (c_req_valid[CLIENT_RET0]),
    .req_ready   (c_req_ready[CLIENT_RET0]),
    .req_kind    (c_req_kind[CLIENT_RET0]),
    .req_addr    (c_req_addr[CLIENT_RET0]),
    .req_wdata   (c_req_wdata[CLIENT_RET0]),
    .req_mask    (c_req_mask[CLIENT_RET0]),
    .req_tag     (c_req_tag[CLIENT_RET0]),
    .fill_valid  (c_fill_valid[CLIENT_RET0]),
    .fill_tag    (c_fill_tag),
    .fill_data   (c_fill_data),
    .region_base (region_base),
    .region_size (region_size),
    .bitmap_base (bitmap_base),
    .ctrl_hold   (hold_cld),
    .ctrl_init   (ctrl_init),
    .idle        (ret0_idle),
    .flush_valid (bm_flush),
    .bist        (bist),
    .bist_fail   (macro_fail[8:8])
  );

  dmmu_cap_return u_ret1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .cld_valid   (cld1_valid),
    .cld_ready   (cld1_ready),
    .cld_id      (cld1_id),
    .cld_cap     (cld1_cap),
    .res_valid   (res1_valid),
    .res_id      (res1_id),
    .res_cap     (res1_cap),
    .req_valid   (c_req_valid[CLIENT_RET1]),
    .req_ready   (c_req_ready[CLIENT_RET1]),
    .req_kind    (c_req_kind[CLIENT_RET1]),
    .req_addr    (c_req_addr[CLIENT_RET1]),
    .req_wdata   (c_req_wdata[CLIENT_RET1]),
    .req_mask    (c_req_mask[CLIENT_RET1]),
    .req_tag     (c_req_tag[CLIENT_RET1]),
    .fill_valid  (c_fill_valid[CLIENT_RET1]),
    .fill_tag    (c_fill_tag),
    .fill_data   (c_fill_data),
    .region_base (region_base),
    .region_size (region_size),
    .bitmap_base (bitmap_base),
    .ctrl_hold   (hold_cld),
    .ctrl_init   (ctrl_init),
    .idle        (ret1_idle),
    .flush_valid (bm_flush),
    .bist        (bist),
    .bist_fail   (macro_fail[9:9])
  );

  // ==========================================================================
  // Fill bus
  // ==========================================================================

  dmmu_fill_bus u_fill_bus (
    .clk       (clk),
    .fbi_valid (fbi_valid),
    .fbi_data  (fbi_data),
    .fbo_valid (fbo_valid),
    .fbo_data  (fbo_data),
    .test_mode (test_mode),
    .s1_valid  (s1_valid),
    .s1_line   (s1_line)
  );

  // ==========================================================================
  // Tag cache
  // ==========================================================================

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
    .req_valid         (c_req_valid[CLIENT_TAGC]),
    .req_ready         (c_req_ready[CLIENT_TAGC]),
    .req_kind          (c_req_kind[CLIENT_TAGC]),
    .req_addr          (c_req_addr[CLIENT_TAGC]),
    .req_wdata         (c_req_wdata[CLIENT_TAGC]),
    .req_mask          (c_req_mask[CLIENT_TAGC]),
    .req_tag           (c_req_tag[CLIENT_TAGC]),
    .fill_valid        (c_fill_valid[CLIENT_TAGC]),
    .fill_tag          (c_fill_tag),
    .fill_data         (c_fill_data),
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
    .bist_fail         (macro_fail[10 +: 2 * TC_WAYS])
  );

  // ==========================================================================
  // Sweep engine
  // ==========================================================================

  dmmu_sweep u_sweep (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .start             (sweep_go),
    .range_start       (sweep_start),
    .range_end         (sweep_end),
    .region_base       (region_base),
    .region_size       (region_size),
    .bitmap_base       (bitmap_base),
    .busy              (sweep_busy),
    .cleared           (sweep_cleared),
    .sw_look_valid     (sw_look_valid),
    .sw_look_ready     (sw_look_ready),
    .sw_look_line      (sw_look_line),
    .sw_look_rsp_valid (sw_look_rsp_valid),
    .sw_look_rsp_tags  (sw_look_rsp_tags),
    .sw_clear_valid    (sw_clear_valid),
    .sw_clear_ready    (sw_clear_ready),
    .sw_clear_granule  (sw_clear_granule),
    .sw_clear_busy     (sw_clear_busy),
    .req_valid         (c_req_valid[CLIENT_SWEEP]),
    .req_ready         (c_req_ready[CLIENT_SWEEP]),
    .req_kind          (c_req_kind[CLIENT_SWEEP]),
    .req_addr          (c_req_addr[CLIENT_SWEEP]),
    .req_wdata         (c_req_wdata[CLIENT_SWEEP]),
    .req_mask          (c_req_mask[CLIENT_SWEEP]),
    .req_tag           (c_req_tag[CLIENT_SWEEP]),
    .fill_valid        (c_fill_valid[CLIENT_SWEEP]),
    .fill_tag          (c_fill_tag),
    .fill_data         (c_fill_data),
    .ctrl_init         (ctrl_init),
    .idle              (sweep_idle)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================
  // Chains are stitched after synthesis; until then the outputs are tied
  // low and scan_en and scan_in have no load.

  assign scan_out = '0;

endmodule
