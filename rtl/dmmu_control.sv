// ============================================================================
// dmmu_control.sv  Register port, flush and BIST sequencer
// ============================================================================

module dmmu_control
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

  // Configuration
  output logic [ASID_W-1:0]      asid,
  output logic [PPN_W-1:0]       pt_root,
  output logic [PA_W-1:0]        tag_base,
  output logic [PA_W-1:0]        bitmap_base,
  output logic [63:0]            region_base,
  output logic [5:0]             region_size,

  // Sweep
  output logic [PA_W-1:0]        sweep_start,
  output logic [PA_W-1:0]        sweep_end,
  output logic                   sweep_go,
  input  logic                   sweep_busy,
  input  logic [31:0]            sweep_cleared,

  // Translation flush to both pipes and the L2 TLB
  output logic                   flush_valid,
  output logic [1:0]             flush_kind,
  output logic [ASID_W-1:0]      flush_asid,
  output logic [VPN_W-1:0]       flush_vpn,
  input  logic                   pipe0_flush_done,
  input  logic                   pipe1_flush_done,
  input  logic                   l2tlb_flush_done,

  // Bitmap and tag-cache flush
  output logic                   bm_flush,
  output logic                   tc_flush,
  input  logic                   tc_flush_done,

  // Holds and initialization
  output logic                   hold_agu,
  output logic                   hold_cld,
  output logic                   hold_wb,
  output logic                   hold_fill,
  output logic                   ctrl_init,
  output logic                   cold_reset,

  // Unit idles
  input  logic                   pipe0_idle,
  input  logic                   pipe1_idle,
  input  logic                   l2tlb_idle,
  input  logic                   l2_port_idle,
  input  logic                   ret0_idle,
  input  logic                   ret1_idle,
  input  logic                   tag_cache_idle,
  input  logic                   sweep_idle,

  // Memory BIST
  input  logic                   bist_start,
  output logic                   bist_done,
  output logic [MACRO_COUNT-1:0] bist_fail,
  output bist_bus_t              bist,
  input  logic [MACRO_COUNT-1:0] macro_fail
);

  // ==========================================================================
  // Settling times
  // ==========================================================================
  // A unit may accept one more transfer in the cycle after a hold rises, and
  // its idle output and the flop below each add a cycle. The fill hold
  // passes through the tag cache's l2_fill_hold flop, the L2's stop time and
  // the fill bus S1 stage before the last fill reaches the tag cache.

  localparam int HOLD_SETTLE_CYCLES = 4;
  localparam int FILL_SETTLE_CYCLES = L2_STOP_CYCLES + 6;
  localparam int SETTLE_W           = $clog2(FILL_SETTLE_CYCLES + 1);

  // ==========================================================================
  // Register port
  // ==========================================================================

  logic job_valid;
  logic job_apply;
  logic job_tlb_flush;
  logic job_bm_flush;
  logic job_tc_flush;
  logic job_write;
  logic job_done;
  logic bist_request;
  logic walking;
  logic bist_busy;
  logic sweep_hold;

  // The sweep engine is held idle from a BIST request to the release
  assign sweep_hold = bist_busy | ctrl_init;

  dmmu_regs u_regs (
    .clk           (clk),
    .rst_n         (rst_n),
    .cold_reset    (cold_reset),
    .test_mode     (test_mode),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .asid          (asid),
    .pt_root       (pt_root),
    .tag_base      (tag_base),
    .bitmap_base   (bitmap_base),
    .region_base   (region_base),
    .region_size   (region_size),
    .sweep_start   (sweep_start),
    .sweep_end     (sweep_end),
    .sweep_go      (sweep_go),
    .sweep_busy    (sweep_busy),
    .sweep_hold    (sweep_hold),
    .sweep_cleared (sweep_cleared),
    .flush_kind    (flush_kind),
    .flush_asid    (flush_asid),
    .flush_vpn     (flush_vpn),
    .job_valid     (job_valid),
    .job_apply     (job_apply),
    .job_tlb_flush (job_tlb_flush),
    .job_bm_flush  (job_bm_flush),
    .job_tc_flush  (job_tc_flush),
    .job_write     (job_write),
    .job_done      (job_done),
    .bist_request  (bist_request),
    .init_busy     (walking),
    .bist_busy     (bist_busy),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // ==========================================================================
  // BIST engine
  // ==========================================================================

  logic march_start;
  logic engine_done;

  dmmu_bist u_bist (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (march_start),
    .walking    (walking),
    .done       (engine_done),
    .bist       (bist),
    .macro_fail (macro_fail),
    .bist_fail  (bist_fail)
  );

  // ==========================================================================
  // Input flops
  // ==========================================================================
  // Idle outputs arrive from units across the die, so each is registered
  // before the drain decision.

  logic pipes_idle;
  logic returns_idle;
  logic tag_cache_idle_q;
  logic sweep_idle_q;
  logic l2_port_idle_q;
  logic start_pin;
  logic start_pin_last;

  always_ff @(posedge clk) begin
    pipes_idle <= pipe0_idle & pipe1_idle & l2tlb_idle;
    returns_idle <= ret0_idle & ret1_idle;
    tag_cache_idle_q <= tag_cache_idle;
    sweep_idle_q <= sweep_idle;
    l2_port_idle_q <= l2_port_idle;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pin <= 1'b0;
      start_pin_last <= 1'b0;
    end else begin
      start_pin <= bist_start;
      start_pin_last <= start_pin;
    end
  end

  // ==========================================================================
  // Power-on reset
  // ==========================================================================
  // A reset of COLD_RESET_CYCLES cycles or more also clears the state that a
  // reset of the block alone keeps for the L1 and the L2: the pending
  // tracker, the update lane and the probe register. The history flops have
  // no reset, so they fill with ones from any start.
  logic [COLD_RESET_CYCLES-2:0] reset_history;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[COLD_RESET_CYCLES-3:0], !rst_n};
  end

  assign cold_reset = !rst_n && (&reset_history);

  // ==========================================================================
  // BIST request
  // ==========================================================================
  // Both starts set one pending flag, taken when the sequencer is free.

  logic bist_pending;
  logic job_bist;
  logic bist_accept;

  assign bist_busy = bist_pending | job_bist;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_pending <= 1'b0;
    end else if (bist_accept) begin
      bist_pending <= 1'b0;
    end else if (!job_bist && ((start_pin && !start_pin_last) || bist_request)) begin
      bist_pending <= 1'b1;
    end
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  typedef enum logic [3:0] {
    SEQ_INIT,
    SEQ_IDLE,
    SEQ_STOP_FILL,
    SEQ_HOLD,
    SEQ_DRAIN,
    SEQ_ACT,
    SEQ_WAIT,
    SEQ_SETTLE,
    SEQ_MARCH,
    SEQ_RELEASE
  } seq_state_t;

  seq_state_t          seq_state;
  logic [SETTLE_W-1:0] settle_count;
  logic                run_register;
  logic                run_apply;
  logic                run_tlb_flush;
  logic                run_bm_flush;
  logic                run_agu;
  logic                run_fill;
  logic                tlb_done_pipe0;
  logic                tlb_done_pipe1;
  logic                tlb_done_l2tlb;
  logic                tc_done;
  logic                settled;
  logic                drained;
  logic                flushed;
  logic                drained_after;

  assign bist_accept = (seq_state == SEQ_IDLE) && bist_pending;
  assign settled = settle_count == '0;
  assign job_write = (seq_state == SEQ_ACT) && run_apply;
  assign job_done = (seq_state == SEQ_RELEASE) && run_register;

  // Units that must be idle before the action
  assign drained = (!run_agu || pipes_idle)
                && (!run_bm_flush || returns_idle)
                && (!run_fill || (tag_cache_idle_q && sweep_idle_q))
                && (!job_bist || (pipes_idle && returns_idle && l2_port_idle_q));

  // Flush completion
  assign flushed = (!run_tlb_flush || (tlb_done_pipe0 && tlb_done_pipe1 && tlb_done_l2tlb))
                && (!run_fill || tc_done);

  // Write-backs of a tag-cache flush have left through the L2 port
  assign drained_after = !run_fill
                      || (tag_cache_idle_q && l2_port_idle_q && sweep_idle_q && (!job_bist || (pipes_idle && returns_idle)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_state <= SEQ_INIT;
      settle_count <= '0;
      job_bist <= 1'b0;
      run_register <= 1'b0;
      run_apply <= 1'b0;
      run_tlb_flush <= 1'b0;
      run_bm_flush <= 1'b0;
      run_agu <= 1'b0;
      run_fill <= 1'b0;
      hold_agu <= 1'b1;
      hold_cld <= 1'b1;
      hold_wb <= 1'b1;
      hold_fill <= 1'b1;
      ctrl_init <= 1'b1;
      flush_valid <= 1'b0;
      bm_flush <= 1'b0;
      tc_flush <= 1'b0;
      march_start <= 1'b0;
      bist_done <= 1'b0;
    end else begin
      flush_valid <= 1'b0;
      bm_flush <= 1'b0;
      tc_flush <= 1'b0;
      march_start <= 1'b0;
      if (!settled) begin
        settle_count <= settle_count - SETTLE_W'(1);
      end
      case (seq_state)
        // Reset walk, started by the engine itself
        SEQ_INIT: begin
          if (engine_done) begin
            seq_state <= SEQ_RELEASE;
          end
        end

        SEQ_IDLE: begin
          if (bist_pending) begin
            seq_state <= SEQ_STOP_FILL;
            job_bist <= 1'b1;
            run_agu <= 1'b1;
            run_fill <= 1'b1;
            bist_done <= 1'b0;
            hold_fill <= 1'b1;
            settle_count <= SETTLE_W'(FILL_SETTLE_CYCLES);
          end else if (job_valid) begin
            run_register <= 1'b1;
            run_apply <= job_apply;
            run_tlb_flush <= job_tlb_flush;
            run_bm_flush <= job_bm_flush;
            run_agu <= job_apply | job_tlb_flush;
            run_fill <= job_tc_flush;
            if (job_tc_flush) begin
              seq_state <= SEQ_STOP_FILL;
              hold_fill <= 1'b1;
              settle_count <= SETTLE_W'(FILL_SETTLE_CYCLES);
            end else begin
              seq_state <= SEQ_HOLD;
              hold_agu <= job_apply | job_tlb_flush;
              hold_cld <= job_bm_flush;
              settle_count <= SETTLE_W'(HOLD_SETTLE_CYCLES);
            end
          end
        end

        // L2 stop time, then the remaining readies drop
        SEQ_STOP_FILL: begin
          if (settled) begin
            seq_state <= SEQ_HOLD;
            hold_agu <= job_bist;
            hold_cld <= job_bist;
            hold_wb <= 1'b1;
            settle_count <= SETTLE_W'(HOLD_SETTLE_CYCLES);
          end
        end

        SEQ_HOLD: begin
          if (settled) begin
            seq_state <= SEQ_DRAIN;
          end
        end

        SEQ_DRAIN: begin
          if (drained) begin
            seq_state <= SEQ_ACT;
          end
        end

        // One-cycle commands; register writes take effect here
        SEQ_ACT: begin
          seq_state <= SEQ_WAIT;
          flush_valid <= run_tlb_flush;
          bm_flush <= run_bm_flush;
          tc_flush <= run_fill;
        end

        SEQ_WAIT: begin
          if (flushed) begin
            seq_state <= SEQ_SETTLE;
            settle_count <= SETTLE_W'(HOLD_SETTLE_CYCLES);
          end
        end

        SEQ_SETTLE: begin
          if (settled && drained_after) begin
            if (job_bist) begin
              seq_state <= SEQ_MARCH;
              ctrl_init <= 1'b1;
              march_start <= 1'b1;
            end else begin
              seq_state <= SEQ_RELEASE;
            end
          end
        end

        SEQ_MARCH: begin
          if (engine_done) begin
            seq_state <= SEQ_RELEASE;
          end
        end

        SEQ_RELEASE: begin
          seq_state <= SEQ_IDLE;
          hold_agu <= 1'b0;
          hold_cld <= 1'b0;
          hold_wb <= 1'b0;
          hold_fill <= 1'b0;
          ctrl_init <= 1'b0;
          bist_done <= bist_done | job_bist;
          job_bist <= 1'b0;
          run_register <= 1'b0;
          run_apply <= 1'b0;
          run_tlb_flush <= 1'b0;
          run_bm_flush <= 1'b0;
          run_agu <= 1'b0;
          run_fill <= 1'b0;
        end

        default: begin
          seq_state <= SEQ_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Flush completions
  // ==========================================================================
  // Each done is a one-cycle pulse and the three may come in different
  // cycles, so each is held until the next command.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tlb_done_pipe0 <= 1'b0;
      tlb_done_pipe1 <= 1'b0;
      tlb_done_l2tlb <= 1'b0;
      tc_done <= 1'b0;
    end else if (seq_state == SEQ_ACT) begin
      tlb_done_pipe0 <= 1'b0;
      tlb_done_pipe1 <= 1'b0;
      tlb_done_l2tlb <= 1'b0;
      tc_done <= 1'b0;
    end else begin
      tlb_done_pipe0 <= tlb_done_pipe0 | pipe0_flush_done;
      tlb_done_pipe1 <= tlb_done_pipe1 | pipe1_flush_done;
      tlb_done_l2tlb <= tlb_done_l2tlb | l2tlb_flush_done;
      tc_done <= tc_done | tc_flush_done;
    end
  end

endmodule
