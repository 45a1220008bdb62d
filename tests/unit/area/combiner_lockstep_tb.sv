`timescale 1ns/1ps

module combiner_lockstep_tb;

  int readouts = 600;
  int seed = 1;
  int unsigned random_state = 1;

  logic                       clk_core = 1'b0;
  logic                       rst_core_n = 1'b0;
  logic                       half_phase = 1'b0;
  logic [3:0][23:0]           cmb_bin0 = '0;
  logic [3:0][23:0]           cmb_bin1 = '0;
  logic                       read_strobe = 1'b0;
  logic [3:0]                 read_use = '0;
  logic [1:0]                 read_set = '0;
  logic                       read_ready = 1'b0;
  logic [2:0][3:0][1:0][15:0] weight_i = '0;
  logic [2:0][3:0][1:0][15:0] weight_q = '0;
  logic                       old_valid;
  logic [23:0]                old_bin0;
  logic [23:0]                old_bin1;
  logic                       new_valid;
  logic [23:0]                new_bin0;
  logic [23:0]                new_bin1;

  int  errors = 0;
  int  cycles = 0;
  int  valid_cycles = 0;
  int  saturated = 0;
  int  resets = 0;
  bit  in_readout = 1'b0;

  combiner_a94c277 u_old (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .scan_en     (1'b0),
    .half_phase  (half_phase),
    .cmb_bin0    (cmb_bin0),
    .cmb_bin1    (cmb_bin1),
    .read_strobe (read_strobe),
    .read_use    (read_use),
    .read_set    (read_set),
    .read_ready  (read_ready),
    .weight_i    (weight_i),
    .weight_q    (weight_q),
    .out_valid   (old_valid),
    .out_bin0    (old_bin0),
    .out_bin1    (old_bin1)
  );

  combiner u_new (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .scan_en     (1'b0),
    .half_phase  (half_phase),
    .cmb_bin0    (cmb_bin0),
    .cmb_bin1    (cmb_bin1),
    .read_strobe (read_strobe),
    .read_use    (read_use),
    .read_set    (read_set),
    .read_ready  (read_ready),
    .weight_i    (weight_i),
    .weight_q    (weight_q),
    .out_valid   (new_valid),
    .out_bin0    (new_bin0),
    .out_bin1    (new_bin1)
  );

  // one random stream for every process, so that the seed moves them all
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  always #5 clk_core = !clk_core;

  always @(posedge clk_core) begin
    half_phase <= !half_phase;
  end

  function automatic logic [11:0] corner_part();
    case (next_random() % 8)
      0: return 12'h800;
      1: return 12'h7FF;
      2: return 12'h000;
      3: return 12'hFFF;
      4: return 12'h801;
      default: return 12'(next_random());
    endcase
  endfunction

  function automatic logic [15:0] corner_weight();
    case (next_random() % 10)
      0: return 16'h8000;
      1: return 16'h7FFF;
      2: return 16'h0000;
      3: return 16'hFFFF;
      4: return 16'h8001;
      5: return 16'h00FF;
      6: return 16'hFF00;
      default: return 16'(next_random());
    endcase
  endfunction

  task automatic new_weights(int set);
    for (int remote = 0; remote < 4; remote++) begin
      for (int antenna = 0; antenna < 2; antenna++) begin
        weight_i[set][remote][antenna] = corner_weight();
        weight_q[set][remote][antenna] = corner_weight();
      end
    end
  endtask

  // Bins change every cycle, around the reads as well.
  always @(negedge clk_core) begin
    for (int remote = 0; remote < 4; remote++) begin
      cmb_bin0[remote] = {corner_part(), corner_part()};
      cmb_bin1[remote] = {corner_part(), corner_part()};
    end
    // sets that no readout uses may be formed at any time, and so may the
    // set of a readout without ready weights
    for (int set = 0; set < 3; set++) begin
      if (!in_readout || set != read_set || !read_ready) begin
        if (next_random() % 4 == 0) begin
          new_weights(set);
        end
      end
    end
  end

  // ports compared on every cycle, unknown values included
  always @(negedge clk_core) begin
    cycles++;
    if ({old_valid, old_bin0, old_bin1} !== {new_valid, new_bin0, new_bin1}) begin
      errors++;
      if (errors < 20) begin
        $display("ERROR: cycle %0d: earlier %b %h %h, new %b %h %h", cycles,
          old_valid, old_bin0, old_bin1, new_valid, new_bin0, new_bin1);
      end
    end
    if (old_valid === 1'b1) begin
      valid_cycles++;
      if (old_bin0[23:12] == 12'h7FF || old_bin0[23:12] == 12'h800) saturated++;
    end
  end

  initial begin
    int  length;
    int  cut;
    if ($value$plusargs("readouts=%d", readouts)) begin end
    if ($value$plusargs("seed=%d", seed)) begin end
    random_state = 32'(seed) * 32'd2654435761 + 32'd1;
    for (int set = 0; set < 3; set++) begin
      new_weights(set);
    end
    repeat (3) @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (4) @(negedge clk_core);

    for (int readout = 0; readout < readouts; readout++) begin
      case (readout % 6)
        0: length = 1;
        1: length = 170;
        2: length = 2;
        default: length = 1 + next_random() % 170;
      endcase
      cut = next_random() % 16 == 0 ? next_random() % length : -1;

      // reads start on a clk_half edge, with their settings held to the end
      @(negedge clk_core);
      while (!half_phase) @(negedge clk_core);
      case (readout % 5)
        0: read_use = 4'b1111;
        1: read_use = 4'(1 << (next_random() % 4));
        default: read_use = 4'(next_random());
      endcase
      read_set = 2'(next_random() % 3);
      read_ready = next_random() % 8 != 0;
      in_readout = 1'b1;
      for (int bin = 0; bin < length; bin++) begin
        read_strobe = 1'b1;
        @(negedge clk_core);
        read_strobe = 1'b0;
        if (bin == cut) begin
          rst_core_n = 1'b0;
          resets++;
          repeat (1 + next_random() % 3) @(negedge clk_core);
          rst_core_n = 1'b1;
          break;
        end
        @(negedge clk_core);
      end
      repeat (9) @(negedge clk_core);
      in_readout = 1'b0;
      repeat (next_random() % 20) @(negedge clk_core);
    end

    repeat (12) @(negedge clk_core);
    $display("%0d cycles compared, %0d with out_valid, %0d saturated, %0d resets", cycles, valid_cycles, saturated, resets);
    if (valid_cycles < readouts) begin
      errors++;
      $display("ERROR: too few bins left the combiner");
    end
    if (errors == 0) begin
      $display("PASS combiner_lockstep_tb");
    end else begin
      $display("FAIL combiner_lockstep_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
