// ============================================================================
// reset_x_tb.sv  Control outputs known after reset, four-state
// ============================================================================

module reset_x_tb;

  localparam real PERIOD_NS     = 1.25;
  localparam int  RESET_CYCLES  = 20;
  localparam int  CHECK_CYCLES  = 400;
  localparam int  REPORT_LIMIT  = 20;

  // Port signals, the design, drive_inputs() and control[], from the netlist
  `include "reset_x_ports.svh"

  initial begin
    clk = 1'b0;
    #(PERIOD_NS);
    forever begin
      #(PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  int unknown_cycles [CONTROL_BITS];
  int first_unknown  [CONTROL_BITS];
  int reports;
  int known_after;

  function automatic int unknown_count();
    int count;
    count = 0;
    for (int index = 0; index < CONTROL_BITS; index++) begin
      if ($isunknown(control[index])) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic check_cycle(int cycle);
    for (int index = 0; index < CONTROL_BITS; index++) begin
      if ($isunknown(control[index])) begin
        if (unknown_cycles[index] == 0) begin
          first_unknown[index] = cycle;
        end
        unknown_cycles[index]++;
        if (reports < REPORT_LIMIT) begin
          $display("FAIL cycle %0d after reset: %s is %b", cycle, control_name[index], control[index]);
          reports++;
        end
      end
    end
  endtask

  // ==========================================================================
  // Reset, then idle
  // ==========================================================================
  // Every input is known from time zero. Samples are taken on the falling
  // edge, half a cycle after the flops have moved.
  initial begin
    int failed_bits;
    reports = 0;
    known_after = -1;
    for (int index = 0; index < CONTROL_BITS; index++) begin
      unknown_cycles[index] = 0;
      first_unknown[index] = -1;
    end
    drive_inputs();
    rst_n = 1'b0;

    for (int cycle = 1; cycle <= RESET_CYCLES; cycle++) begin
      @(negedge clk);
      if (known_after < 0 && unknown_count() == 0) begin
        known_after = cycle;
      end
    end
    $display("reset: %0d cycles low, control outputs all known after %0d", RESET_CYCLES, known_after);

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      if (cycle == 0) begin
        rst_n = 1'b1;
      end else begin
        @(negedge clk);
      end
      check_cycle(cycle);
    end

    $write("high at the end:");
    for (int index = 0; index < CONTROL_BITS; index++) begin
      if (control[index] === 1'b1) begin
        $write(" %s", control_name[index]);
      end
    end
    $write("\n");

    failed_bits = 0;
    for (int index = 0; index < CONTROL_BITS; index++) begin
      if (unknown_cycles[index] != 0) begin
        $display("FAIL %s unknown in %0d of %0d cycles, first at cycle %0d", control_name[index],
                 unknown_cycles[index], CHECK_CYCLES, first_unknown[index]);
        failed_bits++;
      end
    end
    if (failed_bits == 0) begin
      $display("RESULT PASS: %0d control output bits known in all %0d cycles after reset",
               CONTROL_BITS, CHECK_CYCLES);
    end else begin
      $display("RESULT FAIL: %0d of %0d control output bits unknown after reset", failed_bits, CONTROL_BITS);
    end
    $finish;
  end

  initial begin
    #(PERIOD_NS * (RESET_CYCLES + CHECK_CYCLES + 100));
    $display("RESULT FAIL: watchdog");
    $finish;
  end

endmodule
