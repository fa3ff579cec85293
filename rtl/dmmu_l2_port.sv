// ============================================================================
// dmmu_l2_port.sv  L2 request arbiter and fill router
// ============================================================================

module dmmu_l2_port
  import dmmu_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_mode,

  // Clients, indexed by CLIENT_* number
  input  logic [3:0]                        c_req_valid,
  output logic [3:0]                        c_req_ready,
  input  logic [3:0][1:0]                   c_req_kind,
  input  logic [3:0][GRANULE_W-1:0]         c_req_addr,
  input  logic [3:0][127:0]                 c_req_wdata,
  input  logic [3:0][15:0]                  c_req_mask,
  input  logic [3:0][L2_TAG_W-1:0]          c_req_tag,
  output logic [3:0]                        c_fill_valid,
  output logic [L2_TAG_W-1:0]               c_fill_tag,
  output logic [127:0]                      c_fill_data,

  // L2 request and fill channels
  output logic                              l2_req_valid,
  input  logic                              l2_req_ready,
  output logic [1:0]                        l2_req_kind,
  output logic [GRANULE_W-1:0]              l2_req_addr,
  output logic [127:0]                      l2_req_wdata,
  output logic [15:0]                       l2_req_mask,
  output logic [L2_ID_W-1:0]                l2_req_id,
  input  logic                              l2_fill_valid,
  output logic                              l2_fill_ready,
  input  logic [L2_ID_W-1:0]                l2_fill_id,
  input  logic [127:0]                      l2_fill_data,
  input  logic                              l2_idle,

  // Control
  input  logic                              ctrl_init,
  output logic                              probe_ack_sent,
  output logic                              idle
);

  localparam int CLIENTS   = 4;
  localparam int REQUEST_W = 2 + GRANULE_W + 128 + 16 + L2_ID_W;

  typedef struct packed {
    logic [1:0]           kind;
    logic [GRANULE_W-1:0] addr;
    logic [127:0]         wdata;
    logic [15:0]          mask;
    logic [L2_ID_W-1:0]   id;
  } request_t;

  // --------------------------------------------------------------------------
  // Client arbitration, round robin
  // --------------------------------------------------------------------------
  // The ready flops are set one cycle ahead for the next client in turn,
  // and only when the head register will be empty in that cycle, so that a
  // transfer can always be taken. The port therefore passes at most one
  // request every two cycles. A client that is granted but offers nothing
  // loses its turn.
  logic [1:0]         last_client;
  logic [1:0]         next_client;
  logic               any_request;
  logic               l2_seen_idle;
  logic               grant_allowed;

  always_comb begin
    next_client = last_client;
    any_request = 1'b0;
    for (int offset = CLIENTS; offset >= 1; offset--) begin
      if (c_req_valid[2'(last_client + 2'(offset))]) begin
        next_client = 2'(last_client + 2'(offset));
        any_request = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Request register: head drives the L2
  // --------------------------------------------------------------------------
  request_t           incoming;
  logic               take;
  request_t           head;
  logic               head_free;
  logic               head_valid_next;

  // The ready flops are one-hot, so the select is an AND-OR
  always_comb begin
    incoming = '0;
    for (int client = 0; client < CLIENTS; client++) begin
      request_t offered;
      offered.kind = c_req_kind[client];
      offered.addr = c_req_addr[client];
      offered.wdata = c_req_wdata[client];
      offered.mask = c_req_mask[client];
      offered.id = {2'(client), c_req_tag[client]};
      incoming = incoming | (offered & {REQUEST_W{c_req_ready[client]}});
    end
  end

  assign take = |(c_req_valid & c_req_ready);
  assign head_free = !l2_req_valid || l2_req_ready;
  assign head_valid_next = take || !head_free;
  assign grant_allowed = l2_seen_idle && !head_valid_next;

  // --------------------------------------------------------------------------
  // Control flops
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n || ctrl_init) begin
      c_req_ready <= '0;
      last_client <= 2'd3;
      l2_req_valid <= 1'b0;
      c_fill_valid <= '0;
      l2_fill_ready <= 1'b0;
      idle <= 1'b1;
    end else begin
      c_req_ready <= '0;
      if (grant_allowed && any_request) begin
        c_req_ready[next_client] <= 1'b1;
        last_client <= next_client;
      end
      l2_req_valid <= head_valid_next;
      c_fill_valid <= '0;
      if (l2_fill_valid && l2_fill_ready && l2_seen_idle) begin
        c_fill_valid[l2_fill_id[L2_ID_W-1 -: 2]] <= 1'b1;
      end
      l2_fill_ready <= 1'b1;
      idle <= !head_valid_next && !(l2_fill_valid && l2_fill_ready);
    end
  end

  // Nothing leaves after reset until the L2 has been seen idle, and every
  // fill before then answers a request from before the reset. Such fills
  // are taken and dropped, so that none can match a new request that waits
  // with the same tag.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_seen_idle <= 1'b0;
    end else if (ctrl_init) begin
      l2_seen_idle <= l2_idle;
    end else if (l2_idle) begin
      l2_seen_idle <= 1'b1;
    end
  end

  // Probe answer taken by the L2. No reset: an answer taken at the edge at
  // which a reset acts has left, and the tag cache must not send it again.
  always_ff @(posedge clk) begin
    probe_ack_sent <= l2_req_valid && l2_req_ready && (l2_req_kind == L2_PROBE_ACK);
  end

  // --------------------------------------------------------------------------
  // Datapath flops
  // --------------------------------------------------------------------------
  // Head, loaded by a transfer
  logic head_clk;

  dmmu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_mode),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= incoming;
  end

  // Fill word taken every cycle, qualified by c_fill_valid
  always_ff @(posedge clk) begin
    c_fill_tag <= l2_fill_id[L2_TAG_W-1:0];
    c_fill_data <= l2_fill_data;
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  assign l2_req_kind = head.kind;
  assign l2_req_addr = head.addr;
  assign l2_req_wdata = head.wdata;
  assign l2_req_mask = head.mask;
  assign l2_req_id = head.id;

  // --------------------------------------------------------------------------
  // Protocol assertions
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_n && !ctrl_init) begin
      assert ((c_req_ready & (c_req_ready - 4'd1)) == '0);
      assert (!(take && !head_free));
      assert (!l2_req_valid || l2_seen_idle);
    end
  end

endmodule
