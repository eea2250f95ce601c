// Register port bridge from reg_clk to the core registers, partitions and overhead stores.
module fxm_reg_bridge (
  // REGISTER PORT, REG_CLK
  input  logic              reg_clk,
  input  logic              reg_rst_n,
  input  logic              reg_pin_rst_n,   // reg_rst_n pin, before its synchronizer
  input  logic              reg_req,
  input  logic              reg_write,
  input  logic [15:0]       reg_addr,
  input  logic [31:0]       reg_wdata,
  output logic              reg_ack,
  output logic [31:0]       reg_rdata,

  // CORE_CLK
  input  logic              clk,
  input  logic              rst_n,
  input  logic              core_ready,
  input  logic              core_pin_rst_n,  // core_rst_n pin, before its synchronizer

  // TOP REGISTERS
  output logic [65:0]       pad_pattern,
  output logic [65:0]       pad_mask,
  output logic [31:0]       align_expect,
  output logic [3:0]        provisioned,
  output logic [3:0]        alarm_clear,
  input  logic [3:0]        aligned,
  input  logic [1:0]        rotation,
  input  logic [7:0]        restarts,
  input  logic [3:0]        alarm,

  // PARTITION REGISTER BUS
  output logic [3:0]        csr_req,
  output logic              csr_write,
  output logic [7:0]        csr_addr,
  output logic [31:0]       csr_wdata,
  input  logic [3:0]        csr_ack,
  input  logic [3:0][31:0]  csr_rdata,

  // OVERHEAD STORE READS
  output logic [3:0]        store_request,
  output logic [7:0]        store_entry,
  output logic              store_half,
  output logic              store_follow,
  input  logic [3:0]        store_ack,
  input  logic [3:0][31:0]  store_data
);

  // TOP REGISTER ADDRESSES
  localparam logic [3:0] ADDR_ID           = 4'h0;
  localparam logic [3:0] ADDR_PAD_PATTERN0 = 4'h1;
  localparam logic [3:0] ADDR_PAD_PATTERN1 = 4'h2;
  localparam logic [3:0] ADDR_PAD_PATTERN2 = 4'h3;
  localparam logic [3:0] ADDR_PAD_MASK0    = 4'h4;
  localparam logic [3:0] ADDR_PAD_MASK1    = 4'h5;
  localparam logic [3:0] ADDR_PAD_MASK2    = 4'h6;
  localparam logic [3:0] ADDR_ALIGN_EXPECT = 4'h8;
  localparam logic [3:0] ADDR_ALIGN_STATUS = 4'h9;
  localparam logic [3:0] ADDR_ALIGN_ALARM  = 4'hA;
  localparam logic [3:0] ADDR_PROVISIONED  = 4'hB;
  localparam logic [3:0] ADDR_SCRATCH      = 4'hC;

  // CROSSING SIGNALS
  logic        cross_request;    // reg_clk level, fields stable while high
  logic        cross_ack;        // core_clk level, answer stable while high
  logic        cross_ack_sync;
  logic        core_ready_sync;
  logic        core_pin_rst_sync;
  logic        request_sync;
  logic [31:0] answer;

  // REG_CLK SIDE

  typedef enum logic [2:0] {
    PORT_IDLE,
    PORT_REQUEST,
    PORT_CONFIRM,
    PORT_RETRY,
    PORT_ACK
  } port_state_t;

  port_state_t port_state;
  logic        port_ack;
  logic [1:0]  confirm_count;
  logic        port_req;
  logic        port_write;
  logic [15:0] port_addr;
  logic [31:0] port_wdata;

  fxm_sync #(.RESET_VALUE(1'b0)) u_ack_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .data_in  (cross_ack),
    .data_out (cross_ack_sync)
  );

  fxm_sync #(.RESET_VALUE(1'b0)) u_ready_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .data_in  (core_ready),
    .data_out (core_ready_sync)
  );

  // The raw core reset reaches this side as fast as an acknowledge can, so an answer that
  // crossed together with the start of a core reset is not passed on and the transfer is retried.
  fxm_sync #(.RESET_VALUE(1'b0)) u_core_reset_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .data_in  (core_pin_rst_n),
    .data_out (core_pin_rst_sync)
  );

  // Input registers
  // The request fields load only while idle, so they stay stable for the core side
  // for as long as cross_request is high.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      port_req <= 1'b0;
    end else begin
      port_req <= reg_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (port_state == PORT_IDLE) begin
      port_write <= reg_write;
      port_addr  <= reg_addr;
      port_wdata <= reg_wdata;
    end
  end

  // Handshake
  // A core reset seen during a request withdraws it, and the request is raised again
  // once the core is ready, so the transfer is performed after that reset. An answer is
  // held for three cycles before reg_ack rises, so that a core reset which began while the
  // answer was crossing is seen through its own synchronizer and the transfer retried.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      port_state    <= PORT_IDLE;
      cross_request <= 1'b0;
      port_ack      <= 1'b0;
      confirm_count <= 2'd0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (port_req && core_ready_sync && core_pin_rst_sync && !cross_ack_sync) begin
            port_state    <= PORT_REQUEST;
            cross_request <= 1'b1;
          end
        end
        PORT_REQUEST: begin
          if (!core_ready_sync || !core_pin_rst_sync) begin
            port_state    <= PORT_RETRY;
            cross_request <= 1'b0;
          end else if (cross_ack_sync) begin
            port_state    <= PORT_CONFIRM;
            cross_request <= 1'b0;
            confirm_count <= 2'd0;
          end
        end
        PORT_CONFIRM: begin
          if (!core_ready_sync || !core_pin_rst_sync) begin
            port_state <= PORT_RETRY;
          end else if (confirm_count == 2'd2) begin
            port_state <= PORT_ACK;
            port_ack   <= 1'b1;
          end else begin
            confirm_count <= confirm_count + 2'd1;
          end
        end
        PORT_RETRY: begin
          if (core_ready_sync && core_pin_rst_sync && !cross_ack_sync) begin
            port_state    <= PORT_REQUEST;
            cross_request <= 1'b1;
          end
        end
        default: begin
          if (!port_req) begin
            port_state <= PORT_IDLE;
            port_ack   <= 1'b0;
          end
        end
      endcase
    end
  end

  // The state machine sees reg_rst_n only through its synchronizer, two cycles late, so the
  // pin itself holds reg_ack low from the assertion. port_ack is already low when the pin rises.
  assign reg_ack = port_ack & reg_pin_rst_n;

  // Read data, stable on the core side while cross_ack is high
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_rdata <= '0;
    end else if (port_state == PORT_REQUEST && core_ready_sync && core_pin_rst_sync && cross_ack_sync) begin
      reg_rdata <= answer;
    end
  end

  // CORE_CLK SIDE

  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_DECODE,
    CORE_PARTITION,
    CORE_STORE,
    CORE_DONE
  } core_state_t;

  core_state_t core_state;
  logic        command_write;
  logic [15:0] command_addr;
  logic [31:0] command_wdata;
  logic [1:0]  target;

  fxm_sync #(.RESET_VALUE(1'b0)) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (cross_request),
    .data_out (request_sync)
  );

  // Command capture
  // The command registers drive the csr_ bus fields, so they are reset to keep the
  // partition inputs known from the first cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_write <= 1'b0;
      command_addr  <= '0;
      command_wdata <= '0;
    end else if (core_state == CORE_IDLE && request_sync && core_ready) begin
      command_write <= port_write;
      command_addr  <= port_addr;
      command_wdata <= port_wdata;
    end
  end

  // Address decode
  logic        select_top;
  logic        select_partition;
  logic        select_store;
  logic [31:0] top_read_value;
  logic [31:0] scratch;

  assign select_top       = command_addr[15:4] == 12'h000;
  assign select_partition = command_addr[15:10] == 6'b0001_00;
  assign select_store     = command_addr[15:11] == 5'b0010_0;

  logic [15:0][31:0] top_registers;

  assign top_registers[ADDR_ID]           = fxm_pkg::ID_VALUE;
  assign top_registers[ADDR_PAD_PATTERN0] = pad_pattern[31:0];
  assign top_registers[ADDR_PAD_PATTERN1] = pad_pattern[63:32];
  assign top_registers[ADDR_PAD_PATTERN2] = {30'd0, pad_pattern[65:64]};
  assign top_registers[ADDR_PAD_MASK0]    = pad_mask[31:0];
  assign top_registers[ADDR_PAD_MASK1]    = pad_mask[63:32];
  assign top_registers[ADDR_PAD_MASK2]    = {30'd0, pad_mask[65:64]};
  assign top_registers[7]                 = '0;
  assign top_registers[ADDR_ALIGN_EXPECT] = align_expect;
  assign top_registers[ADDR_ALIGN_STATUS] = {16'd0, restarts, 2'd0, rotation, aligned};
  assign top_registers[ADDR_ALIGN_ALARM]  = {28'd0, alarm};
  assign top_registers[ADDR_PROVISIONED]  = {28'd0, provisioned};
  assign top_registers[ADDR_SCRATCH]      = scratch;
  assign top_registers[13]                = '0;
  assign top_registers[14]                = '0;
  assign top_registers[15]                = '0;
  assign top_read_value                   = top_registers[command_addr[3:0]];

  // Transfer sequence
  logic       low_valid;      // last transfer read half 0 of a store entry
  logic [9:0] low_address;    // store and entry of that read

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_state    <= CORE_IDLE;
      cross_ack     <= 1'b0;
      csr_req       <= '0;
      store_request <= '0;
      low_valid     <= 1'b0;
    end else begin
      csr_req       <= '0;
      store_request <= '0;
      case (core_state)
        CORE_IDLE: begin
          if (request_sync && core_ready) begin
            core_state <= CORE_DECODE;
          end
        end
        CORE_DECODE: begin
          low_valid <= select_store & !command_write & !command_addr[0];
          if (select_partition) begin
            csr_req[command_addr[9:8]] <= 1'b1;
            core_state <= CORE_PARTITION;
          end else if (select_store && !command_write) begin
            store_request[command_addr[10:9]] <= 1'b1;
            core_state <= CORE_STORE;
          end else begin
            cross_ack  <= 1'b1;
            core_state <= CORE_DONE;
          end
        end
        CORE_PARTITION: begin
          if (csr_ack[target]) begin
            cross_ack  <= 1'b1;
            core_state <= CORE_DONE;
          end
        end
        CORE_STORE: begin
          if (store_ack[target]) begin
            cross_ack  <= 1'b1;
            core_state <= CORE_DONE;
          end
        end
        default: begin
          if (!request_sync) begin
            cross_ack  <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // Bus fields
  // The partition and store fields are taken straight from the command registers,
  // which hold for the whole transfer.
  assign target       = select_partition ? command_addr[9:8] : command_addr[10:9];
  assign csr_write    = command_write;
  assign csr_addr     = command_addr[7:0];
  assign csr_wdata    = command_wdata;
  assign store_entry  = command_addr[8:1];
  assign store_half   = command_addr[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_follow <= 1'b0;
      low_address  <= '0;
    end else if (core_state == CORE_DECODE) begin
      store_follow <= command_addr[0] & low_valid & (low_address == command_addr[10:1]);
      low_address  <= command_addr[10:1];
    end
  end

  // Answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer <= '0;
    end else if (core_state == CORE_DECODE) begin
      answer <= (select_top && !command_write) ? top_read_value : 32'd0;
    end else if (core_state == CORE_PARTITION && csr_ack[target]) begin
      answer <= command_write ? 32'd0 : csr_rdata[target];
    end else if (core_state == CORE_STORE && store_ack[target]) begin
      answer <= store_data[target];
    end
  end

  // Top register writes
  logic write_top;

  assign write_top = core_state == CORE_DECODE && select_top && command_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pad_pattern  <= fxm_pkg::PAD_PATTERN_DEFAULT;
      pad_mask     <= fxm_pkg::PAD_MASK_DEFAULT;
      align_expect <= fxm_pkg::ALIGN_EXPECT_DEFAULT;
      scratch      <= '0;
      alarm_clear  <= '0;
    end else begin
      alarm_clear <= '0;
      if (write_top) begin
        case (command_addr[3:0])
          ADDR_PAD_PATTERN0: pad_pattern[31:0]  <= command_wdata;
          ADDR_PAD_PATTERN1: pad_pattern[63:32] <= command_wdata;
          ADDR_PAD_PATTERN2: pad_pattern[65:64] <= command_wdata[1:0];
          ADDR_PAD_MASK0:    pad_mask[31:0]     <= command_wdata;
          ADDR_PAD_MASK1:    pad_mask[63:32]    <= command_wdata;
          ADDR_PAD_MASK2:    pad_mask[65:64]    <= command_wdata[1:0];
          ADDR_ALIGN_EXPECT: align_expect       <= command_wdata;
          ADDR_ALIGN_ALARM:  alarm_clear        <= command_wdata[3:0];
          ADDR_SCRATCH:      scratch            <= command_wdata;
          default: begin
          end
        endcase
      end
    end
  end

  // Provisioned copy of each CTRL.ENABLE, taken when the partition applies the write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      provisioned <= '0;
    end else if (core_state == CORE_PARTITION && csr_ack[target] && command_write && command_addr[7:0] == fxm_pkg::CSR_CTRL) begin
      provisioned[target] <= command_wdata[0];
    end
  end

endmodule
