// ============================================================================
// dmmu_sweep.sv  Revocation sweep over a physical range
// ============================================================================

module dmmu_sweep
  import dmmu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // Command
  input  logic                  start,
  input  logic [PA_W-1:0]       range_start,
  input  logic [PA_W-1:0]       range_end,
  input  logic [63:0]           region_base,
  input  logic [5:0]            region_size,
  input  logic [PA_W-1:0]       bitmap_base,
  output logic                  busy,
  output logic [31:0]           cleared,

  // Tag-cache lookup
  output logic                  sw_look_valid,
  input  logic                  sw_look_ready,
  output logic [TAG_LINE_W-1:0] sw_look_line,
  input  logic                  sw_look_rsp_valid,
  input  logic [63:0]           sw_look_rsp_tags,

  // Tag-cache clear
  output logic                  sw_clear_valid,
  input  logic                  sw_clear_ready,
  output logic [GRANULE_W-1:0]  sw_clear_granule,
  input  logic                  sw_clear_busy,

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

  // Control
  input  logic                  ctrl_init,
  output logic                  idle
);

  // L2 tags: 0 reads a capability, 1 reads a bitmap beat, 2 to 7 are unused
  localparam logic [L2_TAG_W-1:0] TAG_CAPABILITY = 3'd0;
  localparam logic [L2_TAG_W-1:0] TAG_BITMAP     = 3'd1;

  typedef enum logic [3:0] {
    IDLE,
    SETUP,
    LOOKUP,
    TAGS,
    SCAN,
    CAP_READ,
    CAP_WAIT,
    LOCATE,
    BEAT_READ,
    BEAT_WAIT,
    TEST,
    CLEAR,
    FINISH
  } state_t;

  state_t state;

  // ==========================================================================
  // Registers
  // ==========================================================================

  // Range
  // The range registers hold still while the sweep is busy, so they are
  // read in place. Only the current line is kept here.
  logic [TAG_LINE_W-1:0] line;
  logic                  first_line;

  // Current granule
  // The capability is decoded as its fill arrives; only the region check
  // and the base's offset in the region are kept.
  logic [63:0]           pending_tags;
  logic [5:0]            granule_index;
  logic                  in_region;
  logic [31:4]           offset;

  // Bitmap beat buffer, tagged with the region offset of its bits
  // While a beat is read, the buffer holds its address and is not valid.
  logic                  beat_valid;
  logic [31:11]          beat_tag;
  logic [127:0]          beat_buffer;

  // L2 reads in flight
  logic [1:0]            outstanding;

  // ==========================================================================
  // Combinational steps
  // ==========================================================================

  // Range start and end, end exclusive
  logic [5:0]            start_index;
  logic [TAG_LINE_W-1:0] end_line;
  logic [5:0]            end_index;
  logic                  range_empty;

  assign start_index = range_start[9:4];
  assign end_line = range_end[PA_W-1:10];
  assign end_index = range_end[9:4];
  assign range_empty = range_end[PA_W-1:4] <= range_start[PA_W-1:4];

  // Granules of this line inside the range
  // The last line is the end's own line, or the one before it when the end
  // is aligned to a line. That line + 1 equals the end line is tested
  // without the increment's carry chain: bit 0 must differ, and each higher
  // bit of the end line must equal the line's bit flipped by the carry that
  // the bits below produce.
  logic [TAG_LINE_W-1:0] next_line;
  logic [TAG_LINE_W-1:0] carry_needed;
  logic [TAG_LINE_W-1:0] carry_made;
  logic                  before_end_line;
  logic                  on_end_line;
  logic                  last_line;
  logic [63:0]           range_mask;

  assign next_line = line + TAG_LINE_W'(1);
  assign carry_needed = line ^ end_line;
  assign carry_made = {line[TAG_LINE_W-2:1] & ~end_line[TAG_LINE_W-2:1], line[0], 1'b1};
  assign before_end_line = carry_needed == carry_made;
  assign on_end_line = line == end_line;
  assign last_line = on_end_line || (before_end_line && (end_index == 6'd0));

  always_comb begin
    for (int index = 0; index < 64; index++) begin
      range_mask[index] = (!first_line || (6'(index) >= start_index)) && (!on_end_line || (6'(index) < end_index));
    end
  end

  // Lowest pending tag
  // Found in two levels of eight, the lowest non-empty byte and then its
  // lowest bit, to keep the search shallow.
  logic [7:0] byte_pending;
  logic [2:0] byte_index;
  logic [7:0] byte_tags;
  logic [2:0] bit_index_in_byte;
  logic [5:0] lowest_index;

  always_comb begin
    for (int group = 0; group < 8; group++) begin
      byte_pending[group] = |pending_tags[group * 8 +: 8];
    end
  end

  always_comb begin
    byte_index = '0;
    for (int group = 7; group >= 0; group--) begin
      if (byte_pending[group]) begin
        byte_index = 3'(group);
      end
    end
  end

  assign byte_tags = pending_tags[byte_index * 8 +: 8];

  always_comb begin
    bit_index_in_byte = '0;
    for (int position = 7; position >= 0; position--) begin
      if (byte_tags[position]) begin
        bit_index_in_byte = 3'(position);
      end
    end
  end

  assign lowest_index = {byte_index, bit_index_in_byte};

  // Base of the capability, straight from the fill
  logic [63:0] decoded_base;
  logic [64:0] decoded_top;

  dmmu_cap_decode u_decode (
    .cap  (fill_data),
    .base (decoded_base),
    .top  (decoded_top)
  );

  // Offset bits below the region size
  // Sizes under 12 act as 12 and sizes over 32 act as 32.
  logic [31:12] region_keep;

  always_comb begin
    for (int position = 12; position < 32; position++) begin
      region_keep[position] = 6'(position) < region_size;
    end
  end

  // Region and bitmap position
  logic        decoded_in_region;
  logic [31:4] decoded_offset;

  dmmu_region_check u_region (
    .base        (decoded_base[63:4]),
    .region_base (region_base[63:12]),
    .keep        (region_keep),
    .in_region   (decoded_in_region),
    .offset      (decoded_offset)
  );

  // Bitmap beat of the base, and its bit
  logic [6:0]           bit_index;
  logic                 beat_hit;
  logic                 beat_miss;
  logic [GRANULE_W-1:0] beat_addr;

  assign bit_index = offset[10:4];
  assign beat_hit = beat_valid && (beat_tag == offset[31:11]);
  assign beat_miss = (state == LOCATE) && in_region && !beat_hit;
  assign beat_addr = bitmap_base[PA_W-1:4] + GRANULE_W'(offset[31:11]);

  // Handshakes
  logic look_done;
  logic clear_done;
  logic request_done;
  logic fill_expected;
  logic capability_fill;
  logic bitmap_fill;

  assign look_done = sw_look_valid && sw_look_ready;
  assign clear_done = sw_clear_valid && sw_clear_ready;
  assign request_done = req_valid && req_ready;
  assign fill_expected = fill_valid && (fill_tag[2:1] == 2'b00) && outstanding[fill_tag[0]];
  assign capability_fill = fill_expected && (fill_tag == TAG_CAPABILITY) && (state == CAP_WAIT);
  assign bitmap_fill = fill_expected && (fill_tag == TAG_BITMAP) && (state == BEAT_WAIT);

  // ==========================================================================
  // Ports
  // ==========================================================================

  assign sw_look_valid = state == LOOKUP;
  assign sw_look_line = line;
  assign sw_clear_valid = state == CLEAR;
  assign sw_clear_granule = {line, granule_index};

  // A read waits while a fill of its tag from an aborted sweep is still due.
  assign req_valid = ((state == CAP_READ) && !outstanding[0]) || ((state == BEAT_READ) && !outstanding[1]);
  assign req_kind = L2_READ;
  assign req_addr = (state == BEAT_READ) ? beat_buffer[GRANULE_W-1:0] : {line, granule_index};
  assign req_wdata = '0;
  assign req_mask = '0;
  assign req_tag = (state == BEAT_READ) ? TAG_BITMAP : TAG_CAPABILITY;

  assign idle = (state == IDLE) && (outstanding == 2'b00);

  // ==========================================================================
  // Sequence
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n || ctrl_init) begin
      state <= IDLE;
      busy <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= SETUP;
            busy <= 1'b1;
            beat_valid <= 1'b0;
          end
        end

        SETUP: begin
          if (range_empty) begin
            state <= IDLE;
            busy <= 1'b0;
          end else begin
            state <= LOOKUP;
          end
        end

        LOOKUP: begin
          if (look_done) begin
            state <= TAGS;
          end
        end

        TAGS: begin
          if (sw_look_rsp_valid) begin
            state <= SCAN;
          end
        end

        SCAN: begin
          if (pending_tags != '0) begin
            state <= CAP_READ;
          end else if (last_line) begin
            state <= FINISH;
          end else begin
            state <= LOOKUP;
          end
        end

        CAP_READ: begin
          if (request_done) begin
            state <= CAP_WAIT;
          end
        end

        CAP_WAIT: begin
          if (capability_fill) begin
            state <= LOCATE;
          end
        end

        LOCATE: begin
          if (!in_region) begin
            state <= SCAN;
          end else if (beat_hit) begin
            state <= TEST;
          end else begin
            state <= BEAT_READ;
            beat_valid <= 1'b0;
          end
        end

        BEAT_READ: begin
          if (request_done) begin
            state <= BEAT_WAIT;
          end
        end

        BEAT_WAIT: begin
          if (bitmap_fill) begin
            state <= TEST;
            beat_valid <= 1'b1;
          end
        end

        TEST: begin
          if (beat_buffer[bit_index]) begin
            state <= CLEAR;
          end else begin
            state <= SCAN;
          end
        end

        CLEAR: begin
          if (clear_done) begin
            state <= SCAN;
          end
        end

        // The tag cache holds a clear until the L1 has taken it
        FINISH: begin
          if (!sw_clear_busy) begin
            state <= IDLE;
            busy <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Tags cleared, saturating
  // The count follows the clear handshake by one cycle, which keeps the
  // tag cache's ready off the increment. SCAN always lies between the last
  // clear and the fall of busy, so the count is final when busy falls.
  logic clear_counted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_counted <= 1'b0;
      cleared <= '0;
    end else begin
      clear_counted <= clear_done;
      if ((state == IDLE) && start && !ctrl_init) begin
        cleared <= '0;
      end else if (clear_counted && (cleared != '1)) begin
        cleared <= cleared + 32'd1;
      end
    end
  end

  // Reads in flight
  // Kept through ctrl_init, so a late fill of an aborted sweep is dropped and
  // a new read of that tag waits for it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 2'b00;
    end else begin
      for (int tag = 0; tag < 2; tag++) begin
        if (request_done && (req_tag[0] == tag[0])) begin
          outstanding[tag] <= 1'b1;
        end else if (fill_expected && (fill_tag[0] == tag[0])) begin
          outstanding[tag] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Datapath
  // ==========================================================================

  // Current line
  logic line_start;
  logic line_advance;
  logic line_clk;

  assign line_start = (state == IDLE) && start;
  assign line_advance = (state == SCAN) && (pending_tags == '0);

  dmmu_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_start || line_advance),
    .test_enable (test_mode),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    if (line_start) begin
      line <= range_start[PA_W-1:10];
    end else begin
      line <= next_line;
    end
  end

  always_ff @(posedge clk) begin
    if (line_start) begin
      first_line <= 1'b1;
    end else if (line_advance) begin
      first_line <= 1'b0;
    end

    if ((state == TAGS) && sw_look_rsp_valid) begin
      pending_tags <= sw_look_rsp_tags & range_mask;
    end else if ((state == SCAN) && (pending_tags != '0)) begin
      pending_tags[lowest_index] <= 1'b0;
      granule_index <= lowest_index;
    end
  end

  // Region check and offset of the capability's base
  logic sample_clk;

  dmmu_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (capability_fill),
    .test_enable (test_mode),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    in_region <= decoded_in_region;
    offset <= decoded_offset;
  end

  // Bitmap beat, or the address of the beat being read
  logic beat_clk;

  dmmu_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_miss || bitmap_fill),
    .test_enable (test_mode),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_tag <= offset[31:11];
    beat_buffer[127:GRANULE_W] <= fill_data[127:GRANULE_W];
    if (state == LOCATE) begin
      beat_buffer[GRANULE_W-1:0] <= beat_addr;
    end else begin
      beat_buffer[GRANULE_W-1:0] <= fill_data[GRANULE_W-1:0];
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n && !ctrl_init) begin
      assert (!((capability_fill || bitmap_fill) && !(fill_valid && (fill_tag[2:1] == 2'b00) && outstanding[fill_tag[0]])));
      assert (!(busy && (state == IDLE)));
    end
  end

endmodule
