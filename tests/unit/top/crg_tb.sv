`timescale 1ns/1ps

module crg_tb;

  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic div_sync = 1'b0;
  logic test_mode = 1'b0;
  wire  clk_half;
  wire  clk_quarter;
  wire  rst_core_n;
  wire  rst_half_n;
  wire  rst_quarter_n;
  wire  rst_pclk_n;
  wire  datapath_ready_pclk;
  wire  half_phase;
  wire  quarter_phase;

  int   errors = 0;
  int   edge_count = 0;
  logic half_level [$];
  logic quarter_level [$];
  logic half_reset [$];
  logic quarter_reset [$];
  logic core_reset [$];
  logic release_flag [$];
  logic half_mark [$];
  logic quarter_mark [$];
  int   sync_edges [$];

  crg dut (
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

  always #5 clk_core = !clk_core;
  always #10 pclk = !pclk;

  // levels after each core edge; div_sync changes on falling edges
  always @(posedge clk_core) begin
    if (div_sync) begin
      sync_edges.push_back(edge_count);
    end
    #1;
    half_level.push_back(clk_half);
    quarter_level.push_back(clk_quarter);
    half_reset.push_back(rst_half_n);
    quarter_reset.push_back(rst_quarter_n);
    core_reset.push_back(rst_core_n);
    release_flag.push_back(dut.divided_release);
    half_mark.push_back(half_phase);
    quarter_mark.push_back(quarter_phase);
    edge_count++;
  end

  function automatic void fail(string text);
    errors++;
    $display("ERROR: %s", text);
  endfunction

  function automatic bit rises(logic level [$], int index);
    return index > 0 && level[index] === 1'b1 && level[index - 1] === 1'b0;
  endfunction

  task automatic pulse_sync(int cycles);
    @(negedge clk_core);
    div_sync = 1'b1;
    repeat (cycles) @(negedge clk_core);
    div_sync = 1'b0;
  endtask

  // Every high phase has its normal length, and no low phase is shorter
  // than normal, from edge first to edge last.
  task automatic check_shapes(int first, int last, string name);
    int half_run = 0;
    int quarter_run = 0;
    bit half_seen = 1'b0;
    bit quarter_seen = 1'b0;
    for (int index = first + 1; index <= last; index++) begin
      if (half_level[index] !== half_level[index - 1]) begin
        if (half_seen && half_level[index - 1] === 1'b1 && half_run != 1) fail($sformatf("%s: clk_half high for %0d cycles before edge %0d", name, half_run, index));
        if (half_seen && half_level[index - 1] === 1'b0 && half_run < 1) fail($sformatf("%s: clk_half low for %0d cycles before edge %0d", name, half_run, index));
        half_seen = 1'b1;
        half_run = 1;
      end else begin
        half_run++;
      end
      if (quarter_level[index] !== quarter_level[index - 1]) begin
        if (quarter_seen && quarter_level[index - 1] === 1'b1 && quarter_run != 2) fail($sformatf("%s: clk_quarter high for %0d cycles before edge %0d", name, quarter_run, index));
        if (quarter_seen && quarter_level[index - 1] === 1'b0 && quarter_run < 2) fail($sformatf("%s: clk_quarter low for %0d cycles before edge %0d", name, quarter_run, index));
        quarter_seen = 1'b1;
        quarter_run = 1;
      end else begin
        quarter_run++;
      end
    end
  endtask

  // after the sample at edge s both rise at s + 4, s + 8, ... and clk_half
  // also at s + 6, s + 10, ...
  task automatic check_phase(int s, int last, string name);
    for (int index = s + 4; index <= last; index++) begin
      bit expect_half = (index - s) % 2 == 0;
      bit expect_quarter = (index - s) % 4 == 0;
      if (rises(half_level, index) != expect_half) fail($sformatf("%s: clk_half rise %0b at edge %0d, sample at %0d", name, rises(half_level, index), index, s));
      if (rises(quarter_level, index) != expect_quarter) fail($sformatf("%s: clk_quarter rise %0b at edge %0d, sample at %0d", name, rises(quarter_level, index), index, s));
    end
  endtask

  // The phase outputs come from copies of the dividers and must mark the
  // core cycle that begins with each rising edge of their clock.
  task automatic check_marks(int first, int last);
    for (int index = first; index <= last; index++) begin
      if (half_mark[index] !== rises(half_level, index)) fail($sformatf("half_phase %b at edge %0d", half_mark[index], index));
      if (quarter_mark[index] !== rises(quarter_level, index)) fail($sformatf("quarter_phase %b at edge %0d", quarter_mark[index], index));
    end
  endtask

  // Counted pclk edges of the synchronized view after each rst_n edge in the
  // functional mode: it shows the fall on the second edge and the rise on
  // the fourth.
  int view_checks = 0;
  bit short_pulse = 1'b0;

  always @(negedge rst_n) begin
    if (!test_mode && !short_pulse && $time > 0) begin
      #0.5;
      if (datapath_ready_pclk !== 1'b1) fail("synchronized view fell before a pclk edge");
      @(posedge pclk);
      #0.5;
      if (datapath_ready_pclk !== 1'b1) fail("synchronized view fell on the first pclk edge after rst_n fell");
      @(posedge pclk);
      #0.5;
      if (datapath_ready_pclk !== 1'b0) fail("synchronized view not low on the second pclk edge after rst_n fell");
      view_checks++;
    end
  end

  always @(posedge rst_n) begin
    if (!test_mode && !short_pulse && $time > 0) begin
      for (int count = 1; count <= 4; count++) begin
        @(posedge pclk);
        #0.5;
        if (datapath_ready_pclk !== 1'(count >= 4)) fail($sformatf("synchronized view %b on pclk edge %0d after rst_n rose", datapath_ready_pclk, count));
      end
      view_checks++;
    end
  end

  initial begin
    int s;
    int first;
    int release_edge;

    // Power-up with both resets low from the start and an unknown divider
    // phase. No reset pin has an edge here, and every reset must still be
    // asserted before the divided clocks run. A two-state simulator starts
    // the stages at random values and can miss this.
    repeat (3) @(negedge clk_core);
    if (rst_core_n !== 1'b0 || rst_half_n !== 1'b0 || rst_quarter_n !== 1'b0) fail("a datapath reset is not asserted at power-up");
    if (rst_pclk_n !== 1'b0) fail("a pclk reset is not asserted at power-up");
    repeat (3) @(negedge clk_core);

    // The view's synchronizer has no reset, so it shows the reset only after
    // the view itself has passed two pclk edges. Three have passed here, the
    // first of which clears the view when rst_n has had no edge.
    if (datapath_ready_pclk !== 1'b0) fail("synchronized view of the datapath reset not asserted after three pclk edges at power-up");
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (9) @(negedge clk_core);
    if (rst_half_n !== 1'b0 || rst_quarter_n !== 1'b0) fail("divided resets released before any div_sync");
    if (rst_core_n !== 1'b1) fail("core reset not released");

    // first sync, then one for each phase of the running dividers
    for (int offset = 0; offset < 8; offset++) begin
      repeat (offset + 3) @(negedge clk_core);
      first = edge_count;
      pulse_sync(1);
      repeat (14) @(negedge clk_core);
      s = sync_edges[$];
      check_phase(s, edge_count - 1, $sformatf("sync %0d", offset));
      if (offset > 0) check_shapes(first - 4, edge_count - 1, $sformatf("sync %0d", offset));
    end

    // a sync in phase changes nothing
    @(posedge clk_core);
    while (!(rises(quarter_level, edge_count - 1))) @(posedge clk_core);
    first = edge_count - 1;
    @(negedge clk_core);
    @(negedge clk_core);
    @(negedge clk_core);
    div_sync = 1'b1;
    @(negedge clk_core);
    div_sync = 1'b0;
    repeat (16) @(negedge clk_core);
    s = sync_edges[$];
    if ((s - first) % 4 != 0) fail($sformatf("in-phase sync sampled at %0d, clocks rose at %0d", s, first));
    for (int index = first; index < edge_count; index++) begin
      if (half_level[index] !== 1'((index - first + 1) % 2)) fail($sformatf("in-phase sync moved clk_half at edge %0d", index));
      if (quarter_level[index] !== 1'((index - first) % 4 < 2)) fail($sformatf("in-phase sync moved clk_quarter at edge %0d", index));
    end

    // a long div_sync acts once, at its first sample
    repeat (3) @(negedge clk_core);
    first = edge_count;
    pulse_sync(6);
    repeat (12) @(negedge clk_core);
    s = sync_edges[sync_edges.size() - 6];
    check_phase(s, edge_count - 1, "long sync");
    check_shapes(first - 4, edge_count - 1, "long sync");

    // the divided domains leave reset together on a common rising edge
    if (rst_half_n !== 1'b1 || rst_quarter_n !== 1'b1) fail("divided resets not released after div_sync");
    release_edge = -1;
    for (int index = 1; index < edge_count; index++) begin
      if (half_reset[index] === 1'b1 && half_reset[index - 1] === 1'b0 && release_edge < 0) release_edge = index;
      if (half_reset[index] !== quarter_reset[index]) fail($sformatf("divided resets differ at edge %0d", index));
    end
    if (release_edge < 0 || !rises(half_level, release_edge) || !rises(quarter_level, release_edge)) begin
      fail($sformatf("divided resets released at edge %0d, not on a common rising edge", release_edge));
    end
    if (release_edge <= sync_edges[0] + 4) fail("divided resets released before the first sync took effect");

    // The release flag is a clk_core register read by the divided domains.
    // It must change one core edge before the common edge, never on a
    // divided clock edge, or the divided stages would take it a cycle late
    // in silicon, which a zero-delay simulation does not show.
    if (release_edge > 0 && (release_flag[release_edge - 1] !== 1'b1 || release_flag[release_edge - 2] !== 1'b0)) begin
      fail("the release flag does not rise one core edge before the release");
    end

    // rst_n alone: asserted at once, dividers keep their phase, and the
    // divided domains wait for a new div_sync
    first = edge_count;
    #2;
    rst_n = 1'b0;
    #1;
    if (rst_core_n !== 1'b0 || rst_half_n !== 1'b0 || rst_quarter_n !== 1'b0) fail("rst_n not asserted asynchronously");
    if (rst_pclk_n !== 1'b1) fail("pclk reset follows rst_n");
    repeat (5) @(negedge clk_core);
    pulse_sync(1);
    repeat (3) @(negedge clk_core);

    // rst_n rises 3 ns after a core edge, so never on a pclk edge
    #3;
    rst_n = 1'b1;
    repeat (20) @(negedge clk_core);
    check_phase(sync_edges[$], edge_count - 1, "sync during rst_n");
    if (rst_core_n !== 1'b1) fail("core reset not released after rst_n");
    if (rst_half_n !== 1'b0) fail("divided resets released by a div_sync that came during rst_n");
    if (datapath_ready_pclk !== 1'b1) fail("pclk view of the datapath reset not released");
    for (int index = edge_count - 8; index < edge_count; index++) begin
      if (core_reset[index] === 1'b1 && core_reset[index - 1] === 1'b0 && index - first < 8) fail("core reset released too early");
    end
    pulse_sync(1);
    repeat (12) @(negedge clk_core);
    if (rst_half_n !== 1'b1 || rst_quarter_n !== 1'b1) fail("divided resets not released after a div_sync");

    // presetn alone
    #3;
    presetn = 1'b0;
    #1;
    if (rst_pclk_n !== 1'b0) fail("presetn not asserted asynchronously");
    if (rst_core_n !== 1'b1 || rst_half_n !== 1'b1) fail("presetn reached the datapath");
    if (datapath_ready_pclk !== 1'b1) fail("presetn reached the synchronized view of the datapath reset");
    repeat (2) @(negedge pclk);
    presetn = 1'b1;
    @(posedge pclk);
    #1;
    if (rst_pclk_n !== 1'b0) fail("pclk reset released before its second edge");
    @(posedge pclk);
    #1;
    if (rst_pclk_n !== 1'b1) fail("pclk reset not released on its second edge");

    check_marks(sync_edges[0] + 4, edge_count - 1);

    // A pulse of rst_n that ends before the next pclk edge clears the view
    // at once, so the synchronized view still shows it on the second edge.
    short_pulse = 1'b1;
    @(posedge pclk);
    #5;
    rst_n = 1'b0;
    #3;
    rst_n = 1'b1;
    for (int count = 1; count <= 4; count++) begin
      @(posedge pclk);
      #0.5;
      if (datapath_ready_pclk !== 1'(count == 1 || count == 4)) fail($sformatf("short rst_n pulse: synchronized view %b on pclk edge %0d", datapath_ready_pclk, count));
    end
    short_pulse = 1'b0;

    // shift mode: clocks are clk_core and resets follow their pins
    test_mode = 1'b1;
    #1;
    if (clk_half !== clk_core || clk_quarter !== clk_core) fail("test mode does not pass clk_core");
    rst_n = 1'b0;
    presetn = 1'b0;
    #1;
    if (rst_core_n || rst_half_n || rst_quarter_n || rst_pclk_n || datapath_ready_pclk) fail("test mode: a reset is not low with its pin");
    rst_n = 1'b1;
    presetn = 1'b1;
    #1;
    if (!rst_core_n || !rst_half_n || !rst_quarter_n || !rst_pclk_n || !datapath_ready_pclk) fail("test mode: a reset does not follow its pin");

    // each pin alone, with pclk running
    @(posedge pclk);
    #3;
    rst_n = 1'b0;
    #1;
    if (datapath_ready_pclk !== 1'b0 || rst_pclk_n !== 1'b1) fail("test mode: the synchronized view does not follow rst_n alone");
    repeat (2) @(posedge pclk);
    #1;
    if (datapath_ready_pclk !== 1'b0) fail("test mode: the synchronized view left the reset while rst_n is low");
    rst_n = 1'b1;
    #1;
    if (datapath_ready_pclk !== 1'b1) fail("test mode: the synchronized view does not follow the rise of rst_n");
    presetn = 1'b0;
    #1;
    if (datapath_ready_pclk !== 1'b1 || rst_pclk_n !== 1'b0) fail("test mode: presetn reached the synchronized view");
    presetn = 1'b1;
    #1;

    if (view_checks != 3) fail($sformatf("%0d of 3 edges of rst_n had their pclk edges counted", view_checks));
    if (errors == 0) begin
      $display("PASS crg_tb");
      $finish;
    end else begin
      $fatal(1, "FAIL crg_tb: %0d errors", errors);
    end
  end

endmodule
