// generated from rtl/bin_writer.sv of commit a94c277 by tests/unit/block/make_earlier.sh, do not edit
module bin_writer_a94c277 (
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
      cfg_valid_q <= 1'b0;
    end else begin
      half_seen <= half_toggle;
      half_seen_last <= half_seen;
      if (copy_enable) begin
        cfg_valid_q <= cfg_valid;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (copy_enable) begin
      cfg_seq_q <= cfg_seq;
      cfg_first_tag_q <= cfg_first_tag;
      cfg_roots_q <= cfg_roots;
      cfg_win_len_q <= cfg_win_len;
      cfg_thr_scale_q <= cfg_thr_scale;
      cfg_srs_len_q <= cfg_srs_len;
    end
  end

  // port state and adopted settings
  logic        port_open;
  logic        armed;
  logic        seq_seen;
  logic        commit_pending;
  logic        commit_fresh;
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
  assign commit_fresh = commit_pending || (cfg_valid_q && cfg_seq_q != seq_seen);
  assign adopt = opening || (new_first && commit_fresh && in_tag[4:0] == cfg_first_tag_q);
  assign block_roots = adopt ? cfg_roots_q : active_roots;
  assign block_win_len = adopt ? cfg_win_len_q : active_win_len;
  assign block_scale = adopt ? cfg_thr_scale_q : active_scale;
  assign block_srs_len = adopt ? cfg_srs_len_q : active_srs_len;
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
    end else begin
      port_open <= port_live;
      armed <= framing_on;
      seq_seen <= cfg_seq_q;
      commit_pending <= commit_fresh && !adopt;
    end
  end

  always_ff @(posedge clk_half) begin
    if (adopt) begin
      active_roots <= cfg_roots_q;
      active_win_len <= cfg_win_len_q;
      active_scale <= cfg_thr_scale_q;
      active_srs_len <= cfg_srs_len_q;
    end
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

  ulc_clock_gate_a94c277 u_data_gate (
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

  always_ff @(posedge clk_half) begin
    if (head_write) begin
      head0[!head_sel][bin_number[3:0]] <= in_bin0;
      head1[!head_sel][bin_number[3:0]] <= in_bin1;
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

  always_ff @(posedge clk_half) begin
    if (done) begin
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
    end
  end

  // thresholds through one shared multiplier, antenna 0 by T + 4 and antenna 1 by T + 6
  logic [1:0]  thr_step;
  logic [15:0] done_scale;
  logic [30:0] thr_energy;
  logic [46:0] thr_product;

  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      thr_step <= 2'd0;
    end else begin
      thr_step <= {thr_step[0], done};
    end
  end

  always_ff @(posedge clk_half) begin
    if (done) begin
      done_scale <= block_scale;
    end
  end

  assign thr_energy = thr_step[0] ? done_energy0 : done_energy1;
  assign thr_product = thr_energy * done_scale;

  always_ff @(posedge clk_half) begin
    if (thr_step[0]) begin
      done_thr0 <= thr_product[46:16];
    end
    if (thr_step[1]) begin
      done_thr1 <= thr_product[46:16];
    end
  end

endmodule
