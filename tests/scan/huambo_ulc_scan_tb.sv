`timescale 1ns/1ps

module huambo_ulc_scan_tb;

  logic        clock;
  logic [17:0] scan_in;
  wire  [17:0] scan_out;

  // shift mode, with both clock pins on the scan clock and the resets off
  huambo_ulc dut (
    .clk_core    (clock),
    .pclk        (clock),
    .rst_n       (1'b1),
    .presetn     (1'b1),
    .div_sync    (1'b0),
    .west0_bin0  (24'd0),
    .west0_bin1  (24'd0),
    .west0_valid (1'b0),
    .west0_tag   (6'd0),
    .west1_bin0  (24'd0),
    .west1_bin1  (24'd0),
    .west1_valid (1'b0),
    .west1_tag   (6'd0),
    .west2_bin0  (24'd0),
    .west2_bin1  (24'd0),
    .west2_valid (1'b0),
    .west2_tag   (6'd0),
    .west3_bin0  (24'd0),
    .west3_bin1  (24'd0),
    .west3_valid (1'b0),
    .west3_tag   (6'd0),
    .east_bin0   (),
    .east_bin1   (),
    .east_valid  (),
    .east_tag    (),
    .rpt_data    (),
    .rpt_valid   (),
    .rpt_ready   (1'b0),
    .apb_paddr   (12'd0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_pwdata  (32'd0),
    .apb_pstrb   (4'd0),
    .apb_pprot   (3'd0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scan_shift_check #(.CHAINS(18)) u_check (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
