`timescale 1ns/1ps

module combine_seq_lockstep_tb;

  int occasions = 400;
  int seed = 1;
  int unsigned random_state = 1;

  logic             clk_core = 1'b0;
  logic             rst_core_n = 1'b0;
  logic             clk_half = 1'b0;
  logic             rst_half_n = 1'b0;
  logic [3:0]       blk_done = '0;
  logic [3:0][1:0]  blk_slot = '0;
  logic [3:0][5:0]  blk_tag = '0;
  logic [3:0][7:0]  blk_len = '0;
  logic             cfg_valid = 1'b0;
  logic             cfg_seq = 1'b0;
  logic [4:0]       cfg_first_tag = '0;
  logic [15:0]      cfg_srs_keep = 16'h0100;
  logic [2:0]       set_ready = '0;
  logic [94:0]     old_ports;
  logic [94:0]     new_ports;

  int  errors = 0;
  int  cycles = 0;
  int  strobes = 0;
  int  handovers = 0;
  int  late = 0;
  int  dropped = 0;
  int  resets = 0;
  int  adoptions = 0;
  logic flag_before = 1'b0;

  wire [3:0]       old_rd_valid;
  wire [3:0][8:0]  old_rd_addr;
  wire             old_strobe;
  wire [3:0]       old_use;
  wire [1:0]       old_set;
  wire [5:0]       old_tag;
  wire             old_ready;
  wire             old_flag;
  wire [1:0]       old_handover_set;
  wire [5:0]       old_handover_tag;
  wire [3:0]       old_handover_mask;
  wire [3:0][1:0]  old_handover_slot;
  wire [15:0]      old_handover_keep;
  wire [2:0]       old_late;
  wire             old_dropped;
  wire [3:0]       new_rd_valid;
  wire [3:0][8:0]  new_rd_addr;
  wire             new_strobe;
  wire [3:0]       new_use;
  wire [1:0]       new_set;
  wire [5:0]       new_tag;
  wire             new_ready;
  wire             new_flag;
  wire [1:0]       new_handover_set;
  wire [5:0]       new_handover_tag;
  wire [3:0]       new_handover_mask;
  wire [3:0][1:0]  new_handover_slot;
  wire [15:0]      new_handover_keep;
  wire [2:0]       new_late;
  wire             new_dropped;
  wire             new_opened;
  wire [4:0]       new_open_tag;
  logic            old_opened = 1'b0;
  logic [4:0]      old_open_tag = '0;
  int              openings = 0;

  combine_seq_a94c277 u_old (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .blk_done         (blk_done),
    .blk_slot         (blk_slot),
    .blk_tag          (blk_tag),
    .blk_len          (blk_len),
    .cfg_valid        (cfg_valid),
    .cfg_seq          (cfg_seq),
    .cfg_first_tag    (cfg_first_tag),
    .cfg_srs_keep     (cfg_srs_keep),
    .set_ready        (set_ready),
    .cmb_rd_valid     (old_rd_valid),
    .cmb_rd_addr      (old_rd_addr),
    .read_strobe      (old_strobe),
    .read_use         (old_use),
    .read_set         (old_set),
    .read_tag         (old_tag),
    .read_ready       (old_ready),
    .handover_flag    (old_flag),
    .handover_set     (old_handover_set),
    .handover_tag     (old_handover_tag),
    .handover_mask    (old_handover_mask),
    .handover_slot    (old_handover_slot),
    .handover_keep    (old_handover_keep),
    .late_blocks      (old_late),
    .dropped_occasion (old_dropped)
  );

  combine_seq u_new (
    .scan_en          (1'b0),
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .clk_half         (clk_half),
    .rst_half_n       (rst_half_n),
    .blk_done         (blk_done),
    .blk_slot         (blk_slot),
    .blk_tag          (blk_tag),
    .blk_len          (blk_len),
    .cfg_valid        (cfg_valid),
    .cfg_seq          (cfg_seq),
    .cfg_first_tag    (cfg_first_tag),
    .cfg_srs_keep     (cfg_srs_keep),
    .commit_room      (),
    .set_ready        (set_ready),
    .cmb_rd_valid     (new_rd_valid),
    .cmb_rd_addr      (new_rd_addr),
    .cmb_opened       (new_opened),
    .cmb_open_tag     (new_open_tag),
    .read_strobe      (new_strobe),
    .read_use         (new_use),
    .read_set         (new_set),
    .read_tag         (new_tag),
    .read_ready       (new_ready),
    .handover_flag    (new_flag),
    .handover_set     (new_handover_set),
    .handover_tag     (new_handover_tag),
    .handover_mask    (new_handover_mask),
    .handover_slot    (new_handover_slot),
    .handover_keep    (new_handover_keep),
    .late_blocks      (new_late),
    .dropped_occasion (new_dropped)
  );

  assign old_ports = {old_rd_valid, old_rd_addr, old_strobe, old_use, old_set, old_tag, old_ready, old_flag,
    old_handover_set, old_handover_tag, old_handover_mask, old_handover_slot, old_handover_keep, old_late, old_dropped};
  assign new_ports = {new_rd_valid, new_rd_addr, new_strobe, new_use, new_set, new_tag, new_ready, new_flag,
    new_handover_set, new_handover_tag, new_handover_mask, new_handover_slot, new_handover_keep, new_late, new_dropped};

  // The earlier design has no such outputs, so the number of the occasion
  // that it opened last is kept here from its own window openings.
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      old_opened <= 1'b0;
    end else if (u_old.take_block && u_old.window_hit == '0 && !u_old.occasion_hit && u_old.free_found) begin
      old_opened <= 1'b1;
      old_open_tag <= u_old.taken_tag[4:0];
      openings++;
    end
  end

  // one random stream for every process, so that the seed moves them all
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  always #5 clk_core = !clk_core;

  always @(posedge clk_core) begin
    clk_half <= !clk_half;
  end

  // the divided domain leaves reset a clk_half cycle after the core
  always @(negedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rst_half_n <= 1'b0;
    end else if (clk_half) begin
      rst_half_n <= 1'b1;
    end
  end

  // ports compared on every cycle, unknown values included
  always @(negedge clk_core) begin
    cycles++;
    if (old_ports !== new_ports) begin
      errors++;
      if (errors < 20) $display("ERROR: cycle %0d: earlier %h, new %h", cycles, old_ports, new_ports);
    end
    if (new_opened !== old_opened || (old_opened && new_open_tag !== old_open_tag)) begin
      errors++;
      if (errors < 20) $display("ERROR: cycle %0d: opened %b number %0d, expected %b number %0d", cycles, new_opened,
        new_open_tag, old_opened, old_open_tag);
    end
    if (old_strobe === 1'b1) strobes++;
    if (old_late !== 3'd0) late++;
    if (old_dropped === 1'b1) dropped++;
    if (u_old.adopt_taken === 1'b1 && u_old.started === 1'b1) adoptions++;
  end

  always @(negedge clk_core) begin
    if (old_flag !== flag_before) handovers++;
    flag_before = old_flag;
  end

  // weight sets come and go at random
  always @(negedge clk_core) begin
    if (next_random() % 300 == 0) set_ready[next_random() % 3] = next_random() % 4 != 0;
  end

  initial begin
    int         reference;
    int         offset [4];
    logic [5:0] tag;
    logic [7:0] length;
    int         order [4];
    logic       moved;
    logic       commit;
    logic [5:0] recent [2] = '{6'h3f, 6'h3f};
    if ($value$plusargs("occasions=%d", occasions)) begin end
    if ($value$plusargs("seed=%d", seed)) begin end
    random_state = 32'(seed) * 32'd2654435761 + 32'd1;
    repeat (3) @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (20) @(negedge clk_core);

    for (int occasion = 0; occasion < occasions; occasion++) begin
      tag = next_random() % 3 == 0 ? 6'(next_random()) : 6'({next_random() % 2, 5'(occasion)});
      length = next_random() % 2 ? 8'd139 : 8'(1 + next_random() % 170);

      // A commit names the occasion that follows it, which then opens, so
      // that the earlier design, which waits for that number, adopts where
      // the new one does. Its tag must not be open from the occasions before.
      // Nor may its number be the one that the top opened last: the new
      // design counts from that number and takes the commit only at the next
      // new one, as the specification allows for a commit loaded after its
      // occasion, where the earlier design takes it at the other tag of that
      // number.
      commit = next_random() % 8 == 0 && u_old.commit_fresh !== 1'b1;
      if (commit) begin
        tag = 6'({next_random() % 2, 5'(occasion)});
        commit = tag != recent[0] && tag != recent[1] && !(old_opened && tag[4:0] == old_open_tag);
      end
      if (commit) begin
        cfg_valid = 1'b1;
        cfg_seq = !cfg_seq;
        cfg_first_tag = tag[4:0];
        cfg_srs_keep = 16'(next_random());
      end
      recent[1] = recent[0];
      recent[0] = tag;

      // completions of the remotes on clk_half edges around the first,
      // inside the window, at its edge and beyond it
      for (int remote = 0; remote < 4; remote++) begin
        case (next_random() % 8)
          0: offset[remote] = 2 * (60 + next_random() % 8);
          1: offset[remote] = 2 * (next_random() % 120);
          2: offset[remote] = -1;
          default: offset[remote] = 2 * (next_random() % 20);
        endcase
      end
      if (commit) offset[0] = 2 * (next_random() % 20);

      // A block just past the window of another waits for the window to
      // close in the new design and is taken at once in the earlier one, so
      // such blocks move to after the close. The turn of each remote can
      // take a block up to three cycles late, hence the margin.
      moved = 1'b1;
      while (moved) begin
        moved = 1'b0;
        for (int remote = 0; remote < 4; remote++) begin
          for (int other = 0; other < 4; other++) begin
            if (offset[other] >= 0 && offset[remote] > offset[other] + 124 && offset[remote] < offset[other] + 144) begin
              offset[remote] = offset[other] + 144;
              moved = 1'b1;
            end
          end
        end
      end
      for (int step = 0; step <= 400; step++) begin
        blk_done = '0;
        for (int remote = 0; remote < 4; remote++) begin
          if (offset[remote] == step) begin
            blk_done[remote] = 1'b1;
            blk_tag[remote] = next_random() % 20 == 0 && !commit ? 6'(next_random()) : tag;
            blk_slot[remote] = 2'(next_random() % 3);
            blk_len[remote] = next_random() % 10 == 0 ? 8'(1 + next_random() % 170) : length;
          end
        end
        @(negedge clk_core);
      end
      blk_done = '0;

      if (next_random() % 60 == 0) begin
        repeat (next_random() % 4000) @(negedge clk_core);
        rst_core_n = 1'b0;
        resets++;
        repeat (1 + next_random() % 3) @(negedge clk_core);
        rst_core_n = 1'b1;
      end

      // mostly the legal spacing, sometimes closer
      case (next_random() % 6)
        0: repeat (2 * (next_random() % 1000)) @(negedge clk_core);
        default: repeat (2 * (800 + next_random() % 400)) @(negedge clk_core);
      endcase
    end

    repeat (9000) @(negedge clk_core);
    $display("%0d cycles compared, %0d read strobes, %0d hand-overs, %0d late, %0d dropped, %0d resets, %0d commits adopted, %0d openings",
      cycles, strobes, handovers, late, dropped, resets, adoptions, openings);
    if (strobes < occasions * 50) begin
      errors++;
      $display("ERROR: too few reads");
    end
    if (errors == 0) begin
      $display("PASS combine_seq_lockstep_tb");
    end else begin
      $display("FAIL combine_seq_lockstep_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
