// FlexE-to-OTN instance mapper: four instances of one 400GBASE-R PHY to four ODU4 streams.
module vole_fxm (
  // CLOCKS, RESETS AND TEST
  input  logic         core_clk,
  input  logic         reg_clk,
  input  logic         core_rst_n,
  input  logic         reg_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [20:0]  scan_in,
  output logic [20:0]  scan_out,

  // PHY
  input  logic [527:0] phy_block,
  input  logic [7:0]   phy_valid,

  // REGISTER PORT
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // ODU FRAMERS
  output logic [131:0] odu0_block,
  output logic [1:0]   odu0_valid,
  output logic [3:0]   odu0_flag,
  output logic         odu0_frame_start,
  output logic [12:0]  odu0_block_count,
  output logic [131:0] odu1_block,
  output logic [1:0]   odu1_valid,
  output logic [3:0]   odu1_flag,
  output logic         odu1_frame_start,
  output logic [12:0]  odu1_block_count,
  output logic [131:0] odu2_block,
  output logic [1:0]   odu2_valid,
  output logic [3:0]   odu2_flag,
  output logic         odu2_frame_start,
  output logic [12:0]  odu2_block_count,
  output logic [131:0] odu3_block,
  output logic [1:0]   odu3_valid,
  output logic [3:0]   odu3_flag,
  output logic         odu3_frame_start,
  output logic [12:0]  odu3_block_count
);

  // RESETS
  logic       core_reset_n;
  logic       reg_reset_n;
  logic [3:0] part_rst_n;     // one copy placed at each partition
  logic [2:0] ready_count;
  logic       core_ready;

  fxm_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .raw_rst_n (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_reset_n)
  );

  fxm_reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .raw_rst_n (reg_rst_n),
    .test_mode (test_mode),
    .rst_n     (reg_reset_n)
  );

  always_ff @(posedge core_clk) begin
    part_rst_n <= {4{core_reset_n}};
  end

  // The PHY input and the register bus wait 8 cycles after the core reset, so the
  // partitions are out of reset before any transfer reaches them.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      ready_count <= '0;
      core_ready  <= 1'b0;
    end else if (!core_ready) begin
      ready_count <= ready_count + 3'd1;
      core_ready  <= ready_count == 3'd7;
    end
  end

  // PIPELINE CLOCK GATE
  // The gate stays open during reset and for the pipeline depth after the input closes, so
  // that every lane valid has returned to 0 before the gated registers stop.
  localparam logic [2:0] DRAIN_CYCLES = 3'd6;

  // After the clear that leaves no instance provisioned, acknowledged in cycle A, the input
  // stays open through PHY cycle A + INPUT_WINDOW_CYCLES + 1. The last frame starts by cycle
  // A + 8 and lasts at most 4095 cycles, and its lock takes blocks up to cycle Z + 1 = A + 4103.
  // A block reaches the partition 6 cycles after the PHY pins (input register, pad strip, three
  // compaction stages, deinterleave register), so PHY cycle A + 4097 is the last one needed and
  // the window must be at least 4096. 4200 leaves about a hundred cycles of margin.
  localparam logic [12:0] INPUT_WINDOW_CYCLES = 13'd4200;

  logic [3:0]  provisioned;
  logic        accept;
  logic [12:0] input_window;
  logic [2:0]  drain_count;
  logic        gate_open;
  logic        pipeline_clk;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      input_window <= '0;
    end else if (|provisioned) begin
      input_window <= INPUT_WINDOW_CYCLES;
    end else if (input_window != 13'd0) begin
      input_window <= input_window - 13'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      accept      <= 1'b0;
      drain_count <= '0;
      gate_open   <= 1'b1;
    end else begin
      accept    <= core_ready & (|provisioned | (input_window != 13'd0));
      gate_open <= accept | (drain_count != 3'd0);
      if (accept) begin
        drain_count <= DRAIN_CYCLES;
      end else if (drain_count != 3'd0) begin
        drain_count <= drain_count - 3'd1;
      end
    end
  end

  fxm_clock_gate u_pipeline_gate (
    .clk       (core_clk),
    .enable    (gate_open),
    .scan_en   (scan_en),
    .gated_clk (pipeline_clk)
  );

  // PHY INPUT AND COMPACTION
  logic [65:0]  pad_pattern;
  logic [65:0]  pad_mask;
  logic [527:0] rx_block;
  logic [7:0]   rx_valid;
  logic         rx_start;
  logic [527:0] strip_block;
  logic [7:0]   strip_keep;
  logic         strip_start;
  logic [527:0] compact_lane;
  logic [3:0]   compact_count;
  logic         compact_start;

  fxm_phy_rx u_phy_rx (
    .clk       (pipeline_clk),
    .rst_n     (core_reset_n),
    .accept    (accept),
    .phy_block (phy_block),
    .phy_valid (phy_valid),
    .block     (rx_block),
    .valid     (rx_valid),
    .start     (rx_start)
  );

  fxm_pad_strip u_pad_strip (
    .clk         (pipeline_clk),
    .rst_n       (core_reset_n),
    .pad_pattern (pad_pattern),
    .pad_mask    (pad_mask),
    .block_in    (rx_block),
    .valid_in    (rx_valid),
    .start_in    (rx_start),
    .block_out   (strip_block),
    .keep        (strip_keep),
    .start_out   (strip_start)
  );

  fxm_compact u_compact (
    .clk       (pipeline_clk),
    .rst_n     (core_reset_n),
    .block_in  (strip_block),
    .keep_in   (strip_keep),
    .start_in  (strip_start),
    .lane      (compact_lane),
    .count     (compact_count),
    .start_out (compact_start)
  );

  // DEINTERLEAVE AND ALIGNMENT
  logic [3:0][131:0] in_block;
  logic [3:0][1:0]   in_valid;
  logic [3:0]        in_restart;
  logic [3:0]        in_aligned;
  logic [1:0]        rotation;
  logic              align_restart;
  logic [31:0]       align_expect;
  logic [3:0]        align_alarm;
  logic [3:0]        alarm_clear;
  logic [7:0]        restarts;
  logic [3:0]        oh_valid;
  logic [3:0][71:0]  oh_data;

  fxm_deinterleave u_deinterleave (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .lane         (compact_lane),
    .count        (compact_count),
    .start        (compact_start),
    .rotation     (rotation),
    .restart      (align_restart),
    .part_block   (in_block),
    .part_valid   (in_valid),
    .part_restart (in_restart)
  );

  fxm_align u_align (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .oh_valid      (oh_valid),
    .oh_data       (oh_data),
    .expected      (align_expect),
    .session_start (compact_start),
    .alarm_clear   (alarm_clear),
    .rotation      (rotation),
    .restart       (align_restart),
    .aligned       (in_aligned),
    .alarm         (align_alarm),
    .restarts      (restarts)
  );

  // OVERHEAD STORES
  logic [3:0]       store_request;
  logic [7:0]       store_entry;
  logic             store_half;
  logic             store_follow;
  logic [3:0]       store_ack;
  logic [3:0][31:0] store_data;

  fxm_oh_store u_oh_store0 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .oh_valid     (oh_valid[0]),
    .oh_data      (oh_data[0]),
    .read_request (store_request[0]),
    .read_entry   (store_entry),
    .read_half    (store_half),
    .read_follow  (store_follow),
    .read_ack     (store_ack[0]),
    .read_data    (store_data[0])
  );

  fxm_oh_store u_oh_store1 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .oh_valid     (oh_valid[1]),
    .oh_data      (oh_data[1]),
    .read_request (store_request[1]),
    .read_entry   (store_entry),
    .read_half    (store_half),
    .read_follow  (store_follow),
    .read_ack     (store_ack[1]),
    .read_data    (store_data[1])
  );

  fxm_oh_store u_oh_store2 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .oh_valid     (oh_valid[2]),
    .oh_data      (oh_data[2]),
    .read_request (store_request[2]),
    .read_entry   (store_entry),
    .read_half    (store_half),
    .read_follow  (store_follow),
    .read_ack     (store_ack[2]),
    .read_data    (store_data[2])
  );

  fxm_oh_store u_oh_store3 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .oh_valid     (oh_valid[3]),
    .oh_data      (oh_data[3]),
    .read_request (store_request[3]),
    .read_entry   (store_entry),
    .read_half    (store_half),
    .read_follow  (store_follow),
    .read_ack     (store_ack[3]),
    .read_data    (store_data[3])
  );

  // REGISTER PORT
  logic [3:0]       csr_req;
  logic             csr_write;
  logic [7:0]       csr_addr;
  logic [31:0]      csr_wdata;
  logic [3:0]       csr_ack;
  logic [3:0][31:0] csr_rdata;

  fxm_reg_bridge u_reg_bridge (
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_reset_n),
    .reg_pin_rst_n (reg_rst_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .core_ready    (core_ready),
    .core_pin_rst_n (core_rst_n),
    .pad_pattern   (pad_pattern),
    .pad_mask      (pad_mask),
    .align_expect  (align_expect),
    .provisioned   (provisioned),
    .alarm_clear   (alarm_clear),
    .aligned       (in_aligned),
    .rotation      (rotation),
    .restarts      (restarts),
    .alarm         (align_alarm),
    .csr_req       (csr_req),
    .csr_write     (csr_write),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_ack       (csr_ack),
    .csr_rdata     (csr_rdata),
    .store_request (store_request),
    .store_entry   (store_entry),
    .store_half    (store_half),
    .store_follow  (store_follow),
    .store_ack     (store_ack),
    .store_data    (store_data)
  );

  // PARTITIONS

  fxm_part u_part0 (
    .clk             (core_clk),
    .rst_n           (part_rst_n[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0]),
    .in_block        (in_block[0]),
    .in_valid        (in_valid[0]),
    .in_restart      (in_restart[0]),
    .in_aligned      (in_aligned[0]),
    .oh_valid        (oh_valid[0]),
    .oh_data         (oh_data[0]),
    .csr_req         (csr_req[0]),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_ack         (csr_ack[0]),
    .csr_rdata       (csr_rdata[0]),
    .odu_block       (odu0_block),
    .odu_valid       (odu0_valid),
    .odu_flag        (odu0_flag),
    .odu_frame_start (odu0_frame_start),
    .odu_block_count (odu0_block_count)
  );

  fxm_part u_part1 (
    .clk             (core_clk),
    .rst_n           (part_rst_n[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .in_block        (in_block[1]),
    .in_valid        (in_valid[1]),
    .in_restart      (in_restart[1]),
    .in_aligned      (in_aligned[1]),
    .oh_valid        (oh_valid[1]),
    .oh_data         (oh_data[1]),
    .csr_req         (csr_req[1]),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_ack         (csr_ack[1]),
    .csr_rdata       (csr_rdata[1]),
    .odu_block       (odu1_block),
    .odu_valid       (odu1_valid),
    .odu_flag        (odu1_flag),
    .odu_frame_start (odu1_frame_start),
    .odu_block_count (odu1_block_count)
  );

  fxm_part u_part2 (
    .clk             (core_clk),
    .rst_n           (part_rst_n[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .in_block        (in_block[2]),
    .in_valid        (in_valid[2]),
    .in_restart      (in_restart[2]),
    .in_aligned      (in_aligned[2]),
    .oh_valid        (oh_valid[2]),
    .oh_data         (oh_data[2]),
    .csr_req         (csr_req[2]),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_ack         (csr_ack[2]),
    .csr_rdata       (csr_rdata[2]),
    .odu_block       (odu2_block),
    .odu_valid       (odu2_valid),
    .odu_flag        (odu2_flag),
    .odu_frame_start (odu2_frame_start),
    .odu_block_count (odu2_block_count)
  );

  fxm_part u_part3 (
    .clk             (core_clk),
    .rst_n           (part_rst_n[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .in_block        (in_block[3]),
    .in_valid        (in_valid[3]),
    .in_restart      (in_restart[3]),
    .in_aligned      (in_aligned[3]),
    .oh_valid        (oh_valid[3]),
    .oh_data         (oh_data[3]),
    .csr_req         (csr_req[3]),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_ack         (csr_ack[3]),
    .csr_rdata       (csr_rdata[3]),
    .odu_block       (odu3_block),
    .odu_valid       (odu3_valid),
    .odu_flag        (odu3_flag),
    .odu_frame_start (odu3_frame_start),
    .odu_block_count (odu3_block_count)
  );

  // SCAN
  // The top's own chains 16 to 20 are stitched in the flow, so their inputs are unused here.
  assign scan_out[20:16] = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0] scan_in_top;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_in_top = scan_in[20:16];

endmodule
