// ============================================================================
// dmmu_tc_engine.sv  Tag-cache write engine: refill, merge, probe, sweep
// ============================================================================

// One operation at a time: read the set, decide the way, merge, write the
// way; a refill or flush spends one more cycle on the leaving line. Fill
// lookups own every cycle in which S1 is valid; the engine reads and writes
// in the others. From the merge until the write, the new word sits in the
// RMW stage, which fill lookups use in place of the macros.
//
// A tag line leaves (refill victim, probe answer, flush) only while nothing
// pins it: no write-back granted, taken or held for it, no update of its
// lines on the update lane and no sweep step on it. An operation that finds
// its line pinned is abandoned and retried after other work has run.

module dmmu_tc_engine
  import dmmu_pkg::*;
#(
  parameter int WAYS            = TC_WAYS,
  parameter int WAY_W           = (WAYS > 1) ? $clog2(WAYS) : 1,
  parameter int TRACKER_W       = 3,
  parameter int TRACKER_COUNT_W = 4,
  parameter int HOLD_FREE       = L2_STOP_CYCLES + 2,
  parameter int STARVE_LIMIT    = 16
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       init,
  input  logic                       cold_reset,
  input  logic                       test_mode,

  // Fill lookups in S1 and S2
  input  logic                       s1_valid,
  input  logic                       s2_valid,

  // Macro port
  output logic                       port_read,
  output logic                       port_write,
  output logic [7:0]                 port_set,
  output logic [WAY_W-1:0]           port_way,
  output logic [33:0]                port_tag_word,
  output logic [63:0]                port_data,
  input  logic [WAYS-1:0][33:0]      read_tag_word,
  input  logic [WAYS-1:0][63:0]      read_data,

  // RMW stage, seen by fill lookups
  output logic                       rmw_valid,
  output logic [TAG_LINE_W-1:0]      rmw_tl,
  output logic                       rmw_present,
  output logic [63:0]                rmw_data,

  // Pending tracker
  input  logic                       trk_refill_valid,
  input  logic [TRACKER_W-1:0]       trk_refill_entry,
  input  logic [TAG_LINE_W-1:0]      trk_refill_tl,
  output logic [TRACKER_W-1:0]       trk_select_entry,
  input  logic [63:0]                trk_select_data,
  input  logic [15:0]                trk_select_mask,
  input  logic                       trk_select_look,
  output logic                       trk_refill_done,
  output logic [TAG_LINE_W-1:0]      trk_query_tl,
  input  logic                       trk_query_hit,
  input  logic                       trk_query_arrived,
  output logic                       trk_alloc,
  output logic                       trk_alloc_look,
  output logic                       trk_look_set,
  input  logic [TRACKER_COUNT_W-1:0] trk_free_count,
  input  logic                       trk_empty,

  // Write-back grant and buffer
  input  logic                       grant_need,
  input  logic [TAG_LINE_W-1:0]      offer_tl,
  output logic                       grant_set,
  output logic                       install_valid,
  input  logic                       buf_merge_valid,
  input  logic [TAG_LINE_W-1:0]      buf_merge_tl,
  output logic                       buf_capture,
  output logic                       buf_abandon,
  output logic                       buf_merging,
  output logic [TAG_LINE_W-1:0]      a_tl,
  output logic                       a_commit,
  input  logic [63:0]                a_tags,
  input  logic [63:0]                a_known,
  input  logic                       a_any,
  input  logic                       buf_empty,

  // Pinned tag lines
  output logic [TAG_LINE_W-1:0]      pin_tl,
  input  logic                       buf_pinned,
  input  logic                       upd_pinned,

  // L2 request queue
  input  logic                       req_space,
  output logic                       req_offer,
  output logic                       req_push,
  output logic [1:0]                 req_kind,
  output logic [TAG_LINE_W-1:0]      req_tl,
  output logic [63:0]                req_data,
  output logic                       req_dirty,
  input  logic                       req_empty,

  // Update lane
  input  logic                       upd_space,
  output logic                       upd_push,
  output logic                       upd_push_clear,
  output logic [TAG_LINE_W-1:0]      upd_push_tl,
  output logic [63:0]                upd_push_word,
  output logic [15:0]                upd_push_mask,
  input  logic                       upd_clear_outstanding,

  // Probes from the L2
  input  logic                       prb_valid,
  output logic                       prb_ready,
  input  logic [TAG_LINE_W-1:0]      prb_line,
  output logic                       probe_busy,
  output logic [TAG_LINE_W-1:0]      probe_tl,
  input  logic                       probe_ack_sent,

  // Sweep lookup and clear
  input  logic                       look_valid,
  output logic                       look_ready,
  input  logic [TAG_LINE_W-1:0]      look_line,
  output logic                       look_rsp_valid,
  output logic [63:0]                look_rsp_tags,
  input  logic                       erase_valid,
  output logic                       erase_ready,
  input  logic [GRANULE_W-1:0]       erase_granule,
  output logic                       erase_busy,
  output logic                       filter_valid,
  output logic [LINE_W-1:0]          filter_line,
  output logic [3:0]                 filter_mask,

  // Flush
  input  logic                       flush_valid,
  output logic                       flush_done,
  output logic                       flush_active,

  // Status
  output logic                       starve,
  output logic                       alloc_refused,
  output logic                       busy
);

  typedef enum logic [2:0] {
    OP_REFILL,
    OP_PROBE,
    OP_ERASE,
    OP_LOOK,
    OP_GRANT,
    OP_MERGE,
    OP_FLUSH
  } op_t;

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_READ,
    ST_DECIDE,
    ST_VICTIM,
    ST_MERGE,
    ST_WRITE
  } state_t;

  typedef enum logic [1:0] {
    FLUSH_IDLE,
    FLUSH_DRAIN,
    FLUSH_WALK,
    FLUSH_FINISH
  } flush_t;

  typedef enum logic [1:0] {
    SWEEP_NEED,
    SWEEP_BLOCKED,
    SWEEP_WAIT,
    SWEEP_DELIVER
  } sweep_t;

  localparam int DRAIN_CYCLES = L2_STOP_CYCLES + 4;
  localparam int DRAIN_W      = $clog2(DRAIN_CYCLES + 1);
  localparam int STARVE_W     = $clog2(STARVE_LIMIT + 1);

  // ==========================================================================
  // Registers
  // ==========================================================================
  state_t                state;
  op_t                   op;
  logic [TAG_LINE_W-1:0] op_tl;
  logic [TRACKER_W-1:0]  op_entry;
  logic [WAY_W-1:0]      op_way;

  // Way chosen from the read
  logic                  decided_hit;
  logic [WAY_W-1:0]      decided_way;
  logic [33:0]           decided_tag_word;
  logic [63:0]           decided_data;
  logic                  decided_from_counter;

  // RMW stage
  logic [33:0]           rmw_tag_word;

  // Probe, sweep lookup, sweep clear
  logic                  probe_answered;
  logic                  look_busy;
  sweep_t                look_state;
  logic [TAG_LINE_W-1:0] look_tl;
  sweep_t                erase_state;
  logic [GRANULE_W-1:0]  erase_target;

  // Write-back grant that waits for a refill
  logic                  grant_wait;

  // Pinned line of the operation, and the retry after an abandon
  logic                  pinned_q;
  logic                  defer;

  // Flush walk
  flush_t                flush_state;
  logic [DRAIN_W-1:0]    drain_count;
  logic [7:0]            walk_set;
  logic [WAY_W-1:0]      walk_way;

  // Fill pressure
  logic [STARVE_W-1:0]   wait_count;

  // ==========================================================================
  // Operation choice, highest first
  // ==========================================================================
  // Refills go first: they free tracker entries, and a probe of a line whose
  // READ_OWN data has arrived waits for them. After an abandoned operation
  // the other work goes first once, so that the pins can drain.
  logic                  pick_refill;
  logic                  pick_probe;
  logic                  pick_erase;
  logic                  pick_look;
  logic                  pick_grant;
  logic                  pick_merge;
  logic                  pick_flush;
  logic                  other_any;
  logic                  deferred;
  logic                  pick_any;
  op_t                   pick_op;
  logic [TAG_LINE_W-1:0] idle_tl;
  logic [TAG_LINE_W-1:0] pick_tl;

  assign pick_erase = erase_busy && (erase_state == SWEEP_NEED);
  assign pick_look = look_busy && (look_state == SWEEP_NEED);
  assign pick_grant = grant_need && !grant_wait;
  assign pick_merge = buf_merge_valid;
  assign other_any = pick_erase || pick_look || pick_grant || pick_merge;
  assign deferred = defer && other_any;
  assign pick_refill = trk_refill_valid && !deferred;
  assign pick_probe = probe_busy && !probe_answered && !deferred;
  assign pick_flush = (flush_state == FLUSH_WALK) && !deferred;
  assign pick_any = pick_refill || pick_probe || other_any || pick_flush;

  // The grant's tag line comes from the write-back port; it is registered
  // before the macro read, so that no port input reaches the macro address.
  always_comb begin
    pick_op = OP_FLUSH;
    idle_tl = {{(TAG_LINE_W - 8){1'b0}}, walk_set};
    if (pick_refill) begin
      pick_op = OP_REFILL;
      idle_tl = trk_refill_tl;
    end else if (pick_probe) begin
      pick_op = OP_PROBE;
      idle_tl = probe_tl;
    end else if (pick_erase) begin
      pick_op = OP_ERASE;
      idle_tl = erase_target[GRANULE_W-1:6];
    end else if (pick_look) begin
      pick_op = OP_LOOK;
      idle_tl = look_tl;
    end else if (pick_grant) begin
      pick_op = OP_GRANT;
    end else if (pick_merge) begin
      pick_op = OP_MERGE;
      idle_tl = buf_merge_tl;
    end
  end

  assign pick_tl = (pick_op == OP_GRANT) ? offer_tl : idle_tl;

  // ==========================================================================
  // Macro port
  // ==========================================================================
  logic idle_read;
  logic write_now;

  assign idle_read = (state == ST_IDLE) && pick_any && (pick_op != OP_GRANT) && !s1_valid && !init;
  assign write_now = (state == ST_WRITE) && !s1_valid && !init;
  assign port_read = idle_read || ((state == ST_READ) && !s1_valid && !init);
  assign port_write = write_now;
  assign port_set = (state == ST_IDLE) ? idle_tl[7:0] : op_tl[7:0];
  assign port_way = decided_way;
  assign port_tag_word = rmw_tag_word;
  assign port_data = rmw_data;

  // ==========================================================================
  // Decide: hit way, or victim way for a refill
  // ==========================================================================
  logic             round_robin_advance;
  logic [WAY_W-1:0] counter_way;
  logic [WAYS-1:0]  way_hit;
  logic [WAYS-1:0]  way_free;
  logic [WAYS-1:0]  free_first;
  logic             free_any;
  logic [WAYS-1:0]  counter_select;
  logic [WAYS-1:0]  flush_select;
  logic [WAYS-1:0]  chosen;
  logic [WAY_W-1:0] chosen_way;
  logic [33:0]      chosen_tag_word;
  logic [63:0]      chosen_data;

  dmmu_tc_round_robin #(
    .WAYS  (WAYS),
    .WAY_W (WAY_W)
  ) u_round_robin (
    .clk     (clk),
    .rst_n   (rst_n),
    .way     (counter_way),
    .advance (round_robin_advance)
  );

  // The way is chosen one-hot and the words are taken with an AND-OR, so
  // that the macro outputs pass a compare and one select level only.
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      way_hit[way] = read_tag_word[way][TC_VALID] && (read_tag_word[way][TC_TAG_LSB +: 30] == op_tl[TAG_LINE_W-1:8]);
      way_free[way] = !read_tag_word[way][TC_VALID];
      counter_select[way] = counter_way == WAY_W'(way);
      flush_select[way] = op_way == WAY_W'(way);
    end
  end

  assign free_first = way_free & (~way_free + 1'b1);
  assign free_any = way_free != '0;

  always_comb begin
    case (op)
      OP_REFILL: chosen = free_any ? free_first : counter_select;
      OP_FLUSH:  chosen = flush_select;
      default:   chosen = way_hit;
    endcase
  end

  always_comb begin
    chosen_way = '0;
    chosen_tag_word = '0;
    chosen_data = '0;
    for (int way = 0; way < WAYS; way++) begin
      if (chosen[way]) begin
        chosen_way = chosen_way | WAY_W'(way);
        chosen_tag_word = chosen_tag_word | read_tag_word[way];
        chosen_data = chosen_data | read_data[way];
      end
    end
  end

  logic decide_clk;

  dmmu_clock_gate u_decide_gate (
    .clk         (clk),
    .enable      (state == ST_DECIDE),
    .test_enable (test_mode),
    .gated_clk   (decide_clk)
  );

  always_ff @(posedge decide_clk) begin
    decided_hit <= (op == OP_FLUSH) ? |(flush_select & ~way_free) : (|way_hit);
    decided_way <= chosen_way;
    decided_tag_word <= chosen_tag_word;
    decided_data <= chosen_data;
    decided_from_counter <= !free_any;
  end

  // ==========================================================================
  // Pinned line
  // ==========================================================================
  // A probe asks about its own tag line, a refill or flush about the line in
  // the way it leaves. The answer is registered: a line can only become
  // pinned through the grant, which the engine itself sets, or by a sweep
  // step, which is counted from its handshake.
  logic [TAG_LINE_W-1:0] line_tl;
  logic                  sweep_pinned;

  assign line_tl = {decided_tag_word[TC_TAG_LSB +: 30], op_tl[7:0]};
  assign pin_tl = (op == OP_PROBE) ? op_tl : line_tl;
  assign sweep_pinned = (look_busy && (look_tl == pin_tl))
                        || (look_valid && look_ready && (look_line == pin_tl))
                        || (erase_busy && (erase_target[GRANULE_W-1:6] == pin_tl))
                        || (erase_valid && erase_ready && (erase_granule[GRANULE_W-1:6] == pin_tl));

  always_ff @(posedge clk) begin
    pinned_q <= buf_pinned || upd_pinned || sweep_pinned;
  end

  // ==========================================================================
  // Merge: words and commit decision
  // ==========================================================================
  logic                  line_valid;
  logic                  line_dirty;
  logic [63:0]           word_base;
  logic [63:0]           word_a;
  logic [5:0]            erase_index;
  logic [63:0]           erase_bit;
  logic                  alloc_allowed;

  assign line_valid = decided_tag_word[TC_VALID];
  assign line_dirty = decided_tag_word[TC_DIRTY];
  assign a_tl = op_tl;

  // The entry matches of the operation's tag line are taken in the decide
  // cycle.
  assign buf_capture = state == ST_DECIDE;
  assign buf_merging = state == ST_MERGE;

  // Word with the held write-backs merged
  assign word_base = (op == OP_REFILL) ? trk_select_data : decided_data;
  assign word_a = (word_base & ~a_known) | (a_tags & a_known);
  assign erase_index = erase_target[5:0];
  assign erase_bit = 64'(1) << erase_index;

  // An allocation by the engine never takes the last entries that fills in
  // flight may still need, and never shares an edge with one by a fill.
  assign alloc_allowed = !s2_valid && (32'(trk_free_count) > HOLD_FREE);

  logic                  commit;
  logic                  abandon;
  logic                  to_write;
  logic                  stall_fill;
  logic [TAG_LINE_W-1:0] new_rmw_tl;
  logic [33:0]           new_tag_word;
  logic [63:0]           new_data;
  logic                  respond;
  logic                  probe_finish;
  logic                  look_finish;
  logic                  look_to_wait;
  logic                  look_to_block;
  logic                  erase_to_deliver;
  logic                  erase_to_block;
  logic                  grant_to_wait;
  logic                  refuse;
  logic                  walk_step;
  logic                  need_request;

  always_comb begin
    commit = 1'b0;
    abandon = 1'b0;
    to_write = 1'b0;
    stall_fill = 1'b0;
    new_rmw_tl = op_tl;
    new_tag_word = decided_tag_word;
    new_data = word_a;
    respond = 1'b0;
    probe_finish = 1'b0;
    look_finish = 1'b0;
    look_to_wait = 1'b0;
    look_to_block = 1'b0;
    erase_to_deliver = 1'b0;
    erase_to_block = 1'b0;
    grant_set = 1'b0;
    grant_to_wait = 1'b0;
    refuse = 1'b0;
    install_valid = 1'b0;
    round_robin_advance = 1'b0;
    walk_step = 1'b0;
    need_request = 1'b0;
    req_push = 1'b0;
    req_kind = L2_WRITE;
    req_tl = line_tl;
    req_data = decided_data;
    req_dirty = 1'b1;
    upd_push = 1'b0;
    upd_push_clear = 1'b0;
    upd_push_tl = op_tl;
    upd_push_word = word_a;
    upd_push_mask = trk_select_mask;
    a_commit = 1'b0;
    trk_refill_done = 1'b0;
    trk_alloc = 1'b0;
    trk_alloc_look = 1'b0;
    trk_look_set = 1'b0;

    if (state == ST_MERGE) begin
      case (op)

        // Install the line and write back a dirty victim. A pinned victim
        // stays; the counter moves on and the refill is retried. The
        // commit waits for queue space that it may not use, so that it does
        // not depend on the victim's dirty bit. The update descriptor is
        // queued even with no waiting line; the update lane drops it, which
        // keeps the late pending bit of a lookup in S2 off the queue's
        // valid flops.
        OP_REFILL: begin
          need_request = line_valid && line_dirty;
          if (line_valid && pinned_q) begin
            abandon = 1'b1;
            round_robin_advance = 1'b1;
          end else if ((!line_valid || req_space) && upd_space) begin
            commit = 1'b1;
            to_write = 1'b1;
            req_push = need_request;
            trk_refill_done = 1'b1;
            install_valid = 1'b1;
            upd_push = 1'b1;
            respond = trk_select_look;
            round_robin_advance = decided_from_counter;
            new_tag_word = {2'b00, 1'b0, 1'b1, op_tl[TAG_LINE_W-1:8]};
          end
        end

        // Give the line up, with its data if dirty
        OP_PROBE: begin
          if (decided_hit) begin
            if (pinned_q) begin
              abandon = 1'b1;
            end else if (req_space) begin
              commit = 1'b1;
              to_write = 1'b1;
              req_push = 1'b1;
              req_kind = L2_PROBE_ACK;
              req_tl = op_tl;
              req_dirty = line_dirty;
              new_tag_word = {decided_tag_word[33:32], 1'b0, 1'b0, decided_tag_word[TC_TAG_LSB +: 30]};
              probe_finish = 1'b1;
            end
          end else if (trk_query_hit && trk_query_arrived) begin
            commit = 1'b1;
          end else if (req_space) begin
            commit = 1'b1;
            req_push = 1'b1;
            req_kind = L2_PROBE_ACK;
            req_tl = op_tl;
            req_dirty = 1'b0;
            probe_finish = 1'b1;
          end
        end

        // Grant write-backs of a present line; fetch an absent one
        OP_GRANT: begin
          if (decided_hit) begin
            commit = 1'b1;
            grant_set = 1'b1;
          end else if (trk_query_hit) begin
            commit = 1'b1;
            grant_to_wait = 1'b1;
          end else if (s2_valid) begin
            stall_fill = 1'b1;
          end else if (alloc_allowed) begin
            commit = 1'b1;
            trk_alloc = 1'b1;
            grant_to_wait = 1'b1;
          end else begin
            commit = 1'b1;
            grant_to_wait = 1'b1;
            refuse = 1'b1;
          end
        end

        // Held write-backs into their pinned line
        OP_MERGE: begin
          commit = 1'b1;
          to_write = a_any;
          a_commit = 1'b1;
          new_tag_word[TC_DIRTY] = line_dirty || a_any;
        end

        // Sweep lookup
        OP_LOOK: begin
          if (decided_hit) begin
            commit = 1'b1;
            to_write = a_any;
            a_commit = 1'b1;
            respond = 1'b1;
            look_finish = 1'b1;
            new_tag_word[TC_DIRTY] = line_dirty || a_any;
          end else if (trk_query_hit) begin
            commit = 1'b1;
            trk_look_set = 1'b1;
            look_to_wait = 1'b1;
          end else if (s2_valid) begin
            stall_fill = 1'b1;
          end else if (alloc_allowed) begin
            commit = 1'b1;
            trk_alloc = 1'b1;
            trk_alloc_look = 1'b1;
            look_to_wait = 1'b1;
          end else begin
            commit = 1'b1;
            look_to_block = 1'b1;
            refuse = 1'b1;
          end
        end

        // Sweep clear of one tag
        OP_ERASE: begin
          if (decided_hit) begin
            if (upd_space) begin
              commit = 1'b1;
              to_write = 1'b1;
              a_commit = 1'b1;
              upd_push = 1'b1;
              upd_push_clear = 1'b1;
              upd_push_word = erase_bit;
              upd_push_mask = 16'(1) << erase_index[5:2];
              new_tag_word[TC_DIRTY] = 1'b1;
              new_data = word_a & ~erase_bit;
              erase_to_deliver = 1'b1;
            end
          end else if (trk_query_hit) begin
            commit = 1'b1;
            erase_to_block = 1'b1;
          end else if (s2_valid) begin
            stall_fill = 1'b1;
          end else if (alloc_allowed) begin
            commit = 1'b1;
            trk_alloc = 1'b1;
            erase_to_block = 1'b1;
          end else begin
            commit = 1'b1;
            erase_to_block = 1'b1;
            refuse = 1'b1;
          end
        end

        // Flush walk: write back if dirty, invalidate
        default: begin
          if (decided_hit) begin
            need_request = line_dirty;
            if (pinned_q) begin
              abandon = 1'b1;
            end else if (req_space) begin
              commit = 1'b1;
              to_write = 1'b1;
              req_push = need_request;
              new_rmw_tl = line_tl;
              new_tag_word = {decided_tag_word[33:32], 1'b0, 1'b0, decided_tag_word[TC_TAG_LSB +: 30]};
              new_data = decided_data;
              walk_step = 1'b1;
            end
          end else begin
            commit = 1'b1;
            walk_step = 1'b1;
          end
        end

      endcase
    end
  end

  // An abandon names the pinned line's entries to merge next
  assign buf_abandon = abandon;

  // The tracker's READ_OWN waits while an operation that may queue a
  // request is in its merge cycle, so that it does not depend on the push.
  assign req_offer = (state == ST_MERGE) && ((op == OP_REFILL) || (op == OP_PROBE) || (op == OP_FLUSH));
  assign trk_select_entry = op_entry;
  assign trk_query_tl = op_tl;

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n || init) begin
      state <= ST_IDLE;
    end else begin
      case (state)
        ST_IDLE: begin
          if (pick_any) begin
            state <= (s1_valid || (pick_op == OP_GRANT)) ? ST_READ : ST_DECIDE;
          end
        end
        ST_READ: begin
          if (!s1_valid) begin
            state <= ST_DECIDE;
          end
        end
        ST_DECIDE: begin
          state <= ((op == OP_REFILL) || (op == OP_FLUSH)) ? ST_VICTIM : ST_MERGE;
        end
        ST_VICTIM: begin
          state <= ST_MERGE;
        end
        ST_MERGE: begin
          if (abandon) begin
            state <= ST_IDLE;
          end else if (commit) begin
            state <= to_write ? ST_WRITE : ST_IDLE;
          end
        end
        default: begin
          if (!s1_valid) begin
            state <= ST_IDLE;
          end
        end
      endcase
    end
  end

  logic op_clk;

  dmmu_clock_gate u_op_gate (
    .clk         (clk),
    .enable      ((state == ST_IDLE) && pick_any),
    .test_enable (test_mode),
    .gated_clk   (op_clk)
  );

  always_ff @(posedge op_clk) begin
    op <= pick_op;
    op_tl <= pick_tl;
    op_entry <= trk_refill_entry;
    op_way <= walk_way;
  end

  // An abandoned operation lets the other work go first once
  always_ff @(posedge clk) begin
    if (!rst_n || init) begin
      defer <= 1'b0;
    end else if (abandon) begin
      defer <= 1'b1;
    end else if ((state == ST_IDLE) && pick_any) begin
      defer <= 1'b0;
    end
  end

  // ==========================================================================
  // RMW stage
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n || init) begin
      rmw_valid <= 1'b0;
    end else if (commit && to_write) begin
      rmw_valid <= 1'b1;
    end else if (write_now) begin
      rmw_valid <= 1'b0;
    end
  end

  // The stage is empty during a merge, so its word is loaded in every
  // merge cycle and only the valid flop waits for the commit.
  logic rmw_clk;

  dmmu_clock_gate u_rmw_gate (
    .clk         (clk),
    .enable      (state == ST_MERGE),
    .test_enable (test_mode),
    .gated_clk   (rmw_clk)
  );

  always_ff @(posedge rmw_clk) begin
    rmw_tl <= new_rmw_tl;
    rmw_tag_word <= new_tag_word;
    rmw_data <= new_data;
    look_rsp_tags <= word_a;
  end

  assign rmw_present = rmw_tag_word[TC_VALID];

  // ==========================================================================
  // Probe register
  // ==========================================================================
  // A probe is held until the L2 has taken its answer. A reset of the block
  // alone or a BIST run clears the request queue and the L2 port, and with
  // them an answer on its way; the probe is then answered again after the
  // initialization walk. One probe at a time keeps the answers in order.
  logic probe_accept;
  logic probe_busy_next;

  assign probe_accept = prb_valid && prb_ready;
  assign probe_busy_next = (probe_busy && !probe_ack_sent) || probe_accept;

  always_ff @(posedge clk) begin
    if (cold_reset) begin
      probe_busy <= 1'b0;
    end else begin
      probe_busy <= probe_busy_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || init) begin
      prb_ready <= 1'b0;
      probe_answered <= 1'b0;
    end else begin
      prb_ready <= !probe_busy_next;
      if (probe_accept) begin
        probe_answered <= 1'b0;
      end else if (probe_finish) begin
        probe_answered <= 1'b1;
      end
    end
  end

  logic probe_clk;

  dmmu_clock_gate u_probe_gate (
    .clk         (clk),
    .enable      (probe_accept),
    .test_enable (test_mode),
    .gated_clk   (probe_clk)
  );

  always_ff @(posedge probe_clk) begin
    probe_tl <= prb_line;
  end

  // ==========================================================================
  // Write-back grant wait
  // ==========================================================================
  // A grant that found its line absent waits for the next refill, which
  // installs the line (and grants it at once) or frees a tracker entry.
  always_ff @(posedge clk) begin
    if (!rst_n || init) begin
      grant_wait <= 1'b0;
    end else if (grant_to_wait) begin
      grant_wait <= 1'b1;
    end else if (trk_refill_done || !grant_need) begin
      grant_wait <= 1'b0;
    end
  end

  // ==========================================================================
  // Refused allocation
  // ==========================================================================
  // A grant, sweep lookup or sweep clear of an absent line that found no
  // tracker entry to spare holds fills until it has been served, so that a
  // stream of missing fills cannot take every entry before it.
  always_ff @(posedge clk) begin
    if (!rst_n || init) begin
      alloc_refused <= 1'b0;
    end else if (refuse) begin
      alloc_refused <= 1'b1;
    end else if (commit && ((op == OP_GRANT) || (op == OP_LOOK) || (op == OP_ERASE))) begin
      alloc_refused <= 1'b0;
    end
  end

  // ==========================================================================
  // Sweep lookup register and response
  // ==========================================================================
  // The response word is loaded in every merge cycle; it is read only in the
  // cycle after the commit that answers the lookup.
  logic look_accept;
  logic look_busy_next;

  assign look_accept = look_valid && look_ready;
  assign look_busy_next = (look_busy && !look_finish && !(trk_refill_done && trk_select_look)) || look_accept;

  always_ff @(posedge clk) begin
    if (!rst_n || init) begin
      look_busy <= 1'b0;
      look_state <= SWEEP_NEED;
      look_ready <= 1'b0;
      look_rsp_valid <= 1'b0;
    end else begin
      look_busy <= look_busy_next;
      look_ready <= !look_busy_next && (flush_state == FLUSH_IDLE) && !flush_valid;
      look_rsp_valid <= respond;
      if (look_accept) begin
        look_state <= SWEEP_NEED;
      end else if (look_to_wait) begin
        look_state <= SWEEP_WAIT;
      end else if (look_to_block) begin
        look_state <= SWEEP_BLOCKED;
      end else if (trk_refill_done && (look_state == SWEEP_BLOCKED)) begin
        look_state <= SWEEP_NEED;
      end
    end
  end

  logic look_clk;

  dmmu_clock_gate u_look_gate (
    .clk         (clk),
    .enable      (look_accept),
    .test_enable (test_mode),
    .gated_clk   (look_clk)
  );

  always_ff @(posedge look_clk) begin
    look_tl <= look_line;
  end

  // ==========================================================================
  // Sweep clear register
  // ==========================================================================
  // The clear stays until the cycle after its message has been taken by the
  // L1, so that the write-back filter covers every write-back handed over up
  // to and including that edge.
  logic erase_accept;
  logic erase_finish;
  logic erase_busy_next;

  assign erase_accept = erase_valid && erase_ready;
  assign erase_finish = erase_busy && (erase_state == SWEEP_DELIVER) && !upd_clear_outstanding;
  assign erase_busy_next = (erase_busy && !erase_finish) || erase_accept;

  always_ff @(posedge clk) begin
    if (!rst_n || init) begin
      erase_busy <= 1'b0;
      erase_state <= SWEEP_NEED;
      erase_ready <= 1'b0;
    end else begin
      erase_busy <= erase_busy_next;
      erase_ready <= !erase_busy_next && (flush_state == FLUSH_IDLE) && !flush_valid;
      if (erase_accept) begin
        erase_state <= SWEEP_NEED;
      end else if (erase_to_deliver) begin
        erase_state <= SWEEP_DELIVER;
      end else if (erase_to_block) begin
        erase_state <= SWEEP_BLOCKED;
      end else if (trk_refill_done && (erase_state == SWEEP_BLOCKED)) begin
        erase_state <= SWEEP_NEED;
      end
    end
  end

  logic erase_clk;

  dmmu_clock_gate u_erase_gate (
    .clk         (clk),
    .enable      (erase_accept),
    .test_enable (test_mode),
    .gated_clk   (erase_clk)
  );

  always_ff @(posedge erase_clk) begin
    erase_target <= erase_granule;
  end

  assign filter_valid = erase_busy && (erase_state == SWEEP_DELIVER);
  assign filter_line = erase_target[GRANULE_W-1:2];
  assign filter_mask = 4'(1) << erase_target[1:0];

  // ==========================================================================
  // Flush
  // ==========================================================================
  // Fills are held and write-backs refused; once fills have stopped and
  // every tracker and buffer entry has drained, every way of every set is
  // written back if dirty and invalidated. Probes are still answered.
  logic walk_last;
  logic drained;

  assign walk_last = (walk_set == 8'd255) && (32'(walk_way) == WAYS - 1);
  assign drained = (32'(drain_count) >= DRAIN_CYCLES) && !s1_valid && !s2_valid && trk_empty && buf_empty
                   && (state == ST_IDLE) && !look_busy && !erase_busy;

  always_ff @(posedge clk) begin
    if (!rst_n || init) begin
      flush_state <= FLUSH_IDLE;
      flush_done <= 1'b0;
      drain_count <= '0;
      walk_set <= '0;
      walk_way <= '0;
    end else begin
      flush_done <= 1'b0;
      case (flush_state)
        FLUSH_IDLE: begin
          drain_count <= '0;
          if (flush_valid) begin
            flush_state <= FLUSH_DRAIN;
          end
        end
        FLUSH_DRAIN: begin
          if (32'(drain_count) < DRAIN_CYCLES) begin
            drain_count <= drain_count + 1'b1;
          end
          walk_set <= '0;
          walk_way <= '0;
          if (drained) begin
            flush_state <= FLUSH_WALK;
          end
        end
        FLUSH_WALK: begin
          if (walk_step) begin
            if (walk_last) begin
              flush_state <= FLUSH_FINISH;
            end else if (32'(walk_way) == WAYS - 1) begin
              walk_way <= '0;
              walk_set <= walk_set + 1'b1;
            end else begin
              walk_way <= walk_way + 1'b1;
            end
          end
        end
        default: begin
          if ((state == ST_IDLE) && req_empty) begin
            flush_state <= FLUSH_IDLE;
            flush_done <= 1'b1;
          end
        end
      endcase
    end
  end

  assign flush_active = flush_state != FLUSH_IDLE;

  // ==========================================================================
  // Fill pressure
  // ==========================================================================
  // Once the engine has waited STARVE_LIMIT cycles in a row for fill
  // lookups, fills are held until the engine has no work left.
  logic waits_for_fill;

  assign waits_for_fill = (((state == ST_IDLE) && pick_any) || (state == ST_READ) || (state == ST_WRITE)) && s1_valid
                          || stall_fill;

  always_ff @(posedge clk) begin
    if (!rst_n || init) begin
      wait_count <= '0;
      starve <= 1'b0;
    end else begin
      if (!waits_for_fill) begin
        wait_count <= '0;
      end else if (32'(wait_count) < STARVE_LIMIT) begin
        wait_count <= wait_count + 1'b1;
      end
      if (32'(wait_count) >= STARVE_LIMIT) begin
        starve <= 1'b1;
      end else if ((state == ST_IDLE) && !pick_any) begin
        starve <= 1'b0;
      end
    end
  end

  assign busy = (state != ST_IDLE) || probe_busy || look_busy || erase_busy || (flush_state != FLUSH_IDLE);

  // ==========================================================================
  // Assertions
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst_n && !init) begin
      if (state == ST_DECIDE) begin
        assert ((way_hit & (way_hit - 1'b1)) == '0);
        assert (!((op == OP_REFILL) && (|way_hit)));
      end
      if (state == ST_MERGE) begin
        assert (!((op == OP_MERGE) && !decided_hit));
        assert (!((op == OP_REFILL) && a_any));
      end
      assert (!(trk_refill_done && trk_select_look && !(look_busy && (look_state == SWEEP_WAIT))));
      assert (!(port_read && port_write));
    end
  end

endmodule
