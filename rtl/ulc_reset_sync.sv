module ulc_reset_sync #(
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

  // In the shift mode the reset follows its pin. Written as a gate rather
  // than a multiplexer, so that the reset is asserted straight from the pin.
  assign rst_sync_n = (stage[STAGES-1] || test_mode) && rst_n;

endmodule
