`timescale 1ps/1ps

module tb_ulc_remote;

  import ulc_remote_tb_pkg::*;

  parameter int CORR_PIPES = 2;
  // 0 runs the real correlator, whose records the model cannot predict
  parameter bit STAND_IN = 1'b1;

  localparam int ROOTS = CORR_PIPES == 2 ? 8 : 4;
  localparam int HALF_CORE_PS = 3846;
  localparam int READOUT_DELAY = 4086;

  // clocks: the divided clocks rise with every second and fourth clk_core edge
  logic clk_core = 1'b0;
  logic clk_half = 1'b0;
  logic clk_quarter = 1'b0;
  int   core_edge = 0;

  initial begin
    forever begin
      #(HALF_CORE_PS);
      core_edge = core_edge + 1;
      clk_core = 1'b1;
      clk_half = core_edge % 2 == 0;
      if (core_edge % 4 == 0) begin
        clk_quarter = 1'b1;
      end else if (core_edge % 4 == 2) begin
        clk_quarter = 1'b0;
      end
      #(HALF_CORE_PS);
      clk_core = 1'b0;
    end
  end

  // device under test
  logic        rst_core_n = 1'b0;
  logic        rst_half_n = 1'b0;
  logic        rst_quarter_n = 1'b0;
  logic [23:0] west_bin0 = 24'd0;
  logic [23:0] west_bin1 = 24'd0;
  logic        west_valid = 1'b0;
  logic [5:0]  west_tag = 6'd0;
  logic        cmb_rd_valid = 1'b0;
  logic [8:0]  cmb_rd_addr = 9'd0;
  logic        cmb_opened = 1'b0;
  logic [4:0]  cmb_open_tag = 5'd0;
  wire  [23:0] cmb_bin0;
  wire  [23:0] cmb_bin1;
  wire         blk_done;
  wire  [1:0]  blk_slot;
  wire  [5:0]  blk_tag;
  wire  [7:0]  blk_len;
  wire         occ_valid;
  wire  [5:0]  occ_tag;
  wire  [1:0]  occ_slot;
  wire  [1:0]  occ_detect;
  wire  [15:0] occ_level0;
  wire  [15:0] occ_level1;
  wire  [31:0] occ_chan0;
  wire  [31:0] occ_chan1;
  wire  [45:0] rpt_data;
  wire         rpt_valid;
  logic        rpt_ready = 1'b1;
  logic        cfg_valid = 1'b0;
  logic        cfg_seq = 1'b0;
  logic [4:0]  cfg_first_tag = 5'd0;
  logic [63:0] cfg_roots = 64'd0;
  logic [4:0]  cfg_win_len = 5'd0;
  logic [15:0] cfg_thr_scale = 16'd0;
  logic [7:0]  cfg_srs_len = 8'd0;
  wire         sts_blk_drop;
  wire         sts_rpt_drop;
  wire  [15:0] scan_out;

  ulc_remote #(
    .CORR_PIPES (CORR_PIPES)
  ) dut (
    .clk_core      (clk_core),
    .clk_half      (clk_half),
    .clk_quarter   (clk_quarter),
    .rst_core_n    (rst_core_n),
    .rst_half_n    (rst_half_n),
    .rst_quarter_n (rst_quarter_n),
    .west_bin0     (west_bin0),
    .west_bin1     (west_bin1),
    .west_valid    (west_valid),
    .west_tag      (west_tag),
    .cmb_rd_valid  (cmb_rd_valid),
    .cmb_rd_addr   (cmb_rd_addr),
    .cmb_opened    (cmb_opened),
    .cmb_open_tag  (cmb_open_tag),
    .cmb_bin0      (cmb_bin0),
    .cmb_bin1      (cmb_bin1),
    .blk_done      (blk_done),
    .blk_slot      (blk_slot),
    .blk_tag       (blk_tag),
    .blk_len       (blk_len),
    .occ_valid     (occ_valid),
    .occ_tag       (occ_tag),
    .occ_slot      (occ_slot),
    .occ_detect    (occ_detect),
    .occ_level0    (occ_level0),
    .occ_level1    (occ_level1),
    .occ_chan0     (occ_chan0),
    .occ_chan1     (occ_chan1),
    .rpt_data      (rpt_data),
    .rpt_valid     (rpt_valid),
    .rpt_ready     (rpt_ready),
    .cfg_valid     (cfg_valid),
    .cfg_seq       (cfg_seq),
    .cfg_first_tag (cfg_first_tag),
    .cfg_roots     (cfg_roots),
    .cfg_win_len   (cfg_win_len),
    .cfg_thr_scale (cfg_thr_scale),
    .cfg_srs_len   (cfg_srs_len),
    .sts_blk_drop  (sts_blk_drop),
    .sts_rpt_drop  (sts_rpt_drop),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // results
  int checks = 0;
  int errors = 0;

  function automatic void check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("FAIL at core edge %0d: %s", core_edge, what);
    end
  endfunction

  // settings as the top loads them
  typedef struct {
    logic [63:0] roots;
    logic [4:0]  win_len;
    logic [15:0] scale;
    logic [7:0]  srs_len;
  } settings_t;

  settings_t loaded;
  logic [4:0] loaded_first;

  task automatic load_commit(input settings_t s, input logic [4:0] first);
    @(posedge clk_core);
    cfg_roots <= s.roots;
    cfg_win_len <= s.win_len;
    cfg_thr_scale <= s.scale;
    cfg_srs_len <= s.srs_len;
    cfg_first_tag <= first;
    @(posedge clk_core);
    cfg_seq <= !cfg_seq;
    cfg_valid <= 1'b1;
  endtask

  // west port plan, one entry per clk_half edge k (core edge 2k)
  typedef struct {
    logic [5:0]  tag;
    logic [23:0] bin0;
    logic [23:0] bin1;
  } west_t;

  west_t west_plan [int];

  function automatic logic [23:0] random_bin();
    logic [11:0] i;
    logic [11:0] q;
    i = 12'($urandom);
    q = 12'($urandom);
    return {i, q};
  endfunction

  // bins of a block spread evenly over span half cycles from first
  function automatic int plan_block(input logic [5:0] tag, input int len, input int first, input int span);
    for (int n = 0; n < len; n++) begin
      automatic int at = len == 1 ? first : first + (n * span) / (len - 1);
      west_plan[at] = '{tag: tag, bin0: random_bin(), bin1: random_bin()};
    end
    return first + span;
  endfunction

  always @(posedge clk_half) begin
    automatic int next = core_edge / 2 + 1;
    if (west_plan.exists(next)) begin
      west_valid <= 1'b1;
      west_tag <= west_plan[next].tag;
      west_bin0 <= west_plan[next].bin0;
      west_bin1 <= west_plan[next].bin1;
      west_plan.delete(next);
    end else begin
      west_valid <= 1'b0;
      west_tag <= 6'($urandom);
      west_bin0 <= 24'($urandom);
      west_bin1 <= 24'($urandom);
    end
  end

  // reference model of the west port rules, on the samples of each clk_half edge
  typedef struct {
    int          t;
    logic [5:0]  tag;
    logic [1:0]  slot;
    int          len;
    logic [23:0] bins0 [$];
    logic [23:0] bins1 [$];
    longint      energy0;
    longint      energy1;
    settings_t   settings;
  } block_t;

  block_t completions [$];
  int     expected_block_drops = 0;
  int     model_k;

  bit        m_open;
  bit        m_armed;
  bit        m_last_low;
  bit        m_sampled;
  bit        m_seq_seen;
  bit        m_pending;
  settings_t m_active;
  bit        m_in_block;
  bit        m_dropped;
  int        m_first;
  int        m_last_reach;
  bit        m_slot_taken [3];
  int        m_slot_free_at [3];
  block_t    m_block;

  task automatic model_reset();
    m_open = 1'b0;
    m_seq_seen = 1'b0;
    m_pending = 1'b0;
    m_armed = 1'b0;
    m_last_low = 1'b0;
    m_sampled = 1'b0;
    m_in_block = 1'b0;
    m_last_reach = -100000;
    for (int s = 0; s < 3; s++) begin
      m_slot_taken[s] = 1'b0;
      m_slot_free_at[s] = 0;
    end
  endtask

  function automatic void model_drop();
    if (!m_dropped) begin
      expected_block_drops++;
      m_dropped = 1'b1;
      m_slot_taken[m_block.slot] = 1'b0;
    end
  endfunction

  function automatic void model_step(input int k, input bit valid, input logic [5:0] tag,
                                     input logic [23:0] bin0, input logic [23:0] bin1);
    bit framing;

    // Every change of cfg_seq is a commit, taken at once when the port opens and otherwise at the
    // first block of its occasion. Each commit of the run names the same occasion as the one that
    // waits, or none waits, so the newest alone is kept, as the replacement rule does. This port is
    // the only remote, so its block of the named occasion comes before the top's number reaches it.
    if (cfg_valid && cfg_seq != m_seq_seen) begin
      m_pending = 1'b1;
    end
    m_seq_seen = cfg_seq;
    if (!m_open && cfg_valid) begin
      m_open = 1'b1;
      m_pending = 1'b0;
      m_active = '{roots: cfg_roots, win_len: cfg_win_len, scale: cfg_thr_scale, srs_len: cfg_srs_len};
    end
    framing = m_open && (m_armed || m_last_low);
    m_armed = framing;
    m_last_low = m_sampled && !valid;
    m_sampled = 1'b1;

    // a block that can no longer end within 768 cycles of its first bin
    if (m_in_block && k - m_first > 768) begin
      model_drop();
    end
    if (!(framing && valid)) begin
      return;
    end

    // a changed tag cuts the block and starts a new one
    if (m_in_block && tag != m_block.tag) begin
      model_drop();
      m_in_block = 1'b0;
    end
    if (!m_in_block) begin
      if (m_pending && tag[4:0] == cfg_first_tag) begin
        m_pending = 1'b0;
        m_active = '{roots: cfg_roots, win_len: cfg_win_len, scale: cfg_thr_scale, srs_len: cfg_srs_len};
      end
      m_block.t = 0;
      m_block.tag = tag;
      m_block.slot = 2'd0;
      m_block.len = tag[5] ? int'(m_active.srs_len) : 139;
      m_block.bins0.delete();
      m_block.bins1.delete();
      m_block.energy0 = 0;
      m_block.energy1 = 0;
      m_block.settings = m_active;
      m_in_block = 1'b1;
      m_first = k;
      m_dropped = 1'b1;
      for (int s = 2; s >= 0; s--) begin
        if (!m_slot_taken[s] && k >= m_slot_free_at[s]) begin
          m_block.slot = 2'(s);
          m_dropped = 1'b0;
        end
      end
      if (m_dropped) begin
        expected_block_drops++;
      end else begin
        m_slot_taken[m_block.slot] = 1'b1;
      end
    end

    m_block.bins0.push_back(bin0);
    m_block.bins1.push_back(bin1);
    m_block.energy0 += longint'($signed(bin0[23:12])) ** 2 + longint'($signed(bin0[11:0])) ** 2;
    m_block.energy1 += longint'($signed(bin1[23:12])) ** 2 + longint'($signed(bin1[11:0])) ** 2;

    // the last bin must come at least 1,024 cycles after the last one of the previous block
    if (m_block.bins0.size() == m_block.len) begin
      if (k - m_last_reach < 1024) begin
        model_drop();
      end
      m_last_reach = k;
      m_in_block = 1'b0;
      if (!m_dropped) begin
        m_slot_taken[m_block.slot] = 1'b0;
        m_slot_free_at[m_block.slot] = k + 2304;
        m_block.t = 2 * k;
        completions.push_back(m_block);
      end
    end
  endfunction

  always @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      model_reset();
    end else begin
      model_step(core_edge / 2, west_valid, west_tag, west_bin0, west_bin1);
    end
  end

  // the model keeps the newest commit alone, which holds while no load leaves an earlier one waiting
  always @(posedge clk_half) begin
    if (rst_half_n && !dut.u_bin_writer.opening_commit && dut.u_bin_writer.kept != 2'd3) begin
      check(dut.u_bin_writer.kept == 2'd0, "a load left an earlier commit waiting, which the model does not keep");
    end
  end

  // expected correlation results of a prach block
  typedef struct {
    logic [5:0]  tag;
    logic [1:0]  slot;
    bit          known;
    logic [1:0]  detect;
    logic [15:0] level0;
    logic [15:0] level1;
    logic [31:0] chan0;
    logic [31:0] chan1;
  } summary_t;

  summary_t    summaries [$];
  logic [45:0] reports [$];
  int          occasion_count = 0;
  int          drop_occasion = -1;
  int          expected_rpt_drops = 0;

  function automatic void expect_occasion(input block_t b);
    summary_t s;
    logic [30:0] best [2];
    logic [31:0] chan [2];

    s.tag = b.tag;
    s.slot = b.slot;
    s.known = b.tag[5] || STAND_IN;
    s.detect = 2'd0;
    if (b.tag[5]) begin
      s.level0 = 16'(b.energy0 >> 15);
      s.level1 = 16'(b.energy1 >> 15);
      s.chan0 = {{4{b.bins0[0][23]}}, b.bins0[0][23:12], {4{b.bins0[0][11]}}, b.bins0[0][11:0]};
      s.chan1 = {{4{b.bins1[0][23]}}, b.bins1[0][23:12], {4{b.bins1[0][11]}}, b.bins1[0][11:0]};
      summaries.push_back(s);
      return;
    end

    occasion_count++;
    if (!STAND_IN) begin
      summaries.push_back(s);
      return;
    end
    for (int a = 0; a < 2; a++) begin
      automatic longint sum = 0;
      automatic longint energy = a == 0 ? b.energy0 : b.energy1;
      automatic logic [30:0] thr = 31'((energy * longint'(b.settings.scale)) >> 16);
      for (int n = 0; n < 139; n++) begin
        sum += bin_weight(a == 0 ? b.bins0[n] : b.bins1[n], n);
      end
      for (int j = 0; j < ROOTS; j++) begin
        for (int w = 0; w < 8; w++) begin
          automatic logic [30:0] p = window_power(sum, b.settings.roots[8*j +: 8], w);
          automatic bit detected = p > thr;
          automatic logic [4:0] offset = p[4:0] & b.settings.win_len;
          if ((j == 0 && w == 0) || p > best[a]) begin
            best[a] = p;
            chan[a] = {window_re(p, j, w), p[30:15]};
          end
          if (detected) begin
            s.detect[a] = 1'b1;
            if (occasion_count != drop_occasion) begin
              reports.push_back({b.tag, 1'(a), 3'(j), 3'(w), offset, p[30:5], 2'b00});
            end
          end
        end
      end
    end
    // a PRACH summary carries no level (specification, Occasion summary)
    s.level0 = 16'd0;
    s.level1 = 16'd0;
    s.chan0 = chan[0];
    s.chan1 = chan[1];
    summaries.push_back(s);
  endfunction

  // completion: blk_done is registered at T + 6
  typedef struct {
    int          start;
    int          len;
    logic [1:0]  slot;
    logic [23:0] bins0 [$];
    logic [23:0] bins1 [$];
  } readout_t;

  readout_t readouts [$];
  int       blk_done_count = 0;
  bit       break_parity = 1'b0;

  always @(posedge clk_core) begin
    if (rst_core_n && blk_done) begin
      blk_done_count++;
      if (completions.size() == 0) begin
        check(1'b0, "blk_done with no block completed in the model");
      end else begin
        automatic block_t b = completions.pop_front();
        check(core_edge - 1 == b.t + 6, $sformatf("blk_done at T + %0d, expected T + 6", core_edge - 1 - b.t));
        check(blk_tag == b.tag, $sformatf("blk_tag %0d, expected %0d", blk_tag, b.tag));
        check(blk_slot == b.slot, $sformatf("blk_slot %0d, expected %0d", blk_slot, b.slot));
        check(blk_len == 8'(b.len), $sformatf("blk_len %0d, expected %0d", blk_len, b.len));
        expect_occasion(b);
        readouts.push_back('{start: b.t + READOUT_DELAY + (break_parity ? 1 : 0), len: b.len, slot: b.slot,
                             bins0: b.bins0, bins1: b.bins1});
      end
    end
  end

  // the combine read of the top: bin n registered at T + 4,086 + 2n, data checked at e + 3
  typedef struct {
    int          due;
    logic [23:0] bin0;
    logic [23:0] bin1;
  } read_check_t;

  read_check_t read_checks [$];
  int          combine_reads = 0;

  always @(posedge clk_core) begin
    if (read_checks.size() != 0 && read_checks[0].due == core_edge) begin
      check(cmb_bin0 == read_checks[0].bin0 && cmb_bin1 == read_checks[0].bin1,
            $sformatf("combine read %h %h, expected %h %h", cmb_bin0, cmb_bin1, read_checks[0].bin0, read_checks[0].bin1));
      void'(read_checks.pop_front());
    end
    cmb_rd_valid <= 1'b0;
    if (readouts.size() != 0) begin
      automatic int n = core_edge - readouts[0].start;
      if (n >= 0 && n % 2 == 0 && n / 2 < readouts[0].len) begin
        cmb_rd_valid <= 1'b1;
        cmb_rd_addr <= 9'(170 * readouts[0].slot + n / 2);
        read_checks.push_back('{due: core_edge + 3, bin0: readouts[0].bins0[n / 2], bin1: readouts[0].bins1[n / 2]});
        combine_reads++;
        if (n / 2 == readouts[0].len - 1) begin
          void'(readouts.pop_front());
        end
      end
    end
  end

  // The top shows the number of each completed block's occasion at T + 9 to T + 12, on core edges of
  // either parity, as it does when this remote opens the occasion. This port is the only remote, so
  // the number never runs ahead of its blocks and the model's adoption at the named number holds.
  int         open_wait = 0;
  logic [4:0] open_number = 5'd0;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      open_wait <= 0;
      cmb_opened <= 1'b0;
    end else if (blk_done) begin
      open_wait <= 3 + $urandom_range(3);
      open_number <= blk_tag[4:0];
    end else if (open_wait > 1) begin
      open_wait <= open_wait - 1;
    end else if (open_wait == 1) begin
      open_wait <= 0;
      cmb_opened <= 1'b1;
      cmb_open_tag <= open_number;
    end
  end

  // summaries, reports and drop pulses
  int block_drop_pulses = 0;
  int rpt_drop_pulses = 0;
  int summary_count = 0;
  int report_count = 0;
  int ready_percent = 100;

  always @(posedge clk_half) begin
    if (rst_half_n && sts_blk_drop) begin
      block_drop_pulses++;
    end
  end

  always @(posedge clk_quarter) begin
    if (rst_quarter_n && sts_rpt_drop) begin
      rpt_drop_pulses++;
    end
    if (rst_quarter_n && occ_valid) begin
      automatic bit found = 1'b0;
      summary_count++;
      for (int i = 0; i < summaries.size(); i++) begin
        if (!found && summaries[i].tag == occ_tag && summaries[i].slot == occ_slot) begin
          found = 1'b1;
          if (summaries[i].known) begin
            check(occ_detect == summaries[i].detect,
                  $sformatf("tag %0d occ_detect %b, expected %b", occ_tag, occ_detect, summaries[i].detect));
            check(occ_level0 == summaries[i].level0 && occ_level1 == summaries[i].level1,
                  $sformatf("tag %0d levels %0d %0d, expected %0d %0d", occ_tag, occ_level0, occ_level1,
                            summaries[i].level0, summaries[i].level1));
            check(occ_chan0 == summaries[i].chan0 && occ_chan1 == summaries[i].chan1,
                  $sformatf("tag %0d chan %h %h, expected %h %h", occ_tag, occ_chan0, occ_chan1,
                            summaries[i].chan0, summaries[i].chan1));
          end
          summaries.delete(i);
        end
      end
      check(found, $sformatf("summary of tag %0d slot %0d not expected", occ_tag, occ_slot));
    end
    if (rst_quarter_n && rpt_valid && rpt_ready) begin
      report_count++;
      if (!STAND_IN) begin
        check(rpt_data[1:0] == 2'b00, "report zero bits");
      end else if (reports.size() == 0) begin
        check(1'b0, $sformatf("report %h not expected", rpt_data));
      end else begin
        automatic logic [45:0] expected = reports.pop_front();
        check(rpt_data == expected, $sformatf("report %h, expected %h", rpt_data, expected));
      end
    end
    rpt_ready <= $urandom_range(99) < ready_percent;
  end

  // a report holds while it waits
  logic [45:0] held_report;
  logic        held_valid = 1'b0;

  always @(posedge clk_quarter) begin
    if (rst_quarter_n && held_valid) begin
      check(rpt_valid && rpt_data == held_report, "report changed while rpt_ready was low");
    end
    held_valid <= rpt_valid && !rpt_ready;
    held_report <= rpt_data;
  end

  // no unknown control output once out of reset
  always @(posedge clk_core) begin
    if (rst_core_n && rst_half_n && rst_quarter_n) begin
      if ($isunknown({blk_done, blk_slot, blk_tag, blk_len, occ_valid, rpt_valid, sts_blk_drop, sts_rpt_drop,
                      scan_out})) begin
        check(1'b0, "unknown control output");
      end
    end
  end

  // clk_core registers read on a divided clock never change on a core edge where clk_half rises
  logic [195:0] crossing_now;
  logic [195:0] crossing_last;
  bit           crossing_ready = 1'b0;

  always @(posedge clk_core) begin
    #1;
    crossing_now = {dut.u_bin_writer.cfg_valid_q, dut.u_bin_writer.cfg_seq_q, dut.u_bin_writer.cfg_first_tag_q,
                    dut.u_bin_writer.cfg_settings_q, dut.u_bin_writer.opened_q, dut.u_bin_writer.open_tag_q,
                    dut.fill_toggle, dut.half_tag0, dut.half_tag1,
                    dut.summary_toggle, dut.summary_tag, dut.summary_slot, dut.summary_detect,
                    dut.summary_chan0, dut.summary_chan1, dut.u_peak_store.drop_toggle};
    if (crossing_ready && rst_core_n && core_edge % 2 == 0) begin
      check(crossing_now === crossing_last, "a clk_core register read on a divided clock changed on a clk_half edge");
    end
    crossing_last = crossing_now;
    crossing_ready = rst_core_n;
  end

  // scenario
  int next_first;
  int last;

  function automatic int half_now();
    return core_edge / 2;
  endfunction

  task automatic wait_half(input int k);
    while (half_now() < k) begin
      @(posedge clk_half);
    end
  endtask

  task automatic reset_all();
    rst_core_n <= 1'b0;
    rst_half_n <= 1'b0;
    rst_quarter_n <= 1'b0;
    cfg_valid <= 1'b0;
    repeat (3) @(posedge clk_quarter);
    @(posedge clk_core);
    rst_core_n <= 1'b1;
    @(posedge clk_quarter);
    rst_half_n <= 1'b1;
    rst_quarter_n <= 1'b1;
  endtask

  // the next block may start no earlier than a few cycles from now
  task automatic rebase();
    if (last + 224 < half_now() + 4) begin
      last = half_now() + 4 - 224;
    end
  endtask

  // occasion numbers run from 1 to 31
  function automatic int step(input int number);
    return number % 31 + 1;
  endfunction

  settings_t base_settings;
  settings_t new_settings;
  settings_t third_settings;

  initial begin
    int first_of_run;
    int tag;

    if ($test$plusargs("break_parity")) begin
      break_parity = 1'b1;
    end
    // the correlator's peaks are far below the stand-in's, so it runs with small scales
    base_settings = '{roots: 64'h0807060504030201, win_len: 5'd31, scale: STAND_IN ? 16'h4000 : 16'h0001,
                      srs_len: 8'd170};
    new_settings = '{roots: 64'h8a1f3c77051d2b11, win_len: 5'd6, scale: STAND_IN ? 16'h2a00 : 16'h0002,
                     srs_len: 8'd100};
    third_settings = '{roots: 64'h0c44215e6a0d3390, win_len: 5'd12, scale: STAND_IN ? 16'h3000 : 16'h0003,
                       srs_len: 8'd77};

    reset_all();
    repeat (10) @(posedge clk_core);
    load_commit(base_settings, 5'd0);
    repeat (20) @(posedge clk_half);

    // blocks at the minimum spacing, spread over the longest span, prach and srs
    $display("phase 1: minimum spacing");
    next_first = half_now() + 40;
    tag = 1;
    last = plan_block(6'(tag), 139, next_first, 768);
    for (int i = 0; i < 7; i++) begin
      tag = step(tag);
      last = plan_block(6'(tag) | (i % 3 == 1 ? 6'd32 : 6'd0), i % 3 == 1 ? 170 : 139, last + 1024 - 768, 768);
    end

    // compact blocks with idle cycles
    for (int i = 0; i < 3; i++) begin
      tag = step(tag);
      last = plan_block(6'(tag), 139, last + 1024 - 200, 200);
    end
    wait_half(last + 100);

    // framing faults
    $display("phase 2: framing faults");
    tag = step(tag);
    last = plan_block(6'(tag), 139, last + 1024 - 150, 150);
    tag = step(tag);
    last = plan_block(6'(tag), 139, last + 1000 - 150, 150);
    tag = step(tag);
    last = plan_block(6'(tag), 139, last + 1024 - 150, 150);
    tag = step(tag);
    last = plan_block(6'(tag), 139, last + 1024 + 600 - 800, 800);
    tag = step(tag);
    last = plan_block(6'(tag), 139, last + 1500 - 300, 300);
    // a tag change cuts a block; the new tag starts a block that ends in time
    tag = step(tag);
    first_of_run = last + 1100 - 400;
    void'(plan_block(6'(tag), 60, first_of_run, 140));
    tag = step(tag);
    last = plan_block(6'(tag), 139, first_of_run + 150, 400);
    // two held slots and one in use: the next first bin finds none
    tag = step(tag);
    last = plan_block(6'(tag), 139, last + 1024 - 300, 300);
    tag = step(tag);
    last = plan_block(6'(tag), 139, last + 1024 - 300, 300);
    tag = step(tag);
    last = plan_block(6'(tag), 139, last + 1, 1100);
    // slot hold: a first bin 2,304 cycles after a last bin finds that slot free, 2,303 cycles after it does not
    tag = step(tag);
    last = plan_block(6'(tag), 139, last + 2400, 300);
    first_of_run = last;
    tag = step(tag);
    last = plan_block(6'(tag), 139, last + 1024 - 300, 300);
    tag = step(tag);
    last = plan_block(6'(tag), 139, first_of_run + 2304, 300);
    tag = step(tag);
    last = plan_block(6'(tag), 139, last + 2303, 300);
    wait_half(last + 100);

    rebase();

    // settings: a commit for a later occasion, then one replaced before its occasion
    $display("phase 3: settings");
    load_commit(new_settings, 5'(step(step(step(tag)))));
    for (int i = 1; i <= 4; i++) begin
      tag = step(tag);
      last = plan_block(6'(tag) | (i == 3 ? 6'd32 : 6'd0), i == 3 ? int'(new_settings.srs_len) : 139,
                        last + 1024 - 300, 300);
      if (i == 2) begin
        wait_half(last - 600);
        load_commit(base_settings, 5'(step(tag)));
        wait_half(last - 400);
        load_commit(new_settings, 5'(step(tag)));
      end
    end
    wait_half(last + 100);
    wait (reports.size() == 0 && summaries.size() == 0);
    wait_half(half_now() + 1500);
    rebase();

    // two commits between adoptions: the first is replaced and never used, the second is taken
    load_commit(base_settings, 5'(step(step(tag))));
    tag = step(tag);
    last = plan_block(6'(tag), 139, last + 1024 - 300, 300);
    wait_half(last - 200);
    load_commit(third_settings, 5'(step(tag)));
    tag = step(tag);
    last = plan_block(6'(tag) | 6'd32, int'(third_settings.srs_len), last + 1024 - 300, 300);
    tag = step(tag);
    last = plan_block(6'(tag), 139, last + 1024 - 300, 300);
    wait_half(last + 100);
    wait (reports.size() == 0 && summaries.size() == 0);
    wait_half(half_now() + 1500);
    rebase();

    // reports held back: the third occasion finds no free half
    $display("phase 4: report drop");
    ready_percent = 0;
    drop_occasion = occasion_count + 3;
    expected_rpt_drops = 1;
    for (int i = 0; i < 3; i++) begin
      tag = step(tag);
      last = plan_block(6'(tag), 139, last + 1024 - 300, 300);
    end
    wait_half(last + 1400);
    ready_percent = 90;
    tag = step(tag);
    last = plan_block(6'(tag), 139, last + 4000, 200);
    wait_half(last + 100);

    rebase();

    // reset in a block without gaps: its bins go on through and after the reset and are discarded
    // until a cycle without a bin, then the next block is taken
    $display("phase 5: reset");
    tag = step(tag);
    first_of_run = last + 2400;
    last = plan_block(6'(tag), 139, first_of_run, 138);
    wait_half(first_of_run + 40);
    check(readouts.size() == 0 && read_checks.size() == 0 && summaries.size() == 0, "traffic left before the reset");
    reset_all();
    completions.delete();
    reports.delete();
    repeat (6) @(posedge clk_core);
    load_commit(base_settings, 5'd0);
    check(half_now() < last - 20, "port opened after the interrupted block");
    tag = step(tag);
    last = plan_block(6'(tag), 139, last + 50, 300);
    tag = step(tag);
    last = plan_block(6'(32 + tag), 170, last + 1024 - 300, 300);
    wait_half(last + 2600);
    repeat (3000) @(posedge clk_core);

    // totals
    check(completions.size() == 0, $sformatf("%0d completions never signalled", completions.size()));
    check(summaries.size() == 0, $sformatf("%0d summaries never sent", summaries.size()));
    check(reports.size() == 0, $sformatf("%0d reports never sent", reports.size()));
    check(block_drop_pulses == expected_block_drops,
          $sformatf("%0d block drop pulses, expected %0d", block_drop_pulses, expected_block_drops));
    check(rpt_drop_pulses == expected_rpt_drops,
          $sformatf("%0d report drop pulses, expected %0d", rpt_drop_pulses, expected_rpt_drops));
    $display("blocks completed %0d, dropped %0d, combine reads %0d, summaries %0d, reports %0d",
             blk_done_count, block_drop_pulses, combine_reads, summary_count, report_count);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "ulc_remote unit test failed");
    end
    $finish;
  end

  initial begin
    #(64'd4000000000);
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", checks - errors, errors + 1);
    $fatal(1, "ulc_remote unit test timed out");
  end

endmodule
