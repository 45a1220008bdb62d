module peak_search
  import ulc_tables_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_lead,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  input  logic [4:0]         frame_win_len,
  input  logic [30:0]        frame_thr,
  input  logic [7:0]         frame_ctx,
  output logic               win_valid,
  output logic [7:0]         win_ctx,
  output logic [2:0]         win_index,
  output logic [4:0]         win_offset,
  output logic [30:0]        win_power,
  output logic [15:0]        win_re,
  output logic [15:0]        win_im,
  output logic               win_detect
);

  localparam int WIDTH = fft_width(8);
  localparam int POWER_WIDTH = FFT_POWER_WIDTH;
  localparam logic [8:0] IDLE = 9'd511;
  localparam logic [3:0] NO_WINDOW = 4'd8;

  // power
  logic                     lead;
  logic signed [WIDTH-1:0]  data_re;
  logic signed [WIDTH-1:0]  data_im;
  logic [2*WIDTH-1:0]       square_sum;
  logic [POWER_WIDTH-1:0]   power;
  logic signed [WIDTH-1:0]  sample_re;
  logic signed [WIDTH-1:0]  sample_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead <= 1'b0;
    end else begin
      lead <= in_lead;
    end
  end

  assign data_re = in_re[WIDTH-1:0];
  assign data_im = in_im[WIDTH-1:0];
  assign square_sum = data_re * data_re + data_im * data_im;

  always_ff @(posedge clk) begin
    power <= square_sum[POWER_WIDTH-1:0];
    sample_re <= data_re;
    sample_im <= data_im;
  end

  // frame settings and the window of the sample in power
  logic [4:0]  last_offset;
  logic [30:0] threshold;
  logic [7:0]  record_context;
  logic [8:0]  position;
  logic [3:0]  window;
  logic [4:0]  offset;

  logic lead_clk;

  ulc_clock_gate u_lead_gate (
    .clk         (clk),
    .enable      (lead),
    .test_enable (scan_en),
    .gclk        (lead_clk)
  );

  always_ff @(posedge lead_clk) begin
    last_offset <= frame_win_len;
    threshold <= frame_thr;
    record_context <= frame_ctx;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= IDLE;
      window <= NO_WINDOW;
      offset <= 5'd0;
    end else if (lead) begin
      position <= 9'd0;
      window <= 4'd0;
      offset <= 5'd0;
    end else begin
      if (position != IDLE) begin
        position <= position + 9'd1;
      end
      if (window != NO_WINDOW) begin
        if (offset == last_offset) begin
          window <= window + 4'd1;
          offset <= 5'd0;
        end else begin
          offset <= offset + 5'd1;
        end
      end
    end
  end

  // running peak of each window
  // the open window's peak power is also kept apart, so that the compare needs no select
  logic [POWER_WIDTH-1:0] best_power [8];
  logic [WIDTH-1:0]       best_re [8];
  logic [WIDTH-1:0]       best_im [8];
  logic [4:0]             best_offset [8];
  logic                   best_detect [8];
  logic [POWER_WIDTH-1:0] open_power;
  logic                   take;
  logic                   detect;
  logic                   take_clk;

  assign take = (window != NO_WINDOW) && (offset == 5'd0 || power > open_power);
  assign detect = (31'(power) >= threshold) && (power != '0);

  ulc_clock_gate u_take_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (take_clk)
  );

  always_ff @(posedge take_clk) begin
    open_power <= power;
  end

  for (genvar w = 0; w < 8; w++) begin : g_window
    logic window_clk;

    ulc_clock_gate u_gate (
      .clk         (clk),
      .enable      (take && window[2:0] == 3'(w)),
      .test_enable (scan_en),
      .gclk        (window_clk)
    );

    logic [POWER_WIDTH-1:0] window_power;
    logic [WIDTH-1:0]       window_re;
    logic [WIDTH-1:0]       window_im;
    logic [4:0]             window_offset;
    logic                   window_detect;

    always_ff @(posedge window_clk) begin
      window_power <= power;
      window_re <= sample_re;
      window_im <= sample_im;
      window_offset <= offset;
      window_detect <= detect;
    end

    assign best_power[w] = window_power;
    assign best_re[w] = window_re;
    assign best_im[w] = window_im;
    assign best_offset[w] = window_offset;
    assign best_detect[w] = window_detect;
  end

  // window w is reported after position 32w + 31, whatever its length
  logic       report;
  logic [2:0] index;
  logic       current;

  assign report = (position[8] == 1'b0) && (position[4:0] == 5'd31);
  assign index = position[7:5];
  assign current = take && (window[2:0] == index);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
    end else begin
      win_valid <= report;
    end
  end

  logic report_clk;

  ulc_clock_gate u_report_gate (
    .clk         (clk),
    .enable      (report),
    .test_enable (scan_en),
    .gclk        (report_clk)
  );

  always_ff @(posedge report_clk) begin
    win_ctx <= record_context;
    win_index <= index;
    win_offset <= current ? offset : best_offset[index];
    win_power <= 31'(current ? power : best_power[index]);
    win_re <= 16'(signed'(current ? sample_re : best_re[index]));
    win_im <= 16'(signed'(current ? sample_im : best_im[index]));
    win_detect <= current ? detect : best_detect[index];
  end

endmodule
