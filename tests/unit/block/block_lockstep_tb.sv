`timescale 1ns/1ps

module block_lockstep_tb;

  localparam int SHOWN = 20;
  localparam int LEAD = 950;
  localparam real PI = 3.14159265358979;

  // shared inputs
  logic        clk_core = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        div_sync = 1'b0;
  logic [23:0] west_bin0 [4];
  logic [23:0] west_bin1 [4];
  logic        west_valid [4];
  logic [5:0]  west_tag [4];
  logic        rpt_ready = 1'b1;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [2:0]  apb_pprot = '0;
  logic [17:0] scan_in = '0;

  // outputs, index 0 of the earlier RTL and 1 of the new
  logic [23:0] east_bin0 [2];
  logic [23:0] east_bin1 [2];
  logic        east_valid [2];
  logic [5:0]  east_tag [2];
  logic [47:0] rpt_data [2];
  logic        rpt_valid [2];
  logic [31:0] apb_prdata [2];
  logic        apb_pready [2];
  logic        apb_pslverr [2];
  logic [17:0] scan_out [2];

  huambo_ulc_a94c277 u_earlier (
    .clk_core    (clk_core),
    .pclk        (pclk),
    .rst_n       (rst_n),
    .presetn     (presetn),
    .div_sync    (div_sync),
    .west0_bin0  (west_bin0[0]),
    .west0_bin1  (west_bin1[0]),
    .west0_valid (west_valid[0]),
    .west0_tag   (west_tag[0]),
    .west1_bin0  (west_bin0[1]),
    .west1_bin1  (west_bin1[1]),
    .west1_valid (west_valid[1]),
    .west1_tag   (west_tag[1]),
    .west2_bin0  (west_bin0[2]),
    .west2_bin1  (west_bin1[2]),
    .west2_valid (west_valid[2]),
    .west2_tag   (west_tag[2]),
    .west3_bin0  (west_bin0[3]),
    .west3_bin1  (west_bin1[3]),
    .west3_valid (west_valid[3]),
    .west3_tag   (west_tag[3]),
    .east_bin0   (east_bin0[0]),
    .east_bin1   (east_bin1[0]),
    .east_valid  (east_valid[0]),
    .east_tag    (east_tag[0]),
    .rpt_data    (rpt_data[0]),
    .rpt_valid   (rpt_valid[0]),
    .rpt_ready   (rpt_ready),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata[0]),
    .apb_pready  (apb_pready[0]),
    .apb_pslverr (apb_pslverr[0]),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (scan_in),
    .scan_out    (scan_out[0])
  );

  huambo_ulc u_new (
    .clk_core    (clk_core),
    .pclk        (pclk),
    .rst_n       (rst_n),
    .presetn     (presetn),
    .div_sync    (div_sync),
    .west0_bin0  (west_bin0[0]),
    .west0_bin1  (west_bin1[0]),
    .west0_valid (west_valid[0]),
    .west0_tag   (west_tag[0]),
    .west1_bin0  (west_bin0[1]),
    .west1_bin1  (west_bin1[1]),
    .west1_valid (west_valid[1]),
    .west1_tag   (west_tag[1]),
    .west2_bin0  (west_bin0[2]),
    .west2_bin1  (west_bin1[2]),
    .west2_valid (west_valid[2]),
    .west2_tag   (west_tag[2]),
    .west3_bin0  (west_bin0[3]),
    .west3_bin1  (west_bin1[3]),
    .west3_valid (west_valid[3]),
    .west3_tag   (west_tag[3]),
    .east_bin0   (east_bin0[1]),
    .east_bin1   (east_bin1[1]),
    .east_valid  (east_valid[1]),
    .east_tag    (east_tag[1]),
    .rpt_data    (rpt_data[1]),
    .rpt_valid   (rpt_valid[1]),
    .rpt_ready   (rpt_ready),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata[1]),
    .apb_pready  (apb_pready[1]),
    .apb_pslverr (apb_pslverr[1]),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (scan_in),
    .scan_out    (scan_out[1])
  );

  // run settings
  int unsigned seed = 1;
  int          run_cycles = 120000;
  int          cycle = 0;
  bit          started = 1'b0;
  bit [63:0]   random_state;

  // counts
  int mismatches = 0;
  int compares = 0;
  int occasions = 0;
  int east_bins = 0;
  int nonzero_bins = 0;
  int reports = 0;
  int summaries = 0;
  int detections = 0;
  int formations = 0;
  int kept_formations = 0;
  int core_resets = 0;
  int apb_resets = 0;
  int syncs = 0;
  int shifting_syncs = 0;
  int blocks = 0;
  int prach_blocks = 0;
  int srs_blocks = 0;
  int corner_blocks = 0;
  int early_ends = 0;
  int tag_changes = 0;
  int long_spans = 0;
  int gap_blocks = 0;
  int close_blocks = 0;
  int late_blocks = 0;
  int close_rounds = 0;
  int transfers = 0;
  int config_writes = 0;
  int refused_writes = 0;
  int commits = 0;
  int stalled_transfers = 0;
  int slverr_count = 0;
  int reads = 0;
  int ready_low_cycles = 0;
  int unknown_edges = 0;
  int blanked_edges = 0;
  int moved_blocks = 0;
  int held_transfers = 0;
  int deferred_resets = 0;

  // staged, committed and adopted settings, as far as the bench follows them
  bit [63:0] staged_roots = 64'h0807060504030201;
  bit [4:0]  staged_window = 5'd31;
  bit [15:0] staged_threshold = 16'h1000;
  bit [7:0]  staged_srs_length = 8'd170;
  bit [63:0] pending_roots = 64'h0807060504030201;
  bit [4:0]  pending_window = 5'd31;
  bit [7:0]  pending_srs_length = 8'd170;
  bit [4:0]  pending_tag = 5'd0;
  bit        pending = 1'b0;
  int        commit_quiet_until = 0;
  int        foreign_until = 0;
  bit        foreign_port [4] = '{4{1'b0}};
  bit        apb_guarded = 1'b0;
  realtime   reset_moved_at = -1.0;
  int        agreeing_edges = 0;
  bit [63:0] roots = 64'h0807060504030201;
  bit [4:0]  window = 5'd31;
  bit [7:0]  srs_length = 8'd170;
  int        round_number = 0;

  // register offsets
  localparam bit [11:0] REGISTERS [19] = '{12'h000, 12'h004, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024,
                                           12'h028, 12'h040, 12'h044, 12'h048, 12'h04C, 12'h050, 12'h054, 12'h058,
                                           12'h05C, 12'h060, 12'h064};
  localparam bit [11:0] SETTINGS [6] = '{12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024};

  // the core reloads the last commit after rst_n, and the ports adopt it at once
  function automatic void reload();
    roots = pending_roots;
    window = pending_window;
    srs_length = pending_srs_length;
    pending = 1'b0;
  endfunction

  // west lanes, one entry for each coming clk_half edge: valid, tag, bin0, bin1
  bit [54:0] lane [4][$];
  int        half_count = 0;
  int        last_quarter_cycle = 0;

  function automatic bit [31:0] draw();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545F4914F6CDD1D) >> 32);
  endfunction

  function automatic int below(int limit);
    return int'(draw() % 32'(limit));
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  function automatic int between(int low, int high);
    return low + below(high - low + 1);
  endfunction

  // bins
  function automatic bit [11:0] saturate12(int value);
    if (value > 2047) return 12'h7FF;
    if (value < -2048) return 12'h800;
    return 12'(value);
  endfunction

  function automatic int noise(int level);
    if (level == 0) return 0;
    return between(-level, level) + between(-level, level);
  endfunction

  function automatic bit [11:0] corner();
    case (below(6))
      0: return 12'h7FF;
      1: return 12'h800;
      2: return 12'h801;
      3: return 12'hFFF;
      4: return 12'h001;
      default: return 12'h000;
    endcase
  endfunction

  // conjugate root and delay ramp, as a preamble with a peak at the delay
  function automatic bit [23:0] preamble_bin(int root, int delay, int n, int amplitude, real phase, int level);
    int triangle = (root * ((n * (n + 1) / 2) % 139)) % 139;
    int ramp = ((((n - 11) % 256 + 256) % 256) * delay) % 256;
    real angle = phase - 2.0 * PI * real'(triangle) / 139.0 - 2.0 * PI * real'(ramp) / 256.0;
    int i = int'($floor(real'(amplitude) * $cos(angle) + 0.5)) + noise(level);
    int q = int'($floor(real'(amplitude) * $sin(angle) + 0.5)) + noise(level);
    return {saturate12(i), saturate12(q)};
  endfunction

  function automatic bit [23:0] srs_bin(int quadrant, int amplitude, real phase, int level);
    real angle = phase + PI / 2.0 * real'(quadrant);
    int i = int'($floor(real'(amplitude) * $cos(angle) + 0.5)) + noise(level);
    int q = int'($floor(real'(amplitude) * $sin(angle) + 0.5)) + noise(level);
    return {saturate12(i), saturate12(q)};
  endfunction

  function automatic int amplitude();
    if (chance(10)) return 2047;
    if (chance(5)) return below(8);
    return between(100, 1600);
  endfunction

  // one round of blocks, one for each port that takes part, all of one tag
  function automatic void plan_round();
    bit        srs = chance(35);
    bit [5:0]  tag;
    int        length;
    int        root;
    int        delay;
    int        round_end = LEAD;
    bit        named = pending && pending_tag == 5'(round_number);
    bit        waiting = pending && !named;
    bit [54:0] planned [4][$];
    int        base [4];
    int        ends [4][$];
    bit        moved;
    int        passes;
    int        block_end [4];
    bit        counted_from [4];

    if (named) begin
      roots = pending_roots;
      window = pending_window;
      srs_length = pending_srs_length;
      pending = 1'b0;
      commit_quiet_until = half_count + round_end + 400;
    end
    tag = {srs, 5'(round_number)};
    round_number = (round_number + 1) % 32;
    length = srs ? (chance(85) || named ? int'(srs_length) : between(1, 170)) : 139;
    if (length < 1) length = 1;
    root = int'(roots[8 * below(4) +: 8]);
    delay = below(8 * (int'(window) + 1));
    if (delay > 255) delay = 255;

    for (int port = 0; port < 4; port++) begin
      bit [23:0] bins0 [$];
      bit [23:0] bins1 [$];
      bit [54:0] entries [$];
      int        style = below(100);
      int        level = chance(30) ? 0 : below(24);
      int        amplitude0 = amplitude();
      int        amplitude1 = chance(80) ? amplitude0 : amplitude();
      real       phase0 = 2.0 * PI * real'(below(256)) / 256.0;
      real       phase1 = chance(50) ? phase0 : 2.0 * PI * real'(below(256)) / 256.0;
      int        sent = length;
      int        fault = below(100);
      int        change_at = -1;
      int        gap_budget = 0;
      int        span;
      int        skew;
      int        start;
      int        cut_end = -1;
      bit        foreign = 1'b0;

      // Every port takes part in the occasion that a commit names, with a
      // whole block of the committed length, so that the top opens it and
      // the earlier design adopts the commit where the new one does, at that
      // occasion and not at the next.
      base[port] = -1;
      counted_from[port] = 1'b0;
      if (!chance(92) && !named) continue;
      if (named) fault = 100;
      blocks++;
      if (srs) srs_blocks++;
      else prach_blocks++;

      // bin values
      for (int n = 0; n < length; n++) begin
        if (style < 6) begin
          bins0.push_back({corner(), corner()});
          bins1.push_back({corner(), corner()});
        end else if (style < 14) begin
          bins0.push_back(24'(draw()));
          bins1.push_back(24'(draw()));
        end else if (srs) begin
          int quadrant = (n == 0) ? 0 : below(4);
          bins0.push_back(srs_bin(quadrant, amplitude0, phase0, level));
          bins1.push_back(srs_bin(quadrant, amplitude1, phase1, level));
        end else begin
          bins0.push_back(preamble_bin(root, delay, n, amplitude0, phase0, level));
          bins1.push_back(preamble_bin(root, delay, n, amplitude1, phase1, level));
        end
      end
      if (style < 6) corner_blocks++;

      // faults
      if (fault < 4 && length > 1) begin
        sent = between(1, length - 1);
        early_ends++;
      end else if (fault < 8 && length > 1) begin
        change_at = between(1, length - 1);
        tag_changes++;
      end else if (fault < 11) begin
        gap_budget = between(770, 880) - length;
        long_spans++;
      end else if (fault < 25) begin
        gap_budget = below(400);
        gap_blocks++;
      end

      // Entries with valid gaps. While a commit waits for a later occasion,
      // a changed tag keeps the occasion number, because a block numbered
      // past the named occasion adopts the commit in the new design only.
      for (int n = 0; n < sent; n++) begin
        bit [5:0] bin_tag = (change_at >= 0 && n >= change_at) ? tag ^ (waiting ? 6'h20 : 6'(1 << below(6))) : tag;
        if (bin_tag != tag && cut_end < 0) cut_end = entries.size() - 1;
        if (bin_tag[4:0] != tag[4:0]) foreign = 1'b1;
        if (n > 0 && gap_budget > 0 && chance(20)) begin
          int gap = between(1, gap_budget < 12 ? gap_budget : 12);
          if (sent < length) gap = 1;
          for (int k = 0; k < gap; k++) entries.push_back('0);
          gap_budget -= gap;
        end
        entries.push_back({1'b1, bin_tag, bins0[n], bins1[n]});
      end
      if (gap_budget > 0 && fault >= 8 && fault < 11) begin
        bit [54:0] last = entries.pop_back();
        for (int k = 0; k < gap_budget; k++) entries.push_back('0);
        entries.push_back(last);
      end

      // end near the round's end, sometimes too late for the matching window
      span = entries.size();
      skew = chance(92) ? below(40) : between(65, 160);
      if (skew >= 65) late_blocks++;
      start = round_end + skew - span + 1;
      base[port] = lane[port].size() > start ? lane[port].size() : start;
      foreach (entries[k]) planned[port].push_back(entries[k]);
      if (cut_end >= 0) ends[port].push_back(cut_end);
      ends[port].push_back(span - 1);

      // A port's previous block is the one that the new design counts from,
      // so no commit is made from a block with another occasion number until
      // the port's next block of a round has ended.
      block_end[port] = span - 1;
      counted_from[port] = foreign_port[port];
      foreign_port[port] = foreign;

      // a short block of another tag right behind, too close to the last
      if (fault >= 25 && fault < 28) begin
        bit [5:0] other = waiting ? {!tag[5], tag[4:0]} : 6'(draw());
        int       count = between(1, 170);
        if (other[4:0] != tag[4:0]) foreign_port[port] = 1'b1;
        repeat (between(1, 300)) planned[port].push_back('0);
        for (int n = 0; n < count; n++) planned[port].push_back({1'b1, other, 24'(draw()), 24'(draw())});
        ends[port].push_back(planned[port].size() - 1);
        close_blocks++;
      end
    end

    // A block that ends 63 to 71 clk_half cycles after another waits for
    // the window to close in the new design and is judged at once in the
    // earlier one, so such blocks move to 72 cycles after, as in the
    // combine sequencer's lockstep bench.
    moved = 1'b1;
    passes = 0;
    while (moved && passes < 100) begin
      moved = 1'b0;
      passes++;
      for (int port = 0; port < 4; port++) begin
        for (int other = 0; other < 4; other++) begin
          if (other == port || base[port] < 0 || base[other] < 0) continue;
          for (int k = 0; k < ends[port].size(); k++) begin
            for (int j = 0; j < ends[other].size(); j++) begin
              automatic int distance = (base[port] + ends[port][k]) - (base[other] + ends[other][j]);
              if (distance > 62 && distance < 72) begin
                base[port] += 72 - distance;
                moved = 1'b1;
                moved_blocks++;
              end
            end
          end
        end
      end
    end

    for (int port = 0; port < 4; port++) begin
      if (base[port] < 0) continue;
      if (counted_from[port] && half_count + base[port] + block_end[port] + 20 > foreign_until) begin
        foreign_until = half_count + base[port] + block_end[port] + 20;
      end
      while (lane[port].size() < base[port]) lane[port].push_back('0);
      for (int k = 0; k < planned[port].size(); k++) lane[port].push_back(planned[port][k]);
    end
  endfunction

  // clocks as the testbench of the block makes them
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", run_cycles));
    random_state = {32'h9E3779B9, seed} ^ 64'hD1B54A32D192ED03;
    if (random_state == 0) random_state = 64'h1;
    for (int port = 0; port < 4; port++) begin
      west_valid[port] = 1'b0;
      west_tag[port] = '0;
      west_bin0[port] = '0;
      west_bin1[port] = '0;
    end
    fork
      forever #3.846 clk_core = ~clk_core;
      forever #10.0 pclk = ~pclk;
    join_none
    started = 1'b1;
  end

  always @(posedge clk_core) cycle <= cycle + 1;

  always @(posedge u_earlier.clk_quarter) last_quarter_cycle = cycle;

  // resets, divider sync, report backpressure and scan inputs, 1 ns after a clk_core edge
  initial begin
    int next_reset;
    int release_cycle;
    int next_sync;
    int ready_until;
    int sync_until;
    bit in_phase;

    wait (started);
    next_reset = between(15000, 30000);
    release_cycle = 40;
    next_sync = between(8000, 40000);
    ready_until = 0;
    sync_until = -1;
    // the first sync starts the dividers from their unknown state
    @(posedge clk_core);
    #1.0;
    div_sync = 1'b1;
    syncs++;
    @(posedge clk_core);
    #1.0;
    div_sync = 1'b0;
    forever begin
      @(posedge clk_core);
      #1.0;
      scan_in = 18'(draw());
      if (sync_until >= 0 && cycle >= sync_until) begin
        div_sync = 1'b0;
        sync_until = -1;
      end

      // The new design sees rst_n two pclk edges later than the earlier one,
      // so rst_n waits while a commit, counter read or STATUS read is under
      // way, whose outcome would differ.
      if (apb_guarded && (!rst_n ? cycle >= release_cycle : cycle >= next_reset)) begin
        deferred_resets++;
      end else if (!rst_n && cycle >= release_cycle) begin
        rst_n = 1'b1;
        reset_moved_at = $realtime;
        reload();
        next_reset = cycle + between(8000, 30000);
        next_sync = cycle + (chance(80) ? between(2, 60) : between(200, 2000));
      end else if (rst_n && cycle >= next_reset) begin
        rst_n = 1'b0;
        reset_moved_at = $realtime;
        core_resets++;
        release_cycle = cycle + (chance(20) ? between(500, 3000) : between(1, 300));
      end

      // the divided domains leave reset only after a sync that follows the release of rst_n
      // A sync off the running phase is given only in the reset, because one in traffic moves the
      // occasions' read parity and stops both blocks on the bin_reader assertion.
      if (sync_until < 0 && ((!rst_n && chance(1)) || cycle >= next_sync)) begin
        in_phase = (cycle + 5 - last_quarter_cycle) % 4 == 0;
        if (!rst_n || in_phase) begin
          div_sync = 1'b1;
          sync_until = cycle + between(1, 3);
          syncs++;
          if (!in_phase) shifting_syncs++;
          next_sync = cycle + between(8000, 40000);
        end
      end

      if (cycle >= ready_until) begin
        rpt_ready = chance(70);
        ready_until = cycle + (rpt_ready ? between(1, 3000) : (chance(80) ? between(1, 40) : between(500, 6000)));
      end
      if (!rpt_ready) ready_low_cycles++;
    end
  end

  // West ports, 1 ns after each clk_half edge. The new design loads the
  // configuration after rst_n a few cycles later and opens its ports later,
  // so the valid is held low until both have loaded it for two clk_half
  // edges.
  always @(posedge u_earlier.clk_half) begin
    #1.0;
    half_count++;
    if (u_earlier.cfg_valid === u_new.cfg_valid) begin
      if (agreeing_edges < 3) agreeing_edges++;
    end else begin
      agreeing_edges = 0;
    end
    for (int port = 0; port < 4; port++) begin
      automatic bit [54:0] entry = '0;
      if (lane[port].size() > 0) entry = lane[port].pop_front();
      if (agreeing_edges < 3 && entry[54]) begin
        entry[54] = 1'b0;
        blanked_edges++;
      end
      west_valid[port] = entry[54];
      if (entry[54]) begin
        west_tag[port] = entry[53:48];
        west_bin0[port] = entry[47:24];
        west_bin1[port] = entry[23:0];
      end else begin
        west_tag[port] = chance(50) ? 6'(draw()) : '0;
        west_bin0[port] = chance(50) ? 24'(draw()) : '0;
        west_bin1[port] = chance(50) ? 24'(draw()) : '0;
      end
    end
  end

  // rounds, mostly at the legal spacing
  initial begin
    int wait_cycles;
    wait (started);
    wait (half_count > 60);
    forever begin
      plan_round();

      // the occasion that a commit names follows at the legal spacing, so
      // that the partitions keep its blocks and the top opens it
      if (pending && pending_tag == 5'(round_number)) begin
        wait_cycles = between(1070, 1160);
      end else if (chance(86)) begin
        wait_cycles = between(1070, 1160);
      end else if (chance(60)) begin
        wait_cycles = between(600, 1023);
        close_rounds++;
      end else begin
        wait_cycles = between(1500, 3500);
      end
      repeat (wait_cycles) @(posedge u_earlier.clk_half);
    end
  end

  // presetn, 1 ns after a pclk edge
  initial begin
    wait (started);
    repeat (4) @(posedge pclk);
    #1.0;
    presetn = 1'b1;
    forever begin
      repeat (between(4000, 12000)) @(posedge pclk);
      #1.0;
      presetn = 1'b0;
      apb_resets++;
      staged_roots = 64'h0807060504030201;
      staged_window = 5'd31;
      staged_srs_length = 8'd170;
      repeat (between(1, 40)) @(posedge pclk);
      #1.0;
      presetn = 1'b1;
    end
  end

  // A commit, a counter read and a STATUS read see the reset view, which
  // the new design takes two pclk edges after the earlier one, and so also
  // its reload after rst_n. Such a transfer starts only while rst_n has not
  // just moved, both blocks show the same view, loaded flag and pending
  // commit, and no reload is under way, and rst_n stays still until it has
  // completed.
  function automatic bit guarded(bit write, bit [11:0] address);
    if (write) return address == 12'h028;
    return address == 12'h004 || address == 12'h060 || address == 12'h064
        || ((address[11:4] == 8'h04 || address[11:4] == 8'h05) && address[1:0] == 2'b00);
  endfunction

  function automatic bit views_agree();
    return u_earlier.datapath_ready_pclk === u_new.datapath_ready_pclk
        && u_earlier.config_loaded === u_new.config_loaded
        && u_earlier.commit_busy === u_new.commit_busy
        && (!rst_n || u_new.config_loaded === 1'b1);
  endfunction

  // APB master, inputs 1 ns after a pclk edge and outputs sampled 1 ns before one

  task automatic transfer(bit write, bit [11:0] address, bit [31:0] data, bit [3:0] strobe,
                          output bit slverr, output bit [31:0] read_data);
    int waits = 0;
    if (guarded(write, address)) begin
      apb_guarded = 1'b1;
      while (reset_moved_at == $realtime || !views_agree()) begin
        apb_guarded = 1'b0;
        held_transfers++;
        #20.0;
        apb_guarded = 1'b1;
      end
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'(draw());
    apb_pstrb = write ? strobe : 4'h0;
    apb_pprot = 3'(draw());
    #20.0;
    apb_penable = 1'b1;
    #18.0;
    while (apb_pready[0] !== 1'b1) begin
      #20.0;
      waits++;
    end
    slverr = apb_pslverr[0];
    read_data = apb_prdata[0];
    #2.0;
    apb_guarded = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pstrb = 4'h0;
    transfers++;
    if (waits > 0) stalled_transfers++;
    if (slverr) slverr_count++;
    if (!write) reads++;
  endtask

  function automatic bit [31:0] config_value(bit [11:0] address, bit legal);
    bit [31:0] value = draw();
    case (address)
      12'h010, 12'h014: begin
        for (int k = 0; k < 4; k++) value[8 * k +: 8] = 8'(between(1, 138));
        if (!legal) value[8 * below(4) +: 8] = chance(50) ? 8'd0 : 8'(between(139, 255));
      end
      12'h018: if (legal && chance(70)) value = 32'(between(3, 31));
      12'h01C: begin
        if (chance(80)) value = 32'(between(16'h0300, 16'h1800));
        else if (chance(50)) value = chance(50) ? 32'h0000 : 32'hFFFF;
      end
      12'h020: value = legal ? (chance(20) ? 32'(between(1, 170)) : (chance(80) ? 32'(between(120, 170)) : 32'd1))
                             : (chance(50) ? 32'd0 : 32'(between(171, 255)));
      12'h024: begin
        if (chance(70)) value = 32'(below(16'h0400));
        else if (chance(50)) value = chance(50) ? 32'h0000 : 32'hFFFF;
      end
      default: ;
    endcase
    return value;
  endfunction

  function automatic void stage(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
    for (int k = 0; k < 4; k++) begin
      if (!strobe[k]) continue;
      case (address)
        12'h010: staged_roots[8 * k +: 8] = data[8 * k +: 8];
        12'h014: staged_roots[32 + 8 * k +: 8] = data[8 * k +: 8];
        12'h018: if (k == 0) staged_window = data[4:0];
        12'h01C: if (k < 2) staged_threshold[8 * k +: 8] = data[8 * k +: 8];
        12'h020: if (k == 0) staged_srs_length = data[7:0];
        default: ;
      endcase
    end
  endfunction

  task automatic configure(bit [11:0] address, bit legal, bit [3:0] strobe);
    bit        slverr;
    bit [31:0] read_data;
    bit [31:0] value = config_value(address, legal);
    transfer(1'b1, address, value, strobe, slverr, read_data);
    config_writes++;
    if (slverr) refused_writes++;
    else stage(address, value, strobe);
  endtask

  // One commit waits at a time, since the earlier design keeps only the
  // newest. A commit while one waits must name the same or an earlier
  // occasion, which replaces it in both. No commit is made while a block
  // with another occasion number is the previous block of a port.
  task automatic commit(int ahead);
    bit        slverr;
    bit [31:0] read_data;
    bit [4:0]  first_tag;
    while (half_count < commit_quiet_until || half_count < foreign_until
           || foreign_port[0] || foreign_port[1] || foreign_port[2] || foreign_port[3]) begin
      @(posedge pclk);
      #1.0;
    end
    first_tag = 5'(round_number + ahead);
    if (pending && 5'(first_tag - 5'(round_number)) > 5'(pending_tag - 5'(round_number))) first_tag = pending_tag;
    transfer(1'b1, 12'h028, {27'(draw()), first_tag}, 4'(draw()), slverr, read_data);
    if (!slverr) begin
      commits++;
      pending = 1'b1;
      pending_tag = first_tag;
      pending_roots = staged_roots;
      pending_window = staged_window;
      pending_srs_length = staged_srs_length;
    end
  endtask

  initial begin
    bit        slverr;
    bit [31:0] read_data;
    wait (started);
    repeat (2) @(posedge pclk);
    #1.0;
    forever begin
      automatic int choice = below(100);
      if (choice < 30) begin
        configure(SETTINGS[below(6)], chance(75), chance(85) ? 4'hF : 4'(draw()));
      end else if (choice < 45) begin
        foreach (SETTINGS[k]) configure(SETTINGS[k], chance(95), 4'hF);
        commit(between(1, 2));
      end else if (choice < 48) begin
        commit(between(1, 12));
      end else if (choice < 90) begin
        transfer(1'b0, chance(90) ? REGISTERS[below(19)] : 12'(draw()), 32'h0, 4'h0, slverr, read_data);
      end else begin
        automatic bit [11:0] address = chance(50) ? REGISTERS[below(2)] : 12'(draw());
        if (address == 12'h028) address = 12'h02C;
        transfer(1'b1, address, draw(), 4'(draw()), slverr, read_data);
      end
      if (chance(5)) repeat (between(1000, 6000)) @(posedge pclk);
      else if (chance(30)) repeat (below(8)) @(posedge pclk);
      else repeat (between(100, 700)) @(posedge pclk);
      #1.0;
    end
  end

  // comparison of every output, shortly after each edge of each clock and again after the inputs move
  function automatic string outputs(int side);
    return $sformatf("east %h %h valid %b tag %h rpt %h valid %b prdata %h pready %b pslverr %b scan_out %h",
      east_bin0[side], east_bin1[side], east_valid[side], east_tag[side], rpt_data[side], rpt_valid[side],
      apb_prdata[side], apb_pready[side], apb_pslverr[side], scan_out[side]);
  endfunction

  function automatic void compare(string clock);
    compares++;
    if (east_bin0[0] !== east_bin0[1] || east_bin1[0] !== east_bin1[1] || east_valid[0] !== east_valid[1]
        || east_tag[0] !== east_tag[1] || rpt_data[0] !== rpt_data[1] || rpt_valid[0] !== rpt_valid[1]
        || apb_prdata[0] !== apb_prdata[1] || apb_pready[0] !== apb_pready[1] || apb_pslverr[0] !== apb_pslverr[1]
        || scan_out[0] !== scan_out[1]) begin
      mismatches++;
      if (mismatches <= SHOWN) begin
        $display("ERROR: %0t ns, clk_core cycle %0d, %s edge: outputs differ", $realtime, cycle, clock);
        $display("  earlier %s", outputs(0));
        $display("  new     %s", outputs(1));
      end
    end
  endfunction

  always @(clk_core) begin
    #0.1;
    compare("clk_core");
    #1.4;
    compare("clk_core");
  end

  always @(pclk) begin
    #0.1;
    compare("pclk");
    #1.4;
    compare("pclk");
  end

  // what the stimulus reached, counted on the earlier RTL
  always @(posedge u_earlier.clk_half) begin
    if (rst_n && $isunknown({east_valid[0], east_bin0[0], east_bin1[0], east_tag[0], rpt_valid[0]})) unknown_edges++;
    if (east_valid[0] === 1'b1) begin
      east_bins++;
      if (east_bin0[0] != 0 || east_bin1[0] != 0) nonzero_bins++;
    end
  end

  logic east_valid_last = 1'b0;
  always @(posedge u_earlier.clk_half) begin
    if (east_valid[0] === 1'b1 && east_valid_last !== 1'b1) occasions++;
    east_valid_last <= east_valid[0];
  end

  always @(posedge u_earlier.clk_quarter) begin
    if (rpt_valid[0] === 1'b1 && rpt_ready === 1'b1) reports++;
    for (int remote = 0; remote < 4; remote++) begin
      if (u_earlier.occ_valid[remote] === 1'b1) begin
        summaries++;
        if (u_earlier.occ_detect[remote] != 2'b00) detections++;
      end
    end
  end

  // FINISH is the sixth state of the weight sequence
  always @(posedge u_earlier.clk_quarter) begin
    if (u_earlier.rst_quarter_n === 1'b1 && u_earlier.u_occ_tracker.phase === 3'd5
        && u_earlier.u_occ_tracker.replaced === 1'b0) begin
      formations++;
      if (u_earlier.u_occ_tracker.weight_i[u_earlier.u_occ_tracker.current] != '0
          || u_earlier.u_occ_tracker.weight_q[u_earlier.u_occ_tracker.current] != '0) kept_formations++;
    end
  end

  // end of the run and its minimums
  function automatic void require(string what, int count, int least, inout int short);
    if (count < least) begin
      $display("ERROR: %s reached %0d, at least %0d wanted", what, count, least);
      short++;
    end
  endfunction

  initial begin
    int short;
    wait (started);
    short = 0;
    wait (cycle >= run_cycles);
    $display("seed %0d, %0d clk_core cycles, %0d comparisons, %0d mismatches", seed, cycle, compares, mismatches);
    $display("west: %0d blocks (%0d PRACH, %0d SRS), %0d of corner values, %0d early ends, %0d tag changes,",
             blocks, prach_blocks, srs_blocks, corner_blocks, early_ends, tag_changes);
    $display("  %0d spans over 768, %0d with gaps, %0d late, %0d close behind, %0d rounds too close",
             long_spans, gap_blocks, late_blocks, close_blocks, close_rounds);
    $display("east: %0d occasions, %0d bins, %0d not zero; weight sets: %0d formed, %0d with a weight that is not zero",
             occasions, east_bins, nonzero_bins, formations, kept_formations);
    $display("partitions: %0d summaries, %0d with a detection; %0d reports", summaries, detections, reports);
    $display("resets: %0d rst_n, %0d presetn; div_sync: %0d, %0d of them off the running phase (in a reset); rpt_ready low %0d cycles",
             core_resets, apb_resets, syncs, shifting_syncs, ready_low_cycles);
    $display("APB: %0d transfers, %0d reads, %0d configuration writes, %0d refused, %0d commits, %0d stalled, %0d with pslverr",
             transfers, reads, config_writes, refused_writes, commits, stalled_transfers, slverr_count);
    $display("kept to agreement: %0d west bins held low after rst_n, %0d blocks moved past a window, %0d pclk cycles of APB held, %0d clk_core cycles of rst_n deferred",
             blanked_edges, moved_blocks, held_transfers, deferred_resets);
    if (unknown_edges > 0) $display("note: %0d clk_half edges with an unknown east or report output while rst_n is high", unknown_edges);
    require("east occasions", occasions, run_cycles / 6000, short);
    require("non-zero east bins", nonzero_bins, run_cycles / 100, short);
    require("PRACH summaries with a detection", detections, run_cycles / 10000, short);
    require("reports", reports, run_cycles / 2000, short);
    require("weight sets with a weight that is not zero", kept_formations, run_cycles / 8000, short);
    require("rst_n resets", core_resets, run_cycles / 60000, short);
    require("presetn resets", apb_resets, run_cycles / 80000, short);
    require("commits", commits, run_cycles / 25000, short);
    require("refused writes", refused_writes, 1, short);
    if (mismatches == 0 && short == 0) $display("PASS block_lockstep_tb: seed %0d, %0d cycles, %0d occasions, %0d reports",
                                               seed, cycle, occasions, reports);
    else $display("FAIL block_lockstep_tb: seed %0d, %0d mismatches, %0d counts short", seed, mismatches, short);
    $finish;
  end

endmodule
