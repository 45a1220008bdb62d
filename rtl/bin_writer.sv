module bin_writer (
  input  logic         clk_half,
  input  logic         rst_half_n,
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_en,

  input  logic [23:0]  west_bin0,
  input  logic [23:0]  west_bin1,
  input  logic         west_valid,
  input  logic [5:0]   west_tag,

  input  logic         cfg_valid,
  input  logic         cfg_seq,
  input  logic [4:0]   cfg_first_tag,
  input  logic [63:0]  cfg_roots,
  input  logic [4:0]   cfg_win_len,
  input  logic [15:0]  cfg_thr_scale,
  input  logic [7:0]   cfg_srs_len,

  input  logic         cmb_opened,
  input  logic [4:0]   cmb_open_tag,

  output logic         bin_write_enable,
  output logic [8:0]   bin_write_address,
  output logic [23:0]  bin_write_data0,
  output logic [23:0]  bin_write_data1,

  input  logic         head_select,
  output logic [263:0] head_bins0,
  output logic [263:0] head_bins1,

  output logic         done_toggle,
  output logic [5:0]   done_tag,
  output logic [1:0]   done_slot,
  output logic [7:0]   done_len,
  output logic         done_head,
  output logic [63:0]  done_roots,
  output logic [4:0]   done_win_len,
  output logic [30:0]  done_energy0,
  output logic [30:0]  done_energy1,
  output logic [30:0]  done_thr0,
  output logic [30:0]  done_thr1,
  output logic [23:0]  done_first0,
  output logic [23:0]  done_first1,

  output logic         sts_blk_drop
);

  localparam logic [7:0]  PRACH_LENGTH = 8'd139;
  localparam int          HEAD_BINS = 11;
  localparam logic [9:0]  SPAN_LIMIT = 10'd768;
  localparam logic [10:0] SPACING = 11'd1024;
  localparam logic [11:0] SLOT_HOLD = 12'd2303;

  // west input register
  logic        in_valid;
  logic        in_sampled;
  logic        in_idle;
  logic [5:0]  in_tag;
  logic [23:0] in_bin0;
  logic [23:0] in_bin1;

  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      in_valid <= 1'b0;
      in_sampled <= 1'b0;
      in_idle <= 1'b0;
    end else begin
      in_valid <= west_valid;
      in_sampled <= 1'b1;
      in_idle <= in_sampled && !in_valid;
    end
  end

  always_ff @(posedge clk_half) begin
    in_tag <= west_tag;
    in_bin0 <= west_bin0;
    in_bin1 <= west_bin1;
  end

  // configuration copy and waiting commits
  localparam int SETTINGS = 93;

  logic                     cfg_valid_q;
  logic                     cfg_seq_q;
  logic [4:0]               cfg_first_tag_q;
  logic [SETTINGS-1:0]      cfg_settings_q;
  logic                     opened_q;
  logic [4:0]               open_tag_q;
  logic                     half_edge;
  logic                     opening_commit;
  logic                     top_event;
  logic [1:0]               next_count;
  logic [2:0][4:0]          next_tag;
  logic [2:0][SETTINGS-1:0] next_settings;
  logic [1:0]               kept;
  logic [1:0]               due_count;
  logic                     room;

  commit_queue #(
    .WIDTH (SETTINGS)
  ) u_commit_queue (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_half      (clk_half),
    .rst_half_n    (rst_half_n),
    .scan_en       (scan_en),
    .cfg_valid     (cfg_valid),
    .cfg_seq       (cfg_seq),
    .cfg_first_tag (cfg_first_tag),
    .cfg_payload   ({cfg_roots, cfg_win_len, cfg_thr_scale, cfg_srs_len}),
    .cmb_opened    (cmb_opened),
    .cmb_open_tag  (cmb_open_tag),
    .half_edge     (half_edge),
    .cfg_valid_q   (cfg_valid_q),
    .cfg_seq_q     (cfg_seq_q),
    .first_tag_q   (cfg_first_tag_q),
    .payload_q     (cfg_settings_q),
    .opened_q      (opened_q),
    .open_tag_q    (open_tag_q),
    .opening       (opening_commit),
    .top_event     (top_event),
    .next_count    (next_count),
    .next_tag      (next_tag),
    .next_payload  (next_settings),
    .kept          (kept),
    .due_count     (due_count),
    .room          (room)
  );

  // port state and adopted settings
  logic        port_open;
  logic        armed;
  logic        number_known;
  logic [4:0]  count_base;
  logic        top_forward;
  logic [2:0][4:0] count_from;
  logic [2:0]  reached;
  logic [2:0]  picked;
  logic [1:0]  latest;
  logic [1:0]  taken;
  logic [1:0]  taken_kept;
  logic [1:0]  taken_after;
  logic        adopt_waiting;
  logic [SETTINGS-1:0] adopted_settings;
  logic [63:0] active_roots;
  logic [4:0]  active_win_len;
  logic [15:0] active_scale;
  logic [7:0]  active_srs_len;

  // block state
  logic        blk_open;
  logic        blk_dropped;
  logic [5:0]  blk_tag;
  logic [63:0] blk_roots;
  logic [4:0]  blk_win_len;
  logic [15:0] blk_scale;
  logic [7:0]  blk_count;
  logic [7:0]  blk_len;
  logic [1:0]  blk_slot;
  logic [9:0]  span_count;
  logic [10:0] gap_count;
  logic [2:0]  slot_taken;
  logic [11:0] slot_hold [3];
  logic        head_sel;

  // framing decisions
  logic        port_live;
  logic        framing_on;
  logic        bin_valid;
  logic        same_tag;
  logic        cut;
  logic        continues;
  logic        span_over;
  logic        old_last;
  logic        old_gap_fail;
  logic        old_drop;
  logic        old_done;
  logic        new_first;
  logic        adopt;
  logic [63:0] block_roots;
  logic [4:0]  block_win_len;
  logic [15:0] block_scale;
  logic [7:0]  block_srs_len;
  logic [7:0]  new_len;
  logic        new_last;
  logic [2:0]  slot_free;
  logic        new_has_slot;
  logic [1:0]  new_slot;
  logic        new_gap_fail;
  logic        new_drop;
  logic        new_done;
  logic        done;
  logic        reach;
  logic        write_bin;
  logic [7:0]  bin_number;
  logic [1:0]  slot_now;
  logic [8:0]  slot_base;

  assign port_live = port_open || cfg_valid_q;
  assign framing_on = port_live && (armed || in_idle);
  assign bin_valid = framing_on && in_valid;
  assign same_tag = in_tag == blk_tag;
  assign cut = bin_valid && blk_open && !same_tag;
  assign continues = bin_valid && blk_open && same_tag;
  assign span_over = blk_open && span_count > SPAN_LIMIT;
  assign old_last = continues && blk_count == blk_len - 8'd1;
  assign old_gap_fail = old_last && gap_count < SPACING;
  assign old_drop = blk_open && !blk_dropped && (cut || span_over || old_gap_fail);
  assign old_done = old_last && !blk_dropped && !span_over && !old_gap_fail;

  assign new_first = bin_valid && (!blk_open || cut);

  // The port counts occasion numbers forward from the latest that it knows: that of its previous
  // block, or the top's number, whichever came later. Before either, it counts from 16 before the
  // named number.
  assign top_forward = top_event && (!number_known || open_tag_q != count_base);

  // A block adopts the latest waiting commit that its number reaches, and a commit that falls due is
  // adopted at once, unless the port has taken it or a later one already. An open block keeps the
  // settings of its first bin.
  always_comb begin
    for (int index = 0; index < 3; index++) begin
      count_from[index] = number_known ? count_base : next_tag[index] ^ 5'h10;
      reached[index] = 2'(index) < next_count && 5'(in_tag[4:0] - count_from[index]) >= 5'(next_tag[index] - count_from[index]);
      picked[index] = 2'(index) < due_count || (new_first && reached[index]);
    end
    latest = picked[2] ? 2'd2 : (picked[1] ? 2'd1 : 2'd0);
  end

  assign taken_kept = taken < kept ? taken : kept;
  assign adopt_waiting = !opening_commit && picked != 3'd0 && latest >= taken_kept;
  assign taken_after = adopt_waiting ? latest + 2'd1 : taken_kept;
  assign adopt = opening_commit || adopt_waiting;
  assign adopted_settings = opening_commit ? cfg_settings_q : next_settings[latest];

  always_comb begin
    if (adopt) begin
      {block_roots, block_win_len, block_scale, block_srs_len} = adopted_settings;
    end else begin
      block_roots = active_roots;
      block_win_len = active_win_len;
      block_scale = active_scale;
      block_srs_len = active_srs_len;
    end
  end
  assign new_len = in_tag[5] ? block_srs_len : PRACH_LENGTH;
  assign new_last = new_first && new_len == 8'd1;

  // a slot dropped in this cycle is free at once
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      slot_free[s] = (!slot_taken[s] && slot_hold[s] == 12'd0) || (old_drop && blk_slot == s[1:0]);
    end
  end

  assign new_has_slot = |slot_free;
  assign new_slot = slot_free[0] ? 2'd0 : (slot_free[1] ? 2'd1 : 2'd2);
  assign new_gap_fail = new_last && gap_count < SPACING;
  assign new_drop = new_first && (!new_has_slot || new_gap_fail);
  assign new_done = new_last && new_has_slot && !new_gap_fail;

  assign done = old_done || new_done;
  assign reach = old_last || new_last;
  assign write_bin = (continues && !blk_dropped && !old_drop) || (new_first && !new_drop);
  assign bin_number = new_first ? 8'd0 : blk_count;
  assign slot_now = new_first ? new_slot : blk_slot;

  always_comb begin
    case (slot_now)
      2'd1:    slot_base = 9'd170;
      2'd2:    slot_base = 9'd340;
      default: slot_base = 9'd0;
    endcase
  end

  // the port opens on the first edge with cfg_valid high and takes the commit at once
  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      port_open <= 1'b0;
      armed <= 1'b0;
      number_known <= 1'b0;
      taken <= 2'd0;
    end else begin
      port_open <= port_live;
      armed <= framing_on;
      if (new_first || top_forward) begin
        number_known <= 1'b1;
      end
      if (opening_commit) begin
        taken <= 2'd0;
      end else begin
        taken <= taken_after > due_count ? taken_after - due_count : 2'd0;
      end
    end
  end

  always_ff @(posedge clk_half) begin
    if (new_first) begin
      count_base <= in_tag[4:0];
    end else if (top_forward) begin
      count_base <= open_tag_q;
    end
  end

  logic adopt_clk;

  ulc_clock_gate u_adopt_gate (
    .clk         (clk_half),
    .enable      (adopt),
    .test_enable (scan_en),
    .gclk        (adopt_clk)
  );

  always_ff @(posedge adopt_clk) begin
    active_roots <= block_roots;
    active_win_len <= block_win_len;
    active_scale <= block_scale;
    active_srs_len <= block_srs_len;
  end

  // block framing
  always_ff @(posedge clk_half) begin
    if (new_first) begin
      blk_tag <= in_tag;
      blk_len <= new_len;
      blk_slot <= new_slot;
      blk_roots <= block_roots;
      blk_win_len <= block_win_len;
      blk_scale <= block_scale;
    end
  end

  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      blk_open <= 1'b0;
      blk_dropped <= 1'b0;
      blk_count <= 8'd0;
      span_count <= 10'd0;
      gap_count <= SPACING;
    end else begin
      if (new_first) begin
        blk_open <= !new_last;
        blk_dropped <= new_drop;
        blk_count <= 8'd1;
        span_count <= 10'd1;
      end else if (blk_open) begin
        if (continues) begin
          blk_count <= blk_count + 8'd1;
        end
        if (old_last) begin
          blk_open <= 1'b0;
        end
        if (old_drop) begin
          blk_dropped <= 1'b1;
        end
        if (!span_over) begin
          span_count <= span_count + 10'd1;
        end
      end
      if (reach) begin
        gap_count <= 11'd1;
      end else if (gap_count < SPACING) begin
        gap_count <= gap_count + 11'd1;
      end
    end
  end

  // slot use
  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      slot_taken <= 3'd0;
      for (int s = 0; s < 3; s++) begin
        slot_hold[s] <= 12'd0;
      end
    end else begin
      for (int s = 0; s < 3; s++) begin
        if (slot_hold[s] != 12'd0) begin
          slot_hold[s] <= slot_hold[s] - 12'd1;
        end
        if ((old_drop || old_done) && blk_slot == s[1:0]) begin
          slot_taken[s] <= 1'b0;
        end
        if (old_done && blk_slot == s[1:0]) begin
          slot_hold[s] <= SLOT_HOLD;
        end
        if (new_first && !new_drop && !new_last && new_slot == s[1:0]) begin
          slot_taken[s] <= 1'b1;
        end
        if (new_done && new_slot == s[1:0]) begin
          slot_hold[s] <= SLOT_HOLD;
        end
      end
    end
  end

  // a cut block and a one-bin block that fails the spacing can drop together, but never twice in a row,
  // so one pending drop is enough
  logic       drop_pending;
  logic [1:0] drop_total;

  assign drop_total = {1'b0, old_drop} + {1'b0, new_drop} + {1'b0, drop_pending};

  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      sts_blk_drop <= 1'b0;
      drop_pending <= 1'b0;
    end else begin
      sts_blk_drop <= drop_total != 2'd0;
      drop_pending <= drop_total[1];
    end
  end

  a_drop_count: assert property (@(posedge clk_half) disable iff (!rst_half_n) drop_total != 2'd3);

  // write data and energy, gated by valid bins
  // the framing, spacing and slot counters stay on the free clock, since gating them would make
  // legal blocks look too close
  logic        data_clk;
  logic [30:0] energy0;
  logic [30:0] energy1;
  logic [30:0] energy0_next;
  logic [30:0] energy1_next;
  logic signed [11:0] in_i0;
  logic signed [11:0] in_q0;
  logic signed [11:0] in_i1;
  logic signed [11:0] in_q1;
  logic [23:0] square0;
  logic [23:0] square1;

  ulc_clock_gate u_data_gate (
    .clk         (clk_half),
    .enable      (bin_valid),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  assign in_i0 = in_bin0[23:12];
  assign in_q0 = in_bin0[11:0];
  assign in_i1 = in_bin1[23:12];
  assign in_q1 = in_bin1[11:0];
  assign square0 = 24'(in_i0 * in_i0) + 24'(in_q0 * in_q0);
  assign square1 = 24'(in_i1 * in_i1) + 24'(in_q1 * in_q1);
  assign energy0_next = (new_first ? 31'd0 : energy0) + {7'd0, square0};
  assign energy1_next = (new_first ? 31'd0 : energy1) + {7'd0, square1};

  always_ff @(posedge data_clk) begin
    energy0 <= energy0_next;
    energy1 <= energy1_next;
    bin_write_address <= slot_base + {1'b0, bin_number};
    bin_write_data0 <= in_bin0;
    bin_write_data1 <= in_bin1;
  end

  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      bin_write_enable <= 1'b0;
    end else begin
      bin_write_enable <= write_bin;
    end
  end

  // head bins, double buffered
  // bin 0 of an srs block is kept there for its summary
  logic [23:0] head0 [2][HEAD_BINS];
  logic [23:0] head1 [2][HEAD_BINS];
  logic        head_write;

  assign head_write = (new_first || continues) && bin_number < 8'(HEAD_BINS) && (!in_tag[5] || bin_number == 8'd0);

  // one gate for each buffer and bin, with both antennas behind it
  for (genvar b = 0; b < 2; b++) begin : g_head_buffer
    for (genvar n = 0; n < HEAD_BINS; n++) begin : g_bin
      logic        bin_clk;
      logic [23:0] word0;
      logic [23:0] word1;

      ulc_clock_gate u_gate (
        .clk         (clk_half),
        .enable      (head_write && head_sel != 1'(b) && bin_number[3:0] == 4'(n)),
        .test_enable (scan_en),
        .gclk        (bin_clk)
      );

      always_ff @(posedge bin_clk) begin
        word0 <= in_bin0;
        word1 <= in_bin1;
      end

      assign head0[b][n] = word0;
      assign head1[b][n] = word1;
    end
  end

  for (genvar n = 0; n < HEAD_BINS; n++) begin : g_head
    assign head_bins0[24*n +: 24] = head0[head_select][n];
    assign head_bins1[24*n +: 24] = head1[head_select][n];
  end

  // completion record, held until the next accepted block
  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      head_sel <= 1'b0;
      done_toggle <= 1'b0;
    end else if (done) begin
      if (!in_tag[5]) begin
        head_sel <= !head_sel;
      end
      done_toggle <= !done_toggle;
    end
  end

  logic        done_clk;
  logic [15:0] done_scale;

  ulc_clock_gate u_done_gate (
    .clk         (clk_half),
    .enable      (done),
    .test_enable (scan_en),
    .gclk        (done_clk)
  );

  always_ff @(posedge done_clk) begin
    done_tag <= in_tag;
    done_slot <= slot_now;
    done_len <= new_first ? new_len : blk_len;
    done_head <= !head_sel;
    done_roots <= new_first ? block_roots : blk_roots;
    done_win_len <= new_first ? block_win_len : blk_win_len;
    done_energy0 <= energy0_next;
    done_energy1 <= energy1_next;
    done_first0 <= new_first ? in_bin0 : head0[!head_sel][0];
    done_first1 <= new_first ? in_bin1 : head1[!head_sel][0];
    done_scale <= new_first ? block_scale : blk_scale;
  end

  // thresholds through one multiplier of half width, shared by both antennas
  // The scale is taken a byte at a time, low byte first, and the low partial product keeps only the
  // bits that carry into the result. Antenna 0 is final at T + 6 and antenna 1 at T + 10, and the
  // scheduler reads antenna 1 no earlier than T + 12.
  logic [3:0]  thr_step;
  logic        thr_antenna0;
  logic        thr_high;
  logic [30:0] thr_energy;
  logic [7:0]  thr_byte;
  logic [30:0] thr_partial;
  logic [30:0] thr_carry;
  logic [38:0] thr_sum;

  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      thr_step <= 4'd0;
    end else begin
      thr_step <= {thr_step[2:0], done};
    end
  end

  assign thr_antenna0 = thr_step[0] || thr_step[1];
  assign thr_high = thr_step[1] || thr_step[3];
  assign thr_energy = thr_antenna0 ? done_energy0 : done_energy1;
  assign thr_byte = thr_high ? done_scale[15:8] : done_scale[7:0];
  assign thr_carry = thr_high ? thr_partial : 31'd0;
  assign thr_sum = thr_energy * thr_byte + {8'd0, thr_carry};

  logic partial_clk;
  logic thr0_clk;
  logic thr1_clk;

  ulc_clock_gate u_partial_gate (
    .clk         (clk_half),
    .enable      (thr_step[0] || thr_step[2]),
    .test_enable (scan_en),
    .gclk        (partial_clk)
  );

  ulc_clock_gate u_thr0_gate (
    .clk         (clk_half),
    .enable      (thr_step[1]),
    .test_enable (scan_en),
    .gclk        (thr0_clk)
  );

  ulc_clock_gate u_thr1_gate (
    .clk         (clk_half),
    .enable      (thr_step[3]),
    .test_enable (scan_en),
    .gclk        (thr1_clk)
  );

  always_ff @(posedge partial_clk) begin
    thr_partial <= thr_sum[38:8];
  end

  always_ff @(posedge thr0_clk) begin
    done_thr0 <= thr_sum[38:8];
  end

  always_ff @(posedge thr1_clk) begin
    done_thr1 <= thr_sum[38:8];
  end

  // blocks complete at least 1,024 cycles apart, so a threshold is never restarted half way
  a_thr_steps: assert property (@(posedge clk_half) disable iff (!rst_half_n) done |-> thr_step[2:0] == 3'd0);

endmodule
