`timescale 1ns/1ps

module corr_pipe_compare_tb;

  localparam int FRAMES = 3000;
  localparam int MEMS = 2;
  localparam int OUT_BITS = 1 + 9 + 1 + 8 + 3 + 5 + 31 + 16 + 16 + 1;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         frame_start = 1'b0;
  logic [7:0]   frame_root = '0;
  logic [4:0]   frame_win_len = '0;
  logic [30:0]  frame_thr = '0;
  logic [7:0]   frame_ctx = '0;
  logic [8:0]   frame_base = '0;
  logic [263:0] head_bins = '0;
  logic [23:0]  bin_rd_data = '0;

  logic [OUT_BITS-1:0] earlier;
  logic [OUT_BITS-1:0] later;

  // each design with its own delay-line memories
  for (genvar d = 0; d < 2; d++) begin : g_design
    logic [MEMS-1:0]    dl_wr_en;
    logic [MEMS*8-1:0]  dl_wr_addr;
    logic [MEMS*32-1:0] dl_wr_data;
    logic [MEMS-1:0]    dl_rd_en;
    logic [MEMS*8-1:0]  dl_rd_addr;
    logic [MEMS*32-1:0] dl_rd_data;
    logic [OUT_BITS-1:0] outputs;

    if (d == 0) begin : g_earlier
      corr_pipe_a94c277 #(.MEMS (MEMS)) u_pipe (
        .clk (clk), .rst_n (rst_n), .frame_start (frame_start), .frame_root (frame_root),
        .frame_win_len (frame_win_len), .frame_thr (frame_thr), .frame_ctx (frame_ctx),
        .frame_base (frame_base), .head_bins (head_bins),
        .bin_rd_en (outputs[0]), .bin_rd_addr (outputs[9:1]), .bin_rd_data (bin_rd_data),
        .dl_wr_en (dl_wr_en), .dl_wr_addr (dl_wr_addr), .dl_wr_data (dl_wr_data),
        .dl_rd_en (dl_rd_en), .dl_rd_addr (dl_rd_addr), .dl_rd_data (dl_rd_data),
        .win_valid (outputs[10]), .win_ctx (outputs[18:11]), .win_index (outputs[21:19]),
        .win_offset (outputs[26:22]), .win_power (outputs[57:27]), .win_re (outputs[73:58]),
        .win_im (outputs[89:74]), .win_detect (outputs[90])
      );
    end else begin : g_later
      corr_pipe #(.MEMS (MEMS)) u_pipe (
        .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .frame_start (frame_start), .frame_root (frame_root),
        .frame_win_len (frame_win_len), .frame_thr (frame_thr), .frame_ctx (frame_ctx),
        .frame_base (frame_base), .head_bins (head_bins),
        .bin_rd_en (outputs[0]), .bin_rd_addr (outputs[9:1]), .bin_rd_data (bin_rd_data),
        .dl_wr_en (dl_wr_en), .dl_wr_addr (dl_wr_addr), .dl_wr_data (dl_wr_data),
        .dl_rd_en (dl_rd_en), .dl_rd_addr (dl_rd_addr), .dl_rd_data (dl_rd_data),
        .win_valid (outputs[10]), .win_ctx (outputs[18:11]), .win_index (outputs[21:19]),
        .win_offset (outputs[26:22]), .win_power (outputs[57:27]), .win_re (outputs[73:58]),
        .win_im (outputs[89:74]), .win_detect (outputs[90])
      );
    end

    for (genvar m = 0; m < MEMS; m++) begin : g_memory
      ulc_ram_256x32 u_memory (
        .write_clk (clk), .write_enable (dl_wr_en[m]), .write_address (dl_wr_addr[8*m +: 8]),
        .write_data (dl_wr_data[32*m +: 32]), .read_clk (clk), .read_enable (dl_rd_en[m]),
        .read_address (dl_rd_addr[8*m +: 8]), .read_data (dl_rd_data[32*m +: 32])
      );
    end
  end

  assign earlier = g_design[0].outputs;
  assign later = g_design[1].outputs;

  always #5 clk = !clk;

  // bins of any value with corners, a frame every 256 cycles or later, settings changing at any time
  function automatic logic [11:0] part();
    case ($urandom_range(5))
      0: return 12'h800;
      1: return 12'h7ff;
      2: return 12'h000;
      default: return 12'($urandom);
    endcase
  endfunction

  int until_start = 20;
  int frames = 0;

  always @(posedge clk) begin
    bin_rd_data <= {part(), part()};
    frame_start <= 1'b0;
    if ($urandom_range(31) == 0) begin
      frame_win_len <= 5'($urandom);
      frame_thr <= ($urandom_range(1) == 0) ? 31'($urandom_range(1000)) : 31'($urandom);
      frame_ctx <= 8'($urandom);
    end
    if (until_start == 0) begin
      frame_start <= 1'b1;
      frames <= frames + 1;
      frame_root <= 8'($urandom_range(138, 1));
      frame_base <= 9'($urandom_range(340));
      for (int n = 0; n < 11; n++) begin
        head_bins[24*n +: 24] <= {part(), part()};
      end
      until_start <= ($urandom_range(3) == 0) ? 255 + $urandom_range(40) : 255;
    end else begin
      until_start <= until_start - 1;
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
  int records = 0;

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    wait (frames == FRAMES);
    repeat (600) @(negedge clk);
    $display("%0d frames, %0d records", frames, records);
    $display("%0d checks, %0d mismatches", checks, errors);
    if (errors == 0 && records > 0) begin
      $display("PASS corr_pipe_compare_tb");
    end else begin
      $display("FAIL corr_pipe_compare_tb");
    end
    $finish;
  end

  always @(negedge clk) begin
    if (rst_n) begin
      checks++;
      if (earlier[10] === 1'b1) begin
        records++;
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
