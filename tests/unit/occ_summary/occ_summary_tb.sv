`timescale 1ns/1ps

module occ_summary_tb;

  localparam int CYCLES = 1000000;
  localparam int OUT_BITS = 1 + 6 + 2 + 2 + 16 + 16 + 32 + 32;

  logic        clk_quarter = 1'b0;
  logic        rst_quarter_n = 1'b0;
  logic        summary_toggle = 1'b0;
  logic [5:0]  summary_tag = '0;
  logic [1:0]  summary_slot = '0;
  logic [1:0]  summary_detect = '0;
  logic [31:0] summary_chan0 = '0;
  logic [31:0] summary_chan1 = '0;
  logic        done_toggle = 1'b0;
  logic [5:0]  done_tag = '0;
  logic [1:0]  done_slot = '0;
  logic [30:0] done_energy0 = '0;
  logic [30:0] done_energy1 = '0;
  logic [23:0] done_first0 = '0;
  logic [23:0] done_first1 = '0;
  logic [OUT_BITS-1:0] earlier;
  logic [OUT_BITS-1:0] later;

  occ_summary_a94c277 u_earlier (
    .clk_quarter (clk_quarter), .rst_quarter_n (rst_quarter_n),
    .summary_toggle (summary_toggle), .summary_tag (summary_tag), .summary_slot (summary_slot),
    .summary_detect (summary_detect), .summary_chan0 (summary_chan0), .summary_chan1 (summary_chan1),
    .done_toggle (done_toggle), .done_tag (done_tag), .done_slot (done_slot),
    .done_energy0 (done_energy0), .done_energy1 (done_energy1), .done_first0 (done_first0), .done_first1 (done_first1),
    .occ_valid (earlier[0]), .occ_tag (earlier[6:1]), .occ_slot (earlier[8:7]), .occ_detect (earlier[10:9]),
    .occ_level0 (earlier[26:11]), .occ_level1 (earlier[42:27]), .occ_chan0 (earlier[74:43]), .occ_chan1 (earlier[106:75])
  );

  occ_summary u_later (
    .clk_quarter (clk_quarter), .rst_quarter_n (rst_quarter_n), .scan_en (1'b0),
    .summary_toggle (summary_toggle), .summary_tag (summary_tag), .summary_slot (summary_slot),
    .summary_detect (summary_detect), .summary_chan0 (summary_chan0), .summary_chan1 (summary_chan1),
    .done_toggle (done_toggle), .done_tag (done_tag), .done_slot (done_slot),
    .done_energy0 (done_energy0), .done_energy1 (done_energy1), .done_first0 (done_first0), .done_first1 (done_first1),
    .occ_valid (later[0]), .occ_tag (later[6:1]), .occ_slot (later[8:7]), .occ_detect (later[10:9]),
    .occ_level0 (later[26:11]), .occ_level1 (later[42:27]), .occ_chan0 (later[74:43]), .occ_chan1 (later[106:75])
  );

  always #20 clk_quarter = !clk_quarter;

  // both sources at any time, often in the same cycle, with corner values
  function automatic logic [30:0] energy();
    case ($urandom_range(4))
      0: return 31'h7fff_ffff;
      1: return 31'd0;
      2: return 31'h0000_7fff;
      default: return 31'($urandom);
    endcase
  endfunction

  always @(posedge clk_quarter) begin
    if ($urandom_range(5) == 0) begin
      summary_toggle <= !summary_toggle;
      summary_tag <= 6'($urandom);
      summary_slot <= 2'($urandom);
      summary_detect <= 2'($urandom);
      summary_chan0 <= $urandom;
      summary_chan1 <= $urandom;
    end
    if ($urandom_range(4) == 0) begin
      done_toggle <= !done_toggle;
      done_tag <= 6'($urandom);
      done_slot <= 2'($urandom);
      done_energy0 <= energy();
      done_energy1 <= energy();
      done_first0 <= ($urandom_range(3) == 0) ? 24'h800800 : 24'($urandom);
      done_first1 <= ($urandom_range(3) == 0) ? 24'h7ff7ff : 24'($urandom);
    end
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
  int sent = 0;

  initial begin
    repeat (3) @(negedge clk_quarter);
    rst_quarter_n = 1'b1;
    repeat (CYCLES) begin
      @(negedge clk_quarter);
      if ($urandom_range(50000) == 0) begin
        rst_quarter_n = 1'b0;
        @(negedge clk_quarter);
        rst_quarter_n = 1'b1;
      end
    end
    $display("%0d summaries", sent);
    $display("%0d checks, %0d mismatches", checks, errors);
    if (errors == 0 && sent > 0) begin
      $display("PASS occ_summary_tb");
    end else begin
      $display("FAIL occ_summary_tb");
    end
    $finish;
  end

  always @(negedge clk_quarter) begin
    if (rst_quarter_n) begin
      checks++;
      if (earlier[0] === 1'b1) begin
        sent++;
      end
      if (differs(earlier, later)) begin
        errors++;
        if (errors <= 10) begin
          $display("mismatch at %0t: %h against %h", $time, earlier, later);
        end
      end
    end
  end

endmodule
