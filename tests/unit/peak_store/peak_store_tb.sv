`timescale 1ns/1ps

module peak_store_tb;

  localparam int CYCLES = 1000000;
  localparam int OUT_BITS = 2 + 1 + 8 + 32 + 2 + 12 + 1 + 6 + 2 + 2 + 64 + 1;

  logic        clk_core = 1'b0;
  logic        clk_quarter = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_quarter_n = 1'b0;
  logic [1:0]  phase = 2'd0;
  logic        alloc_request = 1'b0;
  logic [5:0]  alloc_tag = '0;
  logic [5:0]  occasion_tag0 = '0;
  logic [5:0]  occasion_tag1 = '0;
  logic [1:0]  occasion_slot0 = '0;
  logic [1:0]  occasion_slot1 = '0;
  logic [1:0]  win_valid = '0;
  logic [15:0] win_ctx = '0;
  logic [5:0]  win_index = '0;
  logic [9:0]  win_offset = '0;
  logic [61:0] win_power = '0;
  logic [31:0] win_re = '0;
  logic [31:0] win_im = '0;
  logic [1:0]  win_detect = '0;
  logic [1:0]  read_toggle = '0;

  // one pipeline, as built, and two
  logic [OUT_BITS-1:0] earlier [2];
  logic [OUT_BITS-1:0] later [2];

  for (genvar p = 1; p <= 2; p++) begin : g_pipes
    peak_store_a94c277 #(.PIPES (p)) u_earlier (
      .clk_core (clk_core), .rst_core_n (rst_core_n), .clk_quarter (clk_quarter), .rst_quarter_n (rst_quarter_n),
      .alloc_request (alloc_request), .alloc_tag (alloc_tag),
      .alloc_half (earlier[p-1][0]), .alloc_free (earlier[p-1][1]),
      .occasion_tag0 (occasion_tag0), .occasion_tag1 (occasion_tag1),
      .occasion_slot0 (occasion_slot0), .occasion_slot1 (occasion_slot1),
      .win_valid (win_valid[p-1:0]), .win_ctx (win_ctx[8*p-1:0]), .win_index (win_index[3*p-1:0]),
      .win_offset (win_offset[5*p-1:0]), .win_power (win_power[31*p-1:0]), .win_re (win_re[16*p-1:0]),
      .win_im (win_im[16*p-1:0]), .win_detect (win_detect[p-1:0]), .pipe_final (earlier[p-1][p+1:2]),
      .peak_write_enable (earlier[p-1][4]), .peak_write_address (earlier[p-1][12:5]),
      .peak_write_data (earlier[p-1][44:13]), .fill_toggle (earlier[p-1][46:45]), .read_toggle (read_toggle),
      .half_tag0 (earlier[p-1][52:47]), .half_tag1 (earlier[p-1][58:53]),
      .summary_toggle (earlier[p-1][59]), .summary_tag (earlier[p-1][65:60]), .summary_slot (earlier[p-1][67:66]),
      .summary_detect (earlier[p-1][69:68]), .summary_chan0 (earlier[p-1][101:70]),
      .summary_chan1 (earlier[p-1][133:102]), .sts_rpt_drop (earlier[p-1][134])
    );

    peak_store #(.PIPES (p)) u_later (
      .clk_core (clk_core), .rst_core_n (rst_core_n), .scan_en (1'b0),
      .clk_quarter (clk_quarter), .rst_quarter_n (rst_quarter_n),
      .alloc_request (alloc_request), .alloc_tag (alloc_tag),
      .alloc_half (later[p-1][0]), .alloc_free (later[p-1][1]),
      .occasion_tag0 (occasion_tag0), .occasion_tag1 (occasion_tag1),
      .occasion_slot0 (occasion_slot0), .occasion_slot1 (occasion_slot1),
      .win_valid (win_valid[p-1:0]), .win_ctx (win_ctx[8*p-1:0]), .win_index (win_index[3*p-1:0]),
      .win_offset (win_offset[5*p-1:0]), .win_power (win_power[31*p-1:0]), .win_re (win_re[16*p-1:0]),
      .win_im (win_im[16*p-1:0]), .win_detect (win_detect[p-1:0]), .pipe_final (later[p-1][p+1:2]),
      .peak_write_enable (later[p-1][4]), .peak_write_address (later[p-1][12:5]),
      .peak_write_data (later[p-1][44:13]), .fill_toggle (later[p-1][46:45]), .read_toggle (read_toggle),
      .half_tag0 (later[p-1][52:47]), .half_tag1 (later[p-1][58:53]),
      .summary_toggle (later[p-1][59]), .summary_tag (later[p-1][65:60]), .summary_slot (later[p-1][67:66]),
      .summary_detect (later[p-1][69:68]), .summary_chan0 (later[p-1][101:70]),
      .summary_chan1 (later[p-1][133:102]), .sts_rpt_drop (later[p-1][134])
    );
  end

  assign earlier[0][3] = 1'b0;
  assign later[0][3] = 1'b0;

  // clocks, the quarter clock rising with every fourth core edge
  always #5 clk_core = !clk_core;

  always @(posedge clk_core) begin
    phase <= phase + 2'd1;
    clk_quarter <= phase[0] ? !clk_quarter : clk_quarter;
  end

  // corner values of a power, else any value
  function automatic logic [30:0] power();
    case ($urandom_range(5))
      0: return 31'h7fff_ffff;
      1: return 31'd0;
      2: return 31'($urandom_range(3));
      default: return 31'($urandom);
    endcase
  endfunction

  // records in frame order now and then, else any fields; pipeline 0 never follows pipeline 1 at once
  int frame = 0;
  int window = 0;

  always @(posedge clk_core) begin
    alloc_request <= ($urandom_range(40) == 0);
    alloc_tag <= 6'($urandom);
    if ($urandom_range(100) == 0) begin
      occasion_tag0 <= 6'($urandom);
      occasion_tag1 <= 6'($urandom);
      occasion_slot0 <= 2'($urandom);
      occasion_slot1 <= 2'($urandom);
    end
    if ($urandom_range(300) == 0) begin
      read_toggle <= read_toggle ^ 2'($urandom);
    end
    win_valid[0] <= ($urandom_range(3) == 0);
    win_valid[1] <= ($urandom_range(3) == 0) && !win_valid[1];
    if (win_valid[1]) begin
      win_valid[0] <= 1'b0;
    end
    if ($urandom_range(1) == 0) begin
      window <= (window + 1) % 8;
      if (window == 7) begin
        frame <= (frame + 1) % 8;
      end
      win_index <= {3'(window), 3'(window)};
      win_ctx <= {1'($urandom), 1'($urandom), 1'($urandom), 1'(frame / 4), 1'(frame % 4 == 3), 3'(frame % 4),
                  1'($urandom), 1'($urandom), 1'($urandom), 1'(frame / 4), 1'(frame % 4 == 3), 3'(frame % 4)};
    end else begin
      win_index <= 6'($urandom);
      win_ctx <= 16'($urandom);
    end
    win_offset <= 10'($urandom);
    win_power <= {power(), power()};
    win_re <= $urandom;
    win_im <= $urandom;
    win_detect <= 2'($urandom);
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
  int summaries = 0;

  initial begin
    repeat (8) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_quarter_n = 1'b1;
    repeat (CYCLES) begin
      @(negedge clk_core);
      if ($urandom_range(100000) == 0) begin
        rst_core_n = 1'b0;
        rst_quarter_n = 1'b0;
        repeat (4) @(negedge clk_core);
        rst_core_n = 1'b1;
        rst_quarter_n = 1'b1;
      end
    end
    $display("%0d summaries", summaries);
    $display("%0d checks, %0d mismatches", checks, errors);
    if (errors == 0 && summaries > 0) begin
      $display("PASS peak_store_tb");
    end else begin
      $display("FAIL peak_store_tb");
    end
    $finish;
  end

  always @(negedge clk_core) begin
    if (rst_core_n) begin
      if (g_pipes[1].u_earlier.summary_load) begin
        summaries++;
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
