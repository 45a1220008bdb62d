module cfg_cdc (
  input  logic        scan_en,
  input  logic        pclk,
  input  logic        rst_pclk_n,
  input  logic        datapath_ready_pclk,
  input  logic        commit_start,
  input  logic [4:0]  commit_first_tag,
  input  logic [63:0] roots,
  input  logic [4:0]  window,
  input  logic [15:0] threshold,
  input  logic [7:0]  srs_length,
  input  logic [15:0] srs_keep,
  output logic        commit_busy,
  output logic        config_loaded,
  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        cfg_valid,
  output logic        cfg_seq,
  output logic [4:0]  cfg_first_tag,
  output logic [63:0] cfg_roots,
  output logic [4:0]  cfg_win_len,
  output logic [15:0] cfg_thr_scale,
  output logic [7:0]  cfg_srs_len,
  output logic [15:0] cfg_srs_keep,
  input  logic        load_room
);

  localparam logic [63:0] DEFAULT_ROOTS = 64'h0807_0605_0403_0201;
  localparam logic [4:0]  DEFAULT_WINDOW = 5'h1F;
  localparam logic [15:0] DEFAULT_THRESHOLD = 16'h1000;
  localparam logic [7:0]  DEFAULT_SRS_LENGTH = 8'hAA;
  localparam logic [15:0] DEFAULT_SRS_KEEP = 16'h0100;

  logic        request;
  logic        request_due;
  logic        has_commit;
  logic        ack_pclk;
  logic        reload_wanted;
  logic        loaded_seen;
  logic        loaded_hold;
  logic        held_defaults;
  logic [63:0] held_roots;
  logic [4:0]  held_window;
  logic [15:0] held_threshold;
  logic [7:0]  held_srs_length;
  logic [15:0] held_srs_keep;
  logic [4:0]  held_first_tag;
  logic        request_core;
  logic        ack;
  logic        load;
  logic        held_clk;
  logic        load_clk;

  // held commit
  // Never reset and written only while no request is up, so that a load
  // in the core always finds one whole commit.
  ulc_clock_gate u_held_gate (
    .clk         (pclk),
    .enable      (commit_start),
    .test_enable (scan_en),
    .gclk        (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_roots <= roots;
    held_window <= window;
    held_threshold <= threshold;
    held_srs_length <= srs_length;
    held_srs_keep <= srs_keep;
    held_first_tag <= commit_first_tag;
  end

  always_ff @(posedge pclk) begin
    if (commit_start) begin
      held_defaults <= 1'b0;
    end else if (reload_wanted) begin
      held_defaults <= !has_commit;
    end
  end

  // request
  ulc_sync u_ack_sync (
    .clk   (pclk),
    .rst_n (rst_pclk_n),
    .d     (ack),
    .q     (ack_pclk)
  );

  // The loaded flag is synchronized under the datapath's reset, so that
  // presetn alone never shows the core as unloaded and starts a reload.
  // It is held until the datapath view falls, because the fall of
  // cfg_valid crosses in a synchronizer of its own and could come first.
  ulc_sync u_loaded_sync (
    .clk   (pclk),
    .rst_n (datapath_ready_pclk),
    .d     (cfg_valid),
    .q     (loaded_seen)
  );

  always_ff @(posedge pclk or negedge datapath_ready_pclk) begin
    if (!datapath_ready_pclk) begin
      loaded_hold <= 1'b0;
    end else if (loaded_seen) begin
      loaded_hold <= 1'b1;
    end
  end

  assign config_loaded = loaded_seen || loaded_hold;

  assign reload_wanted = datapath_ready_pclk && !config_loaded && !request && !request_due && !ack_pclk;

  always_ff @(posedge pclk or negedge rst_pclk_n) begin
    if (!rst_pclk_n) begin
      has_commit <= 1'b0;
    end else if (commit_start) begin
      has_commit <= 1'b1;
    end
  end

  // the held data stands a pclk cycle before the request rises
  always_ff @(posedge pclk or negedge rst_pclk_n) begin
    if (!rst_pclk_n) begin
      request_due <= 1'b0;
      request <= 1'b0;
    end else begin
      if (commit_start || reload_wanted) begin
        request_due <= 1'b1;
      end else if (request_due && !request && !ack_pclk) begin
        request_due <= 1'b0;
      end
      if (request_due && !request && !ack_pclk) begin
        request <= 1'b1;
      end else if (request && ack_pclk) begin
        request <= 1'b0;
      end
    end
  end

  assign commit_busy = request || request_due;

  // core copy
  ulc_sync u_request_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (request),
    .q     (request_core)
  );

  // A commit that finds three waiting is acknowledged without a load, so that no level ever has to
  // drop a waiting commit that a partition may already use.
  assign load = request_core && !ack && load_room;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ack <= 1'b0;
    end else begin
      ack <= request_core;
    end
  end

  ulc_clock_gate u_load_gate (
    .clk         (clk_core),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (load_clk)
  );

  always_ff @(posedge load_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_valid <= 1'b0;
      cfg_seq <= 1'b0;
      cfg_first_tag <= 5'd0;
      cfg_roots <= DEFAULT_ROOTS;
      cfg_win_len <= DEFAULT_WINDOW;
      cfg_thr_scale <= DEFAULT_THRESHOLD;
      cfg_srs_len <= DEFAULT_SRS_LENGTH;
      cfg_srs_keep <= DEFAULT_SRS_KEEP;
    end else begin
      cfg_valid <= 1'b1;
      cfg_seq <= !cfg_seq;
      if (held_defaults) begin
        cfg_first_tag <= 5'd0;
        cfg_roots <= DEFAULT_ROOTS;
        cfg_win_len <= DEFAULT_WINDOW;
        cfg_thr_scale <= DEFAULT_THRESHOLD;
        cfg_srs_len <= DEFAULT_SRS_LENGTH;
        cfg_srs_keep <= DEFAULT_SRS_KEEP;
      end else begin
        cfg_first_tag <= held_first_tag;
        cfg_roots <= held_roots;
        cfg_win_len <= held_window;
        cfg_thr_scale <= held_threshold;
        cfg_srs_len <= held_srs_length;
        cfg_srs_keep <= held_srs_keep;
      end
    end
  end

endmodule
