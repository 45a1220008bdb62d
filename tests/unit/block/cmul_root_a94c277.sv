// generated from rtl/cmul_root.sv of commit a94c277 by tests/unit/block/make_earlier.sh, do not edit
module cmul_root_a94c277
  import ulc_tables_pkg_a94c277::*;
(
  input  logic               clk,
  input  logic [23:0]        bin,
  input  logic signed [11:0] root_re,
  input  logic signed [11:0] root_im,
  output logic signed [15:0] product_re,
  output logic signed [15:0] product_im
);

  localparam int WIDTH = fft_width(0);

  logic signed [11:0] bin_re;
  logic signed [11:0] bin_im;
  logic signed [24:0] sum_re;
  logic signed [24:0] sum_im;
  logic signed [WIDTH-1:0] scaled_re;
  logic signed [WIDTH-1:0] scaled_im;

  assign bin_re = bin[23:12];
  assign bin_im = bin[11:0];

  assign sum_re = bin_re * root_re - bin_im * root_im;
  assign sum_im = bin_re * root_im + bin_im * root_re;

  // a product's magnitude stays below 2898, so WIDTH bits hold it
  always_ff @(posedge clk) begin
    scaled_re <= sum_re[WIDTH+10:11];
    scaled_im <= sum_im[WIDTH+10:11];
  end

  assign product_re = 16'(scaled_re);
  assign product_im = 16'(scaled_im);

endmodule
