module zc_gen
  import ulc_tables_pkg::*;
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

  assign phase = 8'(product_delayed - quotient * 8'd139);

  // The tables hold phases 0 to 69, and a phase above 69 reads its mirror
  // 139 - q with the sine negated. A phase above 138 comes only from a product
  // of 26,214 or more, of a root above 138, and gives a zero root.
  logic       outside;
  logic       folded;
  logic [6:0] half_phase;

  always_ff @(posedge clk) begin
    outside <= (phase > 8'd138);
    folded <= (phase > 8'd69);
    half_phase <= (phase > 8'd69) ? 7'(8'd139 - phase) : 7'(phase);
  end

  always_ff @(posedge clk) begin
    if (outside) begin
      root_re <= 12'sd0;
      root_im <= 12'sd0;
    end else begin
      root_re <= zc_cos_half(half_phase);
      root_im <= folded ? -zc_sin_half(half_phase) : zc_sin_half(half_phase);
    end
  end

endmodule
