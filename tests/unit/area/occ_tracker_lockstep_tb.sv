`timescale 1ns/1ps

module occ_tracker_lockstep_tb;

  int occasions = 3000;
  int seed = 1;
  int unsigned random_state = 1;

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
  logic [2:0][3:0][1:0][15:0] old_weight_i;
  logic [2:0][3:0][1:0][15:0] old_weight_q;
  logic [2:0]                 old_ready;
  logic [2:0][3:0][1:0][15:0] new_weight_i;
  logic [2:0][3:0][1:0][15:0] new_weight_q;
  logic [2:0]                 new_ready;

  int  errors = 0;
  int  cycles = 0;
  int  formed = 0;
  int  nonzero = 0;
  int  resets = 0;
  logic [2:0] ready_before = '0;
  logic [2:0] unused_set = '0;
  logic [2:0] scaling_before = '0;

  occ_tracker_a94c277 u_old (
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
    .weight_i      (old_weight_i),
    .weight_q      (old_weight_q),
    .set_ready     (old_ready)
  );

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

  // one random stream for every process, so that the seed moves them all
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  always #15 clk_quarter = !clk_quarter;

  function automatic logic [15:0] corner_part();
    case (next_random() % 12)
      0: return 16'h8000;
      1: return 16'h7FFF;
      2: return 16'h0000;
      3: return 16'hFFFF;
      4: return 16'h0001;
      5: return 16'h8001;
      6: return 16'((next_random() % 64) - 32);
      7: return 16'($signed(16'(next_random())) >>> (next_random() % 15));
      default: return 16'(next_random());
    endcase
  endfunction

  function automatic logic [15:0] corner_level();
    case (next_random() % 6)
      0: return 16'h0000;
      1: return 16'hFFFF;
      2: return 16'h0100;
      default: return 16'(next_random());
    endcase
  endfunction

  // Weights are compared whenever neither unit is scaling into that set,
  // since the two shift their weights in on different cycles of the
  // formation and end on the same edge. A reset in the middle of that
  // leaves the set with different partial contents, which no readout can
  // use before a whole formation has replaced them.
  always @(negedge clk_quarter) begin
    cycles++;
    if (old_ready !== new_ready) begin
      errors++;
      if (errors < 20) $display("ERROR: cycle %0d: set_ready %b, earlier %b", cycles, new_ready, old_ready);
    end
    for (int set = 0; set < 3; set++) begin
      bit old_scaling;
      bit new_scaling;
      old_scaling = (u_old.phase == 3'd4 || u_old.phase == 3'd5) && u_old.current == 2'(set);
      new_scaling = u_new.phase == 3'd4 && u_new.current == 2'(set);
      if (!rst_quarter_n && scaling_before[set]) begin
        unused_set[set] = 1'b1;
      end
      if (old_ready[set]) begin
        unused_set[set] = 1'b0;
      end
      scaling_before[set] = rst_quarter_n && (old_scaling || new_scaling);
      if (!old_scaling && !new_scaling && !unused_set[set]
          && (old_weight_i[set] !== new_weight_i[set] || old_weight_q[set] !== new_weight_q[set])) begin
        errors++;
        if (errors < 20) $display("ERROR: cycle %0d: weights of set %0d differ", cycles, set);
      end
      if (old_ready[set] && !ready_before[set]) begin
        formed++;
        if (old_weight_i[set] != '0 || old_weight_q[set] != '0) nonzero++;
      end
    end
    ready_before = old_ready;
  end

  task automatic send_summary(int remote, logic [5:0] tag, logic [1:0] slot);
    occ_valid[remote] = 1'b1;
    occ_tag[remote] = tag;
    occ_slot[remote] = slot;
    occ_detect[remote] = next_random() % 4 == 0 ? 2'd0 : 2'(next_random());
    occ_level0[remote] = corner_level();
    occ_level1[remote] = corner_level();
    occ_chan0[remote] = {corner_part(), corner_part()};
    occ_chan1[remote] = {corner_part(), corner_part()};
  endtask

  initial begin
    logic [5:0]      tag;
    logic [3:0]      mask;
    logic [1:0]      slots [4];
    logic [1:0]      set;
    int              delay;
    if ($value$plusargs("occasions=%d", occasions)) begin end
    if ($value$plusargs("seed=%d", seed)) begin end
    random_state = 32'(seed) * 32'd2654435761 + 32'd1;
    repeat (3) @(negedge clk_quarter);
    rst_quarter_n = 1'b1;
    repeat (3) @(negedge clk_quarter);

    set = 2'd0;
    for (int occasion = 0; occasion < occasions; occasion++) begin
      tag = 6'(next_random());
      mask = occasion % 9 == 0 ? 4'b1111 : 4'(next_random());
      for (int remote = 0; remote < 4; remote++) begin
        slots[remote] = 2'(next_random() % 3);
      end

      // hand-over, mostly to the sets in turn
      handover_flag = !handover_flag;
      handover_set = next_random() % 8 == 0 ? 2'(next_random() % 3) : set;
      handover_tag = tag;
      handover_mask = mask;
      handover_slot = {slots[3], slots[2], slots[1], slots[0]};
      handover_keep = corner_level();
      set = set == 2'd2 ? 2'd0 : set + 2'd1;
      @(negedge clk_quarter);

      // summaries of the included remotes in any order, some missing,
      // some late, and strangers with other tags or slots
      delay = next_random() % 4 == 0 ? next_random() % 120 : next_random() % 8;
      repeat (delay) @(negedge clk_quarter);
      for (int remote = 0; remote < 4; remote++) begin
        if (mask[remote] && next_random() % 12 != 0) begin
          send_summary(remote, tag, slots[remote]);
        end else if (next_random() % 3 == 0) begin
          send_summary(remote, next_random() % 2 ? 6'(next_random()) : tag, 2'(next_random()));
        end
        if (next_random() % 2) begin
          @(negedge clk_quarter);
          occ_valid = '0;
        end
      end
      @(negedge clk_quarter);
      occ_valid = '0;

      if (next_random() % 200 == 0) begin
        repeat (next_random() % 100) @(negedge clk_quarter);
        rst_quarter_n = 1'b0;
        resets++;
        repeat (1 + next_random() % 3) @(negedge clk_quarter);
        rst_quarter_n = 1'b1;
      end

      // mostly long enough for a formation, sometimes far shorter
      case (next_random() % 4)
        0: delay = next_random() % 40;
        1: delay = 80 + next_random() % 40;
        default: delay = next_random() % 200;
      endcase
      repeat (delay) @(negedge clk_quarter);
    end

    repeat (200) @(negedge clk_quarter);
    $display("%0d cycles compared, %0d formations, %0d with weights, %0d resets", cycles, formed, nonzero, resets);
    if (nonzero < occasions / 10) begin
      errors++;
      $display("ERROR: too few formations with weights");
    end
    if (errors == 0) begin
      $display("PASS occ_tracker_lockstep_tb");
    end else begin
      $display("FAIL occ_tracker_lockstep_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
