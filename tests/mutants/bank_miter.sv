// Frozen and mutated fxm_bank side by side under the buffer's access rules.
module bank_miter (
  input logic        clk,
  input logic        reset,
  input logic        read,
  input logic [7:0]  read_address,
  input logic        write,
  input logic [7:0]  write_address,
  input logic [67:0] write_data
);

  logic [67:0] read_data [2];

  fxm_bank u_original (
    .clk, .reset, .read, .read_address, .write, .write_address, .write_data,
    .read_data (read_data[0])
  );

  fxm_bank_mutant u_mutant (
    .clk, .reset, .read, .read_address, .write, .write_address, .write_data,
    .read_data (read_data[1])
  );

  // ACCESS RULES
  // The buffer neither reads nor writes a bank in two cycles in a row, and it reads an entry once
  // after each write to it, three or more cycles after the write request. A reset empties the
  // buffer, so no entry is read again before it is rewritten.
  (* anyconst *) logic [7:0] tracked;

  logic started = 1'b0;
  logic read_before = 1'b0;
  logic write_before = 1'b0;
  logic [1:0] write_age = 2'd0;  // cycles since the last write request to the tracked entry, up to 2
  logic readable = 1'b0;         // the tracked entry was written and not read since
  logic check = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    read_before <= read;
    write_before <= write;
    check <= read && read_address == tracked;
    if (reset) begin
      readable <= 1'b0;
    end else if (write && write_address == tracked) begin
      readable <= 1'b1;
    end else if (read && read_address == tracked) begin
      readable <= 1'b0;
    end
    if (write && write_address == tracked) begin
      write_age <= 2'd0;
    end
    if (!(write && write_address == tracked) && write_age != 2'd2) begin
      write_age <= write_age + 2'd1;
    end
  end

  always_comb begin
    if (!started) begin
      assume (reset);
    end
    if (started) begin
      assume (!(read && read_before));
      assume (!(write && write_before));
    end
    if (read && read_address == tracked) begin
      assume (readable && write_age == 2'd2);
    end
  end

  // READ DATA
  // Only the cycle after a read loads the SRAM output into the read path.
  always_comb begin
    if (check) begin
      assert (read_data[0] == read_data[1]);
    end
  end

`ifndef NO_STRENGTHENING
  // STRENGTHENING
  // Once a write to the tracked entry has reached both SRAM pairs, their words agree there.
  logic landed;

  assign landed = readable && (write_age == 2'd2 || (write_age == 2'd1 && !u_original.hold_full));

  always_comb begin
    if (started) begin
      assert (u_original.hold_full == u_mutant.hold_full);
      assert (!u_original.hold_full || write_before);
      assert (!u_original.hold_full || u_original.hold_address == u_mutant.hold_address);
      assert (!u_original.hold_full || u_original.hold_data == u_mutant.hold_data);
      assert (!u_original.hold_full || write_age == 2'd0 || u_original.hold_address != tracked);
      if (landed) begin
        assert (u_original.u_sram_low.u_macro.memory[tracked] == u_mutant.u_sram_low.u_macro.memory[tracked]);
        assert (u_original.u_sram_high.u_macro.memory[tracked] == u_mutant.u_sram_high.u_macro.memory[tracked]);
      end
    end
  end
`endif

endmodule
