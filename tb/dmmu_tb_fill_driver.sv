// ============================================================================
// dmmu_tb_fill_driver.sv  L2 side of the fill bus, with its stop time
// ============================================================================

module dmmu_tb_fill_driver
  import dmmu_pkg::*;
  import dmmu_tb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              reset_command,
  input  logic              line_request_valid,
  input  logic [LINE_W-1:0] line_request,
  input  logic              l2_fill_hold,
  input  logic              test_mode,
  output logic              fbi_valid,
  output logic [FILL_W-1:0] fbi_data,
  input  logic              fbo_valid,
  input  logic [FILL_W-1:0] fbo_data
);

  // Sequencer controls: gap_percent 0 sends whenever the hold allows
  int gap_percent;
  int idle_noise;
  int sent;
  int hold_cycles;
  bit trace;

  // The L2 is not reset with the block: while set, the bus is judged and the
  // queued lines are kept through a reset of the block
  bit kept_at_reset;

  logic [LINE_W-1:0] lines [$];
  int                hold_run;

  // The two bus stages: what was sent one and two cycles ago
  logic              sent_valid [2];
  logic [FILL_W-1:0] sent_data  [2];
  logic              sent_test  [2];

  function automatic int waiting();
    return lines.size();
  endfunction

  initial begin
    trace = $test$plusargs("trace");
    gap_percent = 0;
    idle_noise = 0;
    sent = 0;
    hold_cycles = 0;
    hold_run = 0;
    kept_at_reset = 0;
    fbi_valid = 0;
    fbi_data = '0;
    sent_valid[0] = 0;
    sent_valid[1] = 0;
    sent_test[0] = 0;
    sent_test[1] = 0;
  end

  always_ff @(posedge clk) begin
    bit send;

    // Fill bus out: both stages pass every bit of the beat
    if (!rst_n && kept_at_reset && fbo_valid != sent_valid[1]) begin
      check_fail($sformatf("Interface, Fill bus: fbo_valid %0d during reset, expected %0d, the fbi_valid of two cycles before (the bus has no stall)",
                           fbo_valid, sent_valid[1]));
    end else if (!rst_n && kept_at_reset && fbo_valid && fbo_data != sent_data[1]) begin
      check_fail("Interface, Fill bus: fbo_data during reset differs from the fbi beat of two cycles before");
    end
    if (rst_n && fbo_valid != sent_valid[1]) begin
      check_fail($sformatf("fbo_valid %0d, expected %0d two cycles after fbi", fbo_valid, sent_valid[1]));
    end else if (rst_n && fbo_valid && fbo_data != sent_data[1]) begin
      check_fail("fbo_data differs from the fbi beat of two cycles before");
    end else if (rst_n && test_mode && sent_test[1] && fbo_data != sent_data[1]) begin
      // Clock gates are transparent in test mode: the data stages load every cycle
      check_fail("in test mode, fbo_data differs from fbi_data of two cycles before");
    end

    if (!rst_n && !kept_at_reset) begin
      lines.delete();
      sent_valid[0] = 0;
      sent_valid[1] = 0;
      sent_test[0] = 0;
      sent_test[1] = 0;
    end else begin
      sent_valid[1] = sent_valid[0];
      sent_data[1] = sent_data[0];
      sent_test[1] = sent_test[0];
      sent_valid[0] = fbi_valid;
      sent_data[0] = fbi_data;
      sent_test[0] = test_mode;
    end

    if ((rst_n || kept_at_reset) && line_request_valid) begin
      lines.push_back(line_request);
    end

    // Stop within L2_STOP_CYCLES of the hold
    if (trace && l2_fill_hold != (hold_run != 0)) begin
      $display("trace %0d: l2_fill_hold %0d", cycle, l2_fill_hold);
    end
    hold_run = l2_fill_hold ? hold_run + 1 : 0;
    hold_cycles <= hold_cycles + int'(l2_fill_hold);
    send = rst_n && !reset_command && lines.size() > 0 && hold_run < L2_STOP_CYCLES &&
           int'($urandom_range(99)) >= gap_percent;
    fbi_valid <= send;
    if (send) begin
      logic [FILL_W-1:0] beat;
      for (int word = 0; word < FILL_W / 32; word++) begin
        beat[word * 32 +: 32] = $urandom;
      end
      beat[553:512] = lines.pop_front();
      fbi_data <= beat;
      sent <= sent + 1;
    end else if (idle_noise != 0) begin
      logic [FILL_W-1:0] noise;
      for (int word = 0; word < FILL_W / 32; word++) begin
        noise[word * 32 +: 32] = $urandom;
      end
      fbi_data <= noise;
    end
  end

endmodule
