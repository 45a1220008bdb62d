// generated from rtl/fft_twiddle.sv of commit a94c277 by tests/unit/block/make_earlier.sh, do not edit
module fft_twiddle_a94c277
  import ulc_tables_pkg_a94c277::*;
#(
  parameter int STAGE = 4
) (
  input  logic               clk,
  input  logic [7:0]         position,
  input  logic [7:0]         next_position,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  output logic signed [17:0] out_re,
  output logic signed [17:0] out_im
);

  localparam int IN_WIDTH = fft_width(STAGE - 1);
  localparam int OUT_WIDTH = fft_twiddled_width(STAGE);

  logic signed [IN_WIDTH-1:0] data_re;
  logic signed [IN_WIDTH-1:0] data_im;

  assign data_re = in_re[IN_WIDTH-1:0];
  assign data_im = in_im[IN_WIDTH-1:0];

  if (STAGE == 1) begin : g_identity

    assign out_re = 18'(data_re);
    assign out_im = 18'(data_im);

  end else if (STAGE == 2) begin : g_quarter

    // W(64) is exactly j, so the lower input of odd pairs is rotated
    logic rotate;

    assign rotate = position[1] & position[0];
    assign out_re = rotate ? -18'(data_im) : 18'(data_re);
    assign out_im = rotate ? 18'(data_re) : 18'(data_im);

  end else if (STAGE == 3) begin : g_eighth

    // W(32) and W(96) share the magnitude 11585 on both parts
    localparam logic signed [15:0] DIAGONAL = twiddle_cos(7'd32);

    logic                       lower;
    logic [1:0]                 index;
    logic signed [IN_WIDTH:0]   sum;
    logic signed [IN_WIDTH:0]   difference;
    logic signed [IN_WIDTH+1:0] operand_re;
    logic signed [IN_WIDTH+1:0] operand_im;
    logic signed [31:0]         scaled_re;
    logic signed [31:0]         scaled_im;
    logic signed [OUT_WIDTH-1:0] twiddled_re;
    logic signed [OUT_WIDTH-1:0] twiddled_im;

    assign lower = position[2];
    assign index = position[1:0];
    assign sum = (IN_WIDTH + 1)'(data_re) + (IN_WIDTH + 1)'(data_im);
    assign difference = (IN_WIDTH + 1)'(data_re) - (IN_WIDTH + 1)'(data_im);
    assign operand_re = (index == 2'd3) ? -(IN_WIDTH + 2)'(sum) : (IN_WIDTH + 2)'(difference);
    assign operand_im = (index == 2'd3) ? (IN_WIDTH + 2)'(difference) : (IN_WIDTH + 2)'(sum);
    assign scaled_re = operand_re * DIAGONAL;
    assign scaled_im = operand_im * DIAGONAL;

    always_ff @(posedge clk) begin
      if (!lower || index == 2'd0) begin
        twiddled_re <= OUT_WIDTH'(data_re);
        twiddled_im <= OUT_WIDTH'(data_im);
      end else if (index == 2'd2) begin
        twiddled_re <= -OUT_WIDTH'(data_im);
        twiddled_im <= OUT_WIDTH'(data_re);
      end else begin
        twiddled_re <= scaled_re[OUT_WIDTH+13:14];
        twiddled_im <= scaled_im[OUT_WIDTH+13:14];
      end
    end

    assign out_re = 18'(twiddled_re);
    assign out_im = 18'(twiddled_im);

  end else begin : g_general

    // W(0) and W(64) pass or rotate the input, which keeps the other
    // weights within 15 bits
    logic [6:0]                  index;
    logic                        pass;
    logic                        rotate;
    logic signed [14:0]          weight_re;
    logic signed [14:0]          weight_im;
    logic signed [IN_WIDTH+15:0] sum_re;
    logic signed [IN_WIDTH+15:0] sum_im;
    logic signed [OUT_WIDTH-1:0] twiddled_re;
    logic signed [OUT_WIDTH-1:0] twiddled_im;

    assign index = next_position[STAGE-1] ? 7'(next_position[STAGE-2:0]) << (8 - STAGE) : 7'd0;

    always_ff @(posedge clk) begin
      pass <= (index == 7'd0);
      rotate <= (index == 7'd64);
      weight_re <= 15'(twiddle_cos(index));
      weight_im <= 15'(twiddle_sin(index));
    end

    assign sum_re = data_re * weight_re - data_im * weight_im;
    assign sum_im = data_re * weight_im + data_im * weight_re;

    always_ff @(posedge clk) begin
      if (pass) begin
        twiddled_re <= OUT_WIDTH'(data_re);
        twiddled_im <= OUT_WIDTH'(data_im);
      end else if (rotate) begin
        twiddled_re <= -OUT_WIDTH'(data_im);
        twiddled_im <= OUT_WIDTH'(data_re);
      end else begin
        twiddled_re <= sum_re[OUT_WIDTH+13:14];
        twiddled_im <= sum_im[OUT_WIDTH+13:14];
      end
    end

    assign out_re = 18'(twiddled_re);
    assign out_im = 18'(twiddled_im);

  end

endmodule
