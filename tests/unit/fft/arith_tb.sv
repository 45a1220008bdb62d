module arith_tb;

  localparam int RANDOM_CYCLES = 300000;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  // shared stimulus
  logic [7:0]         root;
  logic [7:0]         bin_index;
  logic [7:0]         position;
  logic [7:0]         next_position;
  logic signed [15:0] in_re;
  logic signed [15:0] in_im;

  // root generator
  logic signed [11:0] root_re;
  logic signed [11:0] root_im;
  logic signed [11:0] ref_root_re;
  logic signed [11:0] ref_root_im;

  zc_gen u_zc_gen (
    .clk       (clk),
    .root      (root),
    .bin_index (bin_index),
    .root_re   (root_re),
    .root_im   (root_im)
  );

  zc_gen_ref u_zc_gen_ref (
    .clk       (clk),
    .root      (root),
    .bin_index (bin_index),
    .root_re   (ref_root_re),
    .root_im   (ref_root_im)
  );

  // twiddles of every stage
  logic signed [17:0] out_re [1:8];
  logic signed [17:0] out_im [1:8];
  logic signed [17:0] ref_out_re [1:8];
  logic signed [17:0] ref_out_im [1:8];

  for (genvar s = 1; s <= 8; s++) begin : g_stage
    fft_twiddle #(
      .STAGE (s)
    ) u_twiddle (
      .clk           (clk),
      .position      (position),
      .next_position (next_position),
      .in_re         (in_re),
      .in_im         (in_im),
      .out_re        (out_re[s]),
      .out_im        (out_im[s])
    );

    fft_twiddle_ref #(
      .STAGE (s)
    ) u_twiddle_ref (
      .clk           (clk),
      .position      (position),
      .next_position (next_position),
      .in_re         (in_re),
      .in_im         (in_im),
      .out_re        (ref_out_re[s]),
      .out_im        (ref_out_im[s])
    );
  end

  // comparison on the falling edge, before the next inputs
  int compares = 0;
  int errors = 0;
  int settle = 8;

  task automatic check();
    if (settle > 0) begin
      settle--;
      return;
    end
    compares++;
    if ($isunknown({root_re, root_im}) || root_re !== ref_root_re || root_im !== ref_root_im) begin
      errors++;
      if (errors <= 10) begin
        $display("ERROR zc_gen at %0t: %0d %0d, earlier RTL %0d %0d", $time,
                 root_re, root_im, ref_root_re, ref_root_im);
      end
    end
    for (int s = 1; s <= 8; s++) begin
      if ($isunknown({out_re[s], out_im[s]}) || out_re[s] !== ref_out_re[s] || out_im[s] !== ref_out_im[s]) begin
        errors++;
        if (errors <= 10) begin
          $display("ERROR fft_twiddle stage %0d at %0t: %0d %0d, earlier RTL %0d %0d", s, $time,
                   out_re[s], out_im[s], ref_out_re[s], ref_out_im[s]);
        end
      end
    end
  endtask

  task automatic apply(input logic [7:0] new_root, input logic [7:0] new_bin_index,
                       input logic [7:0] new_position, input logic [7:0] new_next_position,
                       input logic [15:0] new_re, input logic [15:0] new_im);
    @(negedge clk);
    check();
    root = new_root;
    bin_index = new_bin_index;
    position = new_position;
    next_position = new_next_position;
    in_re = new_re;
    in_im = new_im;
  endtask

  // extremes of every width that a stage reads, and of the full port
  logic [15:0] corners [$];

  initial begin
    for (int width = 11; width <= 16; width++) begin
      corners.push_back(16'((1 << (width - 1)) - 1));
      corners.push_back(16'((1 << (width - 1)) - 2));
      corners.push_back(16'(-(1 << (width - 1))));
      corners.push_back(16'(-(1 << (width - 1)) + 1));
    end
    corners.push_back(16'd0);
    corners.push_back(16'd1);
    corners.push_back(16'hffff);
    corners.push_back(16'h5555);
    corners.push_back(16'haaaa);
  end

  initial begin
    int unsigned seed;
    logic [7:0] step;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    step = 8'd0;

    // every root with every bin index, and every twiddle position with
    // every pair of corner values
    for (int pair = 0; pair < 65536; pair++) begin
      apply(8'(pair >> 8), 8'(pair), 8'(pair) - 8'd1, 8'(pair),
            corners[(pair >> 8) % corners.size()], corners[$urandom_range(corners.size() - 1)]);
    end
    for (int i = 0; i < corners.size(); i++) begin
      for (int j = 0; j < corners.size(); j++) begin
        for (int p = 0; p < 256; p++) begin
          apply(8'($urandom), 8'($urandom), 8'(p) - 8'd1, 8'(p), corners[i], corners[j]);
        end
      end
    end

    // random operands over the full range, positions counting or drawn
    for (int cycle = 0; cycle < RANDOM_CYCLES; cycle++) begin
      step = ($urandom_range(3) == 0) ? 8'($urandom) : step + 8'd1;
      apply(8'($urandom), 8'($urandom), ($urandom_range(7) == 0) ? 8'($urandom) : step - 8'd1, step,
            16'($urandom), 16'($urandom));
    end

    for (int flush = 0; flush < 8; flush++) begin
      apply(8'd0, 8'd0, 8'd0, 8'd0, 16'd0, 16'd0);
    end

    if (errors == 0 && compares > 0) begin
      $display("PASS arith_tb: %0d cycles compared", compares);
    end else begin
      $display("FAIL arith_tb: %0d mismatches in %0d cycles", errors, compares);
    end
    $finish;
  end

endmodule
