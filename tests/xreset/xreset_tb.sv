`timescale 1ns/1ps

module xreset_tb;

  localparam real CORE_NS = 7.692;
  localparam real PCLK_NS = 20.0;
  localparam int  CHECK_CYCLES = 4000;
  localparam int  APB_TIMEOUT = 64;

  logic        clk_core = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        div_sync = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  wire  [23:0] east_bin0;
  wire  [23:0] east_bin1;
  wire         east_valid;
  wire  [5:0]  east_tag;
  wire  [47:0] rpt_data;
  wire         rpt_valid;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire  [17:0] scan_out;

  logic        checking = 1'b0;
  int          unknowns = 0;
  int          failures = 0;

  // idle west ports, functional mode
  huambo_ulc dut (
    .clk_core    (clk_core),
    .pclk        (pclk),
    .rst_n       (rst_n),
    .presetn     (presetn),
    .div_sync    (div_sync),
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
    .east_bin0   (east_bin0),
    .east_bin1   (east_bin1),
    .east_valid  (east_valid),
    .east_tag    (east_tag),
    .rpt_data    (rpt_data),
    .rpt_valid   (rpt_valid),
    .rpt_ready   (1'b1),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (3'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (18'd0),
    .scan_out    (scan_out)
  );

  always #(CORE_NS / 2.0) clk_core = ~clk_core;
  always #(PCLK_NS / 2.0) pclk = ~pclk;

  // control outputs, on every edge of both clocks
  task automatic check_controls(string clock_name);
    if (checking && $isunknown({east_valid, rpt_valid, apb_pready, apb_pslverr})) begin
      unknowns++;
      if (unknowns <= 10) begin
        $display("unknown at %0.3f ns (%s): east_valid %b rpt_valid %b apb_pready %b apb_pslverr %b", $realtime, clock_name,
                 east_valid, rpt_valid, apb_pready, apb_pslverr);
      end
    end
  endtask

  always @(posedge clk_core) check_controls("clk_core");
  always @(posedge pclk) check_controls("pclk");

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waits;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = write ? 4'hF : 4'h0;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    @(posedge pclk);
    while (apb_pready !== 1'b1 && waits < APB_TIMEOUT) begin
      waits++;
      @(posedge pclk);
    end
    if (apb_pready !== 1'b1) begin
      $display("check APB access to 0x%03h: no apb_pready after %0d cycles", address, APB_TIMEOUT);
      failures++;
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  initial begin
    logic [31:0] value;
    logic        error;

    // both resets, then one divider sync
    repeat (8) @(negedge pclk);
    presetn = 1'b1;
    repeat (12) @(negedge clk_core);
    rst_n = 1'b1;
    repeat (12) @(negedge clk_core);
    div_sync = 1'b1;
    @(negedge clk_core);
    div_sync = 1'b0;
    checking = 1'b1;
    $display("check from %0.3f ns, for %0d clk_core cycles", $realtime, CHECK_CYCLES);

    // accesses that move the APB outputs
    repeat (40) @(negedge pclk);
    apb_access(1'b0, 12'h000, 32'd0, value, error);
    if (value !== 32'h554C4301 || error !== 1'b0) begin
      $display("check ID read 0x%08h, error %b", value, error);
      failures++;
    end
    apb_access(1'b0, 12'h3F0, 32'd0, value, error);
    if (error !== 1'b1) begin
      $display("check read of an unlisted address: error %b", error);
      failures++;
    end
    apb_access(1'b0, 12'h040, 32'd0, value, error);
    apb_access(1'b1, 12'h028, 32'd3, value, error);

    repeat (CHECK_CYCLES) @(posedge clk_core);
    if (unknowns > 0) begin
      $display("check %0d samples with an unknown control output", unknowns);
      failures++;
    end
    if (failures > 0) begin
      $error("%0d checks failed", failures);
      $display("XRESET FAIL");
    end else begin
      $display("XRESET PASS");
    end
    $finish;
  end

endmodule
