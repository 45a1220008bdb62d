module crg (
  input  logic clk_core,
  input  logic pclk,
  input  logic rst_n,
  input  logic presetn,
  input  logic div_sync,
  input  logic test_mode,
  output logic clk_half,
  output logic clk_quarter,
  output logic rst_core_n,
  output logic rst_half_n,
  output logic rst_quarter_n,
  output logic rst_pclk_n,
  output logic datapath_ready_pclk,
  output logic half_phase,
  output logic quarter_phase
);

  logic       half_div;
  logic       quarter_div;
  logic       half_copy;
  logic       quarter_copy;
  logic       sync_sample;
  logic       sync_last;
  logic       restart;
  logic [1:0] restart_count;
  logic       lock;
  logic       divided_release;
  logic       datapath_view_n;
  logic       datapath_sync_reset_n;

  // div_sync is timed on clk_core, so it needs no synchronizer
  always_ff @(posedge clk_core) begin
    sync_sample <= div_sync;
    sync_last <= sync_sample;
  end

  assign restart = sync_sample & ~sync_last;

  always_ff @(posedge clk_core) begin
    if (restart) begin
      restart_count <= 2'd3;
    end else if (restart_count != 2'd0) begin
      restart_count <= restart_count - 2'd1;
    end
  end

  // dividers
  // No reset, so that rst_n never moves the phase. A restart lets each high
  // phase run its normal length and holds both clocks low until the fourth
  // edge after the sample. From the in-phase state this is the normal
  // sequence, so a sync that finds the dividers in phase changes nothing.
  always_ff @(posedge clk_core) begin
    if (restart) begin
      half_div <= 1'b0;
      quarter_div <= quarter_div & half_div;
    end else if (restart_count == 2'd3) begin
      half_div <= quarter_div;
      quarter_div <= 1'b0;
    end else if (restart_count == 2'd2) begin
      half_div <= 1'b0;
      quarter_div <= 1'b0;
    end else if (restart_count == 2'd1) begin
      half_div <= 1'b1;
      quarter_div <= 1'b1;
    end else begin
      half_div <= ~half_div;
      quarter_div <= quarter_div ^ ~half_div;
    end
  end

  // Logic that needs the phase reads these copies rather than the dividers,
  // whose flops are clocked ahead of the tree. They run the same sequence
  // and agree with the dividers once the first restart has run.
  always_ff @(posedge clk_core) begin
    if (restart) begin
      half_copy <= 1'b0;
      quarter_copy <= quarter_copy & half_copy;
    end else if (restart_count == 2'd3) begin
      half_copy <= quarter_copy;
      quarter_copy <= 1'b0;
    end else if (restart_count == 2'd2) begin
      half_copy <= 1'b0;
      quarter_copy <= 1'b0;
    end else if (restart_count == 2'd1) begin
      half_copy <= 1'b1;
      quarter_copy <= 1'b1;
    end else begin
      half_copy <= ~half_copy;
      quarter_copy <= quarter_copy ^ ~half_copy;
    end
  end

  ulc_clock_mux u_half_mux (
    .clk_func  (half_div),
    .clk_test  (clk_core),
    .test_mode (test_mode),
    .clk_out   (clk_half)
  );

  ulc_clock_mux u_quarter_mux (
    .clk_func  (quarter_div),
    .clk_test  (clk_core),
    .test_mode (test_mode),
    .clk_out   (clk_quarter)
  );

  // first clk_core cycle of each divided cycle, for counting their pulses
  assign half_phase = half_copy;
  assign quarter_phase = quarter_copy & half_copy;

  // core reset
  ulc_reset_sync #(
    .STAGES (2)
  ) u_core_sync (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .d          (1'b1),
    .test_mode  (test_mode),
    .rst_sync_n (rst_core_n)
  );

  // divided resets
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      lock <= 1'b0;
    end else if (restart_count == 2'd1) begin
      lock <= 1'b1;
    end
  end

  // Set one core edge before a common rising edge, so that the single
  // stage in each divided domain releases on that edge.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      divided_release <= 1'b0;
    end else if (lock && restart_count == 2'd0 && !quarter_copy && half_copy) begin
      divided_release <= 1'b1;
    end
  end

  // The divided stages are cleared by the core reset rather than the pin.
  // A simulation that starts with rst_n low then clears them before the
  // divided clocks first run, and their release is a timed path.
  ulc_reset_sync #(
    .STAGES (1)
  ) u_half_sync (
    .clk        (clk_half),
    .rst_n      (rst_core_n),
    .d          (divided_release),
    .test_mode  (test_mode),
    .rst_sync_n (rst_half_n)
  );

  ulc_reset_sync #(
    .STAGES (1)
  ) u_quarter_sync (
    .clk        (clk_quarter),
    .rst_n      (rst_core_n),
    .d          (divided_release),
    .test_mode  (test_mode),
    .rst_sync_n (rst_quarter_n)
  );

  // pclk resets
  ulc_reset_sync #(
    .STAGES (2)
  ) u_pclk_sync (
    .clk        (pclk),
    .rst_n      (presetn),
    .d          (1'b1),
    .test_mode  (test_mode),
    .rst_sync_n (rst_pclk_n)
  );

  // The view is cleared by rst_n at any time, so that a short pulse is
  // never missed, and its fall reaches the pclk logic only through a
  // synchronizer. presetn leaves both alone. The synchronizer is reset only
  // in the shift mode, where it follows the pin as the others do.
  ulc_reset_sync #(
    .STAGES (2)
  ) u_datapath_view (
    .clk        (pclk),
    .rst_n      (rst_n),
    .d          (1'b1),
    .test_mode  (test_mode),
    .rst_sync_n (datapath_view_n)
  );

  assign datapath_sync_reset_n = rst_n | !test_mode;

  ulc_reset_sync #(
    .STAGES (2)
  ) u_datapath_sync (
    .clk        (pclk),
    .rst_n      (datapath_sync_reset_n),
    .d          (datapath_view_n),
    .test_mode  (test_mode),
    .rst_sync_n (datapath_ready_pclk)
  );

endmodule
