`timescale 1ns/1ps

module vole_fxm_tb;

  // BLOCK FORMATS AND REGISTER MAP
  localparam logic [65:0] PAD_PATTERN_RESET = 66'h0_0000_0018_0000_012D;
  localparam logic [65:0] PAD_MASK_RESET    = 66'h0_0000_003C_0000_03FF;
  localparam logic [65:0] REPLACEMENT       = 66'h0_F1E3_C78F_1E3C_7879;
  localparam logic [65:0] IDLE_PATTERN      = 66'h0_0000_0000_0000_0079;
  localparam logic [65:0] IDLE_MASK         = 66'h0_0000_0000_0000_03FF;
  localparam logic [31:0] ID_VALUE          = 32'h5646_4D01;
  localparam logic [31:0] ALIGN_EXPECT_RESET = 32'h0302_0100;
  localparam logic [7:0]  TYPE_PAYLOAD      = 8'hD1;
  localparam logic [7:0]  TYPE_OVERHEAD     = 8'hD2;

  localparam logic [15:0] ADDR_ID           = 16'h0000;
  localparam logic [15:0] ADDR_PAD_PATTERN0 = 16'h0001;
  localparam logic [15:0] ADDR_PAD_MASK0    = 16'h0004;
  localparam logic [15:0] ADDR_ALIGN_EXPECT = 16'h0008;
  localparam logic [15:0] ADDR_ALIGN_STATUS = 16'h0009;
  localparam logic [15:0] ADDR_ALIGN_ALARM  = 16'h000A;
  localparam logic [15:0] ADDR_PROVISIONED  = 16'h000B;
  localparam logic [15:0] ADDR_SCRATCH      = 16'h000C;

  localparam int CTRL          = 0;
  localparam int OH_SPACING    = 1;
  localparam int FRAME_CYCLES  = 2;
  localparam int OH_CYCLES     = 3;
  localparam int NOMINAL_COUNT = 4;
  localparam int GAIN          = 5;
  localparam int STATUS        = 6;
  localparam int ALARM         = 7;

  localparam int HISTORY    = 1 << 17;   // blocks kept per instance for comparison
  localparam int LOG        = 1 << 18;   // cycles of sent counts kept
  localparam int MAX_FRAME  = 4096;
  localparam int NEVER      = 32'h3FFF_FFFF;
  localparam real REG_PERIOD = 5.0;
  localparam real REG_PHASE  = 1.37;     // keeps the two clock edges apart by a varying amount

  localparam int LOAD_FULL   = 0;
  localparam int LOAD_JITTER = 1;
  localparam int LOAD_SWEEP  = 2;
  localparam int LOAD_ALL    = 3;    // eight kept blocks a cycle, two of each instance

  // The drain window after the last clear covers a frame of 4095 cycles, so the gate is
  // certainly closed this long after a clear.
  localparam int GATE_CLOSED_AFTER = 9000;

  // CLOCKS AND RESETS
  real  core_period;
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  int   cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(REG_PHASE);
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // DEVICE UNDER TEST
  logic [527:0] phy_block = '0;
  logic [7:0]   phy_valid = '0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [20:0]  scan_out;
  logic [131:0] odu_block [4];
  logic [1:0]   odu_valid [4];
  logic [3:0]   odu_flag [4];
  logic         odu_frame_start [4];
  logic [12:0]  odu_block_count [4];

  vole_fxm dut (
    .core_clk         (core_clk),
    .reg_clk          (reg_clk),
    .core_rst_n       (core_rst_n),
    .reg_rst_n        (reg_rst_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (21'd0),
    .scan_out         (scan_out),
    .phy_block        (phy_block),
    .phy_valid        (phy_valid),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .odu0_block       (odu_block[0]),
    .odu0_valid       (odu_valid[0]),
    .odu0_flag        (odu_flag[0]),
    .odu0_frame_start (odu_frame_start[0]),
    .odu0_block_count (odu_block_count[0]),
    .odu1_block       (odu_block[1]),
    .odu1_valid       (odu_valid[1]),
    .odu1_flag        (odu_flag[1]),
    .odu1_frame_start (odu_frame_start[1]),
    .odu1_block_count (odu_block_count[1]),
    .odu2_block       (odu_block[2]),
    .odu2_valid       (odu_valid[2]),
    .odu2_flag        (odu_flag[2]),
    .odu2_frame_start (odu_frame_start[2]),
    .odu2_block_count (odu_block_count[2]),
    .odu3_block       (odu_block[3]),
    .odu3_valid       (odu_valid[3]),
    .odu3_flag        (odu_flag[3]),
    .odu3_frame_start (odu_frame_start[3]),
    .odu3_block_count (odu_block_count[3])
  );

  // RESULT
  int    errors = 0;
  int    errors_before_case = 0;    // each case prints its own first failures
  string test_name;

  function automatic void fail(input string message);
    errors++;
    if (errors - errors_before_case <= 20)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in %s", errors, test_name);
    $finish;
  endtask

  // RANDOM NUMBERS
  logic [63:0] phy_state;
  logic [63:0] seq_state;

  function automatic logic [31:0] next_random(inout logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[63:32] ^ state[31:0];
  endfunction

  function automatic int phy_random(input int range);
    logic [31:0] r;
    r = next_random(phy_state);
    return int'(r % range);
  endfunction

  function automatic int seq_random(input int range);
    logic [31:0] r;
    r = next_random(seq_state);
    return int'(r % range);
  endfunction

  function automatic logic [65:0] phy_random66();
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    a = next_random(phy_state);
    b = next_random(phy_state);
    c = next_random(phy_state);
    return {c[1:0], b, a};
  endfunction

  // PHY MODEL STATE
  bit          phy_on = 1'b0;
  int          load_mode = LOAD_FULL;
  bit          pads_enabled = 1'b1;
  bit          idle_pads = 1'b1;
  int          phy_offset = 0;
  int          round_robin = 0;
  int          phy_cycle = 0;
  int          credit = 0;                // in quarter blocks
  int          sweep_mask = 0;
  int          spacing = 8;
  logic [65:0] pad_pattern = PAD_PATTERN_RESET;
  logic [65:0] pad_mask = PAD_MASK_RESET;
  bit          corrupt_pad_request = 1'b0;
  int          corrupt_pad_cycle = -1;

  int          sent [4];
  int          until_overhead [4];
  int          overhead_index [4];
  logic [65:0] history [4][HISTORY];
  int          overhead_seq [4][1024];
  int          sent_log [4][LOG];
  bit          corrupt_marker_request [4];
  logic [7:0]  corrupt_marker_value [4];
  bit          corrupt_marker_follow [4];    // corrupt the next marker too
  logic [7:0]  corrupt_marker_follow_value [4];
  logic [7:0]  marker_number [4];            // instance number that the far end writes into markers
  int          lookalike_count [4];          // markers still to be replaced by a look-alike
  logic [1:0]  lookalike_header [4];
  logic [7:0]  lookalike_number [4];
  bit          markers_off [4];              // data blocks in place of the instance's markers
  bit          block_zero [4][HISTORY];      // the block sits at a block-0 position of its instance
  bit          drop_request = 1'b0;          // lose the next kept block of drop_instance
  int          drop_instance = 0;
  bit          streams_aligned = 1'b0;       // every instance starts at the same overhead position
  int          overhead_sent_cycle [4];
  int          overhead_sent_index [4];
  int          pad_lanes [8];
  int          invalid_lanes [8];
  int          kept_lanes [8];

  // Overhead blocks carry the multiframe count in both halves of the stored word, so a torn
  // read of the overhead store is visible in either half. Overhead blocks other than the marker
  // carry changing bits above the instance number, so every bit of a store entry takes both values.
  function automatic logic [65:0] next_block(input int instance_number);
    logic [65:0] block;
    logic [31:0] r;
    int          s;
    int          k;
    int          block_number;
    int          frame;
    int          multiframe;
    bit          at_block_zero;
    s = sent[instance_number];
    block = '0;
    at_block_zero = 1'b0;
    if (until_overhead[instance_number] == 0) begin
      k = overhead_index[instance_number];
      block_number = k % 8;
      frame = (k / 8) % 32;
      multiframe = k / 256;
      if (block_number == 0) begin
        at_block_zero = 1'b1;
        block[1:0]   = 2'b01;
        block[9:2]   = 8'h4B;
        block[17:10] = marker_number[instance_number];
        block[18]    = frame >= 16;
        block[23:19] = 5'(frame);
        block[33:24] = 10'(multiframe);
        block[37:34] = 4'h5;
        block[65:38] = 28'(s);
        if (corrupt_marker_request[instance_number]) begin
          block[17:10] = corrupt_marker_value[instance_number];
          corrupt_marker_request[instance_number] = corrupt_marker_follow[instance_number];
          corrupt_marker_value[instance_number] = corrupt_marker_follow_value[instance_number];
          corrupt_marker_follow[instance_number] = 1'b0;
        end
        if (lookalike_count[instance_number] > 0) begin
          block[1:0]   = lookalike_header[instance_number];
          block[17:10] = lookalike_number[instance_number];
          lookalike_count[instance_number] = lookalike_count[instance_number] - 1;
        end
        if (markers_off[instance_number]) begin
          block[1:0]   = 2'b10;
          block[9:2]   = TYPE_PAYLOAD;
          block[17:10] = 8'(instance_number);
        end
      end else begin
        block[1:0]   = 2'b10;
        block[9:2]   = TYPE_OVERHEAD;
        block[17:10] = {6'(s >> 3), 2'(instance_number)};
        block[22:18] = 5'(frame);
        block[25:23] = 3'(block_number);
        block[37:26] = 12'(multiframe);
        block[65:38] = 28'(s);
      end
      overhead_seq[instance_number][k % 1024] = s;
      overhead_sent_cycle[instance_number] = cycle;
      overhead_sent_index[instance_number] = k;
      overhead_index[instance_number] = k + 1;
      until_overhead[instance_number] = spacing - 1;
    end else begin
      r = next_random(phy_state);
      block[1:0]   = 2'b10;
      block[9:2]   = TYPE_PAYLOAD;
      block[17:10] = 8'(instance_number);
      block[37:18] = r[19:0];
      block[65:38] = 28'(s);
      until_overhead[instance_number] = until_overhead[instance_number] - 1;
    end
    history[instance_number][s % HISTORY] = block;
    block_zero[instance_number][s % HISTORY] = at_block_zero;
    sent[instance_number] = s + 1;
    return block;
  endfunction

  function automatic logic [65:0] make_pad();
    return (phy_random66() & ~pad_mask) | (pad_pattern & pad_mask);
  endfunction

  // Invalid lanes sometimes carry a marker or a copy of a recent block, which must be discarded.
  function automatic logic [65:0] make_junk();
    logic [65:0] block;
    int          i;
    block = phy_random66();
    case (phy_random(4))
      0: begin
        block[1:0]   = 2'b01;
        block[9:2]   = 8'h4B;
        block[37:34] = 4'h5;
        block[17:10] = 8'(phy_random(4));
      end
      1: begin
        i = phy_random(4);
        if (sent[i] > 0)
          block = history[i][(sent[i] - 1) % HISTORY];
      end
      default: ;
    endcase
    return block;
  endfunction

  function automatic logic [7:0] random_lane_mask(input int count);
    int          lanes [8];
    int          j;
    int          t;
    logic [7:0]  mask;
    for (int l = 0; l < 8; l++)
      lanes[l] = l;
    for (int l = 7; l > 0; l--) begin
      j = phy_random(l + 1);
      t = lanes[l];
      lanes[l] = lanes[j];
      lanes[j] = t;
    end
    mask = '0;
    for (int l = 0; l < count; l++)
      mask[lanes[l]] = 1'b1;
    return mask;
  endfunction

  function automatic void phy_restart_streams(input bit marker_first);
    for (int i = 0; i < 4; i++) begin
      until_overhead[i] = phy_random(spacing);
      overhead_index[i] = marker_first ? 8 * phy_random(32) : phy_random(256);
      if (streams_aligned && i > 0) begin
        until_overhead[i] = until_overhead[0];
        overhead_index[i] = overhead_index[0];
      end
    end
  endfunction

  // PHY DRIVER
  always @(posedge core_clk) begin : phy_driver
    logic [527:0] blocks;
    logic [7:0]   valids;
    logic [7:0]   keep;
    logic [65:0]  block;
    int           count;
    int           high;
    int           low;
    int           instance_number;
    keep = '0;
    if (phy_on) begin
      credit = credit + 25;
      case (load_mode)
        LOAD_FULL: begin
          count = (phy_cycle % 4 == 3) ? 7 : 6;
          keep = random_lane_mask(count);
        end
        LOAD_JITTER: begin
          if (credit >= 32) begin
            count = 8;
          end else begin
            high = credit / 4;
            low = (high > 3) ? high - 3 : 0;
            count = low + phy_random(high - low + 1);
          end
          keep = random_lane_mask(count);
        end
        LOAD_ALL: begin
          keep = 8'hFF;
          credit = 32;
        end
        default: begin
          if (phy_cycle % 2 == 0) begin
            keep = 8'(sweep_mask);
            sweep_mask = sweep_mask + 1;
            count = $countones(keep);
          end else begin
            count = (credit / 4 > 8) ? 8 : credit / 4;
            keep = random_lane_mask(count);
          end
        end
      endcase
      credit = credit - 4 * $countones(keep);
      phy_cycle = phy_cycle + 1;
    end
    for (int l = 0; l < 8; l++) begin
      if (keep[l]) begin
        instance_number = (round_robin + phy_offset) % 4;
        block = next_block(instance_number);
        round_robin = round_robin + 1;
        valids[l] = 1'b1;
        kept_lanes[l]++;

        // the PHY loses this block, so the phase slips by one
        if (drop_request && instance_number == drop_instance) begin
          valids[l] = 1'b0;
          drop_request = 1'b0;
        end
      end else if (pads_enabled && (phy_on || idle_pads) && phy_random(2) == 1) begin
        block = make_pad();
        if (corrupt_pad_request && phy_on) begin
          block[34] = ~block[34];
          corrupt_pad_request = 1'b0;
          corrupt_pad_cycle = cycle;
        end
        valids[l] = 1'b1;
        pad_lanes[l]++;
      end else begin
        block = make_junk();
        valids[l] = 1'b0;
        invalid_lanes[l]++;
      end
      blocks[66 * l +: 66] = block;
    end
    phy_block <= blocks;
    phy_valid <= valids;
    for (int i = 0; i < 4; i++)
      sent_log[i][cycle % LOG] = sent[i];
  end

  // REGISTER MODEL
  // A frame register holds the value in force before the latest write and the written value;
  // between the request and a few cycles after the acknowledge either may be in force.
  typedef struct packed {
    int previous;
    int latest;
    int request_cycle;
    int ack_cycle;
  } write_record_t;

  write_record_t frame_register [4][4];   // FRAME_CYCLES, OH_CYCLES, NOMINAL_COUNT, GAIN
  write_record_t enable_register [4];

  function automatic write_record_t record_reset(input int value);
    write_record_t r;
    r.previous = value;
    r.latest = value;
    r.request_cycle = 0;
    r.ack_cycle = 0;
    return r;
  endfunction

  function automatic int candidate_count(input write_record_t r, input int t);
    if (t < r.request_cycle || t > r.ack_cycle + 8 || r.previous == r.latest)
      return 1;
    return 2;
  endfunction

  function automatic int candidate(input write_record_t r, input int t, input int n);
    if (t < r.request_cycle)
      return r.previous;
    if (t > r.ack_cycle + 8)
      return r.latest;
    return (n == 0) ? r.previous : r.latest;
  endfunction

  function automatic bit may_be(input write_record_t r, input int t, input int value);
    for (int n = 0; n < candidate_count(r, t); n++)
      if (candidate(r, t, n) == value)
        return 1'b1;
    return 1'b0;
  endfunction

  // CHECKER STATE
  int  quiet_until = 0;
  bit  last_block_valid [4];
  int  last_seq [4];
  int  floor_seq [4];
  bit  gap_allowed [4];
  bit  foreign_allowed [4];
  bit  foreign_seen [4];
  bit  restart_seen [4];
  int  restart_replacements [4];
  bit  flags_relaxed [4];
  int  odu_instance [4];          // instance that each framer output carries
  int  own_blocks [4];
  int  replacement_blocks [4];
  bit  in_frame [4];
  int  stop_cycle [4];            // last cycle of the last frame before the grid stopped
  int  clear_request [4];         // request cycle of a clear of ENABLE not yet followed by a stop
  bit  restart_pending [4];       // ENABLE set again while the stopped frames finish
  int  restart_floor [4];
  int  enable_ack_rise [4];
  int  frame_start_cycle [4];
  int  frame_position [4];
  int  frame_longest [4];
  int  frame_count [4];
  int  frame_real [4];
  int  frame_replacement [4];
  byte frame_lanes [4][MAX_FRAME];
  bit  measure_armed [4];
  int  measure_state [4];
  int  measure_frames [4];
  int  measure_cycles [4];
  int  measure_blocks [4];
  int  measure_target = 6;
  realtime frame_start_time [4];
  realtime measure_from [4];
  realtime measure_to [4];

  function automatic void session_restart(input int i);
    last_block_valid[i] = 1'b0;
    floor_seq[i] = sent[odu_instance[i]];
    flags_relaxed[i] = 1'b1;
  endfunction

  function automatic int effective_frame(input int f);
    return (f < 16) ? 16 : f;
  endfunction

  // Replays the sigma-delta schedule for each pair of frame values that may be in force.
  function automatic void close_frame(input int i, input bit by_start);
    int          length;
    int          f;
    int          h;
    int          p;
    int          c;
    int          acc;
    int          n;
    int          x;
    bit          matched;
    string       reason;
    int          t;
    int          low;
    int          high;
    int          nominal;
    int          g;
    int          correction_low;
    int          correction_high;
    bit          count_ok;
    length = frame_position[i];
    t = frame_start_cycle[i];
    c = frame_count[i];
    matched = 1'b0;
    reason = "";
    for (int a = 0; a < candidate_count(frame_register[i][0], t) && !matched; a++) begin
      for (int b = 0; b < candidate_count(frame_register[i][1], t) && !matched; b++) begin
        f = effective_frame(candidate(frame_register[i][0], t, a));
        h = candidate(frame_register[i][1], t, b);
        p = (f > h) ? 2 * (f - h) : 0;
        if (length != f) begin
          if (reason == "")
            reason = $sformatf("frame of %0d cycles, %0d expected", length, f);
          continue;
        end
        if (c > p) begin
          if (reason == "")
            reason = $sformatf("count %0d above %0d payload positions", c, p);
          continue;
        end
        acc = 0;
        matched = 1'b1;
        for (int k = 0; k < f && matched; k++) begin
          if (k < h) begin
            n = 0;
          end else begin
            x = acc + 2 * c;
            n = (x >= 2 * p) ? 2 : (x >= p) ? 1 : 0;
            acc = x - n * p;
          end
          if (int'(frame_lanes[i][k]) != n) begin
            matched = 1'b0;
            if (reason == "")
              reason = $sformatf("frame cycle %0d carries %0d blocks, schedule gives %0d (count %0d, P %0d)",
                                 k, frame_lanes[i][k], n, c, p);
          end
        end
        if (matched) begin
          count_ok = 1'b0;
          for (int m = 0; m < candidate_count(frame_register[i][2], t); m++) begin
            for (int q = 0; q < candidate_count(frame_register[i][3], t); q++) begin
              nominal = candidate(frame_register[i][2], t, m);
              g = candidate(frame_register[i][3], t, q);
              correction_high = 512 >> g;
              correction_low = -((512 + (1 << g) - 1) >> g);
              low = nominal + correction_low;
              high = nominal + correction_high;
              low = (low < 0) ? 0 : (low > p) ? p : low;
              high = (high < 0) ? 0 : (high > p) ? p : high;
              if (c >= low && c <= high)
                count_ok = 1'b1;
            end
          end
          if (!count_ok) begin
            matched = 1'b0;
            reason = $sformatf("count %0d outside the range that NOMINAL_COUNT and GAIN allow", c);
          end
        end
      end
    end
    if (!matched)
      fail($sformatf("odu%0d frame from cycle %0d: %s", i, t, reason));

    // throughput over whole frames once a frame has passed without replacement blocks
    if (measure_armed[i]) begin
      case (measure_state[i])
        0: if (frame_replacement[i] == 0 && frame_real[i] > 0) measure_state[i] = 1;
        1: measure_state[i] = 2;
        default: begin
          if (measure_frames[i] < measure_target) begin
            if (measure_frames[i] == 0)
              measure_from[i] = frame_start_time[i];
            measure_to[i] = $realtime;
            measure_frames[i]++;
            measure_cycles[i] += length;
            measure_blocks[i] += frame_real[i];
            if (frame_replacement[i] != 0)
              fail($sformatf("odu%0d sent %0d replacement blocks at full load after the fill settled",
                             i, frame_replacement[i]));
          end
        end
      endcase
    end
  endfunction

  function automatic void check_block(input int i, input logic [65:0] block, input logic [1:0] flag);
    int          owner;
    int          k;
    int          s;
    bit          known;
    bit          is_marker;
    bit          is_overhead;
    logic [1:0]  expected_flag;
    if (flag == 2'd3) begin
      if (block != REPLACEMENT)
        fail($sformatf("odu%0d flag 3 on block %h, not the replacement block", i, block));
      if (foreign_seen[i]) begin
        restart_seen[i] = 1'b1;
        restart_replacements[i]++;
      end
      replacement_blocks[i]++;
      frame_replacement[i]++;
      return;
    end
    if (block == REPLACEMENT) begin
      fail($sformatf("odu%0d replacement block with flag %0d", i, flag));
      return;
    end
    // a block is the instance's own when it equals the block sent under its number, which also
    // covers markers sent with a wrong instance number
    k = odu_instance[i];
    s = int'(block[65:38]);
    owner = int'(block[17:10]);
    if (s < sent[k] && s >= sent[k] - HISTORY && s >= 0 && history[k][s % HISTORY] == block)
      owner = k;
    known = owner < 4 && s < sent[owner] && s >= sent[owner] - HISTORY && s >= 0
            && history[owner][s % HISTORY] == block;
    if (!known || owner != k) begin
      // a restart empties the buffer, so replacement blocks end the foreign part of the stream
      if (foreign_allowed[i] && restart_seen[i])
        fail($sformatf("odu%0d block %h of another instance after the restart", i, block));
      if (foreign_allowed[i]) begin
        foreign_seen[i] = 1'b1;
        return;
      end
      if (!known)
        fail($sformatf("odu%0d unknown block %h", i, block));
      else
        fail($sformatf("odu%0d carries block %0d of instance %0d", i, s, owner));
      return;
    end

    // order
    if (!last_block_valid[i]) begin
      if (s < floor_seq[i])
        fail($sformatf("odu%0d block %0d was received before the provisioning write (first allowed %0d)",
                       i, s, floor_seq[i]));
    end else if (s != last_seq[i] + 1) begin
      if (!(gap_allowed[i] && s > last_seq[i]))
        fail($sformatf("odu%0d block %0d follows block %0d", i, s, last_seq[i]));
    end
    if (foreign_seen[i] && foreign_allowed[i]) begin
      foreign_allowed[i] = 1'b0;
      if (restart_replacements[i] < 256)
        fail($sformatf("odu%0d resumed its own blocks after %0d replacement blocks; a restart empties the buffer",
                       i, restart_replacements[i]));
    end
    if (last_block_valid[i] && s != last_seq[i] + 1)
      gap_allowed[i] = 1'b0;
    last_block_valid[i] = 1'b1;
    last_seq[i] = s;
    own_blocks[i]++;
    frame_real[i]++;

    // flags
    // A block at a block-0 position keeps the marker code whether or not it is a marker. An
    // instance without markers leaves the lock in HUNT, which flags nothing.
    is_marker = block_zero[k][s % HISTORY];
    is_overhead = !is_marker && block[9:2] == TYPE_OVERHEAD;
    expected_flag = is_marker ? 2'd2 : is_overhead ? 2'd1 : 2'd0;
    if (flag != expected_flag) begin
      if (!((flags_relaxed[i] || markers_off[k]) && flag == 2'd0))
        fail($sformatf("odu%0d block %0d has flag %0d, %0d expected", i, s, flag, expected_flag));
    end else if (is_marker || is_overhead) begin
      flags_relaxed[i] = 1'b0;
    end
  endfunction

  // FRAMER-SIDE CHECKER
  always @(posedge core_clk) begin : odu_checker
    logic [1:0] valid;
    int         t;
    t = cycle;
    for (int i = 0; i < 4; i++) begin
      valid = odu_valid[i];
      if (t < quiet_until) begin
        in_frame[i] = 1'b0;
        continue;
      end
      if (!core_rst_n) begin
        in_frame[i] = 1'b0;
        if (valid != 2'b00 || odu_frame_start[i])
          fail($sformatf("odu%0d active 8 cycles into core_rst_n", i));
        continue;
      end
      if (valid == 2'b10)
        fail($sformatf("odu%0d valid 2'b10", i));

      // frame grid
      if (odu_frame_start[i]) begin
        if (in_frame[i])
          close_frame(i, 1'b1);
        if (!may_be(enable_register[i], t, 1))
          fail($sformatf("odu%0d frame start while not provisioned", i));
        if (!in_frame[i] && enable_register[i].latest == 1 && enable_ack_rise[i] <= stop_cycle[i] + 11
            && t != stop_cycle[i] + 18)
          fail($sformatf("odu%0d first frame start after ENABLE was set again in cycle %0d, %0d expected",
                         i, t, stop_cycle[i] + 18));
        in_frame[i] = 1'b1;
        frame_start_cycle[i] = t;
        frame_start_time[i] = $realtime;
        frame_position[i] = 0;
        frame_count[i] = int'(odu_block_count[i]);
        frame_real[i] = 0;
        frame_replacement[i] = 0;
        frame_longest[i] = 0;
        for (int a = 0; a < candidate_count(frame_register[i][0], t); a++)
          if (effective_frame(candidate(frame_register[i][0], t, a)) > frame_longest[i])
            frame_longest[i] = effective_frame(candidate(frame_register[i][0], t, a));
      end else if (in_frame[i] && frame_position[i] >= frame_longest[i]) begin
        close_frame(i, 1'b0);
        in_frame[i] = 1'b0;
        stop_cycle[i] = t - 1;

        // a clear lets only the frames that start up to 8 cycles after its acknowledge finish
        if (!may_be(enable_register[i], t, 0) && !(clear_request[i] != NEVER && t > clear_request[i] + 8))
          fail($sformatf("odu%0d frame start missing after the frame from cycle %0d", i, frame_start_cycle[i]));
        clear_request[i] = NEVER;
        if (restart_pending[i]) begin
          restart_pending[i] = 1'b0;
          session_restart(i);
          floor_seq[i] = restart_floor[i];
        end
      end
      if (!in_frame[i] && candidate_count(enable_register[i], t) == 1 && enable_register[i].latest == 1
          && t > enable_register[i].ack_cycle + 40 && t > stop_cycle[i] + 18)
        fail($sformatf("odu%0d no frame start since provisioning", i));

      // blocks
      if (in_frame[i]) begin
        if (frame_position[i] < MAX_FRAME)
          frame_lanes[i][frame_position[i]] = byte'($countones(valid));
        frame_position[i]++;
      end else if (valid != 2'b00) begin
        fail($sformatf("odu%0d valid %b outside a frame", i, valid));
      end
      if (valid[0])
        check_block(i, odu_block[i][65:0], odu_flag[i][1:0]);
      if (valid[1])
        check_block(i, odu_block[i][131:66], odu_flag[i][3:2]);
    end
  end

  // REGISTER PORT MONITOR
  string step_label = "";
  logic monitor_ack = 1'b0;
  logic monitor_req = 1'b0;

  always @(posedge reg_clk) begin
    if (reg_ack && !reg_rst_n)
      fail({"reg_ack high during reg_rst_n", step_label});
    if (reg_ack && !monitor_ack && !monitor_req)
      fail({"reg_ack rose without a request", step_label});
    monitor_ack <= reg_ack;
    monitor_req <= reg_req;
  end

  always @(negedge reg_rst_n) begin
    #(0.1);
    if (reg_ack)
      fail({"reg_ack still high 0.1 ns after reg_rst_n fell", step_label});
  end

  realtime ack_rise_time = 0;
  int      ctrl_in_flight = -1;
  always @(posedge reg_ack) begin
    ack_rise_time = $realtime;
    if (ctrl_in_flight >= 0)
      enable_ack_rise[ctrl_in_flight] = cycle;
  end

  // REGISTER PORT DRIVER
  bit      requester_abandons = 1'b0;
  int      round_trip_max = 0;
  int      request_cycle = 0;
  realtime request_time = 0;
  realtime request_drop_time = 0;

  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit done);
    int limit;
    int n;
    bit reset_seen;
    limit = (addr >= 16'h2000 && addr < 16'h2800) ? 13 : 12;
    done = 1'b0;
    rdata = '0;
    @(posedge reg_clk);
    while (reg_ack)
      @(posedge reg_clk);
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= wdata;
    reg_req <= 1'b1;
    request_cycle = cycle;
    request_time = $realtime;
    n = 0;
    reset_seen = 1'b0;
    forever begin
      @(posedge reg_clk);
      if (!reg_rst_n && requester_abandons) begin
        reg_req <= 1'b0;
        request_drop_time = $realtime;
        return;
      end
      if (reg_ack && reg_rst_n)
        break;
      if (!reg_rst_n || !core_rst_n) begin
        reset_seen = 1'b1;
        n = 0;
      end else begin
        n++;
        if (n > limit + (reset_seen ? 6 : 0)) begin
          fail($sformatf("no reg_ack %0d reg_clk cycles after a request to %h", n, addr));
          reg_req <= 1'b0;
          return;
        end
      end
    end
    if (!reset_seen && n > round_trip_max)
      round_trip_max = n;
    rdata = reg_rdata;
    reg_req <= 1'b0;
    request_drop_time = $realtime;
    done = 1'b1;
    n = 0;
    forever begin
      @(posedge reg_clk);
      if (!reg_ack)
        break;
      n++;
      if (n > 18) begin
        fail($sformatf("reg_ack stays high after a request to %h", addr));
        break;
      end
    end
  endtask

  task automatic reg_write_word(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit          done;
    reg_access(1'b1, addr, data, unused, done);
  endtask

  task automatic reg_read_word(input logic [15:0] addr, output logic [31:0] data);
    bit done;
    reg_access(1'b0, addr, '0, data, done);
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] data;
    reg_read_word(addr, data);
    if (data !== expected)
      fail($sformatf("%s at %h reads %h, %h expected", name, addr, data, expected));
  endtask

  function automatic logic [15:0] part_addr(input int p, input int a);
    return 16'h1000 + 16'(256 * p + a);
  endfunction

  function automatic int register_width_mask(input int a);
    case (a)
      CTRL:          return 32'h1;
      OH_SPACING:    return 32'h7FFF;
      FRAME_CYCLES:  return 32'hFFF;
      OH_CYCLES:     return 32'hFFF;
      NOMINAL_COUNT: return 32'h1FFF;
      GAIN:          return 32'hF;
      default:       return 0;
    endcase
  endfunction

  task automatic part_write(input int p, input int a, input int value);
    int masked;
    masked = value & register_width_mask(a);
    if (a == CTRL) begin
      enable_register[p].previous = enable_register[p].latest;
      enable_register[p].latest = masked;
      enable_register[p].request_cycle = cycle;
      enable_register[p].ack_cycle = NEVER;
      enable_ack_rise[p] = NEVER;
      ctrl_in_flight = p;
      if (masked == 0 && enable_register[p].previous == 1)
        clear_request[p] = cycle;

      // blocks of the frames that a clear lets finish may still arrive, so a new session starts
      // once they have ended
      if (masked == 1 && enable_register[p].previous == 0) begin
        if (in_frame[p]) begin
          restart_pending[p] = 1'b1;
          restart_floor[p] = sent[odu_instance[p]];
        end else begin
          clear_request[p] = NEVER;
          session_restart(p);
        end
      end
    end else if (a >= FRAME_CYCLES && a <= GAIN) begin
      frame_register[p][a - 2].previous = frame_register[p][a - 2].latest;
      frame_register[p][a - 2].latest = masked;
      frame_register[p][a - 2].request_cycle = cycle;
      frame_register[p][a - 2].ack_cycle = NEVER;
    end
    reg_write_word(part_addr(p, a), value);
    ctrl_in_flight = -1;
    if (a == CTRL)
      enable_register[p].ack_cycle = cycle;
    else if (a >= FRAME_CYCLES && a <= GAIN)
      frame_register[p][a - 2].ack_cycle = cycle;
  endtask

  // RESETS
  function automatic void core_reset_model();
    quiet_until = cycle + 8;
    for (int i = 0; i < 4; i++) begin
      enable_register[i] = record_reset(0);
      frame_register[i][0] = record_reset(1168);
      frame_register[i][1] = record_reset(8);
      frame_register[i][2] = record_reset(1825);
      frame_register[i][3] = record_reset(4);
      in_frame[i] = 1'b0;
      stop_cycle[i] = -NEVER;
      clear_request[i] = NEVER;
      restart_pending[i] = 1'b0;
      enable_ack_rise[i] = NEVER;
      session_restart(i);
    end
    pad_pattern = PAD_PATTERN_RESET;
    pad_mask = PAD_MASK_RESET;
  endfunction

  task automatic core_reset_now(input int cycles);
    core_rst_n = 1'b0;
    core_reset_model();
    repeat (cycles) @(posedge core_clk);
    #(0.3);
    core_rst_n = 1'b1;
  endtask

  task automatic core_reset(input int cycles);
    @(posedge core_clk);
    #(0.3);
    core_reset_now(cycles);
  endtask

  task automatic reg_reset_now(input int cycles);
    reg_rst_n = 1'b0;
    repeat (cycles) @(posedge reg_clk);
    #(0.4);
    reg_rst_n = 1'b1;
  endtask

  task automatic reg_reset(input int cycles);
    @(posedge reg_clk);
    #(0.4);
    reg_reset_now(cycles);
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge core_clk);
  endtask

  // SEQUENCE HELPERS
  int short_frame = 64;
  int short_oh = 4;
  int short_nominal = 100;
  int long_frame = 400;

  task automatic setup_partitions(input bit [3:0] mask, input int oh_spacing, input bit short_frames);
    for (int p = 0; p < 4; p++) begin
      if (!mask[p])
        continue;
      part_write(p, OH_SPACING, oh_spacing);
      if (short_frames) begin
        part_write(p, FRAME_CYCLES, short_frame);
        part_write(p, OH_CYCLES, short_oh);
        part_write(p, NOMINAL_COUNT, short_nominal);
      end
    end
  endtask

  task automatic provision(input bit [3:0] mask);
    for (int p = 0; p < 4; p++)
      if (mask[p])
        part_write(p, CTRL, 1);
  endtask

  task automatic start_phy(input int offset, input int mode, input bit marker_first);
    @(posedge core_clk);
    phy_offset = offset;
    round_robin = 0;
    load_mode = mode;
    credit = 0;
    phy_cycle = 0;
    phy_restart_streams(marker_first);
    phy_on = 1'b1;
  endtask

  task automatic stop_phy();
    @(posedge core_clk);
    phy_on = 1'b0;
  endtask

  // Waits until every instance in the mask has sent 64 overhead spacings of blocks since the
  // reference, plus 64 cycles, then requires the partitions to be confirmed.
  int reference_sent [4];
  int confirmed_cycle;

  task automatic mark_reference();
    for (int i = 0; i < 4; i++)
      reference_sent[i] = sent[i];
  endtask

  task automatic wait_confirmed(input bit [3:0] mask, input int blocks, input string what,
                                output logic [31:0] status);
    bit reached;
    int reached_cycle;
    int start;
    start = cycle;
    reached = 1'b0;
    reached_cycle = NEVER;
    confirmed_cycle = -1;
    forever begin
      reached = 1'b1;
      for (int i = 0; i < 4; i++)
        if (mask[i] && sent[i] - reference_sent[i] < blocks)
          reached = 1'b0;
      if (reached && reached_cycle == NEVER)
        reached_cycle = cycle;
      if (reached && cycle >= reached_cycle + 64)
        break;
      reg_read_word(ADDR_ALIGN_STATUS, status);
      if ((status[3:0] & mask) == mask) begin
        confirmed_cycle = cycle;
        break;
      end
      if (cycle - start > 400000) begin
        fail($sformatf("%s: PHY made no progress toward the confirmation deadline", what));
        return;
      end
    end
    if (confirmed_cycle < 0) begin
      reg_read_word(ADDR_ALIGN_STATUS, status);
      if ((status[3:0] & mask) != mask)
        fail($sformatf("%s: ALIGN_STATUS %h after the confirmation time, partitions %b expected confirmed",
                       what, status, mask));
    end else begin
      $display("%s: confirmed %0d cycles after the reference", what, confirmed_cycle - start);
    end
  endtask

  task automatic wait_flow(input bit [3:0] mask, input int blocks, input int timeout, input string what);
    int start [4];
    int t0;
    bit done;
    t0 = cycle;
    for (int i = 0; i < 4; i++)
      start[i] = own_blocks[i];
    forever begin
      @(posedge core_clk);
      done = 1'b1;
      for (int i = 0; i < 4; i++)
        if (mask[i] && own_blocks[i] - start[i] < blocks)
          done = 1'b0;
      if (done)
        break;
      if (cycle - t0 > timeout) begin
        for (int i = 0; i < 4; i++)
          if (mask[i] && own_blocks[i] - start[i] < blocks)
            fail($sformatf("%s: odu%0d delivered %0d of its own blocks in %0d cycles, %0d expected",
                           what, i, own_blocks[i] - start[i], timeout, blocks));
        break;
      end
    end
  endtask

  task automatic check_status_locked(input int p, input string what);
    logic [31:0] status;
    reg_read_word(part_addr(p, STATUS), status);
    if (status[1:0] != 2'd2 || !status[2])
      fail($sformatf("%s: partition %0d STATUS %h, lock SYNC and in_aligned expected", what, p, status));
    if (status[26:16] > 1024)
      fail($sformatf("%s: partition %0d fill %0d above 1024", what, p, status[26:16]));
    if (status[3])
      fail($sformatf("%s: partition %0d still re-centring, STATUS %h", what, p, status));
  endtask

  task automatic start_traffic(input bit [3:0] mask, input int oh_spacing, input int mode, input string what);
    logic [31:0] status;
    spacing = oh_spacing;
    setup_partitions(4'hF, oh_spacing, 1'b1);
    provision(mask);
    wait_cycles(16);
    start_phy(0, mode, 1'b0);
    mark_reference();
    wait_confirmed(mask, 64 * oh_spacing, what, status);
  endtask

  // TESTS
  logic [15:0] unused_addresses [9] = '{16'h0007, 16'h000D, 16'h0010, 16'h0FFF, 16'h1008,
                                         16'h1400, 16'h2800, 16'h3000, 16'hFFFF};
  logic [15:0] alias_addresses [6] = '{16'h100C, 16'h130C, 16'h2001, 16'h2204, 16'h2408, 16'h27FC};

  task automatic test_workload();
    logic [31:0] status;
    int          oh_spacing;
    int          lowest;
    int          figure;
    realtime     window_from;
    realtime     window_to;
    if (!$value$plusargs("oh_spacing=%d", oh_spacing))
      oh_spacing = 2048;
    spacing = oh_spacing;
    for (int p = 0; p < 4; p++) begin
      part_write(p, OH_SPACING, oh_spacing);
      reg_expect(part_addr(p, FRAME_CYCLES), 1168, "FRAME_CYCLES default");
      reg_expect(part_addr(p, OH_CYCLES), 8, "OH_CYCLES default");
      reg_expect(part_addr(p, NOMINAL_COUNT), 1825, "NOMINAL_COUNT default");
    end
    provision(4'hF);
    reg_expect(ADDR_PROVISIONED, 32'hF, "PROVISIONED");
    for (int p = 0; p < 4; p++) begin
      reg_read_word(part_addr(p, STATUS), status);
      if (!status[3] || status[26:16] != 0)
        fail($sformatf("workload: partition %0d STATUS %h before traffic, re-centring and empty expected", p, status));
    end
    wait_cycles(16);
    start_phy(0, LOAD_FULL, 1'b1);
    mark_reference();
    wait_confirmed(4'hF, 64 * oh_spacing, "workload", status);
    reg_read_word(ADDR_ALIGN_STATUS, status);
    if (status[5:4] != 0 || status[15:8] != 0)
      fail($sformatf("workload: ALIGN_STATUS %h, rotation 0 and no restart expected", status));
    for (int i = 0; i < 4; i++)
      measure_armed[i] = 1'b1;

    // settle, then clear the alarms for the measured frames
    wait_flow(4'hF, 1200, 4000, "workload fill");
    for (int p = 0; p < 4; p++)
      reg_write_word(part_addr(p, ALARM), 32'h7);
    forever begin
      wait_cycles(200);
      if (measure_frames[0] >= measure_target && measure_frames[1] >= measure_target
          && measure_frames[2] >= measure_target && measure_frames[3] >= measure_target)
        break;
      if (cycle > 400000) begin
        fail("workload: measurement frames never completed");
        break;
      end
    end
    for (int p = 0; p < 4; p++) begin
      check_status_locked(p, "workload");
      reg_expect(part_addr(p, ALARM), 0, "ALARM after steady full load");
    end
    reg_expect(ADDR_ALIGN_ALARM, 0, "ALIGN_ALARM after steady full load");

    lowest = NEVER;
    for (int i = 0; i < 4; i++) begin
      if (measure_cycles[i] == 0) begin
        fail($sformatf("workload: no measured frames on odu%0d", i));
        continue;
      end
      figure = int'((64'(measure_blocks[i]) * 1000) / 64'(measure_cycles[i]));
      $display("workload: odu%0d %0d blocks in %0d cycles over %0d frames", i, measure_blocks[i],
               measure_cycles[i], measure_frames[i]);
      if (figure < lowest)
        lowest = figure;
    end
    window_from = measure_from[0];
    window_to = measure_to[0];
    for (int i = 1; i < 4; i++) begin
      if (measure_from[i] > window_from)
        window_from = measure_from[i];
      if (measure_to[i] < window_to)
        window_to = measure_to[i];
    end
    if (lowest != NEVER) begin
      $display("FIGURE blocks_per_kcycle %0d", lowest);
      $display("FIGURE full_load_from_ns %0d", int'(window_from));
      $display("FIGURE full_load_to_ns %0d", int'(window_to));
    end
    stop_phy();
  endtask

  task automatic test_idle();
    logic [31:0] data;
    idle_pads = 1'b1;
    wait_cycles(200);

    // identity and reset values
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_PAD_PATTERN0, PAD_PATTERN_RESET[31:0], "PAD_PATTERN0");
    reg_expect(ADDR_PAD_PATTERN0 + 1, PAD_PATTERN_RESET[63:32], "PAD_PATTERN1");
    reg_expect(ADDR_PAD_PATTERN0 + 2, 32'(PAD_PATTERN_RESET[65:64]), "PAD_PATTERN2");
    reg_expect(ADDR_PAD_MASK0, PAD_MASK_RESET[31:0], "PAD_MASK0");
    reg_expect(ADDR_PAD_MASK0 + 1, PAD_MASK_RESET[63:32], "PAD_MASK1");
    reg_expect(ADDR_PAD_MASK0 + 2, 32'(PAD_MASK_RESET[65:64]), "PAD_MASK2");
    reg_expect(ADDR_ALIGN_EXPECT, ALIGN_EXPECT_RESET, "ALIGN_EXPECT");
    reg_expect(ADDR_ALIGN_STATUS, 0, "ALIGN_STATUS");
    reg_expect(ADDR_ALIGN_ALARM, 0, "ALIGN_ALARM");
    reg_expect(ADDR_PROVISIONED, 0, "PROVISIONED");
    reg_expect(ADDR_SCRATCH, 0, "SCRATCH");
    for (int p = 0; p < 4; p++) begin
      reg_expect(part_addr(p, CTRL), 0, "CTRL");
      reg_expect(part_addr(p, OH_SPACING), 20461, "OH_SPACING");
      reg_expect(part_addr(p, FRAME_CYCLES), 1168, "FRAME_CYCLES");
      reg_expect(part_addr(p, OH_CYCLES), 8, "OH_CYCLES");
      reg_expect(part_addr(p, NOMINAL_COUNT), 1825, "NOMINAL_COUNT");
      reg_expect(part_addr(p, GAIN), 4, "GAIN");
      reg_expect(part_addr(p, ALARM), 0, "ALARM");
      reg_read_word(part_addr(p, STATUS), data);
      if (data[2:0] != 0 || data[26:16] != 0)
        fail($sformatf("STATUS of unprovisioned partition %0d reads %h", p, data));
    end

    // widths, unused addresses and write-one-to-clear
    reg_write_word(ADDR_SCRATCH, 32'hA5C3_0F96);
    reg_expect(ADDR_SCRATCH, 32'hA5C3_0F96, "SCRATCH");
    reg_write_word(ADDR_PAD_PATTERN0 + 2, 32'hFFFF_FFFF);
    reg_expect(ADDR_PAD_PATTERN0 + 2, 32'h3, "PAD_PATTERN2 width");
    reg_write_word(ADDR_PAD_PATTERN0 + 2, 32'(PAD_PATTERN_RESET[65:64]));
    for (int p = 0; p < 4; p++) begin
      for (int a = OH_SPACING; a <= GAIN; a++) begin
        reg_write_word(part_addr(p, a), 32'hFFFF_FFFF);
        reg_expect(part_addr(p, a), register_width_mask(a), "partition register width");
      end
      part_write(p, OH_SPACING, 20461);
      part_write(p, FRAME_CYCLES, 1168);
      part_write(p, OH_CYCLES, 8);
      part_write(p, NOMINAL_COUNT, 1825);
      part_write(p, GAIN, 4);
      reg_write_word(part_addr(p, STATUS), 32'hFFFF_FFFF);
      reg_read_word(part_addr(p, STATUS), data);
      if (data[2:0] != 0)
        fail($sformatf("STATUS of partition %0d written: %h", p, data));
      reg_write_word(part_addr(p, 8), 32'hFFFF_FFFF);
      reg_expect(part_addr(p, 8), 0, "unused partition register");
      reg_expect(part_addr(p, 255), 0, "unused partition register");
    end
    foreach (unused_addresses[n]) begin
      reg_write_word(unused_addresses[n], 32'hFFFF_FFFF);
      reg_expect(unused_addresses[n], 0, "unused address");
    end

    // partition and store addresses that share low bits with a top register
    foreach (alias_addresses[n])
      reg_write_word(alias_addresses[n], 32'hFFFF_FFFF);
    reg_expect(part_addr(0, 12), 0, "unused partition register");
    reg_expect(ADDR_PAD_PATTERN0, PAD_PATTERN_RESET[31:0], "PAD_PATTERN0 after writes to other blocks");
    reg_expect(ADDR_PAD_MASK0, PAD_MASK_RESET[31:0], "PAD_MASK0 after writes to other blocks");
    reg_expect(ADDR_ALIGN_EXPECT, ALIGN_EXPECT_RESET, "ALIGN_EXPECT after writes to other blocks");
    reg_write_word(ADDR_ID, 0);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_write_word(ADDR_ALIGN_ALARM, 32'hF);
    reg_expect(ADDR_ALIGN_ALARM, 0, "ALIGN_ALARM");
    reg_expect(ADDR_SCRATCH, 32'hA5C3_0F96, "SCRATCH after other writes");
    for (int e = 0; e < 4; e++)
      reg_read_word(16'h2000 + 16'(e * 16'h200 + 2 * seq_random(256)), data);

    // idle PHY with no instance provisioned
    wait_cycles(3000);
    idle_pads = 1'b0;
    wait_cycles(1000);
    reg_expect(ADDR_PROVISIONED, 0, "PROVISIONED");
    reg_expect(ADDR_ID, ID_VALUE, "ID");
  endtask

  // alignment from each interleave offset, after provisioning and from reset release
  task automatic test_align();
    logic [31:0] status;
    logic [31:0] data;
    int          order [4];
    int          t;
    int          j;
    int          absent;
    int          offset;
    logic [3:0]  mask;
    for (int n = 0; n < 4; n++)
      order[n] = n;
    for (int n = 3; n > 0; n--) begin
      j = seq_random(n + 1);
      t = order[n];
      order[n] = order[j];
      order[j] = t;
    end
    spacing = 8;

    // stream started after provisioning
    for (int n = 0; n < 4; n++) begin
      stop_phy();
      core_reset(16 + seq_random(8));
      setup_partitions(4'hF, 8, 1'b1);
      provision(4'hF);
      wait_cycles(12 + seq_random(8));
      start_phy(order[n], LOAD_JITTER, 1'b0);
      mark_reference();
      wait_confirmed(4'hF, 64 * 8, $sformatf("offset %0d after provisioning", order[n]), status);
      reg_read_word(ADDR_ALIGN_STATUS, status);
      if (int'(status[5:4]) != order[n] || status[15:8] != (order[n] != 0 ? 1 : 0))
        fail($sformatf("offset %0d: ALIGN_STATUS %h, rotation %0d and %0d restarts expected",
                       order[n], status, order[n], order[n] != 0 ? 1 : 0));
      wait_flow(4'hF, 200, 2500, $sformatf("offset %0d", order[n]));
    end

    // stream running through reset release and provisioning
    for (int n = 0; n < 4; n++) begin
      stop_phy();
      core_reset(16 + seq_random(8));
      wait_cycles(order[n] + seq_random(4));
      start_phy(order[n], LOAD_JITTER, 1'b0);
      setup_partitions(4'hF, 8, 1'b1);
      for (int p = 0; p < 4; p++) begin
        part_write(order[p], CTRL, 1);
        wait_cycles(seq_random(20));
      end
      mark_reference();
      wait_confirmed(4'hF, 64 * 8, $sformatf("offset %0d from reset release", order[n]), status);
      reg_read_word(ADDR_ALIGN_STATUS, status);
      if (status[15:8] > 1)
        fail($sformatf("offset %0d from reset release: %0d restarts", order[n], status[15:8]));
      wait_flow(4'hF, 200, 2500, $sformatf("offset %0d from reset release", order[n]));
    end

    // ENABLE set again within the drain window after the last clear: the gate stays open and
    // nothing is cleared. The PHY pauses meanwhile, so no report can confirm a partition again.
    reg_read_word(ADDR_ALIGN_STATUS, status);
    phy_on = 1'b0;
    wait_cycles(2);
    for (int p = 0; p < 4; p++)
      part_write(p, CTRL, 0);
    wait_cycles(400);
    provision(4'hF);
    reg_read_word(ADDR_ALIGN_STATUS, data);
    if (data != status)
      fail($sformatf("set within the drain window: ALIGN_STATUS %h, %h before", data, status));
    phy_on = 1'b1;
    wait_flow(4'hF, 300, 3000, "set within the drain window");
    reg_read_word(ADDR_ALIGN_STATUS, data);
    if (data != status)
      fail($sformatf("set within the drain window: ALIGN_STATUS %h after traffic, %h before", data, status));

    // the input gate closes after the drain window and reopens: the phase, reports and
    // confirmations clear and the rotation is kept
    for (int n = 0; n < 2; n++) begin
      reg_read_word(ADDR_ALIGN_STATUS, status);
      phy_on = 1'b0;
      wait_cycles(2);
      if (n == 1 && round_robin % 4 == 0) begin
        load_mode = LOAD_JITTER;
        phy_on = 1'b1;
        while (round_robin % 4 == 0)
          wait_cycles(1);
        phy_on = 1'b0;
        wait_cycles(2);
      end
      $display("gate closes after %0d kept blocks", round_robin);
      for (int p = 0; p < 4; p++)
        part_write(p, CTRL, 0);
      wait_cycles(GATE_CLOSED_AFTER);
      provision(4'hF);
      wait_cycles(16);
      reg_read_word(ADDR_ALIGN_STATUS, data);
      if (data[15:4] != status[15:4] || data[3:0] != 4'h0)
        fail($sformatf("gate reopened: ALIGN_STATUS %h before the first kept block, %h before the clear",
                       data, status));
      start_phy(int'(status[5:4]), LOAD_JITTER, 1'b0);
      wait_flow(4'hF, 300, 3000, "gate reopened");
      reg_read_word(ADDR_ALIGN_STATUS, data);
      if (data[15:4] != status[15:4] || data[3:0] != 4'hF)
        fail($sformatf("gate reopened: ALIGN_STATUS %h, %h before and no restart expected", data, status));
    end

    // unprovisioned partitions report nothing and do not hold up the rotation, whether one is
    // left out or only one is provisioned
    for (int n = 0; n < 8; n++) begin
      absent = order[n % 4];
      offset = 1 + seq_random(3);
      mask = (n < 4) ? 4'hF & ~(4'b1 << absent) : 4'b1 << absent;
      stop_phy();
      core_reset(16 + seq_random(8));
      setup_partitions(4'hF, 8, 1'b1);
      provision(mask);
      wait_cycles(12 + seq_random(8));
      start_phy(offset, LOAD_JITTER, 1'b0);
      mark_reference();
      wait_confirmed(mask, 64 * 8, $sformatf("offset %0d with partitions %b", offset, mask), status);
      reg_read_word(ADDR_ALIGN_STATUS, status);
      if (int'(status[5:4]) != offset || status[15:8] != 1 || status[3:0] != mask)
        fail($sformatf("offset %0d with partitions %b: ALIGN_STATUS %h, rotation %0d and one restart expected",
                       offset, mask, status, offset));
      wait_flow(mask, 200, 2500, $sformatf("offset %0d with partitions %b", offset, mask));
    end
    stop_phy();
  endtask

  // one wrong instance number, then a pad block that fails the match
  task automatic test_slip();
    logic [31:0] status;
    logic [31:0] status_before;
    int          victim;
    int          other;
    int          rotation;
    int          offset;
    start_traffic(4'hF, 8, LOAD_JITTER, "slip start");
    wait_flow(4'hF, 400, 2500, "slip start");
    reg_write_word(ADDR_ALIGN_ALARM, 32'hF);
    reg_expect(ADDR_ALIGN_ALARM, 0, "ALIGN_ALARM cleared");
    reg_read_word(ADDR_ALIGN_STATUS, status_before);

    // a marker with the wrong instance number, offset 1
    victim = seq_random(4);
    corrupt_marker_value[victim] = 8'(victim ^ 1);
    corrupt_marker_request[victim] = 1'b1;
    while (corrupt_marker_request[victim])
      wait_cycles(8);
    wait_cycles(300);
    reg_expect(ADDR_ALIGN_ALARM, 32'(1 << victim), "ALIGN_ALARM after one wrong instance number");
    reg_read_word(ADDR_ALIGN_STATUS, status);
    if (status != status_before)
      fail($sformatf("ALIGN_STATUS %h after one wrong instance number, %h before", status, status_before));

    // a marker whose upper bits disagree gives no offset
    // Its alarm bit is cleared by the last access before it, so a clear that acted again would hide it.
    other = (victim + 1 + seq_random(3)) % 4;
    reg_write_word(ADDR_ALIGN_ALARM, 32'(1 << other));
    corrupt_marker_value[other] = 8'(8'h40 | other);
    corrupt_marker_request[other] = 1'b1;
    while (corrupt_marker_request[other])
      wait_cycles(8);
    wait_cycles(300);
    reg_expect(ADDR_ALIGN_ALARM, 32'((1 << victim) | (1 << other)), "ALIGN_ALARM after a foreign number");
    reg_write_word(ADDR_ALIGN_ALARM, 32'(1 << victim));
    reg_expect(ADDR_ALIGN_ALARM, 32'(1 << other), "ALIGN_ALARM after clearing one bit");
    reg_write_word(ADDR_ALIGN_ALARM, 32'hF);
    reg_read_word(ADDR_ALIGN_STATUS, status);
    if (status != status_before)
      fail($sformatf("ALIGN_STATUS %h after a foreign instance number, %h before", status, status_before));
    wait_flow(4'hF, 300, 2500, "after wrong instance numbers");

    // every partition reports no offset and then offset d once, so no partition has two at d
    offset = 1 + seq_random(3);
    for (int i = 0; i < 4; i++) begin
      corrupt_marker_value[i] = 8'h40 | 8'((i + offset) % 4);
      corrupt_marker_follow_value[i] = 8'((i + offset) % 4);
      corrupt_marker_follow[i] = 1'b1;
      corrupt_marker_request[i] = 1'b1;
    end
    while (corrupt_marker_request[0] || corrupt_marker_request[1] || corrupt_marker_request[2]
           || corrupt_marker_request[3])
      wait_cycles(8);
    wait_cycles(300);
    reg_expect(ADDR_ALIGN_ALARM, 32'hF, "ALIGN_ALARM after one report at each offset");
    reg_read_word(ADDR_ALIGN_STATUS, status);
    if (status != status_before)
      fail($sformatf("ALIGN_STATUS %h after single reports at offset %0d, %h before", status, offset,
                     status_before));
    reg_write_word(ADDR_ALIGN_ALARM, 32'hF);
    wait_flow(4'hF, 300, 2500, "after single reports at one offset");

    // phase slip: the partitions see shifted instances until the rotation restarts them
    rotation = int'(status_before[5:4]);
    for (int i = 0; i < 4; i++) begin
      foreign_allowed[i] = 1'b1;
      foreign_seen[i] = 1'b0;
      restart_seen[i] = 1'b0;
      restart_replacements[i] = 0;
      gap_allowed[i] = 1'b1;
      flags_relaxed[i] = 1'b1;
    end
    corrupt_pad_request = 1'b1;
    wait_cycles(4);
    while (corrupt_pad_request)
      wait_cycles(1);
    // ALIGN_STATUS stays confirmed until the restart, so the bench waits out the whole budget
    mark_reference();
    forever begin
      wait_cycles(16);
      if (sent[0] - reference_sent[0] >= 160 * 8 && sent[1] - reference_sent[1] >= 160 * 8
          && sent[2] - reference_sent[2] >= 160 * 8 && sent[3] - reference_sent[3] >= 160 * 8)
        break;
    end
    wait_cycles(128);
    reg_read_word(ADDR_ALIGN_STATUS, status);
    if (status[3:0] != 4'hF)
      fail($sformatf("slip: ALIGN_STATUS %h, all partitions confirmed expected", status));
    if (status[15:8] != status_before[15:8] + 1 || status[5:4] != 2'(rotation + 3))
      fail($sformatf("slip: ALIGN_STATUS %h, rotation %0d and one more restart expected", status,
                     2'(rotation + 3)));
    wait_flow(4'hF, 400, 3000, "after the slip");
    for (int i = 0; i < 4; i++) begin
      if (foreign_allowed[i] && foreign_seen[i])
        fail($sformatf("odu%0d never returned to its own instance after the slip", i));
      foreign_allowed[i] = 1'b0;
    end
    wait_flow(4'hF, 300, 2500, "after the slip");
    for (int p = 0; p < 4; p++)
      check_status_locked(p, "after the slip");
    stop_phy();
  endtask

  // ALIGNMENT REPORTS
  // Every case starts from a core reset, with the overhead frames of the four streams aligned.
  int case_own [4];

  // The framer outputs are quiet after the reset, so the checker's mapping changes only then.
  task automatic case_start(input string what);
    stop_phy();
    core_reset(16 + seq_random(8));
    for (int i = 0; i < 4; i++) begin
      marker_number[i] = 8'(i);
      odu_instance[i] = i;
      lookalike_count[i] = 0;
      markers_off[i] = 1'b0;
      foreign_allowed[i] = 1'b0;
      foreign_seen[i] = 1'b0;
      restart_seen[i] = 1'b0;
      restart_replacements[i] = 0;
      gap_allowed[i] = 1'b0;
      session_restart(i);
      case_own[i] = own_blocks[i];
    end
    spacing = 8;
    streams_aligned = 1'b1;
    errors_before_case = errors;
    $display("case %s", what);
  endtask

  task automatic case_end(input string what);
    stop_phy();
    $display("case %s: %0d errors", what, errors - errors_before_case);
  endtask

  task automatic setup_frames(input bit [3:0] mask, input int frame, input int overhead, input int nominal,
                              input int gain);
    for (int p = 0; p < 4; p++) begin
      if (!mask[p])
        continue;
      part_write(p, OH_SPACING, spacing);
      part_write(p, FRAME_CYCLES, frame);
      part_write(p, OH_CYCLES, overhead);
      part_write(p, NOMINAL_COUNT, nominal);
      part_write(p, GAIN, gain);
    end
  endtask

  // Waits for the restart count to move on from restarts_before, at the latest until every
  // instance has sent the given number of blocks since the reference, plus 64 cycles.
  task automatic wait_restart(input int restarts_before, input int blocks, input string what,
                              output logic [31:0] status);
    bit reached;
    bit last_read;
    int reached_cycle;
    int start;
    reached_cycle = NEVER;
    start = cycle;
    forever begin
      reached = 1'b1;
      for (int i = 0; i < 4; i++)
        if (sent[i] - reference_sent[i] < blocks)
          reached = 1'b0;
      if (reached && reached_cycle == NEVER)
        reached_cycle = cycle;
      last_read = reached && cycle >= reached_cycle + 64;
      reg_read_word(ADDR_ALIGN_STATUS, status);
      if (int'(status[15:8]) != restarts_before) begin
        $display("%s: restart seen %0d cycles after the reference", what, cycle - start);
        return;
      end
      if (last_read || cycle - start > 400000) begin
        fail($sformatf("%s: no rotation within %0d blocks of each instance plus 64 cycles, ALIGN_STATUS %h",
                       what, blocks, status));
        return;
      end
    end
  endtask

  // One instance numbered wrongly for good: one rotation, then only its own partition unconfirmed.
  task automatic numbering_case(input logic [31:0] numbers, input int faulty, input string what);
    logic [31:0] status;
    logic [31:0] data;
    logic [3:0]  healthy;
    int          victim;
    case_start(what);
    for (int i = 0; i < 4; i++)
      marker_number[i] = numbers[8 * i +: 8];
    healthy = 4'hF & ~(4'b1 << faulty);
    setup_frames(4'hF, 200, 8, 313, 4);
    provision(4'hF);
    wait_cycles(16);

    // the first kept block belongs to the instance numbered 1, so rotation 1 is needed
    start_phy(1, LOAD_FULL, 1'b1);
    mark_reference();
    wait_restart(0, 64 * 8, what, status);
    mark_reference();
    wait_confirmed(healthy, 64 * 8, what, status);
    reg_read_word(ADDR_ALIGN_STATUS, status);
    if (status != {16'd0, 8'd1, 4'd1, healthy})
      fail($sformatf("%s: ALIGN_STATUS %h, %h expected", what, status, {16'd0, 8'd1, 4'd1, healthy}));

    // only the faulty instance's partition reports a mismatch
    reg_write_word(ADDR_ALIGN_ALARM, 32'hF);
    wait_cycles(300);
    reg_expect(ADDR_ALIGN_ALARM, 32'(1 << faulty), {what, ": ALIGN_ALARM"});
    wait_flow(healthy, 300, 3000, what);
    if (own_blocks[faulty] != case_own[faulty])
      fail($sformatf("%s: odu%0d delivered %0d blocks of its unconfirmed instance", what, faulty,
                     own_blocks[faulty] - case_own[faulty]));

    // one wrong report of a healthy instance rotates nothing
    victim = (faulty + 1 + seq_random(3)) % 4;
    corrupt_marker_value[victim] = 8'((victim + 1) % 4);
    corrupt_marker_request[victim] = 1'b1;
    while (corrupt_marker_request[victim])
      wait_cycles(8);
    wait_cycles(300);
    reg_expect(ADDR_ALIGN_ALARM, 32'((1 << faulty) | (1 << victim)), {what, ": ALIGN_ALARM after one wrong report"});
    reg_read_word(ADDR_ALIGN_STATUS, data);
    if (data != status)
      fail($sformatf("%s: ALIGN_STATUS %h after one wrong report of instance %0d, %h before", what, data, victim,
                     status));
    wait_flow(healthy, 300, 3000, {what, ", after one wrong report"});
    case_end(what);
  endtask

  // Only partitions 0 and 1 are provisioned. Before the rotation partition 0 reports a number
  // without an offset and partition 1 reports offset 1, which must still rotate by 1.
  task automatic provisioned_pair_case(input string what);
    logic [31:0] status;
    logic [31:0] expected;
    logic [31:0] data;
    case_start(what);
    marker_number[1] = 8'h83;
    setup_frames(4'hF, 200, 8, 313, 4);
    provision(4'b0011);
    reg_expect(ADDR_PROVISIONED, 32'h3, {what, ": PROVISIONED"});
    wait_cycles(16);
    start_phy(1, LOAD_FULL, 1'b1);
    mark_reference();
    wait_restart(0, 64 * 8, what, status);
    mark_reference();
    wait_confirmed(4'b0001, 64 * 8, what, status);
    expected = {16'd0, 8'd1, 2'b00, 2'd1, 4'b0001};
    reg_expect(ADDR_ALIGN_STATUS, expected, {what, ": ALIGN_STATUS after the rotation"});
    reg_expect(ADDR_ALIGN_ALARM, 32'h3, {what, ": ALIGN_ALARM after the rotation"});

    // partition 1 now receives the instance numbered 0x83
    reg_write_word(ADDR_ALIGN_ALARM, 32'hF);
    wait_cycles(300);
    reg_expect(ADDR_ALIGN_ALARM, 32'h2, {what, ": ALIGN_ALARM"});
    wait_flow(4'b0001, 300, 3000, what);

    // no later rotation
    wait_cycles(4000);
    reg_expect(ADDR_ALIGN_STATUS, expected, {what, ": ALIGN_STATUS 4000 cycles later"});
    reg_expect(ADDR_ALIGN_ALARM, 32'h2, {what, ": ALIGN_ALARM 4000 cycles later"});
    reg_read_word(part_addr(1, STATUS), data);
    if (data[2:0] != 3'b010)
      fail($sformatf("%s: partition 1 STATUS %h, lock SYNC and in_aligned low expected", what, data));
    wait_flow(4'b0001, 300, 3000, what);
    if (own_blocks[1] != case_own[1])
      fail($sformatf("%s: odu1 delivered %0d blocks of its unconfirmed instance", what,
                     own_blocks[1] - case_own[1]));
    case_end(what);
  endtask

  // Only partition 1 and one partner are provisioned, and they report two different offsets, so
  // two numberings with one wrong place fit and neither may rotate.
  task automatic two_numberings_case(input int partner, input logic [31:0] numbers, input string what);
    logic [31:0] status;
    logic [31:0] data;
    logic [3:0]  mask;
    int          start;
    int          reached_cycle;
    int          replacements [4];
    bit          reached;
    case_start(what);
    for (int i = 0; i < 4; i++)
      marker_number[i] = numbers[8 * i +: 8];
    mask = 4'b0010 | 4'(1 << partner);
    setup_frames(4'hF, 200, 8, 313, 4);
    provision(mask);
    reg_expect(ADDR_PROVISIONED, 32'(mask), {what, ": PROVISIONED"});
    wait_cycles(16);
    start_phy(1, LOAD_FULL, 1'b1);
    mark_reference();

    // no restart and no confirmation for twice the confirmation time
    start = cycle;
    reached_cycle = NEVER;
    forever begin
      reached = 1'b1;
      for (int i = 0; i < 4; i++)
        if (sent[i] - reference_sent[i] < 2 * 64 * 8)
          reached = 1'b0;
      if (reached && reached_cycle == NEVER)
        reached_cycle = cycle;
      if (reached && cycle >= reached_cycle + 128)
        break;
      reg_read_word(ADDR_ALIGN_STATUS, status);
      if (status != 0) begin
        fail($sformatf("%s: ALIGN_STATUS %h %0d cycles after the reference, 0 expected", what, status,
                       cycle - start));
        break;
      end
    end
    $display("%s: ALIGN_STATUS %h %0d cycles after the reference", what, status, cycle - start);
    reg_expect(ADDR_ALIGN_ALARM, 32'(mask), {what, ": ALIGN_ALARM"});
    for (int p = 0; p < 4; p++) begin
      if (!mask[p])
        continue;
      reg_read_word(part_addr(p, STATUS), data);
      if (data[2:0] != 3'b010)
        fail($sformatf("%s: partition %0d STATUS %h, lock SYNC and in_aligned low expected", what, p, data));
    end

    // both keep reporting mismatches and deliver replacement blocks only
    for (int i = 0; i < 4; i++)
      replacements[i] = replacement_blocks[i];
    reg_write_word(ADDR_ALIGN_ALARM, 32'hF);
    wait_cycles(2000);
    reg_expect(ADDR_ALIGN_ALARM, 32'(mask), {what, ": ALIGN_ALARM after the clear"});
    reg_expect(ADDR_ALIGN_STATUS, 0, {what, ": ALIGN_STATUS after the clear"});
    for (int p = 0; p < 4; p++) begin
      if (!mask[p])
        continue;
      if (own_blocks[p] != case_own[p])
        fail($sformatf("%s: odu%0d delivered %0d blocks of its unconfirmed instance", what, p,
                       own_blocks[p] - case_own[p]));
      if (replacement_blocks[p] - replacements[p] < 313)
        fail($sformatf("%s: odu%0d delivered %0d replacement blocks in 2000 cycles, at least 313 expected",
                       what, p, replacement_blocks[p] - replacements[p]));
    end
    case_end(what);
  endtask

  // Partition 3 is unprovisioned and silent. A phase slip of one, or a rewrite of ALIGN_EXPECT,
  // must still rotate the other three.
  task automatic silent_case(input bit rewrite, input string what);
    logic [31:0] status;
    logic [31:0] status_before;
    int          rotation;
    case_start(what);
    setup_frames(4'hF, 200, 8, 313, 4);
    provision(4'hF);
    wait_cycles(16);
    start_phy(0, LOAD_FULL, 1'b1);
    mark_reference();
    wait_confirmed(4'hF, 64 * 8, what, status);
    wait_flow(4'hF, 300, 3000, what);
    part_write(3, CTRL, 0);
    wait_cycles(2000);
    reg_read_word(ADDR_ALIGN_STATUS, status_before);
    for (int i = 0; i < 3; i++) begin
      foreign_allowed[i] = 1'b1;
      gap_allowed[i] = 1'b1;
      flags_relaxed[i] = 1'b1;
    end
    if (rewrite) begin
      // partitions 0 to 2 expect instances 1 to 3, a rotation by 3
      for (int i = 0; i < 3; i++) begin
        odu_instance[i] = i + 1;
        session_restart(i);
      end
      reg_write_word(ADDR_ALIGN_EXPECT, 32'h0003_0201);
      rotation = int'(2'(status_before[5:4] + 2'd3));
    end else begin
      // a block of instance 3 is lost, so partitions 0 to 2 receive their neighbours' instances
      drop_instance = 3;
      drop_request = 1'b1;
      while (drop_request)
        wait_cycles(1);
      rotation = int'(2'(status_before[5:4] + 2'd1));
    end

    // within two overhead frames plus the reaction time
    mark_reference();
    wait_restart(int'(status_before[15:8]), 2 * 8 * spacing, what, status);
    mark_reference();
    wait_confirmed(4'b0111, 64 * 8, what, status);
    reg_read_word(ADDR_ALIGN_STATUS, status);
    if (status != {16'd0, 8'(status_before[15:8] + 8'd1), 2'b00, 2'(rotation), 4'b0111})
      fail($sformatf("%s: ALIGN_STATUS %h, rotation %0d, one more restart and partitions 0 to 2 confirmed expected",
                     what, status, rotation));
    wait_flow(4'b0111, 400, 3000, what);
    for (int i = 0; i < 3; i++) begin
      if (foreign_allowed[i] && foreign_seen[i])
        fail($sformatf("%s: odu%0d never carried instance %0d", what, i, odu_instance[i]));
      foreign_allowed[i] = 1'b0;
    end
    wait_flow(4'b0111, 300, 3000, what);
    case_end(what);
  endtask

  // Partition 3 stays provisioned while its instance's markers stop. A phase slip of one must
  // still rotate the other three, and partition 3 stays unconfirmed.
  task automatic markerless_case(input string what);
    logic [31:0] status;
    logic [31:0] status_before;
    logic [31:0] data;
    logic [31:0] expected;
    int          rotation;
    int          unconfirmed_own;
    case_start(what);
    setup_frames(4'hF, 200, 8, 313, 4);
    provision(4'hF);
    wait_cycles(16);
    start_phy(0, LOAD_FULL, 1'b1);
    mark_reference();
    wait_confirmed(4'hF, 64 * 8, what, status);
    wait_flow(4'hF, 300, 3000, what);
    reg_write_word(ADDR_ALIGN_ALARM, 32'hF);

    // instance 3 sends data blocks at its block-0 positions
    markers_off[3] = 1'b1;
    wait_cycles(400);
    reg_read_word(part_addr(3, STATUS), data);
    if (data[1:0] != 2'd0 || !data[2])
      fail($sformatf("%s: partition 3 STATUS %h without markers, lock HUNT and in_aligned expected", what, data));
    reg_read_word(part_addr(3, ALARM), data);
    if (!data[2])
      fail($sformatf("%s: partition 3 ALARM %h without markers, lock lost expected", what, data));
    reg_expect(ADDR_ALIGN_ALARM, 0, {what, ": ALIGN_ALARM without markers on instance 3"});
    reg_read_word(ADDR_ALIGN_STATUS, status_before);
    if (status_before[3:0] != 4'hF)
      fail($sformatf("%s: ALIGN_STATUS %h without markers on instance 3, all partitions still confirmed expected",
                     what, status_before));

    // a block of instance 3 is lost, so partition 2 receives the instance without markers and
    // partitions 0 and 1 report offset 1
    for (int i = 0; i < 4; i++) begin
      foreign_allowed[i] = 1'b1;
      gap_allowed[i] = 1'b1;
      flags_relaxed[i] = 1'b1;
    end
    drop_instance = 3;
    drop_request = 1'b1;
    while (drop_request)
      wait_cycles(1);
    rotation = int'(2'(status_before[5:4] + 2'd1));

    // within two overhead frames plus the reaction time
    mark_reference();
    wait_restart(int'(status_before[15:8]), 2 * 8 * spacing, what, status);
    reg_read_word(ADDR_ALIGN_ALARM, data);
    $display("%s: ALIGN_ALARM %h after the rotation", what, data);
    if (data[2:0] != 3'b011)
      fail($sformatf("%s: ALIGN_ALARM %h after the rotation, bits 0 and 1 set and bit 2 clear expected", what, data));
    mark_reference();
    wait_confirmed(4'b0111, 64 * 8, what, status);
    reg_read_word(ADDR_ALIGN_STATUS, status);
    expected = {16'd0, 8'(status_before[15:8] + 8'd1), 2'b00, 2'(rotation), 4'b0111};
    if (status != expected)
      fail($sformatf("%s: ALIGN_STATUS %h, %h expected (rotation %0d, one more restart, partition 3 unconfirmed)",
                     what, status, expected, rotation));

    // partition 3 has no lock, so it sends no report and no block of its instance
    foreign_allowed[3] = 1'b0;
    unconfirmed_own = own_blocks[3];
    reg_write_word(ADDR_ALIGN_ALARM, 32'hF);
    wait_flow(4'b0111, 400, 3000, what);
    for (int i = 0; i < 3; i++) begin
      if (foreign_allowed[i] && foreign_seen[i])
        fail($sformatf("%s: odu%0d never carried instance %0d", what, i, odu_instance[i]));
      foreign_allowed[i] = 1'b0;
    end
    wait_flow(4'b0111, 300, 3000, what);
    reg_expect(ADDR_ALIGN_ALARM, 0, {what, ": ALIGN_ALARM after the confirmations"});
    reg_expect(ADDR_ALIGN_STATUS, expected, {what, ": ALIGN_STATUS after the confirmations"});
    reg_read_word(part_addr(3, STATUS), data);
    if (data[2:0] != 3'd0)
      fail($sformatf("%s: partition 3 STATUS %h after the rotation, lock HUNT and in_aligned low expected", what, data));
    if (own_blocks[3] != unconfirmed_own)
      fail($sformatf("%s: odu3 delivered %0d blocks of its unconfirmed instance", what,
                     own_blocks[3] - unconfirmed_own));
    case_end(what);
  endtask

  task automatic send_lookalike(input int i, input logic [1:0] header, input logic [7:0] number,
                                input int count, input string what);
    lookalike_header[i] = header;
    lookalike_number[i] = number;
    lookalike_count[i] = count;
    while (lookalike_count[i] > 0)
      wait_cycles(4);
    wait_cycles(300);
    reg_expect(ADDR_ALIGN_ALARM, 0, $sformatf("%s: ALIGN_ALARM after %0d look-alike markers with sync header %b and number %h on instance %0d",
                                              what, count, header, number, i));
  endtask

  // Blocks at block-0 positions that read like markers but are none are no reports.
  task automatic lookalike_case(input bit [3:0] mask, input string what);
    logic [31:0] status;
    logic [31:0] status_before;
    int          j;
    case_start(what);
    setup_frames(mask, 64, 0, 128, 0);
    provision(mask);
    wait_cycles(16);
    start_phy(0, LOAD_ALL, 1'b1);
    mark_reference();
    wait_confirmed(mask, 64 * 8, what, status);
    wait_flow(mask, 300, 3000, what);
    reg_write_word(ADDR_ALIGN_ALARM, 32'hF);
    reg_read_word(ADDR_ALIGN_STATUS, status_before);
    if (mask == 4'hF) begin
      j = seq_random(4);
      send_lookalike(j, 2'b10, 8'(j ^ 2), 1, what);
      send_lookalike((j + 1) % 4, 2'b00, 8'(((j + 1) % 4) ^ 1), 1, what);
      send_lookalike((j + 2) % 4, 2'b11, 8'(((j + 2) % 4) ^ 3), 1, what);
    end else begin
      send_lookalike(0, 2'b10, 8'd2, 2, what);
    end
    reg_read_word(ADDR_ALIGN_STATUS, status);
    if (status != status_before)
      fail($sformatf("%s: ALIGN_STATUS %h after the look-alike markers, %h before", what, status, status_before));
    wait_flow(mask, 300, 3000, what);
    case_end(what);
  endtask

  task automatic test_reports();
    numbering_case(32'h8302_0100, 3, "numbers 0, 1, 2, 0x83");
    numbering_case(32'h0303_0100, 2, "numbers 0, 1, 3, 3");
    provisioned_pair_case("numbers 0, 0x83, 2, 3 with partitions 0 and 1 provisioned");
    two_numberings_case(0, 32'h0302_0300, "numbers 0, 3, 2, 3 with partitions 0 and 1 provisioned");
    two_numberings_case(2, 32'h0002_0100, "numbers 0, 1, 2, 0 with partitions 1 and 2 provisioned");
    two_numberings_case(3, 32'h0302_0102, "numbers 2, 1, 2, 3 with partitions 1 and 3 provisioned");
    silent_case(1'b0, "phase slip with partition 3 unprovisioned");
    silent_case(1'b1, "ALIGN_EXPECT rewritten with partition 3 unprovisioned");
    markerless_case("phase slip with partition 3 provisioned and no markers on instance 3");
    lookalike_case(4'hF, "look-alike markers, four partitions");
    lookalike_case(4'h1, "look-alike markers, partition 0 alone");
  endtask

  // OVERHEAD STORE
  function automatic void check_store_word(input int k, input int e, input logic [31:0] low,
                                           input logic [31:0] high, input int t_request, input int t_ack,
                                           input string what);
    int          s;
    logic [65:0] block;
    int          index;
    int          next_seq;
    int          block_number;
    int          frame;
    s = int'(high[31:4]);
    if (s >= sent[k] || s < sent[k] - HISTORY) begin
      fail($sformatf("%s: store %0d entry %0d holds %h_%h, no block of the instance", what, k, e, high, low));
      return;
    end
    block = history[k][s % HISTORY];
    if ({high, low} != block[65:2]) begin
      fail($sformatf("%s: store %0d entry %0d reads %h_%h, block %0d is %h", what, k, e, high, low, s,
                     block[65:2]));
      return;
    end
    if (block[1:0] == 2'b01) begin
      block_number = 0;
      frame = int'(block[23:19]);
      index = int'(block[33:24]) * 256 + frame * 8;
    end else if (block[9:2] == TYPE_OVERHEAD) begin
      block_number = int'(block[25:23]);
      frame = int'(block[22:18]);
      index = int'(block[37:26]) * 256 + frame * 8 + block_number;
    end else begin
      fail($sformatf("%s: store %0d entry %0d holds payload block %0d", what, k, e, s));
      return;
    end
    if (frame * 8 + block_number != e)
      fail($sformatf("%s: store %0d entry %0d holds overhead frame %0d block %0d", what, k, e, frame,
                     block_number));
    if (s >= sent_log[k][(t_ack - 1) % LOG])
      fail($sformatf("%s: store %0d entry %0d returned block %0d before it was sent", what, k, e, s));
    if (overhead_index[k] > index + 256) begin
      next_seq = overhead_seq[k][(index + 256) % 1024];
      if (t_request > 200 && next_seq < sent_log[k][(t_request - 200) % LOG])
        fail($sformatf("%s: store %0d entry %0d returned block %0d, block %0d had replaced it", what, k, e,
                       s, next_seq));
    end
  endfunction

  task automatic read_entry(input int k, input int e, input string what);
    logic [31:0] low;
    logic [31:0] high;
    int          t_request;
    reg_read_word(16'h2000 + 16'(k * 16'h200 + 2 * e), low);
    t_request = request_cycle;
    reg_read_word(16'h2000 + 16'(k * 16'h200 + 2 * e + 1), high);
    check_store_word(k, e, low, high, t_request, cycle, what);
  endtask

  task automatic test_overhead_store();
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    logic [65:0] block;
    int          k;
    int          e;
    int          s;
    int          found;
    int          other;
    int          t_request;
    int          store;
    k = seq_random(4);
    start_traffic(4'hF, 8, LOAD_FULL, "overhead store");

    // two multiframes give the store its frame numbering
    wait_cycles(2 * 256 * 8 * 16 / 25 + 200);

    // every entry of every store, both halves, while the content changes every multiframe
    for (int n = 0; n < 4; n++)
      for (e = 0; e < 256; e++)
        read_entry((k + n) % 4, e, "store loop");

    // reads aimed at the cycles around an overhead write, same and other entry
    for (int d = 0; d < 24; d++) begin
      store = (k + d / 2) % 4;
      s = overhead_sent_cycle[store];
      while (overhead_sent_cycle[store] == s)
        wait_cycles(1);
      e = overhead_sent_index[store] % 256;
      wait_cycles(d);
      read_entry(store, (d % 2 == 0) ? e : (e + 128) % 256, "read beside an overhead write");
    end

    // a held upper half survives a rewrite of its entry
    for (int n = 0; n < 4; n++) begin
      k = (k + 1) % 4;
      e = seq_random(256);
      reg_read_word(16'h2000 + 16'(k * 16'h200 + 2 * e), low);
      t_request = request_cycle;
      wait_cycles(256 * 8 * 16 / 25 + 300);
      reg_read_word(16'h2000 + 16'(k * 16'h200 + 2 * e + 1), high);
      found = -1;
      for (int m = 0; m < 4; m++) begin
        if (overhead_index[k] - 256 * m - 512 < 0)
          continue;
        s = overhead_seq[k][((overhead_index[k] / 256 - m) * 256 + e) % 1024];
        block = history[k][s % HISTORY];
        if (block[33:2] == low)
          found = s;
      end
      if (found < 0)
        fail($sformatf("held half: store %0d entry %0d low half %h matches no recent block", k, e, low));
      else if (history[k][found % HISTORY][65:34] != high)
        fail($sformatf("held half: store %0d entry %0d upper half %h, %h held from the low half read",
                       k, e, high, history[k][found % HISTORY][65:34]));

      // an upper half read on its own reads the store again
      other = (e + 1 + seq_random(255)) % 256;
      reg_read_word(16'h2000 + 16'(k * 16'h200 + 2 * other + 1), high);
      s = int'(high[31:4]);
      if (s >= sent[k] || history[k][s % HISTORY][65:34] != high
          || !(history[k][s % HISTORY][1:0] == 2'b01 || history[k][s % HISTORY][9:2] == TYPE_OVERHEAD))
        fail($sformatf("store %0d entry %0d upper half %h read alone is no overhead block", k, other, high));
    end
    stop_phy();
  endtask

  // RESETS MID-TRAFFIC
  task automatic restart_after_core_reset(input string what);
    logic [31:0] status;
    setup_partitions(4'hF, 8, 1'b1);
    provision(4'hF);
    mark_reference();
    wait_confirmed(4'hF, 64 * 8, what, status);
    wait_flow(4'hF, 200, 2500, what);
  endtask

  task automatic expect_core_reset_values(input string what);
    reg_expect(ADDR_PROVISIONED, 0, {what, ": PROVISIONED"});
    reg_expect(ADDR_SCRATCH, 0, {what, ": SCRATCH"});
    reg_expect(ADDR_ALIGN_STATUS, 0, {what, ": ALIGN_STATUS"});
    for (int p = 0; p < 4; p++) begin
      reg_expect(part_addr(p, CTRL), 0, {what, ": CTRL"});
      reg_expect(part_addr(p, OH_SPACING), 20461, {what, ": OH_SPACING"});
    end
    reg_expect(ADDR_PAD_PATTERN0, PAD_PATTERN_RESET[31:0], {what, ": PAD_PATTERN0"});
  endtask

  task automatic test_resets();
    logic [31:0] data;
    bit          done;
    int          kind;
    int          skew;
    start_traffic(4'hF, 8, LOAD_JITTER, "resets start");
    wait_flow(4'hF, 300, 2500, "resets start");
    reg_write_word(ADDR_SCRATCH, 32'h1357_9BDF);

    // reg_rst_n alone: the streams run on without a gap, and a request follows at once
    reg_reset(10);
    reg_access(1'b0, ADDR_SCRATCH, '0, data, done);
    if (data != 32'h1357_9BDF)
      fail($sformatf("SCRATCH %h right after reg_rst_n, 13579bdf expected", data));
    reg_expect(ADDR_PROVISIONED, 32'hF, "PROVISIONED after reg_rst_n");
    wait_flow(4'hF, 300, 2500, "after reg_rst_n");

    // a request raised during reg_rst_n waits for its end
    fork
      reg_reset(10);
      begin
        repeat (4) @(posedge reg_clk);
        reg_access(1'b1, ADDR_SCRATCH, 32'h2468_ACE0, data, done);
      end
    join
    reg_expect(ADDR_SCRATCH, 32'h2468_ACE0, "SCRATCH written during reg_rst_n");
    wait_flow(4'hF, 200, 2500, "after reg_rst_n with a request");

    // core_rst_n alone mid-traffic, with a request in the first reg_clk cycle after it
    core_reset(40);
    reg_access(1'b0, ADDR_PROVISIONED, '0, data, done);
    if (data != 0)
      fail($sformatf("PROVISIONED %h in the first cycle after core_rst_n", data));
    expect_core_reset_values("after core_rst_n");
    wait_cycles(200);
    restart_after_core_reset("after core_rst_n");

    // a request raised during a long core_rst_n is performed after it
    reg_write_word(ADDR_SCRATCH, 32'h0F0F_0F0F);
    fork
      core_reset(80);
      begin
        repeat (3) @(posedge reg_clk);
        reg_access(1'b0, ADDR_SCRATCH, '0, data, done);
        if (data != 0)
          fail($sformatf("SCRATCH %h read during core_rst_n, the reset value expected", data));
      end
    join
    fork
      core_reset(60);
      begin
        repeat (3) @(posedge reg_clk);
        reg_access(1'b1, ADDR_SCRATCH, 32'h5A5A_A5A5, data, done);
      end
    join
    reg_expect(ADDR_SCRATCH, 32'h5A5A_A5A5, "SCRATCH written during core_rst_n");
    restart_after_core_reset("after a long core_rst_n");

    // minimum-length resets from random states
    for (int n = 0; n < 6; n++) begin
      kind = (n < 3) ? n : seq_random(3);
      wait_cycles(100 + seq_random(300));
      reg_write_word(ADDR_SCRATCH, 32'(n + 32'h100));
      skew = seq_random(30);
      fork
        begin
          // a write crossed by core_rst_n is applied again after it, so only reads meet that reset
          case (kind == 1 ? 3 : seq_random(3))
            0: reg_access(1'b0, ADDR_ID, '0, data, done);
            1: reg_access(1'b0, part_addr(seq_random(4), STATUS), '0, data, done);
            2: reg_access(1'b0, 16'h2000 + 16'(seq_random(2048)), '0, data, done);
            default: reg_access(1'b1, ADDR_SCRATCH, 32'(n + 32'h100), data, done);
          endcase
        end
        begin
          wait_cycles(seq_random(60));
          fork
            if (kind != 1) core_reset(16);
            if (kind != 0) begin
              wait_cycles(skew);
              reg_reset(8);
            end
          join
        end
      join
      if (kind != 1) begin
        reg_access(1'b0, ADDR_ID, '0, data, done);
        if (data != ID_VALUE)
          fail($sformatf("ID %h right after minimum resets", data));
        expect_core_reset_values($sformatf("minimum reset %0d", kind));
        restart_after_core_reset($sformatf("minimum reset %0d", kind));
      end else begin
        reg_expect(ADDR_SCRATCH, 32'(n + 32'h100), "SCRATCH after a minimum reg_rst_n");
        reg_expect(ADDR_PROVISIONED, 32'hF, "PROVISIONED after a minimum reg_rst_n");
        wait_flow(4'hF, 100, 2500, "after a minimum reg_rst_n");
      end
    end
    stop_phy();
  endtask

  // RESETS ACROSS A REGISTER TRANSFER
  localparam real UNSEEN_RESET_NS = 3 * REG_PERIOD;

  realtime core_fall_time = 0;
  always @(negedge core_rst_n)
    core_fall_time = $realtime;

  // A read of ID is raised in reg_clk cycle 0 and reg_rst_n falls shortly before cycle lead, for
  // 8.5 cycles. The requester drops the read at the fall unless it was answered, and raises a read
  // of SCRATCH in cycle lead, which must be performed after the reset.
  task automatic reg_reset_before_ack(input int lead);
    logic [31:0] data;
    bit          answered;
    int          n;
    @(posedge reg_clk);
    while (reg_ack)
      @(posedge reg_clk);
    reg_write <= 1'b0;
    reg_addr <= ADDR_ID;
    reg_req <= 1'b1;
    answered = 1'b0;
    for (int c = 1; c < lead; c++) begin
      @(posedge reg_clk);
      if (reg_ack && !answered) begin
        answered = 1'b1;
        if (reg_rdata != ID_VALUE)
          fail($sformatf("ID read before reg_rst_n (lead %0d) returned %h", lead, reg_rdata));
        reg_req <= 1'b0;
      end
    end
    #(REG_PERIOD - 0.6);
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    fork
      begin
        #(8.5 * REG_PERIOD);
        reg_rst_n = 1'b1;
      end
    join_none
    @(posedge reg_clk);
    reg_addr <= ADDR_SCRATCH;
    reg_req <= 1'b1;
    n = 0;
    forever begin
      @(posedge reg_clk);
      if (reg_ack)
        break;
      n++;
      if (n > 40) begin
        fail($sformatf("no reg_ack for a SCRATCH read raised during reg_rst_n (lead %0d)", lead));
        break;
      end
    end
    data = reg_rdata;
    if (reg_ack && data != 32'h5C5C_5C5C)
      fail($sformatf("SCRATCH read raised during reg_rst_n (lead %0d) returned %h, 5c5c5c5c expected",
                     lead, data));
    reg_req <= 1'b0;
    while (!reg_rst_n)
      @(posedge reg_clk);
    @(posedge reg_clk);
    while (reg_ack)
      @(posedge reg_clk);
  endtask

  // The reset start steps through every core_clk cycle of a transfer and its four-phase tail.
  task automatic test_transfer_resets();
    logic [31:0] data;
    logic [31:0] first;
    bit          done;
    int          p;
    int          value;
    int          old_value;
    realtime     reset_time;
    realtime     ack_time;
    realtime     drop_time;
    logic [15:0] addr;
    int          reset_value;
    realtime     reset_lead;
    int          unseen_steps;
    int          unseen_undone;
    int          unseen_limit;
    unseen_steps = 0;
    unseen_undone = 0;
    unseen_limit = int'(UNSEEN_RESET_NS / core_period);

    // reg_rst_n in the last cycles before reg_ack, with a request raised during it
    reg_write_word(ADDR_SCRATCH, 32'h5C5C_5C5C);
    for (int lead = 3; lead <= 10; lead++) begin
      step_label = $sformatf(" (reg_rst_n %0d cycles after a read of ID)", lead);
      reg_reset_before_ack(lead);
    end
    step_label = "";
    for (int domain = 0; domain < 2; domain++) begin
      for (int step = 0; step < 90; step++) begin
        p = step % 5;
        addr = (p == 4) ? ADDR_SCRATCH : part_addr(p, NOMINAL_COUNT);
        reset_value = (p == 4) ? 0 : 1825;
        old_value = (p == 4) ? 32'h0BAD_0000 + step : 300 + step;
        value = (p == 4) ? 32'h6000_0000 + step : 600 + step;
        reg_write_word(addr, old_value);
        requester_abandons = domain == 1 && step % 2 == 1;
        step_label = $sformatf(" (%s step %0d)", domain == 0 ? "core_rst_n" : "reg_rst_n", step);
        ack_rise_time = 0;
        core_fall_time = 0;
        fork
          begin
            if (step % 3 == 2) begin
              reg_access(1'b0, ADDR_ID, '0, data, done);
              if (done && data != ID_VALUE)
                fail($sformatf("ID %h from a read crossed by a reset at step %0d", data, step));
            end else begin
              reg_access(1'b1, addr, value, data, done);
            end
          end
          begin
            @(posedge reg_clk);
            while (!reg_req)
              @(posedge core_clk);
            repeat (step) @(posedge core_clk);
            #(0.3);
            reset_time = $realtime;
            if (domain == 0)
              core_reset_now(16);
            else
              reg_reset_now(8);
          end
        join
        requester_abandons = 1'b0;
        ack_time = ack_rise_time;
        drop_time = request_drop_time;
        reg_read_word(addr, first);
        reg_read_word(addr, data);
        if (first != data)
          fail($sformatf("step %0d: two reads after the reset give %h and %h", step, first, data));
        if (step % 3 == 2) begin
          if (domain == 0 && data != reset_value)
            fail($sformatf("step %0d: %h reads %h after core_rst_n", step, addr, data));
          if (domain == 1 && data != old_value)
            fail($sformatf("step %0d: %h reads %h after reg_rst_n", step, addr, data));
        end else if (domain == 0) begin
          // the write is repeated after the reset unless the acknowledge was complete before it
          reset_lead = ack_time - core_fall_time;
          if (core_fall_time == 0) begin
            fail($sformatf("core_rst_n step %0d: no fall of core_rst_n seen", step));
          end else if (ack_time > core_fall_time && reset_lead < UNSEEN_RESET_NS) begin
            // A reset this close to reg_ack can miss the acknowledged write, so the write may be undone.
            unseen_steps++;
            if (data == reset_value)
              unseen_undone++;
            $display("core_rst_n step %0d: reset %0.2f ns before reg_ack, %h reads %h", step, reset_lead, addr,
                     data);
            if (data != value && data != reset_value)
              fail($sformatf("core_rst_n step %0d: %h reads %h, the write %h or the reset value expected",
                             step, addr, data, value));
          end else if (ack_time == 0 || ack_time > core_fall_time) begin
            if (data != value)
              fail($sformatf("core_rst_n step %0d: %h reads %h, the write %h applied after the reset expected",
                             step, addr, data, value));
          end else if (core_fall_time > drop_time + 6.0) begin
            if (data != reset_value)
              fail($sformatf("core_rst_n step %0d: %h reads %h, the reset value expected", step, addr, data));
          end else if (data != value && data != reset_value) begin
            fail($sformatf("core_rst_n step %0d: %h reads %h", step, addr, data));
          end
        end else begin
          if (ack_time != 0 && ack_time < reset_time) begin
            if (data != value)
              fail($sformatf("reg_rst_n step %0d: %h reads %h, acknowledged write %h expected", step, addr,
                             data, value));
          end else if (step % 2 == 0) begin
            if (data != value)
              fail($sformatf("reg_rst_n step %0d: %h reads %h, the held request %h expected", step, addr,
                             data, value));
          end else if (data != value && data != old_value) begin
            fail($sformatf("reg_rst_n step %0d: %h reads %h", step, addr, data));
          end
        end
        if (domain == 0 && p != 4) begin
          reg_write_word(addr, reset_value);
          frame_register[p][2] = record_reset(1825);
        end
      end
    end
    reg_expect(ADDR_ID, ID_VALUE, "ID at the end");

    // window width check
    $display("transfer: %0d core_rst_n write steps began less than %0.1f ns before reg_ack, %0d undone, at most %0d",
             unseen_steps, UNSEEN_RESET_NS, unseen_undone, unseen_limit);
    if (unseen_steps > unseen_limit)
      fail($sformatf("%0d core_rst_n write steps in the unseen reset window, at most %0d fit in %0.1f ns",
                     unseen_steps, unseen_limit, UNSEEN_RESET_NS));
  endtask

  // PADS, FRAME REGISTERS AND PROVISIONING
  task automatic write_pad_registers(input logic [65:0] pattern, input logic [65:0] mask,
                                     input bit mask_first);
    if (mask_first) begin
      reg_write_word(ADDR_PAD_MASK0 + 1, mask[63:32]);
      reg_write_word(ADDR_PAD_MASK0 + 2, 32'(mask[65:64]));
      reg_write_word(ADDR_PAD_MASK0, mask[31:0]);
    end
    reg_write_word(ADDR_PAD_PATTERN0, pattern[31:0]);
    reg_write_word(ADDR_PAD_PATTERN0 + 1, pattern[63:32]);
    reg_write_word(ADDR_PAD_PATTERN0 + 2, 32'(pattern[65:64]));
    if (!mask_first) begin
      reg_write_word(ADDR_PAD_MASK0, mask[31:0]);
      reg_write_word(ADDR_PAD_MASK0 + 1, mask[63:32]);
      reg_write_word(ADDR_PAD_MASK0 + 2, 32'(mask[65:64]));
    end
  endtask

  task automatic test_traffic();
    logic [31:0] data;
    int          p;
    int          start;
    start_traffic(4'hF, 8, LOAD_SWEEP, "traffic start");
    wait_flow(4'hF, 300, 2500, "pad sweep");
    while (sweep_mask < 512)
      wait_cycles(16);
    for (int l = 0; l < 8; l++)
      if (pad_lanes[l] == 0 || invalid_lanes[l] == 0 || kept_lanes[l] == 0)
        fail($sformatf("lane %0d never carried a pad, an invalid block and a kept block", l));
    load_mode = LOAD_JITTER;
    wait_flow(4'hF, 200, 2500, "after the pad sweep");

    // another pad pattern: idle control blocks
    pads_enabled = 1'b0;
    wait_cycles(4);
    write_pad_registers(IDLE_PATTERN, IDLE_MASK, 1'b0);
    reg_expect(ADDR_PAD_MASK0 + 1, 0, "PAD_MASK1");
    pad_pattern = IDLE_PATTERN;
    pad_mask = IDLE_MASK;
    pads_enabled = 1'b1;
    wait_flow(4'hF, 300, 2500, "idle blocks as pads");
    pads_enabled = 1'b0;
    wait_cycles(4);
    write_pad_registers(PAD_PATTERN_RESET, PAD_MASK_RESET, 1'b1);
    pad_pattern = PAD_PATTERN_RESET;
    pad_mask = PAD_MASK_RESET;
    pads_enabled = 1'b1;
    wait_flow(4'hF, 200, 2500, "default pads again");

    // frame registers written during frames
    p = seq_random(4);
    wait_cycles(seq_random(64));
    part_write(p, FRAME_CYCLES, 80);
    wait_cycles(70 + seq_random(40));
    part_write(p, OH_CYCLES, 6);
    wait_cycles(70 + seq_random(40));
    part_write(p, NOMINAL_COUNT, 125);
    wait_flow(4'hF, 400, 3000, "longer frames");
    part_write(p, FRAME_CYCLES, 10);
    wait_cycles(70 + seq_random(40));
    part_write(p, NOMINAL_COUNT, 25);
    wait_cycles(70 + seq_random(40));
    part_write(p, OH_CYCLES, 4);
    wait_cycles(100);
    part_write(p, FRAME_CYCLES, short_frame);
    wait_cycles(70 + seq_random(40));
    part_write(p, NOMINAL_COUNT, short_nominal);
    wait_flow(4'hF, 300, 3000, "frame registers restored");

    // unprovision mid-frame at full load, access the idle partition, provision again
    p = seq_random(4);
    wait_cycles(seq_random(64));
    part_write(p, CTRL, 0);
    wait_cycles(2 * short_frame + 40);
    reg_expect(ADDR_PROVISIONED, 32'(4'hF & ~(1 << p)), "PROVISIONED after unprovisioning");
    reg_expect(part_addr(p, FRAME_CYCLES), short_frame, "FRAME_CYCLES of an unprovisioned partition");
    part_write(p, GAIN, 3);
    reg_expect(part_addr(p, GAIN), 3, "GAIN of an unprovisioned partition");
    wait_cycles(300);
    part_write(p, CTRL, 1);
    wait_flow(4'(1 << p), 300, 3000, "provisioned again");
    check_status_locked(p, "provisioned again");

    // the PHY pauses: every partition runs out of blocks, raises underflow and re-centres
    wait_flow(4'hF, 100, 2500, "before the PHY pause");
    for (int q = 0; q < 4; q++) begin
      check_status_locked(q, "before the PHY pause");
      reg_write_word(part_addr(q, ALARM), 32'h7);
    end
    phy_on = 1'b0;
    wait_cycles(800);
    for (int q = 0; q < 4; q++) begin
      reg_read_word(part_addr(q, STATUS), data);
      if (!data[3] || data[26:16] != 0)
        fail($sformatf("partition %0d STATUS %h during a PHY pause, re-centring and empty expected", q, data));
      reg_expect(part_addr(q, ALARM), 32'h1, "ALARM during a PHY pause");
    end
    phy_on = 1'b1;
    wait_flow(4'hF, 300, 3000, "after the PHY pause");

    // ENABLE set again while the frame that its clear lets finish is still running
    for (int q = 0; q < 4; q++) begin
      part_write(q, NOMINAL_COUNT, long_frame * short_nominal / short_frame);
      part_write(q, FRAME_CYCLES, long_frame);
    end
    wait_cycles(2 * long_frame + 100);
    for (int q = 0; q < 4; q++) begin
      start = frame_start_cycle[q];
      while (frame_start_cycle[q] == start)
        wait_cycles(1);
      start = frame_start_cycle[q];
      part_write(q, CTRL, 0);
      part_write(q, CTRL, 1);
      while (frame_start_cycle[q] == start && cycle < start + 3 * long_frame)
        wait_cycles(1);
      if (stop_cycle[q] != start + long_frame - 1 || enable_ack_rise[q] > stop_cycle[q] + 11)
        fail($sformatf("partition %0d: frame from cycle %0d stopped in cycle %0d, ENABLE set again in cycle %0d",
                       q, start, stop_cycle[q], enable_ack_rise[q]));
      wait_flow(4'(1 << q), 200, 3000, "ENABLE set again");
    end
    reg_expect(ADDR_PROVISIONED, 32'hF, "PROVISIONED after ENABLE was set again");
    for (int q = 0; q < 4; q++) begin
      part_write(q, FRAME_CYCLES, short_frame);
      part_write(q, NOMINAL_COUNT, short_nominal);
    end
    wait_flow(4'hF, 200, 3000, "short frames again");

    // the last clear, 40 blocks into a frame: the frame in flight carries the instance's blocks
    for (int q = 1; q < 4; q++)
      part_write(q, CTRL, 0);
    part_write(0, NOMINAL_COUNT, 1825);
    part_write(0, OH_CYCLES, 8);
    part_write(0, FRAME_CYCLES, 1168);
    part_write(0, GAIN, 4);
    load_mode = LOAD_FULL;
    wait_cycles(3 * 1168);
    start = frame_start_cycle[0];
    while (frame_start_cycle[0] == start)
      wait_cycles(1);
    start = replacement_blocks[0];
    wait_cycles(1168 - 12);
    if (replacement_blocks[0] != start)
      fail($sformatf("odu0 sent %0d replacement blocks in the frame before the last clear",
                     replacement_blocks[0] - start));
    part_write(0, CTRL, 0);
    $display("last clear acknowledged in frame cycle %0d", cycle - frame_start_cycle[0]);
    while (in_frame[0])
      wait_cycles(1);
    if (frame_replacement[0] != 0)
      fail($sformatf("odu0 frame from cycle %0d after the last clear: %0d replacement blocks of %0d",
                     frame_start_cycle[0], frame_replacement[0], frame_count[0]));
    reg_expect(ADDR_PROVISIONED, 0, "PROVISIONED after the last clear");

    // the longest drain: 4095-cycle frames and the last clear again early in a frame
    stop_phy();
    wait_cycles(GATE_CLOSED_AFTER);
    reg_read_word(ADDR_ALIGN_STATUS, data);
    part_write(0, NOMINAL_COUNT, 6398);
    part_write(0, FRAME_CYCLES, 4095);
    part_write(0, CTRL, 1);
    wait_cycles(16);
    start_phy(int'(data[5:4]), LOAD_FULL, 1'b0);
    mark_reference();
    wait_confirmed(4'h1, 64 * 8, "4095-cycle frames", data);
    wait_cycles(600);
    start = frame_start_cycle[0];
    while (frame_start_cycle[0] == start)
      wait_cycles(1);
    start = replacement_blocks[0];
    wait_cycles(4095 - 12);
    if (replacement_blocks[0] != start)
      fail($sformatf("odu0 sent %0d replacement blocks in the 4095-cycle frame before the last clear",
                     replacement_blocks[0] - start));
    part_write(0, CTRL, 0);
    $display("last clear acknowledged in frame cycle %0d of a 4095-cycle frame", cycle - frame_start_cycle[0]);
    while (in_frame[0])
      wait_cycles(1);
    if (frame_replacement[0] != 0)
      fail($sformatf("odu0 4095-cycle frame from cycle %0d after the last clear: %0d replacement blocks of %0d",
                     frame_start_cycle[0], frame_replacement[0], frame_count[0]));
    stop_phy();
  endtask

  // MAIN SEQUENCE
  realtime watchdog_ns;

  initial begin
    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns))
      watchdog_ns = 2_000_000.0;
    #(watchdog_ns);
    fail("watchdog");
    finish_run();
  end

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    phy_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    seq_state = 64'hD1B5_4A32_D192_ED03 ^ (64'(seed) << 7);
    for (int i = 0; i < 4; i++) begin
      sent[i] = 0;
      odu_instance[i] = i;
      marker_number[i] = 8'(i);
      lookalike_count[i] = 0;
      corrupt_marker_request[i] = 1'b0;
      corrupt_marker_follow[i] = 1'b0;
      foreign_allowed[i] = 1'b0;
      foreign_seen[i] = 1'b0;
      restart_seen[i] = 1'b0;
      gap_allowed[i] = 1'b0;
      measure_armed[i] = 1'b0;
      measure_state[i] = 0;
      measure_frames[i] = 0;
      measure_cycles[i] = 0;
      measure_blocks[i] = 0;
      own_blocks[i] = 0;
      replacement_blocks[i] = 0;
      restart_replacements[i] = 0;
    end
    for (int l = 0; l < 8; l++) begin
      pad_lanes[l] = 0;
      invalid_lanes[l] = 0;
      kept_lanes[l] = 0;
    end
    core_reset_model();
    quiet_until = 32;
    $display("test %s seed %0d", test_name, seed);

    // both resets from time zero
    reg_rst_n = 1'b0;
    core_rst_n = 1'b0;
    repeat (10) @(posedge reg_clk);
    #(0.4);
    reg_rst_n = 1'b1;
    wait_cycles(4);
    #(0.3);
    core_rst_n = 1'b1;
    wait_cycles(20);

    case (test_name)
      "workload": test_workload();
      "idle":     test_idle();
      "align":    test_align();
      "slip":     test_slip();
      "ohstore":  test_overhead_store();
      "resets":   test_resets();
      "transfer": test_transfer_resets();
      "traffic":  test_traffic();
      "reports":  test_reports();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(100);
    $display("%s: %0d cycles, longest register round trip %0d reg_clk cycles, blocks out %0d %0d %0d %0d",
             test_name, cycle, round_trip_max, own_blocks[0], own_blocks[1], own_blocks[2], own_blocks[3]);
    finish_run();
  end

endmodule
