// Frozen and mutated fxm_wr_ctrl side by side on the same inputs.
module wr_ctrl_miter (
  input logic             clk,
  input logic             reset,
  input logic [1:0][65:0] tag_block,
  input logic [1:0][1:0]  tag_flag,
  input logic [1:0]       tag_valid,
  input logic             tag_restart,
  input logic             tag_aligned,
  input logic [10:0]      read_pointer
);

  logic [10:0]      readable_pointer [2];
  logic [3:0]       bank_write [2];
  logic [3:0][7:0]  bank_write_address [2];
  logic [3:0][67:0] bank_write_data [2];
  logic             overflow [2];

  fxm_wr_ctrl u_original (
    .clk, .reset, .tag_block, .tag_flag, .tag_valid, .tag_restart, .tag_aligned, .read_pointer,
    .readable_pointer   (readable_pointer[0]),
    .bank_write         (bank_write[0]),
    .bank_write_address (bank_write_address[0]),
    .bank_write_data    (bank_write_data[0]),
    .overflow           (overflow[0])
  );

  fxm_wr_ctrl_mutant u_mutant (
    .clk, .reset, .tag_block, .tag_flag, .tag_valid, .tag_restart, .tag_aligned, .read_pointer,
    .readable_pointer   (readable_pointer[1]),
    .bank_write         (bank_write[1]),
    .bank_write_address (bank_write_address[1]),
    .bank_write_data    (bank_write_data[1]),
    .overflow           (overflow[1])
  );

  // OUTPUTS
  always_comb begin
    assert (readable_pointer[0] == readable_pointer[1]);
    assert (bank_write[0] == bank_write[1]);
    assert (bank_write_address[0] == bank_write_address[1]);
    assert (bank_write_data[0] == bank_write_data[1]);
    assert (overflow[0] == overflow[1]);
  end

`ifndef NO_STRENGTHENING
  // STRENGTHENING
  // The centre flag may differ only while no drop is in progress, where it is not read.
  always_comb begin
    assert (u_original.write_pointer == u_mutant.write_pointer);
    assert (u_original.pointer_delayed == u_mutant.pointer_delayed);
    assert (u_original.room_one == u_mutant.room_one);
    assert (u_original.room_two == u_mutant.room_two);
    assert (u_original.dropping == u_mutant.dropping);
    assert (u_original.centred == u_mutant.centred || !u_original.dropping);
  end
`endif

endmodule
