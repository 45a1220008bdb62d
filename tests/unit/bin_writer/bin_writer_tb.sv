`timescale 1ns/1ps

module bin_writer_tb;

  localparam int CYCLES = 2000000;

  logic         clk_core = 1'b0;
  logic         clk_half = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_half_n = 1'b0;
  logic [23:0]  west_bin0 = '0;
  logic [23:0]  west_bin1 = '0;
  logic         west_valid = 1'b0;
  logic [5:0]   west_tag = '0;
  logic         cfg_valid = 1'b0;
  logic         cfg_seq = 1'b0;
  logic [4:0]   cfg_first_tag = '0;
  logic [63:0]  cfg_roots = '0;
  logic [4:0]   cfg_win_len = '0;
  logic [15:0]  cfg_thr_scale = '0;
  logic [7:0]   cfg_srs_len = '0;
  logic         head_select = 1'b0;
  logic         cmb_opened = 1'b0;
  logic [4:0]   cmb_open_tag = '0;
  int           cycles = CYCLES;
  bit           directed = 1'b0;

  // outputs of the earlier and the new design, in one vector each
  localparam int OUT_BITS = 1 + 9 + 48 + 528 + 1 + 6 + 2 + 8 + 1 + 64 + 5 + 4 * 31 + 48 + 1;
  logic [OUT_BITS-1:0] earlier;
  logic [OUT_BITS-1:0] later;

  bin_writer_a94c277 u_earlier (
    .clk_half (clk_half), .rst_half_n (rst_half_n), .clk_core (clk_core), .rst_core_n (rst_core_n),
    .scan_en (1'b0),
    .west_bin0 (west_bin0), .west_bin1 (west_bin1), .west_valid (west_valid), .west_tag (west_tag),
    .cfg_valid (cfg_valid), .cfg_seq (cfg_seq), .cfg_first_tag (cfg_first_tag), .cfg_roots (cfg_roots),
    .cfg_win_len (cfg_win_len), .cfg_thr_scale (cfg_thr_scale), .cfg_srs_len (cfg_srs_len),
    .bin_write_enable (earlier[0]), .bin_write_address (earlier[9:1]),
    .bin_write_data0 (earlier[33:10]), .bin_write_data1 (earlier[57:34]),
    .head_select (head_select), .head_bins0 (earlier[321:58]), .head_bins1 (earlier[585:322]),
    .done_toggle (earlier[586]), .done_tag (earlier[592:587]), .done_slot (earlier[594:593]),
    .done_len (earlier[602:595]), .done_head (earlier[603]), .done_roots (earlier[667:604]),
    .done_win_len (earlier[672:668]), .done_energy0 (earlier[703:673]), .done_energy1 (earlier[734:704]),
    .done_thr0 (earlier[765:735]), .done_thr1 (earlier[796:766]),
    .done_first0 (earlier[820:797]), .done_first1 (earlier[844:821]), .sts_blk_drop (earlier[845])
  );

  bin_writer u_later (
    .clk_half (clk_half), .rst_half_n (rst_half_n), .clk_core (clk_core), .rst_core_n (rst_core_n),
    .scan_en (1'b0),
    .west_bin0 (west_bin0), .west_bin1 (west_bin1), .west_valid (west_valid), .west_tag (west_tag),
    .cfg_valid (cfg_valid), .cfg_seq (cfg_seq), .cfg_first_tag (cfg_first_tag), .cfg_roots (cfg_roots),
    .cfg_win_len (cfg_win_len), .cfg_thr_scale (cfg_thr_scale), .cfg_srs_len (cfg_srs_len),
    .cmb_opened (cmb_opened), .cmb_open_tag (cmb_open_tag),
    .bin_write_enable (later[0]), .bin_write_address (later[9:1]),
    .bin_write_data0 (later[33:10]), .bin_write_data1 (later[57:34]),
    .head_select (head_select), .head_bins0 (later[321:58]), .head_bins1 (later[585:322]),
    .done_toggle (later[586]), .done_tag (later[592:587]), .done_slot (later[594:593]),
    .done_len (later[602:595]), .done_head (later[603]), .done_roots (later[667:604]),
    .done_win_len (later[672:668]), .done_energy0 (later[703:673]), .done_energy1 (later[734:704]),
    .done_thr0 (later[765:735]), .done_thr1 (later[796:766]),
    .done_first0 (later[820:797]), .done_first1 (later[844:821]), .sts_blk_drop (later[845])
  );

  // clocks, the half clock rising with every second core edge
  always #5 clk_core = !clk_core;

  always @(posedge clk_core) begin
    clk_half <= !clk_half;
  end

  // corner values of a part, else any value, and full scale through whole loud blocks
  logic loud = 1'b0;

  function automatic logic [11:0] part();
    if (loud) begin
      return ($urandom_range(7) == 0) ? 12'h801 : 12'h800;
    end
    case ($urandom_range(7))
      0: return 12'h800;
      1: return 12'h7ff;
      2: return 12'h000;
      3: return 12'hfff;
      default: return 12'($urandom);
    endcase
  endfunction

  // West traffic in blocks of one tag, with gaps, cuts and one-bin blocks.
  // Each block takes the next occasion number, so that the earlier design,
  // which adopts a commit only at the named number, adopts where the new one
  // does.
  int  remaining = 0;
  int  gap = 0;
  logic [4:0] next_number = '0;
  bit         announced = 1'b0;
  bit         closing = 1'b0;

  always @(posedge clk_half) begin
    if (!directed) begin
      west_bin0 <= {part(), part()};
      west_bin1 <= {part(), part()};
      if (remaining > 0 && closing) begin
        // the open block runs to its length and no further, since one more bin would reopen its
        // number behind the next one that the top has shown
        if (u_earlier.blk_open && u_earlier.blk_count + 8'(u_earlier.continues) + 8'(west_valid) < u_earlier.blk_len) begin
          west_valid <= 1'b1;
        end else begin
          west_valid <= 1'b0;
          remaining <= 0;
        end
      end else if (remaining > 0) begin
        west_valid <= ($urandom_range(15) != 0);
        remaining <= remaining - 1;
        if ($urandom_range(2000) == 0) begin
          west_tag <= {1'($urandom), next_number};
          next_number <= next_number + 5'd1;
        end
      end else if (gap > 0) begin
        west_valid <= ($urandom_range(63) == 0) && !announced;
        gap <= gap - 1;
      end else begin
        west_valid <= 1'b1;
        west_tag <= {1'($urandom_range(2) == 0), next_number};
        next_number <= next_number + 5'd1;
        announced = 1'b0;
        closing = 1'b0;
        loud <= ($urandom_range(3) == 0);
        case ($urandom_range(5))
          0: remaining <= $urandom_range(3);
          1: remaining <= 138;
          2: remaining <= 180;
          default: remaining <= $urandom_range(300);
        endcase
        case ($urandom_range(3))
          0: gap <= $urandom_range(20);
          1: gap <= 1024 + $urandom_range(40);
          default: gap <= $urandom_range(1200);
        endcase
      end
    end
  end

  // The top's number of the occasion that it opened last: that of the port's latest block, or that
  // of the next block, as when another remote opens it first, in a gap or while the port's block is
  // open. Once the next number is shown, an open block is sent to its length, the gap sends no more
  // bins of the old tag, and the top keeps that number until the block comes.
  // The new design counts every new number 1 to 31 occasions ahead, so a number out of turn (one
  // before, as when a late block reopens an earlier tag, or any other, as when another remote sends
  // after occasions that no remote sent) would make a waiting commit due where the earlier design
  // waits for the named block. Such numbers are shown only while no commit waits.
  logic [4:0] port_number = '0;
  bit         port_known = 1'b0;
  bit         ahead = 1'b0;

  always @(posedge clk_half) begin
    if (!rst_half_n) begin
      port_known = 1'b0;
      ahead = 1'b0;
    end else if (u_earlier.new_first) begin
      port_number = u_earlier.in_tag[4:0];
      port_known = 1'b1;
      ahead = 1'b0;
    end
  end

  // A commit is loaded in a gap and names one of the next four blocks, once the earlier design has
  // adopted the one before, since it keeps only the newest. The new design counts a block's number
  // from the port's count and a due commit from the top's previous number, so a commit is loaded only
  // while both are a number in turn or the one before, and never while a number out of turn is on
  // its way. The select changes at any core edge.
  bit other_number = 1'b0;
  bit loaded;
  int other_numbers = 0;

  function automatic logic [4:0] in_turn();
    return ahead ? port_number + 5'd1 : port_number;
  endfunction

  function automatic bit near(logic [4:0] number);
    return number == in_turn() || number == in_turn() - 5'd1;
  endfunction

  function automatic bit count_near();
    bit seen = u_later.u_commit_queue.opened_seen === cmb_opened && u_later.u_commit_queue.open_seen_tag === cmb_open_tag;
    if (other_number && !seen) begin
      return 1'b0;
    end
    return (!u_later.number_known || near(u_later.count_base))
      && (!u_later.u_commit_queue.opened_seen || near(u_later.u_commit_queue.open_seen_tag));
  endfunction

  // a commit waits from its load until the top's number reaches it, also after a block adopted it
  function automatic bit commit_waits();
    return cfg_seq != u_later.u_commit_queue.seq_seen || u_later.u_commit_queue.count != 2'd0;
  endfunction

  always @(posedge clk_core) begin
    loaded = 1'b0;
    if (!directed && $urandom_range(1000) == 0 && gap > 8 && !u_earlier.commit_fresh && cfg_seq == u_earlier.cfg_seq_q
        && cfg_valid && u_earlier.cfg_valid_q && count_near()) begin
      loaded = 1'b1;
      cfg_seq <= !cfg_seq;
      cfg_first_tag <= next_number + 5'($urandom_range(3));
      cfg_roots <= {$urandom, $urandom};
      cfg_win_len <= 5'($urandom);
      case ($urandom_range(9))
        0: cfg_thr_scale <= 16'hffff;
        1: cfg_thr_scale <= 16'h0000;
        2: cfg_thr_scale <= 16'h0001;
        3: cfg_thr_scale <= 16'h00ff;
        4: cfg_thr_scale <= 16'hff00;
        5: cfg_thr_scale <= 16'h0100;
        6: cfg_thr_scale <= 16'h8000;
        default: cfg_thr_scale <= 16'($urandom);
      endcase
      cfg_srs_len <= ($urandom_range(3) == 0) ? 8'd1 : 8'($urandom_range(170, 1));
    end
    // The core keeps cfg_valid high from its first load until a reset, and the earlier design
    // ignores a commit while it is low, where the new one takes it. So cfg_valid changes only while
    // no commit is on its way, and no commit is loaded while it is low.
    if (!directed && !loaded && cfg_seq == u_earlier.cfg_seq_q && u_earlier.seq_seen == u_earlier.cfg_seq_q
        && $urandom_range(20000) == 0) begin
      cfg_valid <= !cfg_valid;
    end
    if ($urandom_range(100) == 0) begin
      head_select <= !head_select;
    end

    // the top's number
    if (!rst_core_n) begin
      cmb_opened <= 1'b0;
    end else if (!directed && port_known && $urandom_range(400) == 0) begin
      cmb_opened <= 1'b1;
      cmb_open_tag <= in_turn();
      other_number <= 1'b0;
      case ($urandom_range(3))
        0: begin
          if (!loaded && !commit_waits()) begin
            cmb_open_tag <= ($urandom_range(1) == 0) ? in_turn() - 5'd1 : 5'($urandom);
            other_number <= 1'b1;
            other_numbers++;
          end
        end
        1: begin
          if (remaining == 0 && gap > 4 && next_number == port_number + 5'd1
              && !west_valid && !u_earlier.in_valid) begin
            cmb_open_tag <= next_number;
            announced = 1'b1;
            ahead = 1'b1;
          end else if (remaining > 0 && !closing && u_earlier.blk_open && next_number == port_number + 5'd1
              && west_tag[4:0] == port_number) begin
            cmb_open_tag <= next_number;
            announced = 1'b1;
            ahead = 1'b1;
            closing = 1'b1;
          end
        end
      endcase
    end
  end

  // Directed checks of the commit rule, on the new design alone. Each block is a whole PRACH block
  // 1,200 cycles after the one before, and its completion record names the commit that it took: each
  // commit's window length and threshold scale are the low bits of its roots.
  localparam int COUNT_CHECKS = 21;
  localparam logic [63:0] ROOTS_OPEN = 64'h0101010101010101;
  localparam logic [63:0] ROOTS_FIRST = 64'h1111111111111111;
  localparam logic [63:0] ROOTS_SECOND = 64'h2222222222222222;
  localparam logic [63:0] ROOTS_THIRD = 64'h3333333333333333;
  localparam logic [63:0] ROOTS_FOURTH = 64'h4444444444444444;

  int count_passed = 0;
  int count_listed = 0;
  bit count_failed = 1'b0;

  task automatic restart();
    rst_core_n = 1'b0;
    rst_half_n = 1'b0;
    west_valid = 1'b0;
    cmb_opened = 1'b0;
    cfg_valid = 1'b1;
    cfg_roots = ROOTS_OPEN;
    cfg_win_len = ROOTS_OPEN[4:0];
    cfg_thr_scale = ROOTS_OPEN[15:0];
    repeat (4) @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (3) @(negedge clk_core);
    rst_half_n = 1'b1;
    repeat (20) @(negedge clk_core);
  endtask

  task automatic commit(logic [4:0] number, logic [63:0] roots);
    @(negedge clk_core);
    cfg_first_tag = number;
    cfg_roots = roots;
    cfg_win_len = roots[4:0];
    cfg_thr_scale = roots[15:0];
    cfg_seq = !cfg_seq;
    repeat (8) @(negedge clk_core);
  endtask

  // the top opens each number from first on in turn
  task automatic top(logic [4:0] first, int count = 1);
    for (int step = 0; step < count; step++) begin
      @(negedge clk_core);
      cmb_opened = 1'b1;
      cmb_open_tag = first + 5'(step);
      repeat (8) @(negedge clk_core);
    end
  endtask

  // the threshold of one antenna, a byte of the scale at a time as the design takes it
  function automatic logic [30:0] threshold(logic [30:0] energy, logic [15:0] scale);
    longint partial = (longint'(energy) * scale[7:0]) >> 8;
    return 31'((longint'(energy) * scale[15:8] + partial) >> 8);
  endfunction

  // a long block sends a bin every few cycles, up to a span of 690 cycles
  int bins_sent = 0;

  task automatic block(string name, logic [4:0] number, logic [63:0] roots, int spacing = 1);
    logic toggle;
    logic [30:0] thr0;
    logic [30:0] thr1;
    repeat (1200) @(posedge clk_half);
    toggle = later[586];
    for (int bin = 0; bin < 139; bin++) begin
      @(posedge clk_half);
      @(negedge clk_core);
      west_valid = 1'b1;
      west_tag = {1'b0, number};
      west_bin0 = 24'($urandom);
      west_bin1 = 24'($urandom);
      bins_sent = bin + 1;
      repeat (spacing - 1) begin
        @(posedge clk_half);
        @(negedge clk_core);
        west_valid = 1'b0;
      end
    end
    @(posedge clk_half);
    @(negedge clk_core);
    west_valid = 1'b0;
    repeat (8) @(posedge clk_half);
    thr0 = threshold(later[703:673], roots[15:0]);
    thr1 = threshold(later[734:704], roots[15:0]);
    if (later[586] === toggle) begin
      $display("ERROR check %s: block %0d did not complete", name, number);
      count_failed = 1'b1;
    end else if (later[667:604] !== roots) begin
      $display("ERROR check %s: block %0d took roots %h, expected %h", name, number, later[667:604], roots);
      count_failed = 1'b1;
    end else if (later[672:668] !== roots[4:0]) begin
      $display("ERROR check %s: block %0d took window length %h, expected %h", name, number, later[672:668], roots[4:0]);
      count_failed = 1'b1;
    end else if (later[765:735] !== thr0 || later[796:766] !== thr1) begin
      $display("ERROR check %s: block %0d has thresholds %h and %h, expected %h and %h of scale %h", name, number,
        later[765:735], later[796:766], thr0, thr1, roots[15:0]);
      count_failed = 1'b1;
    end
  endtask

  // a block that stops after a few bins, as when its remote goes quiet
  task automatic stopped_block(logic [4:0] number, int length);
    repeat (1200) @(posedge clk_half);
    for (int bin = 0; bin < length; bin++) begin
      @(posedge clk_half);
      @(negedge clk_core);
      west_valid = 1'b1;
      west_tag = {1'b0, number};
    end
    @(posedge clk_half);
    @(negedge clk_core);
    west_valid = 1'b0;
  endtask

  // the loads that a check makes inside a long block must be over before its last bin
  task automatic inside_block(string name);
    if (bins_sent >= 139) begin
      $display("ERROR check %s: the long block ended before the top and the commits were through", name);
      count_failed = 1'b1;
    end
  endtask

  task automatic begin_check();
    count_failed = 1'b0;
    restart();
  endtask

  // A listed check is one that the RTL is known to fail. It must fail, so that a mended design takes
  // it off the list.
  task automatic end_check(string name, string listed = "");
    if (listed == "" && !count_failed) begin
      count_passed++;
      $display("pass check %s", name);
    end else if (listed != "" && count_failed) begin
      count_listed++;
      $display("listed check %s: %s", name, listed);
    end else if (listed != "") begin
      $display("ERROR check %s: passes, but is listed", name);
    end
  endtask

  task automatic count_checks();
    // a port that sends nothing while the top moves 40 occasions on, past the named one
    begin_check();
    block("silent", 5'd4, ROOTS_OPEN);
    top(5'd4);
    commit(5'd16, ROOTS_FIRST);
    top(5'd5, 40);
    block("silent", 5'd13, ROOTS_FIRST);
    end_check("silent");

    // The port's own block is later than the top's number, so the count follows the block, and a
    // commit named between the two lies 31 occasions on and waits.
    begin_check();
    top(5'd4);
    block("own_later", 5'd6, ROOTS_OPEN);
    commit(5'd5, ROOTS_FIRST);
    block("own_later", 5'd7, ROOTS_OPEN);
    end_check("own_later");

    // a port with no block since it opened takes the top's numbers, counted from 16 before the commit
    begin_check();
    commit(5'd20, ROOTS_FIRST);
    top(5'd18, 21);
    block("unknown", 5'd7, ROOTS_FIRST);
    end_check("unknown");

    // nor does a top number short of the named occasion make the commit due
    begin_check();
    commit(5'd20, ROOTS_FIRST);
    top(5'd10, 10);
    block("short", 5'd19, ROOTS_OPEN);
    block("short", 5'd20, ROOTS_FIRST);
    end_check("short");

    // a reopened tag is 30 occasions on, as the top counts it, so the commit is due
    begin_check();
    block("reopened", 5'd8, ROOTS_OPEN);
    top(5'd8);
    commit(5'd11, ROOTS_FIRST);
    top(5'd9, 2);
    top(5'd8);
    block("reopened", 5'd10, ROOTS_FIRST);
    block("reopened", 5'd11, ROOTS_FIRST);
    end_check("reopened");

    // A silent port follows the top past 19 occasions that no remote sent, a step of 20, and later
    // past 30, a step of 31. Each step makes the waiting commit due.
    begin_check();
    block("jump", 5'd4, ROOTS_OPEN);
    top(5'd4);
    commit(5'd10, ROOTS_FIRST);
    top(5'd24);
    top(5'd25, 13);
    block("jump", 5'd6, ROOTS_FIRST);
    commit(5'd9, ROOTS_SECOND);
    top(5'd6);
    top(5'd5);
    block("jump", 5'd7, ROOTS_SECOND);
    end_check("jump");

    // the port's first block at the named number adopts the commit before the top reaches it
    begin_check();
    block("first_bin", 5'd2, ROOTS_OPEN);
    top(5'd2);
    commit(5'd5, ROOTS_FIRST);
    block("first_bin", 5'd5, ROOTS_FIRST);
    top(5'd3, 3);
    block("first_bin", 5'd6, ROOTS_FIRST);
    end_check("first_bin");

    // A commit falls due in a silent port and is adopted at once. A newer one names the number 13,
    // three occasions after the top's, and waits for its own block.
    begin_check();
    block("due_then_newer", 5'd2, ROOTS_OPEN);
    top(5'd2);
    commit(5'd14, ROOTS_FIRST);
    top(5'd3, 40);
    commit(5'd13, ROOTS_SECOND);
    block("due_then_newer", 5'd11, ROOTS_FIRST);
    block("due_then_newer", 5'd12, ROOTS_FIRST);
    block("due_then_newer", 5'd13, ROOTS_SECOND);
    end_check("due_then_newer");

    // Two commits fall due in a silent port, one number at a time, before a third arrives. The port
    // adopts each at once, and the third waits for its own number.
    begin_check();
    block("three", 5'd2, ROOTS_OPEN);
    top(5'd2);
    commit(5'd5, ROOTS_FIRST);
    commit(5'd8, ROOTS_SECOND);
    top(5'd3, 8);
    commit(5'd14, ROOTS_THIRD);
    block("three", 5'd12, ROOTS_SECOND);
    block("three", 5'd13, ROOTS_SECOND);
    block("three", 5'd14, ROOTS_THIRD);
    end_check("three");

    // A port that lags behind the others: one number of the top makes both waiting commits due, and
    // the port adopts the later one.
    begin_check();
    block("lagging", 5'd2, ROOTS_OPEN);
    top(5'd2);
    commit(5'd5, ROOTS_FIRST);
    commit(5'd8, ROOTS_SECOND);
    top(5'd9);
    block("lagging", 5'd10, ROOTS_SECOND);
    end_check("lagging");

    // A port whose next block lies past both waiting commits' occasions adopts the later one, and
    // never uses the earlier. When the top's number reaches the earlier one, the port counts from
    // that number, so its next block, 7, lies short of the later commit and keeps it.
    begin_check();
    block("skipping", 5'd2, ROOTS_OPEN);
    top(5'd2);
    commit(5'd5, ROOTS_FIRST);
    commit(5'd8, ROOTS_SECOND);
    block("skipping", 5'd9, ROOTS_SECOND);
    top(5'd3, 3);
    block("skipping", 5'd7, ROOTS_SECOND);
    top(5'd6, 4);
    block("skipping", 5'd10, ROOTS_SECOND);
    end_check("skipping");

    // The first of two commits falls due in a silent port, and a third arrives before the top reaches
    // the second. The second still waits beside the third and is adopted at its own number.
    begin_check();
    block("between", 5'd2, ROOTS_OPEN);
    top(5'd2);
    commit(5'd5, ROOTS_FIRST);
    commit(5'd8, ROOTS_SECOND);
    top(5'd3, 4);
    commit(5'd14, ROOTS_THIRD);
    top(5'd7, 4);
    block("between", 5'd12, ROOTS_SECOND);
    block("between", 5'd14, ROOTS_THIRD);
    end_check("between");

    // Three commits wait at once, and each block adopts the latest that it reaches. The third is read
    // from the copy of the core's configuration.
    begin_check();
    block("three_waiting", 5'd2, ROOTS_OPEN);
    top(5'd2);
    commit(5'd5, ROOTS_FIRST);
    commit(5'd8, ROOTS_SECOND);
    commit(5'd11, ROOTS_THIRD);
    block("three_waiting", 5'd6, ROOTS_FIRST);
    block("three_waiting", 5'd9, ROOTS_SECOND);
    block("three_waiting", 5'd12, ROOTS_THIRD);
    top(5'd3, 10);
    block("three_waiting", 5'd13, ROOTS_THIRD);
    end_check("three_waiting");

    // three waiting commits made due by one number of the top in a silent port
    begin_check();
    block("three_due", 5'd2, ROOTS_OPEN);
    top(5'd2);
    commit(5'd5, ROOTS_FIRST);
    commit(5'd8, ROOTS_SECOND);
    commit(5'd11, ROOTS_THIRD);
    top(5'd12);
    block("three_due", 5'd13, ROOTS_THIRD);
    end_check("three_due");

    // A commit for 10 replaces the waiting one for 11 and keeps the one for 8. A fourth, for 12, then
    // finds room beside them, and the replaced commit is never used.
    begin_check();
    block("replaced", 5'd2, ROOTS_OPEN);
    top(5'd2);
    commit(5'd8, ROOTS_FIRST);
    commit(5'd11, ROOTS_SECOND);
    commit(5'd10, ROOTS_THIRD);
    commit(5'd12, ROOTS_FOURTH);
    block("replaced", 5'd9, ROOTS_FIRST);
    block("replaced", 5'd10, ROOTS_THIRD);
    block("replaced", 5'd11, ROOTS_THIRD);
    block("replaced", 5'd12, ROOTS_FOURTH);
    end_check("replaced");

    // a commit that names the same occasion as a waiting one replaces it
    begin_check();
    block("same_occasion", 5'd2, ROOTS_OPEN);
    top(5'd2);
    commit(5'd8, ROOTS_FIRST);
    commit(5'd8, ROOTS_SECOND);
    commit(5'd10, ROOTS_THIRD);
    commit(5'd12, ROOTS_FOURTH);
    block("same_occasion", 5'd8, ROOTS_SECOND);
    block("same_occasion", 5'd10, ROOTS_THIRD);
    block("same_occasion", 5'd12, ROOTS_FOURTH);
    end_check("same_occasion");

    // A commit falls due inside a long block, as the top moves past its number 14 to 16, and a newer
    // one for 18 arrives in the same block. The port adopts the due one at once, but the long block
    // keeps the settings of its first bin.
    begin_check();
    block("due_in_block", 5'd2, ROOTS_OPEN);
    top(5'd2);
    commit(5'd14, ROOTS_FIRST);
    bins_sent = 0;
    fork
      block("due_in_block", 5'd11, ROOTS_OPEN, 5);
      begin
        wait (bins_sent > 1);
        top(5'd12, 5);
        commit(5'd18, ROOTS_SECOND);
        inside_block("due_in_block");
      end
    join
    block("due_in_block", 5'd17, ROOTS_FIRST);
    block("due_in_block", 5'd18, ROOTS_SECOND);
    end_check("due_in_block");

    // Two commits wait, and both fall due inside a long block before a third arrives in it. The
    // block keeps its first bin's settings, the next blocks take the second, and the third waits for
    // its own number.
    begin_check();
    block("three_in_block", 5'd2, ROOTS_OPEN);
    top(5'd2);
    commit(5'd5, ROOTS_FIRST);
    commit(5'd8, ROOTS_SECOND);
    bins_sent = 0;
    fork
      block("three_in_block", 5'd3, ROOTS_OPEN, 5);
      begin
        wait (bins_sent > 1);
        top(5'd3, 6);
        commit(5'd14, ROOTS_THIRD);
        inside_block("three_in_block");
      end
    join
    block("three_in_block", 5'd12, ROOTS_SECOND);
    block("three_in_block", 5'd13, ROOTS_SECOND);
    block("three_in_block", 5'd14, ROOTS_THIRD);
    end_check("three_in_block");

    // The first of two commits falls due inside a long block. A third commit arrives after the block,
    // before the top reaches the second, which must still wait.
    begin_check();
    block("block_end", 5'd2, ROOTS_OPEN);
    top(5'd2);
    commit(5'd5, ROOTS_FIRST);
    commit(5'd8, ROOTS_SECOND);
    bins_sent = 0;
    fork
      block("block_end", 5'd3, ROOTS_OPEN, 5);
      begin
        wait (bins_sent > 1);
        top(5'd3, 4);
        inside_block("block_end");
      end
    join
    commit(5'd14, ROOTS_THIRD);
    top(5'd7, 4);
    block("block_end", 5'd12, ROOTS_SECOND);
    block("block_end", 5'd14, ROOTS_THIRD);
    end_check("block_end");

    // The first of two commits falls due inside a long block and a third arrives in the same block,
    // before the top reaches the second. The due commit leaves the queue at once, so the second
    // waits beside the third as in the top and every other port.
    begin_check();
    block("between_in_block", 5'd2, ROOTS_OPEN);
    top(5'd2);
    commit(5'd5, ROOTS_FIRST);
    commit(5'd8, ROOTS_SECOND);
    bins_sent = 0;
    fork
      block("between_in_block", 5'd3, ROOTS_OPEN, 5);
      begin
        wait (bins_sent > 1);
        top(5'd3, 4);
        commit(5'd14, ROOTS_THIRD);
        inside_block("between_in_block");
      end
    join
    top(5'd7, 4);
    block("between_in_block", 5'd12, ROOTS_SECOND);
    block("between_in_block", 5'd14, ROOTS_THIRD);
    end_check("between_in_block");

    // As "between", after a block that stopped at 60 of its 139 bins and stays open until the next
    // first bin. The due commits are adopted at once all the same.
    begin_check();
    block("stopped", 5'd2, ROOTS_OPEN);
    top(5'd2);
    stopped_block(5'd3, 60);
    repeat (1000) @(posedge clk_half);
    commit(5'd5, ROOTS_FIRST);
    commit(5'd8, ROOTS_SECOND);
    top(5'd3, 4);
    commit(5'd14, ROOTS_THIRD);
    top(5'd7, 4);
    block("stopped", 5'd12, ROOTS_SECOND);
    block("stopped", 5'd14, ROOTS_THIRD);
    end_check("stopped");
  endtask

  // resets in mid-traffic now and then
  int errors = 0;
  int checks = 0;

  initial begin
    if ($value$plusargs("cycles=%d", cycles)) begin end
    directed = cycles == 0;
    repeat (8) @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (3) @(negedge clk_core);
    rst_half_n = 1'b1;
    cfg_valid = 1'b1;
    repeat (cycles) begin
      @(negedge clk_core);
      if ($urandom_range(60000) == 0) begin
        rst_half_n = 1'b0;
        rst_core_n = 1'b0;
        repeat ($urandom_range(9, 1)) @(negedge clk_core);
        rst_core_n = 1'b1;
        repeat (3) @(negedge clk_core);
        rst_half_n = 1'b1;
      end
    end
    $display("%0d checks, %0d mismatches", checks, errors);

    directed = 1'b1;
    count_checks();
    $display("%0d of %0d directed checks passed, %0d failed as listed", count_passed, COUNT_CHECKS, count_listed);
    if (errors == 0 && (checks > 0 || cycles == 0) && count_passed + count_listed == COUNT_CHECKS) begin
      $display("PASS bin_writer_tb");
    end else begin
      $display("FAIL bin_writer_tb");
    end
    $finish;
  end

  // what the traffic reached
  int prach_done = 0;
  int srs_done = 0;
  int drops = 0;
  int adopts = 0;
  int top_ahead = 0;
  int top_due = 0;
  int at_once = 0;
  int in_block = 0;

  always @(posedge clk_half) begin
    if (u_earlier.done) begin
      if (u_earlier.in_tag[5]) begin
        srs_done++;
      end else begin
        prach_done++;
      end
    end
    if (u_earlier.sts_blk_drop) begin
      drops++;
    end
    if (u_earlier.adopt) begin
      adopts++;
    end
    if (!directed && u_later.top_forward && u_later.number_known) begin
      top_ahead++;
    end
    if (!directed && u_later.due_count != 2'd0) begin
      top_due++;
    end
    if (!directed && u_later.adopt_waiting && !u_later.new_first) begin
      at_once++;
      if (u_later.blk_open) begin
        in_block++;
      end
    end
  end

  final begin
    $display("%0d prach and %0d srs blocks done, %0d drops, %0d adoptions, %0d top numbers ahead, %0d commits due by them, %0d adopted at once, %0d of them inside a block, %0d numbers out of turn",
      prach_done, srs_done, drops, adopts, top_ahead, top_due, at_once, in_block, other_numbers);
  end

  // The thresholds are final 2 (antenna 0) and 4 (antenna 1) core cycles later than in the earlier
  // design, so they are compared against its values of that many edges before. A reset can stop the
  // two designs at different steps of a threshold, so the thresholds are left out from a reset until
  // the earlier design has written both of the next block's.
  localparam int THR0 = 735;
  localparam int THR1 = 766;

  logic [30:0] thr0_history [2];
  logic [30:0] thr1_history [4];
  logic        thr_settled = 1'b1;
  int          thr_wait = 0;
  int          thr_checks = 0;
  logic [OUT_BITS-1:0] expected;

  always @(negedge clk_core) begin
    expected = earlier;
    expected[THR0 +: 31] = thr0_history[1];
    expected[THR1 +: 31] = thr1_history[3];
    if (!thr_settled) begin
      expected[THR0 +: 31] = later[THR0 +: 31];
      expected[THR1 +: 31] = later[THR1 +: 31];
    end

    // every output on every core edge, unknown bits included
    if (rst_core_n && rst_half_n && !directed) begin
      checks++;
      if (thr_settled) begin
        thr_checks++;
      end
      if (expected !== later) begin
        errors++;
        if (errors <= 10) begin
          $display("mismatch at %0t: bits %h", $time, expected ^ later);
        end
      end
    end

    for (int k = 1; k > 0; k--) begin
      thr0_history[k] = thr0_history[k - 1];
    end
    for (int k = 3; k > 0; k--) begin
      thr1_history[k] = thr1_history[k - 1];
    end
    thr0_history[0] = earlier[THR0 +: 31];
    thr1_history[0] = earlier[THR1 +: 31];

    if (!rst_core_n || !rst_half_n) begin
      thr_settled = 1'b0;
      thr_wait = 0;
    end else if (!thr_settled && thr_wait == 0 && u_earlier.thr_step[1]) begin
      thr_wait = 8;
    end else if (thr_wait > 0) begin
      thr_wait--;
      if (thr_wait == 0) begin
        thr_settled = 1'b1;
      end
    end
  end

  final begin
    $display("%0d checks, %0d with the thresholds", checks, thr_checks);
  end

endmodule
