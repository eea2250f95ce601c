// Frozen and mutated fxm_justify side by side on the same inputs.
module justify_miter (
  input logic        clk,
  input logic        reset,
  input logic        run,
  input logic [11:0] frame_cycles,
  input logic [11:0] oh_cycles,
  input logic [12:0] nominal_count,
  input logic [3:0]  gain,
  input logic        restart,
  input logic [10:0] readable_pointer
);

  logic [10:0] read_pointer [2];
  logic [1:0]  slot_valid [2];
  logic [1:0]  slot_real [2];
  logic        frame_start [2];
  logic [12:0] block_count [2];
  logic        stopped [2];
  logic        recentring [2];
  logic [10:0] fill [2];
  logic        underflow [2];

  fxm_justify u_original (
    .clk, .reset, .run, .frame_cycles, .oh_cycles, .nominal_count, .gain, .restart, .readable_pointer,
    .read_pointer (read_pointer[0]),
    .slot_valid   (slot_valid[0]),
    .slot_real    (slot_real[0]),
    .frame_start  (frame_start[0]),
    .block_count  (block_count[0]),
    .stopped      (stopped[0]),
    .recentring   (recentring[0]),
    .fill         (fill[0]),
    .underflow    (underflow[0])
  );

  fxm_justify_mutant u_mutant (
    .clk, .reset, .run, .frame_cycles, .oh_cycles, .nominal_count, .gain, .restart, .readable_pointer,
    .read_pointer (read_pointer[1]),
    .slot_valid   (slot_valid[1]),
    .slot_real    (slot_real[1]),
    .frame_start  (frame_start[1]),
    .block_count  (block_count[1]),
    .stopped      (stopped[1]),
    .recentring   (recentring[1]),
    .fill         (fill[1]),
    .underflow    (underflow[1])
  );

  // OUTPUTS
  always_comb begin
    assert (read_pointer[0] == read_pointer[1]);
    assert (slot_valid[0] == slot_valid[1]);
    assert (slot_real[0] == slot_real[1]);
    assert (frame_start[0] == frame_start[1]);
    assert (block_count[0] == block_count[1]);
    assert (stopped[0] == stopped[1]);
    assert (recentring[0] == recentring[1]);
    assert (fill[0] == fill[1]);
    assert (underflow[0] == underflow[1]);
  end

`ifndef NO_STRENGTHENING
  // STRENGTHENING
  // The copies may differ in the accumulator only once the grid has stopped and its pipeline is
  // empty, and outside payload cycles the accumulator is 0 until then. Without these the
  // induction step starts from unreachable states with a long overhead count.
  logic drained;

  assign drained = !u_original.frame_active && !u_original.grid_start && !u_original.start_b &&
                   !u_original.start_c && !u_original.payload_b && !u_original.payload_c &&
                   !u_original.payload_d;

  always_comb begin
    assert (u_original.frame_remaining == u_mutant.frame_remaining);
    assert (u_original.oh_remaining == u_mutant.oh_remaining);
    assert (u_original.frame_length == u_mutant.frame_length);
    assert (u_original.oh_length == u_mutant.oh_length);
    assert (u_original.nominal_working == u_mutant.nominal_working);
    assert (u_original.gain_working == u_mutant.gain_working);
    assert (u_original.frame_active == u_mutant.frame_active);
    assert (u_original.grid_start == u_mutant.grid_start);
    assert (u_original.span_b == u_mutant.span_b);
    assert (u_original.correction_b == u_mutant.correction_b);
    assert (u_original.positions_c == u_mutant.positions_c);
    assert (u_original.count_sum_c == u_mutant.count_sum_c);
    assert (u_original.twice_count == u_mutant.twice_count);
    assert (u_original.twice_less_one == u_mutant.twice_less_one);
    assert (u_original.twice_less_two == u_mutant.twice_less_two);
    assert (u_original.start_b == u_mutant.start_b);
    assert (u_original.payload_b == u_mutant.payload_b);
    assert (u_original.start_c == u_mutant.start_c);
    assert (u_original.payload_c == u_mutant.payload_c);
    assert (u_original.payload_d == u_mutant.payload_d);
    assert (u_original.accumulator == u_mutant.accumulator || drained);
    assert (u_original.payload_d || u_original.start_c || u_original.accumulator == 13'd0 || drained);
  end
`endif

endmodule
