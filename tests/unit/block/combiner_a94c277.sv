// generated from rtl/combiner.sv of commit a94c277 by tests/unit/block/make_earlier.sh, do not edit
module combiner_a94c277 (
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
  logic               low_clk;
  logic               high_clk;
  logic               sum_clk;
  logic               out_clk;

  logic [23:0]        hop_bin [4][2];
  logic [3:0]         take;
  logic [15:0]        set_weight_i [4][2];
  logic [15:0]        set_weight_q [4][2];
  logic signed [8:0]  next_byte_i [4][2];
  logic signed [8:0]  next_byte_q [4][2];
  logic signed [8:0]  byte_i [4][2];
  logic signed [8:0]  byte_q [4][2];
  logic signed [11:0] bin_real [4][2];
  logic signed [11:0] bin_imag [4][2];
  logic signed [20:0] multiply_real [4][2];
  logic signed [20:0] multiply_imag [4][2];
  logic signed [20:0] low_real [4][2];
  logic signed [20:0] low_imag [4][2];
  logic signed [20:0] high_real [4][2];
  logic signed [20:0] high_imag [4][2];
  logic signed [28:0] pair_real [2][2];
  logic signed [28:0] pair_imag [2][2];
  logic signed [29:0] sum_real [2];
  logic signed [29:0] sum_imag [2];
  logic signed [11:0] round_real [2];
  logic signed [11:0] round_imag [2];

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
  // takes the low bytes of the weights at +3 and the high bytes at +4.
  ulc_clock_gate_a94c277 u_hop_gate (
    .clk         (clk_core),
    .enable      (valid[1]),
    .test_enable (scan_en),
    .gclk        (hop_clk)
  );

  ulc_clock_gate_a94c277 u_operand_gate (
    .clk         (clk_core),
    .enable      (valid[2:1] != 2'd0),
    .test_enable (scan_en),
    .gclk        (operand_clk)
  );

  ulc_clock_gate_a94c277 u_low_gate (
    .clk         (clk_core),
    .enable      (valid[2]),
    .test_enable (scan_en),
    .gclk        (low_clk)
  );

  ulc_clock_gate_a94c277 u_high_gate (
    .clk         (clk_core),
    .enable      (valid[3]),
    .test_enable (scan_en),
    .gclk        (high_clk)
  );

  ulc_clock_gate_a94c277 u_sum_gate (
    .clk         (clk_core),
    .enable      (valid[6:4] != 3'd0),
    .test_enable (scan_en),
    .gclk        (sum_clk)
  );

  ulc_clock_gate_a94c277 u_out_gate (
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

  // The weight bytes in turn are loaded a cycle ahead into operand
  // registers, so that the multiply stages start at registers. The low byte
  // is unsigned and the high byte carries the sign.
  always_comb begin
    for (int remote = 0; remote < 4; remote++) begin
      for (int antenna = 0; antenna < 2; antenna++) begin
        set_weight_i[remote][antenna] = 16'd0;
        set_weight_q[remote][antenna] = 16'd0;
        for (int set = 0; set < 3; set++) begin
          if (read_set == 2'(set)) begin
            set_weight_i[remote][antenna] = weight_i[set][remote][antenna];
            set_weight_q[remote][antenna] = weight_q[set][remote][antenna];
          end
        end
        if (valid[1]) begin
          next_byte_i[remote][antenna] = $signed({1'b0, set_weight_i[remote][antenna][7:0]});
          next_byte_q[remote][antenna] = $signed({1'b0, set_weight_q[remote][antenna][7:0]});
        end else begin
          next_byte_i[remote][antenna] = $signed({set_weight_i[remote][antenna][15], set_weight_i[remote][antenna][15:8]});
          next_byte_q[remote][antenna] = $signed({set_weight_q[remote][antenna][15], set_weight_q[remote][antenna][15:8]});
        end
      end
    end
  end

  always_ff @(posedge operand_clk) begin
    for (int remote = 0; remote < 4; remote++) begin
      for (int antenna = 0; antenna < 2; antenna++) begin
        byte_i[remote][antenna] <= next_byte_i[remote][antenna];
        byte_q[remote][antenna] <= next_byte_q[remote][antenna];
      end
    end
  end

  // the complex product of each bin with a weight byte
  always_comb begin
    for (int remote = 0; remote < 4; remote++) begin
      for (int antenna = 0; antenna < 2; antenna++) begin
        bin_real[remote][antenna] = hop_bin[remote][antenna][23:12];
        bin_imag[remote][antenna] = hop_bin[remote][antenna][11:0];
        multiply_real[remote][antenna] = bin_real[remote][antenna] * byte_i[remote][antenna]
          - bin_imag[remote][antenna] * byte_q[remote][antenna];
        multiply_imag[remote][antenna] = bin_real[remote][antenna] * byte_q[remote][antenna]
          + bin_imag[remote][antenna] * byte_i[remote][antenna];
      end
    end
  end

  // +3 and +4: low bytes, then high bytes
  // Products of a remote left out of the occasion are zeroed, because its
  // memory was not read and its read data is stale.
  always_ff @(posedge low_clk) begin
    for (int remote = 0; remote < 4; remote++) begin
      for (int antenna = 0; antenna < 2; antenna++) begin
        low_real[remote][antenna] <= multiply_real[remote][antenna] & {21{take[remote]}};
        low_imag[remote][antenna] <= multiply_imag[remote][antenna] & {21{take[remote]}};
      end
    end
  end

  always_ff @(posedge high_clk) begin
    for (int remote = 0; remote < 4; remote++) begin
      for (int antenna = 0; antenna < 2; antenna++) begin
        high_real[remote][antenna] <= multiply_real[remote][antenna] & {21{take[remote]}};
        high_imag[remote][antenna] <= multiply_imag[remote][antenna] & {21{take[remote]}};
      end
    end
  end

  // +5: full products, summed over remotes 0 and 1, and over 2 and 3
  always_ff @(posedge sum_clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      for (int antenna = 0; antenna < 2; antenna++) begin
        pair_real[pair][antenna] <= ((29'(high_real[2 * pair][antenna]) + 29'(high_real[2 * pair + 1][antenna])) <<< 8)
          + 29'(low_real[2 * pair][antenna]) + 29'(low_real[2 * pair + 1][antenna]);
        pair_imag[pair][antenna] <= ((29'(high_imag[2 * pair][antenna]) + 29'(high_imag[2 * pair + 1][antenna])) <<< 8)
          + 29'(low_imag[2 * pair][antenna]) + 29'(low_imag[2 * pair + 1][antenna]);
      end
    end
  end

  // +6: sums of all four
  always_ff @(posedge sum_clk) begin
    for (int antenna = 0; antenna < 2; antenna++) begin
      sum_real[antenna] <= pair_real[0][antenna] + pair_real[1][antenna];
      sum_imag[antenna] <= pair_imag[0][antenna] + pair_imag[1][antenna];
    end
  end

  // +7: round and saturate
  always_ff @(posedge sum_clk) begin
    for (int antenna = 0; antenna < 2; antenna++) begin
      round_real[antenna] <= round_saturate(sum_real[antenna]);
      round_imag[antenna] <= round_saturate(sum_imag[antenna]);
    end
  end

  // +8: core-side output register
  // Weights that were not formed when the readout started count as zero.
  always_ff @(posedge out_clk) begin
    out_bin0 <= read_ready ? {round_real[0], round_imag[0]} : 24'd0;
    out_bin1 <= read_ready ? {round_real[1], round_imag[1]} : 24'd0;
  end

endmodule
