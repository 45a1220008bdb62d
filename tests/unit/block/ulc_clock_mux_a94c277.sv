// generated from rtl/ulc_clock_mux.sv of commit a94c277 by tests/unit/block/make_earlier.sh, do not edit
module ulc_clock_mux_a94c277 (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  sg13g2_mux2_2 u_cell (
    .A0 (clk_func),
    .A1 (clk_test),
    .S  (test_mode),
    .X  (clk_out)
  );

endmodule
