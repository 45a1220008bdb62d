`timescale 1ns/1ps

module config_lockstep_tb;

  int cycles_to_run = 400000;
  int seed = 1;
  int unsigned random_state = 1;

  logic        pclk = 1'b0;
  logic        clk_core = 1'b0;
  logic        clk_quarter = 1'b0;
  logic        rst_pclk_n = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_quarter_n = 1'b0;
  wire         datapath_ready_pclk;
  logic        commit_start = 1'b0;
  logic [4:0]  commit_first_tag = '0;
  logic [63:0] roots = '0;
  logic [4:0]  window = '0;
  logic [15:0] threshold = '0;
  logic [7:0]  srs_length = '0;
  logic [15:0] srs_keep = '0;
  logic [3:0][45:0] remote_data = '0;
  logic [3:0]  remote_valid = '0;
  logic        rpt_ready = 1'b0;
  logic        load_room = 1'b1;

  wire         old_busy;
  wire         old_loaded;
  wire         old_cfg_valid;
  wire         old_cfg_seq;
  wire [4:0]   old_first_tag;
  wire [63:0]  old_roots;
  wire [4:0]   old_win_len;
  wire [15:0]  old_thr_scale;
  wire [7:0]   old_srs_len;
  wire [15:0]  old_srs_keep;
  wire         new_busy;
  wire         new_loaded;
  wire         new_cfg_valid;
  wire         new_cfg_seq;
  wire [4:0]   new_first_tag;
  wire [63:0]  new_roots;
  wire [4:0]   new_win_len;
  wire [15:0]  new_thr_scale;
  wire [7:0]   new_srs_len;
  wire [15:0]  new_srs_keep;
  wire [3:0]   old_remote_ready;
  wire [47:0]  old_rpt_data;
  wire         old_rpt_valid;
  wire [3:0]   new_remote_ready;
  wire [47:0]  new_rpt_data;
  wire         new_rpt_valid;

  int  errors = 0;
  int  compares = 0;
  int  loads = 0;
  int  reports = 0;
  int  core_resets = 0;
  logic seq_before = 1'b0;
  bit   comparing = 1'b1;
  bit   directed = 1'b0;

  cfg_cdc_a94c277 u_old_cdc (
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
    .commit_busy         (old_busy),
    .config_loaded       (old_loaded),
    .clk_core            (clk_core),
    .rst_core_n          (rst_core_n),
    .cfg_valid           (old_cfg_valid),
    .cfg_seq             (old_cfg_seq),
    .cfg_first_tag       (old_first_tag),
    .cfg_roots           (old_roots),
    .cfg_win_len         (old_win_len),
    .cfg_thr_scale       (old_thr_scale),
    .cfg_srs_len         (old_srs_len),
    .cfg_srs_keep        (old_srs_keep)
  );

  cfg_cdc u_new_cdc (
    .scan_en             (1'b0),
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
    .commit_busy         (new_busy),
    .config_loaded       (new_loaded),
    .clk_core            (clk_core),
    .rst_core_n          (rst_core_n),
    .cfg_valid           (new_cfg_valid),
    .cfg_seq             (new_cfg_seq),
    .cfg_first_tag       (new_first_tag),
    .cfg_roots           (new_roots),
    .cfg_win_len         (new_win_len),
    .cfg_thr_scale       (new_thr_scale),
    .cfg_srs_len         (new_srs_len),
    .cfg_srs_keep        (new_srs_keep),
    .load_room           (load_room)
  );

  rpt_arb_a94c277 u_old_arb (
    .clk_quarter   (clk_quarter),
    .rst_quarter_n (rst_quarter_n),
    .remote_data   (remote_data),
    .remote_valid  (remote_valid),
    .remote_ready  (old_remote_ready),
    .rpt_data      (old_rpt_data),
    .rpt_valid     (old_rpt_valid),
    .rpt_ready     (rpt_ready)
  );

  rpt_arb u_new_arb (
    .scan_en       (1'b0),
    .clk_quarter   (clk_quarter),
    .rst_quarter_n (rst_quarter_n),
    .remote_data   (remote_data),
    .remote_valid  (remote_valid),
    .remote_ready  (new_remote_ready),
    .rpt_data      (new_rpt_data),
    .rpt_valid     (new_rpt_valid),
    .rpt_ready     (rpt_ready)
  );

  // the pin clocks are asynchronous to each other
  // one random stream for every process, so that the seed moves them all
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  always #10 pclk = !pclk;
  always #3.846 clk_core = !clk_core;
  always #15.384 clk_quarter = !clk_quarter;

  // The pclk view of the core reset, built as in the clock and reset unit:
  // cleared at once, and seen by the commit logic through two more stages
  // without reset. It therefore falls on the second pclk edge after the core
  // reset, together with the loaded flag's own synchronizer, and the two
  // loaded flags agree. The view can also drop alone, and view_hold keeps
  // it high for the check of the held flag.
  logic [1:0] view_stage = '0;
  logic [1:0] ready_stage = '0;
  logic       view_drop = 1'b0;
  logic       view_hold = 1'b0;

  always @(posedge pclk or negedge rst_core_n) begin
    if (!rst_core_n) view_stage <= '0;
    else view_stage <= {view_stage[0], 1'b1};
  end

  always @(posedge pclk) ready_stage <= {ready_stage[0], view_stage[1]};

  assign datapath_ready_pclk = (ready_stage[1] || view_hold) && !view_drop;

  task automatic check(string name, logic [299:0] earlier, logic [299:0] now);
    if (!comparing) return;
    compares++;
    if (earlier !== now) begin
      errors++;
      if (errors < 20) $display("ERROR: %0t: %s earlier %h, new %h", $time, name, earlier, now);
    end
  endtask

  always @(negedge pclk) begin
    check("pclk ports", {old_busy, old_loaded}, {new_busy, new_loaded});
  end

  always @(negedge clk_core) begin
    check("core ports", {old_cfg_valid, old_cfg_seq, old_first_tag, old_roots, old_win_len, old_thr_scale, old_srs_len, old_srs_keep},
      {new_cfg_valid, new_cfg_seq, new_first_tag, new_roots, new_win_len, new_thr_scale, new_srs_len, new_srs_keep});
    if (old_cfg_seq !== seq_before) loads++;
    seq_before = old_cfg_seq;
  end

  always @(negedge clk_quarter) begin
    check("report ports", {old_remote_ready, old_rpt_data, old_rpt_valid}, {new_remote_ready, new_rpt_data, new_rpt_valid});
    if (old_rpt_valid && rpt_ready) reports++;
  end

  // APB side: new data every cycle, commits and the datapath going away
  always @(negedge pclk) begin
    commit_first_tag = 5'(next_random());
    roots = {next_random(), next_random()};
    window = 5'(next_random());
    threshold = 16'(next_random());
    srs_length = 8'(next_random());
    srs_keep = 16'(next_random());
    commit_start = next_random() % 40 == 0 && !old_busy && !directed;
    if (next_random() % 500 == 0 && !directed) view_drop = !view_drop;
    if (next_random() % 3000 == 0 && !directed) begin
      rst_pclk_n = 1'b0;
    end else if (!rst_pclk_n && next_random() % 3 == 0) begin
      rst_pclk_n = 1'b1;
    end
  end

  always @(negedge clk_core) begin
    if (directed) begin
    end else if (next_random() % 8000 == 0) begin
      rst_core_n = 1'b0;
      core_resets++;
    end else if (!rst_core_n && next_random() % 4 == 0) begin
      rst_core_n = 1'b1;
    end
  end

  // report side: remotes hold their report until it is taken
  always @(negedge clk_quarter) begin
    for (int remote = 0; remote < 4; remote++) begin
      if (old_remote_ready[remote] || !remote_valid[remote]) begin
        remote_valid[remote] = next_random() % 3 == 0;
        remote_data[remote] = {next_random(), next_random()};
      end
    end
    rpt_ready = next_random() % 4 != 0;
    if (next_random() % 5000 == 0) begin
      rst_quarter_n = 1'b0;
    end else if (!rst_quarter_n && next_random() % 3 == 0) begin
      rst_quarter_n = 1'b1;
    end
  end

  // a commit of known values from the APB side, held one pclk cycle
  task automatic directed_commit(logic [4:0] first_tag, logic [63:0] value);
    @(negedge pclk);
    #1;
    commit_first_tag = first_tag;
    roots = value;
    window = 5'd3;
    threshold = 16'h0123;
    srs_length = 8'd77;
    srs_keep = 16'h0456;
    commit_start = 1'b1;
  endtask

  // the commit's request is acknowledged within 40 pclk cycles
  task automatic wait_acknowledged(string text);
    int waited = 0;
    @(negedge pclk);
    while (new_busy === 1'b1 && waited < 40) begin
      @(negedge pclk);
      waited++;
    end
    if (new_busy !== 1'b0) begin
      errors++;
      $display("ERROR check room: %s, busy %b after %0d pclk cycles", text, new_busy, waited);
    end
    repeat (4) @(negedge pclk);
  endtask

  // While load_room is low the core acknowledges a commit without loading
  // it, and it loads the next one once load_room is high again.
  task automatic room();
    logic        seq_kept;
    logic [4:0]  tag_kept;
    logic [63:0] roots_kept;
    directed = 1'b1;
    comparing = 1'b0;
    @(negedge pclk);
    view_drop = 1'b0;
    rst_pclk_n = 1'b1;
    rst_core_n = 1'b1;
    repeat (40) @(negedge pclk);
    if (new_cfg_valid !== 1'b1 || new_busy !== 1'b0) begin
      errors++;
      $display("ERROR check room: valid %b and busy %b before the first commit", new_cfg_valid, new_busy);
    end

    load_room = 1'b0;
    seq_kept = new_cfg_seq;
    tag_kept = new_first_tag;
    roots_kept = new_roots;
    directed_commit(5'd21, 64'h0102_0304_0506_0708);
    wait_acknowledged("a commit that finds no room is not acknowledged");
    if (new_cfg_seq !== seq_kept || new_first_tag !== tag_kept || new_roots !== roots_kept) begin
      errors++;
      $display("ERROR check room: a commit that finds no room was loaded, cfg_seq %b, first tag %0d", new_cfg_seq, new_first_tag);
    end

    load_room = 1'b1;
    directed_commit(5'd22, 64'h1112_1314_1516_1718);
    wait_acknowledged("a commit with room is not acknowledged");
    if (new_cfg_seq === seq_kept || new_first_tag !== 5'd22 || new_roots !== 64'h1112_1314_1516_1718
        || new_srs_keep !== 16'h0456) begin
      errors++;
      $display("ERROR check room: a commit with room was not loaded, cfg_seq %b, first tag %0d", new_cfg_seq, new_first_tag);
    end
    $display("room: a commit acknowledged without a load while load_room is low, and the next one loaded");
  endtask

  // A core reset that the loaded flag's synchronizer sees before the view
  // of it. The earlier copy drops the flag on the second pclk edge and asks
  // for a reload, while the new one holds the flag, asks for nothing, and
  // drops it when the view falls. This is the one difference expected.
  task automatic held_flag();
    bit old_dropped = 1'b0;
    bit old_asked = 1'b0;
    directed = 1'b1;
    @(negedge pclk);
    view_drop = 1'b0;
    rst_pclk_n = 1'b1;
    rst_core_n = 1'b1;
    repeat (40) @(negedge pclk);
    comparing = 1'b0;
    if (new_loaded !== 1'b1 || new_busy !== 1'b0 || old_loaded !== 1'b1 || old_busy !== 1'b0) begin
      errors++;
      $display("ERROR: held flag: not loaded and idle before the core reset");
    end
    view_hold = 1'b1;
    rst_core_n = 1'b0;
    repeat (8) begin
      @(negedge pclk);
      if (new_loaded !== 1'b1 || new_busy !== 1'b0) begin
        errors++;
        $display("ERROR: %0t: held flag: loaded %b and busy %b while the view is high", $time, new_loaded, new_busy);
      end
      if (old_loaded === 1'b0) old_dropped = 1'b1;
      if (old_busy === 1'b1) old_asked = 1'b1;
    end
    if (!old_dropped || !old_asked) begin
      errors++;
      $display("ERROR: held flag: the earlier copy kept its flag, so the case does not arise");
    end
    view_hold = 1'b0;
    @(negedge pclk);
    if (new_loaded !== 1'b0) begin
      errors++;
      $display("ERROR: held flag: loaded %b after the view fell", new_loaded);
    end
    $display("held flag: checked over 8 pclk edges of core reset and the fall of the view");
  endtask

  initial begin
    if ($value$plusargs("cycles=%d", cycles_to_run)) begin end
    if ($value$plusargs("seed=%d", seed)) begin end
    random_state = 32'(seed) * 32'd2654435761 + 32'd1;
    #100;
    rst_pclk_n = 1'b1;
    rst_core_n = 1'b1;
    rst_quarter_n = 1'b1;
    repeat (cycles_to_run) @(negedge clk_core);
    $display("%0d port samples compared, %0d loads, %0d reports, %0d core resets", compares, loads, reports, core_resets);
    if (loads < 100 || reports < 1000 || core_resets < 10) begin
      errors++;
      $display("ERROR: too few loads, reports or core resets");
    end
    room();
    held_flag();
    if (errors == 0) begin
      $display("PASS config_lockstep_tb");
    end else begin
      $display("FAIL config_lockstep_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
