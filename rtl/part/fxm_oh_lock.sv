// Overhead lock, block tagging and overhead link of one FlexE instance.
module fxm_oh_lock
  import fxm_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic [14:0]      oh_spacing,

  // INSTANCE STREAM
  input  logic [131:0]     in_block,
  input  logic [1:0]       in_valid,
  input  logic             in_restart,
  input  logic             in_aligned,

  // TAGGED STREAM
  output logic [1:0][65:0] tag_block,
  output logic [1:0][1:0]  tag_flag,
  output logic [1:0]       tag_valid,
  output logic             tag_restart,
  output logic             tag_aligned,

  // OVERHEAD LINK
  output logic             oh_valid,
  output logic [71:0]      oh_data,

  // STATUS
  output logic [1:0]       lock_state,
  output logic             lock_lost
);

  localparam logic [1:0]  HUNT        = 2'd0;
  localparam logic [1:0]  PRESYNC     = 2'd1;
  localparam logic [1:0]  SYNC        = 2'd2;
  localparam logic [14:0] SPACING_MIN = 15'd8;

  // INPUT REGISTERS
  logic [1:0][65:0] block_q;
  logic [1:0]       valid_q;
  logic             restart_q;
  logic             aligned_q;

  always_ff @(posedge clk) begin
    if (in_valid[0]) begin
      block_q[0] <= in_block[65:0];
    end
    if (in_valid[1]) begin
      block_q[1] <= in_block[131:66];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= 2'b00;
      restart_q <= 1'b0;
      aligned_q <= 1'b0;
    end else begin
      valid_q <= in_valid;
      restart_q <= in_restart;
      aligned_q <= in_aligned;
    end
  end

  // HUNT SPACING
  logic [14:0] spacing_limited;
  logic [14:0] hunt_less_one;  // spacing less one block, from the register
  logic [14:0] hunt_less_two;

  assign spacing_limited = (oh_spacing < SPACING_MIN) ? SPACING_MIN : oh_spacing;

  // MARKER DETECTION
  logic [1:0] marker;
  logic [1:0] omf;

  assign marker[0] = valid_q[0] && block_q[0][1:0] == SYNC_CONTROL && block_q[0][9:2] == TYPE_ORDERED && block_q[0][37:34] == OCODE_MARKER;
  assign marker[1] = valid_q[1] && block_q[1][1:0] == SYNC_CONTROL && block_q[1][9:2] == TYPE_ORDERED && block_q[1][37:34] == OCODE_MARKER;
  assign omf[0] = block_q[0][18];
  assign omf[1] = block_q[1][18];

  // OVERHEAD POSITIONS
  logic [1:0]  state;
  logic [14:0] distance;       // blocks before the next overhead block
  logic [14:0] work_less_one;  // working spacing less one block
  logic [14:0] work_less_two;
  logic [2:0]  oh_block;       // number of the next overhead block
  logic [4:0]  oh_frame;
  logic        last_omf;
  logic [1:0]  miss_count;
  logic [1:0]  position;
  logic        at_overhead;
  logic        at_frame;
  logic        position_marker;
  logic        position_omf;
  logic [63:0] position_payload;
  logic [14:0] distance_step;
  logic [14:0] distance_reload;
  logic        marker_behind;

  // The register is followed until a hunt starts and then held, so a write during the hunt
  // waits for the next one. Nor is it followed in a cycle with a block-0 position, so the hunt
  // that such a position starts takes one value whether its marker comes in that cycle or later.
  always_ff @(posedge clk) begin
    if (reset || restart_q || (state != HUNT && !at_frame)) begin
      hunt_less_one <= spacing_limited - 15'd1;
      hunt_less_two <= spacing_limited - 15'd2;
    end
  end

  assign position[0] = valid_q[0] && distance == 15'd0;
  assign position[1] = valid_q[1] && distance == 15'd1;
  assign at_overhead = |position;
  assign at_frame = at_overhead && oh_block == 3'd0;
  assign position_marker = position[0] ? marker[0] : marker[1];
  assign position_omf = position[0] ? omf[0] : omf[1];
  assign position_payload = position[0] ? block_q[0][65:2] : block_q[1][65:2];
  assign distance_step = distance - {13'd0, valid_q[1], valid_q[0] & ~valid_q[1]};

  // An overhead block on lane 0 with a second block behind it leaves one block less to count.
  assign distance_reload = (position[0] && valid_q[1]) ? work_less_two : work_less_one;

  // A missed lane-0 block-0 position leaves the lane-1 block behind it to a hunt.
  assign marker_behind = position[0] && oh_block == 3'd0 && !marker[0] && marker[1];

  // LOCK STATE MACHINE
  logic [1:0]  state_next;
  logic [14:0] distance_next;
  logic [2:0]  oh_block_next;
  logic [4:0]  oh_frame_next;
  logic        last_omf_next;
  logic [1:0]  miss_next;
  logic        start;          // a marker starts the count
  logic        load_spacing;
  logic        lost;
  logic        in_sync;       // the lock is in SYNC once this cycle's overhead block is counted
  logic [4:0]  frame_counted;

  assign frame_counted = (position_marker && !position_omf && last_omf) ? 5'd0 : oh_frame + 5'd1;

  always_comb begin
    state_next = state;
    distance_next = distance_step;
    oh_block_next = oh_block;
    oh_frame_next = oh_frame;
    last_omf_next = last_omf;
    miss_next = miss_count;
    start = 1'b0;
    load_spacing = 1'b0;
    lost = 1'b0;
    in_sync = 1'b0;
    case (state)
      PRESYNC: begin
        if (at_overhead) begin
          distance_next = distance_reload;
          oh_block_next = oh_block + 3'd1;
        end
        if (at_frame) begin
          oh_frame_next = frame_counted;
          last_omf_next = position_marker ? position_omf : last_omf;
          state_next = position_marker ? SYNC : HUNT;
          in_sync = position_marker;
        end
        start = marker_behind;
      end
      SYNC: begin
        in_sync = 1'b1;
        if (at_overhead) begin
          distance_next = distance_reload;
          oh_block_next = oh_block + 3'd1;
        end
        if (at_frame) begin
          oh_frame_next = frame_counted;
          last_omf_next = position_marker ? position_omf : last_omf;
          miss_next = position_marker ? 2'd0 : miss_count + 2'd1;
          if (!position_marker && miss_count == 2'd2) begin
            state_next = HUNT;
            lost = 1'b1;
            in_sync = 1'b0;
          end
        end
        start = marker_behind && miss_count == 2'd2;
      end
      default: begin
        start = |marker;
      end
    endcase

    // COUNT START
    if (start) begin
      state_next = PRESYNC;
      distance_next = (marker[0] && valid_q[1]) ? hunt_less_two : hunt_less_one;
      oh_block_next = 3'd1;
      oh_frame_next = 5'd0;
      last_omf_next = marker[0] ? omf[0] : omf[1];
      miss_next = 2'd0;
      load_spacing = 1'b1;
    end
  end

  // A restart discards the lock before this cycle's blocks are counted.
  always_ff @(posedge clk) begin
    if (reset || restart_q) begin
      state <= HUNT;
      miss_count <= 2'd0;
    end else begin
      state <= state_next;
      miss_count <= miss_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      distance <= 15'd0;
      oh_block <= 3'd0;
      oh_frame <= 5'd0;
      last_omf <= 1'b0;
    end else if (!restart_q) begin
      distance <= distance_next;
      oh_block <= oh_block_next;
      oh_frame <= oh_frame_next;
      last_omf <= last_omf_next;
    end
  end

  always_ff @(posedge clk) begin
    if (load_spacing) begin
      work_less_one <= hunt_less_one;
      work_less_two <= hunt_less_two;
    end
  end

  // BLOCK TAGS
  logic       send;
  logic       link;           // sent on oh_, only markers at block 0
  logic [1:0] overhead_flag;

  assign send = at_overhead && in_sync && !restart_q;
  assign link = send && (!at_frame || position_marker);
  assign overhead_flag = at_frame ? FLAG_MARKER : FLAG_OVERHEAD;

  always_ff @(posedge clk) begin
    if (valid_q[0]) begin
      tag_block[0] <= block_q[0];
    end
    if (valid_q[1]) begin
      tag_block[1] <= block_q[1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_valid <= 2'b00;
      tag_flag <= {FLAG_PAYLOAD, FLAG_PAYLOAD};
      tag_restart <= 1'b0;
      tag_aligned <= 1'b0;
      lock_lost <= 1'b0;
    end else begin
      tag_valid <= valid_q;
      tag_flag[0] <= (send && position[0]) ? overhead_flag : FLAG_PAYLOAD;
      tag_flag[1] <= (send && position[1]) ? overhead_flag : FLAG_PAYLOAD;
      tag_restart <= restart_q;
      tag_aligned <= aligned_q;
      lock_lost <= lost && !restart_q;
    end
  end

  // OVERHEAD LINK
  always_ff @(posedge clk) begin
    if (reset) begin
      oh_valid <= 1'b0;
    end else begin
      oh_valid <= link;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      oh_data <= 72'd0;
    end else if (send) begin
      oh_data <= {(at_frame ? frame_counted : oh_frame), oh_block, position_payload};
    end
  end

  assign lock_state = state;

endmodule
