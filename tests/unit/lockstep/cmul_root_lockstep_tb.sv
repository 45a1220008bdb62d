`timescale 1ns/1ps

module cmul_root_lockstep_tb;

  import ulc_tables_earlier_pkg::*;

  localparam int WARM_UP = 2;
  localparam int RANDOM_CYCLES = 2_000_000;
  localparam int PHASES = 139;

  logic               clk = 1'b0;
  logic [23:0]        bin = '0;
  logic signed [11:0] root_re = '0;
  logic signed [11:0] root_im = '0;
  logic signed [15:0] new_re;
  logic signed [15:0] new_im;
  logic signed [15:0] earlier_re;
  logic signed [15:0] earlier_im;

  logic signed [11:0] corners [7] = '{-12'sd2048, 12'sd2047, 12'sd0, -12'sd1, 12'sd1, -12'sd2047, 12'sd1024};

  longint cycles = 0;
  int     errors = 0;

  always #5 clk = !clk;

  cmul_root u_new (
    .clk        (clk),
    .bin        (bin),
    .root_re    (root_re),
    .root_im    (root_im),
    .product_re (new_re),
    .product_im (new_im)
  );

  cmul_root_earlier u_earlier (
    .clk        (clk),
    .bin        (bin),
    .root_re    (root_re),
    .root_im    (root_im),
    .product_re (earlier_re),
    .product_im (earlier_im)
  );

  function automatic logic [11:0] part();
    return $urandom_range(3) == 0 ? corners[$urandom_range(6)] : 12'($urandom());
  endfunction

  // one cycle: check the product of the last operands, then set new ones
  task automatic apply(logic [11:0] bin_re, logic [11:0] bin_im, logic [11:0] real_part, logic [11:0] imag_part);
    @(negedge clk);
    cycles++;
    if (cycles > WARM_UP && (new_re !== earlier_re || new_im !== earlier_im)) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR cycle %0d: bin (%0d, %0d) root (%0d, %0d), got (%0d, %0d), earlier RTL gives (%0d, %0d)",
          cycles, $signed(bin[23:12]), $signed(bin[11:0]), root_re, root_im, new_re, new_im, earlier_re, earlier_im);
      end
    end
    bin = {bin_re, bin_im};
    root_re = real_part;
    root_im = imag_part;
  endtask

  initial begin
    logic [11:0] roots [$][2];

    // every root phase and its negation, and the corner roots
    for (int phase = 0; phase < PHASES; phase++) begin
      roots.push_back('{zc_cos(8'(phase)), zc_sin(8'(phase))});
      roots.push_back('{-zc_cos(8'(phase)), -zc_sin(8'(phase))});
    end
    foreach (corners[real_index]) begin
      foreach (corners[imag_index]) begin
        roots.push_back('{corners[real_index], corners[imag_index]});
      end
    end

    // each part of the bin over its whole range against every root
    foreach (roots[index]) begin
      for (int value = 0; value < 4096; value++) begin
        apply(12'(value), part(), roots[index][0], roots[index][1]);
        apply(part(), 12'(value), roots[index][0], roots[index][1]);
      end
    end

    // every bin against the extreme root and one root of the table
    for (int value = 0; value < (1 << 24); value++) begin
      apply(value[23:12], value[11:0], -12'sd2048, -12'sd2048);
    end
    for (int value = 0; value < (1 << 24); value++) begin
      apply(value[23:12], value[11:0], zc_cos(8'd17), zc_sin(8'd17));
    end

    // corners on all four operands, then everything at random
    for (int value = 0; value < 7 * 7 * 7 * 7; value++) begin
      apply(corners[value % 7], corners[value / 7 % 7], corners[value / 49 % 7], corners[value / 343]);
    end
    for (int cycle = 0; cycle < RANDOM_CYCLES; cycle++) begin
      apply(part(), part(), part(), part());
    end
    apply('0, '0, '0, '0);

    if (errors == 0) begin
      $display("PASS cmul_root_lockstep_tb: equal over %0d cycles", cycles);
      $finish;
    end else begin
      $fatal(1, "FAIL cmul_root_lockstep_tb: %0d mismatches in %0d cycles", errors, cycles);
    end
  end

endmodule
