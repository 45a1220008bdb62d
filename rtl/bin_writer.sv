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

  // configuration copy
  // the core loads a commit on any of its edges, so the copy is kept on clk_core and takes it only on
  // an edge where clk_half does not rise. A zero-delay simulation would otherwise show a clk_half
  // flip-flop the new value on a common edge, where silicon sees the old one.
  logic        half_toggle;
  logic        half_seen;
  logic        half_seen_last;
  logic        copy_enable;
  logic        cfg_valid_q;
  logic        cfg_seq_q;
  logic [4:0]  cfg_first_tag_q;
  logic [63:0] cfg_roots_q;
  logic [4:0]  cfg_win_len_q;
  logic [15:0] cfg_thr_scale_q;
  logic [7:0]  cfg_srs_len_q;
  logic        opened_q;
  logic [4:0]  open_tag_q;

  // reset with the core, which leaves reset first, so that the phase is known when this domain starts
  always_ff @(posedge clk_half or negedge rst_core_n) begin
    if (!rst_core_n) begin
      half_toggle <= 1'b0;
    end else begin
      half_toggle <= !half_toggle;
    end
  end

  // a change seen at this edge means that clk_half rises at the next one
  assign copy_enable = half_seen == half_seen_last;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      half_seen <= 1'b0;
      half_seen_last <= 1'b0;
    end else begin
      half_seen <= half_toggle;
      half_seen_last <= half_seen;
    end
  end

  logic copy_clk;

  ulc_clock_gate u_copy_gate (
    .clk         (clk_core),
    .enable      (copy_enable),
    .test_enable (scan_en),
    .gclk        (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_valid_q <= 1'b0;
      opened_q <= 1'b0;
    end else begin
      cfg_valid_q <= cfg_valid;
      opened_q <= cmb_opened;
    end
  end

  always_ff @(posedge copy_clk) begin
    cfg_seq_q <= cfg_seq;
    cfg_first_tag_q <= cfg_first_tag;
    cfg_roots_q <= cfg_roots;
    cfg_win_len_q <= cfg_win_len;
    cfg_thr_scale_q <= cfg_thr_scale;
    cfg_srs_len_q <= cfg_srs_len;
    open_tag_q <= cmb_open_tag;
  end

  // port state and adopted settings
  logic        port_open;
  logic        armed;
  logic        seq_seen;
  logic        commit_pending;
  logic        commit_fresh;
  logic        number_known;
  logic [4:0]  count_base;
  logic [4:0]  count_from;
  logic        opened_seen;
  logic [4:0]  open_seen_tag;
  logic        top_event;
  logic [4:0]  top_distance;
  logic        top_forward;
  logic        named_due;
  logic        newest_to_held;
  logic        idle;
  logic        held_due;
  logic        held_due_now;
  logic [4:0]  named_distance;
  logic [4:0]  block_distance;
  logic        named_reached;
  logic        arrival;
  logic        held_waits;
  logic [4:0]  held_first_tag;
  logic [63:0] held_roots;
  logic [4:0]  held_win_len;
  logic [15:0] held_scale;
  logic [7:0]  held_srs_len;
  logic [4:0]  held_distance;
  logic        held_reached;
  logic        held_kept;
  logic        held_load;
  logic        adopt_newest;
  logic        adopt_held;
  logic [63:0] active_roots;
  logic [4:0]  active_win_len;
  logic [15:0] active_scale;
  logic [7:0]  active_srs_len;

  // block state
  logic        blk_open;
  logic        blk_dropped;
  logic [5:0]  blk_tag;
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
  logic        opening;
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
  // each change of cfg_seq is a commit that waits for the first block of its occasion
  assign opening = !port_open && cfg_valid_q;
  assign arrival = cfg_valid_q && cfg_seq_q != seq_seen;
  assign commit_fresh = commit_pending || arrival;

  // Occasion numbers wrap at 32, so they are counted forward from the latest number that the port
  // knows: that of its previous block, or that of the occasion that the top opened last, whichever
  // came later. The top opens an occasion whenever any remote sends one, so a port that sends nothing
  // counts as the top does. Before either, it counts from 16 before the named number.
  assign count_from = number_known ? count_base : cfg_first_tag_q ^ 5'h10;
  assign named_distance = cfg_first_tag_q - count_from;
  assign block_distance = in_tag[4:0] - count_from;
  assign named_reached = block_distance >= named_distance;

  // Each new number from the top moves the count on, 1 to 31 ahead, as the top counts its own. When
  // it reaches a waiting commit's occasion, that commit is due and is adopted at the port's next
  // block, whatever that block's number.
  assign top_event = opened_q && (!opened_seen || open_tag_q != open_seen_tag);
  assign top_distance = open_tag_q - count_from;
  assign top_forward = top_event && (!number_known || top_distance != 5'd0);
  assign named_due = top_forward && top_distance >= named_distance;

  // The held copy keeps the earliest commit that waits. A newer commit that names a later occasion
  // leaves it waiting, because the other ports may have adopted it already. A due commit is adopted
  // at once while no block is open, so that a port that sends nothing keeps the same commits waiting
  // as the top. Inside a block, a newest commit that falls due moves into the held copy in place of
  // any earlier one, which can no longer apply, and stays held until the block ends. A block past
  // its span is dropped and no longer reads the settings, and it counts as ended here, since a
  // remote that stops in the middle of a block leaves it open until its next first bin.
  assign idle = (!blk_open || span_over) && !new_first;
  assign held_distance = held_first_tag - count_from;
  assign held_due_now = held_due || (top_forward && top_distance >= held_distance);
  assign held_reached = block_distance >= held_distance || held_due_now;
  assign held_kept = held_waits && (held_due_now || held_distance < named_distance);

  assign adopt_newest = opening || (commit_fresh && ((new_first && (named_reached || named_due)) || (idle && named_due)));
  assign adopt_held = !adopt_newest && held_waits && ((new_first && held_reached) || (idle && held_due_now));
  assign adopt = adopt_newest || adopt_held;
  assign newest_to_held = commit_fresh && named_due && !adopt_newest;
  assign held_load = (arrival && !held_kept) || adopt_held || newest_to_held;

  always_comb begin
    if (adopt_newest) begin
      block_roots = cfg_roots_q;
      block_win_len = cfg_win_len_q;
      block_scale = cfg_thr_scale_q;
      block_srs_len = cfg_srs_len_q;
    end else if (adopt_held) begin
      block_roots = held_roots;
      block_win_len = held_win_len;
      block_scale = held_scale;
      block_srs_len = held_srs_len;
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
      seq_seen <= 1'b0;
      commit_pending <= 1'b0;
      number_known <= 1'b0;
      opened_seen <= 1'b0;
      held_waits <= 1'b0;
      held_due <= 1'b0;
    end else begin
      port_open <= port_live;
      armed <= framing_on;
      seq_seen <= cfg_seq_q;
      commit_pending <= commit_fresh && !adopt_newest && !named_due;
      opened_seen <= opened_q;
      if (new_first || top_forward) begin
        number_known <= 1'b1;
      end
      if (adopt_newest) begin
        held_waits <= 1'b0;
        held_due <= 1'b0;
      end else if (held_load) begin
        held_waits <= !adopt_held || commit_fresh;
        held_due <= named_due;
      end else begin
        held_due <= held_waits && held_due_now;
      end
    end
  end

  always_ff @(posedge clk_half) begin
    open_seen_tag <= open_tag_q;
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

  logic held_clk;

  ulc_clock_gate u_held_gate (
    .clk         (clk_half),
    .enable      (held_load),
    .test_enable (scan_en),
    .gclk        (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_first_tag <= cfg_first_tag_q;
    held_roots <= cfg_roots_q;
    held_win_len <= cfg_win_len_q;
    held_scale <= cfg_thr_scale_q;
    held_srs_len <= cfg_srs_len_q;
  end

  // block framing
  always_ff @(posedge clk_half) begin
    if (new_first) begin
      blk_tag <= in_tag;
      blk_len <= new_len;
      blk_slot <= new_slot;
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
    done_roots <= block_roots;
    done_win_len <= block_win_len;
    done_energy0 <= energy0_next;
    done_energy1 <= energy1_next;
    done_first0 <= new_first ? in_bin0 : head0[!head_sel][0];
    done_first1 <= new_first ? in_bin1 : head1[!head_sel][0];
    done_scale <= block_scale;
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
