// Frozen and mutated fxm_wr_ctrl behind one overhead lock, with the top's alignment driving it.
module wr_ctrl_restart_miter (
  input logic              clk,
  input logic              core_rst_n,
  input logic [3:0]        oh_valid,
  input logic [3:0][71:0]  oh_data,
  input logic [31:0]       expected,
  input logic              session_start,
  input logic [3:0]        alarm_clear,
  input logic              reset,
  input logic [14:0]       oh_spacing,
  input logic [131:0]      in_block,
  input logic [1:0]        in_valid,
  input logic [10:0]       read_pointer
);

  // TOP ALIGNMENT
  // The deinterleaver registers the restart once on its way to the partitions, and the
  // confirmed bits reach them directly.
  logic [1:0] rotation;
  logic       restart;
  logic [3:0] aligned;
  logic [3:0] alarm;
  logic [7:0] restarts;
  logic       in_restart;

  fxm_align u_align (
    .clk, .rst_n (core_rst_n), .oh_valid, .oh_data, .expected, .session_start, .alarm_clear,
    .rotation, .restart, .aligned, .alarm, .restarts
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      in_restart <= 1'b0;
    end else begin
      in_restart <= restart;
    end
  end

  // PARTITION 2
  logic [1:0][65:0] tag_block;
  logic [1:0][1:0]  tag_flag;
  logic [1:0]       tag_valid;
  logic             tag_restart;
  logic             tag_aligned;
  logic             lock_valid;
  logic [71:0]      lock_data;
  logic [1:0]       lock_state;
  logic             lock_lost;

  fxm_oh_lock u_oh_lock (
    .clk, .reset, .oh_spacing, .in_block, .in_valid, .in_restart,
    .in_aligned  (aligned[2]),
    .tag_block, .tag_flag, .tag_valid, .tag_restart, .tag_aligned,
    .oh_valid    (lock_valid),
    .oh_data     (lock_data),
    .lock_state, .lock_lost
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
  // A bank takes the write address only with its write request.
  always_comb begin
    assert (readable_pointer[0] == readable_pointer[1]);
    assert (bank_write[0] == bank_write[1]);
    assert (bank_write_data[0] == bank_write_data[1]);
    assert (overflow[0] == overflow[1]);
    for (int b = 0; b < 4; b++) begin
      if (bank_write[0][b]) begin
        assert (bank_write_address[0][b] == bank_write_address[1][b]);
      end
    end
  end

`ifndef NO_STRENGTHENING
  // STRENGTHENING
  always_comb begin
    assert (u_original.write_pointer == u_mutant.write_pointer);
    assert (u_original.pointer_delayed == u_mutant.pointer_delayed);
    assert (u_original.room_one == u_mutant.room_one);
    assert (u_original.room_two == u_mutant.room_two);
    assert (u_original.centred == u_mutant.centred);
    assert (u_original.dropping == u_mutant.dropping);
  end
`endif

endmodule
