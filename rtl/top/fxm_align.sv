// Instance alignment from the markers that the partitions return.
module fxm_align (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [3:0]        oh_valid,
  input  logic [3:0][71:0]  oh_data,
  input  logic [31:0]       expected,       // ALIGN_EXPECT
  input  logic              session_start,  // deinterleave phase cleared
  input  logic [3:0]        alarm_clear,
  output logic [1:0]        rotation,
  output logic              restart,
  output logic [3:0]        aligned,
  output logic [3:0]        alarm,
  output logic [7:0]        restarts
);

  localparam logic [2:0] BLANK_CYCLES = 3'd7;

  // LINK REGISTERS
  logic [3:0]      link_valid;
  logic [3:0][2:0] link_position;
  logic [3:0][7:0] link_type;
  logic [3:0][3:0] link_code;
  logic [3:0][7:0] link_instance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= '0;
    end else begin
      link_valid <= oh_valid;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_link
    always_ff @(posedge clk) begin
      link_position[i] <= oh_data[i][66:64];
      link_type[i]     <= oh_data[i][7:0];
      link_code[i]     <= oh_data[i][35:32];
      link_instance[i] <= oh_data[i][15:8];
    end
  end

  // REPORT DECODE
  // The link carries bits 65:2 of the block, so the marker fields sit two bits lower.
  logic [3:0]      report;
  logic [3:0]      report_offset_known;
  logic [3:0][1:0] report_offset;
  logic [3:0][7:0] expected_instance;

  for (genvar i = 0; i < 4; i++) begin : g_report
    assign expected_instance[i]   = expected[8*i +: 8];
    assign report[i]              = link_valid[i] & (link_position[i] == 3'd0) & (link_type[i] == fxm_pkg::TYPE_ORDERED) & (link_code[i] == fxm_pkg::OCODE_MARKER);
    assign report_offset_known[i] = link_instance[i][7:2] == expected_instance[i][7:2];
    assign report_offset[i]       = link_instance[i][1:0] - expected_instance[i][1:0];
  end

  // REPORT HISTORY
  logic       clear;
  logic [2:0] blank_count;
  logic       rotate;
  logic [1:0] rotate_offset;
  logic [3:0] taken;

  logic [3:0]      seen;
  logic [3:0]      seen_twice;
  logic [3:0]      last_known;
  logic [3:0][1:0] last_offset;
  logic [3:0]      previous_known;
  logic [3:0][1:0] previous_offset;
  logic [3:0]      fresh;
  logic [3:0]      fresh_mismatch;
  logic [3:0][3:0] since_last;      // partitions reported since partition i's last report
  logic [3:0][3:0] since_previous;  // the same since its report before that

  assign clear = rotate | session_start;
  assign taken = report & {4{blank_count == 3'd0}};

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      seen           <= '0;
      seen_twice     <= '0;
      last_known     <= '0;
      last_offset    <= '0;
      previous_known <= '0;
      previous_offset <= '0;
      fresh          <= '0;
      fresh_mismatch <= '0;
      since_last     <= '0;
      since_previous <= '0;
      aligned        <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        fresh[i]          <= 1'b0;
        fresh_mismatch[i] <= 1'b0;
        if (taken[i]) begin
          seen[i]            <= 1'b1;
          seen_twice[i]      <= seen[i];
          previous_known[i]  <= last_known[i];
          previous_offset[i] <= last_offset[i];
          last_known[i]      <= report_offset_known[i];
          last_offset[i]     <= report_offset[i];
          since_last[i]      <= taken;
          since_previous[i]  <= since_last[i] | taken;
          fresh[i]           <= 1'b1;
          if (report_offset_known[i] && report_offset[i] == 2'd0) begin
            aligned[i] <= 1'b1;
          end else begin
            fresh_mismatch[i] <= 1'b1;
          end
        end else begin
          since_last[i]     <= since_last[i] | taken;
          since_previous[i] <= since_previous[i] | taken;
        end
      end
    end
  end

  // Reports still in flight from before a restart are ignored for a few cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blank_count <= '0;
    end else if (clear) begin
      blank_count <= BLANK_CYCLES;
    end else if (blank_count != 3'd0) begin
      blank_count <= blank_count - 3'd1;
    end
  end

  // ROTATION DECISION
  // Partition i is a candidate when its last two reports share an offset d other than 0. The
  // partitions that have reported since the earlier of the two are counted, and the top rotates
  // by d when at most one of them has its last report elsewhere, with at least two at d when that
  // one has an offset. A report without an offset cannot come from a rightly numbered instance
  // that the right rotation delivers, so it leaves the rotation by d as the only numbering with
  // one wrong place.
  logic [3:0] candidate;
  logic [3:0] rotates;

  function automatic logic two_or_more(input logic [3:0] bits);
    two_or_more = 1'b0;
    for (int j = 0; j < 4; j++) begin
      for (int k = 0; k < 4; k++) begin
        if (j < k) begin
          two_or_more = two_or_more | (bits[j] & bits[k]);
        end
      end
    end
  endfunction

  for (genvar i = 0; i < 4; i++) begin : g_decision
    logic [3:0] at_offset;
    logic [3:0] elsewhere;
    logic [3:0] elsewhere_known;  // elsewhere, with an offset

    always_comb begin
      for (int j = 0; j < 4; j++) begin
        at_offset[j]       = since_previous[i][j] & last_known[j] & (last_offset[j] == last_offset[i]);
        elsewhere[j]       = since_previous[i][j] & !(last_known[j] & (last_offset[j] == last_offset[i]));
        elsewhere_known[j] = since_previous[i][j] & last_known[j] & (last_offset[j] != last_offset[i]);
      end
    end

    assign candidate[i] = seen_twice[i] & last_known[i] & previous_known[i] & (last_offset[i] == previous_offset[i]) & (last_offset[i] != 2'd0);
    assign rotates[i]   = candidate[i] & !two_or_more(elsewhere) & (!(|elsewhere_known) | two_or_more(at_offset));
  end

  always_comb begin
    rotate_offset = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (rotates[i]) begin
        rotate_offset = last_offset[i];
      end
    end
    rotate = |rotates;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotation <= 2'd0;
      restart  <= 1'b0;
      restarts <= '0;
    end else begin
      restart <= rotate;
      if (rotate) begin
        rotation <= rotation + rotate_offset;
        restarts <= restarts + 8'd1;
      end
    end
  end

  // ALARM
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alarm <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (fresh[i] && fresh_mismatch[i] && !rotate) begin
          alarm[i] <= 1'b1;
        end else if (alarm_clear[i]) begin
          alarm[i] <= 1'b0;
        end
      end
    end
  end

endmodule
