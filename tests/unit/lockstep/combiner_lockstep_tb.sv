`timescale 1ns/1ps

module combiner_lockstep_tb;

  localparam int READOUTS = 6000;
  localparam int MAX_LENGTH = 170;
  // the set being read stays as it is from this many cycles before the
  // readout to this many after its last read
  localparam int HOLD_BEFORE = 16;
  localparam int HOLD_AFTER = 12;

  logic                       clk_core = 1'b0;
  logic                       rst_core_n = 1'b0;
  logic                       half_phase = 1'b0;
  logic [3:0][23:0]           cmb_bin0 = '0;
  logic [3:0][23:0]           cmb_bin1 = '0;
  logic                       read_strobe = 1'b0;
  logic [3:0]                 read_use = '0;
  logic [1:0]                 read_set = '0;
  logic                       read_ready = 1'b0;
  logic [2:0][3:0][1:0][15:0] weight_i;
  logic [2:0][3:0][1:0][15:0] weight_q;
  logic                       new_valid;
  logic [23:0]                new_bin0;
  logic [23:0]                new_bin1;
  logic                       earlier_valid;
  logic [23:0]                earlier_bin0;
  logic [23:0]                earlier_bin1;

  longint cycles = 0;
  int     errors = 0;
  int     readouts = 0;
  int     combined = 0;
  int     saturated = 0;
  int     resets = 0;
  bit     written = 1'b0;

  always #5 clk_core = !clk_core;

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

  combiner_earlier u_earlier (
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
    .out_valid   (earlier_valid),
    .out_bin0    (earlier_bin0),
    .out_bin1    (earlier_bin1)
  );

  // The output registers hold no defined value before the first bin reaches
  // them, so the bins are compared from then on.
  always @(posedge clk_core) begin
    if (u_earlier.valid[7]) begin
      written <= 1'b1;
    end
  end

  function automatic logic [11:0] part();
    case ($urandom_range(7))
      0: return 12'h800;
      1: return 12'h7FF;
      2: return 12'h000;
      3: return 12'hFFF;
      default: return 12'($urandom());
    endcase
  endfunction

  function automatic logic [15:0] weight();
    case ($urandom_range(11))
      0: return 16'h8000;
      1: return 16'h7FFF;
      2: return 16'h0000;
      3: return 16'hFFFF;
      4: return 16'h00FF;
      5: return 16'h0100;
      6: return 16'hFF00;
      7: return 16'h0080;
      default: return 16'($urandom());
    endcase
  endfunction

  task automatic check();
    cycles++;
    if (new_valid !== earlier_valid || (written && (new_bin0 !== earlier_bin0 || new_bin1 !== earlier_bin1))) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR cycle %0d readout %0d: got valid %b bins %h %h, earlier RTL gives valid %b bins %h %h",
          cycles, readouts, new_valid, new_bin0, new_bin1, earlier_valid, earlier_bin0, earlier_bin1);
      end
    end
    if (earlier_valid && half_phase) begin
      combined++;
      if (earlier_bin0[23:12] inside {12'h7FF, 12'h800} || earlier_bin1[11:0] inside {12'h7FF, 12'h800}) begin
        saturated++;
      end
    end
  endtask

  // one core cycle: check the outputs, then set the bins and change the
  // weights of every set but the held one
  task automatic cycle(int held_set);
    @(negedge clk_core);
    check();
    half_phase = !half_phase;
    for (int remote = 0; remote < 4; remote++) begin
      cmb_bin0[remote] = {part(), part()};
      cmb_bin1[remote] = {part(), part()};
    end
    if ($urandom_range(7) == 0) begin
      int set = $urandom_range(2);
      int remote = $urandom_range(3);
      int antenna = $urandom_range(1);
      if (set != held_set) begin
        weight_i[set][remote][antenna] = weight();
        weight_q[set][remote][antenna] = weight();
      end
    end
  endtask

  task automatic reset(int length);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    read_strobe = 1'b0;
    read_use = '0;
    read_set = '0;
    read_ready = 1'b0;
    repeat (length) cycle(-1);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    resets++;
  endtask

  initial begin
    int gap;
    int length;
    int set;
    int held;
    int cut;

    for (int index = 0; index < 3 * 4 * 2; index++) begin
      weight_i[index / 8][index / 2 % 4][index % 2] = weight();
      weight_q[index / 8][index / 2 % 4][index % 2] = weight();
    end
    repeat (3) cycle(-1);
    @(negedge clk_core);
    rst_core_n = 1'b1;

    for (readouts = 0; readouts < READOUTS; readouts++) begin
      gap = $urandom_range(9) == 0 ? $urandom_range(2000, 300) : $urandom_range(300, HOLD_BEFORE + HOLD_AFTER);
      case ($urandom_range(5))
        0: length = 1;
        1: length = MAX_LENGTH;
        2: length = 139;
        default: length = $urandom_range(MAX_LENGTH, 1);
      endcase
      set = $urandom_range(2);
      cut = $urandom_range(40) == 0 ? $urandom_range(2 * length + 10) : -1;

      // the gap, with the next set held over its last cycles
      for (int count = 0; count < gap; count++) begin
        cycle(count >= gap - HOLD_BEFORE ? set : -1);
      end
      while (!half_phase) begin
        cycle(set);
      end

      // a read every other cycle, on cycles where clk_half has just risen
      read_strobe = 1'b1;
      read_set = 2'(set);
      read_use = $urandom_range(5) == 0 ? ($urandom_range(1) ? 4'hF : 4'h0) : 4'($urandom());
      read_ready = $urandom_range(7) != 0;
      held = read_ready ? set : -1;
      for (int count = 0; count < 2 * length + HOLD_AFTER; count++) begin
        if (count == cut) begin
          reset($urandom_range(6, 1));
          break;
        end
        cycle(held);
        read_strobe = count % 2 == 1 && count < 2 * length - 1;
      end
    end
    reset(4);
    repeat (20) cycle(-1);

    $display("%0d readouts, %0d combined bins, %0d with a saturated part, %0d resets", readouts, combined, saturated, resets);
    if (errors == 0 && combined > 0 && saturated > 0) begin
      $display("PASS combiner_lockstep_tb: equal over %0d cycles", cycles);
      $finish;
    end else begin
      $fatal(1, "FAIL combiner_lockstep_tb: %0d mismatches in %0d cycles", errors, cycles);
    end
  end

endmodule
