// Frozen and mutated fxm_wr_ctrl, each writing its own copy of bank 1, under the buffer's access rules.
module wr_ctrl_bank_miter (
  input logic             clk,
  input logic             reset,
  input logic [1:0][65:0] tag_block,
  input logic [1:0][1:0]  tag_flag,
  input logic [1:0]       tag_valid,
  input logic             tag_restart,
  input logic             tag_aligned,
  input logic [10:0]      read_pointer,
  input logic             read,
  input logic [7:0]       read_address
);

  logic [10:0]      readable_pointer [2];
  logic [3:0]       bank_write [2];
  logic [3:0][7:0]  bank_write_address [2];
  logic [3:0][67:0] bank_write_data [2];
  logic             overflow [2];
  logic [67:0]      read_data [2];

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

  fxm_bank u_original_bank (
    .clk, .reset, .read, .read_address,
    .read_data     (read_data[0]),
    .write         (bank_write[0][1]),
    .write_address (bank_write_address[0][1]),
    .write_data    (bank_write_data[0][1])
  );

  fxm_bank u_mutant_bank (
    .clk, .reset, .read, .read_address,
    .read_data     (read_data[1]),
    .write         (bank_write[1][1]),
    .write_address (bank_write_address[1][1]),
    .write_data    (bank_write_data[1][1])
  );

  // ACCESS RULES
  // The read side never reads the bank in two cycles in a row, and it reads an entry once after
  // each write request to it, three or more cycles after the request. A reset empties the buffer.
  (* anyconst *) logic [7:0] tracked;

  logic       started = 1'b0;
  logic       read_before = 1'b0;
  logic       write_tracked;
  logic [1:0] write_age = 2'd0;  // cycles since the last write request to the tracked entry, up to 2
  logic       readable = 1'b0;   // the tracked entry was written and not read since
  logic       check = 1'b0;

  assign write_tracked = bank_write[0][1] && bank_write_address[0][1] == tracked;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    read_before <= read;
    check <= read && read_address == tracked;
    if (reset) begin
      readable <= 1'b0;
    end else if (write_tracked) begin
      readable <= 1'b1;
    end else if (read && read_address == tracked) begin
      readable <= 1'b0;
    end
    if (write_tracked) begin
      write_age <= 2'd0;
    end else if (write_age != 2'd2) begin
      write_age <= write_age + 2'd1;
    end
  end

  always_comb begin
    if (!started) begin
      assume (reset);
    end
    if (started) begin
      assume (!(read && read_before));
    end
    if (read && read_address == tracked) begin
      assume (readable && write_age == 2'd2);
    end
  end

  // OUTPUTS
  // Bank 1 read data counts only in the cycle after a read, where the read path loads it.
  always_comb begin
    assert (readable_pointer[0] == readable_pointer[1]);
    assert ({bank_write[0][3:2], bank_write[0][0]} == {bank_write[1][3:2], bank_write[1][0]});
    assert (bank_write_address[0] == bank_write_address[1]);
    assert (bank_write_data[0] == bank_write_data[1]);
    assert (overflow[0] == overflow[1]);
    if (check) begin
      assert (read_data[0] == read_data[1]);
    end
  end

`ifndef NO_STRENGTHENING
  // STRENGTHENING
  // The frozen bank holds the request of the cycle before. The mutant's bank can keep a held
  // write through a read cycle without a request, so it holds the request of one of the two
  // cycles before. A write to the tracked entry may then still be held when a read of it becomes
  // allowed, but the cycle before read the bank, so that read cannot come yet.
  logic        write_before = 1'b0;
  logic [7:0]  address_before = 8'd0;
  logic [67:0] data_before = 68'd0;
  logic [7:0]  address_two_before = 8'd0;
  logic [67:0] data_two_before = 68'd0;
  logic        mutant_hold_recent;
  logic [67:0] original_word;
  logic [67:0] mutant_word;

  always_ff @(posedge clk) begin
    write_before <= bank_write[0][1];
    address_before <= bank_write_address[0][1];
    data_before <= bank_write_data[0][1];
    address_two_before <= address_before;
    data_two_before <= data_before;
  end

  assign mutant_hold_recent = (u_mutant_bank.hold_address == address_before && u_mutant_bank.hold_data == data_before) ||
                              (read_before && u_mutant_bank.hold_address == address_two_before &&
                               u_mutant_bank.hold_data == data_two_before);

  assign original_word = {u_original_bank.u_sram_high.u_macro.memory[tracked], u_original_bank.u_sram_low.u_macro.memory[tracked]};
  assign mutant_word = {u_mutant_bank.u_sram_high.u_macro.memory[tracked], u_mutant_bank.u_sram_low.u_macro.memory[tracked]};

  always_comb begin
    if (started) begin
      assert (u_original.write_pointer == u_mutant.write_pointer);
      assert (u_original.pointer_delayed == u_mutant.pointer_delayed);
      assert (u_original.room_one == u_mutant.room_one);
      assert (u_original.room_two == u_mutant.room_two);
      assert (u_original.centred == u_mutant.centred);
      assert (u_original.dropping == u_mutant.dropping);
      assert (bank_write[0][1] != bank_write[1][1]);
      assert (!u_original_bank.hold_full || write_before);
      assert (!u_original_bank.hold_full || u_original_bank.hold_address == address_before);
      assert (!u_original_bank.hold_full || u_original_bank.hold_data == data_before);
      assert (!u_mutant_bank.hold_full || mutant_hold_recent);
      if (readable && write_age == 2'd2) begin
        assert (bank_write[0][1] || bank_write_address[0][1] != tracked || bank_write_data[0][1] == original_word);
        assert (!u_mutant_bank.hold_full || u_mutant_bank.hold_address != tracked || u_mutant_bank.hold_data == original_word);
        assert (mutant_word == original_word || (u_mutant_bank.hold_full && u_mutant_bank.hold_address == tracked && read_before));
      end
    end
  end
`endif

endmodule
