// ============================================================================
// dmmu_tb_l2.sv  L2 model: requests, fills, ownership, probes, memory
// ============================================================================

module dmmu_tb_l2
  import dmmu_pkg::*;
  import dmmu_tb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  l2_req_valid,
  output logic                  l2_req_ready,
  input  logic [1:0]            l2_req_kind,
  input  logic [GRANULE_W-1:0]  l2_req_addr,
  input  logic [127:0]          l2_req_wdata,
  input  logic [15:0]           l2_req_mask,
  input  logic [L2_ID_W-1:0]    l2_req_id,
  output logic                  l2_fill_valid,
  input  logic                  l2_fill_ready,
  output logic [L2_ID_W-1:0]    l2_fill_id,
  output logic [127:0]          l2_fill_data,
  output logic                  l2_prb_valid,
  input  logic                  l2_prb_ready,
  output logic [TAG_LINE_W-1:0] l2_prb_line,
  output logic                  l2_idle
);

  typedef struct {
    logic [L2_ID_W-1:0] id;
    logic [127:0]       data;
    longint             due;
    bit                 stale;
    bit                 own;
    logic [37:0]        own_low;
    bit                 own_both;
    logic [GRANULE_W-1:0] address;
  } response_t;

  // Sequencer controls
  int ready_percent;
  int delay_min;
  int delay_max;
  int probe_percent;
  int probe_on_grant_percent;
  int reads;
  int read_owns;
  int writes;
  int probe_acks;
  int probe_data_acks;
  int stale_sent;
  bit trace;

  // One tag-table beat whose READ_OWN is answered late, off while slow_delay is 0
  logic [GRANULE_W-1:0] slow_beat;
  int                   slow_delay;
  int                   slow_taken;
  logic [L2_ID_W-1:0]   slow_id;

  // Block reset: stale answers wait while hold_stale is set, and a probe
  // stays taken or offered across the reset while keep_probe_at_reset is set
  bit hold_stale;
  bit keep_probe_at_reset;

  // Per beat, since the last reset: reads received and answers delivered
  int reads_of [logic [GRANULE_W-1:0]];
  int fresh_fills_of [logic [GRANULE_W-1:0]];

  // Last probe taken and last acknowledgement received
  longint      probe_taken_cycle;
  longint      probe_ack_cycle;
  logic [15:0] probe_ack_mask;

  response_t   responses [$];
  bit          id_outstanding [1 << L2_ID_W];
  bit          owned [logic [37:0]];
  logic [37:0] probe_queue [$];

  // Probe state: 0 idle, 1 offered, 2 waiting for the acknowledge
  int          probe_state;
  logic [37:0] probe_index;

  bit in_reset;
  bit seen_idle;

  // Fill presented
  bit        presenting;
  response_t presented;

  // Request channel stability
  bit                   held;
  logic [1:0]           held_kind;
  logic [GRANULE_W-1:0] held_addr;
  logic [L2_ID_W-1:0]   held_id;
  logic [15:0]          held_mask;

  task automatic probe(logic [37:0] index);
    probe_queue.push_back(index);
  endtask

  function automatic bit is_owned(logic [37:0] index);
    return owned.exists(index);
  endfunction

  function automatic bit probe_busy();
    return probe_state != 0 || probe_queue.size() != 0;
  endfunction

  function automatic int outstanding();
    return responses.size() + (presenting ? 1 : 0);
  endfunction

  function automatic int reads_at(logic [GRANULE_W-1:0] address);
    return reads_of.exists(address) ? reads_of[address] : 0;
  endfunction

  function automatic int fresh_fills_at(logic [GRANULE_W-1:0] address);
    return fresh_fills_of.exists(address) ? fresh_fills_of[address] : 0;
  endfunction

  function automatic int stale_outstanding();
    int count;
    count = presenting && presented.stale ? 1 : 0;
    foreach (responses[index]) begin
      if (responses[index].stale) begin
        count++;
      end
    end
    return count;
  endfunction

  // Stale answers held by hold_stale are due at once
  function automatic void release_stale();
    foreach (responses[index]) begin
      if (responses[index].stale) begin
        responses[index].due = cycle;
      end
    end
    hold_stale = 0;
  endfunction

  // A probe that the block never acknowledged is given up, so that the next one can be sent
  function automatic void abandon_probe();
    probe_state = 0;
    probe_queue.delete();
  endfunction

  function automatic bit slow_outstanding();
    foreach (responses[index]) begin
      if (responses[index].address == slow_beat) begin
        return 1;
      end
    end
    return presenting && presented.address == slow_beat;
  endfunction

  // Another core writes a tag line after taking it from this block
  function automatic void other_core_write(logic [37:0] index, logic [63:0] value);
    tag_memory[index] = value;
    tag_truth[index] = value;
  endfunction

  // --------------------------------------------------------------------------
  // Address map
  // --------------------------------------------------------------------------
  function automatic logic [47:0] beat_pa(logic [GRANULE_W-1:0] address);
    return {address, 4'h0};
  endfunction

  function automatic bit in_tag_table(logic [GRANULE_W-1:0] address);
    return beat_pa(address) >= tag_base_now;
  endfunction

  function automatic logic [37:0] low_line(logic [GRANULE_W-1:0] address);
    return 38'((beat_pa(address) - tag_base_now) >> 3);
  endfunction

  // The region's bitmap, one bit per 16 bytes of the region, or at least the loaded part
  function automatic bit in_bitmap(logic [GRANULE_W-1:0] address);
    logic [47:0] bitmap_bytes;
    bitmap_bytes = 48'd1 << (region_size_now - 7);
    if (bitmap_bytes < 48'(16 * MAX_BITMAP)) begin
      bitmap_bytes = 48'(16 * MAX_BITMAP);
    end
    return beat_pa(address) >= bitmap_base_now && beat_pa(address) < bitmap_base_now + bitmap_bytes;
  endfunction

  function automatic bit in_sweep_data(logic [GRANULE_W-1:0] address);
    return beat_pa(address) >= 48'(cfg(CFG_SWEEP_START)) && beat_pa(address) < 48'(cfg(CFG_SWEEP_END));
  endfunction

  function automatic logic [127:0] read_beat(logic [GRANULE_W-1:0] address);
    if (in_tag_table(address)) begin
      return {memory_line(low_line(address) + 38'd1), memory_line(low_line(address))};
    end
    if (in_bitmap(address)) begin
      return bitmap_beat(beat_pa(address));
    end
    return sweep_memory[int'((beat_pa(address) - 48'(cfg(CFG_SWEEP_START))) >> 4)];
  endfunction

  function automatic void write_half(logic [37:0] index, logic [63:0] data);
    tag_memory[index] = data;
  endfunction

  function automatic logic [GRANULE_W-1:0] line_beat(logic [37:0] index);
    return GRANULE_W'((tag_base_now + 48'(index) * 48'd8) >> 4);
  endfunction

  function automatic bit probe_pending_on(logic [GRANULE_W-1:0] address);
    return probe_state == 2 && line_beat(probe_index) == address;
  endfunction

  initial begin
    trace = $test$plusargs("trace");
    ready_percent = 80;
    delay_min = 4;
    delay_max = 24;
    probe_percent = 0;
    probe_on_grant_percent = 0;
    reads = 0;
    read_owns = 0;
    writes = 0;
    probe_acks = 0;
    probe_data_acks = 0;
    stale_sent = 0;
    slow_beat = '0;
    slow_delay = 0;
    slow_taken = 0;
    slow_id = '0;
    hold_stale = 0;
    keep_probe_at_reset = 0;
    probe_taken_cycle = -1;
    probe_ack_cycle = -1;
    probe_ack_mask = '0;
    probe_state = 0;
    in_reset = 0;
    seen_idle = 0;
    presenting = 0;
    held = 0;
    l2_req_ready = 0;
    l2_fill_valid = 0;
    l2_fill_id = '0;
    l2_fill_data = '0;
    l2_prb_valid = 0;
    l2_prb_line = '0;
    l2_idle = 1;
  end

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------
  task automatic take_request();
    response_t response;
    logic [47:0] pa;
    pa = beat_pa(l2_req_addr);
    if (trace) begin
      $display("trace %0d: L2 request kind %0d pa %h mask %h id %h data %h", cycle, l2_req_kind, pa, l2_req_mask,
               l2_req_id, l2_req_wdata);
    end
    case (l2_req_kind)
      L2_READ, L2_READ_OWN: begin
        if (id_outstanding[l2_req_id]) begin
          check_fail($sformatf("L2 read id %h reused while outstanding", l2_req_id));
        end
        if (l2_req_kind == L2_READ && !(in_bitmap(l2_req_addr) || in_sweep_data(l2_req_addr))) begin
          check_fail($sformatf("L2_READ at %h, outside the bitmap and the sweep range", pa));
        end
        if (l2_req_kind == L2_READ_OWN && !in_tag_table(l2_req_addr)) begin
          check_fail($sformatf("L2_READ_OWN at %h, outside the tag table", pa));
        end
        if (l2_req_kind == L2_READ) begin
          reads <= reads + 1;
        end else begin
          read_owns <= read_owns + 1;
        end
        id_outstanding[l2_req_id] = 1;
        reads_of[l2_req_addr] = reads_at(l2_req_addr) + 1;
        response.id = l2_req_id;
        response.address = l2_req_addr;
        response.data = read_beat(l2_req_addr);
        response.due = cycle + longint'($urandom_range(delay_max, delay_min));
        if (slow_delay > 0 && l2_req_kind == L2_READ_OWN && l2_req_addr == slow_beat) begin
          response.due = cycle + longint'(slow_delay);
          slow_taken++;
          slow_id = l2_req_id;
        end
        response.stale = 0;
        response.own = l2_req_kind == L2_READ_OWN && in_tag_table(l2_req_addr);
        response.own_low = response.own ? low_line(l2_req_addr) : '0;
        response.own_both = !(l2_req_mask == 16'h00ff || l2_req_mask == 16'hff00);
        if (response.own && l2_req_mask == 16'hff00) begin
          response.own_low = response.own_low + 38'd1;
        end
        responses.push_back(response);
      end
      L2_WRITE: begin
        writes <= writes + 1;
        if (!in_tag_table(l2_req_addr) || !(l2_req_mask inside {16'h00ff, 16'hff00, 16'hffff})) begin
          check_fail($sformatf("L2_WRITE at %h mask %h: only tag-table halves are written", pa, l2_req_mask));
        end else begin
          if (l2_req_mask[0]) begin
            if (!owned.exists(low_line(l2_req_addr))) begin
              check_fail($sformatf("L2_WRITE of tag line %h that this block does not own", low_line(l2_req_addr)));
            end
            write_half(low_line(l2_req_addr), l2_req_wdata[63:0]);
          end
          if (l2_req_mask[8]) begin
            if (!owned.exists(low_line(l2_req_addr) + 38'd1)) begin
              check_fail($sformatf("L2_WRITE of tag line %h that this block does not own", low_line(l2_req_addr) + 38'd1));
            end
            write_half(low_line(l2_req_addr) + 38'd1, l2_req_wdata[127:64]);
          end
        end
      end
      default: begin
        logic [15:0] half;
        probe_acks <= probe_acks + 1;
        half = probe_index[0] ? 16'hff00 : 16'h00ff;
        if (probe_state != 2) begin
          check_fail("L2_PROBE_ACK with no probe outstanding");
        end else if (l2_req_addr != line_beat(probe_index) || !(l2_req_mask == 16'h0000 || l2_req_mask == half)) begin
          check_fail($sformatf("L2_PROBE_ACK address %h mask %h for probed tag line %h (beat %h)",
                               l2_req_addr, l2_req_mask, probe_index, line_beat(probe_index)));
        end else begin
          if (l2_req_mask != 16'h0000) begin
            probe_data_acks <= probe_data_acks + 1;
            write_half(probe_index, probe_index[0] ? l2_req_wdata[127:64] : l2_req_wdata[63:0]);
          end
          owned.delete(probe_index);
          probe_state = 0;
          probe_ack_cycle = cycle;
          probe_ack_mask = l2_req_mask;
        end
      end
    endcase
  endtask

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      // Answers to requests from before the reset are still delivered, later
      foreach (responses[index]) begin
        responses[index].stale = 1;
      end
      if (presenting) begin
        presented.stale = 1;
      end
      if (keep_probe_at_reset) begin
        // The L2 is not reset with the block. A probe taken at the edge at
        // which the reset acts stays taken, and an offered probe stays offered.
        if (probe_state == 1 && l2_prb_valid && l2_prb_ready) begin
          probe_state = 2;
          probe_taken_cycle = cycle;
        end
      end else begin
        if (probe_state != 0) begin
          probe_state = 0;
        end
        probe_queue.delete();
      end
      reads_of.delete();
      fresh_fills_of.delete();
      in_reset <= 1'b1;
      seen_idle <= 1'b0;
      held <= 1'b0;
      l2_req_ready <= 1'b0;
      l2_prb_valid <= keep_probe_at_reset && probe_state == 1;
      l2_fill_valid <= 1'b0;
    end else begin
      in_reset <= 1'b0;

      // Request stability and the wait for l2_idle after reset
      if (held && (!l2_req_valid || l2_req_kind != held_kind || l2_req_addr != held_addr ||
                   l2_req_id != held_id || l2_req_mask != held_mask)) begin
        check_fail("L2 request withdrawn or changed before it was accepted");
      end
      held <= l2_req_valid && !l2_req_ready;
      held_kind <= l2_req_kind;
      held_addr <= l2_req_addr;
      held_id <= l2_req_id;
      held_mask <= l2_req_mask;
      if (l2_req_valid && !seen_idle) begin
        check_fail("L2 request sent before l2_idle was seen high after reset");
      end
      if (l2_idle) begin
        seen_idle <= 1'b1;
      end

      if (l2_req_valid && l2_req_ready) begin
        take_request();
      end

      // Fill channel: the presented beat waits for l2_fill_ready
      if (presenting && l2_fill_valid && l2_fill_ready) begin
        if (trace) begin
          $display("trace %0d: L2 fill id %h pa %h data %h%s", cycle, presented.id, beat_pa(presented.address),
                   presented.data, presented.stale ? " stale" : "");
        end
        id_outstanding[presented.id] = 0;
        if (!presented.stale) begin
          fresh_fills_of[presented.address] = fresh_fills_at(presented.address) + 1;
        end
        if (presented.stale) begin
          stale_sent <= stale_sent + 1;
        end else if (presented.own) begin
          owned[presented.own_low] = 1;
          if (presented.own_both) begin
            owned[presented.own_low ^ 38'd1] = 1;
          end
          // Another core asks for the line as soon as the grant is accepted.
          // No random draw while this is off, so that other runs keep their
          // random sequence.
          if (probe_on_grant_percent > 0 && int'($urandom_range(99)) < probe_on_grant_percent) begin
            probe_queue.push_back(presented.own_low);
          end
        end
        presenting = 0;
      end
      if (!presenting) begin
        automatic int candidates [$];
        foreach (responses[index]) begin
          if (responses[index].due <= cycle && !probe_pending_on(responses[index].address) &&
              !(hold_stale && responses[index].stale)) begin
            candidates.push_back(index);
          end
        end
        if (candidates.size() > 0) begin
          int pick;
          pick = candidates[$urandom_range(candidates.size() - 1)];
          presented = responses[pick];
          responses.delete(pick);
          // A read behind a probe of the same line sees the probe's data
          if (!presented.stale) begin
            presented.data = read_beat(presented.address);
          end
          presenting = 1;
        end
      end
      l2_fill_valid <= presenting;
      l2_fill_id <= presented.id;
      l2_fill_data <= presented.data;

      // Probes of tag lines that this block owns
      if (probe_state == 1 && l2_prb_valid && l2_prb_ready) begin
        probe_state = 2;
        probe_taken_cycle = cycle;
      end
      if (probe_state == 0) begin
        if (probe_queue.size() == 0 && probe_percent > 0 && int'($urandom_range(999)) < probe_percent && owned.size() > 0) begin
          logic [37:0] index;
          int skip;
          skip = $urandom_range(owned.size() - 1);
          void'(owned.first(index));
          for (int step = 0; step < skip; step++) begin
            void'(owned.next(index));
          end
          probe_queue.push_back(index);
        end
        if (probe_queue.size() > 0) begin
          probe_index = probe_queue.pop_front();
          if (!owned.exists(probe_index)) begin
            check_fail($sformatf("bench asked to probe tag line %h that this block does not own", probe_index));
          end else begin
            probe_state = 1;
          end
        end
      end
      l2_prb_valid <= probe_state == 1;
      l2_prb_line <= probe_index;

      l2_req_ready <= int'($urandom_range(99)) < ready_percent;
    end

    l2_idle <= responses.size() == 0 && !presenting;
  end

endmodule
