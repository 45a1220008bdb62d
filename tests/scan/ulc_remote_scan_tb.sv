`timescale 1ns/1ps

module ulc_remote_scan_tb;

  logic        clock;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;

  // shift mode, with every clock port on the scan clock
  ulc_remote dut (
    .clk_core      (clock),
    .clk_half      (clock),
    .clk_quarter   (clock),
    .rst_core_n    (1'b1),
    .rst_half_n    (1'b1),
    .rst_quarter_n (1'b1),
    .west_bin0     (24'd0),
    .west_bin1     (24'd0),
    .west_valid    (1'b0),
    .west_tag      (6'd0),
    .cmb_rd_valid  (1'b0),
    .cmb_rd_addr   (9'd0),
    .cmb_opened    (1'b0),
    .cmb_open_tag  (5'd0),
    .cmb_bin0      (),
    .cmb_bin1      (),
    .blk_done      (),
    .blk_slot      (),
    .blk_tag       (),
    .blk_len       (),
    .occ_valid     (),
    .occ_tag       (),
    .occ_slot      (),
    .occ_detect    (),
    .occ_level0    (),
    .occ_level1    (),
    .occ_chan0     (),
    .occ_chan1     (),
    .rpt_data      (),
    .rpt_valid     (),
    .rpt_ready     (1'b0),
    .cfg_valid     (1'b0),
    .cfg_seq       (1'b0),
    .cfg_first_tag (5'd0),
    .cfg_roots     (64'd0),
    .cfg_win_len   (5'd0),
    .cfg_thr_scale (16'd0),
    .cfg_srs_len   (8'd0),
    .sts_blk_drop  (),
    .sts_rpt_drop  (),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_shift_check #(.CHAINS(16)) u_check (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
