// generated from rtl/ulc_clock_gate.sv of commit a94c277 by tests/unit/block/make_earlier.sh, do not edit
module ulc_clock_gate_a94c277 (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gclk)
  );

endmodule
