module combine_seq (
  input  logic                 scan_en,
  input  logic                 clk_core,
  input  logic                 rst_core_n,
  input  logic                 clk_half,
  input  logic                 rst_half_n,
  input  logic [3:0]           blk_done,
  input  logic [3:0][1:0]      blk_slot,
  input  logic [3:0][5:0]      blk_tag,
  input  logic [3:0][7:0]      blk_len,
  input  logic                 cfg_valid,
  input  logic                 cfg_seq,
  input  logic [4:0]           cfg_first_tag,
  input  logic [15:0]          cfg_srs_keep,
  output logic                 commit_room,
  input  logic [2:0]           set_ready,
  output logic [3:0]           cmb_rd_valid,
  output logic [3:0][8:0]      cmb_rd_addr,
  output logic                 cmb_opened,
  output logic [4:0]           cmb_open_tag,
  output logic                 read_strobe,
  output logic [3:0]           read_use,
  output logic [1:0]           read_set,
  output logic [5:0]           read_tag,
  output logic                 read_ready,
  output logic                 handover_flag,
  output logic [1:0]           handover_set,
  output logic [5:0]           handover_tag,
  output logic [3:0]           handover_mask,
  output logic [3:0][1:0]      handover_slot,
  output logic [15:0]          handover_keep,
  output logic [2:0]           late_blocks,
  output logic                 dropped_occasion
);

  // Blocks are stamped in their hop cycle, which starts seven core edges
  // after T. The compare at stamp + 4077 passes two registers, so the first
  // read is registered at T + 4086. A window closes once every block whose
  // T is at most 128 after its first has had its turn (four cycles).
  localparam logic [13:0] WINDOW_SPAN = 14'd128;
  localparam logic [13:0] CLOSE_AGE = 14'd133;
  localparam logic [13:0] SPACING = 14'd1920;
  localparam logic [13:0] READ_LEAD = 14'd4077;
  localparam int WINDOWS = 4;
  localparam int OCCASIONS = 3;

  logic [13:0] now;

  logic [3:0]      hop_done;
  logic [1:0]      hop_slot [4];
  logic [5:0]      hop_tag [4];
  logic [7:0]      hop_len [4];

  logic [3:0]      pending;
  logic [5:0]      block_tag [4];
  logic [1:0]      block_slot [4];
  logic [7:0]      block_len [4];
  logic [13:0]     block_time [4];
  logic [3:0]      member;
  logic [1:0]      member_window [4];

  logic [WINDOWS-1:0] window_open;
  logic [5:0]      window_tag [WINDOWS];
  logic [13:0]     window_first [WINDOWS];
  logic [13:0]     window_last [WINDOWS];
  logic [1:0]      window_last_remote [WINDOWS];
  logic [15:0]     window_keep [WINDOWS];

  logic [OCCASIONS-1:0] occasion_valid;
  logic [5:0]      occasion_tag [OCCASIONS];
  logic [13:0]     occasion_time [OCCASIONS];
  logic [7:0]      occasion_len [OCCASIONS];
  logic [3:0]      occasion_use [OCCASIONS];
  logic [1:0]      occasion_slot [OCCASIONS][4];
  logic [1:0]      write_index;
  logic [1:0]      read_index;

  logic [13:0]     previous_time;
  logic            previous_valid;

  logic            started;
  logic [15:0]     active_keep;
  logic [15:0]     keep_next;
  logic            opened_known;
  logic [4:0]      opened_number;

  logic [1:0]      turn;
  logic            take_block;
  logic [5:0]      taken_tag;
  logic [13:0]     taken_time;
  logic [WINDOWS-1:0] window_hit;
  logic [1:0]      hit_index;
  logic            occasion_hit;
  logic            free_found;
  logic [1:0]      free_index;
  logic [13:0]     first_age;
  logic [13:0]     last_age;
  logic            included;
  logic            deferred;

  logic            close;
  logic [1:0]      close_index;
  logic [3:0]      close_members;
  logic [7:0]      close_len;
  logic [3:0]      mismatch;
  logic [3:0]      close_use;
  logic [13:0]     close_time;
  logic [13:0]     spacing_age;
  logic [13:0]     spacing_back;
  logic            too_close;
  logic            late_block;
  logic            open_window;
  logic            accept;
  logic            handover_clk;

  logic            read_start;
  logic [7:0]      read_left;
  logic [8:0]      read_base [4];
  logic            next_valid;
  logic [13:0]     next_time;
  logic [7:0]      next_len;
  logic [3:0]      next_use;
  logic [5:0]      next_tag;
  logic [1:0]      next_slot [4];
  logic            next_ready;

  // time base
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      now <= 14'd0;
    end else begin
      now <= now + 14'd1;
    end
  end

  // hop registers
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      hop_done <= 4'd0;
    end else begin
      hop_done <= blk_done;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int remote = 0; remote < 4; remote++) begin
      hop_slot[remote] <= blk_slot[remote];
      hop_tag[remote] <= blk_tag[remote];
      hop_len[remote] <= blk_len[remote];
    end
  end

  // completed blocks, one remote a cycle in turn
  for (genvar remote = 0; remote < 4; remote++) begin : g_block
    logic block_clk;

    ulc_clock_gate u_block_gate (
      .clk         (clk_core),
      .enable      (hop_done[remote]),
      .test_enable (scan_en),
      .gclk        (block_clk)
    );

    logic [5:0]  tag_q;
    logic [1:0]  slot_q;
    logic [7:0]  len_q;
    logic [13:0] time_q;

    always_ff @(posedge block_clk) begin
      tag_q <= hop_tag[remote];
      slot_q <= hop_slot[remote];
      len_q <= hop_len[remote];
      time_q <= now;
    end

    assign block_tag[remote] = tag_q;
    assign block_slot[remote] = slot_q;
    assign block_len[remote] = len_q;
    assign block_time[remote] = time_q;
  end

  assign turn = now[1:0];
  assign take_block = pending[turn];
  assign taken_tag = block_tag[turn];
  assign taken_time = block_time[turn];

  always_comb begin
    window_hit = '0;
    hit_index = 2'd0;
    for (int index = 0; index < WINDOWS; index++) begin
      window_hit[index] = window_open[index] && window_tag[index] == taken_tag;
      if (window_hit[index]) begin
        hit_index = 2'(index);
      end
    end
    occasion_hit = 1'b0;
    for (int index = 0; index < OCCASIONS; index++) begin
      if (occasion_valid[index] && occasion_tag[index] == taken_tag) begin
        occasion_hit = 1'b1;
      end
    end
    free_found = 1'b0;
    free_index = 2'd0;
    for (int index = WINDOWS - 1; index >= 0; index--) begin
      if (!window_open[index]) begin
        free_found = 1'b1;
        free_index = 2'(index);
      end
    end
  end

  // A block can be taken up to three cycles after one with a later T, so
  // the window's first time can still move back by a few cycles.
  assign first_age = taken_time - window_first[hit_index];
  assign last_age = taken_time - window_last[hit_index];
  assign included = first_age[13] || first_age <= WINDOW_SPAN;

  // A block that comes after its window but before the window closes
  // waits for the close. It is then late if the occasion was accepted,
  // and opens a new window if it was dropped.
  assign deferred = take_block && window_hit != '0 && !included;

  // waiting commits, kept as in the partitions
  logic                 half_edge;
  logic                 keep_opening;
  logic [15:0]          keep_copy;
  logic [1:0]           wait_count;
  logic [2:0][4:0]      wait_tag;
  logic [2:0][15:0]     wait_keep;
  logic [1:0]           due_count;

  commit_queue #(
    .WIDTH (16)
  ) u_commit_queue (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_half      (clk_half),
    .rst_half_n    (rst_half_n),
    .scan_en       (scan_en),
    .cfg_valid     (cfg_valid),
    .cfg_seq       (cfg_seq),
    .cfg_first_tag (cfg_first_tag),
    .cfg_payload   (cfg_srs_keep),
    .cmb_opened    (cmb_opened),
    .cmb_open_tag  (cmb_open_tag),
    .half_edge     (half_edge),
    .cfg_valid_q   (),
    .cfg_seq_q     (),
    .first_tag_q   (),
    .payload_q     (keep_copy),
    .opened_q      (),
    .open_tag_q    (),
    .opening       (keep_opening),
    .top_event     (),
    .next_count    (wait_count),
    .next_tag      (wait_tag),
    .next_payload  (wait_keep),
    .kept          (),
    .due_count     (due_count),
    .room          (commit_room)
  );

  // SRS_KEEP changes on the clk_half edge where the partitions see the number that makes a commit due,
  // and every occasion opened since the previous clk_half edge takes the value after it. The queue's
  // outputs stand for the edge only where clk_half rises.
  always_comb begin
    if (keep_opening) begin
      keep_next = keep_copy;
    end else if (due_count != 2'd0) begin
      keep_next = wait_keep[due_count - 2'd1];
    end else begin
      keep_next = active_keep;
    end
  end

  // the count base, for the partitions' commit rule
  assign cmb_opened = opened_known;
  assign cmb_open_tag = opened_number;

  // window closing, one a cycle
  always_comb begin
    close = 1'b0;
    close_index = 2'd0;
    for (int index = WINDOWS - 1; index >= 0; index--) begin
      if (window_open[index] && (now - window_first[index]) >= CLOSE_AGE) begin
        close = 1'b1;
        close_index = 2'(index);
      end
    end
    close_len = block_len[window_last_remote[close_index]];
    close_time = window_last[close_index];
    for (int remote = 0; remote < 4; remote++) begin
      close_members[remote] = member[remote] && member_window[remote] == close_index;
      mismatch[remote] = close && close_members[remote] && block_len[remote] != close_len;
    end
    close_use = close_members & ~mismatch;
  end

  // the spacing rule, in either direction from the last accepted occasion
  assign spacing_age = close_time - previous_time;
  assign spacing_back = previous_time - close_time;
  assign too_close = previous_valid && (spacing_age < SPACING || spacing_back < SPACING);

  assign late_block = take_block && window_hit == '0 && (occasion_hit || !free_found);
  assign open_window = take_block && window_hit == '0 && !occasion_hit && free_found;
  assign accept = close && !too_close;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      late_blocks <= 3'd0;
      dropped_occasion <= 1'b0;
    end else begin
      late_blocks <= 3'(late_block) + 3'(mismatch[0]) + 3'(mismatch[1]) + 3'(mismatch[2]) + 3'(mismatch[3]);
      dropped_occasion <= close && too_close;
    end
  end

  // matching state
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pending <= 4'd0;
      member <= 4'd0;
      window_open <= '0;
      started <= 1'b0;
      active_keep <= 16'h0100;
      opened_known <= 1'b0;
    end else begin
      if (cfg_valid && !started) begin
        started <= 1'b1;
        active_keep <= cfg_srs_keep;
      end else if (half_edge) begin
        active_keep <= keep_next;
      end
      if (close) begin
        window_open[close_index] <= 1'b0;
        member <= member & ~close_members;
      end
      if (take_block && !deferred) begin
        pending[turn] <= 1'b0;
        if (window_hit != '0) begin
          member[turn] <= 1'b1;
        end else if (!occasion_hit && free_found) begin
          window_open[free_index] <= 1'b1;
          member[turn] <= 1'b1;
          opened_known <= 1'b1;
        end
      end
      for (int remote = 0; remote < 4; remote++) begin
        if (hop_done[remote]) begin
          pending[remote] <= 1'b1;
        end
      end
    end
  end

  // window records
  always_ff @(posedge clk_core) begin
    if (open_window) begin
      opened_number <= taken_tag[4:0];
    end
    if (take_block) begin
      if (window_hit != '0) begin
        if (included) begin
          member_window[turn] <= hit_index;
          if (first_age[13]) begin
            window_first[hit_index] <= taken_time;
          end
          if (!last_age[13] && (last_age != 14'd0 || turn < window_last_remote[hit_index])) begin
            window_last[hit_index] <= taken_time;
            window_last_remote[hit_index] <= turn;
          end
        end
      end else if (!occasion_hit && free_found) begin
        window_first[free_index] <= taken_time;
        window_last[free_index] <= taken_time;
        window_last_remote[free_index] <= turn;
        member_window[turn] <= free_index;
      end
    end
  end

  for (genvar index = 0; index < WINDOWS; index++) begin : g_window
    logic window_clk;
    logic keep_clk;
    logic [1:0] keep_wait;
    logic keep_write;

    ulc_clock_gate u_window_gate (
      .clk         (clk_core),
      .enable      (open_window && free_index == 2'(index)),
      .test_enable (scan_en),
      .gclk        (window_clk)
    );

    logic [5:0]  tag_q;
    logic [15:0] keep_q;

    always_ff @(posedge window_clk) begin
      tag_q <= taken_tag;
    end

    // the number of a window opened at edge e is copied on the next edge where clk_half does not
    // rise, and its SRS_KEEP is settled on the clk_half edge after that
    assign keep_write = half_edge && keep_wait == 2'd2;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        keep_wait <= 2'd0;
      end else if (open_window && free_index == 2'(index)) begin
        keep_wait <= 2'd1;
      end else if (keep_write) begin
        keep_wait <= 2'd0;
      end else if (!half_edge && keep_wait == 2'd1) begin
        keep_wait <= 2'd2;
      end
    end

    ulc_clock_gate u_keep_gate (
      .clk         (clk_core),
      .enable      (keep_write),
      .test_enable (scan_en),
      .gclk        (keep_clk)
    );

    always_ff @(posedge keep_clk) begin
      keep_q <= keep_next;
    end

    assign window_tag[index] = tag_q;
    assign window_keep[index] = keep_q;
  end

  // accepted occasions, kept in turn, which is also the weight set
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      occasion_valid <= '0;
      write_index <= 2'd0;
      previous_valid <= 1'b0;
      handover_flag <= 1'b0;
    end else begin
      if (previous_valid && (now - previous_time) >= 14'd4096) begin
        previous_valid <= 1'b0;
      end
      // a tag stays open, and its blocks late, to the end of its readout
      if (read_strobe && read_left == 8'd0) begin
        occasion_valid[read_set] <= 1'b0;
      end
      if (close && !too_close) begin
        occasion_valid[write_index] <= 1'b1;
        write_index <= write_index == 2'(OCCASIONS - 1) ? 2'd0 : write_index + 2'd1;
        previous_valid <= 1'b1;
        handover_flag <= !handover_flag;
      end
    end
  end

  // occasion data and the hand-over to clk_quarter, held until the next one
  for (genvar index = 0; index < OCCASIONS; index++) begin : g_occasion
    logic occasion_clk;

    ulc_clock_gate u_occasion_gate (
      .clk         (clk_core),
      .enable      (accept && write_index == 2'(index)),
      .test_enable (scan_en),
      .gclk        (occasion_clk)
    );

    logic [5:0]      tag_q;
    logic [13:0]     time_q;
    logic [7:0]      len_q;
    logic [3:0]      use_q;
    logic [3:0][1:0] slot_q;

    always_ff @(posedge occasion_clk) begin
      tag_q <= window_tag[close_index];
      time_q <= close_time;
      len_q <= close_len;
      use_q <= close_use;
      for (int remote = 0; remote < 4; remote++) begin
        slot_q[remote] <= block_slot[remote];
      end
    end

    assign occasion_tag[index] = tag_q;
    assign occasion_time[index] = time_q;
    assign occasion_len[index] = len_q;
    assign occasion_use[index] = use_q;
    for (genvar remote = 0; remote < 4; remote++) begin : g_slot
      assign occasion_slot[index][remote] = slot_q[remote];
    end
  end

  ulc_clock_gate u_handover_gate (
    .clk         (clk_core),
    .enable      (accept),
    .test_enable (scan_en),
    .gclk        (handover_clk)
  );

  always_ff @(posedge handover_clk) begin
    previous_time <= close_time;
    handover_set <= write_index;
    handover_tag <= window_tag[close_index];
    handover_mask <= close_use;
    handover_keep <= window_keep[close_index];
    for (int remote = 0; remote < 4; remote++) begin
      handover_slot[remote] <= block_slot[remote];
    end
  end

  // readout
  always_comb begin
    next_valid = 1'b0;
    next_time = 14'd0;
    next_len = 8'd0;
    next_use = 4'd0;
    next_tag = 6'd0;
    next_ready = 1'b0;
    for (int remote = 0; remote < 4; remote++) begin
      next_slot[remote] = 2'd0;
    end
    for (int index = 0; index < OCCASIONS; index++) begin
      if (read_index == 2'(index)) begin
        next_valid = occasion_valid[index];
        next_time = occasion_time[index];
        next_len = occasion_len[index];
        next_use = occasion_use[index];
        next_tag = occasion_tag[index];
        next_ready = set_ready[index];
        for (int remote = 0; remote < 4; remote++) begin
          next_slot[remote] = occasion_slot[index][remote];
        end
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_start <= 1'b0;
    end else begin
      read_start <= next_valid && now == next_time + READ_LEAD;
    end
  end

  always_comb begin
    for (int remote = 0; remote < 4; remote++) begin
      case (next_slot[remote])
        2'd1: read_base[remote] = 9'd170;
        2'd2: read_base[remote] = 9'd340;
        default: read_base[remote] = 9'd0;
      endcase
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_index <= 2'd0;
      read_strobe <= 1'b0;
      read_left <= 8'd0;
      cmb_rd_valid <= 4'd0;
      cmb_rd_addr <= '0;
      read_use <= 4'd0;
      read_set <= 2'd0;
      read_tag <= 6'd0;
      read_ready <= 1'b0;
    end else if (read_start) begin
      read_index <= read_index == 2'(OCCASIONS - 1) ? 2'd0 : read_index + 2'd1;
      read_strobe <= 1'b1;
      read_left <= next_len - 8'd1;
      cmb_rd_valid <= next_use;
      for (int remote = 0; remote < 4; remote++) begin
        cmb_rd_addr[remote] <= read_base[remote];
      end
      read_use <= next_use;
      read_set <= read_index;
      read_tag <= next_tag;
      read_ready <= next_ready;
    end else if (read_strobe) begin
      read_strobe <= 1'b0;
      cmb_rd_valid <= 4'd0;
    end else if (read_left != 8'd0) begin
      read_strobe <= 1'b1;
      read_left <= read_left - 8'd1;
      cmb_rd_valid <= read_use;
      for (int remote = 0; remote < 4; remote++) begin
        cmb_rd_addr[remote] <= cmb_rd_addr[remote] + 9'd1;
      end
    end
  end

endmodule
