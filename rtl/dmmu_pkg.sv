// ============================================================================
// dmmu_pkg.sv  Shared sizes, field positions and codes
// ============================================================================

package dmmu_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int TC_WAYS        = 2;
  localparam int MACRO_COUNT    = 10 + 2 * TC_WAYS;
  localparam int OP_ID_W        = 6;
  localparam int CLD_ID_W       = 6;
  localparam int PTW_ID_W       = 4;
  localparam int L2_ID_W        = 5;
  localparam int L2_TAG_W       = 3;
  localparam int ASID_W         = 16;
  localparam int VPN_W          = 36;
  localparam int PPN_W          = 36;
  localparam int PA_W           = 48;
  localparam int LINE_W         = 42;
  localparam int TAG_LINE_W     = 38;
  localparam int GRANULE_W      = 44;
  localparam int FILL_W         = 576;
  localparam int L2_STOP_CYCLES = 4;
  localparam int COLD_RESET_CYCLES = 16;

  // --------------------------------------------------------------------------
  // Capability format, bits of the 129-bit port vector
  // --------------------------------------------------------------------------
  localparam int CAP_ADDR_LSB   = 0;
  localparam int CAP_B_LSB      = 64;
  localparam int CAP_T_LSB      = 78;
  localparam int CAP_E_LSB      = 92;
  localparam int CAP_SEALED     = 98;
  localparam int CAP_PERM_LSB   = 99;
  localparam int CAP_TAG        = 128;
  localparam int CAP_MW         = 14;
  localparam int CAP_MAX_E      = 50;

  localparam int PERM_LOAD      = 0;
  localparam int PERM_STORE     = 1;
  localparam int PERM_LOAD_CAP  = 2;
  localparam int PERM_STORE_CAP = 3;

  // --------------------------------------------------------------------------
  // Operation kinds and sizes
  // --------------------------------------------------------------------------
  localparam logic [1:0] KIND_LOAD      = 2'd0;
  localparam logic [1:0] KIND_STORE     = 2'd1;
  localparam logic [1:0] KIND_CAP_LOAD  = 2'd2;
  localparam logic [1:0] KIND_CAP_STORE = 2'd3;

  localparam logic [2:0] SIZE_CAP       = 3'd4;

  // --------------------------------------------------------------------------
  // Fault codes, lowest non-zero code wins
  // --------------------------------------------------------------------------
  localparam logic [3:0] FAULT_NONE      = 4'd0;
  localparam logic [3:0] FAULT_TAG       = 4'd1;
  localparam logic [3:0] FAULT_SEAL      = 4'd2;
  localparam logic [3:0] FAULT_CAP_PERM  = 4'd3;
  localparam logic [3:0] FAULT_BOUNDS    = 4'd4;
  localparam logic [3:0] FAULT_ALIGN     = 4'd5;
  localparam logic [3:0] FAULT_CANONICAL = 4'd6;
  localparam logic [3:0] FAULT_PAGE      = 4'd7;
  localparam logic [3:0] FAULT_PAGE_PERM = 4'd8;

  // --------------------------------------------------------------------------
  // Translation entry, 128 bits in DTLB and L2 TLB words
  // --------------------------------------------------------------------------
  localparam int TE_VALID       = 0;
  localparam int TE_GLOBAL      = 1;
  localparam int TE_ASID_LSB    = 2;
  localparam int TE_VPN_LSB     = 18;
  localparam int TE_PPN_LSB     = 54;
  localparam int TE_PERM_LSB    = 90;
  localparam int TE_W           = 128;

  localparam int PTE_R          = 0;
  localparam int PTE_W          = 1;
  localparam int PTE_U          = 2;
  localparam int PTE_CL         = 3;
  localparam int PTE_CS         = 4;
  localparam int PTE_D          = 5;
  localparam int PTE_A          = 6;

  // --------------------------------------------------------------------------
  // Tag-cache tag word, 34 bits
  // --------------------------------------------------------------------------
  localparam int TC_TAG_LSB     = 0;
  localparam int TC_VALID       = 30;
  localparam int TC_DIRTY       = 31;

  // --------------------------------------------------------------------------
  // L2 request kinds and client numbers
  // --------------------------------------------------------------------------
  localparam logic [1:0] L2_READ      = 2'd0;
  localparam logic [1:0] L2_READ_OWN  = 2'd1;
  localparam logic [1:0] L2_WRITE     = 2'd2;
  localparam logic [1:0] L2_PROBE_ACK = 2'd3;

  localparam logic [1:0] CLIENT_TAGC  = 2'd0;
  localparam logic [1:0] CLIENT_RET0  = 2'd1;
  localparam logic [1:0] CLIENT_RET1  = 2'd2;
  localparam logic [1:0] CLIENT_SWEEP = 2'd3;

  // --------------------------------------------------------------------------
  // Register map, reg_addr values
  // --------------------------------------------------------------------------
  localparam logic [7:0] REG_ID             = 8'h00;
  localparam logic [7:0] REG_STATUS         = 8'h01;
  localparam logic [7:0] REG_ASID           = 8'h02;
  localparam logic [7:0] REG_PT_ROOT        = 8'h03;
  localparam logic [7:0] REG_TAG_BASE       = 8'h04;
  localparam logic [7:0] REG_BITMAP_BASE    = 8'h05;
  localparam logic [7:0] REG_REGION_BASE    = 8'h06;
  localparam logic [7:0] REG_REGION_SIZE    = 8'h07;
  localparam logic [7:0] REG_SWEEP_START    = 8'h08;
  localparam logic [7:0] REG_SWEEP_END      = 8'h09;
  localparam logic [7:0] REG_SWEEP_CTRL     = 8'h0a;
  localparam logic [7:0] REG_TLB_FLUSH_ALL  = 8'h0b;
  localparam logic [7:0] REG_TLB_FLUSH_ASID = 8'h0c;
  localparam logic [7:0] REG_TLB_FLUSH_VA   = 8'h0d;
  localparam logic [7:0] REG_BM_FLUSH       = 8'h0e;
  localparam logic [7:0] REG_TC_FLUSH       = 8'h0f;
  localparam logic [7:0] REG_BIST_CTRL      = 8'h10;
  localparam logic [7:0] REG_BIST_FAIL      = 8'h11;

  localparam logic [1:0] FLUSH_ALL  = 2'd0;
  localparam logic [1:0] FLUSH_ASID = 2'd1;
  localparam logic [1:0] FLUSH_VA   = 2'd2;

  // --------------------------------------------------------------------------
  // BIST bus to every collar
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic       active;
    logic       ce;
    logic       we;
    logic [7:0] addr;
    logic       data;
    logic       checkerboard;
    logic       compare;
    logic [7:0] compare_addr;
    logic       expect_data;
    logic       clear;
  } bist_bus_t;

endpackage
