// One buffer bank: two 256x34 SRAMs, read-over-write arbiter and a write holding register.
module fxm_bank (
  input  logic        clk,
  input  logic        reset,

  // READ REQUEST
  input  logic        read,
  input  logic [7:0]  read_address,
  output logic [67:0] read_data,

  // WRITE REQUEST
  input  logic        write,
  input  logic [7:0]  write_address,
  input  logic [67:0] write_data
);

  logic        hold_full;
  logic [7:0]  hold_address;
  logic [67:0] hold_data;
  logic        write_pending;
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [67:0] sram_data;
  logic        hold_capture;

  // ARBITER
  assign write_pending = hold_full | write;
  assign sram_enable = read | write_pending;
  assign sram_write = ~read & write_pending;
  assign sram_address = read ? read_address : (hold_full ? hold_address : write_address);
  assign sram_data = hold_full ? hold_data : write_data;

  // HOLDING REGISTER
  assign hold_capture = write & (read | hold_full);

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_full <= 1'b0;
    end else if (read) begin
      hold_full <= write_pending;
    end else begin
      hold_full <= hold_capture;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_capture) begin
      hold_address <= write_address;
      hold_data <= write_data;
    end
  end

`ifndef SYNTHESIS
  // Nothing is judged before the first reset, since the state is unknown until then
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // The access pattern of the buffer leaves a free cycle between two writes to a bank, so the
  // held write has always gone to the SRAM before the next one arrives.
  hold_free_at_write: assert property (@(posedge clk) disable iff (reset || !reset_seen)
    !(write && hold_full));
`endif

  // SRAM PAIR
  fxm_sram_256x34 u_sram_low (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_data[33:0]),
    .read_data  (read_data[33:0])
  );

  fxm_sram_256x34 u_sram_high (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_data[67:34]),
    .read_data  (read_data[67:34])
  );

endmodule
