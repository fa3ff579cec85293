// ============================================================================
// dmmu_regs.sv  Register port and configuration registers
// ============================================================================

module dmmu_regs
  import dmmu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   cold_reset,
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
  input  logic                   sweep_hold,
  input  logic [31:0]            sweep_cleared,

  // Translation flush fields
  output logic [1:0]             flush_kind,
  output logic [ASID_W-1:0]      flush_asid,
  output logic [VPN_W-1:0]       flush_vpn,

  // Sequencer jobs
  output logic                   job_valid,
  output logic                   job_apply,
  output logic                   job_tlb_flush,
  output logic                   job_bm_flush,
  output logic                   job_tc_flush,
  input  logic                   job_write,
  input  logic                   job_done,
  output logic                   bist_request,

  // Status
  input  logic                   init_busy,
  input  logic                   bist_busy,
  input  logic                   bist_done,
  input  logic [MACRO_COUNT-1:0] bist_fail
);

  // ==========================================================================
  // Request capture
  // ==========================================================================
  // The request is taken into flops in the cycle reg_req is first seen and
  // decoded in the next. The acknowledge cycle ignores reg_req, which the
  // requester still holds in that cycle. The fields load in every idle
  // cycle, so reg_req drives only the port state.

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_DECODE,
    PORT_WAIT,
    PORT_ACK
  } port_state_t;

  port_state_t port_state;
  logic        request_we;
  logic [7:0]  request_addr;

  always_ff @(posedge clk) begin
    if (port_state == PORT_IDLE) begin
      request_we <= reg_we;
      request_addr <= reg_addr;
    end
  end

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic        decoding;
  logic        write_strobe;
  logic        start_bit;
  logic        synchronized_write;
  logic [63:0] port_data;

  assign decoding = port_state == PORT_DECODE;
  assign write_strobe = decoding && request_we;
  assign start_bit = port_data[0];

  always_comb begin
    case (request_addr)
      REG_ASID,
      REG_PT_ROOT,
      REG_TLB_FLUSH_ALL,
      REG_TLB_FLUSH_ASID,
      REG_TLB_FLUSH_VA,
      REG_BM_FLUSH,
      REG_TC_FLUSH: synchronized_write = request_we;
      default:      synchronized_write = 1'b0;
    endcase
  end

  // ==========================================================================
  // Port sequence
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_state <= PORT_IDLE;
      reg_ack <= 1'b0;
      job_valid <= 1'b0;
      job_apply <= 1'b0;
      job_tlb_flush <= 1'b0;
      job_bm_flush <= 1'b0;
      job_tc_flush <= 1'b0;
    end else begin
      reg_ack <= 1'b0;
      case (port_state)
        PORT_IDLE: begin
          if (reg_req) begin
            port_state <= PORT_DECODE;
          end
        end

        PORT_DECODE: begin
          if (synchronized_write) begin
            port_state <= PORT_WAIT;
            job_valid <= 1'b1;
            job_apply <= (request_addr == REG_ASID) || (request_addr == REG_PT_ROOT);
            job_tlb_flush <= (request_addr == REG_TLB_FLUSH_ALL) || (request_addr == REG_TLB_FLUSH_ASID) || (request_addr == REG_TLB_FLUSH_VA);
            job_bm_flush <= request_addr == REG_BM_FLUSH;
            job_tc_flush <= request_addr == REG_TC_FLUSH;
          end else begin
            port_state <= PORT_ACK;
            reg_ack <= 1'b1;
          end
        end

        PORT_WAIT: begin
          if (job_done) begin
            port_state <= PORT_ACK;
            reg_ack <= 1'b1;
            job_valid <= 1'b0;
            job_apply <= 1'b0;
            job_tlb_flush <= 1'b0;
            job_bm_flush <= 1'b0;
            job_tc_flush <= 1'b0;
          end
        end

        default: begin
          port_state <= PORT_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Translation flush fields
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (decoding) begin
      case (request_addr)
        REG_TLB_FLUSH_ASID: flush_kind <= FLUSH_ASID;
        REG_TLB_FLUSH_VA:   flush_kind <= FLUSH_VA;
        default:            flush_kind <= FLUSH_ALL;
      endcase
    end
  end

  assign flush_asid = port_data[ASID_W-1:0];
  assign flush_vpn = port_data[PA_W-1:12];

  // ==========================================================================
  // Configuration registers
  // ==========================================================================
  // Reset values are zero, so that no unknown reaches the region check or
  // the walker before software has written them. They are not clock-gated,
  // so that they keep their values while test_mode opens the clock gates.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      asid <= '0;
      pt_root <= '0;
    end else if (job_write) begin
      if (request_addr == REG_ASID) begin
        asid <= port_data[ASID_W-1:0];
      end
      if (request_addr == REG_PT_ROOT) begin
        pt_root <= port_data[PPN_W-1:0];
      end
    end
  end

  // The tag cache's tracker and probe register keep their tag lines through
  // a reset of the block alone and send their requests once the L2 has been
  // seen idle, maybe before software writes the configuration again. So
  // TAG_BASE is cleared only by a power-on reset.
  always_ff @(posedge clk) begin
    if (cold_reset) begin
      tag_base <= '0;
    end else if (write_strobe && (request_addr == REG_TAG_BASE)) begin
      tag_base <= port_data[PA_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bitmap_base <= '0;
      region_base <= '0;
      region_size <= '0;
    end else if (write_strobe) begin
      case (request_addr)
        REG_BITMAP_BASE: bitmap_base <= port_data[PA_W-1:0];
        REG_REGION_BASE: region_base <= port_data;
        REG_REGION_SIZE: region_size <= port_data[5:0];
        default:         ;
      endcase
    end
  end

  // The sweep reads its range while it runs, so a range write then is ignored
  logic sweep_running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_start <= '0;
      sweep_end <= '0;
    end else if (write_strobe && !sweep_running) begin
      if (request_addr == REG_SWEEP_START) begin
        sweep_start <= port_data[PA_W-1:0];
      end
      if (request_addr == REG_SWEEP_END) begin
        sweep_end <= port_data[PA_W-1:0];
      end
    end
  end

  // ==========================================================================
  // Starts
  // ==========================================================================
  // A sweep start while a sweep runs or waits is ignored. A BIST start while
  // a run is pending or running is ignored by the sequencer.
  //
  // A BIST run waits for the sweep engine only before its tag-cache
  // write-back, and the engine is held idle through March C- and every
  // initialization walk. So a start taken during a BIST run or a walk waits
  // until the sequencer releases the block, and reads as busy meanwhile.

  logic sweep_request;
  logic sweep_waiting;

  assign sweep_running = sweep_busy | sweep_waiting | sweep_go;
  assign sweep_request = write_strobe && (request_addr == REG_SWEEP_CTRL) && start_bit && !sweep_running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_waiting <= 1'b0;
    end else if (!sweep_hold) begin
      sweep_waiting <= 1'b0;
    end else if (sweep_request) begin
      sweep_waiting <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_go <= 1'b0;
    end else begin
      sweep_go <= !sweep_hold && (sweep_request || sweep_waiting);
    end
  end

  assign bist_request = write_strobe && (request_addr == REG_BIST_CTRL) && start_bit;

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic        bist_pass;
  logic [63:0] read_data;

  assign bist_pass = bist_done && (bist_fail == '0);

  always_comb begin
    read_data = '0;
    case (request_addr)
      REG_ID:          read_data = {32'h444d4d55, 16'h0001, 8'(TC_WAYS), 8'(MACRO_COUNT)};
      REG_STATUS:      read_data[4:0] = {bist_pass, bist_done, bist_busy, sweep_running, init_busy};
      REG_ASID:        read_data[ASID_W-1:0] = asid;
      REG_PT_ROOT:     read_data[PPN_W-1:0] = pt_root;
      REG_TAG_BASE:    read_data[PA_W-1:0] = tag_base;
      REG_BITMAP_BASE: read_data[PA_W-1:0] = bitmap_base;
      REG_REGION_BASE: read_data = region_base;
      REG_REGION_SIZE: read_data[5:0] = region_size;
      REG_SWEEP_START: read_data[PA_W-1:0] = sweep_start;
      REG_SWEEP_END:   read_data[PA_W-1:0] = sweep_end;
      REG_SWEEP_CTRL:  read_data = {sweep_cleared, 31'd0, sweep_running};
      REG_BIST_CTRL:   read_data[2:0] = {bist_pass, bist_done, bist_busy};
      REG_BIST_FAIL:   read_data[MACRO_COUNT-1:0] = bist_fail;
      default:         read_data = '0;
    endcase
  end

  // ==========================================================================
  // Port data
  // ==========================================================================
  // One register holds the write data from the idle cycle until the write
  // has taken effect, and then the read data, which is valid with reg_ack.
  // A write leaves zero, so write acknowledges carry zero data.

  logic port_data_load;
  logic port_data_clk;

  assign port_data_load = (port_state == PORT_IDLE)
                       || (decoding && !synchronized_write)
                       || ((port_state == PORT_WAIT) && job_done);

  dmmu_clock_gate u_port_data_gate (
    .clk         (clk),
    .enable      (port_data_load),
    .test_enable (test_mode),
    .gated_clk   (port_data_clk)
  );

  always_ff @(posedge port_data_clk) begin
    if (port_state == PORT_IDLE) begin
      port_data <= reg_wdata;
    end else if (request_we) begin
      port_data <= 64'd0;
    end else begin
      port_data <= read_data;
    end
  end

  assign reg_rdata = port_data;

endmodule
