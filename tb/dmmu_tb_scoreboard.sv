// ============================================================================
// dmmu_tb_scoreboard.sv  Expected results, order, latency and port rules
// ============================================================================

module dmmu_tb_scoreboard
  import dmmu_pkg::*;
  import dmmu_tb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Operations, as accepted
  input  logic                agu0_valid,
  input  logic                agu0_ready,
  input  logic [1:0]          agu0_kind,
  input  logic [2:0]          agu0_size,
  input  logic                agu0_user,
  input  logic [OP_ID_W-1:0]  agu0_id,
  input  logic [128:0]        agu0_cap,
  input  logic [63:0]         agu0_addr,
  input  op_record_t          agu0_head,
  input  logic                agu1_valid,
  input  logic                agu1_ready,
  input  logic [1:0]          agu1_kind,
  input  logic [2:0]          agu1_size,
  input  logic                agu1_user,
  input  logic [OP_ID_W-1:0]  agu1_id,
  input  logic [128:0]        agu1_cap,
  input  logic [63:0]         agu1_addr,
  input  op_record_t          agu1_head,

  // Results to the L1
  input  logic                l1a0_valid,
  input  logic [OP_ID_W-1:0]  l1a0_id,
  input  logic [PA_W-1:0]     l1a0_pa,
  input  logic [3:0]          l1a0_fault,
  input  logic                l1a1_valid,
  input  logic [OP_ID_W-1:0]  l1a1_id,
  input  logic [PA_W-1:0]     l1a1_pa,
  input  logic [3:0]          l1a1_fault,

  // Capability loads and results
  input  logic                cld0_valid,
  input  logic                cld0_ready,
  input  logic [CLD_ID_W-1:0] cld0_id,
  input  logic [128:0]        cld0_cap,
  input  cap_record_t         cld0_head,
  input  logic                cld1_valid,
  input  logic                cld1_ready,
  input  logic [CLD_ID_W-1:0] cld1_id,
  input  logic [128:0]        cld1_cap,
  input  cap_record_t         cld1_head,
  input  logic                res0_valid,
  input  logic [CLD_ID_W-1:0] res0_id,
  input  logic [128:0]        res0_cap,
  input  logic                res1_valid,
  input  logic [CLD_ID_W-1:0] res1_id,
  input  logic [128:0]        res1_cap,

  // Other readies and valids, for the reset and initialization rules
  input  logic                l1t_wb_valid,
  input  logic                l1t_wb_ready,
  input  logic                l2_fill_ready,
  input  logic                l2_prb_ready,
  input  logic                l2_fill_hold,
  input  logic                l1t_fill_valid,
  input  logic                l1t_upd_valid,
  input  logic                l2_req_valid,
  input  logic                ptw_req_valid,
  input  logic                fbo_valid,
  input  logic                fbi_valid,
  input  logic                reg_req,
  input  logic                reg_ack
);

  typedef struct {
    logic [OP_ID_W-1:0] id;
    op_result_t         expected;
    op_result_t         alternative;
    bit                 either;
    longint             accepted;
    bit                 in_window;
  } op_entry_t;

  typedef struct {
    logic [CLD_ID_W-1:0] id;
    logic [128:0]        expected;
    longint              accepted;
    bit                  in_window;
  } cap_entry_t;

  bit     trace;

  // Sequencer controls
  bit     window_open;
  bit     bist_quiet;
  longint bist_quiet_violation;
  int     wb_wait_limit;

  // Write-back wait: cycles with l1t_wb_valid high and l1t_wb_ready low
  int     wb_wait;
  int     wb_wait_last;

  // Results
  op_entry_t  op_queue  [2][$];
  cap_entry_t cap_queue [2][$];
  int         ops_done [2];
  int         caps_done [2];
  int         window_cycles;
  int         window_ops;
  int         window_caps;
  int         window_op_latency;
  int         window_cap_latency;
  int         max_op_latency;
  int         max_cap_latency;
  int         either_seen;
  int         model_checks;

  // Reset tracking
  bit     reset_acted;
  longint since_release;
  logic [L2_STOP_CYCLES-1:0] hold_history;
  bit     reg_req_seen;
  bit     reg_ack_seen;

  // Fill bus of the last two edges, for the lines that drain into a reset
  logic [1:0] fbi_history;
  logic       fbo_last;
  int         edges_seen;

  function automatic bit drained();
    return op_queue[0].size() == 0 && op_queue[1].size() == 0 && cap_queue[0].size() == 0 && cap_queue[1].size() == 0;
  endfunction

  function automatic int outstanding_ops();
    return op_queue[0].size() + op_queue[1].size();
  endfunction

  function automatic int outstanding_caps();
    return cap_queue[0].size() + cap_queue[1].size();
  endfunction

  initial begin
    trace = $test$plusargs("trace");
    window_open = 0;
    bist_quiet = 0;
    bist_quiet_violation = 0;
    wb_wait_limit = 0;
    wb_wait = 0;
    wb_wait_last = 0;
    window_cycles = 0;
    window_ops = 0;
    window_caps = 0;
    window_op_latency = 0;
    window_cap_latency = 0;
    max_op_latency = 0;
    max_cap_latency = 0;
    either_seen = 0;
    model_checks = 0;
    ops_done[0] = 0;
    ops_done[1] = 0;
    caps_done[0] = 0;
    caps_done[1] = 0;
    reset_acted = 0;
    since_release = 0;
    hold_history = '0;
    reg_req_seen = 0;
    reg_ack_seen = 0;
    fbi_history = '0;
    fbo_last = 0;
    edges_seen = 0;
  end

  // --------------------------------------------------------------------------
  // Operation accepted: expected result now, from the state of this cycle
  // --------------------------------------------------------------------------
  task automatic accept_operation(int pipe, logic [1:0] kind, logic [2:0] size, logic user, logic [OP_ID_W-1:0] id,
                                  logic [128:0] cap, logic [63:0] address, op_record_t head);
    op_entry_t entry;
    entry.id = id;
    entry.expected = expect_operation(kind, size, user, cap, address, asid_now, 0);
    entry.either = change_window;
    entry.alternative = change_window ? expect_operation(kind, size, user, cap, address, asid_next, 1) : entry.expected;
    entry.accepted = cycle;
    entry.in_window = window_open;
    if (head[199] && table_pristine && !change_window && asid_now == 16'(cfg(CFG_ASID_MAIN))) begin
      model_checks++;
      if (head[203:200] != entry.expected.fault || head[251:204] != entry.expected.pa) begin
        check_fail($sformatf("bench check differs from the reference model: address %h fault %0d pa %h, model %0d %h",
                             address, entry.expected.fault, entry.expected.pa, head[203:200], head[251:204]));
      end
    end
    op_queue[pipe].push_back(entry);
  endtask

  task automatic result_operation(int pipe, logic [OP_ID_W-1:0] id, logic [PA_W-1:0] pa, logic [3:0] fault);
    op_entry_t entry;
    int        latency;
    if (op_queue[pipe].size() == 0) begin
      check_fail($sformatf("l1a%0d result id %h with no operation outstanding", pipe, id));
      return;
    end
    entry = op_queue[pipe].pop_front();
    ops_done[pipe]++;
    latency = int'(cycle - entry.accepted);
    if (id != entry.id) begin
      check_fail($sformatf("l1a%0d id %h, expected %h (order)", pipe, id, entry.id));
    end
    if (fault == entry.expected.fault && pa == entry.expected.pa) begin
      // as expected
    end else if (entry.either && fault == entry.alternative.fault && pa == entry.alternative.pa) begin
      either_seen++;
    end else begin
      check_fail($sformatf("l1a%0d id %h: fault %0d pa %h, expected fault %0d pa %h%s", pipe, id, fault, pa,
                           entry.expected.fault, entry.expected.pa,
                           entry.either ? $sformatf(" or fault %0d pa %h", entry.alternative.fault, entry.alternative.pa) : ""));
    end
    if (latency > max_op_latency) begin
      max_op_latency = latency;
    end
    if (entry.in_window && latency > window_op_latency) begin
      window_op_latency = latency;
    end
    if (entry.in_window && latency > 4 && trace) begin
      $display("trace %0d: l1a%0d id %h latency %0d fault %0d", cycle, pipe, id, latency, fault);
    end
  endtask

  // --------------------------------------------------------------------------
  // Capability loads
  // --------------------------------------------------------------------------
  task automatic accept_load(int path, logic [CLD_ID_W-1:0] id, logic [128:0] cap, cap_record_t head);
    cap_entry_t entry;
    entry.id = id;
    entry.expected = expect_revoke(cap);
    entry.accepted = cycle;
    entry.in_window = window_open;
    if (head[292] && int'(head[299:296]) == cap_phase) begin
      model_checks++;
      if (head[288:160] != entry.expected) begin
        check_fail($sformatf("bench revocation check differs from the reference model: cap %h bench %h model %h",
                             cap, entry.expected, head[288:160]));
      end
    end
    cap_queue[path].push_back(entry);
  endtask

  task automatic result_load(int path, logic [CLD_ID_W-1:0] id, logic [128:0] cap);
    cap_entry_t entry;
    int         latency;
    if (cap_queue[path].size() == 0) begin
      check_fail($sformatf("res%0d result id %h with no load outstanding", path, id));
      return;
    end
    entry = cap_queue[path].pop_front();
    caps_done[path]++;
    latency = int'(cycle - entry.accepted);
    if (id != entry.id) begin
      check_fail($sformatf("res%0d id %h, expected %h (order)", path, id, entry.id));
    end
    if (cap != entry.expected) begin
      check_fail($sformatf("res%0d id %h: capability %h, expected %h", path, id, cap, entry.expected));
    end
    if (latency > max_cap_latency) begin
      max_cap_latency = latency;
    end
    if (entry.in_window && latency > window_cap_latency) begin
      window_cap_latency = latency;
    end
  endtask

  // --------------------------------------------------------------------------
  // Every edge
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    bit readies;
    bit valids;
    readies = agu0_ready || agu1_ready || cld0_ready || cld1_ready || l1t_wb_ready || l2_fill_ready || l2_prb_ready;

    // A line sent on fbi before the reset leaves on fbo two cycles later,
    // and its fill-tag message one cycle after that (Interface, Fill bus
    // and Tag lanes), so these two may be high in the first cycles of a
    // reset. Updates queued before a reset still leave, and the L1 model
    // judges each of them. The fill-bus and fill-tag valid flops have no
    // reset, so they hold their power-on values for up to three edges.
    valids = l1a0_valid || l1a1_valid || res0_valid || res1_valid || l2_req_valid || ptw_req_valid ||
             (edges_seen > 3 && ((fbo_valid && !fbi_history[1]) || (l1t_fill_valid && !fbo_last)));

    // Reset and initialization: no ready, no transfer, the fill bus held
    if (!rst_n) begin
      if (reset_acted && readies) begin
        check_fail("a ready output is high during reset");
      end
      if (reset_acted && valids) begin
        check_fail($sformatf("a valid output is high during reset: l1a %b res %b l1t_fill %b l2_req %b ptw_req %b fbo %b",
                             {l1a1_valid, l1a0_valid}, {res1_valid, res0_valid}, l1t_fill_valid, l2_req_valid,
                             ptw_req_valid, fbo_valid));
      end
      if (reset_acted && !l2_fill_hold) begin
        check_fail("l2_fill_hold low during reset");
      end
      if (reset_acted && reg_ack) begin
        check_fail("reg_ack during reset");
      end
      if (fbi_valid) begin
        check_fail("bench sent a fill while rst_n is low");
      end
      reset_acted <= 1'b1;
      since_release <= 0;
      op_queue[0].delete();
      op_queue[1].delete();
      cap_queue[0].delete();
      cap_queue[1].delete();
    end else begin
      reset_acted <= 1'b0;
      since_release <= since_release + 1;
      if (since_release < INIT_CYCLES && readies) begin
        check_fail($sformatf("a ready output is high %0d cycles after reset, inside the initialization walk", since_release));
      end
      if (since_release < INIT_CYCLES && !l2_fill_hold) begin
        check_fail($sformatf("l2_fill_hold low %0d cycles after reset, inside the initialization walk", since_release));
      end
      // During BIST: judged by the sequencer against the cycle of bist_done
      if (bist_quiet && (agu0_ready || agu1_ready || cld0_ready || cld1_ready || l1t_wb_ready || !l2_fill_hold) &&
          bist_quiet_violation == 0) begin
        bist_quiet_violation <= cycle;
      end

      // Operations and results
      if (agu0_valid && agu0_ready) begin
        accept_operation(0, agu0_kind, agu0_size, agu0_user, agu0_id, agu0_cap, agu0_addr, agu0_head);
      end
      if (agu1_valid && agu1_ready) begin
        accept_operation(1, agu1_kind, agu1_size, agu1_user, agu1_id, agu1_cap, agu1_addr, agu1_head);
      end
      if (l1a0_valid) begin
        result_operation(0, l1a0_id, l1a0_pa, l1a0_fault);
      end
      if (l1a1_valid) begin
        result_operation(1, l1a1_id, l1a1_pa, l1a1_fault);
      end
      if (cld0_valid && cld0_ready) begin
        accept_load(0, cld0_id, cld0_cap, cld0_head);
      end
      if (cld1_valid && cld1_ready) begin
        accept_load(1, cld1_id, cld1_cap, cld1_head);
      end
      if (res0_valid) begin
        result_load(0, res0_id, res0_cap);
      end
      if (res1_valid) begin
        result_load(1, res1_id, res1_cap);
      end

      // Throughput window
      if (window_open) begin
        window_cycles <= window_cycles + 1;
        window_ops <= window_ops + int'(agu0_valid && agu0_ready) + int'(agu1_valid && agu1_ready);
        window_caps <= window_caps + int'(cld0_valid && cld0_ready) + int'(cld1_valid && cld1_ready);
      end

      // Nothing stays unanswered
      for (int side = 0; side < 2; side++) begin
        if (op_queue[side].size() > 0 && cycle - op_queue[side][0].accepted == 8000) begin
          check_fail($sformatf("pipe %0d operation id %h unanswered for 8000 cycles", side, op_queue[side][0].id));
        end
        if (cap_queue[side].size() > 0 && cycle - cap_queue[side][0].accepted == 8000) begin
          check_fail($sformatf("path %0d load id %h unanswered for 8000 cycles", side, cap_queue[side][0].id));
        end
      end
    end

    // Write-back wait, judged while the sequencer sets a limit (specification,
    // Port sharing and fill hold)
    if (!rst_n) begin
      wb_wait <= 0;
    end else if (l1t_wb_valid && l1t_wb_ready) begin
      wb_wait_last <= wb_wait;
      wb_wait <= 0;
    end else if (l1t_wb_valid) begin
      wb_wait <= wb_wait + 1;
      if (wb_wait_limit > 0 && wb_wait == wb_wait_limit) begin
        check_fail($sformatf("l1t_wb_valid high for more than %0d cycles without l1t_wb_ready", wb_wait_limit));
      end
    end

    // Fill bus stop time: no fill once the hold has been high for L2_STOP_CYCLES
    if (fbi_valid && hold_history == '1) begin
      check_fail("bench sent a fill after l2_fill_hold had been high for L2_STOP_CYCLES");
    end
    hold_history <= {hold_history[L2_STOP_CYCLES-2:0], l2_fill_hold};

    // Register port: one acknowledge pulse per request
    // Outputs are judged from the first edge with rst_n low on
    if (reg_ack && !reg_req_seen && (rst_n || reset_acted)) begin
      check_fail("reg_ack without a request");
    end
    if (reg_ack && reg_ack_seen) begin
      check_fail("reg_ack high for two cycles");
    end
    reg_req_seen <= reg_req;
    reg_ack_seen <= reg_ack;
    fbi_history <= {fbi_history[0], fbi_valid};
    fbo_last <= fbo_valid;
    if (edges_seen <= 3) begin
      edges_seen <= edges_seen + 1;
    end
  end

endmodule
