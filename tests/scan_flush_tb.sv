// ============================================================================
// scan_flush_tb.sv  Scan shift through every chain of the netlist
// ============================================================================

module scan_flush_tb;

  localparam int  CHAINS       = 16;
  localparam int  LENGTH_MAX   = 1024;
  localparam int  MARKER_BITS  = 16;
  localparam int  PATTERN_BITS = 64;
  localparam int  CYCLES       = LENGTH_MAX + MARKER_BITS + PATTERN_BITS + LENGTH_MAX;
  localparam real PERIOD_NS    = 10.0;

  logic              clk;
  logic              rst_n;
  logic              test_mode;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Functional inputs stay open: with scan_en high no flop reads them
  dmmu dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  // ==========================================================================
  // Shift sequence
  // ==========================================================================
  // Zeros fill every chain first, so that the marker's leading one reaches
  // scan_out exactly one chain length after it enters. The marker carries
  // the chain index, which shows two chains that are crossed. The 0011
  // pattern then moves every flop through both values and both transitions.
  function automatic logic [MARKER_BITS-1:0] marker(int chain);
    logic [3:0] index;
    index = 4'(chain);
    return {4'b1110, index, ~index, 4'b0101};
  endfunction

  function automatic logic shift_bit(int chain, int cycle);
    int offset;
    offset = cycle - LENGTH_MAX;
    if (offset < 0) begin
      return 1'b0;
    end
    if (offset < MARKER_BITS) begin
      return marker(chain)[MARKER_BITS - 1 - offset];
    end
    offset = offset - MARKER_BITS;
    if (offset < PATTERN_BITS) begin
      return 1'(offset % 4 >= 2);
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Expected chains, from +chain_length_N and +chain_invert_N
  // ==========================================================================
  int   length [CHAINS];
  logic invert [CHAINS];
  int   failures;

  task automatic read_chains();
    int value;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), value)) begin
        $display("FAIL chain %0d: no +chain_length_%0d", chain, chain);
        failures++;
        value = 0;
      end
      length[chain] = value;
      if (value < 1 || value > LENGTH_MAX) begin
        $display("FAIL chain %0d: length %0d outside 1 to %0d", chain, value, LENGTH_MAX);
        failures++;
      end
      if (!$value$plusargs($sformatf("chain_invert_%0d=%%d", chain), value)) begin
        $display("FAIL chain %0d: no +chain_invert_%0d", chain, chain);
        failures++;
        value = 0;
      end
      invert[chain] = 1'(value);
    end
  endtask

  // ==========================================================================
  // Shift and compare
  // ==========================================================================
  logic [CHAINS-1:0] observed [CYCLES];

  // Drive and sample on the falling edge; observed[n] holds the state after
  // n rising edges.
  task automatic shift();
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      observed[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = shift_bit(chain, cycle);
      end
    end
  endtask

  // The cycle at which the marker's leading one first shows at scan_out,
  // counted from its entry, or -1
  function automatic int marker_latency(int chain);
    for (int cycle = LENGTH_MAX; cycle < CYCLES; cycle++) begin
      if (observed[cycle][chain] !== invert[chain]) begin
        return cycle - LENGTH_MAX;
      end
    end
    return -1;
  endfunction

  function automatic string latency_text(int chain);
    int latency;
    latency = marker_latency(chain);
    if (latency < 0) begin
      return "marker not seen";
    end
    return $sformatf("marker after %4d cycles", latency);
  endfunction

  task automatic check_chain(int chain);
    int   mismatches;
    int   first;
    logic expected;
    mismatches = 0;
    first = -1;
    for (int cycle = LENGTH_MAX; cycle < CYCLES; cycle++) begin
      expected = shift_bit(chain, cycle - length[chain]) ^ invert[chain];
      if (observed[cycle][chain] !== expected) begin
        mismatches++;
        if (first < 0) begin
          first = cycle;
        end
      end
    end
    if (mismatches == 0) begin
      $display("PASS chain %2d: %4d flops, %s, %s", chain, length[chain], latency_text(chain),
               invert[chain] ? "inverted" : "true");
    end else begin
      $display("FAIL chain %2d: %4d flops, %s, %0d of %0d bits differ from cycle %0d", chain,
               length[chain], latency_text(chain), mismatches, CYCLES - LENGTH_MAX, first);
      failures++;
    end
  endtask

  initial begin
    failures  = 0;
    rst_n     = 1'b0;
    test_mode = 1'b1;
    scan_en   = 1'b1;
    scan_in   = '0;
    read_chains();
    shift();
    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain(chain);
    end
    if (failures == 0) begin
      $display("RESULT PASS: %0d chains shift at their listed lengths", CHAINS);
    end else begin
      $display("RESULT FAIL: %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #(PERIOD_NS * (CYCLES + 100));
    $display("RESULT FAIL: watchdog");
    $finish;
  end

endmodule
