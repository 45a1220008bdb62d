`timescale 1ns/1ps

module zc_gen_lockstep_tb;

  localparam int WARM_UP = 8;
  localparam int LATENCY = 5;
  localparam int RANDOM_CYCLES = 1_000_000;

  logic               clk = 1'b0;
  logic [7:0]         root = '0;
  logic [7:0]         bin_index = '0;
  logic signed [11:0] new_re;
  logic signed [11:0] new_im;
  logic signed [11:0] earlier_re;
  logic signed [11:0] earlier_im;

  longint     cycles = 0;
  int         errors = 0;
  logic [7:0] past_root [LATENCY];
  logic [7:0] past_index [LATENCY];

  always #5 clk = !clk;

  zc_gen u_new (
    .clk       (clk),
    .root      (root),
    .bin_index (bin_index),
    .root_re   (new_re),
    .root_im   (new_im)
  );

  zc_gen_earlier u_earlier (
    .clk       (clk),
    .root      (root),
    .bin_index (bin_index),
    .root_re   (earlier_re),
    .root_im   (earlier_im)
  );

  task automatic apply(logic [7:0] next_root, logic [7:0] next_index);
    @(negedge clk);
    cycles++;
    if (cycles > WARM_UP && (new_re !== earlier_re || new_im !== earlier_im)) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR cycle %0d: root %0d bin %0d, got (%0d, %0d), earlier RTL gives (%0d, %0d)",
          cycles, past_root[LATENCY-1], past_index[LATENCY-1], new_re, new_im, earlier_re, earlier_im);
      end
    end
    for (int stage = LATENCY - 1; stage > 0; stage--) begin
      past_root[stage] = past_root[stage-1];
      past_index[stage] = past_index[stage-1];
    end
    past_root[0] = next_root;
    past_index[0] = next_index;
    root = next_root;
    bin_index = next_index;
  endtask

  function automatic logic [7:0] reverse(logic [7:0] value);
    return {<<{value}};
  endfunction

  initial begin
    // every root and index, in order
    for (int value = 0; value < 65536; value++) begin
      apply(value[15:8], value[7:0]);
    end

    // frames as corr_pipe issues them, the root held and the index in
    // bit-reversed order from bin 11
    for (int value = 0; value < 256; value++) begin
      for (int sample = 0; sample < 256; sample++) begin
        apply(8'(value), reverse(8'(sample)) + 8'd11);
      end
    end

    // every pair at random times
    for (int cycle = 0; cycle < RANDOM_CYCLES; cycle++) begin
      apply(8'($urandom()), 8'($urandom()));
    end
    repeat (WARM_UP) apply('0, '0);

    if (errors == 0) begin
      $display("PASS zc_gen_lockstep_tb: equal over %0d cycles", cycles);
      $finish;
    end else begin
      $fatal(1, "FAIL zc_gen_lockstep_tb: %0d mismatches in %0d cycles", errors, cycles);
    end
  end

endmodule
