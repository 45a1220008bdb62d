module huambo_ulc (
  input  logic        clk_core,
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        presetn,
  input  logic        div_sync,
  input  logic [23:0] west0_bin0,
  input  logic [23:0] west0_bin1,
  input  logic        west0_valid,
  input  logic [5:0]  west0_tag,
  input  logic [23:0] west1_bin0,
  input  logic [23:0] west1_bin1,
  input  logic        west1_valid,
  input  logic [5:0]  west1_tag,
  input  logic [23:0] west2_bin0,
  input  logic [23:0] west2_bin1,
  input  logic        west2_valid,
  input  logic [5:0]  west2_tag,
  input  logic [23:0] west3_bin0,
  input  logic [23:0] west3_bin1,
  input  logic        west3_valid,
  input  logic [5:0]  west3_tag,
  output logic [23:0] east_bin0,
  output logic [23:0] east_bin1,
  output logic        east_valid,
  output logic [5:0]  east_tag,
  output logic [47:0] rpt_data,
  output logic        rpt_valid,
  input  logic        rpt_ready,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [17:0] scan_in,
  output logic [17:0] scan_out
);

  logic                       clk_half;
  logic                       clk_quarter;
  logic                       rst_core_n;
  logic                       rst_half_n;
  logic                       rst_quarter_n;
  logic                       rst_pclk_n;
  logic                       datapath_ready_pclk;
  logic                       half_phase;
  logic                       quarter_phase;

  logic [63:0]                roots;
  logic [4:0]                 window;
  logic [15:0]                threshold;
  logic [7:0]                 srs_length;
  logic [15:0]                srs_keep;
  logic                       commit_start;
  logic [4:0]                 commit_first_tag;
  logic                       commit_busy;
  logic                       config_loaded;
  logic                       count_request;
  logic [3:0]                 count_select;
  logic                       count_ack;
  logic [15:0]                count_value;

  logic                       cfg_valid;
  logic                       cfg_seq;
  logic [4:0]                 cfg_first_tag;
  logic [63:0]                cfg_roots;
  logic [4:0]                 cfg_win_len;
  logic [15:0]                cfg_thr_scale;
  logic [7:0]                 cfg_srs_len;
  logic [15:0]                cfg_srs_keep;

  logic [3:0][23:0]           west_bin0;
  logic [3:0][23:0]           west_bin1;
  logic [3:0]                 west_valid;
  logic [3:0][5:0]            west_tag;
  logic [3:0]                 cmb_rd_valid;
  logic [3:0][8:0]            cmb_rd_addr;
  logic                       cmb_opened;
  logic                       commit_room;
  logic [4:0]                 cmb_open_tag;
  logic [3:0][23:0]           cmb_bin0;
  logic [3:0][23:0]           cmb_bin1;
  logic [3:0]                 blk_done;
  logic [3:0][1:0]            blk_slot;
  logic [3:0][5:0]            blk_tag;
  logic [3:0][7:0]            blk_len;
  logic [3:0]                 occ_valid;
  logic [3:0][5:0]            occ_tag;
  logic [3:0][1:0]            occ_slot;
  logic [3:0][1:0]            occ_detect;
  logic [3:0][15:0]           occ_level0;
  logic [3:0][15:0]           occ_level1;
  logic [3:0][31:0]           occ_chan0;
  logic [3:0][31:0]           occ_chan1;
  logic [3:0][45:0]           remote_rpt_data;
  logic [3:0]                 remote_rpt_valid;
  logic [3:0]                 remote_rpt_ready;
  logic [3:0]                 sts_blk_drop;
  logic [3:0]                 sts_rpt_drop;
  logic [4:0][15:0]           chain;

  logic                       read_strobe;
  logic [3:0]                 read_use;
  logic [1:0]                 read_set;
  logic [5:0]                 read_tag;
  logic                       read_ready;
  logic                       handover_flag;
  logic [1:0]                 handover_set;
  logic [5:0]                 handover_tag;
  logic [3:0]                 handover_mask;
  logic [3:0][1:0]            handover_slot;
  logic [15:0]                handover_keep;
  logic [2:0]                 late_blocks;
  logic                       dropped_occasion;
  logic [2:0][3:0][1:0][15:0] weight_i;
  logic [2:0][3:0][1:0][15:0] weight_q;
  logic [2:0]                 set_ready;
  logic                       out_valid;
  logic [23:0]                out_bin0;
  logic [23:0]                out_bin1;

  // clocks and resets
  crg u_crg (
    .clk_core            (clk_core),
    .pclk                (pclk),
    .rst_n               (rst_n),
    .presetn             (presetn),
    .div_sync            (div_sync),
    .test_mode           (test_mode),
    .clk_half            (clk_half),
    .clk_quarter         (clk_quarter),
    .rst_core_n          (rst_core_n),
    .rst_half_n          (rst_half_n),
    .rst_quarter_n       (rst_quarter_n),
    .rst_pclk_n          (rst_pclk_n),
    .datapath_ready_pclk (datapath_ready_pclk),
    .half_phase          (half_phase),
    .quarter_phase       (quarter_phase)
  );

  // configuration and status
  apb_regs u_apb_regs (
    .pclk             (pclk),
    .rst_pclk_n       (rst_pclk_n),
    .datapath_ready   (datapath_ready_pclk),
    .apb_paddr        (apb_paddr),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_pwdata       (apb_pwdata),
    .apb_pstrb        (apb_pstrb),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .roots            (roots),
    .window           (window),
    .threshold        (threshold),
    .srs_length       (srs_length),
    .srs_keep         (srs_keep),
    .commit_start     (commit_start),
    .commit_first_tag (commit_first_tag),
    .commit_busy      (commit_busy),
    .config_loaded    (config_loaded),
    .count_request    (count_request),
    .count_select     (count_select),
    .count_ack        (count_ack),
    .count_value      (count_value)
  );

  cfg_cdc u_cfg_cdc (
    .scan_en             (scan_en),
    .pclk                (pclk),
    .rst_pclk_n          (rst_pclk_n),
    .datapath_ready_pclk (datapath_ready_pclk),
    .commit_start        (commit_start),
    .commit_first_tag    (commit_first_tag),
    .roots               (roots),
    .window              (window),
    .threshold           (threshold),
    .srs_length          (srs_length),
    .srs_keep            (srs_keep),
    .commit_busy         (commit_busy),
    .config_loaded       (config_loaded),
    .clk_core            (clk_core),
    .rst_core_n          (rst_core_n),
    .cfg_valid           (cfg_valid),
    .cfg_seq             (cfg_seq),
    .cfg_first_tag       (cfg_first_tag),
    .cfg_roots           (cfg_roots),
    .cfg_win_len         (cfg_win_len),
    .cfg_thr_scale       (cfg_thr_scale),
    .cfg_srs_len         (cfg_srs_len),
    .cfg_srs_keep        (cfg_srs_keep),
    .load_room           (commit_room)
  );

  counter_bank u_counter_bank (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .half_phase       (half_phase),
    .quarter_phase    (quarter_phase),
    .blk_drop         (sts_blk_drop),
    .rpt_drop         (sts_rpt_drop),
    .late_blocks      (late_blocks),
    .dropped_occasion (dropped_occasion),
    .count_request    (count_request),
    .count_select     (count_select),
    .count_ack        (count_ack),
    .count_value      (count_value)
  );

  // partitions
  assign west_bin0 = {west3_bin0, west2_bin0, west1_bin0, west0_bin0};
  assign west_bin1 = {west3_bin1, west2_bin1, west1_bin1, west0_bin1};
  assign west_valid = {west3_valid, west2_valid, west1_valid, west0_valid};
  assign west_tag = {west3_tag, west2_tag, west1_tag, west0_tag};
  assign chain[0] = scan_in[15:0];

  ulc_remote u_remote0 (
    .clk_core      (clk_core),
    .clk_half      (clk_half),
    .clk_quarter   (clk_quarter),
    .rst_core_n    (rst_core_n),
    .rst_half_n    (rst_half_n),
    .rst_quarter_n (rst_quarter_n),
    .west_bin0     (west_bin0[0]),
    .west_bin1     (west_bin1[0]),
    .west_valid    (west_valid[0]),
    .west_tag      (west_tag[0]),
    .cmb_rd_valid  (cmb_rd_valid[0]),
    .cmb_rd_addr   (cmb_rd_addr[0]),
    .cmb_opened    (cmb_opened),
    .cmb_open_tag  (cmb_open_tag),
    .cmb_bin0      (cmb_bin0[0]),
    .cmb_bin1      (cmb_bin1[0]),
    .blk_done      (blk_done[0]),
    .blk_slot      (blk_slot[0]),
    .blk_tag       (blk_tag[0]),
    .blk_len       (blk_len[0]),
    .occ_valid     (occ_valid[0]),
    .occ_tag       (occ_tag[0]),
    .occ_slot      (occ_slot[0]),
    .occ_detect    (occ_detect[0]),
    .occ_level0    (occ_level0[0]),
    .occ_level1    (occ_level1[0]),
    .occ_chan0     (occ_chan0[0]),
    .occ_chan1     (occ_chan1[0]),
    .rpt_data      (remote_rpt_data[0]),
    .rpt_valid     (remote_rpt_valid[0]),
    .rpt_ready     (remote_rpt_ready[0]),
    .cfg_valid     (cfg_valid),
    .cfg_seq       (cfg_seq),
    .cfg_first_tag (cfg_first_tag),
    .cfg_roots     (cfg_roots),
    .cfg_win_len   (cfg_win_len),
    .cfg_thr_scale (cfg_thr_scale),
    .cfg_srs_len   (cfg_srs_len),
    .sts_blk_drop  (sts_blk_drop[0]),
    .sts_rpt_drop  (sts_rpt_drop[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (chain[0]),
    .scan_out      (chain[1])
  );

  ulc_remote u_remote1 (
    .clk_core      (clk_core),
    .clk_half      (clk_half),
    .clk_quarter   (clk_quarter),
    .rst_core_n    (rst_core_n),
    .rst_half_n    (rst_half_n),
    .rst_quarter_n (rst_quarter_n),
    .west_bin0     (west_bin0[1]),
    .west_bin1     (west_bin1[1]),
    .west_valid    (west_valid[1]),
    .west_tag      (west_tag[1]),
    .cmb_rd_valid  (cmb_rd_valid[1]),
    .cmb_rd_addr   (cmb_rd_addr[1]),
    .cmb_opened    (cmb_opened),
    .cmb_open_tag  (cmb_open_tag),
    .cmb_bin0      (cmb_bin0[1]),
    .cmb_bin1      (cmb_bin1[1]),
    .blk_done      (blk_done[1]),
    .blk_slot      (blk_slot[1]),
    .blk_tag       (blk_tag[1]),
    .blk_len       (blk_len[1]),
    .occ_valid     (occ_valid[1]),
    .occ_tag       (occ_tag[1]),
    .occ_slot      (occ_slot[1]),
    .occ_detect    (occ_detect[1]),
    .occ_level0    (occ_level0[1]),
    .occ_level1    (occ_level1[1]),
    .occ_chan0     (occ_chan0[1]),
    .occ_chan1     (occ_chan1[1]),
    .rpt_data      (remote_rpt_data[1]),
    .rpt_valid     (remote_rpt_valid[1]),
    .rpt_ready     (remote_rpt_ready[1]),
    .cfg_valid     (cfg_valid),
    .cfg_seq       (cfg_seq),
    .cfg_first_tag (cfg_first_tag),
    .cfg_roots     (cfg_roots),
    .cfg_win_len   (cfg_win_len),
    .cfg_thr_scale (cfg_thr_scale),
    .cfg_srs_len   (cfg_srs_len),
    .sts_blk_drop  (sts_blk_drop[1]),
    .sts_rpt_drop  (sts_rpt_drop[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (chain[1]),
    .scan_out      (chain[2])
  );

  ulc_remote u_remote2 (
    .clk_core      (clk_core),
    .clk_half      (clk_half),
    .clk_quarter   (clk_quarter),
    .rst_core_n    (rst_core_n),
    .rst_half_n    (rst_half_n),
    .rst_quarter_n (rst_quarter_n),
    .west_bin0     (west_bin0[2]),
    .west_bin1     (west_bin1[2]),
    .west_valid    (west_valid[2]),
    .west_tag      (west_tag[2]),
    .cmb_rd_valid  (cmb_rd_valid[2]),
    .cmb_rd_addr   (cmb_rd_addr[2]),
    .cmb_opened    (cmb_opened),
    .cmb_open_tag  (cmb_open_tag),
    .cmb_bin0      (cmb_bin0[2]),
    .cmb_bin1      (cmb_bin1[2]),
    .blk_done      (blk_done[2]),
    .blk_slot      (blk_slot[2]),
    .blk_tag       (blk_tag[2]),
    .blk_len       (blk_len[2]),
    .occ_valid     (occ_valid[2]),
    .occ_tag       (occ_tag[2]),
    .occ_slot      (occ_slot[2]),
    .occ_detect    (occ_detect[2]),
    .occ_level0    (occ_level0[2]),
    .occ_level1    (occ_level1[2]),
    .occ_chan0     (occ_chan0[2]),
    .occ_chan1     (occ_chan1[2]),
    .rpt_data      (remote_rpt_data[2]),
    .rpt_valid     (remote_rpt_valid[2]),
    .rpt_ready     (remote_rpt_ready[2]),
    .cfg_valid     (cfg_valid),
    .cfg_seq       (cfg_seq),
    .cfg_first_tag (cfg_first_tag),
    .cfg_roots     (cfg_roots),
    .cfg_win_len   (cfg_win_len),
    .cfg_thr_scale (cfg_thr_scale),
    .cfg_srs_len   (cfg_srs_len),
    .sts_blk_drop  (sts_blk_drop[2]),
    .sts_rpt_drop  (sts_rpt_drop[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (chain[2]),
    .scan_out      (chain[3])
  );

  ulc_remote u_remote3 (
    .clk_core      (clk_core),
    .clk_half      (clk_half),
    .clk_quarter   (clk_quarter),
    .rst_core_n    (rst_core_n),
    .rst_half_n    (rst_half_n),
    .rst_quarter_n (rst_quarter_n),
    .west_bin0     (west_bin0[3]),
    .west_bin1     (west_bin1[3]),
    .west_valid    (west_valid[3]),
    .west_tag      (west_tag[3]),
    .cmb_rd_valid  (cmb_rd_valid[3]),
    .cmb_rd_addr   (cmb_rd_addr[3]),
    .cmb_opened    (cmb_opened),
    .cmb_open_tag  (cmb_open_tag),
    .cmb_bin0      (cmb_bin0[3]),
    .cmb_bin1      (cmb_bin1[3]),
    .blk_done      (blk_done[3]),
    .blk_slot      (blk_slot[3]),
    .blk_tag       (blk_tag[3]),
    .blk_len       (blk_len[3]),
    .occ_valid     (occ_valid[3]),
    .occ_tag       (occ_tag[3]),
    .occ_slot      (occ_slot[3]),
    .occ_detect    (occ_detect[3]),
    .occ_level0    (occ_level0[3]),
    .occ_level1    (occ_level1[3]),
    .occ_chan0     (occ_chan0[3]),
    .occ_chan1     (occ_chan1[3]),
    .rpt_data      (remote_rpt_data[3]),
    .rpt_valid     (remote_rpt_valid[3]),
    .rpt_ready     (remote_rpt_ready[3]),
    .cfg_valid     (cfg_valid),
    .cfg_seq       (cfg_seq),
    .cfg_first_tag (cfg_first_tag),
    .cfg_roots     (cfg_roots),
    .cfg_win_len   (cfg_win_len),
    .cfg_thr_scale (cfg_thr_scale),
    .cfg_srs_len   (cfg_srs_len),
    .sts_blk_drop  (sts_blk_drop[3]),
    .sts_rpt_drop  (sts_rpt_drop[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (chain[3]),
    .scan_out      (chain[4])
  );

  // Chains 0 to 15 run through the partitions in order. The layout flow
  // stitches the top's own flip-flops onto them and onto 16 and 17.
  assign scan_out = {2'b00, chain[4]};

  // combine
  combine_seq u_combine_seq (
    .scan_en          (scan_en),
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .clk_half         (clk_half),
    .rst_half_n       (rst_half_n),
    .blk_done         (blk_done),
    .blk_slot         (blk_slot),
    .blk_tag          (blk_tag),
    .blk_len          (blk_len),
    .cfg_valid        (cfg_valid),
    .cfg_seq          (cfg_seq),
    .cfg_first_tag    (cfg_first_tag),
    .cfg_srs_keep     (cfg_srs_keep),
    .commit_room      (commit_room),
    .set_ready        (set_ready),
    .cmb_rd_valid     (cmb_rd_valid),
    .cmb_rd_addr      (cmb_rd_addr),
    .cmb_opened       (cmb_opened),
    .cmb_open_tag     (cmb_open_tag),
    .read_strobe      (read_strobe),
    .read_use         (read_use),
    .read_set         (read_set),
    .read_tag         (read_tag),
    .read_ready       (read_ready),
    .handover_flag    (handover_flag),
    .handover_set     (handover_set),
    .handover_tag     (handover_tag),
    .handover_mask    (handover_mask),
    .handover_slot    (handover_slot),
    .handover_keep    (handover_keep),
    .late_blocks      (late_blocks),
    .dropped_occasion (dropped_occasion)
  );

  occ_tracker u_occ_tracker (
    .clk_quarter   (clk_quarter),
    .rst_quarter_n (rst_quarter_n),
    .scan_en       (scan_en),
    .occ_valid     (occ_valid),
    .occ_tag       (occ_tag),
    .occ_slot      (occ_slot),
    .occ_detect    (occ_detect),
    .occ_level0    (occ_level0),
    .occ_level1    (occ_level1),
    .occ_chan0     (occ_chan0),
    .occ_chan1     (occ_chan1),
    .handover_flag (handover_flag),
    .handover_set  (handover_set),
    .handover_tag  (handover_tag),
    .handover_mask (handover_mask),
    .handover_slot (handover_slot),
    .handover_keep (handover_keep),
    .weight_i      (weight_i),
    .weight_q      (weight_q),
    .set_ready     (set_ready)
  );

  combiner u_combiner (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .scan_en     (scan_en),
    .half_phase  (half_phase),
    .cmb_bin0    (cmb_bin0),
    .cmb_bin1    (cmb_bin1),
    .read_strobe (read_strobe),
    .read_use    (read_use),
    .read_set    (read_set),
    .read_ready  (read_ready),
    .weight_i    (weight_i),
    .weight_q    (weight_q),
    .out_valid   (out_valid),
    .out_bin0    (out_bin0),
    .out_bin1    (out_bin1)
  );

  egress u_egress (
    .clk_half   (clk_half),
    .rst_half_n (rst_half_n),
    .out_valid  (out_valid),
    .out_bin0   (out_bin0),
    .out_bin1   (out_bin1),
    .out_tag    (read_tag),
    .east_valid (east_valid),
    .east_bin0  (east_bin0),
    .east_bin1  (east_bin1),
    .east_tag   (east_tag)
  );

  // reports
  rpt_arb u_rpt_arb (
    .scan_en       (scan_en),
    .clk_quarter   (clk_quarter),
    .rst_quarter_n (rst_quarter_n),
    .remote_data   (remote_rpt_data),
    .remote_valid  (remote_rpt_valid),
    .remote_ready  (remote_rpt_ready),
    .rpt_data      (rpt_data),
    .rpt_valid     (rpt_valid),
    .rpt_ready     (rpt_ready)
  );

endmodule
