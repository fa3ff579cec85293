// ============================================================================
// dmmu_tb.sv  Self-checking top-level testbench of the DMMU
// ============================================================================

`define WAIT_FOR(condition, limit, what) \
  begin \
    int waited; \
    waited = 0; \
    while (!(condition)) begin \
      @(negedge clk); \
      waited++; \
      if (waited > (limit)) begin \
        check_fail({"timed out waiting for ", what}); \
        dump_state(); \
        break; \
      end \
    end \
  end

module dmmu_tb;
  import dmmu_pkg::*;
  import dmmu_tb_pkg::*;

  // ==========================================================================
  // Clock, reset and design
  // ==========================================================================
  logic clk;
  logic rst_n;
  logic reset_command;
  real  period_ns;

  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.25;
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // Reset changes on the rising edge, as from the core's reset controller
  initial begin
    rst_n = 0;
    reset_command = 1;
    cycle = 0;
  end

  always_ff @(posedge clk) begin
    rst_n <= !reset_command;
    cycle <= cycle + 1;
  end

  // Cycle of the first edge that samples rst_n low
  logic   reset_sampled;
  longint reset_act_cycle;

  initial begin
    reset_sampled = 0;
    reset_act_cycle = -1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n && !reset_sampled) begin
      reset_act_cycle <= cycle;
    end
    reset_sampled <= !rst_n;
  end

  // Ports
  logic                  agu0_valid;
  logic                  agu0_ready;
  logic [1:0]            agu0_kind;
  logic [2:0]            agu0_size;
  logic                  agu0_user;
  logic [OP_ID_W-1:0]    agu0_id;
  logic [128:0]          agu0_cap;
  logic [63:0]           agu0_addr;
  op_record_t            agu0_head;
  logic                  agu1_valid;
  logic                  agu1_ready;
  logic [1:0]            agu1_kind;
  logic [2:0]            agu1_size;
  logic                  agu1_user;
  logic [OP_ID_W-1:0]    agu1_id;
  logic [128:0]          agu1_cap;
  logic [63:0]           agu1_addr;
  op_record_t            agu1_head;
  logic                  res0_valid;
  logic [CLD_ID_W-1:0]   res0_id;
  logic [128:0]          res0_cap;
  logic                  res1_valid;
  logic [CLD_ID_W-1:0]   res1_id;
  logic [128:0]          res1_cap;
  logic                  reg_req;
  logic                  reg_we;
  logic [7:0]            reg_addr;
  logic [63:0]           reg_wdata;
  logic                  reg_ack;
  logic [63:0]           reg_rdata;
  logic                  l1a0_valid;
  logic [OP_ID_W-1:0]    l1a0_id;
  logic [PA_W-1:0]       l1a0_pa;
  logic [3:0]            l1a0_fault;
  logic                  l1a1_valid;
  logic [OP_ID_W-1:0]    l1a1_id;
  logic [PA_W-1:0]       l1a1_pa;
  logic [3:0]            l1a1_fault;
  logic                  cld0_valid;
  logic                  cld0_ready;
  logic [CLD_ID_W-1:0]   cld0_id;
  logic [128:0]          cld0_cap;
  cap_record_t           cld0_head;
  logic                  cld1_valid;
  logic                  cld1_ready;
  logic [CLD_ID_W-1:0]   cld1_id;
  logic [128:0]          cld1_cap;
  cap_record_t           cld1_head;
  logic                  l1t_fill_valid;
  logic [LINE_W-1:0]     l1t_fill_line;
  logic [3:0]            l1t_fill_tags;
  logic                  l1t_fill_pending;
  logic                  l1t_upd_valid;
  logic                  l1t_upd_ready;
  logic [LINE_W-1:0]     l1t_upd_line;
  logic [3:0]            l1t_upd_tags;
  logic                  l1t_upd_clear;
  logic                  l1t_wb_valid;
  logic                  l1t_wb_ready;
  logic [LINE_W-1:0]     l1t_wb_line;
  logic [3:0]            l1t_wb_tags;
  logic [3:0]            l1t_wb_known;
  logic                  fbi_valid;
  logic [FILL_W-1:0]     fbi_data;
  logic                  fbo_valid;
  logic [FILL_W-1:0]     fbo_data;
  logic                  l2_req_valid;
  logic                  l2_req_ready;
  logic [1:0]            l2_req_kind;
  logic [GRANULE_W-1:0]  l2_req_addr;
  logic [127:0]          l2_req_wdata;
  logic [15:0]           l2_req_mask;
  logic [L2_ID_W-1:0]    l2_req_id;
  logic                  l2_fill_valid;
  logic                  l2_fill_ready;
  logic [L2_ID_W-1:0]    l2_fill_id;
  logic [127:0]          l2_fill_data;
  logic                  l2_prb_valid;
  logic                  l2_prb_ready;
  logic [TAG_LINE_W-1:0] l2_prb_line;
  logic                  l2_fill_hold;
  logic                  l2_idle;
  logic                  ptw_req_valid;
  logic                  ptw_req_ready;
  logic [PTW_ID_W-1:0]   ptw_req_id;
  logic [VPN_W-1:0]      ptw_req_vpn;
  logic [ASID_W-1:0]     ptw_req_asid;
  logic [PPN_W-1:0]      ptw_req_root;
  logic                  ptw_rsp_valid;
  logic [PTW_ID_W-1:0]   ptw_rsp_id;
  logic [PPN_W-1:0]      ptw_rsp_ppn;
  logic [6:0]            ptw_rsp_perm;
  logic                  ptw_rsp_global;
  logic                  ptw_rsp_fault;
  logic                  ptw_idle;
  logic                  test_mode;
  logic                  scan_en;
  logic [15:0]           scan_in;
  logic [15:0]           scan_out;
  logic                  bist_start;
  logic                  bist_done;
  logic [MACRO_COUNT-1:0] bist_fail;
  logic                  line_request_valid;
  logic [LINE_W-1:0]     line_request;

  dmmu dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .agu0_valid       (agu0_valid),
    .agu0_ready       (agu0_ready),
    .agu0_kind        (agu0_kind),
    .agu0_size        (agu0_size),
    .agu0_user        (agu0_user),
    .agu0_id          (agu0_id),
    .agu0_cap         (agu0_cap),
    .agu0_addr        (agu0_addr),
    .agu1_valid       (agu1_valid),
    .agu1_ready       (agu1_ready),
    .agu1_kind        (agu1_kind),
    .agu1_size        (agu1_size),
    .agu1_user        (agu1_user),
    .agu1_id          (agu1_id),
    .agu1_cap         (agu1_cap),
    .agu1_addr        (agu1_addr),
    .res0_valid       (res0_valid),
    .res0_id          (res0_id),
    .res0_cap         (res0_cap),
    .res1_valid       (res1_valid),
    .res1_id          (res1_id),
    .res1_cap         (res1_cap),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .l1a0_valid       (l1a0_valid),
    .l1a0_id          (l1a0_id),
    .l1a0_pa          (l1a0_pa),
    .l1a0_fault       (l1a0_fault),
    .l1a1_valid       (l1a1_valid),
    .l1a1_id          (l1a1_id),
    .l1a1_pa          (l1a1_pa),
    .l1a1_fault       (l1a1_fault),
    .cld0_valid       (cld0_valid),
    .cld0_ready       (cld0_ready),
    .cld0_id          (cld0_id),
    .cld0_cap         (cld0_cap),
    .cld1_valid       (cld1_valid),
    .cld1_ready       (cld1_ready),
    .cld1_id          (cld1_id),
    .cld1_cap         (cld1_cap),
    .l1t_fill_valid   (l1t_fill_valid),
    .l1t_fill_line    (l1t_fill_line),
    .l1t_fill_tags    (l1t_fill_tags),
    .l1t_fill_pending (l1t_fill_pending),
    .l1t_upd_valid    (l1t_upd_valid),
    .l1t_upd_ready    (l1t_upd_ready),
    .l1t_upd_line     (l1t_upd_line),
    .l1t_upd_tags     (l1t_upd_tags),
    .l1t_upd_clear    (l1t_upd_clear),
    .l1t_wb_valid     (l1t_wb_valid),
    .l1t_wb_ready     (l1t_wb_ready),
    .l1t_wb_line      (l1t_wb_line),
    .l1t_wb_tags      (l1t_wb_tags),
    .l1t_wb_known     (l1t_wb_known),
    .fbi_valid        (fbi_valid),
    .fbi_data         (fbi_data),
    .fbo_valid        (fbo_valid),
    .fbo_data         (fbo_data),
    .l2_req_valid     (l2_req_valid),
    .l2_req_ready     (l2_req_ready),
    .l2_req_kind      (l2_req_kind),
    .l2_req_addr      (l2_req_addr),
    .l2_req_wdata     (l2_req_wdata),
    .l2_req_mask      (l2_req_mask),
    .l2_req_id        (l2_req_id),
    .l2_fill_valid    (l2_fill_valid),
    .l2_fill_ready    (l2_fill_ready),
    .l2_fill_id       (l2_fill_id),
    .l2_fill_data     (l2_fill_data),
    .l2_prb_valid     (l2_prb_valid),
    .l2_prb_ready     (l2_prb_ready),
    .l2_prb_line      (l2_prb_line),
    .l2_fill_hold     (l2_fill_hold),
    .l2_idle          (l2_idle),
    .ptw_req_valid    (ptw_req_valid),
    .ptw_req_ready    (ptw_req_ready),
    .ptw_req_id       (ptw_req_id),
    .ptw_req_vpn      (ptw_req_vpn),
    .ptw_req_asid     (ptw_req_asid),
    .ptw_req_root     (ptw_req_root),
    .ptw_rsp_valid    (ptw_rsp_valid),
    .ptw_rsp_id       (ptw_rsp_id),
    .ptw_rsp_ppn      (ptw_rsp_ppn),
    .ptw_rsp_perm     (ptw_rsp_perm),
    .ptw_rsp_global   (ptw_rsp_global),
    .ptw_rsp_fault    (ptw_rsp_fault),
    .ptw_idle         (ptw_idle),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .bist_start       (bist_start),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail)
  );

  // ==========================================================================
  // Models
  // ==========================================================================
  dmmu_tb_agu u_agu0 (
    .clk         (clk),
    .agu_valid   (agu0_valid),
    .agu_ready   (agu0_ready),
    .agu_kind    (agu0_kind),
    .agu_size    (agu0_size),
    .agu_user    (agu0_user),
    .agu_id      (agu0_id),
    .agu_cap     (agu0_cap),
    .agu_addr    (agu0_addr),
    .head_record (agu0_head)
  );

  dmmu_tb_agu u_agu1 (
    .clk         (clk),
    .agu_valid   (agu1_valid),
    .agu_ready   (agu1_ready),
    .agu_kind    (agu1_kind),
    .agu_size    (agu1_size),
    .agu_user    (agu1_user),
    .agu_id      (agu1_id),
    .agu_cap     (agu1_cap),
    .agu_addr    (agu1_addr),
    .head_record (agu1_head)
  );

  dmmu_tb_l1 u_l1 (
    .clk                (clk),
    .rst_n              (rst_n),
    .cld0_valid         (cld0_valid),
    .cld0_ready         (cld0_ready),
    .cld0_id            (cld0_id),
    .cld0_cap           (cld0_cap),
    .cld0_head          (cld0_head),
    .cld1_valid         (cld1_valid),
    .cld1_ready         (cld1_ready),
    .cld1_id            (cld1_id),
    .cld1_cap           (cld1_cap),
    .cld1_head          (cld1_head),
    .l1t_fill_valid     (l1t_fill_valid),
    .l1t_fill_line      (l1t_fill_line),
    .l1t_fill_tags      (l1t_fill_tags),
    .l1t_fill_pending   (l1t_fill_pending),
    .l1t_upd_valid      (l1t_upd_valid),
    .l1t_upd_ready      (l1t_upd_ready),
    .l1t_upd_line       (l1t_upd_line),
    .l1t_upd_tags       (l1t_upd_tags),
    .l1t_upd_clear      (l1t_upd_clear),
    .l1t_wb_valid       (l1t_wb_valid),
    .l1t_wb_ready       (l1t_wb_ready),
    .l1t_wb_line        (l1t_wb_line),
    .l1t_wb_tags        (l1t_wb_tags),
    .l1t_wb_known       (l1t_wb_known),
    .fbo_valid          (fbo_valid),
    .fbo_data           (fbo_data),
    .line_request_valid (line_request_valid),
    .line_request       (line_request)
  );

  dmmu_tb_fill_driver u_fill (
    .clk                (clk),
    .rst_n              (rst_n),
    .reset_command      (reset_command),
    .line_request_valid (line_request_valid),
    .line_request       (line_request),
    .l2_fill_hold       (l2_fill_hold),
    .test_mode          (test_mode),
    .fbi_valid          (fbi_valid),
    .fbi_data           (fbi_data),
    .fbo_valid          (fbo_valid),
    .fbo_data           (fbo_data)
  );

  dmmu_tb_l2 u_l2 (
    .clk           (clk),
    .rst_n         (rst_n),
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
    .l2_prb_valid  (l2_prb_valid),
    .l2_prb_ready  (l2_prb_ready),
    .l2_prb_line   (l2_prb_line),
    .l2_idle       (l2_idle)
  );

  dmmu_tb_walker u_walker (
    .clk            (clk),
    .rst_n          (rst_n),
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
    .ptw_idle       (ptw_idle)
  );

  dmmu_tb_scoreboard u_score (
    .clk            (clk),
    .rst_n          (rst_n),
    .agu0_valid     (agu0_valid),
    .agu0_ready     (agu0_ready),
    .agu0_kind      (agu0_kind),
    .agu0_size      (agu0_size),
    .agu0_user      (agu0_user),
    .agu0_id        (agu0_id),
    .agu0_cap       (agu0_cap),
    .agu0_addr      (agu0_addr),
    .agu0_head      (agu0_head),
    .agu1_valid     (agu1_valid),
    .agu1_ready     (agu1_ready),
    .agu1_kind      (agu1_kind),
    .agu1_size      (agu1_size),
    .agu1_user      (agu1_user),
    .agu1_id        (agu1_id),
    .agu1_cap       (agu1_cap),
    .agu1_addr      (agu1_addr),
    .agu1_head      (agu1_head),
    .l1a0_valid     (l1a0_valid),
    .l1a0_id        (l1a0_id),
    .l1a0_pa        (l1a0_pa),
    .l1a0_fault     (l1a0_fault),
    .l1a1_valid     (l1a1_valid),
    .l1a1_id        (l1a1_id),
    .l1a1_pa        (l1a1_pa),
    .l1a1_fault     (l1a1_fault),
    .cld0_valid     (cld0_valid),
    .cld0_ready     (cld0_ready),
    .cld0_id        (cld0_id),
    .cld0_cap       (cld0_cap),
    .cld0_head      (cld0_head),
    .cld1_valid     (cld1_valid),
    .cld1_ready     (cld1_ready),
    .cld1_id        (cld1_id),
    .cld1_cap       (cld1_cap),
    .cld1_head      (cld1_head),
    .res0_valid     (res0_valid),
    .res0_id        (res0_id),
    .res0_cap       (res0_cap),
    .res1_valid     (res1_valid),
    .res1_id        (res1_id),
    .res1_cap       (res1_cap),
    .l1t_wb_valid   (l1t_wb_valid),
    .l1t_wb_ready   (l1t_wb_ready),
    .l2_fill_ready  (l2_fill_ready),
    .l2_prb_ready   (l2_prb_ready),
    .l2_fill_hold   (l2_fill_hold),
    .l1t_fill_valid (l1t_fill_valid),
    .l1t_upd_valid  (l1t_upd_valid),
    .l2_req_valid   (l2_req_valid),
    .ptw_req_valid  (ptw_req_valid),
    .fbo_valid      (fbo_valid),
    .fbi_valid      (fbi_valid),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack)
  );

  // ==========================================================================
  // Probe acknowledgements and pending updates
  // ==========================================================================
  // A line reported pending gets its update before the acknowledgement of a
  // probe of its tag line that was taken after the fill of that tag line's
  // read had been accepted. A probe taken while the read is still out may be
  // answered empty at once. A block reset discards the cache and answers the
  // probe empty, so the records start again after it.
  typedef logic [GRANULE_W:0] tag_half_t;

  longint            pending_report [logic [LINE_W-1:0]];
  longint            pending_grant [logic [LINE_W-1:0]];
  tag_half_t         own_request [logic [L2_ID_W-1:0]];
  longint            acked_probe_taken [logic [TAG_LINE_W-1:0]];
  longint            acked_probe_cycle [logic [TAG_LINE_W-1:0]];
  logic [TAG_LINE_W-1:0] taken_probe_line;
  longint            taken_probe_cycle;
  int                early_probe_acks;

  initial begin
    taken_probe_line = '0;
    taken_probe_cycle = -1;
    early_probe_acks = 0;
  end

  function automatic tag_half_t tag_half(logic [TAG_LINE_W-1:0] tag_line);
    return {u_l2.line_beat(tag_line), tag_line[0]};
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      pending_report.delete();
      pending_grant.delete();
      own_request.delete();
      acked_probe_taken.delete();
      acked_probe_cycle.delete();
      taken_probe_cycle = -1;
    end else begin
      if (l2_req_valid && l2_req_ready && l2_req_kind == L2_READ_OWN) begin
        own_request[l2_req_id] = {l2_req_addr, l2_req_mask[15]};
      end
      if (l2_fill_valid && l2_fill_ready && own_request.exists(l2_fill_id)) begin
        foreach (pending_report[line]) begin
          if (pending_grant[line] < 0 && tag_half(TAG_LINE_W'(line >> 4)) == own_request[l2_fill_id]) begin
            pending_grant[line] = cycle;
          end
        end
        own_request.delete(l2_fill_id);
      end
      if (l2_prb_valid && l2_prb_ready) begin
        taken_probe_line = l2_prb_line;
        taken_probe_cycle = cycle;
      end
      if (l2_req_valid && l2_req_ready && l2_req_kind == L2_PROBE_ACK && taken_probe_cycle >= 0) begin
        acked_probe_taken[taken_probe_line] = taken_probe_cycle;
        acked_probe_cycle[taken_probe_line] = cycle;
      end
      if (l1t_upd_valid && l1t_upd_ready && !l1t_upd_clear && pending_report.exists(l1t_upd_line)) begin
        logic [TAG_LINE_W-1:0] tag_line;
        tag_line = TAG_LINE_W'(l1t_upd_line >> 4);
        if (acked_probe_taken.exists(tag_line) && pending_grant[l1t_upd_line] >= 0
            && pending_grant[l1t_upd_line] < acked_probe_taken[tag_line] && acked_probe_cycle[tag_line] < cycle) begin
          early_probe_acks++;
          check_fail($sformatf("Interface, Requests that meet: probe of tag line %h taken at cycle %0d acknowledged at cycle %0d, before the update of line %h, reported pending at cycle %0d and its tag line granted at cycle %0d (the block answers the probe after it has sent the updates)",
                               tag_line, acked_probe_taken[tag_line], acked_probe_cycle[tag_line], l1t_upd_line,
                               pending_report[l1t_upd_line], pending_grant[l1t_upd_line]));
        end
        pending_report.delete(l1t_upd_line);
        pending_grant.delete(l1t_upd_line);
      end
      if (l1t_fill_valid && l1t_fill_pending) begin
        pending_report[l1t_fill_line] = cycle;
        pending_grant[l1t_fill_line] = -1;
      end
    end
  end

  // ==========================================================================
  // Register port
  // ==========================================================================
  initial begin
    reg_req = 0;
    reg_we = 0;
    reg_addr = '0;
    reg_wdata = '0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    bist_start = 0;
  end

  // The request is held until the acknowledge and dropped in its cycle
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [63:0] data,
                            output logic [63:0] read_data);
    int waited;
    @(negedge clk);
    reg_req = 1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!reg_ack && waited < 60000);
    if (!reg_ack) begin
      check_fail($sformatf("register %h %s not acknowledged", address, write ? "write" : "read"));
    end
    read_data = reg_rdata;
    reg_req = 0;
    reg_we = 0;
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [63:0] data);
    logic [63:0] unused;
    reg_access(1, address, data, unused);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [63:0] data);
    reg_access(0, address, '0, data);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [63:0] mask, input logic [63:0] expected);
    logic [63:0] data;
    reg_read(address, data);
    if ((data & mask) != (expected & mask)) begin
      check_fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, expected, mask));
    end
  endtask

  // ==========================================================================
  // Sequencer steps
  // ==========================================================================
  // The sequencer acts on the falling clock edge, and the models and the
  // scoreboard on the rising edge, so that neither reads what the other is
  // writing in the same instant.
  string  test_name;
  longint max_cycles;
  longint figure_bist_cycles;
  longint bist_done_cycle;
  bit     start_given;

  function automatic void dump_state();
    $display("state: agu queues %0d/%0d valid %0d/%0d ready %0d/%0d, ops outstanding %0d/%0d, loads queued %0d/%0d valid %0d/%0d ready %0d/%0d outstanding %0d/%0d",
             u_agu0.queue.size(), u_agu1.queue.size(), agu0_valid, agu1_valid, agu0_ready, agu1_ready,
             u_score.op_queue[0].size(), u_score.op_queue[1].size(), u_l1.cld_queue[0].size(), u_l1.cld_queue[1].size(),
             cld0_valid, cld1_valid, cld0_ready, cld1_ready, u_score.cap_queue[0].size(), u_score.cap_queue[1].size());
    $display("state: walker busy %0d, L2 outstanding %0d, probe busy %0d, L1 requested %0d pending %0d write-backs %0d offered %0d, fill hold %0d, driver waiting %0d",
             u_walker.busy, u_l2.outstanding(), u_l2.probe_busy(), u_l1.requested_count(), u_l1.pending_count(),
             u_l1.wb_queue.size(), u_l1.wb_offered, l2_fill_hold, u_fill.waiting());
  endfunction

  task automatic step(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic push_ops(ref op_record_t source [MAX_OPS], input int first, input int count);
    for (int index = first; index < first + count; index++) begin
      if (source[index][252]) begin
        u_agu1.push(source[index]);
      end else begin
        u_agu0.push(source[index]);
      end
    end
  endtask

  // Push 'count' operations per pipe, cycling through a pool
  task automatic push_pool(ref op_record_t source [MAX_OPS], input int first, input int size, input int count);
    int pushed [2];
    int index;
    pushed[0] = 0;
    pushed[1] = 0;
    index = 0;
    while (pushed[0] < count || pushed[1] < count) begin
      op_record_t record;
      record = source[first + index];
      if (pushed[record[252]] < count) begin
        if (record[252]) begin
          u_agu1.push(record);
        end else begin
          u_agu0.push(record);
        end
        pushed[record[252]]++;
      end
      index = (index + 1) % size;
    end
  endtask

  task automatic push_caps(ref cap_record_t source [MAX_CAPS], input int first, input int count, input int phase);
    for (int index = first; index < first + count; index++) begin
      if (int'(source[index][299:296]) == phase || phase < 0) begin
        u_l1.cld_push(int'(source[index][293]), source[index]);
      end
    end
  endtask

  task automatic push_cap_pool(ref cap_record_t source [MAX_CAPS], input int first, input int size, input int count);
    int pushed [2];
    int index;
    pushed[0] = 0;
    pushed[1] = 0;
    index = 0;
    while (pushed[0] < count || pushed[1] < count) begin
      cap_record_t record;
      int          path;
      record = source[first + index];
      path = int'(record[293]);
      if (pushed[path] < count) begin
        u_l1.cld_push(path, record);
        pushed[path]++;
      end
      index = (index + 1) % size;
    end
  endtask

  task automatic enable_sources(bit on);
    u_agu0.enabled = on;
    u_agu1.enabled = on;
    u_l1.cld_enabled[0] = on;
    u_l1.cld_enabled[1] = on;
  endtask

  function automatic bit sources_idle();
    return u_agu0.idle() && u_agu1.idle() && u_l1.cld_idle(0) && u_l1.cld_idle(1) && u_score.drained();
  endfunction

  // The offered operations and loads are the directed ones, or none
  function automatic bit directed_op(op_record_t record);
    for (int index = 0; index < cfg_count(CFG_OPS_DIRECTED); index++) begin
      if (record == ops_directed[index]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit config_free_offers();
    return (!agu0_valid || directed_op(agu0_head)) && (!agu1_valid || directed_op(agu1_head)) &&
           (!cld0_valid || cld0_head == caps_directed[4]) && (!cld1_valid || cld1_head == caps_directed[5]) &&
           !l1t_wb_valid;
  endfunction

  task automatic drain(int limit);
    `WAIT_FOR(sources_idle(), limit, "operations and capability loads to drain")
  endtask

  // Register writes that take effect before their acknowledge
  task automatic set_asid(logic [15:0] asid);
    asid_next = asid;
    change_window = 1;
    reg_write(REG_ASID, 64'(asid));
    @(negedge clk);
    asid_now = asid;
    change_window = 0;
  endtask

  task automatic set_root(logic [35:0] root);
    root_next = root;
    change_window = 1;
    reg_write(REG_PT_ROOT, 64'(root));
    @(negedge clk);
    root_now = root;
    root_known = 1;
    change_window = 0;
  endtask

  task automatic tlb_flush(logic [1:0] kind, logic [63:0] argument);
    logic [7:0] address;
    address = kind == FLUSH_ALL ? REG_TLB_FLUSH_ALL : (kind == FLUSH_ASID ? REG_TLB_FLUSH_ASID : REG_TLB_FLUSH_VA);
    mark_flush(kind, argument[15:0], argument[47:12]);
    asid_next = asid_now;
    change_window = 1;
    reg_write(address, argument);
    @(negedge clk);
    apply_flush();
    change_window = 0;
  endtask

  task automatic configure();
    reg_write(REG_TAG_BASE, cfg(CFG_TAG_BASE));
    reg_write(REG_BITMAP_BASE, cfg(CFG_BITMAP_BASE));
    reg_write(REG_REGION_BASE, cfg(CFG_REGION_BASE));
    reg_write(REG_REGION_SIZE, cfg(CFG_REGION_SIZE));
    region_size_now = cfg_count(CFG_REGION_SIZE);
    set_root(36'(cfg(CFG_PT_ROOT)));
    set_asid(16'(cfg(CFG_ASID_MAIN)));
    reg_expect(REG_TAG_BASE, 64'hffff_ffff_ffff, cfg(CFG_TAG_BASE));
    reg_expect(REG_BITMAP_BASE, 64'hffff_ffff_ffff, cfg(CFG_BITMAP_BASE));
    reg_expect(REG_REGION_BASE, '1, cfg(CFG_REGION_BASE));
    reg_expect(REG_REGION_SIZE, 64'h3f, cfg(CFG_REGION_SIZE));
    reg_expect(REG_PT_ROOT, 64'hf_ffff_ffff, cfg(CFG_PT_ROOT));
    reg_expect(REG_ASID, 64'hffff, cfg(CFG_ASID_MAIN));
  endtask

  task automatic wait_init();
    logic [63:0] status;
    int          polls;
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while ((status[0] || status[2]) && polls < 200);
    if (status[0] || status[2]) begin
      check_fail($sformatf("initialization not finished: status %h", status));
    end
  endtask

  // Power-on reset: every source offers from the first reset cycle on, so
  // that an access waits in the first cycle after reset ends
  task automatic startup();
    logic [63:0] identity;
    reset_command = 1;
    u_agu0.push(ops_directed[0]);
    u_agu1.push(ops_directed[1]);
    u_l1.cld_push(0, caps_directed[4]);
    u_l1.cld_push(1, caps_directed[5]);
    enable_sources(1);
    step(2);
    reg_req = 1;
    reg_we = 0;
    reg_addr = REG_ID;
    step(18);
    reset_command = 0;
    `WAIT_FOR(reg_ack, 2000, "REG_ID acknowledge after reset")
    identity = reg_rdata;
    reg_req = 0;
    if (identity != {32'h444d4d55, 16'h0001, 8'(TC_WAYS), 8'(MACRO_COUNT)}) begin
      check_fail($sformatf("REG_ID reads %h", identity));
    end
    wait_init();
    configure();
    reg_expect(8'h3f, '1, '0);
    reg_write(8'h3f, 64'hdead_beef);
    drain(4000);
  endtask

  task automatic wait_tags_quiet(int limit);
    `WAIT_FOR(u_l1.tags_quiet(), limit, "L1 requests, pending tags and write-backs to finish")
  endtask

  task automatic tc_flush();
    reg_write(REG_TC_FLUSH, 64'd1);
  endtask

  // With no traffic, no fill hold reason remains once a flush has been
  // acknowledged: the hold falls within a few cycles and stays low.
  task automatic expect_fill_hold_released(string after);
    `WAIT_FOR(!l2_fill_hold, 8, {"l2_fill_hold to fall after ", after})
    for (int index = 0; index < 256 && !l2_fill_hold; index++) begin
      @(negedge clk);
      if (l2_fill_hold) begin
        check_fail($sformatf("l2_fill_hold high again %0d cycles after %s, with no traffic", index + 1, after));
        break;
      end
    end
  endtask

  task automatic bm_flush();
    reg_write(REG_BM_FLUSH, 64'd1);
  endtask

  // Stop the traffic, write everything back and compare the tag table
  task automatic finish_run();
    u_l1.fill_mode = 0;
    u_l1.store_percent = 0;
    u_l1.evict_percent = 0;
    u_l2.probe_percent = 0;
    u_l2.probe_on_grant_percent = 0;
    drain(20000);
    enable_sources(0);
    wait_tags_quiet(20000);
    u_l1.evict_all();
    wait_tags_quiet(20000);
    `WAIT_FOR(!u_l2.probe_busy(), 2000, "probes to finish")
    u_l2.ready_percent = 30;
    tc_flush();
    expect_fill_hold_released("the tag-cache flush");
    `WAIT_FOR(u_l2.outstanding() == 0, 4000, "L2 reads to finish")
    step(16);
    if (u_l1.unanswered_reports() != 0) begin
      check_fail($sformatf("%0d lines reported pending on the fill-tag lane never got an update", u_l1.unanswered_reports()));
    end
    void'(compare_tag_table());
  endtask

  task automatic end_run();
    $display("summary: ops %0d+%0d, loads %0d+%0d, fills %0d (pending %0d), updates %0d (dropped %0d), clears %0d, write-backs %0d",
             u_score.ops_done[0], u_score.ops_done[1], u_score.caps_done[0], u_score.caps_done[1],
             u_l1.fills, u_l1.pending_fills, u_l1.updates, u_l1.updates_dropped, u_l1.clears, u_l1.write_backs);
    $display("summary: spurious walker answers %0d, stale walker answers %0d, stale L2 fills %0d",
             u_walker.spurious_sent, u_walker.stale_sent, u_l2.stale_sent);
    $display("summary: walks %0d, L2 reads %0d, read-owns %0d, writes %0d, probe acks %0d (with data %0d), either-state results %0d, model cross-checks %0d",
             u_walker.walks, u_l2.reads, u_l2.read_owns, u_l2.writes, u_l2.probe_acks, u_l2.probe_data_acks,
             u_score.either_seen, u_score.model_checks);
    $display("summary: fills sent %0d, cycles with l2_fill_hold high %0d", u_fill.sent, u_fill.hold_cycles);
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed", error_count);
    end
    $finish;
  endtask

  // Watchdog and error limit
  always @(negedge clk) begin
    if (cycle > max_cycles) begin
      check_fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, max_cycles));
      end_run();
    end
    if (error_count > 200) begin
      $display("too many failed checks, run stopped");
      end_run();
    end
  end

  // ==========================================================================
  // Runs
  // ==========================================================================
  task automatic l1_pool(logic [47:0] base, int count, int capacity, int store_percent);
    u_l1.fill_mode = 1;
    u_l1.pool_base = base;
    u_l1.pool_lines = count;
    u_l1.capacity = capacity;
    u_l1.store_percent = store_percent;
    u_l1.max_requests = 6;
    u_l1.request_percent = 60;
  endtask

  // Hits on both pipes every cycle, capability loads on both paths, fills
  task automatic run_workload();
    int warm;
    int warm_caps;
    startup();
    warm = cfg_count(CFG_OPS_WORKLOAD_WARM);
    warm_caps = cfg_count(CFG_CAPS_WORKLOAD_WARM);
    l1_pool(48'(cfg(CFG_FILL_WORKLOAD_BASE)), 512, 96, 10);
    push_ops(ops_workload, 0, warm);
    push_caps(caps_workload, 0, warm_caps, -1);
    drain(6000);
    push_pool(ops_workload, warm, cfg_count(CFG_OPS_WORKLOAD) - warm, 1100);
    push_cap_pool(caps_workload, warm_caps, cfg_count(CFG_CAPS_WORKLOAD) - warm_caps, 1100);
    step(40);
    u_score.window_open = 1;
    step(1000);
    u_score.window_open = 0;
    finish_run();
    $display("FIGURE hit_ops_per_cycle %0.3f", real'(u_score.window_ops) / real'(u_score.window_cycles));
    $display("FIGURE op_latency_cycles %0d", u_score.window_op_latency);
    $display("FIGURE capload_latency_cycles %0d", u_score.window_cap_latency);
    $display("note: capability loads per cycle in the window %0.3f, fills %0d",
             real'(u_score.window_caps) / real'(u_score.window_cycles), u_fill.sent);
  endtask

  // DTLB, L2 TLB and walker misses, walker faults, permissions; bitmap misses
  task automatic run_translate();
    startup();
    u_walker.ready_percent = 70;
    u_walker.delay_max = 20;
    u_walker.spurious_per_mille = 40;
    push_ops(ops_translate, 0, cfg_count(CFG_OPS_TRANSLATE));
    push_caps(caps_revoke, 0, cfg_count(CFG_CAPS_REVOKE), 0);
    drain(80000);
    finish_run();
  endtask

  // Random capabilities against the model, DR-02 first
  task automatic run_bounds();
    startup();
    push_ops(ops_bounds, 0, cfg_count(CFG_OPS_BOUNDS));
    drain(20000);
    finish_run();
  endtask

  // Revocation in and out of the region, bitmap changes with flushes
  task automatic run_revoke();
    startup();
    u_l2.delay_max = 40;
    push_pool(ops_flush, 0, cfg_count(CFG_OPS_FLUSH), 150);
    push_caps(caps_revoke, 0, cfg_count(CFG_CAPS_REVOKE), 0);
    drain(40000);

    apply_flips(1);
    push_pool(ops_flush, 0, cfg_count(CFG_OPS_FLUSH), 100);
    step(20);
    bm_flush();
    cap_phase = 1;
    push_caps(caps_revoke, 0, cfg_count(CFG_CAPS_REVOKE), 1);
    drain(40000);

    reg_write(REG_REGION_SIZE, cfg(CFG_REGION_SIZE_SMALL));
    region_size_now = cfg_count(CFG_REGION_SIZE_SMALL);
    bm_flush();
    cap_phase = 2;
    push_caps(caps_revoke, 0, cfg_count(CFG_CAPS_REVOKE), 2);
    drain(40000);

    // A 4 GB region: bases of every exponent, their bitmap beyond the loaded part
    reg_write(REG_REGION_BASE, cfg(CFG_REGION_BASE_WIDE));
    reg_write(REG_REGION_SIZE, cfg(CFG_REGION_SIZE_WIDE));
    reg_expect(REG_REGION_BASE, '1, cfg(CFG_REGION_BASE_WIDE));
    reg_expect(REG_REGION_SIZE, 64'h3f, cfg(CFG_REGION_SIZE_WIDE));
    region_base_now = cfg(CFG_REGION_BASE_WIDE);
    region_size_now = cfg_count(CFG_REGION_SIZE_WIDE);
    bm_flush();
    cap_phase = PHASE_WIDE;
    push_caps(caps_revoke, cfg_count(CFG_CAPS_REVOKE_WIDE), cfg_count(CFG_CAPS_REVOKE) - cfg_count(CFG_CAPS_REVOKE_WIDE),
              PHASE_WIDE);
    drain(60000);
    finish_run();
  endtask

  // Fill tags on hit, pending and forward; probes of owned tag lines
  task automatic run_tags();
    logic [LINE_W-1:0] base_line;
    int                read_owns_before;
    startup();
    base_line = LINE_W'(cfg(CFG_FILL_TAGS_BASE) >> 6);
    l1_pool(48'(cfg(CFG_FILL_TAGS_BASE) + 48'h10_0000), 256, 48, 20);
    u_l1.evict_percent = 5;
    u_l1.upd_ready_percent = 60;
    u_l1.request_percent = 90;
    u_l1.max_requests = 12;

    // Forward: a write-back held behind fills, then a fill of the same line
    for (int index = 0; index < 8; index++) begin
      logic [LINE_W-1:0] line;
      logic [3:0]        tags;
      line = base_line + LINE_W'(index * 16 + 3);
      u_l1.request(line);
      `WAIT_FOR(u_l1.is_resident(line) && !u_l1.is_pending(line), 4000, "a directed line to arrive")
      tags = u_l1.lines[line].tags;
      u_l1.store(line, index % 4, !tags[index % 4]);
      u_l1.evict(line);
      `WAIT_FOR(!u_l1.write_back_waiting(line), 4000, "a directed write-back to be taken")
      u_l1.request(line);
      `WAIT_FOR(u_l1.is_resident(line), 4000, "the directed line to arrive again")
    end

    // Pending: a store and an eviction between the pending fill and its update
    for (int index = 0; index < 8; index++) begin
      logic [LINE_W-1:0] line;
      line = base_line + LINE_W'(32'h1000 + index * 16 * 7 + 5);
      u_l1.request(line);
      `WAIT_FOR(u_l1.is_resident(line), 4000, "a fresh line to arrive")
      if (u_l1.is_pending(line)) begin
        u_l1.store(line, index % 4, index[2]);
        u_l1.evict(line);
        `WAIT_FOR(!u_l1.write_back_waiting(line), 4000, "the pending line's write-back to be taken")
      end else begin
        $display("note: directed line %h was not pending", line);
      end
      u_l1.request(line);
      `WAIT_FOR(u_l1.is_resident(line) && !u_l1.is_pending(line), 6000, "the line's tags after its write-back")
    end

    // Six dirty tag lines in one set: victims are written back and read again
    for (int round = 0; round < 2; round++) begin
      for (int index = 0; index < 6; index++) begin
        logic [LINE_W-1:0] line;
        logic [3:0]        tags;
        line = {38'(base_line >> 4) + 38'h40 + 38'(index * 256), 4'(3 + round * 2)};
        u_l1.request(line);
        `WAIT_FOR(u_l1.is_resident(line) && !u_l1.is_pending(line), 4000, "a line of the conflict set")
        tags = u_l1.lines[line].tags;
        u_l1.store(line, index % 4, !tags[index % 4]);
        u_l1.evict(line);
        `WAIT_FOR(!u_l1.write_back_waiting(line), 4000, "a write-back into the conflict set")
      end
    end

    // Probes: another core takes a tag line, writes it, and this block reads it again
    for (int index = 0; index < 6; index++) begin
      logic [LINE_W-1:0] line;
      logic [37:0]       tag_line;
      line = base_line + LINE_W'(index * 16 + 3);
      tag_line = 38'(line >> 4);
      u_l1.unpin_all();
      for (int offset = 0; offset < 16; offset++) begin
        u_l1.evict({tag_line, 4'(offset)});
      end
      `WAIT_FOR(u_l1.tag_line_absent(tag_line), 4000, "the L1 to write back the probed tag line's lines")
      if (!u_l2.is_owned(tag_line)) begin
        check_fail($sformatf("tag line %h not owned after its fill and write-back", tag_line));
      end else begin
        u_l2.probe(tag_line);
        `WAIT_FOR(!u_l2.probe_busy(), 2000, "the probe acknowledge")
        u_l2.other_core_write(tag_line, ~truth_line(tag_line));
        u_l1.request(line);
        `WAIT_FOR(u_l1.is_resident(line) && !u_l1.is_pending(line), 4000, "a line of the probed tag line")
      end
    end

    // Random probes, some in the cycle after the granting fill, and a write
    // back and invalidate, with traffic running
    u_l1.unpin_all();
    u_l2.probe_percent = 4;
    u_l2.probe_on_grant_percent = 30;
    step(200);
    tc_flush();
    step(600);
    u_l2.probe_on_grant_percent = 0;

    // A flush requested right after a write-back is taken writes it back too
    u_l1.fill_mode = 0;
    u_l1.store_percent = 0;
    u_l1.evict_percent = 0;
    u_l2.probe_percent = 0;
    wait_tags_quiet(20000);
    `WAIT_FOR(!u_l2.probe_busy(), 2000, "probes to finish")
    for (int index = 0; index < 4; index++) begin
      logic [LINE_W-1:0] line;
      logic [3:0]        tags;
      line = base_line + LINE_W'(index * 16 + 9);
      u_l1.request(line);
      `WAIT_FOR(u_l1.is_resident(line) && !u_l1.is_pending(line), 4000, "a line to write back before a flush")
      tags = u_l1.lines[line].tags;
      u_l1.store(line, index, !tags[index]);
      u_l1.evict(line);
      `WAIT_FOR(!u_l1.write_back_waiting(line), 4000, "the write-back before the flush")
      tc_flush();
      if (compare_tag_table() != 0) begin
        check_fail($sformatf("tag table misses the write-back of line %h taken just before the flush", line));
      end
    end

    // Victim order: after the flush, four tag lines fill the invalid ways of
    // one set, and four more take their victims from the way counter, which
    // names every way in four refills. None of the first four is left, so
    // each of them is read again from the L2.
    u_l1.capacity = 256;
    for (int index = 0; index < 8; index++) begin
      logic [LINE_W-1:0] line;
      line = {38'(base_line >> 4) + 38'h80 + 38'(index * 256), 4'd7};
      u_l1.request(line);
      `WAIT_FOR(u_l1.is_resident(line) && !u_l1.is_pending(line), 4000, "a line of the victim-order set")
    end
    read_owns_before = u_l2.read_owns;
    for (int index = 0; index < 4; index++) begin
      logic [LINE_W-1:0] line;
      line = {38'(base_line >> 4) + 38'h80 + 38'(index * 256), 4'd8};
      u_l1.request(line);
      `WAIT_FOR(u_l1.is_resident(line) && !u_l1.is_pending(line), 4000, "a first tag line of the victim-order set again")
    end
    if (u_l2.read_owns - read_owns_before != 4) begin
      check_fail($sformatf("%0d of the 4 evicted tag lines read again from the L2, expected all", u_l2.read_owns - read_owns_before));
    end
    refill_behind_stream(38'(base_line >> 4) + 38'h2030);
    probe_behind_updates(38'(base_line >> 4) + 38'h4000);
    probe_behind_grant(38'(base_line >> 4) + 38'h4100);
    finish_run();
  endtask

  // A probe of a tag line whose updates wait on the update lane behind the
  // updates of another tag line. The L1 holds the lane, so the first tag
  // line's messages fill the output and skid registers and its descriptor
  // stays queued with two lines left, and the probed tag line's descriptor
  // waits in the other queue slot. The probe is taken once the probed
  // line's fill has been accepted, and must wait until the L1 has taken the
  // probed line's updates (Interface, Requests that meet: a probe and a
  // pending fill of the probed line). Every refill queues one descriptor,
  // so the second round queues one refill more before its front tag line,
  // and the probed descriptor lands in each of the two slots once.
  task automatic probe_behind_updates(logic [37:0] first);
    u_l1.fill_mode = 0;
    u_l1.store_percent = 0;
    u_l1.evict_percent = 0;
    u_l2.probe_percent = 0;
    wait_tags_quiet(20000);
    `WAIT_FOR(!u_l2.probe_busy(), 2000, "probes to finish before the probe-behind-updates case")
    for (int round = 0; round < 2; round++) begin
      logic [37:0] front;
      logic [37:0] probed;
      longint      probe_cycle;
      longint      released;

      front = first + 38'(round * 8);
      probed = front + 38'd1;
      if (u_l2.is_owned(front) || u_l2.is_owned(probed) || u_l2.is_owned(front + 38'd2)) begin
        check_fail($sformatf("probe-behind-updates case not set up: tag line %h, %h or %h already owned",
                             front, probed, front + 38'd2));
      end

      // One more refill, whose update the L1 takes at once
      u_l1.upd_ready_percent = 100;
      if (round == 1) begin
        u_l1.request({front + 38'd2, 4'd0});
        `WAIT_FOR(u_l1.is_resident({front + 38'd2, 4'd0}) && !u_l1.is_pending({front + 38'd2, 4'd0}), 4000,
                  "the extra refill's line")
        wait_tags_quiet(8000);
      end

      // Four lines of the front tag line, their updates held by the L1
      u_l1.upd_ready_percent = 0;
      for (int offset = 0; offset < 4; offset++) begin
        u_l1.request({front, 4'(offset)});
      end
      `WAIT_FOR(l1t_upd_valid, 4000, "the front tag line's first update")
      step(20);

      // Two lines of the probed tag line, then its probe after the grant
      u_l1.request({probed, 4'd0});
      u_l1.request({probed, 4'd1});
      `WAIT_FOR(u_l2.is_owned(probed), 4000, "the fill that grants the probed tag line")
      u_l2.probe(probed);
      probe_cycle = cycle;
      step(100);
      if (u_l2.probe_taken_cycle < probe_cycle || !u_l1.is_pending({probed, 4'd0}) || !u_l1.is_pending({probed, 4'd1})) begin
        check_fail($sformatf("probe-behind-updates case not set up: probe taken at cycle %0d (offered at %0d), lines of %h pending %0d %0d",
                             u_l2.probe_taken_cycle, probe_cycle, probed, u_l1.is_pending({probed, 4'd0}),
                             u_l1.is_pending({probed, 4'd1})));
      end
      if (!u_l2.probe_busy()) begin
        check_fail($sformatf("probe of tag line %h taken at cycle %0d acknowledged at cycle %0d while the updates of its lines wait on the update lane (Interface, Requests that meet: the block answers the probe after it has sent the updates)",
                             probed, u_l2.probe_taken_cycle, u_l2.probe_ack_cycle));
      end

      // The L1 takes the updates, then the acknowledgement follows
      released = cycle;
      u_l1.upd_ready_percent = 100;
      `WAIT_FOR(!u_l2.probe_busy(), 2000, "the acknowledgement of the probe behind updates")
      $display("note: probe behind updates, round %0d: taken at cycle %0d, acknowledged %0d cycles after the L1 took the lane again",
               round, u_l2.probe_taken_cycle, u_l2.probe_ack_cycle - released);
      wait_tags_quiet(8000);
    end
  endtask

  // A probe of tag line P while a write-back of P is held in the write-back
  // buffer and the write-back port waits for the fetch of tag line Q, the
  // other tag line of P's beat. The L2 model answers no read of a beat while
  // it waits for a probe acknowledgement of that beat, as an L2 may, since
  // fills return with any latency. The block must merge P's write-back and
  // answer the probe without waiting for Q's fill. Each round moves the
  // eviction of Q's line and the probe by one cycle against the eviction of
  // P's line. In at least one round the acknowledgement must leave after
  // P's write-back has been taken and before Q's.
  task automatic probe_behind_grant(logic [37:0] first);
    int between;

    u_l1.fill_mode = 0;
    u_l1.store_percent = 0;
    u_l1.evict_percent = 0;
    u_l2.probe_percent = 0;
    u_l1.upd_ready_percent = 100;
    wait_tags_quiet(20000);
    `WAIT_FOR(!u_l2.probe_busy(), 2000, "probes to finish before the probe-behind-grant case")
    between = 0;
    for (int round = 0; round < 8; round++) begin
      logic [37:0]       probed;
      logic [37:0]       fetched;
      logic [LINE_W-1:0] probed_line;
      logic [LINE_W-1:0] fetched_line;
      logic [3:0]        tags;
      longint            probed_taken;
      longint            fetched_taken;
      longint            waited;

      probed = {first[37:1], 1'b0} + 38'(round * 4);
      fetched = probed + 38'd1;
      probed_line = {probed, 4'd2};
      fetched_line = {fetched, 4'd2};

      // P held by the block; Q's line held by the L1 after a probe took Q away
      u_l1.request(probed_line);
      u_l1.request(fetched_line);
      `WAIT_FOR(u_l1.is_resident(probed_line) && !u_l1.is_pending(probed_line)
                && u_l1.is_resident(fetched_line) && !u_l1.is_pending(fetched_line), 4000,
                "the lines of the probe-behind-grant case")
      u_l2.probe(fetched);
      `WAIT_FOR(!u_l2.probe_busy(), 2000, "the probe that takes Q away")
      tags = u_l1.lines[probed_line].tags;
      u_l1.store(probed_line, 1, !tags[1]);
      tags = u_l1.lines[fetched_line].tags;
      u_l1.store(fetched_line, 2, !tags[2]);

      // P's write-back, then Q's and the probe of P
      u_l1.evict(probed_line);
      step(round);
      u_l1.evict(fetched_line);
      u_l2.probe(probed);
      probed_taken = -1;
      fetched_taken = -1;
      waited = 0;
      while ((u_l2.probe_busy() || u_l1.write_back_waiting(fetched_line)) && waited < 3000) begin
        step(1);
        waited++;
        if (probed_taken < 0 && !u_l1.write_back_waiting(probed_line)) begin
          probed_taken = cycle;
        end
        if (fetched_taken < 0 && !u_l1.write_back_waiting(fetched_line)) begin
          fetched_taken = cycle;
        end
      end
      if (waited >= 3000) begin
        check_fail($sformatf("probe of tag line %h, with its write-back held and the write-back of tag line %h waiting for its fetch: acknowledgement pending %0d, write-back of %h pending %0d after 3000 cycles (Interface, Ownership and probes: the block merges the held write-backs and answers the probe)",
                             probed, fetched, u_l2.probe_busy(), fetched, u_l1.write_back_waiting(fetched_line)));
        return;
      end
      $display("note: probe behind grant, round %0d: write-back of P taken at cycle %0d, probe taken at %0d and acknowledged at %0d, write-back of Q taken at %0d",
               round, probed_taken, u_l2.probe_taken_cycle, u_l2.probe_ack_cycle, fetched_taken);
      if (probed_taken <= u_l2.probe_ack_cycle && u_l2.probe_ack_cycle < fetched_taken) begin
        between++;
      end
      wait_tags_quiet(8000);
    end
    if (between == 0) begin
      check_fail("probe-behind-grant case not set up: in no round did the acknowledgement leave between the two write-backs");
    end
  endtask

  // A refill whose victims are pinned by held write-backs, under a stream of
  // write-backs of other tag lines (design review B-3). Both ways of one set
  // hold a tag line whose update the L1 does not take yet, so the refill of
  // a third line, whose tag line has arrived from the L2, gives up on either
  // victim and retries. The victims' lines are written back between
  // write-backs of three tag lines of other sets. Once the L1 takes the
  // updates, only the held write-backs pin the victims. The refill must then
  // end, evicting one victim, while the stream is still running.
  task automatic refill_behind_stream(logic [37:0] victim);
    logic [37:0]       stream [3];
    logic [LINE_W-1:0] victim_line [2];
    logic [LINE_W-1:0] refill_line;
    logic [37:0]       refill_tag_line;
    logic [3:0]        tags;
    longint            released;
    int                stream_total;
    int                stream_left;
    int                writes_before;

    u_l1.fill_mode = 0;
    u_l1.store_percent = 0;
    u_l1.evict_percent = 0;
    u_l2.probe_percent = 0;
    wait_tags_quiet(20000);
    `WAIT_FOR(!u_l2.probe_busy(), 2000, "probes to finish before the refill-behind-stream case")
    tc_flush();
    u_l1.upd_ready_percent = 100;

    // The stream's lines, resident in the L1 with changed tags
    for (int index = 0; index < 3; index++) begin
      stream[index] = victim + 38'(index + 1);
      for (int offset = 0; offset < 16; offset++) begin
        u_l1.request({stream[index], 4'(offset)});
      end
    end
    wait_tags_quiet(8000);
    for (int index = 0; index < 3; index++) begin
      for (int offset = 0; offset < 16; offset++) begin
        logic [LINE_W-1:0] line;
        line = {stream[index], 4'(offset)};
        tags = u_l1.lines[line].tags;
        u_l1.store(line, offset % 4, !tags[offset % 4]);
      end
    end

    // Both ways of the set, with their updates held on the lane
    u_l1.upd_ready_percent = 0;
    victim_line[0] = {victim, 4'd1};
    victim_line[1] = {victim + 38'h100, 4'd1};
    refill_tag_line = victim + 38'h200;
    refill_line = {refill_tag_line, 4'd1};
    u_l1.request(victim_line[0]);
    u_l1.request(victim_line[1]);
    `WAIT_FOR(u_l1.is_resident(victim_line[0]) && u_l1.is_resident(victim_line[1]), 4000, "the two victims' lines")
    step(60);

    // The refill, which gives up on either victim while the updates wait
    u_l1.request(refill_line);
    `WAIT_FOR(u_l1.is_resident(refill_line), 4000, "the refill's line")
    step(60);

    // Six write-backs of the stream, the two victims' lines, then the rest
    for (int offset = 0; offset < 6; offset++) begin
      u_l1.evict({stream[0], 4'(offset)});
    end
    for (int index = 0; index < 2; index++) begin
      u_l1.store(victim_line[index], 2, 1'b1);
      u_l1.evict(victim_line[index]);
    end
    for (int offset = 6; offset < 16; offset++) begin
      u_l1.evict({stream[0], 4'(offset)});
    end
    for (int index = 1; index < 3; index++) begin
      for (int offset = 0; offset < 16; offset++) begin
        u_l1.evict({stream[index], 4'(offset)});
      end
    end
    stream_total = u_l1.wb_queue.size() + int'(u_l1.wb_offered);
    `WAIT_FOR(!u_l1.write_back_waiting(victim_line[0]) && !u_l1.write_back_waiting(victim_line[1]), 4000,
              "the victims' write-backs to be taken")

    // The refill's tag line has arrived and its line is still pending, so
    // the refill is waiting on its pinned victims
    if (!u_l2.is_owned(refill_tag_line) || !u_l1.is_pending(refill_line)) begin
      check_fail($sformatf("refill-behind-stream case not set up: tag line %h owned %0d, line %h pending %0d",
                           refill_tag_line, u_l2.is_owned(refill_tag_line), refill_line, u_l1.is_pending(refill_line)));
    end

    // The L1 takes the updates; the held write-backs alone pin the victims
    released = cycle;
    writes_before = u_l2.writes;
    u_l1.upd_ready_percent = 100;
    `WAIT_FOR(!u_l1.is_pending(refill_line), 4000, "the update of the refill's line")
    stream_left = u_l1.wb_queue.size() + int'(u_l1.wb_offered);
    $display("note: refill behind pinned victims ends %0d cycles after the updates are taken, %0d of %0d stream write-backs still queued",
             cycle - released, stream_left, stream_total);
    if (stream_left == 0) begin
      check_fail("the refill behind pinned victims waited for the end of the write-back stream");
    end
    `WAIT_FOR(u_l2.writes > writes_before, 400, "the evicted victim's tag line to reach the L2")
    wait_tags_quiet(8000);
  endtask

  // A sweep with write-backs and fills of swept lines in flight
  task automatic run_sweep();
    logic [63:0] control;
    int          expected_cleared;
    int          polls;
    int          quiet;
    startup();
    l1_pool(48'(cfg(CFG_SWEEP_START)), int'((cfg(CFG_SWEEP_END) - cfg(CFG_SWEEP_START)) >> 6), 160, 30);
    u_l1.store_revoked = 1;
    u_l1.max_requests = 8;
    u_l1.request_percent = 70;
    step(2500);

    // Software writes the range back from the L1 before it starts the sweep
    u_l1.store_percent = 0;
    begin
      logic [LINE_W-1:0] changed [$];
      foreach (u_l1.lines[line]) begin
        if (u_l1.lines[line].changed) begin
          changed.push_back(line);
        end
      end
      foreach (changed[index]) begin
        u_l1.evict(changed[index]);
      end
    end
    `WAIT_FOR(u_l1.wb_queue.size() == 0 && !u_l1.wb_offered, 4000, "the range's write-backs to be taken")
    expected_cleared = 0;
    for (logic [37:0] index = 38'(cfg(CFG_SWEEP_START) >> 10); index < 38'(cfg(CFG_SWEEP_END) >> 10); index++) begin
      expected_cleared += $countones(truth_line(index) & revoked_line(index));
    end

    // Sweep, with unchanged lines written back and swept lines filled meanwhile
    u_l1.clean_write_back = 1;
    u_l1.evict_percent = 6;
    reg_write(REG_SWEEP_START, cfg(CFG_SWEEP_START));
    reg_write(REG_SWEEP_END, cfg(CFG_SWEEP_END));
    reg_expect(REG_SWEEP_START, 64'hffff_ffff_ffff, cfg(CFG_SWEEP_START));
    reg_expect(REG_SWEEP_END, 64'hffff_ffff_ffff, cfg(CFG_SWEEP_END));
    sweep_active = 1;
    u_l1.upd_ready_percent = 25;
    reg_write(REG_SWEEP_CTRL, 64'd1);

    // Range writes and a second start while the sweep runs are ignored
    reg_expect(REG_STATUS, 64'h2, 64'h2);
    reg_write(REG_SWEEP_START, cfg(CFG_SWEEP_END));
    reg_write(REG_SWEEP_END, cfg(CFG_SWEEP_END) + 64'h1000);
    reg_write(REG_SWEEP_CTRL, 64'd1);
    reg_expect(REG_SWEEP_START, 64'hffff_ffff_ffff, cfg(CFG_SWEEP_START));
    reg_expect(REG_SWEEP_END, 64'hffff_ffff_ffff, cfg(CFG_SWEEP_END));

    polls = 0;
    do begin
      step(16);
      reg_read(REG_SWEEP_CTRL, control);
      polls++;
    end while (control[0] && polls < 4000);
    if (control[0]) begin
      check_fail("sweep still busy after 4000 polls");
    end
    u_l1.upd_ready_percent = 80;
    reg_expect(REG_STATUS, 64'h2, 64'h0);
    if (int'(control[63:32]) != expected_cleared) begin
      check_fail($sformatf("sweep cleared %0d tags, expected %0d", control[63:32], expected_cleared));
    end
    $display("note: sweep cleared %0d tags, expected %0d", control[63:32], expected_cleared);

    // Clears already on the update lane are delivered, then no revoked tag remains
    quiet = 0;
    while (quiet < 32) begin
      @(negedge clk);
      quiet = l1t_upd_valid ? 0 : quiet + 1;
    end
    if (u_l1.revoked_tags_held() != 0) begin
      check_fail($sformatf("%0d L1 lines hold a revoked tag after the sweep", u_l1.revoked_tags_held()));
    end
    truth_apply_sweep();
    sweep_active = 0;
    u_l1.clean_write_back = 0;

    // An empty and a reversed range end at once and zero the count
    empty_sweep(cfg(CFG_SWEEP_START), cfg(CFG_SWEEP_START));
    empty_sweep(cfg(CFG_SWEEP_END), cfg(CFG_SWEEP_START));
    step(800);
    sweep_lookup_wait();
    sweep_last_clear_held();
    finish_run();
  endtask

  // A sweep lookup that waits for its tag line from the L2 holds off no
  // write-back: after a flush, the sweep of one tag line misses and its
  // READ_OWN is answered 400 cycles late, while the L1 writes back a line
  // of a present tag line outside the range. No fill lookup, refill, probe
  // or flush is in the way, so the write-back is taken within the
  // specification's limit (Port sharing and fill hold).
  task automatic sweep_lookup_wait();
    localparam int SLOW_CYCLES = 400;
    localparam int WB_WAIT_LIMIT = 16;
    logic [37:0]       swept;
    logic [LINE_W-1:0] line;
    logic [3:0]        tags;
    logic [63:0]       control;
    int                expected_cleared;
    int                polls;

    u_l1.evict_percent = 0;
    u_l1.fill_mode = 0;
    wait_tags_quiet(20000);
    tc_flush();
    `WAIT_FOR(u_l2.outstanding() == 0, 4000, "L2 reads to finish before the lookup-wait sweep")

    // A present tag line outside the range
    line = {38'(cfg(CFG_SWEEP_END) >> 10) + 38'd4, 4'd2};
    u_l1.request(line);
    `WAIT_FOR(u_l1.is_resident(line) && !u_l1.is_pending(line), 4000, "the line outside the sweep range")
    tags = u_l1.lines[line].tags;

    // The sweep of the first tag line of the range, whose read is late
    swept = 38'(cfg(CFG_SWEEP_START) >> 10);
    expected_cleared = $countones(truth_line(swept) & revoked_line(swept));
    u_l2.slow_beat = u_l2.line_beat(swept);
    u_l2.slow_delay = SLOW_CYCLES;
    u_l2.slow_taken = 0;
    reg_write(REG_SWEEP_START, {swept, 10'd0});
    reg_write(REG_SWEEP_END, {swept + 38'd1, 10'd0});
    sweep_active = 1;
    reg_write(REG_SWEEP_CTRL, 64'd1);
    `WAIT_FOR(u_l2.slow_taken > 0, 400, "the sweep lookup's tag-line read")
    step(8);

    // The write-back while the lookup waits
    u_l1.store(line, 1, !tags[1]);
    u_l1.evict(line);
    u_score.wb_wait_limit = WB_WAIT_LIMIT;
    `WAIT_FOR(!u_l1.write_back_waiting(line), 2 * SLOW_CYCLES, "the write-back beside the waiting sweep lookup")
    u_score.wb_wait_limit = 0;
    if (!u_l2.slow_outstanding()) begin
      check_fail("the sweep lookup's tag line arrived before the write-back was taken");
    end
    $display("note: write-back taken after %0d cycles with l1t_wb_valid high, the sweep lookup waiting", u_score.wb_wait_last);

    polls = 0;
    do begin
      step(16);
      reg_read(REG_SWEEP_CTRL, control);
      polls++;
    end while (control[0] && polls < 200);
    if (control[0] || int'(control[63:32]) != expected_cleared) begin
      check_fail($sformatf("lookup-wait sweep busy %0d, cleared %0d tags, expected %0d", control[0], control[63:32], expected_cleared));
    end
    u_l2.slow_delay = 0;
    truth_apply_sweep();
    sweep_active = 0;
  endtask

  // ==========================================================================
  // Last clear held by the L1
  // ==========================================================================
  // Each case sweeps one tag line up to its last revoked granule, whose tag
  // and that of an earlier revoked granule are set by capability stores.
  // The L1 holds the last clear on the update lane, and SWEEP_CTRL is read
  // back to back until busy falls.
  localparam int CLEAR_HOLD_CASES = 6;

  task automatic set_tag_by_store(logic [37:0] index, int granule);
    logic [LINE_W-1:0] line;
    line = {index, 4'(granule >> 2)};
    u_l1.request(line);
    `WAIT_FOR(u_l1.is_resident(line) && !u_l1.is_pending(line), 4000, "a line to store a capability into")
    u_l1.store(line, granule % 4, 1'b1);
    u_l1.evict(line);
    `WAIT_FOR(!u_l1.write_back_waiting(line), 4000, "the capability store's write-back")
  endtask

  task automatic sweep_last_clear_held();
    int                holds [CLEAR_HOLD_CASES] = '{0, 1, 2, 7, 23, 40};
    logic [37:0]       index;
    logic [63:0]       revoked;
    logic [63:0]       covered;
    logic [63:0]       control;
    logic [LINE_W-1:0] last_line;
    int                last;
    int                earlier;
    int                expected_cleared;
    int                polls;
    longint            read_cycle;

    u_l1.fill_mode = 0;
    u_l1.store_percent = 0;
    u_l1.evict_percent = 0;
    wait_tags_quiet(20000);
    for (int run = 0; run < CLEAR_HOLD_CASES; run++) begin
      index = 38'(cfg(CFG_SWEEP_START) >> 10) + 38'(2 + run);
      revoked = revoked_line(index);
      last = -1;
      earlier = -1;
      for (int granule = 0; granule < 64; granule++) begin
        if (revoked[granule]) begin
          earlier = last < 0 ? granule : earlier;
          last = granule;
        end
      end
      if (last < 0 || earlier == last) begin
        check_fail($sformatf("tag line %h of the sweep range has fewer than two revoked granules", index));
        continue;
      end

      // Software writes the tag line back from the L1 before the start
      for (int offset = 0; offset < 16; offset++) begin
        u_l1.evict({index, 4'(offset)});
      end
      `WAIT_FOR(u_l1.tag_line_absent(index), 4000, "the L1 to write back the tag line to sweep")
      set_tag_by_store(index, earlier);
      set_tag_by_store(index, last);
      `WAIT_FOR(u_l1.tag_line_absent(index), 4000, "the stored lines to leave the L1")

      covered = '1 >> (63 - last);
      expected_cleared = $countones(truth_line(index) & revoked & covered);
      last_line = {index, 4'(last >> 2)};
      u_l1.hold_clear(last_line, 4'b0001 << (last % 4), holds[run]);
      reg_write(REG_SWEEP_START, {index, 10'd0});
      reg_write(REG_SWEEP_END, {index, 10'd0} + 48'(16 * (last + 1)));
      sweep_active = 1;
      reg_write(REG_SWEEP_CTRL, 64'd1);
      polls = 0;
      do begin
        reg_read(REG_SWEEP_CTRL, control);
        polls++;
      end while (control[0] && polls < 4000);
      read_cycle = cycle;

      // The status read in this cycle was set at the last edge
      if (control[0]) begin
        check_fail($sformatf("sweep of tag line %h still busy after %0d reads", index, polls));
      end else if (u_l1.clear_hold_taken < 0 || u_l1.clear_hold_taken >= read_cycle) begin
        check_fail($sformatf("SWEEP_CTRL reads busy 0 at cycle %0d before the L1 took the last clear (line %h mask %b, %s, held %0d cycles) (Interface, Requests that meet: completion is reported after the L1 has taken the last clear)",
                             read_cycle, last_line, 4'b0001 << (last % 4),
                             u_l1.clear_hold_offered < 0 ? "not yet offered" : $sformatf("offered at cycle %0d", u_l1.clear_hold_offered),
                             holds[run]));
      end
      if (!control[0] && int'(control[63:32]) != expected_cleared) begin
        check_fail($sformatf("sweep of tag line %h cleared %0d tags, expected %0d", index, control[63:32], expected_cleared));
      end
      `WAIT_FOR(u_l1.clear_hold_taken >= 0, holds[run] + 400, "the L1 to take the held clear")
      $display("note: held clear %0d cycles: offered at cycle %0d, taken at cycle %0d, busy 0 read at cycle %0d",
               holds[run], u_l1.clear_hold_offered, u_l1.clear_hold_taken, read_cycle);
      u_l1.release_clear_hold();
      tag_truth[index] = truth_line(index) & ~(revoked & covered);
      sweep_active = 0;
    end
  endtask

  task automatic empty_sweep(logic [63:0] start, logic [63:0] stop);
    logic [63:0] control;
    reg_write(REG_SWEEP_START, start);
    reg_write(REG_SWEEP_END, stop);
    reg_write(REG_SWEEP_CTRL, 64'd1);
    for (int poll = 0; poll < 4; poll++) begin
      reg_read(REG_SWEEP_CTRL, control);
      if (!control[0]) begin
        break;
      end
    end
    if (control != 64'd0) begin
      check_fail($sformatf("sweep of the empty range %h to %h: SWEEP_CTRL reads %h, expected 0", start, stop, control));
    end
  endtask

  // Flushes and ASID and root writes with misses in flight
  task automatic run_flush();
    startup();
    u_walker.delay_min = 5;
    u_walker.delay_max = 30;
    l1_pool(48'(cfg(CFG_FILL_WORKLOAD_BASE)), 256, 48, 10);
    push_cap_pool(caps_workload, 0, cfg_count(CFG_CAPS_WORKLOAD), 400);

    push_pool(ops_flush, 0, cfg_count(CFG_OPS_FLUSH), 120);
    step(40);
    tlb_flush(FLUSH_ALL, 64'd0);
    push_pool(ops_flush, 0, cfg_count(CFG_OPS_FLUSH), 120);
    step(30);
    tlb_flush(FLUSH_ASID, 64'(cfg(CFG_ASID_MAIN)));
    push_pool(ops_flush, 0, cfg_count(CFG_OPS_FLUSH), 120);
    step(30);
    tlb_flush(FLUSH_ASID, 64'(cfg(CFG_ASID_OTHER)));
    push_pool(ops_flush, 0, cfg_count(CFG_OPS_FLUSH), 120);
    step(30);
    tlb_flush(FLUSH_VA, cfg(CFG_FLUSH_VA_VPN) << 12);
    push_pool(ops_flush, 0, cfg_count(CFG_OPS_FLUSH), 120);
    step(30);
    set_asid(16'(cfg(CFG_ASID_OTHER)));
    push_pool(ops_flush, 0, cfg_count(CFG_OPS_FLUSH), 120);
    step(30);
    set_root(36'(cfg(CFG_PT_ROOT_OTHER)));
    push_pool(ops_flush, 0, cfg_count(CFG_OPS_FLUSH), 120);
    step(30);
    tlb_flush(FLUSH_ALL, 64'd0);
    push_pool(ops_flush, 0, cfg_count(CFG_OPS_FLUSH), 120);
    step(30);
    set_asid(16'(cfg(CFG_ASID_MAIN)));
    push_pool(ops_flush, 0, cfg_count(CFG_OPS_FLUSH), 120);
    step(30);
    bm_flush();
    step(30);
    tc_flush();
    push_pool(ops_flush, 0, cfg_count(CFG_OPS_FLUSH), 120);
    drain(40000);
    finish_run();
  endtask

  // Reset of the block alone, twice, with a walk and L2 reads outstanding,
  // then directed cases of reads, fills and probes across a reset
  task automatic run_reset();
    startup();

    // The L1 and the L2 are not reset with the block
    u_l1.kept_at_reset = 1;
    u_fill.kept_at_reset = 1;
    u_walker.delay_min = 150;
    u_walker.delay_max = 200;
    u_l2.delay_min = 150;
    u_l2.delay_max = 200;
    l1_pool(48'(cfg(CFG_FILL_STRESS_BASE)), 4096, 64, 20);
    push_caps(caps_revoke, 0, cfg_count(CFG_CAPS_REVOKE), 0);
    push_pool(ops_flush, 0, cfg_count(CFG_OPS_FLUSH), 300);
    step(300);

    // Offer from now on only transfers whose results need no configuration
    // register: loads on untouched global pages, which walk, and loads of
    // untagged capabilities. Reset while a walk and an L2 read are outstanding.
    u_agu0.clear();
    u_agu1.clear();
    u_l1.cld_queue[0].delete();
    u_l1.cld_queue[1].delete();
    for (int index = 2; index < cfg_count(CFG_OPS_DIRECTED); index++) begin
      if (ops_directed[index][252]) begin
        u_agu1.push(ops_directed[index]);
      end else begin
        u_agu0.push(ops_directed[index]);
      end
    end
    u_l1.cld_push(0, caps_directed[4]);
    u_l1.cld_push(1, caps_directed[5]);
    u_l1.write_back_enabled = 0;
    `WAIT_FOR(config_free_offers() && u_walker.outstanding() && u_l2.outstanding() > 0, 4000,
              "a walk and an L2 read outstanding")
    if (!(u_walker.outstanding() && u_l2.outstanding() > 0)) begin
      check_fail("reset run did not reach a walk and an L2 read outstanding");
    end
    $display("note: reset at cycle %0d with a walk and %0d L2 reads outstanding", cycle, u_l2.outstanding());
    reset_command = 1;
    u_l1.fill_mode = 0;
    u_agu0.push(ops_directed[0]);
    u_agu1.push(ops_directed[1]);
    u_l1.cld_push(0, caps_directed[4]);
    u_l1.cld_push(1, caps_directed[5]);
    u_walker.stale_delay = INIT_CYCLES + 4;
    root_known = 0;
    step(6);
    truth_from_memory();
    u_walker.delay_min = 2;
    u_walker.delay_max = 12;
    u_l2.delay_min = 4;
    u_l2.delay_max = 24;
    reset_command = 0;
    step(100);
    reset_command = 1;
    step(5);
    truth_from_memory();
    reset_command = 0;
    wait_init();
    configure();
    drain(6000);
    if (u_walker.stale_sent == 0 || u_l2.stale_sent == 0) begin
      check_fail($sformatf("stale responses after reset: walker %0d, L2 %0d", u_walker.stale_sent, u_l2.stale_sent));
    end

    // Traffic again
    u_l1.write_back_enabled = 1;
    l1_pool(48'(cfg(CFG_FILL_WORKLOAD_BASE)), 512, 64, 20);
    push_cap_pool(caps_workload, 0, cfg_count(CFG_CAPS_WORKLOAD), 200);
    push_pool(ops_flush, 0, cfg_count(CFG_OPS_FLUSH), 200);
    step(600);
    reset_cases();
    finish_run();
  endtask

  // ==========================================================================
  // Probe taken just before March C-
  // ==========================================================================
  // A probe-free run measures, from the start, the last cycle in which
  // l2_prb_ready is high before March C-. Every further run starts from the
  // same state and offers a probe so that it is taken 1 to 4 cycles before
  // that fall. The probe-free run is repeated last to show that the drain
  // took the same time.
  localparam int PROBE_OWNED_LINES = 3;
  localparam int PROBE_ACK_LIMIT   = 2000;

  task automatic start_bist(bit from_pin);
    if (from_pin) begin
      @(negedge clk);
      bist_start = 1;
      @(negedge clk);
      bist_start = 0;
    end else begin
      reg_write(REG_BIST_CTRL, 64'd1);
    end
  endtask

  // An empty tag cache, then the same dirty tag lines before every run
  task automatic own_probe_lines(logic [37:0] first);
    tc_flush();
    for (int index = 0; index < PROBE_OWNED_LINES; index++) begin
      logic [LINE_W-1:0] line;
      logic [3:0]        tags;
      line = {first + 38'(index), 4'd3};
      u_l1.request(line);
      `WAIT_FOR(u_l1.is_resident(line) && !u_l1.is_pending(line), 4000, "a line of a tag line to own")
      tags = u_l1.lines[line].tags;
      u_l1.store(line, 1, !tags[1]);
      u_l1.evict(line);
      `WAIT_FOR(!u_l1.write_back_waiting(line), 4000, "the write-back into a tag line to own")
    end
    wait_tags_quiet(4000);
    step(32);
  endtask

  // One BIST run; offset 0 offers no probe and measures the fall
  task automatic bist_probe_run(bit from_pin, logic [37:0] first, int offset, longint fall, output longint last_high);
    longint started;
    longint planned;
    bit     running;
    int     waited;

    own_probe_lines(first);
    if (offset > 0 && !u_l2.is_owned(first)) begin
      check_fail($sformatf("tag line %h to probe is not owned before the BIST run", first));
    end
    started = cycle;
    planned = started + fall + 1 - longint'(offset);
    last_high = -1;
    running = 0;
    fork
      start_bist(from_pin);
      begin
        waited = 0;
        while (!(running && bist_done) && waited < 60000) begin
          // Offered after the next edge, taken at the edge after it
          if (offset > 0 && cycle == planned - 1) begin
            u_l2.probe(first);
          end
          @(negedge clk);
          waited++;
          running = running || !bist_done;
          if (l2_prb_ready && !(running && bist_done)) begin
            last_high = cycle - started;
          end
        end
        if (!(running && bist_done)) begin
          check_fail("timed out waiting for bist_done in a probe case");
        end
      end
    join
    if (offset == 0) begin
      return;
    end

    if (u_l2.probe_taken_cycle != planned) begin
      check_fail($sformatf("probe case %0d not set up: probe taken at cycle %0d, planned %0d from the probe-free run",
                           offset, u_l2.probe_taken_cycle, planned));
    end
    waited = 0;
    while (u_l2.probe_busy() && waited < PROBE_ACK_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (u_l2.probe_busy()) begin
      check_fail($sformatf("probe of tag line %h taken at cycle %0d, %0d cycle(s) before l2_prb_ready falls for March C- (last high at cycle %0d in the probe-free run), has no probe acknowledgement (kind 3) %0d cycles after bist_done (Interface, Ownership and probes: the block accepts a probe and answers with a probe acknowledgement)",
                           first, u_l2.probe_taken_cycle, offset, started + fall, PROBE_ACK_LIMIT));
      u_l2.abandon_probe();
    end else begin
      $display("note: probe taken at cycle %0d, %0d cycle(s) before l2_prb_ready falls for March C-, answered at cycle %0d",
               u_l2.probe_taken_cycle, offset, u_l2.probe_ack_cycle);
    end
  endtask

  task automatic bist_probe_before_march(bit from_pin);
    logic [37:0] first;
    longint      fall;
    longint      fall_again;
    longint      unused;
    int          ready_percent;
    int          delay_min;
    int          delay_max;
    int          upd_ready_percent;

    // No traffic, and the L2 and the L1 answer in fixed times
    u_l1.fill_mode = 0;
    u_l1.store_percent = 0;
    u_l1.evict_percent = 0;
    u_l2.probe_percent = 0;
    u_l2.probe_on_grant_percent = 0;
    drain(20000);
    wait_tags_quiet(20000);
    u_l1.evict_all();
    wait_tags_quiet(20000);
    `WAIT_FOR(!u_l2.probe_busy(), 2000, "probes to finish before the probe cases")
    ready_percent = u_l2.ready_percent;
    delay_min = u_l2.delay_min;
    delay_max = u_l2.delay_max;
    upd_ready_percent = u_l1.upd_ready_percent;
    u_l2.ready_percent = 100;
    u_l2.delay_min = 8;
    u_l2.delay_max = 8;
    u_l1.upd_ready_percent = 100;

    first = 38'(cfg(CFG_FILL_TAGS_BASE) >> 10) + 38'h40;
    bist_probe_run(from_pin, first, 0, 0, fall);
    if (fall < 0) begin
      check_fail("l2_prb_ready never high during the probe-free BIST run");
    end
    $display("note: l2_prb_ready last high %0d cycles after the BIST start", fall);
    for (int offset = 1; offset <= 4; offset++) begin
      bist_probe_run(from_pin, first, offset, fall, unused);
    end
    bist_probe_run(from_pin, first, 0, 0, fall_again);
    if (fall_again != fall) begin
      check_fail($sformatf("probe-free BIST run repeated: l2_prb_ready last high after %0d cycles, first %0d", fall_again, fall));
    end

    u_l2.ready_percent = ready_percent;
    u_l2.delay_min = delay_min;
    u_l2.delay_max = delay_max;
    u_l1.upd_ready_percent = upd_ready_percent;
  endtask

  // ==========================================================================
  // Reset of the block alone: tag-line reads, fills and probes across it
  // ==========================================================================
  // The L2 and the L1 are not reset with the block. Each case below holds a
  // transfer of theirs across the reset and checks its outcome after the
  // walk. The tag lines are clean, so the tags in memory are the truth.
  logic [37:0] fresh_tag_line;

  function automatic logic [37:0] next_tag_line();
    fresh_tag_line = fresh_tag_line + 38'd1;
    return fresh_tag_line;
  endfunction

  // Reset for 'length' cycles from the next edge. TAG_BASE keeps its value through the reset, and the configuration is
  // written 40 cycles after the walk, so that the requests owed from before
  // the reset leave before it.
  task automatic block_reset(int length);
    reset_command = 1;
    step(length);
    truth_from_memory();
    reset_command = 0;
    wait_init();
    step(40);
    configure();
  endtask

  // Each line whose fill-tag message said pending gets an update with the
  // tags of memory (Interface, Tag lanes; Specification, Reset and
  // initialization). A line that gets none is given up after the check.
  task automatic expect_updates(ref logic [LINE_W-1:0] waiting [$], input longint since, input int limit,
                                input string setting);
    int waited;
    int missing;
    waited = 0;
    do begin
      missing = 0;
      foreach (waiting[index]) begin
        if (!u_l1.updated_since(waiting[index], since)) begin
          missing++;
        end
      end
      if (missing > 0) begin
        step(1);
        waited++;
      end
    end while (missing > 0 && waited < limit);
    foreach (waiting[index]) begin
      logic [LINE_W-1:0] line;
      line = waiting[index];
      if (!u_l1.updated_since(line, since)) begin
        check_fail($sformatf("Interface, Tag lanes: line %h, reported pending, got no update in the reset, the walk and %0d cycles after the configuration (%s)",
                             line, limit, setting));
        u_l1.abandon(line);
      end else if (u_l1.last_update_tags[line] != truth_tags(line)) begin
        check_fail($sformatf("Specification, Reset and initialization: update of line %h carried tags %b, the tag table in memory holds %b (%s)",
                             line, u_l1.last_update_tags[line], truth_tags(line), setting));
      end
    end
  endtask

  // Lines of the case leave the L1, clean, and the block goes quiet
  task automatic release_lines(logic [LINE_W-1:0] used [$]);
    foreach (used[index]) begin
      if (u_l1.is_requested(used[index])) begin
        u_l1.abandon(used[index]);
      end
      if (u_l1.is_resident(used[index]) && !u_l1.is_pending(used[index])) begin
        u_l1.evict(used[index]);
      end
    end
    u_l1.unpin_all();
    wait_tags_quiet(4000);
    `WAIT_FOR(u_l2.outstanding() == 0, 4000, "L2 reads to finish after a reset case")
  endtask

  // A tag-line read outstanding at the reset is answered after the walk,
  // while a new read of another tag line, with the same id, waits in the
  // block for l2_idle. The old fill must be dropped (Specification, L2 port;
  // Interface, Requests that meet), so the new line's update follows the
  // L2's answer to the new read and carries that tag line's tags.
  task automatic reset_stale_fill();
    for (int length = 8; length <= 12; length++) begin
      logic [37:0]          old_tag_line;
      logic [37:0]          new_tag_line;
      logic [LINE_W-1:0]    old_line;
      logic [LINE_W-1:0]    new_line;
      logic [GRANULE_W-1:0] new_beat;
      logic [LINE_W-1:0]    waiting [$];
      longint               released;
      longint               walk_done;
      int                   waited;
      string                setting;

      old_tag_line = next_tag_line();
      new_tag_line = next_tag_line();
      old_line = {old_tag_line, 4'd5};
      new_line = {new_tag_line, 4'd9};
      new_beat = u_l2.line_beat(new_tag_line);
      setting = $sformatf("stale fill, reset %0d cycles", length);

      // The old read, first in an empty tracker, held at the L2
      u_l2.slow_beat = u_l2.line_beat(old_tag_line);
      u_l2.slow_delay = 100000;
      u_l2.slow_taken = 0;
      u_l1.request(old_line);
      `WAIT_FOR(u_l2.slow_taken > 0 && u_l1.is_pending(old_line), 2000, "the tag-line read before the reset")
      u_l2.slow_delay = 0;
      u_l2.hold_stale = 1;
      block_reset(length);
      walk_done = cycle;

      // The new read waits in the block, since l2_idle is low
      u_l1.request(new_line);
      `WAIT_FOR(u_l1.is_resident(new_line), 2000, "the new line's fill-tag message")
      step(8);
      $display("note: %s: old read id %h, new line pending %0d, new tag line read at the L2 %0d, stale answers held %0d",
               setting, u_l2.slow_id, u_l1.is_pending(new_line), u_l2.reads_at(new_beat), u_l2.stale_outstanding());
      released = cycle;
      u_l2.release_stale();

      // The new line's update follows the L2's answer to its own read
      waited = 0;
      while (u_l1.is_pending(new_line) && waited < 2000) begin
        step(1);
        waited++;
        if (!u_l1.is_pending(new_line) && u_l2.fresh_fills_at(new_beat) == 0) begin
          check_fail($sformatf("Specification, L2 port: update of line %h left before the L2 answered the read of its tag line, so a fill of a read from before the reset was taken (%s)",
                               new_line, setting));
        end
      end
      if (u_l1.updated_since(new_line, released) && u_l1.last_update_tags[new_line] != truth_tags(new_line)) begin
        check_fail($sformatf("Interface, Requests that meet, reset of the block alone: update of line %h carried tags %b, its tag line holds %b; an old response was not dropped (%s)",
                             new_line, u_l1.last_update_tags[new_line], truth_tags(new_line), setting));
      end

      // The line pending before the reset is updated too
      u_l1.pending_lines(waiting);
      expect_updates(waiting, reset_act_cycle, 2000, setting);
      release_lines({old_line, new_line});
    end
    u_l2.slow_beat = '0;
    u_l2.hold_stale = 0;
  endtask

  // Fills at full rate into the reset: line A on fbi in cycle n - 1, B in
  // cycle n, rst_n low from cycle n + 1. B leaves on fbo in cycle n + 2 and
  // A and B get their fill-tag messages the cycle after they leave (fill
  // driver and L1 model). Earlier lines pending on a tag line whose read is
  // outstanding at the reset, a line whose update waits on the lane, and A
  // or B if pending, get their updates.
  task automatic reset_fill_drain();
    for (int length = 8; length <= 12; length++) begin
      logic [37:0]       present_tag_line;
      logic [37:0]       pending_tag_line;
      logic [LINE_W-1:0] queued_line;
      int                upd_ready_percent;
      logic [LINE_W-1:0] line_a;
      logic [LINE_W-1:0] line_b;
      logic [LINE_W-1:0] waiting [$];
      logic              previous_valid;
      logic [LINE_W-1:0] previous_line;
      bit                back_to_back;
      longint            sent_cycle;
      longint            walk_done;
      int                reads_at_reset;
      string             setting;

      if (length % 2 == 0) begin
        setting = $sformatf("fills into the reset, reset %0d cycles, A a hit", length);
      end else begin
        setting = $sformatf("fills into the reset, reset %0d cycles, A a miss", length);
      end

      // A's tag line present in even rounds
      u_l2.delay_min = 4;
      u_l2.delay_max = 24;
      present_tag_line = next_tag_line();
      u_l1.request({present_tag_line, 4'd0});
      `WAIT_FOR(u_l1.is_resident({present_tag_line, 4'd0}) && !u_l1.is_pending({present_tag_line, 4'd0}), 2000,
                "the line of A's tag line")

      // A line whose update waits on the lane until after the reset
      upd_ready_percent = u_l1.upd_ready_percent;
      u_l1.upd_ready_percent = 0;
      queued_line = {next_tag_line(), 4'd7};
      u_l1.request(queued_line);
      `WAIT_FOR(l1t_upd_valid && l1t_upd_line == queued_line, 2000, "an update held on the lane")

      // Two lines pending on one tag line, whose read outlasts the reset
      u_l2.delay_min = 300;
      u_l2.delay_max = 400;
      pending_tag_line = next_tag_line();
      u_l1.request({pending_tag_line, 4'd1});
      u_l1.request({pending_tag_line, 4'd2});
      `WAIT_FOR(u_l1.is_pending({pending_tag_line, 4'd1}) && u_l1.is_pending({pending_tag_line, 4'd2}), 2000,
                "the two pending lines")
      u_l2.delay_min = 4;
      u_l2.delay_max = 24;

      // A and B back to back, then the reset
      line_a = length % 2 == 0 ? {present_tag_line, 4'd3} : {next_tag_line(), 4'd3};
      line_b = {next_tag_line(), 4'd4};
      u_l1.request(line_a);
      u_l1.request(line_b);
      previous_valid = 0;
      previous_line = '0;
      back_to_back = 0;
      for (int waited = 0; waited < 64; waited++) begin
        @(negedge clk);
        if (fbi_valid && fbi_data[553:512] == line_b) begin
          back_to_back = previous_valid && previous_line == line_a;
          break;
        end
        previous_valid = fbi_valid;
        previous_line = fbi_data[553:512];
      end
      sent_cycle = cycle;
      if (!back_to_back) begin
        check_fail($sformatf("bench: lines %h and %h not sent back to back on fbi (%s)", line_a, line_b, setting));
      end
      reads_at_reset = u_l2.outstanding();
      block_reset(length);
      walk_done = cycle;
      u_l1.upd_ready_percent = upd_ready_percent;
      if (reset_act_cycle != sent_cycle + 1) begin
        check_fail($sformatf("bench: reset acted at cycle %0d, expected %0d (%s)", reset_act_cycle, sent_cycle + 1, setting));
      end
      $display("note: %s: B on fbi at cycle %0d, reset acted at %0d, L2 reads outstanding at the reset %0d",
               setting, sent_cycle, reset_act_cycle, reads_at_reset);

      // Every pending line gets its update
      u_l1.pending_lines(waiting);
      expect_updates(waiting, reset_act_cycle, 2000, setting);
      release_lines({{present_tag_line, 4'd0}, {pending_tag_line, 4'd1}, {pending_tag_line, 4'd2}, queued_line, line_a, line_b});
    end
  endtask

  // A probe taken 0 to 6 edges before the reset acts, with resets of 8 to
  // 12 cycles, is acknowledged after the walk (Interface, Ownership and
  // probes). The cache was discarded, so the acknowledgement is empty. Even
  // rounds probe a tag line that the block holds, odd rounds one that it
  // held before the last reset and that the L2 still counts as its own.
  task automatic reset_probe_sweep();
    localparam int ACK_LIMIT = 1000;
    logic [37:0] spare;
    int          round;
    int          answered;
    longint      first_ack;
    longint      last_ack;
    bit          timed;
    u_l2.keep_probe_at_reset = 1;
    u_l2.ready_percent = 100;
    u_l2.delay_min = 4;
    u_l2.delay_max = 24;
    round = 0;
    answered = 0;
    spare = '0;
    first_ack = 0;
    last_ack = 0;
    timed = 0;
    // The first round takes the probe 16 edges ahead, so it is answered before the reset
    for (int lead = -1; lead <= 6; lead++) begin
      for (int length = 8; length <= (lead < 0 ? 8 : 12); length++) begin
        logic [37:0] held;
        logic [37:0] next_spare;
        logic [37:0] target;
        int          waited;
        string       setting;

        setting = $sformatf("probe taken %0d edges before the reset acts, reset %0d cycles", lead < 0 ? 16 : lead, length);
        held = next_tag_line();
        next_spare = next_tag_line();
        u_l1.request({held, 4'd6});
        u_l1.request({next_spare, 4'd6});
        `WAIT_FOR(u_l1.is_resident({held, 4'd6}) && !u_l1.is_pending({held, 4'd6}) &&
                  u_l1.is_resident({next_spare, 4'd6}) && !u_l1.is_pending({next_spare, 4'd6}), 2000,
                  "the tag lines of a probe round")
        release_lines({{held, 4'd6}, {next_spare, 4'd6}});
        target = round % 2 == 0 ? held : spare;
        spare = next_spare;
        round++;
        `WAIT_FOR(l2_prb_ready && l2_idle && !u_l2.probe_busy(), 200, "the block idle before a probe")

        // The probe is offered at the next edge and taken at the one after
        u_l2.probe(target);
        step(lead < 0 ? 16 : lead);
        block_reset(length);
        waited = 0;
        while (u_l2.probe_busy() && waited < ACK_LIMIT) begin
          step(1);
          waited++;
        end
        if (reset_act_cycle - u_l2.probe_taken_cycle != longint'(lead < 0 ? 16 : lead)) begin
          check_fail($sformatf("bench: probe taken at cycle %0d, reset acted at %0d (%s)", u_l2.probe_taken_cycle,
                               reset_act_cycle, setting));
        end
        if (u_l2.probe_busy()) begin
          check_fail($sformatf("Interface, Ownership and probes: probe of tag line %h taken at cycle %0d not acknowledged %0d cycles after the reset acted, the walk included (%s)",
                               target, u_l2.probe_taken_cycle, cycle - reset_act_cycle, setting));
          u_l2.abandon_probe();
        end else begin
          answered++;
          if (lead >= 0 && (!timed || u_l2.probe_ack_cycle - reset_act_cycle < first_ack)) begin
            first_ack = u_l2.probe_ack_cycle - reset_act_cycle;
          end
          if (lead >= 0 && (!timed || u_l2.probe_ack_cycle - reset_act_cycle > last_ack)) begin
            last_ack = u_l2.probe_ack_cycle - reset_act_cycle;
          end
          timed = timed || lead >= 0;
          if (u_l2.probe_ack_mask != 16'h0000) begin
            check_fail($sformatf("Interface, Ownership and probes: acknowledgement of clean tag line %h carries mask %h, expected empty (%s)",
                                 target, u_l2.probe_ack_mask, setting));
          end
        end
      end
    end
    $display("note: probes across a reset: %0d of %0d acknowledged", answered, round);
    if (timed) begin
      $display("note: probes taken 0 to 6 edges ahead acknowledged %0d to %0d cycles after the reset acted", first_ack, last_ack);
    end
    u_l2.keep_probe_at_reset = 0;
  endtask

  // Lines still pending from the resets in traffic are reported and given up
  // Capability loads at full rate into a reset of the block alone
  // (Interface, Requests that meet): both return paths take a load at each
  // of the four edges before the one that samples rst_n low, so stages R1 to
  // R3 of each path hold a load when the reset acts. Those loads and the
  // queued ones are discarded and get no result: the scoreboard forgets
  // them at the reset, and fails on a result with no load outstanding or
  // out of order. The loads taken after the walk return in order. The loads
  // are untagged, so none needs a bitmap line and none stops in R3.
  localparam int STREAM_LOADS = 300;

  task automatic reset_load_stream(int length);
    cap_record_t record;
    int          bubbles;
    int          full_rate;
    int          waited;
    int          held [2];
    int          accepted [2];
    string       setting;
    setting = $sformatf("load stream, reset %0d cycles", length);
    bubbles = u_l1.cld_bubble_percent;
    u_l1.cld_bubble_percent = 0;
    for (int path = 0; path < 2; path++) begin
      record = caps_directed[4 + path];
      record[CAP_TAG] = 1'b0;
      record[292] = 1'b0;
      record[293] = 1'(path);
      repeat (STREAM_LOADS) begin
        u_l1.cld_push(path, record);
      end
    end

    // Four edges in a row that take a load on both paths
    full_rate = 0;
    waited = 0;
    while (full_rate < 4 && waited < 2000) begin
      step(1);
      waited++;
      if (cld0_valid && cld0_ready && cld1_valid && cld1_ready) begin
        full_rate++;
      end else begin
        full_rate = 0;
      end
    end
    if (full_rate < 4) begin
      check_fail($sformatf("bench: no four edges in a row took a load on both paths (%s)", setting));
    end

    // rst_n falls at the next edge, and the edge after it samples it low
    reset_command = 1;
    step(1);
    for (int path = 0; path < 2; path++) begin
      held[path] = u_score.cap_queue[path].size();
      if (held[path] < 3) begin
        check_fail($sformatf("bench: path %0d held %0d loads without a result when the reset acted, expected 3 or more (%s)",
                             path, held[path], setting));
      end
    end
    step(length - 1);
    truth_from_memory();
    reset_command = 0;
    accepted[0] = u_l1.cld_accepted[0];
    accepted[1] = u_l1.cld_accepted[1];
    wait_init();
    step(40);
    configure();
    drain(6000);
    $display("note: %s: loads without a result when the reset acted %0d and %0d, taken after it %0d and %0d",
             setting, held[0], held[1], u_l1.cld_accepted[0] - accepted[0], u_l1.cld_accepted[1] - accepted[1]);
    u_l1.cld_bubble_percent = bubbles;
  endtask

  task automatic settle_pending(int limit);
    logic [LINE_W-1:0] waiting [$];
    int                waited;
    waited = 0;
    while (!u_l1.tags_quiet() && waited < limit) begin
      step(1);
      waited++;
    end
    u_l1.pending_lines(waiting);
    foreach (waiting[index]) begin
      check_fail($sformatf("Interface, Tag lanes: line %h, reported pending at cycle %0d, got no update by cycle %0d",
                           waiting[index], u_l1.last_report.exists(waiting[index]) ? u_l1.last_report[waiting[index]] : -1,
                           cycle));
      u_l1.abandon(waiting[index]);
    end
  endtask

  task automatic reset_cases();
    // Quiet, with memory holding the truth of every tag line
    u_l1.fill_mode = 0;
    u_l1.store_percent = 0;
    u_l1.evict_percent = 0;
    drain(20000);
    settle_pending(8000);
    wait_tags_quiet(20000);
    u_l1.evict_all();
    wait_tags_quiet(20000);
    tc_flush();
    `WAIT_FOR(u_l2.outstanding() == 0, 4000, "L2 reads to finish before the reset cases")
    u_l2.ready_percent = 100;
    u_l2.delay_min = 4;
    u_l2.delay_max = 24;
    fresh_tag_line = 38'(cfg(CFG_FILL_TAGS_BASE) >> 10) + 38'h400;

    reset_stale_fill();
    reset_fill_drain();
    reset_probe_sweep();
    reset_load_stream(5);
    reset_load_stream(15);
  endtask

  // BIST in mid-traffic, then a revoked load and a translated operation
  task automatic run_bist(bit from_pin);
    int          expected_bit;
    logic [MACRO_COUNT-1:0] expected_fail;
    logic [63:0] value;
    longint      started;
    startup();
    expected_fail = '0;
    if ($value$plusargs("bist_expect_fail=%d", expected_bit)) begin
      expected_fail[expected_bit] = 1'b1;
    end
    l1_pool(48'(cfg(CFG_FILL_WORKLOAD_BASE)), 512, 64, 20);
    u_l1.cld_push(0, caps_directed[0]);
    u_l1.cld_push(1, caps_directed[2]);
    push_ops(ops_flush, 0, 2);
    drain(4000);
    push_cap_pool(caps_workload, 0, cfg_count(CFG_CAPS_WORKLOAD), 300);
    push_pool(ops_flush, 0, cfg_count(CFG_OPS_FLUSH), 300);
    step(150);

    // TLB entries remapped and a bitmap bit flipped while BIST runs, without a flush
    mark_flush(FLUSH_ALL, '0, '0);
    asid_next = asid_now;
    change_window = 1;
    apply_flips(PHASE_BIST_FLIP);
    started = cycle;
    u_score.bist_quiet_violation = 0;
    start_given = 0;
    fork
      begin
        if (from_pin) begin
          @(negedge clk);
          bist_start = 1;
          @(negedge clk);
          bist_start = 0;
        end else begin
          reg_write(REG_BIST_CTRL, 64'd1);
        end
        start_given = 1;
      end
      begin
        step(64);
        u_score.bist_quiet = 1;
      end
    join_none
    `WAIT_FOR(bist_done, 60000, "bist_done")
    u_score.bist_quiet = 0;
    bist_done_cycle = cycle;
    figure_bist_cycles = cycle - started;
    `WAIT_FOR(start_given, 60000, "the BIST start to be acknowledged")
    apply_flush();
    change_window = 0;
    cap_phase = PHASE_BIST_FLIP;
    if (u_score.bist_quiet_violation != 0 && u_score.bist_quiet_violation < bist_done_cycle - 16) begin
      check_fail($sformatf("readies high or fill hold low during BIST at cycle %0d", u_score.bist_quiet_violation));
    end

    // Results, per macro
    if (bist_fail != expected_fail) begin
      check_fail($sformatf("bist_fail %b, expected %b", bist_fail, expected_fail));
    end
    reg_read(REG_BIST_FAIL, value);
    if (value[MACRO_COUNT-1:0] != expected_fail) begin
      check_fail($sformatf("REG_BIST_FAIL %h, expected %h", value, expected_fail));
    end
    reg_read(REG_STATUS, value);
    if (value[2] || !value[3] || value[4] != (expected_fail == '0)) begin
      check_fail($sformatf("REG_STATUS %h after BIST: busy %0d done %0d pass %0d", value, value[2], value[3], value[4]));
    end
    reg_read(REG_BIST_CTRL, value);
    if (value[0] || !value[1] || value[2] != (expected_fail == '0)) begin
      check_fail($sformatf("REG_BIST_CTRL %h after BIST", value));
    end

    // A revoked capability and a translated operation after BIST
    drain(8000);
    u_l1.cld_push(0, caps_directed[1]);
    u_l1.cld_push(1, caps_directed[3]);
    push_ops(ops_flush, 0, 2);
    drain(4000);
    push_cap_pool(caps_workload, 0, cfg_count(CFG_CAPS_WORKLOAD), 100);
    push_pool(ops_flush, 0, cfg_count(CFG_OPS_FLUSH), 100);
    step(300);
    bist_probe_before_march(from_pin);
    if (!from_pin) begin
      sweep_start_cases();
    end
    finish_run();
    $display("FIGURE bist_cycles %0d", figure_bist_cycles);
  endtask

  // ==========================================================================
  // Sweep started during BIST or an initialization walk
  // ==========================================================================
  // Each case sweeps 80 to 240 granules of its own quarter of the sweep
  // data. Capability stores first set the tags of two revoked granules, so
  // the tag cache holds dirty lines of the range at the start. Cases A, B
  // and C start a BIST run on the pin in cycle n and write SWEEP_CTRL at a
  // cycle drawn from the seed. Case A writes from n + 30 to n + 1,950,
  // while the run drains and writes back the tag cache. Case B writes 4 to
  // 5,100 cycles after l2_prb_ready falls for March C-. Case C writes 4 to
  // 236 cycles into the walk that follows, which starts 5,122 cycles after
  // that fall. Case D flushes the tag cache, resets the block alone for 5
  // to 15 cycles and writes the configuration, the range and SWEEP_CTRL
  // during the walk that follows the reset. STATUS is read just before and
  // just after the write, and the bits of the walk and of BIST busy place
  // the write in the phase of its case. The sweep must run after the
  // release, SWEEP_CTRL must read busy until the L1 has taken the last
  // clear and keep the previous count until then, and after TC_FLUSH the
  // tag table in memory must hold every clear.
  logic [63:0]          sweep_clears_taken [logic [37:0]];
  longint               sweep_bist_done;
  longint               sweep_bist_probe_last;
  bit                   sweep_bist_watching;
  logic [GRANULE_W-1:0] sweep_first;
  logic [GRANULE_W-1:0] sweep_stop;
  int                   sweep_expected;
  int                   sweep_previous;
  string                sweep_setting;

  initial begin
    sweep_bist_done = -1;
    sweep_bist_probe_last = -1;
    sweep_bist_watching = 0;
    sweep_previous = 0;
  end

  // Clears taken by the L1, per tag line
  always @(posedge clk) begin
    if (l1t_upd_valid && l1t_upd_ready && l1t_upd_clear) begin
      logic [37:0] tag_line;
      logic [63:0] taken;
      tag_line = 38'(l1t_upd_line >> 4);
      taken = sweep_clears_taken.exists(tag_line) ? sweep_clears_taken[tag_line] : '0;
      taken[l1t_upd_line[3:0] * 4 +: 4] = taken[l1t_upd_line[3:0] * 4 +: 4] | l1t_upd_tags;
      sweep_clears_taken[tag_line] = taken;
    end
  end

  function automatic logic [63:0] granule_mask(logic [37:0] index, logic [GRANULE_W-1:0] first, logic [GRANULE_W-1:0] stop);
    logic [63:0] mask;
    for (int granule = 0; granule < 64; granule++) begin
      logic [GRANULE_W-1:0] address;
      address = {index, 6'(granule)};
      mask[granule] = address >= first && address < stop;
    end
    return mask;
  endfunction

  // The run is watched every cycle until bist_done. l2_prb_ready is low from
  // March C- to the end of the walk, so its last high cycle dates March C-.
  task automatic watch_sweep_bist();
    bit running;
    int waited;
    running = 0;
    waited = 0;
    sweep_bist_done = -1;
    sweep_bist_probe_last = -1;
    while (!(running && bist_done) && waited < 60000) begin
      @(negedge clk);
      waited++;
      running = running || !bist_done;
      if (waited == 64) begin
        u_score.bist_quiet = 1;
      end
      if (l2_prb_ready && !(running && bist_done)) begin
        sweep_bist_probe_last = cycle;
      end
    end
    u_score.bist_quiet = 0;
    if (running && bist_done) begin
      sweep_bist_done = cycle;
    end else begin
      check_fail("timed out waiting for bist_done in a sweep-start case");
    end
    sweep_bist_watching = 0;
  endtask

  // Range in quarter 'part' of the sweep data, written back from the L1
  task automatic sweep_case_range(int part);
    int length;
    int stored;

    length = $urandom_range(240, 80);
    sweep_first = GRANULE_W'(cfg(CFG_SWEEP_START) >> 4) + GRANULE_W'(part * 256) + GRANULE_W'($urandom_range(256 - length));
    sweep_stop = sweep_first + GRANULE_W'(length);
    sweep_setting = $sformatf("granules %h to %h", sweep_first, sweep_stop);

    // Two revoked untagged granules get their tags by capability stores
    stored = 0;
    for (logic [GRANULE_W-1:0] granule = sweep_first; granule < sweep_stop && stored < 2; granule++) begin
      logic [63:0] revoked;
      logic [63:0] tags;
      revoked = revoked_line(38'(granule >> 6));
      tags = truth_line(38'(granule >> 6));
      if (revoked[granule[5:0]] && !tags[granule[5:0]]) begin
        set_tag_by_store(38'(granule >> 6), int'(granule[5:0]));
        stored++;
      end
    end

    // Software writes the range back from the L1 before the start
    for (logic [37:0] index = 38'(sweep_first >> 6); index <= 38'((sweep_stop - 1) >> 6); index++) begin
      `WAIT_FOR(u_l1.tag_line_absent(index), 4000, "the L1 to write back the range")
    end
    wait_tags_quiet(4000);

    sweep_expected = 0;
    for (logic [37:0] index = 38'(sweep_first >> 6); index <= 38'((sweep_stop - 1) >> 6); index++) begin
      sweep_expected += $countones(truth_line(index) & revoked_line(index) & granule_mask(index, sweep_first, sweep_stop));
    end
    if (stored < 2 || sweep_expected == 0) begin
      check_fail($sformatf("sweep-start case not set up: %0d tags stored, %0d revoked tagged granules (%s)", stored, sweep_expected, sweep_setting));
    end
    sweep_clears_taken.delete();
  endtask

  task automatic sweep_case_bounds();
    reg_write(REG_SWEEP_START, 64'({sweep_first, 4'd0}));
    reg_write(REG_SWEEP_END, 64'({sweep_stop, 4'd0}));
    reg_expect(REG_SWEEP_START, 64'hffff_ffff_ffff, 64'({sweep_first, 4'd0}));
    reg_expect(REG_SWEEP_END, 64'hffff_ffff_ffff, 64'({sweep_stop, 4'd0}));
  endtask

  // STATUS, the start and STATUS again, back to back. Bit 0 reads 1 only
  // in a walk and bit 2 only during a BIST run, so the two reads place
  // the write.
  task automatic sweep_case_start(bit in_walk, bit in_bist, output longint written, output longint acknowledged);
    logic [63:0] status_before;
    logic [63:0] status_after;

    reg_read(REG_STATUS, status_before);
    sweep_active = 1;
    written = cycle + 1;
    reg_write(REG_SWEEP_CTRL, 64'd1);
    acknowledged = cycle;
    reg_read(REG_STATUS, status_after);
    if (!status_after[1]) begin
      check_fail($sformatf("Specification, Registers: STATUS %h reads sweep busy 0 at cycle %0d, after a sweep start at cycle %0d (%s)",
                           status_after, cycle, written, sweep_setting));
    end

    // The write fell in the phase of its case
    if (in_walk && !(status_before[0] && status_after[0])) begin
      check_fail($sformatf("sweep-start case not set up: STATUS %h before and %h after the write at cycle %0d, expected initialization busy in both (%s)",
                           status_before, status_after, written, sweep_setting));
    end
    if (!in_walk && status_after[0]) begin
      check_fail($sformatf("sweep-start case not set up: STATUS %h after the write at cycle %0d, expected initialization busy 0 (%s)",
                           status_after, written, sweep_setting));
    end
    if (status_before[2] != in_bist || status_after[2] != in_bist) begin
      check_fail($sformatf("sweep-start case not set up: STATUS %h before and %h after the write at cycle %0d, expected BIST busy %0d in both (%s)",
                           status_before, status_after, written, in_bist, sweep_setting));
    end
  endtask

  // Busy from the write until the L1 has taken the last clear. The block
  // is released at bist_done, or after a reset when l2_prb_ready rises.
  task automatic sweep_case_finish(bit after_reset, longint started, longint written, output longint read_cycle, output int reads,
                                   output logic [63:0] control);
    int  missing;
    bit  released;
    bit  count_failed;

    reads = 0;
    count_failed = 0;
    do begin
      reg_read(REG_SWEEP_CTRL, control);
      read_cycle = cycle;
      reads++;
      released = after_reset ? l2_prb_ready : bist_done;

      // The count read in this cycle was set at the last edge, before the release
      if (control[0] && !released && int'(control[63:32]) != sweep_previous && !count_failed) begin
        check_fail($sformatf("Specification, Registers: SWEEP_CTRL reads count %0d at cycle %0d before the release, expected the previous count %0d (bits 63:32 keep the previous sweep's count until it begins) (%s)",
                             control[63:32], read_cycle, sweep_previous, sweep_setting));
        count_failed = 1;
      end
    end while (control[0] && read_cycle < started + 60000);

    // The status read in this cycle was set at the last edge
    if (control[0]) begin
      check_fail($sformatf("sweep still busy %0d cycles after the case began (%s)", read_cycle - started, sweep_setting));
    end else begin
      missing = 0;
      for (logic [37:0] index = 38'(sweep_first >> 6); index <= 38'((sweep_stop - 1) >> 6); index++) begin
        logic [63:0] taken;
        taken = sweep_clears_taken.exists(index) ? sweep_clears_taken[index] : '0;
        missing += $countones(truth_line(index) & revoked_line(index) & granule_mask(index, sweep_first, sweep_stop) & ~taken);
      end
      if (!released && !after_reset) begin
        check_fail($sformatf("Specification, Sweep: SWEEP_CTRL reads busy 0 at cycle %0d, %0d cycles after the BIST start and before bist_done, for a sweep started at cycle %0d (the start runs after the release) (%s)",
                             read_cycle, read_cycle - started, written, sweep_setting));
      end
      if (!released && after_reset) begin
        check_fail($sformatf("Interface, Requests that meet: SWEEP_CTRL reads busy 0 at cycle %0d, %0d cycles after the reset and before l2_prb_ready rose at the release, for a sweep started at cycle %0d in the walk (the start runs after the release) (%s)",
                             read_cycle, read_cycle - started, written, sweep_setting));
      end
      if (missing != 0) begin
        check_fail($sformatf("Interface, Requests that meet: SWEEP_CTRL reads busy 0 at cycle %0d before the L1 has taken the clears of %0d of %0d revoked tagged granules (completion is reported after the L1 has taken the last clear) (%s)",
                             read_cycle, missing, sweep_expected, sweep_setting));
      end
      if (int'(control[63:32]) != sweep_expected) begin
        check_fail($sformatf("Specification, Sweep: sweep started during the BIST run or the walk cleared %0d tags, expected %0d (%s)",
                             control[63:32], sweep_expected, sweep_setting));
      end
    end
    sweep_previous = int'(control[63:32]);
  endtask

  // Tag table in memory after TC_FLUSH
  task automatic sweep_case_memory();
    tc_flush();
    for (logic [37:0] index = 38'(sweep_first >> 6); index <= 38'((sweep_stop - 1) >> 6); index++) begin
      logic [63:0] cleared;
      logic [63:0] expected;
      cleared = revoked_line(index) & granule_mask(index, sweep_first, sweep_stop);
      expected = truth_line(index) & ~cleared;
      if (memory_line(index) != expected) begin
        check_fail($sformatf("Interface, Requests that meet: tag line %h in memory %h after TC_FLUSH, expected %h, revoked tags left %h, other tags changed %h (every tag the sweep clears reaches the tag table) (%s)",
                             index, memory_line(index), expected, memory_line(index) & cleared,
                             (memory_line(index) ^ truth_line(index)) & ~cleared, sweep_setting));
      end
      tag_truth[index] = expected;
    end
    void'(compare_tag_table());
    sweep_active = 0;
  endtask

  // Part 0 writes in the drain, 1 in March C-, 2 in the walk after it
  task automatic sweep_bist_case(string name, int part, int earliest, int latest);
    logic [63:0] control;
    logic [63:0] value;
    int          offset;
    int          reads;
    longint      started;
    longint      fall;
    longint      written;
    longint      acknowledged;
    longint      read_cycle;

    sweep_case_range(part);
    offset = $urandom_range(latest, earliest);
    if (part == 0) begin
      sweep_setting = $sformatf("case %s, %s, SWEEP_CTRL written %0d cycles after the BIST start", name, sweep_setting, offset);
    end else if (part == 1) begin
      sweep_setting = $sformatf("case %s, %s, SWEEP_CTRL written %0d cycles after l2_prb_ready fell", name, sweep_setting, offset);
    end else begin
      sweep_setting = $sformatf("case %s, %s, SWEEP_CTRL written %0d cycles into the walk", name, sweep_setting, offset);
    end
    sweep_case_bounds();
    u_score.bist_quiet_violation = 0;

    // Pin start in cycle n
    @(negedge clk);
    bist_start = 1;
    started = cycle;
    sweep_bist_watching = 1;
    fork
      watch_sweep_bist();
    join_none
    @(negedge clk);
    bist_start = 0;

    // Case A counts from the start, B and C from the fall of l2_prb_ready.
    // The walk begins 5,122 cycles after the fall.
    fall = -1;
    if (part != 0) begin
      `WAIT_FOR(!l2_prb_ready, 4000, "l2_prb_ready to fall for March C-")
      fall = cycle;
    end
    if (part == 0) begin
      step(int'(started + offset - 4 - cycle));
    end else if (part == 1) begin
      step(int'(fall + offset - 4 - cycle));
    end else begin
      step(int'(fall + 5122 + offset - 4 - cycle));
    end
    sweep_case_start(part == 2, 1, written, acknowledged);
    sweep_case_finish(0, started, written, read_cycle, reads, control);
    `WAIT_FOR(!sweep_bist_watching, 60000, "the BIST run of a sweep-start case to end")
    $display("note: case %s: BIST started at cycle %0d, SWEEP_CTRL write at cycle %0d (n + %0d) acknowledged at %0d, l2_prb_ready last high at n + %0d, bist_done at n + %0d",
             name, started, written, written - started, acknowledged, sweep_bist_probe_last - started, sweep_bist_done - started);
    $display("note: case %s: busy 0 read at cycle %0d (n + %0d) after %0d reads, %0d tags cleared, expected %0d, range %0d granules",
             name, read_cycle, read_cycle - started, reads, control[63:32], sweep_expected, sweep_stop - sweep_first);

    // The write fell in the phase of its case
    if (part == 0 && written > sweep_bist_probe_last) begin
      check_fail($sformatf("sweep-start case not set up: write at cycle %0d, after March C- began (l2_prb_ready last high at %0d) (%s)",
                           written, sweep_bist_probe_last, sweep_setting));
    end
    if (part != 0 && (fall != sweep_bist_probe_last + 1 || written <= fall || sweep_bist_done < 0 || acknowledged >= sweep_bist_done)) begin
      check_fail($sformatf("sweep-start case not set up: write at cycle %0d, acknowledged at %0d, outside March C- and the walk (l2_prb_ready fell at %0d, last high at %0d, bist_done at %0d) (%s)",
                           written, acknowledged, fall, sweep_bist_probe_last, sweep_bist_done, sweep_setting));
    end

    // BIST passes and the block stayed quiet
    if (u_score.bist_quiet_violation != 0 && u_score.bist_quiet_violation < sweep_bist_done - 16) begin
      check_fail($sformatf("readies high or fill hold low during BIST at cycle %0d (%s)", u_score.bist_quiet_violation, sweep_setting));
    end
    if (bist_fail != '0) begin
      check_fail($sformatf("bist_fail %b, expected 0 (%s)", bist_fail, sweep_setting));
    end
    reg_read(REG_BIST_CTRL, value);
    if (value[0] || !value[1] || !value[2]) begin
      check_fail($sformatf("REG_BIST_CTRL %h after BIST (%s)", value, sweep_setting));
    end
    sweep_case_memory();
  endtask

  // Case D. The reset discards the tag cache, so the range is flushed
  // first and the tag table in memory holds its truth. The configuration
  // registers reset to zero, and those that the sweep reads are written in
  // the walk. ASID and PT_ROOT drain, so they are acknowledged only after
  // the walk and are written once the sweep has completed.
  task automatic sweep_reset_case();
    logic [63:0] control;
    int          length;
    int          offset;
    int          reads;
    int          stale;
    longint      started;
    longint      written;
    longint      acknowledged;
    longint      read_cycle;

    sweep_case_range(3);
    length = $urandom_range(15, 5);
    offset = $urandom_range(236, 60);
    sweep_setting = $sformatf("case D, %s, reset %0d cycles, SWEEP_CTRL written %0d cycles into the walk", sweep_setting, length, offset);

    // Tag lines of the range clean before the reset
    tc_flush();
    `WAIT_FOR(u_l2.outstanding() == 0 && !u_l2.probe_busy(), 4000, "L2 reads and probes to finish before the reset")
    stale = 0;
    for (logic [37:0] index = 38'(sweep_first >> 6); index <= 38'((sweep_stop - 1) >> 6); index++) begin
      stale += memory_line(index) != truth_line(index);
    end
    if (stale != 0) begin
      check_fail($sformatf("sweep-start case not set up: %0d tag lines of the range differ in memory after TC_FLUSH (%s)", stale, sweep_setting));
    end

    // Reset of the block alone; the L1 and the L2 keep their state
    u_l1.kept_at_reset = 1;
    u_fill.kept_at_reset = 1;
    reset_command = 1;
    step(length);
    truth_from_memory();
    reset_command = 0;
    started = cycle + 1;

    // Configuration for the sweep, then the range, in the walk
    reg_write(REG_BITMAP_BASE, cfg(CFG_BITMAP_BASE));
    reg_write(REG_REGION_BASE, cfg(CFG_REGION_BASE));
    reg_write(REG_REGION_SIZE, cfg(CFG_REGION_SIZE));
    sweep_case_bounds();
    if (cycle + 4 > started + offset) begin
      check_fail($sformatf("sweep-start case not set up: configuration written by cycle %0d, after the drawn start (%s)", cycle, sweep_setting));
    end

    // The start in the walk
    step(int'(started + offset - 4 - cycle));
    sweep_previous = 0;
    sweep_case_start(1, 0, written, acknowledged);
    sweep_case_finish(1, started, written, read_cycle, reads, control);
    $display("note: case D: reset of %0d cycles released at cycle %0d, SWEEP_CTRL write at cycle %0d (n + %0d) acknowledged at %0d",
             length, started, written, written - started, acknowledged);
    $display("note: case D: busy 0 read at cycle %0d (n + %0d) after %0d reads, %0d tags cleared, expected %0d, range %0d granules",
             read_cycle, read_cycle - started, reads, control[63:32], sweep_expected, sweep_stop - sweep_first);

    // The rest of the configuration
    configure();
    u_l1.kept_at_reset = 0;
    u_fill.kept_at_reset = 0;
    sweep_case_memory();
  endtask

  // Cases A to D on disjoint ranges, at the end of test=bist_reg
  task automatic sweep_start_cases();
    u_l1.upd_ready_percent = 50;
    sweep_bist_case("A", 0, 30, 1950);
    sweep_bist_case("B", 1, 4, 5100);
    sweep_bist_case("C", 2, 4, 236);
    sweep_reset_case();
  endtask

  // Fills at a 1 KB stride, missing the tag cache every cycle
  task automatic run_fill_stress();
    int sent_before;
    startup();
    u_l2.ready_percent = 100;
    u_l2.delay_min = 16;
    u_l2.delay_max = 32;
    u_l1.fill_mode = 2;
    u_l1.pool_base = 48'(cfg(CFG_FILL_STRESS_BASE));
    u_l1.stride_next = 0;
    u_l1.max_requests = 64;
    u_l1.request_percent = 100;
    u_l1.capacity = 256;
    u_l1.upd_ready_percent = 100;
    step(300);
    sent_before = u_fill.sent;
    step(3000);
    $display("FIGURE fill_rate_lines_per_cycle %0.3f", real'(u_fill.sent - sent_before) / 3000.0);
    u_l1.fill_mode = 0;
    wait_tags_quiet(20000);

    u_l1.fill_mode = 2;
    u_l1.store_percent = 100;
    step(300);
    sent_before = u_fill.sent;
    step(3000);
    $display("FIGURE fill_rate_wb_lines_per_cycle %0.3f", real'(u_fill.sent - sent_before) / 3000.0);
    $display("note: write-backs %0d, write-back stall cycles %0d", u_l1.write_backs, u_l1.wb_stall_cycles);

    // Test mode: the fill-bus data stages load every cycle. The block's
    // function is not defined with every clock gate open, so test_mode rises
    // only while the block is idle. The L1 going quiet is not enough, because
    // the tag cache may still hold a write-back that it has taken. The
    // traffic stops, a tag-cache flush is acknowledged only once the cache
    // and the L2 port have drained, and only idle beats cross the fill bus.
    u_l1.store_percent = 0;
    u_l1.fill_mode = 0;
    wait_tags_quiet(20000);
    tc_flush();
    expect_fill_hold_released("the tag-cache flush before test mode");
    `WAIT_FOR(u_l2.outstanding() == 0, 4000, "L2 reads to finish before test mode")
    u_fill.idle_noise = 1;
    test_mode = 1;
    step(300);
    test_mode = 0;
    u_fill.idle_noise = 0;
    step(4);
    finish_run();
  endtask

  // Every source at once, with a flush, a write back and invalidate, a
  // bitmap flush and a sweep in the middle
  task automatic run_mixed();
    logic [63:0] control;
    int          expected_cleared;
    int          polls;
    startup();
    u_walker.spurious_per_mille = 10;
    u_walker.delay_max = 30;
    u_walker.ready_percent = 60;
    u_l2.ready_percent = 70;
    u_l2.delay_max = 40;
    l1_pool(48'(cfg(CFG_FILL_TAGS_BASE) + 48'h10_0000), 256, 48, 15);
    u_l1.evict_percent = 3;
    u_l1.upd_ready_percent = 70;
    u_l2.probe_percent = 3;
    u_l2.probe_on_grant_percent = 10;
    u_agu0.bubble_percent = 10;
    u_l1.cld_bubble_percent = 10;
    push_pool(ops_translate, 0, cfg_count(CFG_OPS_TRANSLATE), 300);
    push_caps(caps_revoke, 0, 300, 0);
    step(300);
    tlb_flush(FLUSH_VA, cfg(CFG_FLUSH_VA_VPN) << 12);
    push_pool(ops_flush, 0, cfg_count(CFG_OPS_FLUSH), 200);
    step(200);
    tc_flush();
    step(100);
    bm_flush();

    expected_cleared = 0;
    for (logic [37:0] index = 38'(cfg(CFG_SWEEP_START) >> 10); index < 38'(cfg(CFG_SWEEP_END) >> 10); index++) begin
      expected_cleared += $countones(truth_line(index) & revoked_line(index));
    end
    reg_write(REG_SWEEP_START, cfg(CFG_SWEEP_START));
    reg_write(REG_SWEEP_END, cfg(CFG_SWEEP_END));
    sweep_active = 1;
    reg_write(REG_SWEEP_CTRL, 64'd1);
    push_pool(ops_workload, cfg_count(CFG_OPS_WORKLOAD_WARM), cfg_count(CFG_OPS_WORKLOAD) - cfg_count(CFG_OPS_WORKLOAD_WARM), 200);
    push_caps(caps_revoke, 300, 300, 0);
    polls = 0;
    do begin
      step(16);
      reg_read(REG_SWEEP_CTRL, control);
      polls++;
    end while (control[0] && polls < 4000);
    if (control[0] || int'(control[63:32]) != expected_cleared) begin
      check_fail($sformatf("sweep busy %0d, cleared %0d tags, expected %0d", control[0], control[63:32], expected_cleared));
    end
    step(64);
    truth_apply_sweep();
    sweep_active = 0;
    u_agu0.bubble_percent = 0;
    u_l1.cld_bubble_percent = 0;
    drain(40000);
    finish_run();
  endtask

  initial begin
    error_count = 0;
    load_cases();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("max_cycles=%d", max_cycles)) begin
      max_cycles = 150000;
    end
    $display("run %s, clock %0.3f ns", test_name, period_ns);
    case (test_name)
      "workload":    run_workload();
      "translate":   run_translate();
      "bounds":      run_bounds();
      "revoke":      run_revoke();
      "tags":        run_tags();
      "sweep":       run_sweep();
      "flush":       run_flush();
      "reset":       run_reset();
      "bist_reg":    run_bist(0);
      "bist_pin":    run_bist(1);
      "fill_stress": run_fill_stress();
      "mixed":       run_mixed();
      default:       check_fail({"unknown test ", test_name});
    endcase
    end_run();
  end

endmodule
