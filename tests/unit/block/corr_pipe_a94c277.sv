// generated from rtl/corr_pipe.sv of commit a94c277 by tests/unit/block/make_earlier.sh, do not edit
module corr_pipe_a94c277 #(
  parameter int MEMS = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 frame_start,
  input  logic [7:0]           frame_root,
  input  logic [4:0]           frame_win_len,
  input  logic [30:0]          frame_thr,
  input  logic [7:0]           frame_ctx,
  input  logic [8:0]           frame_base,
  input  logic [263:0]         head_bins,
  output logic                 bin_rd_en,
  output logic [8:0]           bin_rd_addr,
  input  logic [23:0]          bin_rd_data,
  output logic [MEMS-1:0]      dl_wr_en,
  output logic [MEMS*8-1:0]    dl_wr_addr,
  output logic [MEMS*32-1:0]   dl_wr_data,
  output logic [MEMS-1:0]      dl_rd_en,
  output logic [MEMS*8-1:0]    dl_rd_addr,
  input  logic [MEMS*32-1:0]   dl_rd_data,
  output logic                 win_valid,
  output logic [7:0]           win_ctx,
  output logic [2:0]           win_index,
  output logic [4:0]           win_offset,
  output logic [30:0]          win_power,
  output logic [15:0]          win_re,
  output logic [15:0]          win_im,
  output logic                 win_detect
);

  // frame_start to the last record
  localparam int INPUT_LATENCY = 6;
  localparam int FFT_LATENCY = 255 + 8 + 6;
  localparam int PEAK_LATENCY = 2 + 255;
  localparam int LATENCY = INPUT_LATENCY + FFT_LATENCY + PEAK_LATENCY;

  // input position i is issued in cycle F + i
  logic       running;
  logic [7:0] next_position;
  logic       issuing;
  logic [7:0] position;
  logic [7:0] reversed;
  logic [7:0] bin_index;
  logic       read_bin;
  logic       read_head;

  assign issuing = frame_start | running;
  assign position = frame_start ? 8'd0 : next_position;
  assign reversed = {<<{position}};
  assign bin_index = reversed + 8'd11;
  assign read_bin = issuing & ~position[0];
  assign read_head = issuing & position[0] & (bin_index < 8'd11);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      next_position <= 8'd0;
    end else begin
      running <= issuing && (position != 8'd255);
      next_position <= position + 8'd1;
    end
  end

  // frames start 256 cycles apart or more
  assert property (@(posedge clk) disable iff (!rst_n) frame_start |-> !running);

  // bin reads on even positions, head bins on odd ones
  logic [23:0] head_sample;
  logic [2:0]  bin_pending;
  logic [2:0]  head_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_rd_en <= 1'b0;
      bin_pending <= 3'd0;
      head_pending <= 3'd0;
    end else begin
      bin_rd_en <= read_bin;
      bin_pending <= {bin_pending[1:0], read_bin};
      head_pending <= {head_pending[1:0], read_head};
    end
  end

  always_ff @(posedge clk) begin
    if (read_bin) begin
      bin_rd_addr <= frame_base + 9'(bin_index);
    end
  end

  // head bins by bin number
  logic [23:0] head_word [16];

  for (genvar n = 0; n < 16; n++) begin : g_head_word
    if (n < 11) begin : g_bin
      assign head_word[n] = head_bins[24*n +: 24];
    end else begin : g_none
      assign head_word[n] = 24'd0;
    end
  end

  // one register is enough, as head positions lie at least 16 cycles apart
  always_ff @(posedge clk) begin
    if (read_head) begin
      head_sample <= head_word[bin_index[3:0]];
    end
  end

  // sample i at edge F + i + 4
  logic [23:0] sample;
  logic [23:0] sample_delayed;

  always_ff @(posedge clk) begin
    if (bin_pending[2]) begin
      sample <= bin_rd_data;
    end else if (head_pending[2]) begin
      sample <= head_sample;
    end else begin
      sample <= 24'd0;
    end
    sample_delayed <= sample;
  end

  // conjugate root, ready at edge F + i + 5
  logic [7:0]         root;
  logic signed [11:0] root_re;
  logic signed [11:0] root_im;

  always_ff @(posedge clk) begin
    if (frame_start) begin
      root <= frame_root;
    end
  end

  zc_gen_a94c277 u_zc_gen (
    .clk       (clk),
    .root      (root),
    .bin_index (bin_index),
    .root_re   (root_re),
    .root_im   (root_im)
  );

  // IFFT input x[i] at edge F + i + 6
  logic signed [15:0] product_re;
  logic signed [15:0] product_im;
  logic [4:0]         start_delayed;

  cmul_root_a94c277 u_cmul_root (
    .clk        (clk),
    .bin        (sample_delayed),
    .root_re    (root_re),
    .root_im    (root_im),
    .product_re (product_re),
    .product_im (product_im)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delayed <= 5'd0;
    end else begin
      start_delayed <= {start_delayed[3:0], frame_start};
    end
  end

  logic               fft_lead;
  logic signed [15:0] fft_re;
  logic signed [15:0] fft_im;

  fft_sdf_a94c277 #(
    .MEMS (MEMS)
  ) u_fft_sdf (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_lead    (start_delayed[4]),
    .in_re      (product_re),
    .in_im      (product_im),
    .out_lead   (fft_lead),
    .out_re     (fft_re),
    .out_im     (fft_im),
    .dl_wr_en   (dl_wr_en),
    .dl_wr_addr (dl_wr_addr),
    .dl_wr_data (dl_wr_data),
    .dl_rd_en   (dl_rd_en),
    .dl_rd_addr (dl_rd_addr),
    .dl_rd_data (dl_rd_data)
  );

  // settings are taken in mid-frame because the next frame's arrive before
  // this one leaves the IFFT
  logic [4:0]  held_win_len;
  logic [30:0] held_thr;
  logic [7:0]  held_ctx;

  always_ff @(posedge clk) begin
    if (issuing && position == 8'd128) begin
      held_win_len <= frame_win_len;
      held_thr <= frame_thr;
      held_ctx <= frame_ctx;
    end
  end

  peak_search_a94c277 u_peak_search (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_lead       (fft_lead),
    .in_re         (fft_re),
    .in_im         (fft_im),
    .frame_win_len (held_win_len),
    .frame_thr     (held_thr),
    .frame_ctx     (held_ctx),
    .win_valid     (win_valid),
    .win_ctx       (win_ctx),
    .win_index     (win_index),
    .win_offset    (win_offset),
    .win_power     (win_power),
    .win_re        (win_re),
    .win_im        (win_im),
    .win_detect    (win_detect)
  );

endmodule
