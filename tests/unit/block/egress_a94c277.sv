// generated from rtl/egress.sv of commit a94c277 by tests/unit/block/make_earlier.sh, do not edit
module egress_a94c277 (
  input  logic        clk_half,
  input  logic        rst_half_n,
  input  logic        out_valid,
  input  logic [23:0] out_bin0,
  input  logic [23:0] out_bin1,
  input  logic [5:0]  out_tag,
  output logic        east_valid,
  output logic [23:0] east_bin0,
  output logic [23:0] east_bin1,
  output logic [5:0]  east_tag
);

  // +9: east register, zero between occasions
  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      east_valid <= 1'b0;
      east_bin0 <= 24'd0;
      east_bin1 <= 24'd0;
      east_tag <= 6'd0;
    end else begin
      east_valid <= out_valid;
      east_bin0 <= out_valid ? out_bin0 : 24'd0;
      east_bin1 <= out_valid ? out_bin1 : 24'd0;
      east_tag <= out_valid ? out_tag : 6'd0;
    end
  end

endmodule
