// generated from rtl/rpt_arb.sv of commit a94c277 by tests/unit/block/make_earlier.sh, do not edit
module rpt_arb_a94c277 (
  input  logic             clk_quarter,
  input  logic             rst_quarter_n,
  input  logic [3:0][45:0] remote_data,
  input  logic [3:0]       remote_valid,
  output logic [3:0]       remote_ready,
  output logic [47:0]      rpt_data,
  output logic             rpt_valid,
  input  logic             rpt_ready
);

  logic [1:0]  priority_remote;
  logic        grant_found;
  logic [1:0]  grant;
  logic        take;
  logic [47:0] take_data;
  logic        spare_valid;
  logic [47:0] spare_data;
  logic        output_free;

  // round robin from the remote after the last one served
  always_comb begin
    grant_found = 1'b0;
    grant = 2'd0;
    for (int offset = 3; offset >= 0; offset--) begin
      if (remote_valid[2'(priority_remote + 2'(offset))]) begin
        grant_found = 1'b1;
        grant = 2'(priority_remote + 2'(offset));
      end
    end
  end

  // A spare register takes a report while the output stalls, so that the
  // remotes' ready never depends on rpt_ready.
  assign take = grant_found && !spare_valid;
  assign take_data = {grant, remote_data[grant]};
  assign output_free = !rpt_valid || rpt_ready;

  always_comb begin
    remote_ready = 4'd0;
    if (take) begin
      remote_ready[grant] = 1'b1;
    end
  end

  always_ff @(posedge clk_quarter or negedge rst_quarter_n) begin
    if (!rst_quarter_n) begin
      priority_remote <= 2'd0;
      rpt_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (take) begin
        priority_remote <= grant + 2'd1;
      end
      if (output_free) begin
        rpt_valid <= spare_valid || take;
        spare_valid <= 1'b0;
      end else if (take) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_quarter) begin
    if (output_free) begin
      rpt_data <= spare_valid ? spare_data : take_data;
    end
    if (!output_free && take) begin
      spare_data <= take_data;
    end
  end

endmodule
