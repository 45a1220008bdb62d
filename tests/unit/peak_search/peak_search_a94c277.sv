// peak_search of commit a94c277, renamed peak_search_a94c277, with the detection rule of release 1.2.2
module peak_search_a94c277
  import ulc_tables_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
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

  always_ff @(posedge clk) begin
    if (lead) begin
      last_offset <= frame_win_len;
      threshold <= frame_thr;
      record_context <= frame_ctx;
    end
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
  logic [POWER_WIDTH-1:0] best_power [8];
  logic [WIDTH-1:0]       best_re [8];
  logic [WIDTH-1:0]       best_im [8];
  logic [4:0]             best_offset [8];
  logic                   best_detect [8];
  logic                   take;
  logic                   detect;

  assign take = (window != NO_WINDOW) && (offset == 5'd0 || power > best_power[window[2:0]]);
  assign detect = (31'(power) >= threshold) && (power != '0);

  always_ff @(posedge clk) begin
    if (take) begin
      best_power[window[2:0]] <= power;
      best_re[window[2:0]] <= sample_re;
      best_im[window[2:0]] <= sample_im;
      best_offset[window[2:0]] <= offset;
      best_detect[window[2:0]] <= detect;
    end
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

  always_ff @(posedge clk) begin
    if (report) begin
      win_ctx <= record_context;
      win_index <= index;
      win_offset <= current ? offset : best_offset[index];
      win_power <= 31'(current ? power : best_power[index]);
      win_re <= 16'(signed'(current ? sample_re : best_re[index]));
      win_im <= 16'(signed'(current ? sample_im : best_im[index]));
      win_detect <= current ? detect : best_detect[index];
    end
  end

endmodule
