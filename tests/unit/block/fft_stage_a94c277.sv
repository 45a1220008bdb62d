// generated from rtl/fft_stage.sv of commit a94c277 by tests/unit/block/make_earlier.sh, do not edit
module fft_stage_a94c277
  import ulc_tables_pkg_a94c277::*;
#(
  parameter int STAGE  = 1,
  parameter bit MEMORY = 1'b0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_lead,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  output logic               out_lead,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im,
  output logic               mem_wr_en,
  output logic [7:0]         mem_wr_addr,
  output logic [31:0]        mem_wr_data,
  output logic               mem_rd_en,
  output logic [7:0]         mem_rd_addr,
  input  logic [31:0]        mem_rd_data
);

  localparam int DELAY = 1 << (STAGE - 1);
  localparam bit HALVE = (STAGE <= 5);
  localparam int IN_WIDTH = fft_width(STAGE - 1);
  localparam int OUT_WIDTH = fft_width(STAGE);
  localparam int WIDTH = (IN_WIDTH > OUT_WIDTH) ? IN_WIDTH : OUT_WIDTH;
  localparam int TWIDDLE_LATENCY = (STAGE <= 2) ? 0 : 1;
  localparam logic [8:0] IDLE = 9'd511;

  // position of the sample in in_re/in_im, held at IDLE between frames
  logic [8:0] position;
  logic [8:0] next_position;

  assign next_position = in_lead ? 9'd0 : (position == IDLE) ? IDLE : position + 9'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= IDLE;
      out_lead <= 1'b0;
    end else begin
      position <= next_position;
      out_lead <= (next_position == 9'(TWIDDLE_LATENCY + DELAY));
    end
  end

  // twiddle on the lower input
  logic signed [17:0] twiddled_re;
  logic signed [17:0] twiddled_im;
  logic               lower;

  fft_twiddle_a94c277 #(
    .STAGE(STAGE)
  ) u_twiddle (
    .clk           (clk),
    .position      (position[7:0]),
    .next_position (next_position[7:0]),
    .in_re         (in_re),
    .in_im         (in_im),
    .out_re        (twiddled_re),
    .out_im        (twiddled_im)
  );

  if (TWIDDLE_LATENCY == 0) begin : g_lower_now
    assign lower = position[STAGE-1];
  end else begin : g_lower_late
    always_ff @(posedge clk) begin
      lower <= position[STAGE-1];
    end
  end

  // butterfly, with results cut to the widths of fft_width, which no legal
  // input exceeds
  logic signed [WIDTH-1:0]     stored_re;
  logic signed [WIDTH-1:0]     stored_im;
  logic signed [18:0]          sum_re;
  logic signed [18:0]          sum_im;
  logic signed [18:0]          difference_re;
  logic signed [18:0]          difference_im;
  logic signed [OUT_WIDTH-1:0] upper_re;
  logic signed [OUT_WIDTH-1:0] upper_im;
  logic signed [WIDTH-1:0]     lower_re;
  logic signed [WIDTH-1:0]     lower_im;
  logic signed [WIDTH-1:0]     push_re;
  logic signed [WIDTH-1:0]     push_im;
  logic signed [OUT_WIDTH-1:0] result_re;
  logic signed [OUT_WIDTH-1:0] result_im;

  assign sum_re = 19'(stored_re) + 19'(twiddled_re);
  assign sum_im = 19'(stored_im) + 19'(twiddled_im);
  assign difference_re = 19'(stored_re) - 19'(twiddled_re);
  assign difference_im = 19'(stored_im) - 19'(twiddled_im);

  if (HALVE) begin : g_halve
    assign upper_re = sum_re[OUT_WIDTH:1];
    assign upper_im = sum_im[OUT_WIDTH:1];
    assign lower_re = difference_re[WIDTH:1];
    assign lower_im = difference_im[WIDTH:1];
  end else begin : g_full
    assign upper_re = sum_re[OUT_WIDTH-1:0];
    assign upper_im = sum_im[OUT_WIDTH-1:0];
    assign lower_re = difference_re[WIDTH-1:0];
    assign lower_im = difference_im[WIDTH-1:0];
  end

  assign push_re = lower ? lower_re : twiddled_re[WIDTH-1:0];
  assign push_im = lower ? lower_im : twiddled_im[WIDTH-1:0];

  always_ff @(posedge clk) begin
    result_re <= lower ? upper_re : stored_re[OUT_WIDTH-1:0];
    result_im <= lower ? upper_im : stored_im[OUT_WIDTH-1:0];
  end

  assign out_re = 16'(result_re);
  assign out_im = 16'(result_im);

  // delay line of DELAY words
  if (MEMORY) begin : g_memory

    // a word written at edge e is read back into stored_* at edge e + DELAY - 1
    logic [7:0] pointer;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pointer <= 8'd0;
        mem_wr_en <= 1'b0;
        mem_rd_en <= 1'b0;
      end else begin
        pointer <= pointer + 8'd1;
        mem_wr_en <= (position != IDLE);
        mem_rd_en <= (position != IDLE);
      end
    end

    // parts are kept sign-extended to 16 bits in the memory
    always_ff @(posedge clk) begin
      mem_wr_addr <= pointer;
      mem_rd_addr <= pointer - 8'(DELAY - 4);
      mem_wr_data <= {16'(push_re), 16'(push_im)};
      stored_re <= mem_rd_data[WIDTH+15:16];
      stored_im <= mem_rd_data[WIDTH-1:0];
    end

  end else begin : g_registers

    logic [2*WIDTH-1:0] line [DELAY];

    always_ff @(posedge clk) begin
      line[0] <= {push_re, push_im};
      for (int k = 1; k < DELAY; k++) begin
        line[k] <= line[k-1];
      end
    end

    assign {stored_re, stored_im} = line[DELAY-1];
    assign mem_wr_en = 1'b0;
    assign mem_wr_addr = 8'd0;
    assign mem_wr_data = 32'd0;
    assign mem_rd_en = 1'b0;
    assign mem_rd_addr = 8'd0;

  end

endmodule
