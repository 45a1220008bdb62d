`timescale 1ns/1ps

// Behavioral stand-in for the partition, for the top's unit tests only.
// Its summary carries bin 0 as the channel estimate, a PRACH block detects
// unless bin 1 of antenna 0 has a negative real part, and blocks of tag 63
// are dropped.
module ulc_remote #(
  parameter int CORR_PIPES = 2
) (
  input  logic        clk_core,
  input  logic        clk_half,
  input  logic        clk_quarter,
  input  logic        rst_core_n,
  input  logic        rst_half_n,
  input  logic        rst_quarter_n,
  input  logic [23:0] west_bin0,
  input  logic [23:0] west_bin1,
  input  logic        west_valid,
  input  logic [5:0]  west_tag,
  input  logic        cmb_rd_valid,
  input  logic [8:0]  cmb_rd_addr,
  input  logic        cmb_opened,
  input  logic [4:0]  cmb_open_tag,
  output logic [23:0] cmb_bin0,
  output logic [23:0] cmb_bin1,
  output logic        blk_done,
  output logic [1:0]  blk_slot,
  output logic [5:0]  blk_tag,
  output logic [7:0]  blk_len,
  output logic        occ_valid,
  output logic [5:0]  occ_tag,
  output logic [1:0]  occ_slot,
  output logic [1:0]  occ_detect,
  output logic [15:0] occ_level0,
  output logic [15:0] occ_level1,
  output logic [31:0] occ_chan0,
  output logic [31:0] occ_chan1,
  output logic [45:0] rpt_data,
  output logic        rpt_valid,
  input  logic        rpt_ready,
  input  logic        cfg_valid,
  input  logic        cfg_seq,
  input  logic [4:0]  cfg_first_tag,
  input  logic [63:0] cfg_roots,
  input  logic [4:0]  cfg_win_len,
  input  logic [15:0] cfg_thr_scale,
  input  logic [7:0]  cfg_srs_len,
  output logic        sts_blk_drop,
  output logic        sts_rpt_drop,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  typedef struct {
    int         reference;
    logic [5:0] tag;
    logic [1:0] slot;
    logic [7:0] length;
    logic [23:0] first0;
    logic [23:0] first1;
    logic        detect;
    longint      energy0;
    longint      energy1;
  } block_t;

  int          core_count = 0;
  logic [23:0] memory [512][2];
  logic [23:0] read_stage [2];
  block_t      done_queue [$];
  block_t      summary_queue [$];
  logic [45:0] report_queue [$];
  int          bin_count = 0;
  logic [5:0]  current_tag = 6'd0;
  logic [7:0]  current_length = 8'd0;
  logic [1:0]  current_slot = 2'd0;
  logic [1:0]  next_slot = 2'd0;
  block_t      building;

  // rotated by one bit, so that the top's chain order shows
  assign scan_out = {scan_in[14:0], scan_in[15]};

  always @(posedge clk_core) begin
    core_count <= core_count + 1;
  end

  // framing on clk_half; T is the edge that samples the last bin
  always @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      bin_count = 0;
      sts_blk_drop <= 1'b0;
    end else begin
      sts_blk_drop <= 1'b0;
      if (west_valid && cfg_valid) begin
        if (bin_count == 0 || west_tag != current_tag) begin
          bin_count = 0;
          current_tag = west_tag;
          current_length = west_tag[5] ? cfg_srs_len : 8'd139;
          current_slot = next_slot;
          next_slot = next_slot == 2'd2 ? 2'd0 : next_slot + 2'd1;
          building.energy0 = 0;
          building.energy1 = 0;
        end
        memory[170 * current_slot + bin_count][0] = west_bin0;
        memory[170 * current_slot + bin_count][1] = west_bin1;
        building.energy0 += $signed(west_bin0[23:12]) * $signed(west_bin0[23:12]) + $signed(west_bin0[11:0]) * $signed(west_bin0[11:0]);
        building.energy1 += $signed(west_bin1[23:12]) * $signed(west_bin1[23:12]) + $signed(west_bin1[11:0]) * $signed(west_bin1[11:0]);
        if (bin_count == 0) begin
          building.first0 = west_bin0;
          building.first1 = west_bin1;
        end
        if (bin_count == 1) begin
          building.detect = !west_bin0[23];
        end
        bin_count++;
        if (bin_count == current_length) begin
          building.reference = core_count;
          building.tag = current_tag;
          building.slot = current_slot;
          building.length = current_length;
          bin_count = 0;
          if (current_tag == 6'd63) begin
            sts_blk_drop <= 1'b1;
          end else begin
            done_queue.push_back(building);
            summary_queue.push_back(building);
          end
        end
      end
    end
  end

  // completion at T + 6, and combine reads answered two edges later
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      blk_done <= 1'b0;
      done_queue.delete();
    end else begin
      blk_done <= 1'b0;
      if (done_queue.size() > 0 && done_queue[0].reference + 6 == core_count + 1) begin
        blk_done <= 1'b1;
        blk_slot <= done_queue[0].slot;
        blk_tag <= done_queue[0].tag;
        blk_len <= done_queue[0].length;
        void'(done_queue.pop_front());
      end
    end
  end

  always @(posedge clk_core) begin
    if (cmb_rd_valid) begin
      read_stage[0] <= memory[cmb_rd_addr][0];
      read_stage[1] <= memory[cmb_rd_addr][1];
    end else begin
      read_stage[0] <= 24'hDEAD00;
      read_stage[1] <= 24'hBEEF00;
    end
    cmb_bin0 <= read_stage[0];
    cmb_bin1 <= read_stage[1];
  end

  // summary and reports on clk_quarter: SRS about 20 core cycles after T,
  // PRACH about 2,400
  always @(posedge clk_quarter or negedge rst_quarter_n) begin
    if (!rst_quarter_n) begin
      occ_valid <= 1'b0;
      rpt_valid <= 1'b0;
      sts_rpt_drop <= 1'b0;
      summary_queue.delete();
      report_queue.delete();
    end else begin
      occ_valid <= 1'b0;
      sts_rpt_drop <= 1'b0;
      if (summary_queue.size() > 0 && core_count >= summary_queue[0].reference + (summary_queue[0].tag[5] ? 20 : 2400)) begin
        block_t block;
        block = summary_queue.pop_front();
        occ_valid <= 1'b1;
        occ_tag <= block.tag;
        occ_slot <= block.slot;
        occ_detect <= block.tag[5] ? 2'b00 : {1'b0, block.detect};
        occ_level0 <= block.tag[5] ? 16'(block.energy0 >> 15 > 65535 ? 65535 : block.energy0 >> 15) : 16'd0;
        occ_level1 <= block.tag[5] ? 16'(block.energy1 >> 15 > 65535 ? 65535 : block.energy1 >> 15) : 16'd0;
        occ_chan0 <= {{4{block.first0[23]}}, block.first0[23:12], {4{block.first0[11]}}, block.first0[11:0]};
        occ_chan1 <= {{4{block.first1[23]}}, block.first1[23:12], {4{block.first1[11]}}, block.first1[11:0]};
        if (!block.tag[5]) begin
          for (int index = 0; index < 5; index++) begin
            report_queue.push_back({block.tag, 1'(index), 3'(index), 3'(index), 5'(index), 26'(block.reference), 2'b00});
          end
        end else begin
          sts_rpt_drop <= 1'b1;
        end
      end
      if (rpt_valid && rpt_ready) begin
        void'(report_queue.pop_front());
      end
      rpt_valid <= report_queue.size() > 0;
      rpt_data <= report_queue.size() > 0 ? report_queue[0] : 46'd0;
    end
  end

endmodule
