module occ_tracker (
  input  logic                        clk_quarter,
  input  logic                        rst_quarter_n,
  input  logic                        scan_en,
  input  logic [3:0]                  occ_valid,
  input  logic [3:0][5:0]             occ_tag,
  input  logic [3:0][1:0]             occ_slot,
  input  logic [3:0][1:0]             occ_detect,
  input  logic [3:0][15:0]            occ_level0,
  input  logic [3:0][15:0]            occ_level1,
  input  logic [3:0][31:0]            occ_chan0,
  input  logic [3:0][31:0]            occ_chan1,
  input  logic                        handover_flag,
  input  logic [1:0]                  handover_set,
  input  logic [5:0]                  handover_tag,
  input  logic [3:0]                  handover_mask,
  input  logic [3:0][1:0]             handover_slot,
  input  logic [15:0]                 handover_keep,
  output logic [2:0][3:0][1:0][15:0]  weight_i,
  output logic [2:0][3:0][1:0][15:0]  weight_q,
  output logic [2:0]                  set_ready
);

  localparam logic [30:0] DIVIDEND = 31'h7FFF_0000;
  // A leading zero gives the division an even number of digits, two a step.
  localparam logic [31:0] DIVIDEND_BITS = {1'b0, DIVIDEND};
  localparam int SETS = 3;

  typedef enum logic [2:0] {
    IDLE,
    SQUARE,
    ROOT,
    DIVIDE,
    SCALE
  } phase_t;

  // summaries, two for each remote
  logic [1:0]       summary_valid [4];
  logic [1:0]       summary_old [4];
  logic [9:0]       age_count;
  logic             summary_newer [4];
  logic [5:0]       summary_tag [4][2];
  logic [1:0]       summary_slot [4][2];
  logic [15:0]      summary_score [4][2];
  logic [31:0]      summary_chan [4][2][2];
  logic [1:0]       locked [4];
  logic             target [4];
  logic             pick [4];
  logic [15:0]      score [4];

  // occasions waiting for their summaries, one for each weight set
  logic [SETS-1:0]  entry_valid;
  logic [5:0]       entry_tag [SETS];
  logic [3:0]       entry_mask [SETS];
  logic [1:0]       entry_slot [SETS][4];
  logic [15:0]      entry_keep [SETS];
  logic             received_flag;
  logic [1:0]       received_set;
  logic [5:0]       received_tag;
  logic [3:0]       received_mask;
  logic [1:0]       received_slot [4];
  logic [15:0]      received_keep;
  logic             handover_seen;
  logic             handover_new;

  logic [1:0]       hit [SETS][4];
  logic [SETS-1:0]  complete;
  logic             found;
  logic [1:0]       found_index;
  logic             found_srs;
  logic [3:0]       found_mask;
  logic [15:0]      found_keep;
  logic [1:0]       found_hit [4];

  phase_t           phase;
  logic [4:0]       step;
  logic [1:0]       current;
  logic             stale;
  logic             replaced;
  logic [3:0]       used;
  logic [3:0]       kept;
  logic             chosen [4];

  logic [3:0]       step_weight;
  logic [1:0]       step_remote;
  logic             step_antenna;
  logic [31:0]      step_chan;
  logic signed [15:0] step_real;
  logic signed [15:0] step_imag;
  logic signed [16:0] operand_a;
  logic signed [16:0] operand_b;
  logic signed [33:0] product;
  logic signed [33:0] total;
  logic [31:0]      square;
  logic [31:0]      magnitude;
  logic [31:0]      largest;
  logic [17:0]      remainder;
  logic [15:0]      root;
  logic [30:0]      quotient;
  logic [19:0]      root_partial;
  logic [19:0]      root_trial;
  logic [17:0]      divide_partial;
  logic [17:0]      divide_middle;
  logic [17:0]      divide_second;
  logic [1:0]       divide_digit;
  logic [15:0]      weight;

  // the newer of two matching summaries
  always_comb begin
    for (int remote = 0; remote < 4; remote++) begin
      if (found_hit[remote] == 2'b11) begin
        pick[remote] = summary_newer[remote];
      end else begin
        pick[remote] = found_hit[remote][1];
      end
    end
  end

  // summary capture
  // The write goes to a free summary, else to the older one, and never to
  // one that a formation reads, from the cycle in which it starts.
  always_comb begin
    for (int remote = 0; remote < 4; remote++) begin
      for (int slot = 0; slot < 2; slot++) begin
        if (phase == IDLE) begin
          locked[remote][slot] = found && found_mask[remote] && pick[remote] == slot[0];
        end else begin
          locked[remote][slot] = used[remote] && chosen[remote] == slot[0];
        end
      end
      if (!summary_valid[remote][0] && !locked[remote][0]) begin
        target[remote] = 1'b0;
      end else if (!summary_valid[remote][1] && !locked[remote][1]) begin
        target[remote] = 1'b1;
      end else if (locked[remote][!summary_newer[remote]]) begin
        target[remote] = summary_newer[remote];
      end else begin
        target[remote] = !summary_newer[remote];
      end
      if (occ_tag[remote][5]) begin
        score[remote] = occ_level0[remote] > occ_level1[remote] ? occ_level0[remote] : occ_level1[remote];
      end else begin
        score[remote] = {15'd0, occ_detect[remote] != 2'd0};
      end
    end
  end

  // each summary register is clocked only when it takes a summary
  for (genvar remote = 0; remote < 4; remote++) begin : g_remote
    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      logic        summary_clk;
      logic [5:0]  tag_q;
      logic [1:0]  slot_q;
      logic [15:0] score_q;
      logic [31:0] chan0_q;
      logic [31:0] chan1_q;

      ulc_clock_gate u_summary_gate (
        .clk         (clk_quarter),
        .enable      (occ_valid[remote] && target[remote] == slot),
        .test_enable (scan_en),
        .gclk        (summary_clk)
      );

      always_ff @(posedge summary_clk) begin
        tag_q <= occ_tag[remote];
        slot_q <= occ_slot[remote];
        score_q <= score[remote];
        chan0_q <= occ_chan0[remote];
        chan1_q <= occ_chan1[remote];
      end

      assign summary_tag[remote][slot] = tag_q;
      assign summary_slot[remote][slot] = slot_q;
      assign summary_score[remote][slot] = score_q;
      assign summary_chan[remote][slot][0] = chan0_q;
      assign summary_chan[remote][slot][1] = chan1_q;
    end
  end

  // hand-over from combine_seq
  // The flag and its held data are registered before any logic reads them.
  // A zero-delay simulation takes a hand-over made on a clk_quarter edge one
  // cycle early, which moves only the start of a weight formation that ends
  // long before its readout.
  always_ff @(posedge clk_quarter) begin
    received_set <= handover_set;
    received_tag <= handover_tag;
    received_mask <= handover_mask;
    received_keep <= handover_keep;
    for (int remote = 0; remote < 4; remote++) begin
      received_slot[remote] <= handover_slot[remote];
    end
  end

  assign handover_new = received_flag != handover_seen;

  for (genvar set = 0; set < SETS; set++) begin : g_entry
    logic entry_clk;

    ulc_clock_gate u_entry_gate (
      .clk         (clk_quarter),
      .enable      (handover_new && received_set == 2'(set)),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    logic [5:0]  tag_q;
    logic [3:0]  mask_q;
    logic [15:0] keep_q;
    logic [3:0][1:0] slot_q;

    always_ff @(posedge entry_clk) begin
      tag_q <= received_tag;
      mask_q <= received_mask;
      keep_q <= received_keep;
      for (int remote = 0; remote < 4; remote++) begin
        slot_q[remote] <= received_slot[remote];
      end
    end

    assign entry_tag[set] = tag_q;
    assign entry_mask[set] = mask_q;
    assign entry_keep[set] = keep_q;
    for (genvar remote = 0; remote < 4; remote++) begin : g_slot
      assign entry_slot[set][remote] = slot_q[remote];
    end
  end

  // matching by tag and slot
  always_comb begin
    for (int index = 0; index < SETS; index++) begin
      complete[index] = entry_valid[index];
      for (int remote = 0; remote < 4; remote++) begin
        for (int slot = 0; slot < 2; slot++) begin
          hit[index][remote][slot] = summary_valid[remote][slot]
            && summary_tag[remote][slot] == entry_tag[index]
            && summary_slot[remote][slot] == entry_slot[index][remote];
        end
        if (entry_mask[index][remote] && hit[index][remote] == 2'd0) begin
          complete[index] = 1'b0;
        end
      end
    end
    found = 1'b0;
    found_index = 2'd0;
    found_srs = 1'b0;
    found_mask = 4'd0;
    found_keep = 16'd0;
    for (int remote = 0; remote < 4; remote++) begin
      found_hit[remote] = 2'd0;
    end
    for (int index = SETS - 1; index >= 0; index--) begin
      if (complete[index] && !(handover_new && received_set == 2'(index))) begin
        found = 1'b1;
        found_index = 2'(index);
        found_srs = entry_tag[index][5];
        found_mask = entry_mask[index];
        found_keep = entry_keep[index];
        for (int remote = 0; remote < 4; remote++) begin
          found_hit[remote] = hit[index][remote];
        end
      end
    end
  end

  // shared multiplier
  // A weight takes two scale steps, first by the low half of the quotient
  // and then by the high half, so the multiplier is 17 by 17 bits.
  assign step_weight = phase == SCALE ? step[4:1] : step[3:0];
  assign step_remote = step_weight[3:2];
  assign step_antenna = step_weight[1];
  assign step_chan = summary_chan[step_remote][chosen[step_remote]][step_antenna];
  assign step_real = step_chan[31:16];
  assign step_imag = step_chan[15:0];

  always_comb begin
    if (phase == SCALE) begin
      operand_a = step_weight[0] ? -17'(step_imag) : 17'(step_real);
      operand_b = step[0] ? {2'b00, quotient[30:16]} : {1'b0, quotient[15:0]};
    end else begin
      operand_a = step[0] ? 17'(step_imag) : 17'(step_real);
      operand_b = step[0] ? 17'(step_imag) : 17'(step_real);
    end
  end

  assign product = operand_a * operand_b;
  assign magnitude = square + product[31:0];
  assign total = product + 34'($signed(square));
  assign weight = kept[step_remote] ? total[15:0] : 16'd0;

  // one digit of the square root, and two of the division by it
  assign root_partial = {remainder, largest[31 - 2 * step[3:0] -: 2]};
  assign root_trial = {2'b00, root, 2'b01};
  assign divide_partial = {remainder[16:0], DIVIDEND_BITS[31 - 2 * step[3:0]]};
  assign divide_digit[1] = root != 16'd0 && divide_partial >= {2'b00, root};
  assign divide_middle = divide_digit[1] ? divide_partial - {2'b00, root} : divide_partial;
  assign divide_second = {divide_middle[16:0], DIVIDEND_BITS[30 - 2 * step[3:0]]};
  assign divide_digit[0] = root != 16'd0 && divide_second >= {2'b00, root};

  assign replaced = stale || (handover_new && received_set == current);

  // weight formation
  always_ff @(posedge clk_quarter or negedge rst_quarter_n) begin
    if (!rst_quarter_n) begin
      phase <= IDLE;
      step <= 5'd0;
      current <= 2'd0;
      stale <= 1'b0;
      used <= 4'd0;
      received_flag <= 1'b0;
      handover_seen <= 1'b0;
      entry_valid <= '0;
      set_ready <= '0;
      age_count <= 10'd0;
      for (int remote = 0; remote < 4; remote++) begin
        summary_valid[remote] <= 2'd0;
        summary_old[remote] <= 2'd0;
        summary_newer[remote] <= 1'b0;
      end
    end else begin
      received_flag <= handover_flag;
      handover_seen <= received_flag;
      age_count <= age_count + 10'd1;

      // A summary lives 1,024 to 2,048 cycles, far longer than an occasion
      // waits for it and far shorter than the 32 occasions before its tag
      // comes again, so that a remote that fell silent leaves nothing to
      // match.
      if (age_count == 10'd0) begin
        for (int remote = 0; remote < 4; remote++) begin
          summary_valid[remote] <= summary_valid[remote] & ~summary_old[remote];
          summary_old[remote] <= 2'b11;
        end
      end
      for (int remote = 0; remote < 4; remote++) begin
        if (occ_valid[remote]) begin
          summary_valid[remote][target[remote]] <= 1'b1;
          summary_old[remote][target[remote]] <= 1'b0;
          summary_newer[remote] <= target[remote];
        end
      end
      case (phase)
        IDLE: begin
          if (found) begin
            phase <= SQUARE;
            step <= 5'd0;
            current <= found_index;
            stale <= 1'b0;
            used <= found_mask;
          end
        end
        SQUARE: begin
          step <= step + 5'd1;
          if (step == 5'd15) begin
            phase <= ROOT;
            step <= 5'd0;
          end
        end
        ROOT: begin
          step <= step + 5'd1;
          if (step == 5'd15) begin
            phase <= DIVIDE;
            step <= 5'd0;
          end
        end
        DIVIDE: begin
          step <= step + 5'd1;
          if (step == 5'd15) begin
            phase <= SCALE;
            step <= 5'd0;
          end
        end
        SCALE: begin
          step <= step + 5'd1;
          if (step == 5'd31) begin
            phase <= IDLE;
            if (!replaced) begin
              set_ready[current] <= 1'b1;
              entry_valid[current] <= 1'b0;
            end
            for (int remote = 0; remote < 4; remote++) begin
              if (used[remote]) begin
                summary_valid[remote][chosen[remote]] <= 1'b0;
              end
            end
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
      if (handover_new) begin
        entry_valid[received_set] <= 1'b1;
        set_ready[received_set] <= 1'b0;
        if (phase != IDLE && received_set == current) begin
          stale <= 1'b1;
        end
      end
    end
  end

  // arithmetic
  always_ff @(posedge clk_quarter) begin
    case (phase)
      IDLE: begin
        largest <= 32'd0;
        remainder <= 18'd0;
        root <= 16'd0;
        quotient <= 31'd0;
        for (int remote = 0; remote < 4; remote++) begin
          chosen[remote] <= pick[remote];
          if (found_srs) begin
            kept[remote] <= found_mask[remote]
              && summary_score[remote][pick[remote]] >= found_keep;
          end else begin
            kept[remote] <= found_mask[remote]
              && summary_score[remote][pick[remote]][0];
          end
        end
      end
      SQUARE: begin
        if (!step[0]) begin
          square <= product[31:0];
        end else if (kept[step_remote] && magnitude > largest) begin
          largest <= magnitude;
        end
      end
      ROOT: begin
        if (root_partial >= root_trial) begin
          remainder <= 18'(root_partial - root_trial);
          root <= {root[14:0], 1'b1};
        end else begin
          remainder <= root_partial[17:0];
          root <= {root[14:0], 1'b0};
        end
        if (step == 5'd15) begin
          remainder <= 18'd0;
        end
      end
      DIVIDE: begin
        remainder <= divide_digit[0] ? divide_second - {2'b00, root} : divide_second;
        quotient <= {quotient[28:0], divide_digit};
      end
      // the square register carries the low half's product into the high step
      SCALE: begin
        if (!step[0]) begin
          square <= 32'(product >>> 16);
        end
      end
      default: begin
      end
    endcase
  end

  // Each set takes its sixteen weights in step order through a shift
  // register, clocked only while it is formed.
  for (genvar set = 0; set < SETS; set++) begin : g_set
    logic        weight_clk;
    logic [15:0] shift [16];

    ulc_clock_gate u_weight_gate (
      .clk         (clk_quarter),
      .enable      (phase == SCALE && step[0] && current == set),
      .test_enable (scan_en),
      .gclk        (weight_clk)
    );

    always_ff @(posedge weight_clk) begin
      for (int index = 0; index < 15; index++) begin
        shift[index] <= shift[index + 1];
      end
      shift[15] <= weight;
    end

    for (genvar remote = 0; remote < 4; remote++) begin : g_remote
      for (genvar antenna = 0; antenna < 2; antenna++) begin : g_antenna
        assign weight_i[set][remote][antenna] = shift[4 * remote + 2 * antenna];
        assign weight_q[set][remote][antenna] = shift[4 * remote + 2 * antenna + 1];
      end
    end
  end

endmodule
