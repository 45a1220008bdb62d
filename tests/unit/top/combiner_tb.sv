`timescale 1ns/1ps

module combiner_tb;

  localparam int READOUTS = 60;

  logic                       clk_core = 1'b0;
  logic                       rst_n = 1'b0;
  logic                       div_sync = 1'b0;
  logic [3:0][23:0]           cmb_bin0 = '0;
  logic [3:0][23:0]           cmb_bin1 = '0;
  logic                       read_strobe = 1'b0;
  logic [3:0]                 read_use = '0;
  logic [1:0]                 read_set = '0;
  logic [5:0]                 read_tag = '0;
  logic                       read_ready = 1'b0;
  logic [2:0][3:0][1:0][15:0] weight_i;
  logic [2:0][3:0][1:0][15:0] weight_q;
  wire                        clk_half;
  wire                        clk_quarter;
  wire                        rst_core_n;
  wire                        rst_half_n;
  wire                        rst_quarter_n;
  wire                        rst_pclk_n;
  wire                        datapath_ready_pclk;
  wire                        half_phase;
  wire                        quarter_phase;
  wire                        out_valid;
  wire  [23:0]                out_bin0;
  wire  [23:0]                out_bin1;
  wire                        east_valid;
  wire  [23:0]                east_bin0;
  wire  [23:0]                east_bin1;
  wire  [5:0]                 east_tag;

  int          errors = 0;
  int          edge_number = 0;
  int          read_edges [$];
  logic [23:0] read_bins [int][4][2];
  logic [47:0] expect_east [int];
  logic [5:0]  expect_tag [int];
  int          east_checked = 0;
  int          saturated = 0;

  crg u_crg (
    .clk_core            (clk_core),
    .pclk                (1'b0),
    .rst_n               (rst_n),
    .presetn             (1'b1),
    .div_sync            (div_sync),
    .test_mode           (1'b0),
    .clk_half            (clk_half),
    .clk_quarter         (clk_quarter),
    .rst_core_n          (rst_core_n),
    .rst_half_n          (rst_half_n),
    .rst_quarter_n       (rst_quarter_n),
    .rst_pclk_n          (rst_pclk_n),
    .datapath_ready_pclk (datapath_ready_pclk),
    .half_phase          (half_phase),
    .quarter_phase       (quarter_phase)
  );

  combiner dut (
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
    .out_valid   (out_valid),
    .out_bin0    (out_bin0),
    .out_bin1    (out_bin1)
  );

  egress u_egress (
    .clk_half   (clk_half),
    .rst_half_n (rst_half_n),
    .out_valid  (out_valid),
    .out_bin0   (out_bin0),
    .out_bin1   (out_bin1),
    .out_tag    (read_tag),
    .east_valid (east_valid),
    .east_bin0  (east_bin0),
    .east_bin1  (east_bin1),
    .east_tag   (east_tag)
  );

  always #3.846 clk_core = !clk_core;

  function automatic void fail(string text);
    errors++;
    if (errors < 30) $display("ERROR: edge %0d: %s", edge_number, text);
  endfunction

  function automatic logic [11:0] round_saturate(longint value);
    longint shifted = (value + 16384) >>> 15;
    if (shifted > 2047) return 12'd2047;
    if (shifted < -2048) return 12'h800;
    return 12'(shifted);
  endfunction

  // the formulas, for one bin pair of every remote
  function automatic logic [47:0] combine(int read_edge, logic [3:0] use_remote, int set, bit ready);
    logic [47:0] result;
    for (int antenna = 0; antenna < 2; antenna++) begin
      longint sum_real = 0;
      longint sum_imag = 0;
      for (int remote = 0; remote < 4; remote++) begin
        if (use_remote[remote]) begin
          longint bin_real = $signed(read_bins[read_edge][remote][antenna][23:12]);
          longint bin_imag = $signed(read_bins[read_edge][remote][antenna][11:0]);
          longint w_real = $signed(weight_i[set][remote][antenna]);
          longint w_imag = $signed(weight_q[set][remote][antenna]);
          sum_real += bin_real * w_real - bin_imag * w_imag;
          sum_imag += bin_real * w_imag + bin_imag * w_real;
        end
      end
      result[24 * (1 - antenna) +: 24] = ready ? {round_saturate(sum_real), round_saturate(sum_imag)} : 24'd0;
    end
    return result;
  endfunction

  // Bins stand on cmb_bin from two edges after the read to three, with
  // other values around them.
  always @(posedge clk_core) begin
    edge_number++;
    #1;
    for (int remote = 0; remote < 4; remote++) begin
      if (read_bins.exists(edge_number - 2)) begin
        cmb_bin0[remote] = read_bins[edge_number - 2][remote][0];
        cmb_bin1[remote] = read_bins[edge_number - 2][remote][1];
      end else begin
        cmb_bin0[remote] = 24'($urandom());
        cmb_bin1[remote] = 24'($urandom());
      end
    end
  end

  // The output register feeds the east register across clocks, so it must
  // not change on a clk_half edge; a zero-delay simulation would not show
  // the cycle that silicon then loses.
  always @(posedge clk_core) begin
    logic [48:0] before_edge;
    before_edge = {out_valid, out_bin0, out_bin1};
    #1;
    if (clk_half && half_phase && rst_core_n && before_edge !== {out_valid, out_bin0, out_bin1}) begin
      fail("core-side output register changed on a clk_half edge");
    end
  end

  // east register, on every clk_half edge
  always @(posedge clk_half) begin
    #2;
    if (rst_half_n) begin
      if (expect_east.exists(edge_number)) begin
        east_checked++;
        if (east_valid !== 1'b1) fail("east_valid low for a bin");
        if ({east_bin0, east_bin1} !== expect_east[edge_number]) begin
          fail($sformatf("east bins %h %h, expected %h", east_bin0, east_bin1, expect_east[edge_number]));
        end
        if (east_tag !== expect_tag[edge_number]) fail("east_tag");
      end else begin
        if (east_valid !== 1'b0 || east_bin0 !== 24'd0 || east_bin1 !== 24'd0 || east_tag !== 6'd0) begin
          fail("east port not zero between occasions");
        end
      end
    end
  end

  function automatic logic [23:0] extreme_bin(int kind);
    case (kind)
      0: return {12'h800, 12'h800};
      1: return {12'h7FF, 12'h7FF};
      2: return {12'h7FF, 12'h800};
      default: return 24'($urandom());
    endcase
  endfunction

  initial begin
    int          length;
    int          start;
    logic [3:0]  use_remote;
    int          set_index;
    bit          ready;
    logic [5:0]  tag;
    logic [47:0] result;

    for (int index = 0; index < 3; index++) begin
      for (int remote = 0; remote < 4; remote++) begin
        for (int antenna = 0; antenna < 2; antenna++) begin
          weight_i[index][remote][antenna] = 16'($urandom());
          weight_q[index][remote][antenna] = 16'($urandom());
        end
      end
    end
    #20;
    rst_n = 1'b1;
    @(negedge clk_core);
    div_sync = 1'b1;
    @(negedge clk_core);
    div_sync = 1'b0;
    repeat (20) @(negedge clk_core);

    for (int readout = 0; readout < READOUTS; readout++) begin
      length = readout < 5 ? 1 + readout : 1 + $urandom() % 170;
      use_remote = readout % 7 == 0 ? 4'b1111 : 4'($urandom());
      set_index = readout % 3;
      ready = readout % 11 != 3;
      tag = 6'($urandom());
      if (readout % 5 == 3) begin
        for (int remote = 0; remote < 4; remote++) begin
          for (int antenna = 0; antenna < 2; antenna++) begin
            weight_i[set_index][remote][antenna] = 16'($signed(16'($urandom())) >>> (2 + readout % 4));
            weight_q[set_index][remote][antenna] = 16'($signed(16'($urandom())) >>> (2 + readout % 4));
          end
        end
      end
      if (readout % 5 == 1) begin
        for (int remote = 0; remote < 4; remote++) begin
          for (int antenna = 0; antenna < 2; antenna++) begin
            weight_i[set_index][remote][antenna] = readout % 2 ? 16'h7FFF : 16'h8001;
            weight_q[set_index][remote][antenna] = readout % 2 ? 16'h7FFF : 16'h8001;
          end
        end
      end

      // reads are registered on clk_half edges, as T + 4086 + 2n are
      @(negedge clk_core);
      while (!half_phase) @(negedge clk_core);
      read_use = use_remote;
      read_set = 2'(set_index);
      read_tag = tag;
      read_ready = ready;
      for (int bin = 0; bin < length; bin++) begin
        int read_edge;
        read_strobe = 1'b1;
        read_edge = edge_number;
        for (int remote = 0; remote < 4; remote++) begin
          for (int antenna = 0; antenna < 2; antenna++) begin
            read_bins[read_edge][remote][antenna] = readout < 12 ? extreme_bin(readout % 4) : 24'($urandom());
          end
        end
        result = combine(read_edge, use_remote, set_index, ready);
        if (result[47:36] == 12'h7FF || result[47:36] == 12'h800) saturated++;
        expect_east[read_edge + 10] = result;
        expect_tag[read_edge + 10] = tag;
        @(negedge clk_core);
        read_strobe = 1'b0;
        @(negedge clk_core);
      end
      repeat (12 + $urandom() % 30) @(negedge clk_core);
    end

    if (east_checked != expect_east.size()) fail($sformatf("%0d bins left the east register, expected %0d", east_checked, expect_east.size()));
    $display("%0d bins checked at the east register, %0d of them saturated", east_checked, saturated);
    if (errors == 0) begin
      $display("PASS combiner_tb");
      $finish;
    end else begin
      $fatal(1, "FAIL combiner_tb: %0d errors", errors);
    end
  end

endmodule
