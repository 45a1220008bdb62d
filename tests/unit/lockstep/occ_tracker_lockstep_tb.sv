`timescale 1ns/1ps

module occ_tracker_lockstep_tb;

  localparam int OCCASIONS = 30000;
  localparam int EARLIEST = 300;
  localparam logic [2:0] FINISH = 3'd5;

  typedef struct {
    longint      due;
    logic [5:0]  tag;
    logic [1:0]  slot;
    logic [1:0]  detect;
    logic [15:0] level0;
    logic [15:0] level1;
    logic [31:0] chan0;
    logic [31:0] chan1;
  } summary_t;

  logic                       clk_quarter = 1'b0;
  logic                       rst_quarter_n = 1'b0;
  logic [3:0]                 occ_valid = '0;
  logic [3:0][5:0]            occ_tag = '0;
  logic [3:0][1:0]            occ_slot = '0;
  logic [3:0][1:0]            occ_detect = '0;
  logic [3:0][15:0]           occ_level0 = '0;
  logic [3:0][15:0]           occ_level1 = '0;
  logic [3:0][31:0]           occ_chan0 = '0;
  logic [3:0][31:0]           occ_chan1 = '0;
  logic                       handover_flag = 1'b0;
  logic [1:0]                 handover_set = '0;
  logic [5:0]                 handover_tag = '0;
  logic [3:0]                 handover_mask = '0;
  logic [3:0][1:0]            handover_slot = '0;
  logic [15:0]                handover_keep = '0;
  logic [2:0][3:0][1:0][15:0] new_weight_i;
  logic [2:0][3:0][1:0][15:0] new_weight_q;
  logic [2:0]                 new_ready;
  logic [2:0][3:0][1:0][15:0] earlier_weight_i;
  logic [2:0][3:0][1:0][15:0] earlier_weight_q;
  logic [2:0]                 earlier_ready;

  summary_t waiting [4][$];
  longint   now = 0;
  int       errors = 0;
  int       formations = 0;
  int       replaced = 0;
  int       ready_sets = 0;
  int       zero_formations = 0;
  int       resets = 0;
  logic [2:0] formed = '0;

  always #15.384 clk_quarter = !clk_quarter;

  occ_tracker u_new (
    .clk_quarter   (clk_quarter),
    .rst_quarter_n (rst_quarter_n),
    .scan_en       (1'b0),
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
    .weight_i      (new_weight_i),
    .weight_q      (new_weight_q),
    .set_ready     (new_ready)
  );

  occ_tracker_earlier u_earlier (
    .clk_quarter   (clk_quarter),
    .rst_quarter_n (rst_quarter_n),
    .scan_en       (1'b0),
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
    .weight_i      (earlier_weight_i),
    .weight_q      (earlier_weight_q),
    .set_ready     (earlier_ready)
  );

  // A set's weights are defined once a formation has shifted all sixteen
  // in, so each set is compared from its first finished formation on.
  always @(posedge clk_quarter) begin
    if (rst_quarter_n && u_earlier.phase == FINISH) begin
      formed[u_earlier.current] <= 1'b1;
      formations++;
      if (u_earlier.replaced) begin
        replaced++;
      end
      if (u_earlier.root == 16'd0) begin
        zero_formations++;
      end
    end
  end

  function automatic logic [15:0] part(int mode);
    case (mode)
      0: return 16'h0000;
      1: return 16'h8000;
      2: return $urandom_range(1) ? 16'h8000 : 16'h7FFF;
      3: return 16'($signed(12'($urandom())));
      default: begin
        case ($urandom_range(9))
          0: return 16'h8000;
          1: return 16'h7FFF;
          2: return 16'h0000;
          3: return 16'hFFFF;
          4: return 16'h0001;
          5: return 16'($signed(4'($urandom())));
          6: return 16'($signed(12'($urandom())));
          default: return 16'($urandom());
        endcase
      end
    endcase
  endfunction

  function automatic logic [15:0] level(logic [15:0] keep);
    case ($urandom_range(7))
      0: return keep;
      1: return keep - 16'd1;
      2: return keep + 16'd1;
      3: return 16'h0000;
      4: return 16'hFFFF;
      default: return 16'($urandom());
    endcase
  endfunction

  task automatic schedule(int remote, longint due, logic [5:0] tag, logic [1:0] slot, int mode, logic [15:0] keep);
    summary_t summary;
    int       index = 0;
    summary.due = due;
    summary.tag = tag;
    summary.slot = slot;
    summary.detect = $urandom_range(2) == 0 ? 2'd0 : 2'($urandom());
    summary.level0 = level(keep);
    summary.level1 = level(keep);
    summary.chan0 = {part(mode), part(mode)};
    summary.chan1 = {part(mode), part(mode)};
    while (index < waiting[remote].size() && waiting[remote][index].due <= due) begin
      index++;
    end
    waiting[remote].insert(index, summary);
  endtask

  // With +ready_only a set's weights are compared only while the set is
  // ready, since a readout reads them only then, and the tracker of release
  // 1.1 shows other values on them while it scales the set.
  bit ready_only = $test$plusargs("ready_only");

  task automatic check();
    if (new_ready !== earlier_ready) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR cycle %0d: set_ready %b, earlier RTL gives %b", now, new_ready, earlier_ready);
      end
    end
    for (int set = 0; set < 3; set++) begin
      if (formed[set] && (!ready_only || earlier_ready[set])
          && (new_weight_i[set] !== earlier_weight_i[set] || new_weight_q[set] !== earlier_weight_q[set])) begin
        errors++;
        if (errors <= 20) begin
          $display("ERROR cycle %0d set %0d: weights i %h q %h, earlier RTL gives i %h q %h", now, set,
            new_weight_i[set], new_weight_q[set], earlier_weight_i[set], earlier_weight_q[set]);
        end
      end
    end
  endtask

  // one clk_quarter cycle: check, then send the summaries that are due,
  // one a remote
  task automatic cycle();
    @(negedge clk_quarter);
    check();
    now++;
    for (int remote = 0; remote < 4; remote++) begin
      occ_valid[remote] = 1'b0;
      if (rst_quarter_n && waiting[remote].size() > 0 && waiting[remote][0].due <= now) begin
        summary_t summary = waiting[remote].pop_front();
        occ_valid[remote] = 1'b1;
        occ_tag[remote] = summary.tag;
        occ_slot[remote] = summary.slot;
        occ_detect[remote] = summary.detect;
        occ_level0[remote] = summary.level0;
        occ_level1[remote] = summary.level1;
        occ_chan0[remote] = summary.chan0;
        occ_chan1[remote] = summary.chan1;
      end
    end
  endtask

  // Reset clears the hand-over flag and the summaries in flight, as it does
  // in combine_seq and the partitions.
  task automatic reset(int length);
    @(negedge clk_quarter);
    rst_quarter_n = 1'b0;
    handover_flag = 1'b0;
    for (int remote = 0; remote < 4; remote++) begin
      waiting[remote].delete();
    end
    repeat (length) cycle();
    @(negedge clk_quarter);
    rst_quarter_n = 1'b1;
    resets++;
  endtask

  initial begin
    longint          handover_time;
    int              set;
    int              spacing;
    int              burst = 0;
    int              mode;
    logic [5:0]      tag;
    logic [3:0]      mask;
    logic [1:0]      slots [4];
    logic [15:0]     keep;

    repeat (3) cycle();
    @(negedge clk_quarter);
    rst_quarter_n = 1'b1;

    set = 0;
    handover_time = now + EARLIEST;
    for (int occasion = 0; occasion < OCCASIONS; occasion++) begin
      tag = 6'($urandom());
      mask = $urandom_range(15) == 0 ? 4'($urandom_range(1) ? 4'hF : 4'h0) : 4'($urandom());
      keep = $urandom_range(3) == 0 ? ($urandom_range(1) ? 16'hFFFF : 16'h0000) : 16'($urandom_range(4000));
      mode = $urandom_range(9);
      for (int remote = 0; remote < 4; remote++) begin
        slots[remote] = 2'($urandom_range(2));
      end

      // summaries from before the hand-over to well after it, a few missing,
      // repeated or stray
      for (int remote = 0; remote < 4; remote++) begin
        if (mask[remote] && $urandom_range(19) != 0) begin
          schedule(remote, handover_time + $urandom_range(EARLIEST + 100) - EARLIEST, tag, slots[remote], mode, keep);
        end
        if ($urandom_range(9) == 0) begin
          schedule(remote, handover_time + $urandom_range(2 * EARLIEST) - EARLIEST, tag, slots[remote], mode, keep);
        end
        if ($urandom_range(7) == 0) begin
          schedule(remote, handover_time + $urandom_range(2 * EARLIEST) - EARLIEST,
            $urandom_range(1) ? tag : 6'($urandom()), 2'($urandom()), 4, keep);
        end
      end

      while (now < handover_time) begin
        cycle();
      end
      handover_flag = !handover_flag;
      handover_set = 2'(set);
      handover_tag = tag;
      handover_mask = mask;
      handover_keep = keep;
      for (int remote = 0; remote < 4; remote++) begin
        handover_slot[remote] = slots[remote];
      end
      set = set == 2 ? 0 : set + 1;

      // mostly room for a formation, sometimes bursts of hand-overs that
      // come back to a set while it is formed, and sometimes a pause past
      // the life of a summary
      if (burst > 0) begin
        burst--;
        spacing = $urandom_range(40, 1);
      end else begin
        case ($urandom_range(19))
          0: begin
            burst = $urandom_range(4, 2);
            spacing = $urandom_range(40, 1);
          end
          1: spacing = $urandom_range(90, 1);
          2: spacing = $urandom_range(2300, 1100);
          default: spacing = $urandom_range(500, 100);
        endcase
      end
      handover_time = now + spacing;

      if ($urandom_range(199) == 0) begin
        repeat ($urandom_range(spacing)) cycle();
        reset($urandom_range(5, 1));
        set = 0;
        handover_time = now + EARLIEST;
      end
    end
    repeat (400) cycle();

    // A summary goes at the second wrap of the age counter after it came.
    // Hand-overs are timed so that the formation could start on the cycles
    // around that wrap.
    for (int trial = 0; trial < 40; trial++) begin
      int offset;
      int remote;
      offset = trial % 8 - 4;
      remote = trial / 8 % 4;
      tag = 6'($urandom());
      slots[remote] = 2'($urandom_range(2));
      schedule(remote, now + 1, tag, slots[remote], 4, 16'd0);
      waiting[remote][0].detect = 2'b01;
      repeat (2) cycle();
      while (u_earlier.age_count != 10'd0) begin
        cycle();
      end
      cycle();
      while (u_earlier.age_count != 10'(1023 + offset)) begin
        cycle();
      end
      handover_flag = !handover_flag;
      handover_set = 2'(set);
      handover_tag = tag;
      handover_mask = 4'(1 << remote);
      handover_keep = 16'd0;
      handover_slot[remote] = slots[remote];
      set = set == 2 ? 0 : set + 1;
      repeat (200) cycle();
    end

    for (int set_index = 0; set_index < 3; set_index++) begin
      ready_sets += formed[set_index];
    end
    $display("%0d formations, %0d of them replaced, %0d with m of zero, %0d sets compared, %0d resets",
      formations, replaced, zero_formations, ready_sets, resets);
    if (errors == 0 && ready_sets == 3 && replaced > 0 && zero_formations > 0) begin
      $display("PASS occ_tracker_lockstep_tb: equal over %0d cycles", now);
      $finish;
    end else begin
      $fatal(1, "FAIL occ_tracker_lockstep_tb: %0d mismatches in %0d cycles", errors, now);
    end
  end

endmodule
