`timescale 1ns/1ps

module fxm_part_tb;

  // FORMATS AND LIMITS
  localparam logic [65:0] REPLACEMENT = 66'h0_F1E3_C78F_1E3C_7879;
  localparam int BLOCK_SLOTS     = 131072;
  localparam int QUERY_SLOTS     = 512;
  localparam int FILL_CENTRE     = 512;
  localparam int BUFFER_DEPTH    = 1024;
  localparam int CSR_TURNAROUND  = 4;     // bench drive edge to sampled acknowledge
  localparam int SLOT_TO_OUTPUT  = 4;
  localparam int WRITE_DELAY_MIN = 1;     // input pin to the fill count
  localparam int WRITE_DELAY_MAX = 8;
  localparam int READ_DELAY_MAX  = 4;     // slot decision to the fill count
  localparam int OH_DELAY_MAX    = 24;
  localparam int RESET_CYCLES    = 16;
  localparam int BAND            = 64;

  localparam int HUNT = 0;
  localparam int PRESYNC = 1;
  localparam int SYNC = 2;

  localparam int OFF = 0;
  localparam int STARTING = 1;
  localparam int RUNNING = 2;
  localparam int FINISHING = 3;

  localparam int QUERY_FRAME = 0;
  localparam int QUERY_STATUS = 1;
  localparam int QUERY_UNDERFLOW = 2;
  localparam int QUERY_RECENTRE_END = 3;
  localparam int QUERY_RECENTRE_LAST = 4;

  localparam bit [7:0] REG_CTRL          = 8'h00;
  localparam bit [7:0] REG_OH_SPACING    = 8'h01;
  localparam bit [7:0] REG_FRAME_CYCLES  = 8'h02;
  localparam bit [7:0] REG_OH_CYCLES     = 8'h03;
  localparam bit [7:0] REG_NOMINAL_COUNT = 8'h04;
  localparam bit [7:0] REG_GAIN          = 8'h05;
  localparam bit [7:0] REG_STATUS        = 8'h06;
  localparam bit [7:0] REG_ALARM         = 8'h07;

  localparam bit [31:0] ALARM_UNDERFLOW = 32'h1;
  localparam bit [31:0] ALARM_OVERFLOW  = 32'h2;
  localparam bit [31:0] ALARM_LOCK_LOST = 32'h4;

  // CLOCK
  real period_ns = 1.0;
  bit  clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // DEVICE UNDER TEST
  logic         rst_n = 1'b0;
  logic [131:0] in_block = '0;
  logic [1:0]   in_valid = 2'b00;
  logic         in_restart = 1'b0;
  logic         in_aligned = 1'b0;
  logic         oh_valid;
  logic [71:0]  oh_data;
  logic         csr_req = 1'b0;
  logic         csr_write = 1'b0;
  logic [7:0]   csr_addr = '0;
  logic [31:0]  csr_wdata = '0;
  logic         csr_ack;
  logic [31:0]  csr_rdata;
  logic [131:0] odu_block;
  logic [1:0]   odu_valid;
  logic [3:0]   odu_flag;
  logic         odu_frame_start;
  logic [12:0]  odu_block_count;
  logic [3:0]   scan_out;

  fxm_part dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (4'b0000),
    .scan_out        (scan_out),
    .in_block        (in_block),
    .in_valid        (in_valid),
    .in_restart      (in_restart),
    .in_aligned      (in_aligned),
    .oh_valid        (oh_valid),
    .oh_data         (oh_data),
    .csr_req         (csr_req),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_ack         (csr_ack),
    .csr_rdata       (csr_rdata),
    .odu_block       (odu_block),
    .odu_valid       (odu_valid),
    .odu_flag        (odu_flag),
    .odu_frame_start (odu_frame_start),
    .odu_block_count (odu_block_count)
  );

  // RUN CONTROL
  string test_name = "workload";
  int    seed = 1;
  int    cycle = 0;
  int    watchdog_limit = 40000;
  int    errors = 0;
  int    first_error_cycle = 0;
  bit    finished = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors == 1)
      first_error_cycle = cycle;
    if (errors <= 10)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  bit verbose = 1'b0;

  function automatic void note(string message);
    if (verbose)
      $display("cycle %0d: %s", cycle, message);
  endfunction

  function automatic void end_run();
    if (finished)
      return;
    finished = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first at cycle %0d", errors, first_error_cycle);
    $finish;
  endfunction

  // PSEUDO-RANDOM SOURCE
  bit [63:0] prng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic bit [31:0] rand32();
    prng_state = prng_state ^ (prng_state << 13);
    prng_state = prng_state ^ (prng_state >> 7);
    prng_state = prng_state ^ (prng_state << 17);
    return prng_state[63:32];
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  // REGISTER MIRROR
  // Each frame register keeps its previous value and the cycle the new one took effect, so that a
  // frame starting near a write can be checked against both.
  int reg_cur [8];
  int reg_prev [8];
  int reg_time [8];
  int reg_mask [8];
  int reg_default [8];

  function automatic void registers_default();
    reg_mask = '{1, 32'h7FFF, 32'hFFF, 32'hFFF, 32'h1FFF, 32'hF, 0, 0};
    reg_default = '{0, 20461, 1168, 8, 1825, 4, 0, 0};
    for (int r = 0; r < 8; r++) begin
      reg_cur[r] = reg_default[r];
      reg_prev[r] = reg_default[r];
      reg_time[r] = -1000;
    end
  endfunction

  function automatic int reg_value_at(int r, int t);
    return (t >= reg_time[r]) ? reg_cur[r] : reg_prev[r];
  endfunction

  function automatic int effective_frame(int value);
    return (value < 16) ? 16 : value;
  endfunction

  function automatic int effective_spacing(int value);
    return (value < 8) ? 8 : value;
  endfunction

  function automatic int payload_positions(int frame, int overhead);
    int cycles = effective_frame(frame) - overhead;
    return (cycles > 0) ? 2 * cycles : 0;
  endfunction

  function automatic int announced_count(int nominal, int gain, int fill, int positions);
    int count = nominal + ((fill - FILL_CENTRE) >>> gain);
    if (count < 0)
      count = 0;
    if (count > positions)
      count = positions;
    return count;
  endfunction

  // BLOCK RECORDS
  bit [65:0] block_of [BLOCK_SLOTS];
  int        in_time_of [BLOCK_SLOTS];
  bit [3:0]  flags_allowed_of [BLOCK_SLOTS];
  bit        may_drop_of [BLOCK_SLOTS];
  bit        never_of [BLOCK_SLOTS];
  int        next_seq = 0;
  int        flush_seq = 0;
  int        last_seq = -1;
  int        stale_seq = 0;
  int        stale_deadline = 0;
  int        step_first_seq = 0;
  int        previous_step_first_seq = 0;

  // DELIVERED BLOCKS OF THE CURRENT BUFFER SESSION
  // The fill at a past cycle is counted from the blocks later delivered, so dropped and discarded
  // blocks never enter it.
  int delivered_in [BLOCK_SLOTS];
  int delivered_decision [BLOCK_SLOTS];
  int delivered_count = 0;
  int newest_delivered_in = -1;
  int session_start = 0;
  bit session_active = 1'b0;

  function automatic int count_in_by(int t);
    int low = 0;
    int high = delivered_count;
    while (low < high) begin
      int middle = (low + high) / 2;
      if (delivered_in[middle] <= t)
        low = middle + 1;
      else
        high = middle;
    end
    return low;
  endfunction

  function automatic int count_read_by(int t);
    int low = 0;
    int high = delivered_count;
    while (low < high) begin
      int middle = (low + high) / 2;
      if (delivered_decision[middle] <= t)
        low = middle + 1;
      else
        high = middle;
    end
    return low;
  endfunction

  function automatic int fill_low(int from_t, int to_t);
    int fill = count_in_by(from_t - WRITE_DELAY_MAX) - count_read_by(to_t);
    return (fill < 0) ? 0 : fill;
  endfunction

  function automatic int fill_high(int from_t, int to_t);
    return count_in_by(to_t - WRITE_DELAY_MIN) - count_read_by(from_t - READ_DELAY_MAX);
  endfunction

  // DEFERRED FILL CHECKS
  int query_kind [QUERY_SLOTS];
  int query_time [QUERY_SLOTS];
  int query_value [QUERY_SLOTS];
  int query_combos [QUERY_SLOTS];
  int query_nominal [QUERY_SLOTS][16];
  int query_gain [QUERY_SLOTS][16];
  int query_positions [QUERY_SLOTS][16];
  bit query_band [QUERY_SLOTS];
  int query_count = 0;

  int frames_checked = 0;
  int band_checks = 0;
  int status_fill_checks = 0;
  int underflow_checks = 0;
  int recentre_checks = 0;
  int band_from = 32'h7FFF_FFFF;

  function automatic int query_new(int kind, int t, int value);
    if (query_count >= QUERY_SLOTS) begin
      fail("fill check queue overflow");
      return -1;
    end
    query_kind[query_count] = kind;
    query_time[query_count] = t;
    query_value[query_count] = value;
    query_combos[query_count] = 0;
    query_band[query_count] = 1'b0;
    query_count++;
    return query_count - 1;
  endfunction

  function automatic void query_check(int q);
    int t = query_time[q];
    int low;
    int high;
    case (query_kind[q])
      QUERY_FRAME: begin
        int count_low = 32'h7FFF_FFFF;
        int count_high = -1;
        low = fill_low(t - 6, t);
        high = fill_high(t - 6, t);
        for (int k = 0; k < query_combos[q]; k++) begin
          int c_low = announced_count(query_nominal[q][k], query_gain[q][k], low, query_positions[q][k]);
          int c_high = announced_count(query_nominal[q][k], query_gain[q][k], high, query_positions[q][k]);
          if (c_low < count_low)
            count_low = c_low;
          if (c_high > count_high)
            count_high = c_high;
        end
        if (query_value[q] < count_low || query_value[q] > count_high)
          fail($sformatf("frame at cycle %0d announced %0d blocks, fill %0d to %0d gives %0d to %0d",
                         t + SLOT_TO_OUTPUT, query_value[q], low, high, count_low, count_high));
        if (low > BUFFER_DEPTH)
          fail($sformatf("fill of at least %0d at cycle %0d", low, t));
        if (query_band[q]) begin
          band_checks++;
          if (low < FILL_CENTRE - BAND || high > FILL_CENTRE + BAND)
            fail($sformatf("fill %0d to %0d at cycle %0d is outside its band", low, high, t));
        end
        frames_checked++;
      end
      QUERY_STATUS: begin
        low = fill_low(t - 8, t);
        high = fill_high(t - 8, t);
        status_fill_checks++;
        if (query_value[q] < low || query_value[q] > high)
          fail($sformatf("STATUS fill %0d read at cycle %0d, buffer held %0d to %0d",
                         query_value[q], t, low, high));
      end
      QUERY_UNDERFLOW: begin
        int waiting = count_in_by(t - WRITE_DELAY_MAX - 4) - count_read_by(t + 2);
        underflow_checks++;
        if (waiting > 0)
          fail($sformatf("replacement block decided at cycle %0d with %0d blocks waiting", t, waiting));
      end
      QUERY_RECENTRE_END: begin
        high = fill_high(t - 4, t + 1);
        recentre_checks++;
        if (high < FILL_CENTRE)
          fail($sformatf("re-centring ended at cycle %0d with a fill of at most %0d", t, high));
      end
      QUERY_RECENTRE_LAST: begin
        low = fill_low(t - 4, t);
        if (low >= FILL_CENTRE)
          fail($sformatf("replacement block decided at cycle %0d with a fill of at least %0d", t, low));
      end
      default: ;
    endcase
  endfunction

  function automatic void queries_resolve();
    int kept = 0;
    for (int q = 0; q < query_count; q++) begin
      if (newest_delivered_in > query_time[q] + 2)
        query_check(q);
      else begin
        if (kept != q) begin
          query_kind[kept] = query_kind[q];
          query_time[kept] = query_time[q];
          query_value[kept] = query_value[q];
          query_combos[kept] = query_combos[q];
          query_band[kept] = query_band[q];
          for (int k = 0; k < 16; k++) begin
            query_nominal[kept][k] = query_nominal[q][k];
            query_gain[kept][k] = query_gain[q][k];
            query_positions[kept][k] = query_positions[q][k];
          end
        end
        kept++;
      end
    end
    query_count = kept;
  endfunction

  // BUFFER SESSION EVENTS
  bit recentre_pending = 1'b0;
  int last_replacement_decision = -1;

  function automatic void session_flush(int t);
    for (int s = flush_seq; s < next_seq; s++)
      may_drop_of[s] = 1'b1;
    flush_seq = next_seq;
    delivered_count = 0;
    newest_delivered_in = -1;
    query_count = 0;
    session_start = t;
    recentre_pending = 1'b1;
    last_replacement_decision = -1;
  endfunction

  // STREAM GENERATOR
  int       gen_spacing = 20461;
  int       gen_to_next = 0;
  int       gen_index = 0;
  int       gen_frame = 0;
  int       gen_suppress = 0;       // block-0 positions still to go without a marker
  bit       gen_lookalike = 1'b0;   // such a position holds a marker with another sync header
  bit [1:0] gen_lookalike_header = 2'b10;
  bit       gen_slip = 1'b0;        // the overhead restarts right after the last of them
  int       gen_slip_lane = -1;     // lane of the last missing block-0 position before a slip
  bit       gen_stray = 1'b0;
  bit [7:0] gen_instance = 8'h00;

  function automatic void gen_pattern(int spacing, int offset);
    gen_spacing = spacing;
    gen_to_next = offset;
    gen_index = 0;
  endfunction

  function automatic bit [65:0] marker_block(int seq, bit omf);
    bit [31:0] r = rand32();
    return {seq[27:0], 4'h5, r[14:0], omf, gen_instance, 8'h4B, 2'b01};
  endfunction

  function automatic bit [65:0] gen_block(int seq);
    bit [31:0] r0 = rand32();
    bit [31:0] r1 = rand32();
    bit [65:0] b;
    if (gen_to_next == 0) begin
      bit missing = gen_index == 0 && gen_suppress > 0;
      bit slip = 1'b0;
      if (gen_index == 0)
        gen_frame = (gen_frame + 1) % 32;
      if (gen_index == 0 && !missing)
        b = marker_block(seq, gen_frame >= 16);
      else if (missing && gen_lookalike) begin
        b = marker_block(seq, gen_frame >= 16);
        b[1:0] = gen_lookalike_header;
      end else
        b = {seq[27:0], 1'b1, r0[2:0], r1[23:0], 8'h4B, 2'b01};
      if (missing) begin
        gen_suppress--;
        slip = gen_suppress == 0 && gen_slip;
      end
      gen_index = (gen_index + 1) % 8;
      gen_to_next = gen_spacing - 1;
      if (slip) begin
        gen_index = 0;
        gen_to_next = 0;
        gen_slip = 1'b0;
      end
    end else begin
      gen_to_next--;
      if (gen_stray) begin
        b = marker_block(seq, r0[31]);
        gen_stray = 1'b0;
      end else
        b = {seq[27:0], r0[3:0], r1, 2'b10};
    end
    return b;
  endfunction

  // OVERHEAD LOCK MODEL
  int lock_state = HUNT;
  int lock_state_time = 0;
  int lock_spacing = 8;
  int lock_count = 0;
  int lock_index = 0;
  int lock_frame = 0;
  int lock_miss = 0;
  bit lock_last_omf = 1'b0;
  bit lock_active = 1'b0;
  int lock_off_time = 32'h7FFF_FFFF;
  int lock_losses = 0;
  int sync_entries = 0;
  bit sync_marker_strict = 1'b0;   // the marker that gives SYNC must carry code 2 and be reported

  bit [71:0] oh_expect_data [$];
  bit        oh_expect_optional [$];
  int        oh_expect_time [$];

  function automatic void lock_set(int state);
    if (state != lock_state) begin
      note($sformatf("lock state %0d", state));
      lock_state = state;
      lock_state_time = cycle;
      if (state == SYNC)
        sync_entries++;
    end
  endfunction

  function automatic void lock_hunt();
    lock_set(HUNT);
    lock_spacing = effective_spacing(reg_cur[REG_OH_SPACING]);
  endfunction

  function automatic void lock_block(int seq, bit [65:0] b);
    bit       marker = (b[1:0] == 2'b01) && (b[9:2] == 8'h4B) && (b[37:34] == 4'h5);
    bit [3:0] allowed = 4'b0001;
    bit       report = 1'b0;
    bit       optional = 1'b0;
    int       index = 0;
    if (!lock_active) begin
      flags_allowed_of[seq] = 4'b0111;
      return;
    end
    if (lock_state == HUNT) begin
      if (marker) begin
        lock_set(PRESYNC);
        lock_frame = 0;
        lock_last_omf = b[18];
        lock_count = lock_spacing - 1;
        lock_index = 1;
        lock_miss = 0;
      end
    end else if (lock_count > 0)
      lock_count--;
    else begin
      index = lock_index;
      lock_count = lock_spacing - 1;
      lock_index = (lock_index + 1) % 8;
      if (index == 0) begin
        if (marker) begin
          lock_frame = (lock_last_omf && !b[18]) ? 0 : (lock_frame + 1) % 32;
          lock_last_omf = b[18];
          lock_miss = 0;
          report = 1'b1;
          if (lock_state == PRESYNC) begin
            lock_set(SYNC);
            allowed = sync_marker_strict ? 4'b0100 : 4'b0101;
            optional = !sync_marker_strict;
          end else
            allowed = 4'b0100;
        end else begin
          lock_frame = (lock_frame + 1) % 32;
          if (lock_state == PRESYNC)
            lock_hunt();
          else begin
            // a block-0 position without a marker is no report
            lock_miss++;
            allowed = 4'b0101;
            if (lock_miss == 3) begin
              lock_hunt();
              lock_losses++;
            end
          end
        end
      end else if (lock_state == SYNC) begin
        allowed = 4'b0010;
        report = 1'b1;
      end
    end
    flags_allowed_of[seq] = allowed;
    if (report) begin
      bit [4:0] frame_number = lock_frame[4:0];
      bit [2:0] block_number = index[2:0];
      oh_expect_data.push_back({frame_number, block_number, b[65:2]});
      oh_expect_optional.push_back(optional || !session_active);
      oh_expect_time.push_back(cycle);
    end
  endfunction

  // TRAFFIC CONTROL, SET BY THE TEST SEQUENCE
  int rate64 = 0;                // blocks per cycle times 64
  bit full_rate = 1'b0;          // two blocks every cycle
  int tokens = 0;
  bit traffic_hold = 1'b0;
  bit aligned_ctl = 1'b0;
  bit aligned_driven = 1'b0;
  int aligned_change_time = -100;
  bit restart_ctl = 1'b0;
  bit marker_next = 1'b0;        // start a new overhead grid with a marker in the next cycle
  bit restart_blocks = 1'b0;     // send blocks in the cycle of in_restart
  int restart_overhead = 0;      // overhead blocks sent with in_restart
  bit rst_ctl = 1'b0;
  bit rst_driven = 1'b0;
  int restarts = 0;
  int blocks_sent = 0;

  // REGISTER ACCESS STATE
  bit        csr_pending = 1'b0;
  bit        csr_pend_write = 1'b0;
  bit [7:0]  csr_pend_addr = '0;
  bit [31:0] csr_pend_wdata = '0;
  bit        csr_done = 1'b0;
  bit [31:0] csr_result = '0;
  bit        csr_result_acked = 1'b0;
  int        csr_result_time = 0;
  bit        csr_outstanding = 1'b0;
  int        csr_due = 0;
  bit        csr_expect_ack = 1'b0;
  int        ctrl_event_time = -1;
  bit        ctrl_event_value = 1'b0;
  bit        provisioned = 1'b0;

  // FRAME TRACKER
  // One candidate per admissible pair of frame and overhead lengths; each runs its own accumulator
  // and drops out on the first cycle that disagrees with the valids.
  int frame_state = OFF;
  int frame_start_time = 0;
  int frame_count = 0;
  int frame_delivered = 0;
  bit frame_lost = 1'b0;
  int first_frame_time = 0;
  int last_frame_end = -1000;
  bit reenable_pending = 1'b0;
  bit reenable_allowed = 1'b0;
  int odu_quiet_from = 4;
  int oh_quiet_from = 4;
  int oh_ignore_until = 4;
  int frames_started = 0;
  int frames_finished = 0;
  int candidate_count = 0;
  int candidate_frame [4];
  int candidate_overhead [4];
  int candidate_positions [4];
  int candidate_acc [4];
  bit candidate_alive [4];

  int figure_from = 32'h7FFF_FFFF;
  longint figure_blocks = 0;
  longint figure_cycles = 0;

  // DELIVERY STATISTICS
  int real_delivered = 0;
  int replacement_delivered = 0;
  int underflow_episodes = 0;
  int overflow_gaps = 0;
  int oh_reports = 0;
  int last_oh_cycle = -100;
  int empty_payload_cycles = 0;  // payload cycles with no slot in a frame with blocks

  function automatic void frame_candidates_build(int t);
    int frames [2];
    int overheads [2];
    int nominals [2];
    int gains [2];
    int frame_choices = 1;
    int overhead_choices = 1;
    int nominal_choices = 1;
    int gain_choices = 1;
    int q = -1;

    frames[0] = reg_value_at(REG_FRAME_CYCLES, t - 10);
    frames[1] = reg_value_at(REG_FRAME_CYCLES, t + 2);
    overheads[0] = reg_value_at(REG_OH_CYCLES, t - 10);
    overheads[1] = reg_value_at(REG_OH_CYCLES, t + 2);
    nominals[0] = reg_value_at(REG_NOMINAL_COUNT, t - 10);
    nominals[1] = reg_value_at(REG_NOMINAL_COUNT, t + 2);
    gains[0] = reg_value_at(REG_GAIN, t - 10);
    gains[1] = reg_value_at(REG_GAIN, t + 2);
    if (frames[1] != frames[0])
      frame_choices = 2;
    if (overheads[1] != overheads[0])
      overhead_choices = 2;
    if (nominals[1] != nominals[0])
      nominal_choices = 2;
    if (gains[1] != gains[0])
      gain_choices = 2;

    candidate_count = 0;
    for (int f = 0; f < frame_choices; f++)
      for (int h = 0; h < overhead_choices; h++) begin
        candidate_frame[candidate_count] = effective_frame(frames[f]);
        candidate_overhead[candidate_count] = overheads[h];
        candidate_positions[candidate_count] = payload_positions(frames[f], overheads[h]);
        candidate_acc[candidate_count] = 0;
        candidate_alive[candidate_count] = 1'b1;
        candidate_count++;
      end

    if (session_active)
      q = query_new(QUERY_FRAME, t - SLOT_TO_OUTPUT, frame_count);
    if (q >= 0) begin
      query_band[q] = (t >= band_from);
      for (int c = 0; c < candidate_count; c++)
        for (int n = 0; n < nominal_choices; n++)
          for (int g = 0; g < gain_choices; g++) begin
            query_nominal[q][query_combos[q]] = nominals[n];
            query_gain[q][query_combos[q]] = gains[g];
            query_positions[q][query_combos[q]] = candidate_positions[c];
            query_combos[q]++;
          end
    end
  endfunction

  function automatic int frame_length_max();
    int longest = 0;
    for (int c = 0; c < candidate_count; c++)
      if (candidate_alive[c] && candidate_frame[c] > longest)
        longest = candidate_frame[c];
    return longest;
  endfunction

  function automatic int frame_length_min();
    int shortest = 32'h7FFF_FFFF;
    for (int c = 0; c < candidate_count; c++)
      if (candidate_alive[c] && candidate_frame[c] < shortest)
        shortest = candidate_frame[c];
    return shortest;
  endfunction

  function automatic void frame_end(int length, bit by_start);
    bit matched = 1'b0;
    for (int c = 0; c < candidate_count; c++)
      if (candidate_alive[c] && candidate_frame[c] == length)
        matched = 1'b1;
    if (!frame_lost && !matched)
      fail($sformatf("frame started at cycle %0d lasted %0d cycles, expected %0d",
                     frame_start_time, length, candidate_frame[0]));
    if (!frame_lost && frame_delivered != frame_count)
      fail($sformatf("frame started at cycle %0d delivered %0d blocks, announced %0d",
                     frame_start_time, frame_delivered, frame_count));
    if (frame_start_time >= figure_from && by_start) begin
      figure_blocks += frame_delivered;
      figure_cycles += length;
    end
  endfunction

  function automatic void frame_begin();
    frame_start_time = cycle;
    frame_count = odu_block_count;
    frame_delivered = 0;
    frame_lost = 1'b0;
    frames_started++;
    frame_candidates_build(cycle);
    begin
      int most = 0;
      for (int c = 0; c < candidate_count; c++)
        if (candidate_positions[c] > most)
          most = candidate_positions[c];
      if (frame_count > most)
        fail($sformatf("frame at cycle %0d announced %0d blocks for %0d payload positions",
                       cycle, frame_count, most));
    end
  endfunction

  // Run the step for every live candidate and report when none matches the observed count.
  function automatic void frame_step(int slots);
    int j = cycle - frame_start_time;
    bit any_alive = 1'b0;
    int expected = -1;
    for (int c = 0; c < candidate_count; c++) begin
      int n = 0;
      if (!candidate_alive[c])
        continue;
      if (j >= candidate_frame[c]) begin
        if (frame_state == RUNNING)
          candidate_alive[c] = 1'b0;
        else
          n = 0;
      end else if (j >= candidate_overhead[c]) begin
        int sum = candidate_acc[c] + 2 * frame_count;
        int positions = candidate_positions[c];
        n = (sum >= 2 * positions) ? 2 : (sum >= positions) ? 1 : 0;
        candidate_acc[c] = sum - n * positions;
        if (n == 0 && sum != 0 && c == 0)
          empty_payload_cycles++;
      end
      if (candidate_alive[c] && n != slots)
        candidate_alive[c] = 1'b0;
      if (expected < 0)
        expected = n;
      if (candidate_alive[c])
        any_alive = 1'b1;
    end
    if (!any_alive && !frame_lost) begin
      fail($sformatf("frame cycle %0d of the frame at cycle %0d sent %0d blocks, expected %0d",
                     j, frame_start_time, slots, expected));
      frame_lost = 1'b1;
    end
  endfunction

  // DELIVERED BLOCK CHECKS
  function automatic void replacement_slot(int decision);
    replacement_delivered++;
    if (!session_active) begin
      last_replacement_decision = decision;
      return;
    end
    if (!recentre_pending) begin
      void'(query_new(QUERY_UNDERFLOW, decision, 0));
      underflow_episodes++;
      recentre_pending = 1'b1;
    end
    last_replacement_decision = decision;
  endfunction

  function automatic void gap_check(int seq);
    int missing = -1;
    for (int m = last_seq + 1; m < seq; m++)
      if (!may_drop_of[m]) begin
        missing = m;
        break;
      end
    if (missing < 0)
      return;
    begin
      int arrival = in_time_of[missing];
      int resumed = in_time_of[seq];
      int high = fill_high(arrival, arrival + WRITE_DELAY_MAX + 2);
      int low = fill_low(resumed, resumed + WRITE_DELAY_MAX + 2);
      overflow_gaps++;
      if (in_time_of[missing] < session_start || high < BUFFER_DEPTH || low > FILL_CENTRE)
        fail($sformatf("blocks %0d to %0d missing (fill %0d at the first, %0d when block %0d arrived)",
                       missing, seq - 1, high, low, seq));
    end
  endfunction

  function automatic void real_slot(int decision, bit [65:0] b, bit [1:0] flag);
    int seq = int'(b[65:38]);
    real_delivered++;
    if (seq >= next_seq || block_of[seq] != b) begin
      fail($sformatf("unknown block %h with flag %0d", b, flag));
      return;
    end
    if (!flags_allowed_of[seq][flag])
      fail($sformatf("block %0d carries flag %0d, allowed mask %b", seq, flag, flags_allowed_of[seq]));
    if (seq <= last_seq) begin
      fail($sformatf("block %0d delivered after block %0d", seq, last_seq));
      return;
    end
    if (never_of[seq])
      fail($sformatf("block %0d should have been discarded and was delivered", seq));
    if (seq < stale_seq && cycle > stale_deadline)
      fail($sformatf("block %0d arrived before a restart, reset or provisioning and was delivered at %0d",
                     seq, cycle));
    gap_check(seq);
    last_seq = seq;
    if (!session_active || in_time_of[seq] < session_start)
      return;
    delivered_in[delivered_count] = in_time_of[seq];
    delivered_decision[delivered_count] = decision;
    delivered_count++;
    newest_delivered_in = in_time_of[seq];
    if (recentre_pending) begin
      void'(query_new(QUERY_RECENTRE_END, decision, 0));
      if (last_replacement_decision >= 0)
        void'(query_new(QUERY_RECENTRE_LAST, last_replacement_decision, 0));
      recentre_pending = 1'b0;
      last_replacement_decision = -1;
    end
  endfunction

  function automatic void slot_check(bit [65:0] b, bit [1:0] flag);
    int decision = cycle - SLOT_TO_OUTPUT;
    frame_delivered++;
    if (flag == 2'd3) begin
      if (b != REPLACEMENT)
        fail($sformatf("block %h flagged as replacement", b));
      replacement_slot(decision);
    end else begin
      if (b == REPLACEMENT)
        fail($sformatf("replacement block flagged %0d", flag));
      else
        real_slot(decision, b, flag);
    end
  endfunction

  // OUTPUT CHECKS
  function automatic void odu_check();
    int slots = (odu_valid == 2'b11) ? 2 : (odu_valid == 2'b01) ? 1 : 0;
    if (odu_valid == 2'b10)
      fail("odu_valid 2'b10");

    case (frame_state)
      OFF: begin
        if (cycle >= odu_quiet_from && (odu_valid != 2'b00 || odu_frame_start))
          fail($sformatf("odu_valid %b, frame start %b while unprovisioned", odu_valid, odu_frame_start));
        return;
      end
      STARTING: begin
        if (!odu_frame_start) begin
          if (odu_valid != 2'b00)
            fail("blocks sent before the first frame start");
          if (cycle > first_frame_time) begin
            fail("no frame start after provisioning");
            frame_state = OFF;
          end
          return;
        end
        if (cycle != first_frame_time)
          fail($sformatf("first frame started at cycle %0d, expected %0d", cycle, first_frame_time));
        frame_state = RUNNING;
        frame_begin();
      end
      RUNNING: begin
        if (odu_frame_start) begin
          frame_end(cycle - frame_start_time, 1'b1);
          frame_begin();
        end else if (odu_block_count != frame_count)
          fail($sformatf("odu_block_count changed to %0d during the frame", odu_block_count));
      end
      FINISHING: begin
        if (odu_frame_start)
          fail("frame start after unprovisioning");
        else if (odu_block_count != frame_count && cycle - frame_start_time < frame_length_max())
          fail($sformatf("odu_block_count changed to %0d during the frame", odu_block_count));
        if (cycle - frame_start_time >= frame_length_max()) begin
          frame_end(frame_length_max(), 1'b0);
          frames_finished++;
          frame_state = OFF;
          last_frame_end = cycle - 1;
          odu_quiet_from = cycle;
          oh_quiet_from = cycle + 16;
          lock_off_time = cycle + 10;
          if (slots != 0)
            fail("blocks sent after the last frame of the provisioning");
          if (reenable_pending) begin
            reenable_pending = 1'b0;
            provision_begin(last_frame_end + 18);
          end
          return;
        end
      end
      default: ;
    endcase

    frame_step(slots);
    if (slots >= 1)
      slot_check(odu_block[65:0], odu_flag[1:0]);
    if (slots == 2)
      slot_check(odu_block[131:66], odu_flag[3:2]);
  endfunction

  function automatic void oh_check();
    if (cycle < oh_ignore_until)
      return;
    if (oh_valid) begin
      oh_reports++;
      if (cycle - last_oh_cycle < 4)
        fail($sformatf("overhead blocks %0d cycles apart", cycle - last_oh_cycle));
      last_oh_cycle = cycle;
      if (frame_state == OFF && cycle >= oh_quiet_from)
        fail("oh_valid while unprovisioned");
      while (oh_expect_data.size() > 0 && oh_expect_optional[0] && oh_expect_data[0] != oh_data) begin
        void'(oh_expect_data.pop_front());
        void'(oh_expect_optional.pop_front());
        void'(oh_expect_time.pop_front());
      end
      if (oh_expect_data.size() == 0)
        fail($sformatf("unexpected overhead block %h", oh_data));
      else if (oh_expect_data[0] != oh_data)
        fail($sformatf("overhead block %h, expected %h", oh_data, oh_expect_data[0]));
      else begin
        void'(oh_expect_data.pop_front());
        void'(oh_expect_optional.pop_front());
        void'(oh_expect_time.pop_front());
      end
    end
    while (oh_expect_data.size() > 0 && cycle - oh_expect_time[0] > OH_DELAY_MAX) begin
      if (!oh_expect_optional[0])
        fail($sformatf("overhead block %h not reported", oh_expect_data[0]));
      void'(oh_expect_data.pop_front());
      void'(oh_expect_optional.pop_front());
      void'(oh_expect_time.pop_front());
    end
  endfunction

  function automatic void csr_check();
    if (csr_ack) begin
      if (!csr_outstanding || cycle != csr_due || !csr_expect_ack)
        fail("unexpected csr_ack");
      else begin
        csr_result = csr_rdata;
        csr_result_acked = 1'b1;
        csr_result_time = cycle;
        csr_outstanding = 1'b0;
        csr_done = 1'b1;
      end
    end else begin
      if (csr_rdata != 32'h0)
        fail($sformatf("csr_rdata %h without csr_ack", csr_rdata));
      if (csr_outstanding && cycle == csr_due) begin
        if (csr_expect_ack)
          fail($sformatf("no csr_ack for the access to %h", csr_pend_addr));
        csr_result = '0;
        csr_result_acked = 1'b0;
        csr_result_time = cycle;
        csr_outstanding = 1'b0;
        csr_done = 1'b1;
      end
    end
  endfunction

  // EVENTS
  function automatic void provision_begin(int first_start);
    note("provisioned");
    provisioned = 1'b1;
    frame_state = STARTING;
    first_frame_time = first_start;
    session_flush(cycle);
    session_active = 1'b1;
    stale_seq = next_seq;
    stale_deadline = cycle;
    lock_active = 1'b1;
    lock_off_time = 32'h7FFF_FFFF;
    lock_hunt();
  endfunction

  function automatic void unprovision_begin();
    note("unprovisioned");
    provisioned = 1'b0;
    session_active = 1'b0;
    query_count = 0;
    recentre_pending = 1'b1;
    for (int k = 0; k < oh_expect_optional.size(); k++)
      oh_expect_optional[k] = 1'b1;
    if (frame_state == RUNNING)
      frame_state = FINISHING;
    else if (frame_state == STARTING) begin
      fail("unprovisioned before the first frame");
      frame_state = OFF;
    end
  endfunction

  function automatic void reset_begin();
    note("reset");
    frame_state = OFF;
    reenable_pending = 1'b0;
    last_frame_end = -1000;
    provisioned = 1'b0;
    odu_quiet_from = cycle + 4;
    oh_quiet_from = cycle + 4;
    oh_ignore_until = cycle + 4;
    session_flush(cycle);
    session_active = 1'b0;
    stale_seq = next_seq;
    stale_deadline = cycle + 4;
    lock_active = 1'b0;
    lock_set(HUNT);
    oh_expect_data.delete();
    oh_expect_optional.delete();
    oh_expect_time.delete();
    registers_default();
    ctrl_event_time = -1;
  endfunction

  function automatic void restart_begin();
    note("restart");
    restarts++;
    session_flush(cycle);
    stale_seq = next_seq;
    stale_deadline = cycle + 10;
    if (lock_active)
      lock_hunt();
    for (int k = 0; k < oh_expect_time.size(); k++)
      if (oh_expect_time[k] >= cycle - OH_DELAY_MAX)
        oh_expect_optional[k] = 1'b1;
  endfunction

  function automatic void register_written(bit [7:0] addr, bit [31:0] data, int t);
    if (addr == REG_CTRL) begin
      if (data[0] != reg_cur[REG_CTRL][0]) begin
        ctrl_event_time = t;
        ctrl_event_value = data[0];
      end
      reg_cur[REG_CTRL] = int'(data[0]);
    end else if (addr >= REG_OH_SPACING && addr <= REG_GAIN) begin
      reg_prev[addr] = reg_cur[addr];
      reg_cur[addr] = int'(data) & reg_mask[addr];
      reg_time[addr] = t;
    end
  endfunction

  // Hold a CTRL write whose effect would land near a frame boundary, where the frame in progress
  // would be ambiguous.
  function automatic bit ctrl_write_safe();
    int effect = cycle + 3;
    if (!(csr_pend_write && csr_pend_addr == REG_CTRL && rst_ctl))
      return 1'b1;
    if (frame_state == FINISHING)
      return reenable_allowed;
    if (frame_state == STARTING)
      return 1'b0;
    if (frame_state != RUNNING)
      return 1'b1;
    return effect >= frame_start_time + 2 && effect <= frame_start_time + frame_length_min() - 12;
  endfunction

  // INPUT DRIVE
  function automatic void drive_inputs();
    int slots = 0;
    bit [65:0] lanes [2];
    bit accepting;
    bit margin;
    bit slip_pending;
    bit restarting = restart_ctl;

    if (rst_ctl != rst_driven && !rst_ctl)
      reset_begin();
    rst_driven = rst_ctl;
    rst_n <= rst_ctl;

    csr_req <= 1'b0;
    csr_write <= rand32() % 2 == 0;
    csr_addr <= rand32();
    csr_wdata <= rand32();
    if (csr_pending && !csr_outstanding && ctrl_write_safe()) begin
      csr_req <= 1'b1;
      csr_write <= csr_pend_write;
      csr_addr <= csr_pend_addr;
      csr_wdata <= csr_pend_wdata;
      csr_outstanding = 1'b1;
      csr_due = cycle + CSR_TURNAROUND;
      csr_expect_ack = rst_ctl;
      csr_pending = 1'b0;
      if (rst_ctl && csr_pend_write)
        register_written(csr_pend_addr, csr_pend_wdata, cycle + 3);
    end

    in_restart <= restart_ctl;
    if (restart_ctl) begin
      restart_begin();
      restart_ctl = 1'b0;
    end

    in_aligned <= aligned_ctl;
    if (aligned_ctl != aligned_driven) begin
      for (int s = previous_step_first_seq; s < next_seq; s++) begin
        never_of[s] = 1'b0;
        may_drop_of[s] = 1'b1;
      end
      aligned_change_time = cycle;
      aligned_driven = aligned_ctl;
    end

    if (lock_active && cycle >= lock_off_time)
      lock_active = 1'b0;

    if (!traffic_hold && rate64 > 0) begin
      int r = rand_range(0, 99);
      tokens += rate64;
      if (tokens >= 512)
        slots = 2;
      else if (tokens >= 128) begin
        int p2 = (tokens >= 320) ? 95 : 70;
        slots = (r < p2) ? 2 : (r < p2 + (100 - p2) / 2) ? 1 : 0;
      end else if (tokens >= 64)
        slots = (r < 60) ? 1 : 0;
      tokens -= 64 * slots;
    end else
      tokens = 0;
    if (!traffic_hold && full_rate)
      slots = 2;
    if (marker_next) begin
      gen_frame = 0;
      gen_pattern(gen_spacing, 0);
      if (slots == 0)
        slots = 1;
      marker_next = 1'b0;
    end
    if (restarting && restart_blocks) begin
      slots = 2;
      restart_blocks = 1'b0;
    end

    accepting = session_active && rst_ctl;
    margin = (cycle - aligned_change_time) <= 1;
    previous_step_first_seq = step_first_seq;
    step_first_seq = next_seq;
    lanes[0] = {rand32(), rand32(), rand32()};
    lanes[1] = {rand32(), rand32(), rand32()};
    for (int l = 0; l < slots; l++) begin
      int seq = next_seq;
      if (seq >= BLOCK_SLOTS) begin
        fail("block records exhausted");
        break;
      end
      if (restarting && gen_to_next == 0)
        restart_overhead++;
      slip_pending = gen_slip;
      lanes[l] = gen_block(seq);
      if (slip_pending && !gen_slip)
        gen_slip_lane = l;
      block_of[seq] = lanes[l];
      in_time_of[seq] = cycle;
      may_drop_of[seq] = !accepting || margin || !aligned_ctl;
      never_of[seq] = accepting && !margin && !aligned_ctl;
      flags_allowed_of[seq] = 4'b0111;

      // blocks that come with in_restart are discarded, by the lock as well
      if (restarting) begin
        may_drop_of[seq] = 1'b1;
        never_of[seq] = 1'b1;
      end else if (rst_ctl)
        lock_block(seq, lanes[l]);
      next_seq++;
      blocks_sent++;
    end
    in_valid <= (slots == 2) ? 2'b11 : (slots == 1) ? 2'b01 : 2'b00;
    in_block <= {lanes[1], lanes[0]};
  endfunction

  // CYCLE
  always @(posedge clk) begin
    if (!finished) begin
      cycle = cycle + 1;
      if (ctrl_event_time == cycle) begin
        // The write is acknowledged in the cycle after it takes effect in the mirror.
        if (!ctrl_event_value)
          unprovision_begin();
        else if (frame_state == FINISHING)
          reenable_pending = 1'b1;
        else if (cycle + 1 <= last_frame_end + 10)
          provision_begin(last_frame_end + 18);
        else
          provision_begin(cycle + 17);
        ctrl_event_time = -1;
      end
      if (cycle >= 4) begin
        csr_check();
        odu_check();
        oh_check();
      end
      queries_resolve();
      if (cycle > watchdog_limit) begin
        fail($sformatf("watchdog: test %s still running at cycle %0d", test_name, cycle));
        end_run();
      end
      if (errors > 0 && cycle > first_error_cycle + 200)
        end_run();
      drive_inputs();
    end
  end

  // SEQUENCE HELPERS
  task automatic step(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic csr_access(bit write, bit [7:0] addr, bit [31:0] wdata,
                            output bit [31:0] rdata, output bit acked);
    int deadline;
    @(negedge clk);
    csr_pend_write = write;
    csr_pend_addr = addr;
    csr_pend_wdata = wdata;
    csr_done = 1'b0;
    csr_pending = 1'b1;
    deadline = cycle + 6000;
    while (!csr_done && cycle < deadline)
      @(negedge clk);
    if (!csr_done)
      fail($sformatf("register access to %h never completed", addr));
    rdata = csr_result;
    acked = csr_result_acked;
  endtask

  task automatic reg_write(bit [7:0] addr, bit [31:0] data);
    bit [31:0] rdata;
    bit acked;
    csr_access(1'b1, addr, data, rdata, acked);
    if (acked && rdata != 32'h0)
      fail($sformatf("write to %h acknowledged with read data %h", addr, rdata));
  endtask

  task automatic reg_read(bit [7:0] addr, output bit [31:0] data);
    bit acked;
    csr_access(1'b0, addr, 32'h0, data, acked);
  endtask

  task automatic reg_expect(bit [7:0] addr, bit [31:0] mask, bit [31:0] value, string what);
    bit [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != value)
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, addr, data, value, mask));
  endtask

  // Check the lock state, in_aligned and the fill against the model; values that changed within
  // the last 24 cycles may show either side of the change.
  task automatic status_check(string what);
    bit [31:0] data;
    int expected;
    reg_read(REG_STATUS, data);
    expected = lock_active ? lock_state : HUNT;
    if ((!lock_active || cycle - lock_state_time >= 24) && int'(data[1:0]) != expected)
      fail($sformatf("%s: STATUS lock state %0d, expected %0d", what, data[1:0], expected));
    if (data[1:0] == 2'd3)
      fail($sformatf("%s: STATUS lock state 3", what));
    if (cycle - aligned_change_time > 8 && data[2] != aligned_driven)
      fail($sformatf("%s: STATUS in_aligned %b, port is %b", what, data[2], aligned_driven));
    if (data[31:27] != 0 || data[15:4] != 0)
      fail($sformatf("%s: STATUS unused bits set in %h", what, data));
    if (session_active)
      void'(query_new(QUERY_STATUS, csr_result_time - 2, int'(data[26:16])));
    else if (frame_state == OFF && !provisioned && data[26:16] != 0)
      fail($sformatf("%s: STATUS fill %0d while unprovisioned", what, data[26:16]));
  endtask

  task automatic alarm_clear();
    reg_write(REG_ALARM, 32'h7);
  endtask

  task automatic alarm_expect(bit [31:0] value, string what);
    reg_expect(REG_ALARM, 32'hFFFF_FFFF, value, what);
  endtask

  task automatic wait_frames(int frames);
    int target = frames_started + frames;
    int deadline = cycle + frames * 4200 + 200;
    while (frames_started < target && cycle < deadline)
      step(1);
    if (frames_started < target)
      fail($sformatf("%0d frame starts missing", target - frames_started));
  endtask

  task automatic wait_sync(int limit);
    int deadline = cycle + limit;
    while ((!lock_active || lock_state != SYNC) && cycle < deadline)
      step(1);
    if (lock_state != SYNC)
      fail("stream generator never brought the lock to SYNC");
    step(OH_DELAY_MAX + 8);
  endtask

  // Position the sequence a given number of cycles into the current frame.
  task automatic wait_frame_offset(int offset);
    int deadline = cycle + 8000;
    while (frame_state == RUNNING && cycle - frame_start_time != offset && cycle < deadline)
      step(1);
  endtask

  task automatic provision();
    traffic_hold = 1'b1;
    step(3);
    reg_write(REG_CTRL, 32'h1);
    step(14);
    traffic_hold = 1'b0;
  endtask

  task automatic unprovision();
    int deadline;
    reg_write(REG_CTRL, 32'h0);
    deadline = cycle + 8000;
    while (frame_state != OFF && cycle < deadline)
      step(1);
  endtask

  task automatic restart_pulse();
    traffic_hold = 1'b1;
    step(3);
    restart_ctl = 1'b1;
    step(4);
    traffic_hold = 1'b0;
  endtask

  // A marker in the first cycle after in_restart starts the new hunt, so its frame is number 0.
  task automatic restart_marker_pulse();
    int deadline = cycle + 4000;
    while ((lock_state != SYNC || lock_frame == 0) && cycle < deadline)
      step(1);
    traffic_hold = 1'b1;
    step(3);
    restart_ctl = 1'b1;
    step(1);
    marker_next = 1'b1;
    traffic_hold = 1'b0;
    step(1);
    if (lock_state != PRESYNC || lock_frame != 0)
      fail("the marker after the restart did not start a hunt");
  endtask

  // An overhead block that comes with in_restart is discarded, so it is never sent on oh_.
  task automatic restart_overhead_pulse();
    int deadline = cycle + 4000;
    int earlier = restart_overhead;
    while ((lock_state != SYNC || gen_to_next != 0) && cycle < deadline)
      step(1);
    restart_ctl = 1'b1;
    restart_blocks = 1'b1;
    step(1);
    if (restart_overhead == earlier)
      fail("no overhead block came with the restart");
  endtask

  task automatic set_spacing(int value, int stream_spacing);
    reg_write(REG_OH_SPACING, value);
    gen_pattern(stream_spacing, rand_range(0, stream_spacing - 1));
  endtask

  task automatic set_frame(int frame, int overhead, int nominal, int gain);
    reg_write(REG_FRAME_CYCLES, frame);
    reg_write(REG_OH_CYCLES, overhead);
    reg_write(REG_NOMINAL_COUNT, nominal);
    reg_write(REG_GAIN, gain);
  endtask

  task automatic wait_csr_idle();
    while (csr_pending || csr_outstanding)
      step(1);
  endtask

  // Hold rst_n low for exactly length cycles. A write issued during the reset, in its middle or in
  // its last cycle, must be ignored. Unless the write came last, the given access is issued in the
  // first cycle after the reset.
  task automatic reset_pulse(int length, bit late_write, bit first_write, bit [7:0] first_addr,
                             bit [31:0] first_data);
    bit [31:0] rdata;
    bit acked;
    int release_cycle;
    wait_csr_idle();
    step(6);
    rst_ctl = 1'b0;
    step(1);
    release_cycle = cycle + length - 1;
    if (late_write) begin
      while (cycle < release_cycle - 1)
        step(1);
      csr_pend_write = 1'b1;
      csr_pend_addr = REG_OH_SPACING;
      csr_pend_wdata = 32'd777;
      csr_done = 1'b0;
      csr_pending = 1'b1;
    end else
      csr_access(1'b1, REG_OH_SPACING, 32'd777, rdata, acked);
    while (cycle < release_cycle)
      step(1);
    if (cycle != release_cycle)
      fail("reset longer than requested");
    rst_ctl = 1'b1;
    if (late_write) begin
      while (!csr_done)
        step(1);
      return;
    end
    csr_pend_write = first_write;
    csr_pend_addr = first_addr;
    csr_pend_wdata = first_data;
    csr_done = 1'b0;
    csr_pending = 1'b1;
    while (!csr_done)
      step(1);
    if (!csr_result_acked)
      fail("access in the first cycle after reset not acknowledged");
    else if (!first_write && first_addr <= REG_GAIN && csr_result != reg_default[first_addr])
      fail($sformatf("first read after reset of %h gave %h", first_addr, csr_result));
  endtask

  task automatic registers_expect_default(string what);
    for (int r = 0; r <= 5; r++)
      reg_expect(r[7:0], 32'hFFFF_FFFF, reg_cur[r], what);
    status_check(what);
    alarm_expect(32'h0, what);
  endtask

  // TESTS
  task automatic test_workload();
    set_spacing(40, 40);
    aligned_ctl = 1'b1;
    rate64 = 100;
    provision();
    step(150);
    reg_expect(REG_STATUS, 32'h8, 32'h8, "re-centring after provisioning");
    wait_sync(2500);
    wait_frames(3);
    alarm_clear();
    figure_from = cycle;
    band_from = cycle;
    for (int k = 0; k < 6; k++) begin
      wait_frames(2);
      status_check("workload");
      reg_expect(REG_STATUS, 32'h8, 32'h0, "re-centring at full load");
    end
    wait_frames(4);
    alarm_expect(32'h0, "alarms at full load");
    step(2);
    if (figure_cycles > 0)
      $display("FIGURE blocks_per_kcycle %0d", figure_blocks * 1000 / figure_cycles);
    if (figure_cycles < 10 * 1168)
      fail($sformatf("only %0d cycles of whole frames measured", figure_cycles));
    if (frames_checked < 12 || band_checks < 10 || status_fill_checks < 6)
      fail($sformatf("too few checks: %0d counts, %0d band, %0d status", frames_checked, band_checks,
                     status_fill_checks));
    if (oh_reports < 200 || underflow_episodes != 0 || overflow_gaps != 0)
      fail($sformatf("%0d overhead reports, %0d underflows, %0d overflow gaps", oh_reports,
                     underflow_episodes, overflow_gaps));
  endtask

  task automatic test_idle();
    aligned_ctl = 1'b0;
    rate64 = 0;
    step(8);
    registers_expect_default("after reset");
    reg_expect(8'h08, 32'hFFFF_FFFF, 32'h0, "unused address");
    reg_expect(8'hFF, 32'hFFFF_FFFF, 32'h0, "unused address");
    reg_write(8'h08, 32'hFFFF_FFFF);
    reg_expect(8'h08, 32'hFFFF_FFFF, 32'h0, "unused address after a write");
    reg_write(REG_CTRL, 32'hFFFF_FFFE);
    for (int r = 1; r <= 5; r++)
      reg_write(r[7:0], 32'hFFFF_FFFF);
    for (int r = 0; r <= 5; r++)
      reg_expect(r[7:0], 32'hFFFF_FFFF, reg_mask[r] & ((r == 0) ? 0 : 32'hFFFF_FFFF), "register width");
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_ALARM, 32'hFFFF_FFFF);
    alarm_expect(32'h0, "alarm write while idle");
    for (int r = 1; r <= 5; r++)
      reg_write(r[7:0], reg_default[r]);
    status_check("idle");

    // unused addresses ignore writes and read 0
    for (int a = 8; a < 256; a++)
      reg_write(a[7:0], 32'hFFFF_FFFF);
    registers_expect_default("after writes to unused addresses");
    for (int a = 8; a < 256; a++)
      reg_expect(a[7:0], 32'hFFFF_FFFF, 32'h0, "unused address");
    step(2000);
    reg_expect(REG_FRAME_CYCLES, 32'hFFFF_FFFF, 32'd1168, "after idle");
    if (oh_reports != 0 || frames_started != 0)
      fail("output activity while idle");
  endtask

  task automatic test_unprovision();
    bit [31:0] data;
    set_spacing(16, 16);
    aligned_ctl = 1'b1;
    rate64 = 100;
    provision();
    wait_sync(2500);
    wait_frames(3);
    wait_frame_offset(rand_range(40, 1100));
    unprovision();
    if (frames_finished != 1)
      fail("unprovisioned frame did not finish");
    step(30);
    reg_read(REG_ALARM, data);
    status_check("unprovisioned");
    reg_write(REG_FRAME_CYCLES, 32'd1000);
    reg_expect(REG_FRAME_CYCLES, 32'hFFFF_FFFF, 32'd1000, "write while unprovisioned");
    reg_write(REG_FRAME_CYCLES, 32'd1168);
    step(rand_range(300, 700));
    provision();
    wait_sync(2500);
    wait_frames(3);
    alarm_clear();
    band_from = cycle;
    wait_frames(2);
    alarm_expect(32'h0, "alarms after reprovisioning");

    // second round with the input stopped, so the last frame runs out of blocks
    band_from = 32'h7FFF_FFFF;
    wait_frame_offset(rand_range(20, 200));
    rate64 = 0;
    unprovision();
    if (frames_finished != 2)
      fail("second unprovisioned frame did not finish");
    rate64 = 100;
    step(200);
    status_check("unprovisioned again");
    provision();
    wait_frames(2);

    // ENABLE set again while the last frame finishes, then in the reset after it
    for (int k = 0; k < 2; k++) begin
      int started = frames_started;
      wait_frame_offset(rand_range(20, 900));
      traffic_hold = 1'b1;
      reenable_allowed = 1'b1;
      reg_write(REG_CTRL, 32'h0);
      if (k == 0)
        step(rand_range(0, 20));
      else begin
        while (frame_state != OFF)
          step(1);
        step(rand_range(0, 3));
      end
      reg_write(REG_CTRL, 32'h1);
      reenable_allowed = 1'b0;
      while (frame_state != RUNNING && frames_started < started + 3)
        step(1);
      traffic_hold = 1'b0;
      wait_frames(2);
    end
    if (real_delivered < 8000 || recentre_checks < 2 || frames_finished != 4)
      fail($sformatf("%0d blocks delivered, %0d re-centring checks, %0d frames finished", real_delivered,
                     recentre_checks, frames_finished));
  endtask

  task automatic test_underflow();
    set_spacing(32, 32);
    aligned_ctl = 1'b1;
    rate64 = 0;
    provision();
    wait_frames(2);
    if (real_delivered != 0)
      fail("blocks delivered from an empty buffer");
    rate64 = 100;
    wait_sync(3000);
    wait_frames(2);
    alarm_clear();
    wait_frames(1);
    alarm_expect(32'h0, "alarms before the gap");
    step(rand_range(0, 1100));
    rate64 = 0;
    step(3 * 1168);
    rate64 = 100;
    wait_frames(3);
    band_from = cycle;
    status_check("after the gap");
    wait_frames(3);
    alarm_expect(ALARM_UNDERFLOW, "alarms after the gap");
    reg_write(REG_ALARM, ALARM_OVERFLOW | ALARM_LOCK_LOST);
    alarm_expect(ALARM_UNDERFLOW, "underflow after clearing the other bits");
    reg_write(REG_ALARM, ALARM_UNDERFLOW);
    alarm_expect(32'h0, "alarms after clearing");
    if (underflow_episodes != 1 || band_checks < 2 || recentre_checks < 2 || underflow_checks < 1)
      fail($sformatf("%0d underflows, %0d band checks, %0d re-centring checks", underflow_episodes,
                     band_checks, recentre_checks));
  endtask

  task automatic test_frame_registers();
    int frame;
    int overhead;
    int nominal;
    set_spacing(24, 24);
    aligned_ctl = 1'b1;
    rate64 = 100;
    provision();
    wait_sync(2500);
    wait_frames(2);
    for (int k = 0; k < 50; k++) begin
      int choice = rand_range(0, 9);
      step(rand_range(20, 700));
      if (choice == 0) begin
        // shortest frame, below the register floor
        reg_write(REG_FRAME_CYCLES, 32'd5);
        reg_write(REG_OH_CYCLES, 32'd2);
        reg_write(REG_NOMINAL_COUNT, 32'd25);
        step(rand_range(60, 200));
      end else if (choice == 1) begin
        // overhead longer than the frame leaves no payload
        reg_write(REG_OH_CYCLES, 32'd40);
        reg_write(REG_FRAME_CYCLES, 32'd32);
        step(rand_range(40, 120));
        reg_write(REG_OH_CYCLES, 32'd4);
      end else if (choice == 2) begin
        // a nominal count of 0 under a low fill must clamp at 0
        rate64 = 0;
        step(100);
        rate64 = 100;
        reg_write(REG_NOMINAL_COUNT, 32'd0);
        step(rand_range(200, 600));
        reg_write(REG_NOMINAL_COUNT, 32'h1000 | ((reg_cur[REG_FRAME_CYCLES] * 25) / 16));
      end else begin
        frame = rand_range(120, 1400);
        overhead = rand_range(0, frame / 6);
        nominal = (effective_frame(frame) * 25) / 16 + rand_range(-3, 3);
        if (choice == 3)
          frame = frame | 32'hF000;
        if (choice == 4)
          overhead = overhead | 32'hF000;
        case (rand_range(0, 2))
          0: begin
            reg_write(REG_FRAME_CYCLES, frame);
            reg_write(REG_NOMINAL_COUNT, nominal);
            reg_write(REG_OH_CYCLES, overhead);
          end
          1: begin
            reg_write(REG_OH_CYCLES, overhead);
            reg_write(REG_FRAME_CYCLES, frame);
            reg_write(REG_NOMINAL_COUNT, nominal);
          end
          default: begin
            reg_write(REG_NOMINAL_COUNT, nominal);
            reg_write(REG_OH_CYCLES, overhead);
            reg_write(REG_FRAME_CYCLES, frame);
          end
        endcase
        if (rand_range(0, 2) == 0)
          reg_write(REG_GAIN, rand_range(0, 8));
        reg_expect(REG_FRAME_CYCLES, 32'hFFFF_FFFF, frame & 32'hFFF, "frame length read back");
        reg_expect(REG_OH_CYCLES, 32'hFFFF_FFFF, overhead & 32'hFFF, "overhead length read back");
      end
    end
    wait_frames(2);

    // fewer blocks than payload cycles, so some payload cycles carry no slot
    rate64 = 24;
    set_frame(600, 8, 225, 4);
    wait_frames(5);
    rate64 = 40;
    set_frame(1000, 13, 625, 5);
    wait_frames(4);
    rate64 = 100;
    set_frame(1168, 8, 1825, 4);
    wait_frames(2);
    if (frames_started < 30 || frames_checked < 20 || empty_payload_cycles < 1000)
      fail($sformatf("%0d frames, %0d count checks, %0d payload cycles without a slot", frames_started,
                     frames_checked, empty_payload_cycles));
  endtask

  task automatic test_banks();
    set_spacing(20, 20);
    aligned_ctl = 1'b1;
    rate64 = 124;
    set_frame(1168, 8, 2263, 4);
    provision();
    wait_sync(2500);
    wait_frames(2);
    alarm_clear();
    band_from = cycle;
    wait_frames(3);
    set_frame(1000, 0, 1937, 4);
    wait_frames(4);
    alarm_expect(32'h0, "alarms at two blocks per cycle");
    if (frames_checked < 5 || real_delivered < 15000 || replacement_delivered > 600 || underflow_episodes != 0)
      fail($sformatf("%0d count checks, %0d blocks, %0d replacements, %0d underflows", frames_checked,
                     real_delivered, replacement_delivered, underflow_episodes));
  endtask

  task automatic test_lock();
    int reports;
    set_spacing(8, 8);
    aligned_ctl = 1'b1;
    rate64 = 100;
    provision();
    wait_sync(2000);
    step(1500);
    alarm_clear();
    reg_write(REG_OH_SPACING, 32'd12);

    // a look-alike of a marker at a block-0 position is a miss and no report
    gen_lookalike = 1'b1;
    for (int k = 0; k < 3; k++) begin
      gen_lookalike_header = (k == 0) ? 2'b10 : (k == 1) ? 2'b00 : 2'b11;
      gen_suppress = 1;
      while (gen_suppress > 0)
        step(1);
      step(150);
    end
    gen_lookalike = 1'b0;
    status_check("after look-alike markers");
    alarm_expect(32'h0, "look-alike markers");

    // two missing markers hold the lock
    while (gen_frame % 16 > 12 || gen_index != 2)
      step(1);
    gen_suppress = 2;
    step(400);
    status_check("after two missing markers");
    alarm_expect(32'h0, "two missing markers");

    // six missing markers lose it, and a stray marker only reaches PRESYNC
    gen_suppress = 6;
    while (gen_suppress > 3)
      step(1);
    step(60);
    if (lock_losses != 1)
      fail("lock model did not lose the lock");
    reports = oh_reports;
    status_check("after the lock loss");
    alarm_expect(ALARM_LOCK_LOST, "lock loss");
    reg_write(REG_ALARM, ALARM_UNDERFLOW | ALARM_OVERFLOW);
    alarm_expect(ALARM_LOCK_LOST, "lock loss after clearing the other bits");
    gen_stray = 1'b1;
    step(100);
    status_check("after a stray marker");
    while (gen_suppress > 0)
      step(1);
    step(50);
    if (oh_reports != reports)
      fail($sformatf("%0d overhead reports while hunting", oh_reports - reports));

    // relock at the new spacing
    gen_pattern(12, rand_range(0, 50));
    wait_sync(3000);
    step(2500);
    status_check("after relock");
    alarm_clear();
    alarm_expect(32'h0, "after relock");
    if (sync_entries != 2 || oh_reports < 400)
      fail($sformatf("%0d lock acquisitions, %0d overhead reports", sync_entries, oh_reports));
  endtask

  task automatic test_restart();
    int entries;
    int losses;
    set_spacing(16, 16);
    aligned_ctl = 1'b1;
    rate64 = 100;
    provision();
    wait_sync(2500);
    wait_frames(2);
    wait_frame_offset(rand_range(30, 1100));
    restart_pulse();
    status_check("after a restart");
    wait_frames(2);
    wait_sync(2500);

    // the top drops in_aligned with a restart and raises it once the instance is confirmed
    wait_frame_offset(rand_range(30, 1100));
    aligned_ctl = 1'b0;
    restart_pulse();
    step(rand_range(200, 500));
    aligned_ctl = 1'b1;
    wait_frames(2);
    wait_sync(2500);

    // a restart during the overhead cycles, and another while re-centring
    wait_frame_offset(rand_range(1, 4));
    restart_pulse();
    step(rand_range(50, 250));
    restart_pulse();
    wait_frames(2);
    wait_sync(2500);

    // a marker in the first cycle after a restart
    restart_marker_pulse();
    wait_sync(2500);

    // overhead blocks in the cycle of a restart
    for (int k = 0; k < 2; k++) begin
      step(rand_range(100, 400));
      restart_overhead_pulse();
      wait_sync(2500);
    end
    step(400);
    band_from = cycle;
    wait_frames(2);
    if (restarts != 7 || recentre_checks < 3 || band_checks < 1)
      fail($sformatf("%0d restarts, %0d re-centring checks, %0d band checks", restarts, recentre_checks,
                     band_checks));

    // Two blocks every cycle and an even spacing keep every block-0 position in one lane. The
    // restart puts it in lane 0.
    entries = sync_entries;
    losses = lock_losses;
    band_from = 32'h7FFF_FFFF;
    reg_write(REG_OH_SPACING, 32'd8);
    set_frame(64, 0, 128, 0);
    traffic_hold = 1'b1;
    step(3);
    restart_ctl = 1'b1;
    step(1);
    full_rate = 1'b1;
    gen_pattern(8, 0);
    traffic_hold = 1'b0;
    wait_sync(1000);
    step(600);
    alarm_clear();
    sync_marker_strict = 1'b1;

    // SYNC falls to HUNT at a lane-0 position and the overhead restarts in lane 1 of that cycle
    gen_lookalike = 1'b1;
    gen_lookalike_header = 2'b10;
    gen_suppress = 3;
    gen_slip = 1'b1;
    while (gen_suppress > 0)
      step(1);
    if (gen_slip_lane != 0)
      fail($sformatf("third missing marker in lane %0d, lane 0 intended", gen_slip_lane));
    step(600);
    status_check("after a lane-1 marker in the cycle that lost the lock");
    alarm_expect(ALARM_LOCK_LOST, "lane-1 marker in the cycle that lost the lock");

    // Lose the lock again with the new marker in lane 0, then let PRESYNC fail in lane 0 with a
    // marker in lane 1
    gen_suppress = 3;
    gen_slip = 1'b1;
    while (gen_suppress > 0)
      step(1);
    if (gen_slip_lane != 1)
      fail($sformatf("third missing marker in lane %0d, lane 1 intended", gen_slip_lane));
    while (gen_index == 0)
      step(1);
    if (lock_state != PRESYNC)
      fail("the lock model is not in PRESYNC after a lane-0 marker");
    gen_suppress = 1;
    gen_slip = 1'b1;
    while (gen_suppress > 0)
      step(1);
    if (gen_slip_lane != 0)
      fail($sformatf("missing marker in PRESYNC in lane %0d, lane 0 intended", gen_slip_lane));
    step(600);
    status_check("after a lane-1 marker in the cycle that ended PRESYNC");
    gen_lookalike = 1'b0;
    sync_marker_strict = 1'b0;
    full_rate = 1'b0;
    if (sync_entries != entries + 3 || lock_losses != losses + 2)
      fail($sformatf("%0d lock acquisitions and %0d losses in the lock model, 3 and 2 intended",
                     sync_entries - entries, lock_losses - losses));
  endtask

  task automatic test_aligned();
    int reports;
    set_spacing(3, 8);
    aligned_ctl = 1'b0;
    rate64 = 100;
    provision();
    wait_sync(2500);
    wait_frames(2);
    status_check("in_aligned low");
    if (real_delivered != 0)
      fail("blocks delivered while in_aligned was low from provisioning");
    aligned_ctl = 1'b1;
    wait_frames(2);
    status_check("in_aligned high");
    alarm_clear();
    wait_frame_offset(rand_range(30, 1100));
    reports = oh_reports;
    aligned_ctl = 1'b0;
    step(1700);
    status_check("in_aligned low mid-traffic");
    if (oh_reports - reports < 150)
      fail($sformatf("%0d overhead reports while in_aligned was low", oh_reports - reports));
    aligned_ctl = 1'b1;
    wait_frames(3);
    alarm_expect(ALARM_UNDERFLOW, "alarms after in_aligned low");
    if (underflow_episodes != 1 || recentre_checks < 2)
      fail($sformatf("%0d underflows, %0d re-centring checks", underflow_episodes, recentre_checks));
  endtask

  task automatic test_overflow();
    int gaps;
    bit [3:0] offsets_held = 4'h0;
    set_spacing(32, 32);
    aligned_ctl = 1'b1;
    rate64 = 100;
    provision();
    wait_sync(2500);
    wait_frames(2);
    alarm_clear();
    reg_write(REG_NOMINAL_COUNT, 32'd1200);
    wait_frames(4);
    status_check("while overflowing");
    alarm_expect(ALARM_OVERFLOW, "alarms while overflowing");
    reg_write(REG_NOMINAL_COUNT, 32'd1825);
    reg_write(REG_GAIN, 32'd0);
    wait_frames(2);
    reg_write(REG_GAIN, 32'd4);
    alarm_clear();
    band_from = cycle + 1200;
    wait_frames(3);
    alarm_expect(32'h0, "alarms after recovery");
    if (overflow_gaps < 2 || band_checks < 1)
      fail($sformatf("%0d overflow gaps, %0d band checks", overflow_gaps, band_checks));

    // A count of 0 lets the buffer fill up and stay full while blocks keep arriving. Each release
    // frame reads enough blocks to end the dropping and leaves the next full buffer at another
    // read offset modulo 4.
    band_from = 32'h7FFF_FFFF;
    gaps = overflow_gaps;
    set_frame(400, 8, 0, 15);
    for (int k = 0; k < 5; k++) begin
      int release_count;
      wait_frames(2);
      reg_expect(REG_STATUS, 32'h07FF_0000, 32'd1024 << 16, "fill of a full buffer");
      if (k > 0)
        offsets_held[delivered_count % 4] = 1'b1;
      release_count = 600 + (k - delivered_count % 4 + 4) % 4;
      reg_write(REG_NOMINAL_COUNT, release_count);
      wait_frames(1);
      if (k < 4)
        reg_write(REG_NOMINAL_COUNT, 32'd0);
      else
        set_frame(1168, 8, 1825, 4);
      if (frame_count != release_count)
        fail($sformatf("release frame announced %0d blocks, expected %0d", frame_count, release_count));
    end
    wait_frames(3);
    if (offsets_held != 4'hF || overflow_gaps - gaps < 5)
      fail($sformatf("full buffer held at read offsets %b, %0d overflow gaps", offsets_held,
                     overflow_gaps - gaps));
  endtask

  task automatic random_state(int duration);
    int stop_at = cycle + duration;
    while (cycle < stop_at) begin
      case (rand_range(0, 7))
        0: begin
          int frame = rand_range(100, 900);
          set_frame(frame, rand_range(0, frame / 6), (frame * 25) / 16, rand_range(0, 8));
        end
        1: begin
          if (frame_state == OFF)
            provision();
          else if (frame_state == RUNNING && frame_length_min() > 40)
            reg_write(REG_CTRL, 32'h0);
        end
        2: rate64 = rand_range(0, 124);
        3: aligned_ctl = !aligned_ctl;
        4: if (provisioned) restart_pulse();
        5: if (frame_state == OFF) set_spacing(rand_range(8, 40), rand_range(8, 40));
        default: ;
      endcase
      step(rand_range(10, 300));
    end
  endtask

  task automatic test_reset();
    set_spacing(16, 16);
    aligned_ctl = 1'b1;
    rate64 = 100;
    provision();
    wait_sync(2500);
    wait_frames(1);

    // mid-traffic reset, first access a read
    wait_frame_offset(rand_range(30, 1100));
    reset_pulse(rand_range(RESET_CYCLES, 40), 1'b0, 1'b0, REG_OH_SPACING, 32'h0);
    step(40);
    registers_expect_default("after a reset at full load");

    // a write in the last cycle of a reset is ignored
    reset_pulse(RESET_CYCLES, 1'b1, 1'b0, REG_CTRL, 32'h0);
    step(4);
    registers_expect_default("after a write in the last reset cycle");
    set_spacing(16, 16);
    set_frame(584, 8, 912, 4);
    provision();
    wait_sync(2500);
    wait_frames(3);

    // minimum-length resets from a random state, first access a write
    for (int k = 0; k < 6; k++) begin
      int frame = rand_range(300, 700);
      random_state(rand_range(300, 2500));
      reset_pulse(RESET_CYCLES, 1'b0, 1'b1, REG_FRAME_CYCLES, frame);
      reg_expect(REG_FRAME_CYCLES, 32'hFFFF_FFFF, frame, "write in the first cycle after reset");
      reg_write(REG_FRAME_CYCLES, 32'd1168);
      registers_expect_default("after a minimum-length reset");
      set_spacing(16, 16);
      set_frame(frame, 8, (frame * 25) / 16, 4);
      aligned_ctl = 1'b1;
      rate64 = 100;
      provision();
      wait_sync(2500);
      wait_frames(2);
    end
    if (recentre_checks < 6 || frames_checked < 10)
      fail($sformatf("%0d re-centring checks, %0d count checks", recentre_checks, frames_checked));
  endtask

  // SEQUENCE
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    prng_state = prng_state ^ {32'h0, seed};
    for (int k = 0; k < 8; k++)
      void'(rand32());
    gen_instance = rand32();
    gen_frame = rand_range(0, 31);
    registers_default();

    case (test_name)
      "idle":        watchdog_limit = 12000;
      "workload":    watchdog_limit = 30000;
      "unprovision": watchdog_limit = 30000;
      "underflow":   watchdog_limit = 20000;
      "frameregs":   watchdog_limit = 50000;
      "banks":       watchdog_limit = 16000;
      "lock":        watchdog_limit = 14000;
      "restart":     watchdog_limit = 30000;
      "aligned":     watchdog_limit = 14000;
      "overflow":    watchdog_limit = 24000;
      "reset":       watchdog_limit = 50000;
      default:       watchdog_limit = 100;
    endcase

    rst_ctl = 1'b0;
    step(20);
    rst_ctl = 1'b1;
    step(4);

    case (test_name)
      "workload":    test_workload();
      "idle":        test_idle();
      "unprovision": test_unprovision();
      "underflow":   test_underflow();
      "frameregs":   test_frame_registers();
      "banks":       test_banks();
      "lock":        test_lock();
      "restart":     test_restart();
      "aligned":     test_aligned();
      "overflow":    test_overflow();
      "reset":       test_reset();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    step(60);
    $display("test %s: %0d blocks sent, %0d delivered, %0d replacement, %0d frames, %0d overhead reports",
             test_name, blocks_sent, real_delivered, replacement_delivered, frames_started, oh_reports);
    $display("checks: %0d counts, %0d band, %0d status fill, %0d underflow, %0d re-centring, %0d overflow gaps",
             frames_checked, band_checks, status_fill_checks, underflow_checks, recentre_checks, overflow_gaps);
    end_run();
  end

endmodule
