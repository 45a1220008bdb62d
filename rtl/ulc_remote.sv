module ulc_remote #(
  parameter int CORR_PIPES = 1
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

  localparam int PIPE0_MEMS = CORR_PIPES == 2 ? 2 : 4;

  // chains are stitched in the layout flow
  assign scan_out = 16'd0;

  // bin memories
  wire         bin_write_enable;
  wire [8:0]   bin_write_address;
  wire [23:0]  bin_write_data0;
  wire [23:0]  bin_write_data1;
  wire         bins0_read_enable;
  wire [8:0]   bins0_read_address;
  wire [23:0]  bins0_read_data;
  wire         bins1_read_enable;
  wire [8:0]   bins1_read_address;
  wire [23:0]  bins1_read_data;

  ulc_ram_512x32 #(
    .READ_BITS (24)
  ) u_bins0 (
    .write_clk     (clk_half),
    .write_enable  (bin_write_enable),
    .write_address (bin_write_address),
    .write_data    ({8'd0, bin_write_data0}),
    .read_clk      (clk_core),
    .read_enable   (bins0_read_enable),
    .read_address  (bins0_read_address),
    .read_data     (bins0_read_data)
  );

  ulc_ram_512x32 #(
    .READ_BITS (24)
  ) u_bins1 (
    .write_clk     (clk_half),
    .write_enable  (bin_write_enable),
    .write_address (bin_write_address),
    .write_data    ({8'd0, bin_write_data1}),
    .read_clk      (clk_core),
    .read_enable   (bins1_read_enable),
    .read_address  (bins1_read_address),
    .read_data     (bins1_read_data)
  );

  // bin writer
  wire         head_select;
  wire [263:0] head_bins0;
  wire [263:0] head_bins1;
  wire         done_toggle;
  wire [5:0]   done_tag;
  wire [1:0]   done_slot;
  wire [7:0]   done_len;
  wire         done_head;
  wire [63:0]  done_roots;
  wire [4:0]   done_win_len;
  wire [30:0]  done_energy0;
  wire [30:0]  done_energy1;
  wire [30:0]  done_thr0;
  wire [30:0]  done_thr1;
  wire [23:0]  done_first0;
  wire [23:0]  done_first1;

  bin_writer u_bin_writer (
    .clk_half          (clk_half),
    .rst_half_n        (rst_half_n),
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .scan_en           (scan_en),
    .west_bin0         (west_bin0),
    .west_bin1         (west_bin1),
    .west_valid        (west_valid),
    .west_tag          (west_tag),
    .cfg_valid         (cfg_valid),
    .cfg_seq           (cfg_seq),
    .cfg_first_tag     (cfg_first_tag),
    .cfg_roots         (cfg_roots),
    .cfg_win_len       (cfg_win_len),
    .cfg_thr_scale     (cfg_thr_scale),
    .cfg_srs_len       (cfg_srs_len),
    .cmb_opened        (cmb_opened),
    .cmb_open_tag      (cmb_open_tag),
    .bin_write_enable  (bin_write_enable),
    .bin_write_address (bin_write_address),
    .bin_write_data0   (bin_write_data0),
    .bin_write_data1   (bin_write_data1),
    .head_select       (head_select),
    .head_bins0        (head_bins0),
    .head_bins1        (head_bins1),
    .done_toggle       (done_toggle),
    .done_tag          (done_tag),
    .done_slot         (done_slot),
    .done_len          (done_len),
    .done_head         (done_head),
    .done_roots        (done_roots),
    .done_win_len      (done_win_len),
    .done_energy0      (done_energy0),
    .done_energy1      (done_energy1),
    .done_thr0         (done_thr0),
    .done_thr1         (done_thr1),
    .done_first0       (done_first0),
    .done_first1       (done_first1),
    .sts_blk_drop      (sts_blk_drop)
  );

  // correlation schedule
  wire                         alloc_request;
  wire [5:0]                   alloc_tag;
  wire                         alloc_half;
  wire                         alloc_free;
  wire [5:0]                   occasion_tag0;
  wire [5:0]                   occasion_tag1;
  wire [1:0]                   occasion_slot0;
  wire [1:0]                   occasion_slot1;
  wire [CORR_PIPES-1:0]        pipe_clock_enable;
  wire [CORR_PIPES-1:0]        pipe_final;
  wire [CORR_PIPES-1:0]        frame_start;
  wire [CORR_PIPES*8-1:0]      frame_root;
  wire [CORR_PIPES*5-1:0]      frame_win_len;
  wire [CORR_PIPES*31-1:0]     frame_thr;
  wire [CORR_PIPES*8-1:0]      frame_ctx;
  wire [CORR_PIPES*9-1:0]      frame_base;
  wire [CORR_PIPES*264-1:0]    frame_head_bins;
  wire [CORR_PIPES-1:0]        frame_antenna;

  corr_sched #(
    .PIPES (CORR_PIPES)
  ) u_corr_sched (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .done_toggle       (done_toggle),
    .done_tag          (done_tag),
    .done_slot         (done_slot),
    .done_len          (done_len),
    .done_head         (done_head),
    .done_roots        (done_roots),
    .done_win_len      (done_win_len),
    .done_thr0         (done_thr0),
    .done_thr1         (done_thr1),
    .head_select       (head_select),
    .head_bins0        (head_bins0),
    .head_bins1        (head_bins1),
    .blk_done          (blk_done),
    .blk_slot          (blk_slot),
    .blk_tag           (blk_tag),
    .blk_len           (blk_len),
    .alloc_request     (alloc_request),
    .alloc_tag         (alloc_tag),
    .alloc_half        (alloc_half),
    .alloc_free        (alloc_free),
    .occasion_tag0     (occasion_tag0),
    .occasion_tag1     (occasion_tag1),
    .occasion_slot0    (occasion_slot0),
    .occasion_slot1    (occasion_slot1),
    .pipe_clock_enable (pipe_clock_enable),
    .pipe_final        (pipe_final),
    .frame_start       (frame_start),
    .frame_root        (frame_root),
    .frame_win_len     (frame_win_len),
    .frame_thr         (frame_thr),
    .frame_ctx         (frame_ctx),
    .frame_base        (frame_base),
    .frame_head_bins   (frame_head_bins),
    .frame_antenna     (frame_antenna)
  );

  // correlator pipelines and their delay-line memories
  wire [CORR_PIPES-1:0]    pipe_clk;
  wire [CORR_PIPES-1:0]    pipe_rd_en;
  wire [CORR_PIPES*9-1:0]  pipe_rd_addr;
  wire [CORR_PIPES*24-1:0] pipe_rd_data;
  wire [CORR_PIPES-1:0]    win_valid;
  wire [CORR_PIPES*8-1:0]  win_ctx;
  wire [CORR_PIPES*3-1:0]  win_index;
  wire [CORR_PIPES*5-1:0]  win_offset;
  wire [CORR_PIPES*31-1:0] win_power;
  wire [CORR_PIPES*16-1:0] win_re;
  wire [CORR_PIPES*16-1:0] win_im;
  wire [CORR_PIPES-1:0]    win_detect;
  wire [3:0]               fft_clk;
  wire [3:0]               fft_write_enable;
  wire [31:0]              fft_write_address;
  wire [127:0]             fft_write_data;
  wire [3:0]               fft_read_enable;
  wire [31:0]              fft_read_address;
  wire [127:0]             fft_read_data;

  ulc_clock_gate u_pipe_gate0 (
    .clk         (clk_core),
    .enable      (pipe_clock_enable[0]),
    .test_enable (scan_en),
    .gclk        (pipe_clk[0])
  );

  corr_pipe #(
    .MEMS (PIPE0_MEMS)
  ) u_pipe0 (
    .clk           (pipe_clk[0]),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .frame_start   (frame_start[0]),
    .frame_root    (frame_root[7:0]),
    .frame_win_len (frame_win_len[4:0]),
    .frame_thr     (frame_thr[30:0]),
    .frame_ctx     (frame_ctx[7:0]),
    .frame_base    (frame_base[8:0]),
    .head_bins     (frame_head_bins[263:0]),
    .bin_rd_en     (pipe_rd_en[0]),
    .bin_rd_addr   (pipe_rd_addr[8:0]),
    .bin_rd_data   (pipe_rd_data[23:0]),
    .dl_wr_en      (fft_write_enable[PIPE0_MEMS-1:0]),
    .dl_wr_addr    (fft_write_address[PIPE0_MEMS*8-1:0]),
    .dl_wr_data    (fft_write_data[PIPE0_MEMS*32-1:0]),
    .dl_rd_en      (fft_read_enable[PIPE0_MEMS-1:0]),
    .dl_rd_addr    (fft_read_address[PIPE0_MEMS*8-1:0]),
    .dl_rd_data    (fft_read_data[PIPE0_MEMS*32-1:0]),
    .win_valid     (win_valid[0]),
    .win_ctx       (win_ctx[7:0]),
    .win_index     (win_index[2:0]),
    .win_offset    (win_offset[4:0]),
    .win_power     (win_power[30:0]),
    .win_re        (win_re[15:0]),
    .win_im        (win_im[15:0]),
    .win_detect    (win_detect[0])
  );

  if (CORR_PIPES == 2) begin : g_pipe1
    ulc_clock_gate u_pipe_gate1 (
      .clk         (clk_core),
      .enable      (pipe_clock_enable[1]),
      .test_enable (scan_en),
      .gclk        (pipe_clk[1])
    );

    corr_pipe #(
      .MEMS (2)
    ) u_pipe1 (
      .clk           (pipe_clk[1]),
      .rst_n         (rst_core_n),
      .scan_en       (scan_en),
      .frame_start   (frame_start[1]),
      .frame_root    (frame_root[15:8]),
      .frame_win_len (frame_win_len[9:5]),
      .frame_thr     (frame_thr[61:31]),
      .frame_ctx     (frame_ctx[15:8]),
      .frame_base    (frame_base[17:9]),
      .head_bins     (frame_head_bins[527:264]),
      .bin_rd_en     (pipe_rd_en[1]),
      .bin_rd_addr   (pipe_rd_addr[17:9]),
      .bin_rd_data   (pipe_rd_data[47:24]),
      .dl_wr_en      (fft_write_enable[3:2]),
      .dl_wr_addr    (fft_write_address[31:16]),
      .dl_wr_data    (fft_write_data[127:64]),
      .dl_rd_en      (fft_read_enable[3:2]),
      .dl_rd_addr    (fft_read_address[31:16]),
      .dl_rd_data    (fft_read_data[127:64]),
      .win_valid     (win_valid[1]),
      .win_ctx       (win_ctx[15:8]),
      .win_index     (win_index[5:3]),
      .win_offset    (win_offset[9:5]),
      .win_power     (win_power[61:31]),
      .win_re        (win_re[31:16]),
      .win_im        (win_im[31:16]),
      .win_detect    (win_detect[1])
    );

    assign fft_clk = {pipe_clk[1], pipe_clk[1], pipe_clk[0], pipe_clk[0]};
  end else begin : g_one_pipe
    assign fft_clk = {4{pipe_clk[0]}};
  end

  // the delay lines run on their pipeline's clock
  ulc_ram_256x32 u_fft0 (
    .write_clk     (fft_clk[0]),
    .write_enable  (fft_write_enable[0]),
    .write_address (fft_write_address[7:0]),
    .write_data    (fft_write_data[31:0]),
    .read_clk      (fft_clk[0]),
    .read_enable   (fft_read_enable[0]),
    .read_address  (fft_read_address[7:0]),
    .read_data     (fft_read_data[31:0])
  );

  ulc_ram_256x32 u_fft1 (
    .write_clk     (fft_clk[1]),
    .write_enable  (fft_write_enable[1]),
    .write_address (fft_write_address[15:8]),
    .write_data    (fft_write_data[63:32]),
    .read_clk      (fft_clk[1]),
    .read_enable   (fft_read_enable[1]),
    .read_address  (fft_read_address[15:8]),
    .read_data     (fft_read_data[63:32])
  );

  ulc_ram_256x32 u_fft2 (
    .write_clk     (fft_clk[2]),
    .write_enable  (fft_write_enable[2]),
    .write_address (fft_write_address[23:16]),
    .write_data    (fft_write_data[95:64]),
    .read_clk      (fft_clk[2]),
    .read_enable   (fft_read_enable[2]),
    .read_address  (fft_read_address[23:16]),
    .read_data     (fft_read_data[95:64])
  );

  ulc_ram_256x32 u_fft3 (
    .write_clk     (fft_clk[3]),
    .write_enable  (fft_write_enable[3]),
    .write_address (fft_write_address[31:24]),
    .write_data    (fft_write_data[127:96]),
    .read_clk      (fft_clk[3]),
    .read_enable   (fft_read_enable[3]),
    .read_address  (fft_read_address[31:24]),
    .read_data     (fft_read_data[127:96])
  );

  // bin memory read ports
  bin_reader #(
    .PIPES (CORR_PIPES)
  ) u_bin_reader (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .cmb_rd_valid       (cmb_rd_valid),
    .cmb_rd_addr        (cmb_rd_addr),
    .cmb_bin0           (cmb_bin0),
    .cmb_bin1           (cmb_bin1),
    .pipe_rd_en         (pipe_rd_en),
    .pipe_rd_addr       (pipe_rd_addr),
    .frame_antenna      (frame_antenna),
    .pipe_rd_data       (pipe_rd_data),
    .bins0_read_enable  (bins0_read_enable),
    .bins0_read_address (bins0_read_address),
    .bins0_read_data    (bins0_read_data),
    .bins1_read_enable  (bins1_read_enable),
    .bins1_read_address (bins1_read_address),
    .bins1_read_data    (bins1_read_data)
  );

  // peak memory
  wire        peak_write_enable;
  wire [7:0]  peak_write_address;
  wire [31:0] peak_write_data;
  wire        peak_read_enable;
  wire [7:0]  peak_read_address;
  wire [31:0] peak_read_data;
  wire [1:0]  fill_toggle;
  wire [1:0]  read_toggle;
  wire [5:0]  half_tag0;
  wire [5:0]  half_tag1;
  wire        summary_toggle;
  wire [5:0]  summary_tag;
  wire [1:0]  summary_slot;
  wire [1:0]  summary_detect;
  wire [31:0] summary_chan0;
  wire [31:0] summary_chan1;

  ulc_ram_256x32 u_peaks (
    .write_clk     (clk_core),
    .write_enable  (peak_write_enable),
    .write_address (peak_write_address),
    .write_data    (peak_write_data),
    .read_clk      (clk_quarter),
    .read_enable   (peak_read_enable),
    .read_address  (peak_read_address),
    .read_data     (peak_read_data)
  );

  peak_store #(
    .PIPES (CORR_PIPES)
  ) u_peak_store (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .scan_en            (scan_en),
    .clk_quarter        (clk_quarter),
    .rst_quarter_n      (rst_quarter_n),
    .alloc_request      (alloc_request),
    .alloc_tag          (alloc_tag),
    .alloc_half         (alloc_half),
    .alloc_free         (alloc_free),
    .occasion_tag0      (occasion_tag0),
    .occasion_tag1      (occasion_tag1),
    .occasion_slot0     (occasion_slot0),
    .occasion_slot1     (occasion_slot1),
    .win_valid          (win_valid),
    .win_ctx            (win_ctx),
    .win_index          (win_index),
    .win_offset         (win_offset),
    .win_power          (win_power),
    .win_re             (win_re),
    .win_im             (win_im),
    .win_detect         (win_detect),
    .pipe_final         (pipe_final),
    .peak_write_enable  (peak_write_enable),
    .peak_write_address (peak_write_address),
    .peak_write_data    (peak_write_data),
    .fill_toggle        (fill_toggle),
    .read_toggle        (read_toggle),
    .half_tag0          (half_tag0),
    .half_tag1          (half_tag1),
    .summary_toggle     (summary_toggle),
    .summary_tag        (summary_tag),
    .summary_slot       (summary_slot),
    .summary_detect     (summary_detect),
    .summary_chan0      (summary_chan0),
    .summary_chan1      (summary_chan1),
    .sts_rpt_drop       (sts_rpt_drop)
  );

  report_reader #(
    .PIPES (CORR_PIPES)
  ) u_report_reader (
    .clk_quarter       (clk_quarter),
    .rst_quarter_n     (rst_quarter_n),
    .scan_en           (scan_en),
    .fill_toggle       (fill_toggle),
    .half_tag0         (half_tag0),
    .half_tag1         (half_tag1),
    .read_toggle       (read_toggle),
    .peak_read_enable  (peak_read_enable),
    .peak_read_address (peak_read_address),
    .peak_read_data    (peak_read_data),
    .rpt_data          (rpt_data),
    .rpt_valid         (rpt_valid),
    .rpt_ready         (rpt_ready)
  );

  occ_summary u_occ_summary (
    .clk_quarter    (clk_quarter),
    .rst_quarter_n  (rst_quarter_n),
    .scan_en        (scan_en),
    .summary_toggle (summary_toggle),
    .summary_tag    (summary_tag),
    .summary_slot   (summary_slot),
    .summary_detect (summary_detect),
    .summary_chan0  (summary_chan0),
    .summary_chan1  (summary_chan1),
    .done_toggle    (done_toggle),
    .done_tag       (done_tag),
    .done_slot      (done_slot),
    .done_energy0   (done_energy0),
    .done_energy1   (done_energy1),
    .done_first0    (done_first0),
    .done_first1    (done_first1),
    .occ_valid      (occ_valid),
    .occ_tag        (occ_tag),
    .occ_slot       (occ_slot),
    .occ_detect     (occ_detect),
    .occ_level0     (occ_level0),
    .occ_level1     (occ_level1),
    .occ_chan0      (occ_chan0),
    .occ_chan1      (occ_chan1)
  );

endmodule
