// Frozen and mutated fxm_reg_bridge side by side on two free clocks.
module bridge_miter (
  input logic              core_clk,
  input logic              reg_clk,
  input logic              reg_rst_n,
  input logic              reg_pin_rst_n,
  input logic              reg_req,
  input logic              reg_write,
  input logic [15:0]       reg_addr,
  input logic [31:0]       reg_wdata,
  input logic              rst_n,
  input logic              core_ready,
  input logic              core_pin_rst_n,
  input logic [3:0]        aligned,
  input logic [1:0]        rotation,
  input logic [7:0]        restarts,
  input logic [3:0]        alarm,
  input logic [3:0]        csr_ack,
  input logic [3:0][31:0]  csr_rdata,
  input logic [3:0]        store_ack,
  input logic [3:0][31:0]  store_data
);

  logic              reg_ack [2];
  logic [31:0]       reg_rdata [2];
  logic [65:0]       pad_pattern [2];
  logic [65:0]       pad_mask [2];
  logic [31:0]       align_expect [2];
  logic [3:0]        provisioned [2];
  logic [3:0]        alarm_clear [2];
  logic [3:0]        csr_req [2];
  logic              csr_write [2];
  logic [7:0]        csr_addr [2];
  logic [31:0]       csr_wdata [2];
  logic [3:0]        store_request [2];
  logic [7:0]        store_entry [2];
  logic              store_half [2];
  logic              store_follow [2];

  fxm_reg_bridge u_original (
    .reg_clk, .reg_rst_n, .reg_pin_rst_n, .reg_req, .reg_write, .reg_addr, .reg_wdata,
    .reg_ack       (reg_ack[0]),
    .reg_rdata     (reg_rdata[0]),
    .clk           (core_clk),
    .rst_n, .core_ready, .core_pin_rst_n,
    .pad_pattern   (pad_pattern[0]),
    .pad_mask      (pad_mask[0]),
    .align_expect  (align_expect[0]),
    .provisioned   (provisioned[0]),
    .alarm_clear   (alarm_clear[0]),
    .aligned, .rotation, .restarts, .alarm,
    .csr_req       (csr_req[0]),
    .csr_write     (csr_write[0]),
    .csr_addr      (csr_addr[0]),
    .csr_wdata     (csr_wdata[0]),
    .csr_ack, .csr_rdata,
    .store_request (store_request[0]),
    .store_entry   (store_entry[0]),
    .store_half    (store_half[0]),
    .store_follow  (store_follow[0]),
    .store_ack, .store_data
  );

  fxm_reg_bridge_mutant u_mutant (
    .reg_clk, .reg_rst_n, .reg_pin_rst_n, .reg_req, .reg_write, .reg_addr, .reg_wdata,
    .reg_ack       (reg_ack[1]),
    .reg_rdata     (reg_rdata[1]),
    .clk           (core_clk),
    .rst_n, .core_ready, .core_pin_rst_n,
    .pad_pattern   (pad_pattern[1]),
    .pad_mask      (pad_mask[1]),
    .align_expect  (align_expect[1]),
    .provisioned   (provisioned[1]),
    .alarm_clear   (alarm_clear[1]),
    .aligned, .rotation, .restarts, .alarm,
    .csr_req       (csr_req[1]),
    .csr_write     (csr_write[1]),
    .csr_addr      (csr_addr[1]),
    .csr_wdata     (csr_wdata[1]),
    .csr_ack, .csr_rdata,
    .store_request (store_request[1]),
    .store_entry   (store_entry[1]),
    .store_half    (store_half[1]),
    .store_follow  (store_follow[1]),
    .store_ack, .store_data
  );

  // CLOCK RATIO
  // At 1.0 ns and 5.0 ns with any phase, at least four core_clk edges fall between two reg_clk
  // edges. We assume only two. A core_clk edge in the same step as a reg_clk edge counts for
  // neither interval.
  logic       reg_toggle;
  logic       core_seen;
  logic [2:0] core_edges;
  logic [2:0] edges_since_reg;

  always_ff @(posedge reg_clk) begin
    reg_toggle <= !reg_toggle;
  end

  always_ff @(posedge core_clk) begin
    core_seen <= reg_toggle;
    if (core_seen != reg_toggle) begin
      core_edges <= 3'd1;
    end else if (core_edges != 3'd7) begin
      core_edges <= core_edges + 3'd1;
    end
  end

  assign edges_since_reg = (core_seen == reg_toggle) ? core_edges : 3'd0;

  always @(posedge reg_clk) begin
    assume (edges_since_reg >= 3'd2);
  end

  // REQUESTER
  // From the sample that shows reg_req high, reg_req and reg_addr hold until reg_ack is seen
  // high. The other fields and both resets are left free.
  logic        sampled_req;
  logic [15:0] sampled_addr;

  always_ff @(posedge reg_clk) begin
    sampled_req  <= reg_req;
    sampled_addr <= reg_addr;
  end

  always @(posedge reg_clk) begin
    if (sampled_req && !reg_ack[0]) begin
      assume (reg_req);
      assume (reg_addr == sampled_addr);
    end
  end

  // OUTPUTS
  always_comb begin
    assert (reg_ack[0] == reg_ack[1]);
    assert (reg_rdata[0] == reg_rdata[1]);
    assert (pad_pattern[0] == pad_pattern[1]);
    assert (pad_mask[0] == pad_mask[1]);
    assert (align_expect[0] == align_expect[1]);
    assert (provisioned[0] == provisioned[1]);
    assert (alarm_clear[0] == alarm_clear[1]);
    assert (csr_req[0] == csr_req[1]);
    assert (csr_write[0] == csr_write[1]);
    assert (csr_addr[0] == csr_addr[1]);
    assert (csr_wdata[0] == csr_wdata[1]);
    assert (store_request[0] == store_request[1]);
    assert (store_entry[0] == store_entry[1]);
    assert (store_half[0] == store_half[1]);
    assert (store_follow[0] == store_follow[1]);
  end

`ifndef NO_STRENGTHENING
  // STRENGTHENING
  localparam logic [2:0] PORT_IDLE    = 3'd0;
  localparam logic [2:0] PORT_REQUEST = 3'd1;
  localparam logic [2:0] PORT_CONFIRM = 3'd2;
  localparam logic [2:0] PORT_RETRY   = 3'd3;
  localparam logic [2:0] PORT_ACK     = 3'd4;

  logic [2:0] port_state;
  logic       request_first;
  logic       request_second;
  logic       held;
  logic       drained;

  assign port_state     = u_original.port_state;
  assign request_first  = u_original.u_request_sync.first_stage;
  assign request_second = u_original.u_request_sync.second_stage;
  assign held           = port_state == PORT_REQUEST || port_state == PORT_CONFIRM || port_state == PORT_RETRY;
  assign drained        = (port_state == PORT_CONFIRM && u_original.confirm_count != 2'd0) || port_state == PORT_ACK;

  // Copies in step apart from port_addr
  always_comb begin
    assert (u_original.port_state == u_mutant.port_state);
    assert (u_original.port_ack == u_mutant.port_ack);
    assert (u_original.confirm_count == u_mutant.confirm_count);
    assert (u_original.port_req == u_mutant.port_req);
    assert (u_original.port_write == u_mutant.port_write);
    assert (u_original.port_wdata == u_mutant.port_wdata);
    assert (u_original.cross_request == u_mutant.cross_request);
    assert (u_original.u_ack_sync.first_stage == u_mutant.u_ack_sync.first_stage);
    assert (u_original.u_ack_sync.second_stage == u_mutant.u_ack_sync.second_stage);
    assert (u_original.u_ready_sync.first_stage == u_mutant.u_ready_sync.first_stage);
    assert (u_original.u_ready_sync.second_stage == u_mutant.u_ready_sync.second_stage);
    assert (u_original.u_core_reset_sync.first_stage == u_mutant.u_core_reset_sync.first_stage);
    assert (u_original.u_core_reset_sync.second_stage == u_mutant.u_core_reset_sync.second_stage);
    assert (u_original.u_request_sync.first_stage == u_mutant.u_request_sync.first_stage);
    assert (u_original.u_request_sync.second_stage == u_mutant.u_request_sync.second_stage);
    assert (u_original.core_state == u_mutant.core_state);
    assert (u_original.cross_ack == u_mutant.cross_ack);
    assert (u_original.command_write == u_mutant.command_write);
    assert (u_original.command_addr == u_mutant.command_addr);
    assert (u_original.command_wdata == u_mutant.command_wdata);
    assert (u_original.low_valid == u_mutant.low_valid);
    assert (u_original.low_address == u_mutant.low_address);
    assert (u_original.answer == u_mutant.answer);
    assert (u_original.scratch == u_mutant.scratch);
  end

  // Handshake of the frozen copy
  always_comb begin
    assert (port_state <= PORT_ACK);
    assert (u_original.port_ack == (port_state == PORT_ACK));
    assert (u_original.cross_request == (port_state == PORT_REQUEST));
    if (port_state == PORT_CONFIRM) begin
      assert (u_original.confirm_count <= 2'd2);
    end
    if (u_original.port_req) begin
      assert (sampled_req);
    end
  end

  // Request fields held until the ack
  always_comb begin
    if (held) begin
      assert (sampled_req);
      assert (u_original.port_addr == sampled_addr);
    end
  end

  // Request drained before the ack
  // The first confirm cycle holds the two core_clk edges that empty the request synchronizer.
  always_comb begin
    if (port_state == PORT_CONFIRM && u_original.confirm_count == 2'd0) begin
      if (edges_since_reg >= 3'd1) begin
        assert (!request_first);
      end
      if (edges_since_reg >= 3'd2) begin
        assert (!request_second);
      end
    end
    if (drained) begin
      assert (!request_first);
      assert (!request_second);
    end
  end

  // Addresses apart only while no request is in flight
  always_comb begin
    if (u_original.port_addr != u_mutant.port_addr) begin
      assert (port_state == PORT_IDLE || port_state == PORT_ACK);
      assert (!u_original.cross_request);
      assert (!request_first);
      assert (!request_second);
    end
  end
`endif

endmodule
