`timescale 1ns/1ps

module peak_search_tb;

  localparam int CYCLES = 1000000;
  localparam int OUT_BITS = 1 + 8 + 3 + 5 + 31 + 16 + 16 + 1;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               in_lead = 1'b0;
  logic signed [15:0] in_re = '0;
  logic signed [15:0] in_im = '0;
  logic [4:0]         frame_win_len = '0;
  logic [30:0]        frame_thr = '0;
  logic [7:0]         frame_ctx = '0;
  logic [OUT_BITS-1:0] earlier;
  logic [OUT_BITS-1:0] later;

  peak_search_a94c277 u_earlier (
    .clk (clk), .rst_n (rst_n), .in_lead (in_lead), .in_re (in_re), .in_im (in_im),
    .frame_win_len (frame_win_len), .frame_thr (frame_thr), .frame_ctx (frame_ctx),
    .win_valid (earlier[0]), .win_ctx (earlier[8:1]), .win_index (earlier[11:9]),
    .win_offset (earlier[16:12]), .win_power (earlier[47:17]), .win_re (earlier[63:48]),
    .win_im (earlier[79:64]), .win_detect (earlier[80])
  );

  peak_search u_later (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .in_lead (in_lead), .in_re (in_re), .in_im (in_im),
    .frame_win_len (frame_win_len), .frame_thr (frame_thr), .frame_ctx (frame_ctx),
    .win_valid (later[0]), .win_ctx (later[8:1]), .win_index (later[11:9]),
    .win_offset (later[16:12]), .win_power (later[47:17]), .win_re (later[63:48]),
    .win_im (later[79:64]), .win_detect (later[80])
  );

  always #5 clk = !clk;

  // corner values of a 15-bit part, few distinct values to make ties, or any value
  int style = 0;

  function automatic logic signed [15:0] part();
    case (style)
      0: return 16'($signed(15'($urandom)));
      1: return 16'($signed(15'($urandom_range(3)) - 15'sd1));
      default:
        case ($urandom_range(5))
          0: return -16'sd16384;
          1: return 16'sd16383;
          2: return 16'sd0;
          3: return -16'sd1;
          default: return 16'($signed(15'($urandom)));
        endcase
    endcase
  endfunction

  // a frame lead every 256 cycles or more, settings for each frame
  int until_lead = 10;

  always @(posedge clk) begin
    in_re <= part();
    in_im <= part();
    in_lead <= 1'b0;
    if (until_lead == 0) begin
      in_lead <= 1'b1;
      style <= $urandom_range(2);
      frame_win_len <= ($urandom_range(3) == 0) ? 5'd31 : (($urandom_range(3) == 0) ? 5'd0 : 5'($urandom));
      frame_thr <= ($urandom_range(3) == 0) ? 31'($urandom_range(4)) : 31'($urandom_range(32'h0fff_ffff));
      frame_ctx <= 8'($urandom);
      until_lead <= ($urandom_range(3) == 0) ? 255 + $urandom_range(300) : 255;
    end else begin
      until_lead <= until_lead - 1;
      if ($urandom_range(7) == 0) begin
        frame_win_len <= 5'($urandom);
        frame_thr <= 31'($urandom);
        frame_ctx <= 8'($urandom);
      end
    end
  end

  // a known bit of the earlier design must be equal in the new one, and an unknown one may be anything
  // in it, since a gated register can take a known value on an unknown clock edge before the first write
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
  int detects = 0;

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (CYCLES) begin
      @(negedge clk);
      if ($urandom_range(200000) == 0) begin
        rst_n = 1'b0;
        @(negedge clk);
        rst_n = 1'b1;
      end
    end
    $display("%0d reports, %0d detected", reports, detects);
    $display("%0d checks, %0d mismatches", checks, errors);
    if (errors == 0 && reports > 0) begin
      $display("PASS peak_search_tb");
    end else begin
      $display("FAIL peak_search_tb");
    end
    $finish;
  end

  always @(negedge clk) begin
    if (rst_n) begin
      checks++;
      if (earlier[0] === 1'b1) begin
        reports++;
        if (earlier[80] === 1'b1) begin
          detects++;
        end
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
