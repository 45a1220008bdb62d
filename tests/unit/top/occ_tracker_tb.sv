`timescale 1ns/1ps

module occ_tracker_tb;

  localparam int OCCASIONS = 300;
  localparam int BUDGET = 200;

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
  wire  [2:0][3:0][1:0][15:0] weight_i;
  wire  [2:0][3:0][1:0][15:0] weight_q;
  wire  [2:0]                 set_ready;

  int errors = 0;
  int longest = 0;
  int formed = 0;

  occ_tracker dut (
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
    .weight_i      (weight_i),
    .weight_q      (weight_q),
    .set_ready     (set_ready)
  );

  always #15.384 clk_quarter = !clk_quarter;

  function automatic void fail(string text);
    errors++;
    if (errors < 30) $display("ERROR: %s", text);
  endfunction

  function automatic longint isqrt(longint value);
    longint root = 0;
    for (longint bit_value = 64'd1 << 20; bit_value != 0; bit_value >>= 1) begin
      if ((root + bit_value) * (root + bit_value) <= value) root += bit_value;
    end
    return root;
  endfunction

  function automatic logic signed [15:0] channel_value(int kind);
    case (kind)
      0: return 16'sh8000;
      1: return 16'sh7FFF;
      2: return 16'sd0;
      3: return 16'(-1);
      4: return 16'($urandom() % 64) - 16'sd32;
      5: return 16'($urandom() % 4096) - 16'sd2048;
      default: return 16'($urandom());
    endcase
  endfunction

  task automatic send(int remote, logic [5:0] tag, logic [1:0] slot, logic [1:0] detect, logic [15:0] level0,
                      logic [15:0] level1, logic [31:0] chan0, logic [31:0] chan1);
    @(negedge clk_quarter);
    occ_valid[remote] = 1'b1;
    occ_tag[remote] = tag;
    occ_slot[remote] = slot;
    occ_detect[remote] = detect;
    occ_level0[remote] = level0;
    occ_level1[remote] = level1;
    occ_chan0[remote] = chan0;
    occ_chan1[remote] = chan1;
    @(negedge clk_quarter);
    occ_valid[remote] = 1'b0;
  endtask

  task automatic hand_over(int set, logic [5:0] tag, logic [3:0] mask, logic [3:0][1:0] slots, logic [15:0] keep);
    @(negedge clk_quarter);
    handover_set = 2'(set);
    handover_tag = tag;
    handover_mask = mask;
    handover_slot = slots;
    handover_keep = keep;
    handover_flag = !handover_flag;
  endtask

  initial begin
    logic signed [15:0] channel [4][2][2];
    logic [1:0]         detect [4];
    logic [15:0]        level [4][2];
    logic [3:0][1:0]    slots;
    logic [3:0]         mask;
    logic [3:0]         kept;
    logic [5:0]         tag;
    logic [15:0]        keep;
    logic signed [15:0] expect_i [4][2];
    logic signed [15:0] expect_q [4][2];
    longint             largest;
    longint             root;
    longint             scale;
    int                 set;
    int                 early;
    int                 start;
    int                 waited;
    bit                 missing;
    longint             real_part;
    longint             imag_part;

    #50;
    rst_quarter_n = 1'b1;

    for (int occasion = 0; occasion < OCCASIONS; occasion++) begin
      set = occasion % 3;
      tag = {1'($urandom()), 5'(occasion)};
      keep = 16'($urandom() % 3000);
      mask = 4'($urandom());
      if (mask == 4'd0) mask = 4'd1;
      missing = occasion % 17 == 5;
      early = $urandom() % 5;
      for (int remote = 0; remote < 4; remote++) begin
        slots[remote] = 2'($urandom() % 3);
        detect[remote] = 2'($urandom());
        if ($urandom() % 3 == 0) detect[remote] = 2'd0;
        for (int antenna = 0; antenna < 2; antenna++) begin
          level[remote][antenna] = 16'($urandom() % 4000);
          for (int part = 0; part < 2; part++) begin
            channel[remote][antenna][part] = channel_value(occasion < 8 ? occasion % 4 : $urandom() % 8);
          end
        end
      end

      // an SRS level exactly at the keep level is kept, one below is not
      if (occasion % 4 == 1) begin
        level[1][0] = keep;
        level[1][1] = keep == 0 ? 16'd0 : keep - 16'd1;
        level[2][0] = keep == 0 ? 16'd0 : keep - 16'd1;
        level[2][1] = keep == 0 ? 16'd0 : keep - 16'd1;
      end

      // direct computation of the weights
      largest = 0;
      for (int remote = 0; remote < 4; remote++) begin
        if (tag[5]) begin
          kept[remote] = mask[remote] && (level[remote][0] >= keep || level[remote][1] >= keep);
        end else begin
          kept[remote] = mask[remote] && detect[remote] != 2'd0;
        end
        for (int antenna = 0; antenna < 2; antenna++) begin
          real_part = channel[remote][antenna][0];
          imag_part = channel[remote][antenna][1];
          if (kept[remote] && real_part * real_part + imag_part * imag_part > largest) begin
            largest = real_part * real_part + imag_part * imag_part;
          end
        end
      end
      root = isqrt(largest);
      scale = root == 0 ? 0 : 2147418112 / root;
      for (int remote = 0; remote < 4; remote++) begin
        for (int antenna = 0; antenna < 2; antenna++) begin
          real_part = channel[remote][antenna][0];
          imag_part = channel[remote][antenna][1];
          expect_i[remote][antenna] = kept[remote] ? 16'((real_part * scale) >>> 16) : 16'sd0;
          expect_q[remote][antenna] = kept[remote] ? 16'((-imag_part * scale) >>> 16) : 16'sd0;
        end
      end

      // summaries of the first remotes before the hand-over, as SRS ones
      // come, and a stray one from a remote left out
      for (int remote = 0; remote < 4; remote++) begin
        if (remote < early && mask[remote]) begin
          send(remote, tag, slots[remote], detect[remote], level[remote][0], level[remote][1],
               {channel[remote][0][0], channel[remote][0][1]}, {channel[remote][1][0], channel[remote][1][1]});
        end
        if (!mask[remote] && $urandom() % 2 == 0) begin
          send(remote, tag, slots[remote], 2'b11, 16'hFFFF, 16'hFFFF, 32'h12345678, 32'h9ABCDEF0);
        end
      end
      // the hand-over is registered before it is read, so the set is
      // marked as not ready on the second edge
      hand_over(set, tag, mask, slots, keep);
      @(negedge clk_quarter);
      @(negedge clk_quarter);
      if (set_ready[set] !== 1'b0) fail($sformatf("occasion %0d: set %0d still ready two edges after its hand-over", occasion, set));
      for (int remote = 0; remote < 4; remote++) begin
        if (remote >= early && mask[remote] && !(missing && remote == 3 - early % 4)) begin
          repeat ($urandom() % 4) @(negedge clk_quarter);
          send(remote, tag, slots[remote], detect[remote], level[remote][0], level[remote][1],
               {channel[remote][0][0], channel[remote][0][1]}, {channel[remote][1][0], channel[remote][1][1]});
        end
      end

      // within the budget
      waited = 0;
      while (set_ready[set] !== 1'b1 && waited < BUDGET + 10) begin
        @(negedge clk_quarter);
        waited++;
      end
      if (missing && mask[3 - early % 4] && !(3 - early % 4 < early)) begin
        if (set_ready[set] === 1'b1) fail($sformatf("occasion %0d: weights formed without every summary", occasion));
        continue;
      end
      if (set_ready[set] !== 1'b1) begin
        fail($sformatf("occasion %0d: weights not formed within %0d cycles", occasion, BUDGET));
        continue;
      end
      if (waited > longest) longest = waited;
      formed++;
      for (int remote = 0; remote < 4; remote++) begin
        for (int antenna = 0; antenna < 2; antenna++) begin
          if (weight_i[set][remote][antenna] !== expect_i[remote][antenna] || weight_q[set][remote][antenna] !== expect_q[remote][antenna]) begin
            fail($sformatf("occasion %0d remote %0d antenna %0d: weight (%0d, %0d), expected (%0d, %0d); h (%0d, %0d) m %0d R %0d kept %b",
              occasion, remote, antenna, $signed(weight_i[set][remote][antenna]), $signed(weight_q[set][remote][antenna]),
              expect_i[remote][antenna], expect_q[remote][antenna], channel[remote][antenna][0], channel[remote][antenna][1],
              root, scale, kept));
          end
        end
      end
    end

    // a summary waits 1,000 cycles for its hand-over, but one of the same
    // tag and slot left from long ago is never used
    set = (OCCASIONS) % 3;
    send(1, 6'd41, 2'd2, 2'd0, 16'd900, 16'd100, 32'h0100_0000, 32'h0);
    repeat (1000) @(negedge clk_quarter);
    hand_over(set, 6'd41, 4'b0010, 8'b00_00_10_00, 16'd800);
    repeat (BUDGET) @(negedge clk_quarter);
    if (set_ready[set] !== 1'b1 || weight_i[set][1][0] !== 16'sd32767) fail("summary 1,000 cycles old not used");
    set = (OCCASIONS + 1) % 3;
    send(2, 6'd42, 2'd0, 2'd0, 16'd900, 16'd100, 32'h0100_0000, 32'h0);
    repeat (2100) @(negedge clk_quarter);
    hand_over(set, 6'd42, 4'b0100, 8'b00_00_00_00, 16'd800);
    repeat (BUDGET) @(negedge clk_quarter);
    if (set_ready[set] !== 1'b0) fail("summary 2,100 cycles old was used");
    send(2, 6'd42, 2'd0, 2'd0, 16'd900, 16'd100, 32'hFF00_0000, 32'h0);
    repeat (BUDGET) @(negedge clk_quarter);
    if (set_ready[set] !== 1'b1 || weight_i[set][2][0] !== -16'sd32767) fail("fresh summary after an expired one not used");

    // of two summaries with the same tag and slot, the newer one is used
    for (int order = 0; order < 2; order++) begin
      set = (OCCASIONS + 2 + order) % 3;
      repeat (2100) @(negedge clk_quarter);
      send(3, 6'd43, 2'd1, 2'd1, 16'd0, 16'd0, order ? 32'h0100_0000 : 32'hFF00_0000, 32'h0);
      send(3, 6'd43, 2'd1, 2'd1, 16'd0, 16'd0, order ? 32'hFF00_0000 : 32'h0100_0000, 32'h0);
      hand_over(set, 6'd43, 4'b1000, 8'b01_00_00_00, 16'd0);
      repeat (BUDGET) @(negedge clk_quarter);
      if (set_ready[set] !== 1'b1 || weight_i[set][3][0] !== (order ? -16'sd32767 : 16'sd32767)) fail("the older of two matching summaries was used");
    end

    // a hand-over to the set being formed makes that formation void
    set = (OCCASIONS + 1) % 3;
    repeat (2100) @(negedge clk_quarter);
    send(0, 6'd44, 2'd0, 2'd1, 16'd0, 16'd0, 32'h0100_0000, 32'h0);
    hand_over(set, 6'd44, 4'b0001, 8'b00_00_00_00, 16'd0);
    repeat (6) @(negedge clk_quarter);
    hand_over(set, 6'd45, 4'b0010, 8'b00_00_00_00, 16'd0);
    repeat (BUDGET) @(negedge clk_quarter);
    if (set_ready[set] !== 1'b0) fail("a formation replaced by a hand-over set its weights ready");
    send(1, 6'd45, 2'd0, 2'd1, 16'd0, 16'd0, 32'hFF00_0000, 32'h0);
    repeat (BUDGET) @(negedge clk_quarter);
    if (set_ready[set] !== 1'b1 || weight_i[set][1][0] !== -16'sd32767 || weight_i[set][0][0] !== 16'sd0) fail("the occasion that replaced a formation was not formed");

    $display("%0d occasions formed, longest %0d clk_quarter cycles after the last summary", formed, longest);
    if (errors == 0 && formed > OCCASIONS / 2) begin
      $display("PASS occ_tracker_tb");
      $finish;
    end else begin
      $fatal(1, "FAIL occ_tracker_tb: %0d errors", errors);
    end
  end

endmodule
