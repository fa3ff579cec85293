// ============================================================================
// dmmu_fill_bus.sv  Line-fill bus stages S1 and S2
// ============================================================================

module dmmu_fill_bus
  import dmmu_pkg::*;
(
  input  logic              clk,
  input  logic              test_mode,

  // From the L2, south edge
  input  logic              fbi_valid,
  input  logic [FILL_W-1:0] fbi_data,

  // To the L1, north edge
  output logic              fbo_valid,
  output logic [FILL_W-1:0] fbo_data,

  // Line address of S1 to the tag cache
  output logic              s1_valid,
  output logic [LINE_W-1:0] s1_line
);

  localparam int LINE_LSB = 512;

  logic              s1_clk;
  logic              s2_clk;
  logic [FILL_W-1:0] s1_data;

  // --------------------------------------------------------------------------
  // Valid flops
  // --------------------------------------------------------------------------
  // No reset: a line in either stage when the block is reset still reaches
  // the L1, which is not reset with the block. The L2 sends no fill while
  // rst_n is low, so both stages are empty two cycles into any reset.
  always_ff @(posedge clk) begin
    s1_valid <= fbi_valid;
    fbo_valid <= s1_valid;
  end

  // --------------------------------------------------------------------------
  // S1 data, next to the south pins
  // --------------------------------------------------------------------------
  dmmu_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (fbi_valid),
    .test_enable (test_mode),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_data <= fbi_data;
  end

  assign s1_line = s1_data[LINE_LSB +: LINE_W];

  // --------------------------------------------------------------------------
  // S2 data, next to the north pins
  // --------------------------------------------------------------------------
  dmmu_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (test_mode),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    fbo_data <= s1_data;
  end

endmodule
