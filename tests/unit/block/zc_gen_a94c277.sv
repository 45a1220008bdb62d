// generated from rtl/zc_gen.sv of commit a94c277 by tests/unit/block/make_earlier.sh, do not edit
module zc_gen_a94c277
  import ulc_tables_pkg_a94c277::*;
(
  input  logic               clk,
  input  logic [7:0]         root,
  input  logic [7:0]         bin_index,
  output logic signed [11:0] root_re,
  output logic signed [11:0] root_im
);

  logic [7:0]  triangle;
  logic [14:0] product;
  logic [14:0] product_delayed;
  logic [7:0]  quotient;
  logic [7:0]  phase;
  logic [24:0] scaled;

  always_ff @(posedge clk) begin
    triangle <= zc_triangle(bin_index);
  end

  always_ff @(posedge clk) begin
    product <= root * triangle;
  end

  // floor(x / 139) as (x * 943) >> 17, exact for x below 26214
  assign scaled = product * 10'd943;

  always_ff @(posedge clk) begin
    quotient <= scaled[24:17];
    product_delayed <= product;
  end

  always_ff @(posedge clk) begin
    phase <= 8'(product_delayed - quotient * 8'd139);
  end

  always_ff @(posedge clk) begin
    root_re <= zc_cos(phase);
    root_im <= zc_sin(phase);
  end

endmodule
