// generated from rtl/ulc_reset_sync.sv of commit a94c277 by tests/unit/block/make_earlier.sh, do not edit
module ulc_reset_sync_a94c277 #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [STAGES-1:0] stage;

  // d is 1 for a plain synchronizer, or a release condition timed on clk
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= (stage << 1) | STAGES'(d);
    end
  end

  // In the shift mode the reset follows its pin. The bypass is a kit cell
  // so that the pin and the last stage meet only there, because synthesis
  // merges a written gate into the reset logic of every register.
  sg13g2_mux2_1 u_bypass (
    .A0 (stage[STAGES-1]),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (rst_sync_n)
  );

endmodule
