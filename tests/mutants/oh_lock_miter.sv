// Frozen and mutated fxm_oh_lock side by side on the same inputs.
module oh_lock_miter (
  input logic         clk,
  input logic         reset,
  input logic [14:0]  oh_spacing,
  input logic [131:0] in_block,
  input logic [1:0]   in_valid,
  input logic         in_restart,
  input logic         in_aligned
);

  logic [1:0][65:0] tag_block [2];
  logic [1:0][1:0]  tag_flag [2];
  logic [1:0]       tag_valid [2];
  logic             tag_restart [2];
  logic             tag_aligned [2];
  logic             oh_valid [2];
  logic [71:0]      oh_data [2];
  logic [1:0]       lock_state [2];
  logic             lock_lost [2];

  fxm_oh_lock u_original (
    .clk, .reset, .oh_spacing, .in_block, .in_valid, .in_restart, .in_aligned,
    .tag_block   (tag_block[0]),
    .tag_flag    (tag_flag[0]),
    .tag_valid   (tag_valid[0]),
    .tag_restart (tag_restart[0]),
    .tag_aligned (tag_aligned[0]),
    .oh_valid    (oh_valid[0]),
    .oh_data     (oh_data[0]),
    .lock_state  (lock_state[0]),
    .lock_lost   (lock_lost[0])
  );

  fxm_oh_lock_mutant u_mutant (
    .clk, .reset, .oh_spacing, .in_block, .in_valid, .in_restart, .in_aligned,
    .tag_block   (tag_block[1]),
    .tag_flag    (tag_flag[1]),
    .tag_valid   (tag_valid[1]),
    .tag_restart (tag_restart[1]),
    .tag_aligned (tag_aligned[1]),
    .oh_valid    (oh_valid[1]),
    .oh_data     (oh_data[1]),
    .lock_state  (lock_state[1]),
    .lock_lost   (lock_lost[1])
  );

  // OUTPUTS
  always_comb begin
    assert (tag_block[0] == tag_block[1]);
    assert (tag_flag[0] == tag_flag[1]);
    assert (tag_valid[0] == tag_valid[1]);
    assert (tag_restart[0] == tag_restart[1]);
    assert (tag_aligned[0] == tag_aligned[1]);
    assert (oh_valid[0] == oh_valid[1]);
    assert (oh_data[0] == oh_data[1]);
    assert (lock_state[0] == lock_state[1]);
    assert (lock_lost[0] == lock_lost[1]);
  end

`ifndef NO_STRENGTHENING
  // STRENGTHENING
  // The miss count is 0 throughout PRESYNC, since only a hunt enters it and a hunt clears it.
  always_comb begin
    assert (u_original.block_q == u_mutant.block_q);
    assert (u_original.valid_q == u_mutant.valid_q);
    assert (u_original.restart_q == u_mutant.restart_q);
    assert (u_original.hunt_less_one == u_mutant.hunt_less_one);
    assert (u_original.hunt_less_two == u_mutant.hunt_less_two);
    assert (u_original.state == u_mutant.state);
    assert (u_original.distance == u_mutant.distance);
    assert (u_original.work_less_one == u_mutant.work_less_one);
    assert (u_original.work_less_two == u_mutant.work_less_two);
    assert (u_original.oh_block == u_mutant.oh_block);
    assert (u_original.oh_frame == u_mutant.oh_frame);
    assert (u_original.last_omf == u_mutant.last_omf);
    assert (u_original.miss_count == u_mutant.miss_count);
    assert (u_original.state != 2'd1 || u_original.miss_count == 2'd0);
  end
`endif

endmodule
