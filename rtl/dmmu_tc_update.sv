// ============================================================================
// dmmu_tc_update.sv  Update lane to the L1: refill tags and clears
// ============================================================================

// A descriptor is either an installed tag line with a mask of waiting data
// lines, possibly empty, or one sweep clear. Messages leave in descriptor
// order, one per cycle. A tag line stays in the tag cache while a message
// for one of its lines is queued here (pin query), so an L1 that refetches
// such a line gets its tags on the fill-tag lane and drops the old update.
//
// The L1 is not reset with the block, so only a power-on reset empties the
// lane. Messages queued at a reset of the block alone still leave.

module dmmu_tc_update
  import dmmu_pkg::*;
(
  input  logic                  clk,
  input  logic                  cold_reset,
  input  logic                  test_mode,

  // New descriptor from the write engine
  input  logic                  push,
  input  logic                  push_clear,
  input  logic [TAG_LINE_W-1:0] push_tl,
  input  logic [63:0]           push_word,
  input  logic [15:0]           push_mask,
  output logic                  space,

  // Pinned tag lines
  input  logic [TAG_LINE_W-1:0] pin_tl,
  output logic                  pinned,

  // Update lane
  output logic                  upd_valid,
  input  logic                  upd_ready,
  output logic [LINE_W-1:0]     upd_line,
  output logic [3:0]            upd_tags,
  output logic                  upd_clear,

  // A clear is queued, in the skid or in the output flop
  output logic                  clear_outstanding,
  output logic                  empty
);

  typedef struct packed {
    logic                  is_clear;
    logic [TAG_LINE_W-1:0] tl;
    logic [63:0]           word;
  } descriptor_t;

  // --------------------------------------------------------------------------
  // Descriptors: two slots, read and write pointers
  // --------------------------------------------------------------------------
  // Descriptor data is written only by a push; leaving a slot moves just the
  // read pointer, so the late mask logic reaches no data flop enable.
  descriptor_t slot       [2];
  logic [15:0] slot_mask  [2];
  logic [1:0]  slot_valid;
  logic        read_pointer;
  logic        write_pointer;
  descriptor_t head;
  logic        head_valid;
  logic [15:0] head_mask;

  assign head = slot[read_pointer];
  assign head_valid = slot_valid[read_pointer];
  assign head_mask = slot_mask[read_pointer];
  assign space = !slot_valid[write_pointer];

  // Message from the head
  logic [15:0] head_first;
  logic [3:0]  head_index;
  logic        skid_valid;
  logic        emit;
  logic        head_done;
  logic [15:0] head_rest;

  assign head_first = head_mask & (~head_mask + 16'd1);

  always_comb begin
    head_index = 4'd0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (head_first[bit_index]) begin
        head_index = head_index | 4'(bit_index);
      end
    end
  end

  assign emit = head_valid && (head_mask != 16'd0) && !skid_valid;
  assign head_rest = emit ? (head_mask & ~head_first) : head_mask;
  assign head_done = head_valid && (head_rest == 16'd0);

  // --------------------------------------------------------------------------
  // Descriptor control
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (cold_reset) begin
      slot_valid <= '0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (push && (write_pointer == 1'(index))) begin
          slot_valid[index] <= 1'b1;
        end else if (head_done && (read_pointer == 1'(index))) begin
          slot_valid[index] <= 1'b0;
        end
      end
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (head_done) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_slot
    logic slot_clk;

    dmmu_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == 1'(index))),
      .test_enable (test_mode),
      .gated_clk   (slot_clk)
    );

    descriptor_t slot_q;

    always_ff @(posedge slot_clk) begin
      slot_q <= '{is_clear: push_clear, tl: push_tl, word: push_word};
    end

    assign slot[index] = slot_q;
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      if (push && (write_pointer == 1'(index))) begin
        slot_mask[index] <= push_mask;
      end else if (read_pointer == 1'(index)) begin
        slot_mask[index] <= head_rest;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output flop and skid
  // --------------------------------------------------------------------------
  // A new message goes to the output flop or, while the L1 holds the output,
  // to the skid; it is taken only while the skid is empty, so the ready input
  // reaches just the output and skid flops.
  logic [LINE_W-1:0] skid_line;
  logic [3:0]        skid_tags;
  logic              skid_clear;
  logic              pop;
  logic              out_free;
  logic [3:0]        head_tags;

  assign pop = upd_valid && upd_ready;
  assign out_free = !upd_valid || pop;
  assign head_tags = head.word[head_index * 4 +: 4];

  always_ff @(posedge clk) begin
    if (cold_reset) begin
      upd_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      upd_valid <= skid_valid || emit;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid || emit;
    end
  end

  logic out_clk;
  logic skid_clk;

  dmmu_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_free),
    .test_enable (test_mode),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    upd_line <= skid_valid ? skid_line : {head.tl, head_index};
    upd_tags <= skid_valid ? skid_tags : head_tags;
    upd_clear <= skid_valid ? skid_clear : head.is_clear;
  end

  dmmu_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (!skid_valid),
    .test_enable (test_mode),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_line <= {head.tl, head_index};
    skid_tags <= head_tags;
    skid_clear <= head.is_clear;
  end

  // --------------------------------------------------------------------------
  // Pinned tag lines and clear bookkeeping
  // --------------------------------------------------------------------------
  assign pinned = (slot_valid[0] && (slot[0].tl == pin_tl)) || (slot_valid[1] && (slot[1].tl == pin_tl))
                  || (upd_valid && (upd_line[LINE_W-1:4] == pin_tl)) || (skid_valid && (skid_line[LINE_W-1:4] == pin_tl));
  assign clear_outstanding = (slot_valid[0] && slot[0].is_clear) || (slot_valid[1] && slot[1].is_clear)
                             || (upd_valid && upd_clear) || (skid_valid && skid_clear);
  assign empty = (slot_valid == '0) && !upd_valid && !skid_valid;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!cold_reset) begin
      assert (!(push && !space));
      assert (!(emit && !head_valid));
    end
  end

endmodule
