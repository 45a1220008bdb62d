`timescale 1ns / 1ps

module corr_pipe_tb;

  parameter int MEMS = 2;
  parameter int RESET_FRAME = 20;

  localparam int FRAME_LINES = 1 + 139 + 8;
  localparam int MAX_FRAMES = 256;

  typedef struct {
    longint      due;
    int          frame;
    logic [7:0]  ctx;
    logic [2:0]  index;
    logic        detect;
    logic [4:0]  offset;
    logic [30:0] power;
    logic [15:0] re;
    logic [15:0] im;
  } record_t;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 frame_start = 1'b0;
  logic [7:0]           frame_root = '0;
  logic [4:0]           frame_win_len = '0;
  logic [30:0]          frame_thr = '0;
  logic [7:0]           frame_ctx = '0;
  logic [8:0]           frame_base = '0;
  logic [263:0]         head_bins = '0;
  logic                 bin_rd_en;
  logic [8:0]           bin_rd_addr;
  logic [23:0]          bin_rd_data = '0;
  logic [MEMS-1:0]      dl_wr_en;
  logic [MEMS*8-1:0]    dl_wr_addr;
  logic [MEMS*32-1:0]   dl_wr_data;
  logic [MEMS-1:0]      dl_rd_en;
  logic [MEMS*8-1:0]    dl_rd_addr;
  logic [MEMS*32-1:0]   dl_rd_data = '0;
  logic                 win_valid;
  logic [7:0]           win_ctx;
  logic [2:0]           win_index;
  logic [4:0]           win_offset;
  logic [30:0]          win_power;
  logic [15:0]          win_re;
  logic [15:0]          win_im;
  logic                 win_detect;

  corr_pipe #(
    .MEMS (MEMS)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .frame_start   (frame_start),
    .frame_root    (frame_root),
    .frame_win_len (frame_win_len),
    .frame_thr     (frame_thr),
    .frame_ctx     (frame_ctx),
    .frame_base    (frame_base),
    .head_bins     (head_bins),
    .bin_rd_en     (bin_rd_en),
    .bin_rd_addr   (bin_rd_addr),
    .bin_rd_data   (bin_rd_data),
    .dl_wr_en      (dl_wr_en),
    .dl_wr_addr    (dl_wr_addr),
    .dl_wr_data    (dl_wr_data),
    .dl_rd_en      (dl_rd_en),
    .dl_rd_addr    (dl_rd_addr),
    .dl_rd_data    (dl_rd_data),
    .win_valid     (win_valid),
    .win_ctx       (win_ctx),
    .win_index     (win_index),
    .win_offset    (win_offset),
    .win_power     (win_power),
    .win_re        (win_re),
    .win_im        (win_im),
    .win_detect    (win_detect)
  );

  always #5 clk = ~clk;

  // edges seen before the current one
  longint now = 0;

  always @(posedge clk) begin
    now <= now + 1;
  end

  // bin memory, which performs a read registered at edge e at e + 1 and
  // shows its data from e + 2 to e + 3
  logic [23:0] bin_memory [512];
  logic [23:0] bin_read;
  logic        bin_read_valid = 1'b0;

  always @(posedge clk) begin
    bin_read_valid <= bin_rd_en;
    if (bin_rd_en) begin
      bin_read <= bin_memory[bin_rd_addr];
    end
    bin_rd_data <= bin_read_valid ? bin_read : 24'($urandom);
  end

  // delay-line memories with the same timing; a read that meets a write to
  // its address on the same edge returns noise
  logic [31:0] line_memory [MEMS][256];
  logic [31:0] line_read [MEMS];
  logic        line_read_valid [MEMS];

  initial begin
    for (int m = 0; m < MEMS; m++) begin
      line_read_valid[m] = 1'b0;
      for (int a = 0; a < 256; a++) begin
        line_memory[m][a] = $urandom;
      end
    end
  end

  always @(posedge clk) begin
    for (int m = 0; m < MEMS; m++) begin
      if (dl_wr_en[m]) begin
        line_memory[m][dl_wr_addr[m*8 +: 8]] <= dl_wr_data[m*32 +: 32];
      end
      line_read_valid[m] <= dl_rd_en[m] && !(dl_wr_en[m] && dl_wr_addr[m*8 +: 8] == dl_rd_addr[m*8 +: 8]);
      if (dl_rd_en[m]) begin
        line_read[m] <= line_memory[m][dl_rd_addr[m*8 +: 8]];
      end
      dl_rd_data[m*32 +: 32] <= line_read_valid[m] ? line_read[m] : $urandom;
    end
  end

  // vectors
  logic [71:0] vectors [1 + MAX_FRAMES * FRAME_LINES];
  int          frames;
  longint      latency;
  string       path;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/unit/corr_pipe/corr_vectors.hex";
    end
    $readmemh(path, vectors);
    frames = int'(vectors[0]);
    latency = longint'(dut.LATENCY);
    if ($isunknown(vectors[0]) || frames < 1 || frames > MAX_FRAMES) begin
      $fatal(1, "no frames read from %s", path);
    end
    if (vectors[1 + frames * FRAME_LINES] !== {12'he0f, 60'(frames)}) begin
      $fatal(1, "%s ends early or lacks its end line", path);
    end
    $display("corr_pipe_tb: %0d frames from %s, MEMS %0d, LATENCY %0d", frames, path, MEMS, latency);
  end

  // expected records and reads
  record_t expected [$];
  int      passed = 0;
  int      errors = 0;
  longint  read_start = -1000;
  logic [8:0] read_base;

  task automatic fail(input string message);
    errors++;
    $display("ERROR: %s", message);
    if (errors >= 20) begin
      $fatal(1, "corr_pipe_tb stopped after %0d errors", errors);
    end
  endtask

  function automatic logic [7:0] bitrev8(input logic [7:0] value);
    return {<<{value}};
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      if ($isunknown({bin_rd_en, dl_wr_en, dl_rd_en, win_valid})) begin
        fail($sformatf("unknown control output at edge %0d", now));
      end
      if (win_valid && $isunknown({win_ctx, win_index, win_offset, win_power, win_re, win_im, win_detect})) begin
        fail($sformatf("unknown record field at edge %0d", now));
      end
      begin
        longint position;
        logic   want;
        position = now - read_start - 2;
        want = (position >= 0 && position < 256 && position[0] == 1'b0);
        if (bin_rd_en !== want) begin
          fail($sformatf("bin_rd_en %b at edge %0d, position %0d", bin_rd_en, now, position));
        end else if (want && bin_rd_addr !== read_base + 9'(bitrev8(8'(position)) + 8'd11)) begin
          fail($sformatf("bin_rd_addr %0d at position %0d", bin_rd_addr, position));
        end
      end
      if (win_valid) begin
        if (expected.size() == 0) begin
          fail($sformatf("record at edge %0d without a frame", now));
        end else begin
          record_t want;
          want = expected.pop_front();
          if (want.due != now || win_ctx !== want.ctx || win_index !== want.index
              || win_detect !== want.detect || win_offset !== want.offset
              || win_power !== want.power || win_re !== want.re || win_im !== want.im) begin
            fail($sformatf("frame %0d window %0d at edge %0d (due %0d): got detect %b offset %0d power %0d y (%0d, %0d) ctx %0d index %0d, want detect %b offset %0d power %0d y (%0d, %0d) ctx %0d",
                   want.frame, want.index, now, want.due, win_detect, win_offset, win_power,
                   $signed(win_re), $signed(win_im), win_ctx, win_index, want.detect, want.offset,
                   want.power, $signed(want.re), $signed(want.im), want.ctx));
          end else begin
            passed++;
          end
        end
      end else if (expected.size() != 0 && expected[0].due <= now) begin
        fail($sformatf("frame %0d window %0d missing at edge %0d", expected[0].frame, expected[0].index, now));
        void'(expected.pop_front());
      end
    end
  end

  // frames, driven on the falling edge
  task automatic run_frame(input int f, input bit cut);
    int          line;
    logic [71:0] header;
    int          slot;
    line = 1 + f * FRAME_LINES;
    header = vectors[line];
    repeat (int'(header[69:54])) @(negedge clk);
    slot = int'(header[53:52]);
    for (int n = 0; n < 139; n++) begin
      bin_memory[170 * slot + n] = vectors[line + 1 + n][23:0];
    end
    for (int n = 0; n < 11; n++) begin
      head_bins[24 * n +: 24] = vectors[line + 1 + n][23:0];
    end
    frame_root = header[7:0];
    frame_win_len = header[12:8];
    frame_thr = header[43:13];
    frame_ctx = header[51:44];
    frame_base = 9'(170 * slot);
    frame_start = 1'b1;
    read_start = now - 1;
    read_base = 9'(170 * slot);
    for (int w = 0; w < 8; w++) begin
      record_t record;
      logic [71:0] word;
      word = vectors[line + 140 + w];
      record.due = read_start + latency - 224 + 32 * w + 1;
      record.frame = f;
      record.ctx = header[51:44];
      record.index = 3'(w);
      record.detect = word[68];
      record.offset = word[67:63];
      record.power = word[62:32];
      record.re = word[31:16];
      record.im = word[15:0];
      expected.push_back(record);
    end
    @(negedge clk);
    frame_start = 1'b0;
    if (cut) begin
      // reset in mid-frame drops this frame and the one before it
      repeat (100) @(negedge clk);
      rst_n = 1'b0;
      expected.delete();
      read_start = -1000;
      repeat (3) @(negedge clk);
      rst_n = 1'b1;
    end else begin
      repeat (255) @(negedge clk);
    end
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    for (int f = 0; f < frames; f++) begin
      run_frame(f, f == RESET_FRAME);
    end
    repeat (int'(latency) + 40) @(negedge clk);
    if (expected.size() != 0) begin
      fail($sformatf("%0d records never came", expected.size()));
    end
    $display("corr_pipe_tb: %0d passed, %0d failed", passed, errors);
    if (errors != 0 || passed == 0) begin
      $fatal(1, "corr_pipe_tb failed");
    end
    $finish;
  end

endmodule
