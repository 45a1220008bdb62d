`timescale 1ns/1ps

module commit_queue_tb;

  localparam int CHECKS = 11;
  localparam logic [15:0] PAYLOAD_OPEN = 16'h0101;

  logic        clk_core = 1'b0;
  logic        clk_half = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_half_n = 1'b0;
  logic        cfg_valid = 1'b0;
  logic        cfg_seq = 1'b0;
  logic [4:0]  cfg_first_tag = '0;
  logic [15:0] cfg_payload = PAYLOAD_OPEN;
  logic        cmb_opened = 1'b0;
  logic [4:0]  cmb_open_tag = '0;

  wire             half_edge;
  wire             cfg_valid_q;
  wire             cfg_seq_q;
  wire [4:0]       first_tag_q;
  wire [15:0]      payload_q;
  wire             opened_q;
  wire [4:0]       open_tag_q;
  wire             opening;
  wire             top_event;
  wire [1:0]       next_count;
  wire [2:0][4:0]  next_tag;
  wire [2:0][15:0] next_payload;
  wire [1:0]       kept;
  wire [1:0]       due_count;
  wire             room;

  commit_queue #(
    .WIDTH (16)
  ) dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_half      (clk_half),
    .rst_half_n    (rst_half_n),
    .scan_en       (1'b0),
    .cfg_valid     (cfg_valid),
    .cfg_seq       (cfg_seq),
    .cfg_first_tag (cfg_first_tag),
    .cfg_payload   (cfg_payload),
    .cmb_opened    (cmb_opened),
    .cmb_open_tag  (cmb_open_tag),
    .half_edge     (half_edge),
    .cfg_valid_q   (cfg_valid_q),
    .cfg_seq_q     (cfg_seq_q),
    .first_tag_q   (first_tag_q),
    .payload_q     (payload_q),
    .opened_q      (opened_q),
    .open_tag_q    (open_tag_q),
    .opening       (opening),
    .top_event     (top_event),
    .next_count    (next_count),
    .next_tag      (next_tag),
    .next_payload  (next_payload),
    .kept          (kept),
    .due_count     (due_count),
    .room          (room)
  );

  // clocks, the half clock rising with every second core edge
  always #5 clk_core = !clk_core;

  always @(posedge clk_core) begin
    clk_half <= !clk_half;
  end

  string current = "";
  bit    failed = 1'b0;
  int    passed = 0;

  function automatic void error(string check, string text);
    failed = 1'b1;
    $display("ERROR check %s: %s", check, text);
  endfunction

  // what the queue does on each clk_half edge, sampled in the core cycle before it
  int         openings = 0;
  int         arrivals = 0;
  int         dues = 0;
  logic [1:0] last_kept = 2'd3;
  logic [1:0] last_due = 2'd0;

  always @(negedge clk_core) begin
    if (rst_half_n && !clk_half) begin
      if (opening) begin
        openings++;
      end else if (kept != 2'd3) begin
        arrivals++;
        last_kept = kept;
      end
      if (due_count != 2'd0) begin
        dues += due_count;
        last_due = due_count;
      end
    end
  end

  // The copies never change on a core edge where clk_half rises, and take the inputs of the
  // cycle before on every other edge. The stimulus changes only at falling core edges, and the
  // edges around a core reset are left out.
  localparam int COPY_BITS = 1 + 1 + 5 + 16 + 1 + 5;
  logic [COPY_BITS-1:0] inputs_before;
  logic [COPY_BITS-1:0] copies_before;
  logic [COPY_BITS-1:0] copies_now;
  bit                   half_before;
  bit                   settled_before;
  int                   core_settled = 0;
  int                   copy_edges = 0;
  int                   half_edges = 0;
  int                   copy_errors = 0;

  assign copies_now = {cfg_valid_q, cfg_seq_q, first_tag_q, payload_q, opened_q, open_tag_q};

  function automatic void copy_error(string text);
    copy_errors++;
    if (copy_errors <= 10) begin
      $display("ERROR check copy: %s", text);
    end
  endfunction

  always @(negedge clk_core) begin
    inputs_before = {cfg_valid, cfg_seq, cfg_first_tag, cfg_payload, cmb_opened, cmb_open_tag};
    copies_before = copies_now;
    half_before = clk_half;
    settled_before = core_settled > 4 && rst_core_n;
    if (settled_before && half_edge !== !clk_half) begin
      copy_error($sformatf("half_edge %b at %0t while clk_half is %b", half_edge, $time, clk_half));
    end
  end

  always @(posedge clk_core) begin
    #1;
    if (settled_before && rst_core_n) begin
      if (clk_half && !half_before) begin
        half_edges++;
        if (copies_now !== copies_before) begin
          copy_error($sformatf("the copies changed at %0t, where clk_half rises", $time));
        end
      end else begin
        copy_edges++;
        if (copies_now !== inputs_before) begin
          copy_error($sformatf("the copies at %0t are %h, expected the inputs %h", $time, copies_now, inputs_before));
        end
      end
    end
    core_settled = rst_core_n ? core_settled + 1 : 0;
  end

  // the core leaves reset first and the divided domain three cycles later, and the core then loads
  task automatic restart(bit top_at_opening = 1'b0, logic [4:0] top_number = '0);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    rst_half_n = 1'b0;
    cfg_valid = 1'b0;
    cmb_opened = 1'b0;
    cfg_payload = PAYLOAD_OPEN;
    repeat (4) @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (3) @(negedge clk_core);
    rst_half_n = 1'b1;
    openings = 0;
    arrivals = 0;
    dues = 0;
    repeat (6) @(negedge clk_core);
    cfg_valid = 1'b1;
    if (top_at_opening) begin
      cmb_opened = 1'b1;
      cmb_open_tag = top_number;
    end
    repeat (8) @(negedge clk_core);
  endtask

  task automatic load(logic [4:0] number, logic [15:0] payload);
    @(negedge clk_core);
    cfg_first_tag = number;
    cfg_payload = payload;
    cfg_seq = !cfg_seq;
    repeat (8) @(negedge clk_core);
  endtask

  task automatic top(logic [4:0] number);
    @(negedge clk_core);
    cmb_opened = 1'b1;
    cmb_open_tag = number;
    repeat (8) @(negedge clk_core);
  endtask

  // a load and a new number of the top on one core edge, where clk_half rises or where it does not
  task automatic load_and_top(logic [4:0] number, logic [15:0] payload, logic [4:0] top_number, bit half_rising);
    @(negedge clk_core);
    if (clk_half == half_rising) begin
      @(negedge clk_core);
    end
    cfg_first_tag = number;
    cfg_payload = payload;
    cfg_seq = !cfg_seq;
    cmb_opened = 1'b1;
    cmb_open_tag = top_number;
    repeat (8) @(negedge clk_core);
  endtask

  // the waiting commits, earliest first, as numbers and payloads
  task automatic expect_waiting(string check, string step, logic [4:0] numbers [$], logic [15:0] payloads [$]);
    if (next_count !== 2'(numbers.size())) begin
      error(check, $sformatf("%s: %0d commits wait, expected %0d", step, next_count, numbers.size()));
      return;
    end
    foreach (numbers[index]) begin
      if (next_tag[index] !== numbers[index] || next_payload[index] !== payloads[index]) begin
        error(check, $sformatf("%s: commit %0d names %0d with %h, expected %0d with %h", step, index, next_tag[index],
          next_payload[index], numbers[index], payloads[index]));
      end
    end
  endtask

  task automatic expect_value(string check, string step, int value, int expected);
    if (value != expected) begin
      error(check, $sformatf("%s: %0d, expected %0d", step, value, expected));
    end
  endtask

  task automatic begin_check(string name);
    current = name;
    failed = 1'b0;
  endtask

  task automatic end_check();
    if (!failed) begin
      passed++;
      $display("pass check %s", current);
    end
  endtask

  task automatic checks();
    int mark;

    // The port opens on the first clk_half edge that sees cfg_valid, with the copy of the core's
    // configuration, and the cfg_seq that it finds is no commit. A number of the top seen on that
    // edge makes nothing due but counts for the next ones.
    begin_check("opening");
    @(negedge clk_core);
    cfg_seq = 1'b1;
    restart(1'b1, 5'd5);
    expect_value("opening", "openings after the release", openings, 1);
    expect_value("opening", "commits taken at the opening", arrivals, 0);
    expect_value("opening", "commits due at the opening", dues, 0);
    if (payload_q !== PAYLOAD_OPEN || next_count !== 2'd0) begin
      error("opening", $sformatf("payload %h and %0d commits waiting after the opening", payload_q, next_count));
    end
    load(5'd9, 16'h1111);
    top(5'd9);
    expect_value("opening", "commits due counted from the number seen at the opening", dues, 1);
    expect_value("opening", "openings after a load", openings, 1);
    end_check();

    // three commits wait, the third read from the copy of the core's configuration
    begin_check("capacity");
    restart();
    top(5'd2);
    load(5'd5, 16'hAAAA);
    load(5'd8, 16'hBBBB);
    load(5'd11, 16'hCCCC);
    expect_waiting("capacity", "three loads", '{5'd5, 5'd8, 5'd11}, '{16'hAAAA, 16'hBBBB, 16'hCCCC});
    expect_value("capacity", "kept at the third load", last_kept, 2);
    top(5'd5);
    expect_waiting("capacity", "after the first is due", '{5'd8, 5'd11}, '{16'hBBBB, 16'hCCCC});
    end_check();

    // room for a load while fewer than three wait, also after a reset from three
    begin_check("room");
    restart();
    expect_value("room", "room with none waiting", room, 1);
    top(5'd2);
    load(5'd5, 16'hAAAA);
    expect_value("room", "room with one waiting", room, 1);
    load(5'd8, 16'hBBBB);
    expect_value("room", "room with two waiting", room, 1);
    load(5'd11, 16'hCCCC);
    expect_value("room", "room with three waiting", room, 0);
    top(5'd5);
    expect_value("room", "room after one is due", room, 1);
    load(5'd14, 16'hDDDD);
    expect_value("room", "room with three waiting again", room, 0);
    restart();
    expect_value("room", "room after a reset", room, 1);
    end_check();

    // a load replaces every waiting commit from the first that does not name an earlier occasion on
    begin_check("replaced");
    restart();
    top(5'd2);
    load(5'd5, 16'hAAAA);
    load(5'd11, 16'hBBBB);
    load(5'd8, 16'hCCCC);
    expect_value("replaced", "kept at the load for 8", last_kept, 1);
    expect_waiting("replaced", "a load for 8", '{5'd5, 5'd8}, '{16'hAAAA, 16'hCCCC});
    load(5'd5, 16'hDDDD);
    expect_value("replaced", "kept at the second load for 5", last_kept, 0);
    expect_waiting("replaced", "a second load for 5", '{5'd5}, '{16'hDDDD});
    load(5'd20, 16'hEEEE);
    load(5'd19, 16'hFFFF);
    expect_waiting("replaced", "loads for 20 and 19", '{5'd5, 5'd19}, '{16'hDDDD, 16'hFFFF});
    end_check();

    // Occasions of a load are counted from the top's number across the wrap, and from 16 before the
    // new one while the top has sent none.
    begin_check("replaced_count");
    restart();
    top(5'd28);
    load(5'd30, 16'hAAAA);
    load(5'd2, 16'hBBBB);
    load(5'd1, 16'hCCCC);
    expect_waiting("replaced_count", "loads for 30, 2 and 1 after number 28", '{5'd30, 5'd1}, '{16'hAAAA, 16'hCCCC});
    restart();
    load(5'd20, 16'hAAAA);
    load(5'd25, 16'hBBBB);
    expect_waiting("replaced_count", "loads for 20 and 25 with no number", '{5'd20, 5'd25}, '{16'hAAAA, 16'hBBBB});
    load(5'd18, 16'hCCCC);
    expect_waiting("replaced_count", "a load for 18 with no number", '{5'd18}, '{16'hCCCC});
    load(5'd29, 16'hDDDD);
    expect_waiting("replaced_count", "a load for 29 with no number", '{5'd18, 5'd29}, '{16'hCCCC, 16'hDDDD});
    load(5'd2, 16'hEEEE);
    expect_waiting("replaced_count", "a load for 2 with no number", '{5'd18, 5'd29, 5'd2}, '{16'hCCCC, 16'hDDDD, 16'hEEEE});
    end_check();

    // one number of the top makes a run of one, two or three waiting commits due
    begin_check("due_runs");
    restart();
    top(5'd2);
    load(5'd5, 16'hAAAA);
    load(5'd8, 16'hBBBB);
    load(5'd11, 16'hCCCC);
    mark = dues;
    top(5'd9);
    expect_value("due_runs", "commits due at number 9", dues - mark, 2);
    expect_value("due_runs", "run at number 9", last_due, 2);
    expect_waiting("due_runs", "after number 9", '{5'd11}, '{16'hCCCC});
    top(5'd12);
    load(5'd14, 16'hDDDD);
    load(5'd17, 16'hEEEE);
    load(5'd20, 16'hFFFF);
    mark = dues;
    top(5'd20);
    expect_value("due_runs", "run at number 20", last_due, 3);
    expect_value("due_runs", "commits due at number 20", dues - mark, 3);
    expect_value("due_runs", "after number 20", next_count, 0);
    end_check();

    // A due commit is counted from the top's previous number, across the wrap and past a reopened
    // tag, which lies 30 occasions on.
    begin_check("due_wrap");
    restart();
    top(5'd28);
    load(5'd1, 16'hAAAA);
    top(5'd31);
    expect_value("due_wrap", "commits due at number 31", dues, 0);
    top(5'd1);
    expect_value("due_wrap", "commits due at number 1", dues, 1);
    restart();
    top(5'd8);
    load(5'd11, 16'hAAAA);
    top(5'd9);
    top(5'd10);
    expect_value("due_wrap", "commits due before the reopened tag", dues, 0);
    top(5'd8);
    expect_value("due_wrap", "commits due at the reopened tag 8", dues, 1);
    end_check();

    // while the top has sent no number, its first one is counted from 16 before the commit
    begin_check("due_unknown");
    for (int number = 0; number < 32; number++) begin
      restart();
      load(5'd20, 16'hAAAA);
      top(5'(number));
      expect_value("due_unknown", $sformatf("commits due at a first number %0d", number), dues,
        (number >= 20 || number < 4) ? 1 : 0);
    end
    end_check();

    // Before the first number each commit counts from 16 before its own, so a later commit can be due
    // alone. It still drops the one loaded before it.
    begin_check("due_alone");
    restart();
    load(5'd21, 16'hAAAA);
    load(5'd5, 16'hBBBB);
    expect_waiting("due_alone", "after the loads for 21 and 5", '{5'd21, 5'd5}, '{16'hAAAA, 16'hBBBB});
    top(5'd5);
    expect_value("due_alone", "commits due at a first number 5", dues, 2);
    expect_value("due_alone", "waiting after a first number 5", next_count, 0);
    end_check();

    // A load and a number sampled on the same edge: the load comes first, so it is counted and
    // replaces from the previous number, and the number can make it due at once.
    begin_check("same_edge");
    for (int half_rising = 0; half_rising < 2; half_rising++) begin
      restart();
      top(5'd2);
      load_and_top(5'd5, 16'hAAAA, 5'd5, half_rising);
      expect_value("same_edge", $sformatf("commits due with the load for 5, rising %0d", half_rising), dues, 1);
      expect_value("same_edge", "after the load for 5 and number 5", next_count, 0);
      restart();
      top(5'd2);
      load(5'd8, 16'hAAAA);
      load_and_top(5'd6, 16'hBBBB, 5'd7, half_rising);
      expect_value("same_edge", $sformatf("kept at the load for 6, rising %0d", half_rising), last_kept, 0);
      expect_value("same_edge", $sformatf("commits due with the load for 6 and number 7, rising %0d", half_rising), dues, 1);
      expect_value("same_edge", "after the load for 6 and number 7", next_count, 0);
    end
    end_check();

    // the copies against the inputs, which change at random on every core edge for a while, and on
    // every core edge of the checks before
    begin_check("copy");
    restart();
    mark = copy_edges;
    for (int cycle = 0; cycle < 400; cycle++) begin
      @(negedge clk_core);
      cfg_first_tag = 5'($urandom);
      cfg_payload = 16'($urandom);
      cmb_open_tag = 5'($urandom);
      cmb_opened = ($urandom_range(3) != 0);
      if (cycle % 97 == 0) begin
        cfg_seq = !cfg_seq;
      end
      if (cycle % 89 == 0) begin
        cfg_valid = !cfg_valid;
      end
    end
    if (copy_edges - mark < 150) begin
      error("copy", $sformatf("only %0d copy edges checked", copy_edges - mark));
    end
    restart();
    if (copy_errors != 0) begin
      error("copy", $sformatf("%0d edges with the copies or half_edge wrong, over all checks", copy_errors));
    end
    end_check();
  endtask

  initial begin
    repeat (4) @(negedge clk_core);
    checks();
    $display("%0d of %0d directed checks passed, %0d copy edges and %0d clk_half edges checked", passed, CHECKS,
      copy_edges, half_edges);
    if (passed == CHECKS) begin
      $display("PASS commit_queue_tb");
    end else begin
      $display("FAIL commit_queue_tb");
    end
    $finish;
  end

endmodule
