`timescale 1ns/1ps

module report_reader_tb;

  localparam int CYCLES = 1000000;
  localparam int OUT_BITS = 2 + 1 + 8 + 46 + 1;

  logic        clk_quarter = 1'b0;
  logic        rst_quarter_n = 1'b0;
  logic [1:0]  fill_toggle = '0;
  logic [5:0]  half_tag0 = '0;
  logic [5:0]  half_tag1 = '0;
  logic [31:0] peak_read_data = '0;
  logic        rpt_ready = 1'b0;

  // one pipeline, as built, and two
  logic [OUT_BITS-1:0] earlier [2];
  logic [OUT_BITS-1:0] later [2];

  for (genvar p = 1; p <= 2; p++) begin : g_pipes
    report_reader_a94c277 #(.PIPES (p)) u_earlier (
      .clk_quarter (clk_quarter), .rst_quarter_n (rst_quarter_n),
      .fill_toggle (fill_toggle), .half_tag0 (half_tag0), .half_tag1 (half_tag1),
      .read_toggle (earlier[p-1][1:0]), .peak_read_enable (earlier[p-1][2]),
      .peak_read_address (earlier[p-1][10:3]), .peak_read_data (peak_read_data),
      .rpt_data (earlier[p-1][56:11]), .rpt_valid (earlier[p-1][57]), .rpt_ready (rpt_ready)
    );

    report_reader #(.PIPES (p)) u_later (
      .clk_quarter (clk_quarter), .rst_quarter_n (rst_quarter_n), .scan_en (1'b0),
      .fill_toggle (fill_toggle), .half_tag0 (half_tag0), .half_tag1 (half_tag1),
      .read_toggle (later[p-1][1:0]), .peak_read_enable (later[p-1][2]),
      .peak_read_address (later[p-1][10:3]), .peak_read_data (peak_read_data),
      .rpt_data (later[p-1][56:11]), .rpt_valid (later[p-1][57]), .rpt_ready (rpt_ready)
    );
  end

  always #20 clk_quarter = !clk_quarter;

  // halves filled at any time, records mostly detected or mostly not, ready held or toggling
  int detect_share = 2;
  int ready_share = 2;

  always @(posedge clk_quarter) begin
    if ($urandom_range(150) == 0) begin
      fill_toggle <= fill_toggle ^ 2'($urandom);
      half_tag0 <= 6'($urandom);
      half_tag1 <= 6'($urandom);
    end
    if ($urandom_range(2000) == 0) begin
      detect_share <= $urandom_range(4);
      ready_share <= $urandom_range(4);
    end
    peak_read_data <= {($urandom_range(3) < detect_share), 31'($urandom)};
    rpt_ready <= ($urandom_range(3) < ready_share);
  end

  function automatic logic differs(input logic [OUT_BITS-1:0] reference, input logic [OUT_BITS-1:0] value);
    for (int b = 0; b < OUT_BITS; b++) begin
      if (!$isunknown(reference[b]) && value[b] !== reference[b]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  int errors = 0;
  int checks = 0;
  int reports = 0;

  initial begin
    repeat (3) @(negedge clk_quarter);
    rst_quarter_n = 1'b1;
    repeat (CYCLES) begin
      @(negedge clk_quarter);
      if ($urandom_range(100000) == 0) begin
        rst_quarter_n = 1'b0;
        @(negedge clk_quarter);
        rst_quarter_n = 1'b1;
      end
    end
    $display("%0d reports", reports);
    $display("%0d checks, %0d mismatches", checks, errors);
    if (errors == 0 && reports > 0) begin
      $display("PASS report_reader_tb");
    end else begin
      $display("FAIL report_reader_tb");
    end
    $finish;
  end

  always @(negedge clk_quarter) begin
    if (rst_quarter_n) begin
      if (earlier[0][57] === 1'b1 && rpt_ready === 1'b1) begin
        reports++;
      end
      for (int p = 0; p < 2; p++) begin
        checks++;
        if (differs(earlier[p], later[p])) begin
          errors++;
          if (errors <= 10) begin
            $display("mismatch at %0t with %0d pipelines: %h against %h", $time, p + 1, earlier[p], later[p]);
          end
        end
      end
    end
  end

endmodule
