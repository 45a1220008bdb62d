`timescale 1ns/1ps

module fft_twiddle_lockstep_tb;

  localparam int STAGES = 8;
  localparam int WARM_UP = 4;
  localparam int SWEEP_BITS = 14;
  localparam int RANDOM_CYCLES = 3_000_000;
  localparam logic [8:0] IDLE = 9'd511;

  logic               clk = 1'b0;
  logic               in_lead = 1'b0;
  logic [8:0]         position = IDLE;
  logic [8:0]         next_position;
  logic signed [15:0] in_re = '0;
  logic signed [15:0] in_im = '0;
  logic signed [17:0] new_re [STAGES];
  logic signed [17:0] new_im [STAGES];
  logic signed [17:0] earlier_re [STAGES];
  logic signed [17:0] earlier_im [STAGES];

  longint cycles = 0;
  int     errors [STAGES];
  int     total_errors = 0;
  int     frame_count = 256;
  int     gap = 0;
  int     idle_cycles = 0;
  int     early_leads = 0;

  always #5 clk = !clk;

  // position as fft_stage keeps it, held at IDLE between frames
  assign next_position = in_lead ? 9'd0 : (position == IDLE) ? IDLE : position + 9'd1;

  always_ff @(posedge clk) begin
    position <= next_position;
  end

  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
    fft_twiddle #(
      .STAGE(stage)
    ) u_new (
      .clk           (clk),
      .position      (position[7:0]),
      .next_position (next_position[7:0]),
      .in_re         (in_re),
      .in_im         (in_im),
      .out_re        (new_re[stage-1]),
      .out_im        (new_im[stage-1])
    );

    fft_twiddle_earlier #(
      .STAGE(stage)
    ) u_earlier (
      .clk           (clk),
      .position      (position[7:0]),
      .next_position (next_position[7:0]),
      .in_re         (in_re),
      .in_im         (in_im),
      .out_re        (earlier_re[stage-1]),
      .out_im        (earlier_im[stage-1])
    );
  end

  // extremes of every part width from 12 to 16 bits, zero and minus one
  function automatic logic [15:0] corner();
    int          width = 12 + $urandom_range(4);
    logic [15:0] value;
    case ($urandom_range(4))
      0: value = 16'(-(32'sd1 <<< (width - 1)));
      1: value = 16'((32'sd1 <<< (width - 1)) - 1);
      2: value = 16'd0;
      3: value = 16'hFFFF;
      default: value = 16'd1;
    endcase
    if ($urandom_range(3) == 0) begin
      value = value ^ (16'($urandom()) & ~16'((32'd1 << width) - 1));
    end
    return value;
  endfunction

  function automatic logic [15:0] operand();
    case ($urandom_range(7))
      0, 1: return corner();
      2: return 16'($signed(12'($urandom())));
      default: return 16'($urandom());
    endcase
  endfunction

  // back-to-back frames, a frame every 256 cycles
  function automatic logic frame_lead();
    frame_count = (frame_count == 255) ? 0 : frame_count + 1;
    return frame_count == 0;
  endfunction

  // leads at frame spacing, a few at random, and gaps that let the
  // position run on to IDLE
  function automatic logic random_lead();
    if (gap > 0) begin
      gap--;
      return 1'b0;
    end
    if ($urandom_range(4000) == 0) begin
      gap = $urandom_range(700);
      frame_count = 256;
      return 1'b0;
    end
    if ($urandom_range(600) == 0) begin
      early_leads += frame_count != 255;
      frame_count = 0;
      return 1'b1;
    end
    return frame_lead();
  endfunction

  task automatic compare();
    cycles++;
    idle_cycles += position == IDLE;
    if (cycles <= WARM_UP) return;
    for (int stage = 0; stage < STAGES; stage++) begin
      if (new_re[stage] !== earlier_re[stage] || new_im[stage] !== earlier_im[stage]) begin
        errors[stage]++;
        total_errors++;
        if (total_errors <= 20) begin
          $display("ERROR cycle %0d stage %0d: position %0d, got (%0d, %0d), earlier RTL gives (%0d, %0d)",
            cycles, stage + 1, position, new_re[stage], new_im[stage], earlier_re[stage], earlier_im[stage]);
        end
      end
    end
  endtask

  initial begin
    logic [15:0] held;

    for (int stage = 0; stage < STAGES; stage++) errors[stage] = 0;

    // every value of one part against every position of a frame, the other
    // part at random
    for (int part = 0; part < 2; part++) begin
      frame_count = 255;
      for (int value = 0; value < (1 << SWEEP_BITS); value++) begin
        held = {2'($urandom()), SWEEP_BITS'(value)};
        for (int sample = 0; sample < 256; sample++) begin
          @(negedge clk);
          compare();
          in_lead = frame_lead();
          in_re = part == 0 ? held : operand();
          in_im = part == 0 ? operand() : held;
        end
      end
    end

    // random operands and frame timing
    for (int cycle = 0; cycle < RANDOM_CYCLES; cycle++) begin
      @(negedge clk);
      compare();
      in_lead = random_lead();
      in_re = operand();
      in_im = operand();
    end
    @(negedge clk);
    compare();

    for (int stage = 0; stage < STAGES; stage++) begin
      $display("stage %0d: %0d mismatches", stage + 1, errors[stage]);
    end
    $display("%0d cycles at IDLE, %0d leads within a frame", idle_cycles, early_leads);
    if (total_errors == 0 && idle_cycles > 0 && early_leads > 0) begin
      $display("PASS fft_twiddle_lockstep_tb: stages 1 to 8 equal over %0d cycles", cycles);
      $finish;
    end else begin
      $fatal(1, "FAIL fft_twiddle_lockstep_tb: %0d mismatches in %0d cycles", total_errors, cycles);
    end
  end

endmodule
