// ============================================================================
// bist_tb.sv  BIST runs from the pin and the register port
// ============================================================================

// The same bench drives the RTL and a flow netlist. Every input is idle, so
// the block sends no L2 or walker request, and the BIST sequence has nothing
// to drain. A run passes when bist_done rises within the specification's
// limit, bist_fail and BIST_FAIL equal +expect_fail (a macro number, none if
// absent), and STATUS and BIST_CTRL agree with them.
//
//   +start=pin|register|both   which starts, in that order (default both)
//   +expect_fail=N             the macro whose fail bit must rise alone
//   +period_ns=F               clock period (default 1.25)

module bist_tb;
  import dmmu_pkg::*;

  localparam int CYCLE_LIMIT  = 50000;
  localparam int WAIT_LIMIT   = 60000;
  localparam int RESET_CYCLES = 20;

  // ==========================================================================
  // Clock and cycle count
  // ==========================================================================
  logic    clk;
  real     period_ns;
  longint  cycle;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.25;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    cycle = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic                   rst_n;
  logic                   reg_req;
  logic                   reg_we;
  logic [7:0]             reg_addr;
  logic [63:0]            reg_wdata;
  logic                   reg_ack;
  logic [63:0]            reg_rdata;
  logic                   agu0_ready;
  logic                   agu1_ready;
  logic                   cld0_ready;
  logic                   cld1_ready;
  logic                   l1t_wb_ready;
  logic                   l2_req_valid;
  logic                   ptw_req_valid;
  logic                   l2_fill_hold;
  logic                   bist_start;
  logic                   bist_done;
  logic [MACRO_COUNT-1:0] bist_fail;

  // Outputs that the bench does not judge
  logic                   res0_valid;
  logic [CLD_ID_W-1:0]    res0_id;
  logic [128:0]           res0_cap;
  logic                   res1_valid;
  logic [CLD_ID_W-1:0]    res1_id;
  logic [128:0]           res1_cap;
  logic                   l1a0_valid;
  logic [OP_ID_W-1:0]     l1a0_id;
  logic [PA_W-1:0]        l1a0_pa;
  logic [3:0]             l1a0_fault;
  logic                   l1a1_valid;
  logic [OP_ID_W-1:0]     l1a1_id;
  logic [PA_W-1:0]        l1a1_pa;
  logic [3:0]             l1a1_fault;
  logic                   l1t_fill_valid;
  logic [LINE_W-1:0]      l1t_fill_line;
  logic [3:0]             l1t_fill_tags;
  logic                   l1t_fill_pending;
  logic                   l1t_upd_valid;
  logic [LINE_W-1:0]      l1t_upd_line;
  logic [3:0]             l1t_upd_tags;
  logic                   l1t_upd_clear;
  logic                   fbo_valid;
  logic [FILL_W-1:0]      fbo_data;
  logic [1:0]             l2_req_kind;
  logic [GRANULE_W-1:0]   l2_req_addr;
  logic [127:0]           l2_req_wdata;
  logic [15:0]            l2_req_mask;
  logic [L2_ID_W-1:0]     l2_req_id;
  logic                   l2_fill_ready;
  logic                   l2_prb_ready;
  logic [PTW_ID_W-1:0]    ptw_req_id;
  logic [VPN_W-1:0]       ptw_req_vpn;
  logic [ASID_W-1:0]      ptw_req_asid;
  logic [PPN_W-1:0]       ptw_req_root;
  logic [15:0]            scan_out;

  // Idle inputs: no operation, load, write-back, fill, probe or response
  dmmu dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .agu0_valid       (1'b0),
    .agu0_ready       (agu0_ready),
    .agu0_kind        (2'd0),
    .agu0_size        (3'd0),
    .agu0_user        (1'b0),
    .agu0_id          ('0),
    .agu0_cap         ('0),
    .agu0_addr        ('0),
    .agu1_valid       (1'b0),
    .agu1_ready       (agu1_ready),
    .agu1_kind        (2'd0),
    .agu1_size        (3'd0),
    .agu1_user        (1'b0),
    .agu1_id          ('0),
    .agu1_cap         ('0),
    .agu1_addr        ('0),
    .res0_valid       (res0_valid),
    .res0_id          (res0_id),
    .res0_cap         (res0_cap),
    .res1_valid       (res1_valid),
    .res1_id          (res1_id),
    .res1_cap         (res1_cap),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .l1a0_valid       (l1a0_valid),
    .l1a0_id          (l1a0_id),
    .l1a0_pa          (l1a0_pa),
    .l1a0_fault       (l1a0_fault),
    .l1a1_valid       (l1a1_valid),
    .l1a1_id          (l1a1_id),
    .l1a1_pa          (l1a1_pa),
    .l1a1_fault       (l1a1_fault),
    .cld0_valid       (1'b0),
    .cld0_ready       (cld0_ready),
    .cld0_id          ('0),
    .cld0_cap         ('0),
    .cld1_valid       (1'b0),
    .cld1_ready       (cld1_ready),
    .cld1_id          ('0),
    .cld1_cap         ('0),
    .l1t_fill_valid   (l1t_fill_valid),
    .l1t_fill_line    (l1t_fill_line),
    .l1t_fill_tags    (l1t_fill_tags),
    .l1t_fill_pending (l1t_fill_pending),
    .l1t_upd_valid    (l1t_upd_valid),
    .l1t_upd_ready    (1'b1),
    .l1t_upd_line     (l1t_upd_line),
    .l1t_upd_tags     (l1t_upd_tags),
    .l1t_upd_clear    (l1t_upd_clear),
    .l1t_wb_valid     (1'b0),
    .l1t_wb_ready     (l1t_wb_ready),
    .l1t_wb_line      ('0),
    .l1t_wb_tags      ('0),
    .l1t_wb_known     ('0),
    .fbi_valid        (1'b0),
    .fbi_data         ('0),
    .fbo_valid        (fbo_valid),
    .fbo_data         (fbo_data),
    .l2_req_valid     (l2_req_valid),
    .l2_req_ready     (1'b1),
    .l2_req_kind      (l2_req_kind),
    .l2_req_addr      (l2_req_addr),
    .l2_req_wdata     (l2_req_wdata),
    .l2_req_mask      (l2_req_mask),
    .l2_req_id        (l2_req_id),
    .l2_fill_valid    (1'b0),
    .l2_fill_ready    (l2_fill_ready),
    .l2_fill_id       ('0),
    .l2_fill_data     ('0),
    .l2_prb_valid     (1'b0),
    .l2_prb_ready     (l2_prb_ready),
    .l2_prb_line      ('0),
    .l2_fill_hold     (l2_fill_hold),
    .l2_idle          (1'b1),
    .ptw_req_valid    (ptw_req_valid),
    .ptw_req_ready    (1'b1),
    .ptw_req_id       (ptw_req_id),
    .ptw_req_vpn      (ptw_req_vpn),
    .ptw_req_asid     (ptw_req_asid),
    .ptw_req_root     (ptw_req_root),
    .ptw_rsp_valid    (1'b0),
    .ptw_rsp_id       ('0),
    .ptw_rsp_ppn      ('0),
    .ptw_rsp_perm     ('0),
    .ptw_rsp_global   (1'b0),
    .ptw_rsp_fault    (1'b0),
    .ptw_idle         (1'b1),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          ('0),
    .scan_out         (scan_out),
    .bist_start       (bist_start),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================
  int failures;

  function automatic void check_fail(string text);
    $display("FAIL cycle %0d: %s", cycle, text);
    failures++;
  endfunction

  // With every input idle, a request is a fault of the block
  always @(negedge clk) begin
    if (rst_n && l2_req_valid === 1'b1) begin
      check_fail("l2_req_valid high with no traffic offered");
    end
    if (rst_n && ptw_req_valid === 1'b1) begin
      check_fail("ptw_req_valid high with no traffic offered");
    end
  end

  // ==========================================================================
  // Register port
  // ==========================================================================
  // The request is driven on the falling edge, held until the acknowledge
  // and dropped in its cycle.
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [63:0] data,
                            output logic [63:0] read_data);
    int waited;
    @(negedge clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < WAIT_LIMIT);
    if (reg_ack !== 1'b1) begin
      check_fail($sformatf("register %h %s not acknowledged", address, write ? "write" : "read"));
    end
    read_data = reg_rdata;
    reg_req = 1'b0;
    reg_we = 1'b0;
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [63:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [63:0] data);
    logic [63:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  // ==========================================================================
  // Reset and the initialization walk
  // ==========================================================================
  task automatic reset_block();
    logic [63:0] value;
    int          polls;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    polls = 0;
    do begin
      reg_read(REG_STATUS, value);
      polls++;
    end while (value[0] !== 1'b0 && polls < 1000);
    if (value[0] !== 1'b0) begin
      check_fail("initialization still busy after reset");
    end

    // The macro count in ID must match the bench's fail vector
    reg_read(REG_ID, value);
    if (value[7:0] !== 8'(MACRO_COUNT)) begin
      check_fail($sformatf("ID reads %h, macro count %0d expected", value, MACRO_COUNT));
    end
    $display("reset done at cycle %0d, ID %h", cycle, value);
  endtask

  // ==========================================================================
  // One BIST run
  // ==========================================================================
  task automatic wait_done_low();
    int waited;
    waited = 0;
    while (bist_done !== 1'b0 && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
  endtask

  // Cycles count from the rising edge that first sees the start
  task automatic run_bist(input string source, input logic [MACRO_COUNT-1:0] expected, input int run);
    logic [63:0] value;
    longint      started;
    longint      cycles;
    int          waited;

    if (source == "pin") begin
      @(negedge clk);
      started = cycle;
      bist_start = 1'b1;
      @(negedge clk);
      bist_start = 1'b0;
    end else begin
      // reg_write drives the request at the next falling edge
      started = cycle + 1;
      reg_write(REG_BIST_CTRL, 64'd1);
    end

    // A result left by an earlier run is cleared when the run is accepted
    wait_done_low();
    waited = 0;
    while (bist_done !== 1'b1 && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    cycles = cycle - started;
    if (bist_done !== 1'b1) begin
      check_fail($sformatf("run %0d (%s): bist_done not seen within %0d cycles", run, source, WAIT_LIMIT));
      return;
    end
    if (cycles > CYCLE_LIMIT) begin
      check_fail($sformatf("run %0d (%s): %0d cycles, more than %0d", run, source, cycles, CYCLE_LIMIT));
    end

    // Results, per macro
    if (bist_fail !== expected) begin
      check_fail($sformatf("run %0d (%s): bist_fail %b, expected %b", run, source, bist_fail, expected));
    end
    reg_read(REG_BIST_FAIL, value);
    if (value !== 64'(expected)) begin
      check_fail($sformatf("run %0d (%s): BIST_FAIL %h, expected %h", run, source, value, 64'(expected)));
    end
    reg_read(REG_STATUS, value);
    if (value[4:2] !== {expected == '0, 1'b1, 1'b0}) begin
      check_fail($sformatf("run %0d (%s): STATUS %h, busy %b done %b pass %b", run, source, value,
                           value[2], value[3], value[4]));
    end
    reg_read(REG_BIST_CTRL, value);
    if (value[2:0] !== {expected == '0, 1'b1, 1'b0}) begin
      check_fail($sformatf("run %0d (%s): BIST_CTRL %h, busy %b done %b pass %b", run, source, value,
                           value[0], value[1], value[2]));
    end
    if (bist_done !== 1'b1) begin
      check_fail($sformatf("run %0d (%s): bist_done fell before the next start", run, source));
    end

    $display("run %0d (%s): bist_done after %0d cycles, bist_fail %b", run, source, cycles, bist_fail);
    $display("FIGURE bist_cycles_%s %0d", source, cycles);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    string                  start;
    int                     expected_bit;
    logic [MACRO_COUNT-1:0] expected;

    failures = 0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    bist_start = 1'b0;
    rst_n = 1'b0;

    if (!$value$plusargs("start=%s", start)) begin
      start = "both";
    end
    expected = '0;
    if ($value$plusargs("expect_fail=%d", expected_bit)) begin
      if (expected_bit < 0 || expected_bit >= MACRO_COUNT) begin
        check_fail($sformatf("+expect_fail=%0d is no macro number", expected_bit));
      end else begin
        expected[expected_bit] = 1'b1;
      end
    end
    $display("bist: start %s, expected bist_fail %b, clock %0.3f ns", start, expected, period_ns);

    reset_block();
    case (start)
      "pin": begin
        run_bist("pin", expected, 1);
      end
      "register": begin
        run_bist("register", expected, 1);
      end
      "both": begin
        run_bist("pin", expected, 1);
        run_bist("register", expected, 2);
      end
      default: begin
        check_fail({"unknown +start=", start});
      end
    endcase

    if (failures == 0) begin
      $display("RESULT PASS: BIST start %s, bist_fail %b", start, expected);
    end else begin
      $display("RESULT FAIL: %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #(period_ns * 4 * WAIT_LIMIT);
    $display("RESULT FAIL: watchdog");
    $finish;
  end

endmodule
