// generated from rtl/occ_summary.sv of commit a94c277 by tests/unit/block/make_earlier.sh, do not edit
module occ_summary_a94c277 (
  input  logic        clk_quarter,
  input  logic        rst_quarter_n,

  input  logic        summary_toggle,
  input  logic [5:0]  summary_tag,
  input  logic [1:0]  summary_slot,
  input  logic [1:0]  summary_detect,
  input  logic [31:0] summary_chan0,
  input  logic [31:0] summary_chan1,

  input  logic        done_toggle,
  input  logic [5:0]  done_tag,
  input  logic [1:0]  done_slot,
  input  logic [30:0] done_energy0,
  input  logic [30:0] done_energy1,
  input  logic [23:0] done_first0,
  input  logic [23:0] done_first1,

  output logic        occ_valid,
  output logic [5:0]  occ_tag,
  output logic [1:0]  occ_slot,
  output logic [1:0]  occ_detect,
  output logic [15:0] occ_level0,
  output logic [15:0] occ_level1,
  output logic [31:0] occ_chan0,
  output logic [31:0] occ_chan1
);

  // a source stays pending until its toggle has been copied
  logic prach_seen;
  logic done_seen;
  logic prach_pending;
  logic done_pending;
  logic send_prach;
  logic send_srs;

  assign prach_pending = summary_toggle != prach_seen;
  assign done_pending = done_toggle != done_seen;
  assign send_prach = prach_pending;
  assign send_srs = done_pending && done_tag[5] && !prach_pending;

  always_ff @(posedge clk_quarter or negedge rst_quarter_n) begin
    if (!rst_quarter_n) begin
      prach_seen <= 1'b0;
      done_seen <= 1'b0;
      occ_valid <= 1'b0;
      occ_tag <= 6'd0;
      occ_slot <= 2'd0;
      occ_detect <= 2'd0;
      occ_level0 <= 16'd0;
      occ_level1 <= 16'd0;
      occ_chan0 <= 32'd0;
      occ_chan1 <= 32'd0;
    end else begin
      occ_valid <= send_prach || send_srs;
      if (send_prach) begin
        prach_seen <= summary_toggle;
        occ_tag <= summary_tag;
        occ_slot <= summary_slot;
        occ_detect <= summary_detect;
        occ_level0 <= 16'd0;
        occ_level1 <= 16'd0;
        occ_chan0 <= summary_chan0;
        occ_chan1 <= summary_chan1;
      end

      // prach completions need no summary here
      if (done_pending && !done_tag[5]) begin
        done_seen <= done_toggle;
      end

      if (send_srs) begin
        done_seen <= done_toggle;
        occ_tag <= done_tag;
        occ_slot <= done_slot;
        occ_detect <= 2'd0;
        occ_level0 <= done_energy0[30:15];
        occ_level1 <= done_energy1[30:15];
        occ_chan0 <= {{4{done_first0[23]}}, done_first0[23:12], {4{done_first0[11]}}, done_first0[11:0]};
        occ_chan1 <= {{4{done_first1[23]}}, done_first1[23:12], {4{done_first1[11]}}, done_first1[11:0]};
      end
    end
  end

endmodule
