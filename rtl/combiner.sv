module combiner (
  input  logic                        clk_core,
  input  logic                        rst_core_n,
  input  logic                        scan_en,
  input  logic                        half_phase,
  input  logic [3:0][23:0]            cmb_bin0,
  input  logic [3:0][23:0]            cmb_bin1,
  input  logic                        read_strobe,
  input  logic [3:0]                  read_use,
  input  logic [1:0]                  read_set,
  input  logic                        read_ready,
  input  logic [2:0][3:0][1:0][15:0]  weight_i,
  input  logic [2:0][3:0][1:0][15:0]  weight_q,
  output logic                        out_valid,
  output logic [23:0]                 out_bin0,
  output logic [23:0]                 out_bin1
);

  // valid at edges +0 to +7 counted from the memory read
  logic [7:0]         valid;
  logic               hop_clk;
  logic               operand_clk;
  logic               total_clk;
  logic               first_clk;
  logic               second_clk;
  logic               held_clk;
  logic               out_clk;

  logic [23:0]        hop_bin [4][2];
  logic [3:0]         take;
  logic [23:0]        antenna_bin [4];
  logic [15:0]        antenna_weight_i [4];
  logic [15:0]        antenna_weight_q [4];
  logic signed [11:0] bin_real [4];
  logic signed [11:0] bin_imag [4];
  logic signed [12:0] bin_sum [4];
  logic signed [15:0] factor_i [4];
  logic signed [16:0] factor_sum [4];
  logic signed [16:0] factor_difference [4];
  logic signed [29:0] common;
  logic signed [29:0] product_real;
  logic signed [29:0] product_imag;
  logic signed [29:0] total_real;
  logic signed [29:0] total_imag;
  logic signed [11:0] first_real;
  logic signed [11:0] first_imag;
  logic [1:0][11:0]   round_real;
  logic [1:0][11:0]   round_imag;

  function automatic logic signed [11:0] round_saturate(input logic signed [29:0] value);
    logic signed [30:0] biased;
    logic signed [15:0] shifted;
    biased = 31'(value) + 31'sd16384;
    shifted = 16'(biased >>> 15);
    if (shifted > 16'sd2047) begin
      return 12'sd2047;
    end else if (shifted < -16'sd2048) begin
      return -12'sd2048;
    end else begin
      return shifted[11:0];
    end
  endfunction

  // valid pipeline on the free clock
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      valid <= 8'd0;
    end else begin
      valid <= {valid[6:0], read_strobe};
    end
  end

  // The output register changes only on core edges between clk_half edges,
  // so the east register never samples it as it changes.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      out_valid <= 1'b0;
    end else if (half_phase) begin
      out_valid <= valid[7];
    end
  end

  // Each stage is clocked only on the edges that carry a bin. The hop
  // registers hold a bin pair for two cycles, so one set of multipliers
  // takes antenna 0 at +4 and antenna 1 at +5.
  ulc_clock_gate u_hop_gate (
    .clk         (clk_core),
    .enable      (valid[1]),
    .test_enable (scan_en),
    .gclk        (hop_clk)
  );

  ulc_clock_gate u_operand_gate (
    .clk         (clk_core),
    .enable      (valid[3:2] != 2'd0),
    .test_enable (scan_en),
    .gclk        (operand_clk)
  );

  ulc_clock_gate u_total_gate (
    .clk         (clk_core),
    .enable      (valid[4:3] != 2'd0),
    .test_enable (scan_en),
    .gclk        (total_clk)
  );

  ulc_clock_gate u_first_gate (
    .clk         (clk_core),
    .enable      (valid[4]),
    .test_enable (scan_en),
    .gclk        (first_clk)
  );

  ulc_clock_gate u_second_gate (
    .clk         (clk_core),
    .enable      (valid[5]),
    .test_enable (scan_en),
    .gclk        (second_clk)
  );

  ulc_clock_gate u_held_gate (
    .clk         (clk_core),
    .enable      (valid[6]),
    .test_enable (scan_en),
    .gclk        (held_clk)
  );

  ulc_clock_gate u_out_gate (
    .clk         (clk_core),
    .enable      (valid[7]),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  // +2: hop registers
  always_ff @(posedge hop_clk) begin
    take <= read_use;
    for (int remote = 0; remote < 4; remote++) begin
      hop_bin[remote][0] <= cmb_bin0[remote];
      hop_bin[remote][1] <= cmb_bin1[remote];
    end
  end

  // antenna 0 in the first cycle of a bin pair, antenna 1 in the second
  always_comb begin
    for (int remote = 0; remote < 4; remote++) begin
      antenna_bin[remote] = valid[2] ? hop_bin[remote][0] : hop_bin[remote][1];
      antenna_weight_i[remote] = 16'd0;
      antenna_weight_q[remote] = 16'd0;
      for (int set = 0; set < 3; set++) begin
        if (read_set == 2'(set)) begin
          antenna_weight_i[remote] = weight_i[set][remote][!valid[2]];
          antenna_weight_q[remote] = weight_q[set][remote][!valid[2]];
        end
      end
    end
  end

  // +3 and +4: operands of each remote, with the bin and weight pre-sums
  // A remote left out of the occasion gets a bin of zero, because its
  // memory was not read and its read data is stale.
  always_ff @(posedge operand_clk) begin
    for (int remote = 0; remote < 4; remote++) begin
      if (take[remote]) begin
        bin_real[remote] <= antenna_bin[remote][23:12];
        bin_imag[remote] <= antenna_bin[remote][11:0];
        bin_sum[remote] <= 13'($signed(antenna_bin[remote][23:12])) + 13'($signed(antenna_bin[remote][11:0]));
      end else begin
        bin_real[remote] <= 12'sd0;
        bin_imag[remote] <= 12'sd0;
        bin_sum[remote] <= 13'sd0;
      end
      factor_i[remote] <= antenna_weight_i[remote];
      factor_sum[remote] <= 17'($signed(antenna_weight_i[remote])) + 17'($signed(antenna_weight_q[remote]));
      factor_difference[remote] <= 17'($signed(antenna_weight_q[remote])) - 17'($signed(antenna_weight_i[remote]));
    end
  end

  // Each complex product takes three real products, with (bi + bq) wi shared
  // by both parts: ri = (bi + bq) wi - bq (wi + wq) and
  // rq = (bi + bq) wi + bi (wq - wi). The sums are exact, so the rounding
  // after them sees the same value as with four products.
  always_comb begin
    common = '0;
    product_real = '0;
    product_imag = '0;
    for (int remote = 0; remote < 4; remote++) begin
      common = common + bin_sum[remote] * factor_i[remote];
      product_real = product_real - bin_imag[remote] * factor_sum[remote];
      product_imag = product_imag + bin_real[remote] * factor_difference[remote];
    end
    product_real = product_real + common;
    product_imag = product_imag + common;
  end

  // +4 and +5: sums of antenna 0, then of antenna 1
  always_ff @(posedge total_clk) begin
    total_real <= product_real;
    total_imag <= product_imag;
  end

  // +5: antenna 0 rounded and saturated
  always_ff @(posedge first_clk) begin
    first_real <= round_saturate(total_real);
    first_imag <= round_saturate(total_imag);
  end

  // +6: antenna 1 rounded and saturated
  always_ff @(posedge second_clk) begin
    round_real[1] <= round_saturate(total_real);
    round_imag[1] <= round_saturate(total_imag);
  end

  // +7: antenna 0 held, so that both antennas reach the output together
  always_ff @(posedge held_clk) begin
    round_real[0] <= first_real;
    round_imag[0] <= first_imag;
  end

  // +8: core-side output register
  // Weights that were not formed when the readout started count as zero.
  always_ff @(posedge out_clk) begin
    out_bin0 <= read_ready ? {round_real[0], round_imag[0]} : 24'd0;
    out_bin1 <= read_ready ? {round_real[1], round_imag[1]} : 24'd0;
  end

endmodule
