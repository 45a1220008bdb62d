// stand-in for corr_pipe, with its read timing and a checksum in place of the transform
module corr_pipe #(
  parameter int MEMS = 2,
  // window 0 of a frame leaves on the edge where the real pipeline's does
  parameter int LATENCY = 307,
  parameter int RECORD_GAP = 32
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               frame_start,
  input  logic [7:0]         frame_root,
  input  logic [4:0]         frame_win_len,
  input  logic [30:0]        frame_thr,
  input  logic [7:0]         frame_ctx,
  input  logic [8:0]         frame_base,
  input  logic [263:0]       head_bins,
  output logic               bin_rd_en,
  output logic [8:0]         bin_rd_addr,
  input  logic [23:0]        bin_rd_data,
  output logic [MEMS-1:0]    dl_wr_en,
  output logic [MEMS*8-1:0]  dl_wr_addr,
  output logic [MEMS*32-1:0] dl_wr_data,
  output logic [MEMS-1:0]    dl_rd_en,
  output logic [MEMS*8-1:0]  dl_rd_addr,
  input  logic [MEMS*32-1:0] dl_rd_data,
  output logic               win_valid,
  output logic [7:0]         win_ctx,
  output logic [2:0]         win_index,
  output logic [4:0]         win_offset,
  output logic [30:0]        win_power,
  output logic [15:0]        win_re,
  output logic [15:0]        win_im,
  output logic               win_detect
);

  import ulc_remote_tb_pkg::*;

  typedef struct {
    int          start;
    logic [7:0]  root;
    logic [4:0]  win_len;
    logic [30:0] thr;
    logic [7:0]  ctx;
    logic [8:0]  base;
    longint      sum;
    int          reads;
  } frame_t;

  typedef struct {
    int due;
    int frame;
    int bin;
  } read_t;

  typedef struct {
    int          due;
    int          mem;
    logic [7:0]  address;
    logic [31:0] word;
  } line_t;

  typedef struct {
    int          due;
    logic [7:0]  ctx;
    logic [2:0]  index;
    logic [4:0]  offset;
    logic [30:0] power;
    logic [15:0] re;
    logic [15:0] im;
    logic        detect;
  } record_t;

  int      cycle;
  int      position;
  int      frame_count;
  frame_t  frames [int];
  read_t   reads [$];
  line_t   line_writes [$];
  line_t   line_reads [$];
  record_t records [$];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle = 0;
      position = 256;
      frame_count = 0;
      frames.delete();
      reads.delete();
      line_writes.delete();
      line_reads.delete();
      records.delete();
      bin_rd_en <= 1'b0;
      bin_rd_addr <= 9'd0;
      dl_wr_en <= '0;
      dl_rd_en <= '0;
      win_valid <= 1'b0;
    end else begin
      cycle = cycle + 1;
      bin_rd_en <= 1'b0;
      dl_wr_en <= '0;
      dl_rd_en <= '0;
      win_valid <= 1'b0;

      // read data stands in the cycle three edges after the request
      if (reads.size() != 0 && reads[0].due == cycle) begin
        automatic int f = reads[0].frame;
        automatic int m = frames[f].reads % MEMS;
        automatic logic [7:0] address = 8'(cycle);

        frames[f].sum += bin_weight(bin_rd_data, reads[0].bin);
        frames[f].reads++;
        void'(reads.pop_front());

        dl_wr_en[m] <= 1'b1;
        dl_wr_addr[8*m +: 8] <= address;
        dl_wr_data[32*m +: 32] <= {8'h5a, bin_rd_data};
        line_writes.push_back('{due: cycle + 2, mem: m, address: address, word: {8'h5a, bin_rd_data}});

        if (frames[f].reads == 128) begin
          for (int w = 0; w < 8; w++) begin
            automatic logic [30:0] p = window_power(frames[f].sum, frames[f].root, w);
            records.push_back('{due: frames[f].start + LATENCY + w * RECORD_GAP, ctx: frames[f].ctx, index: 3'(w),
                                offset: p[4:0] & frames[f].win_len, power: p,
                                re: window_re(p, int'(frames[f].ctx[2:0]), w), im: p[30:15],
                                detect: p > frames[f].thr});
          end
          frames.delete(f);
        end
      end

      // delay lines: read each word back after its write
      if (line_writes.size() != 0 && line_writes[0].due == cycle) begin
        dl_rd_en[line_writes[0].mem] <= 1'b1;
        dl_rd_addr[8*line_writes[0].mem +: 8] <= line_writes[0].address;
        line_reads.push_back('{due: cycle + 3, mem: line_writes[0].mem, address: line_writes[0].address,
                               word: line_writes[0].word});
        void'(line_writes.pop_front());
      end
      if (line_reads.size() != 0 && line_reads[0].due == cycle) begin
        if (dl_rd_data[32*line_reads[0].mem +: 32] !== line_reads[0].word) begin
          $error("delay line %0d at %0d: %h, expected %h", line_reads[0].mem, line_reads[0].address,
                 dl_rd_data[32*line_reads[0].mem +: 32], line_reads[0].word);
        end
        void'(line_reads.pop_front());
      end

      // frames: a read at every even position
      if (frame_start) begin
        frame_count++;
        frames[frame_count] = '{start: cycle, root: frame_root, win_len: frame_win_len, thr: frame_thr,
                                ctx: frame_ctx, base: frame_base, sum: head_weight(head_bins), reads: 0};
        position = 0;
      end
      if (position < 256) begin
        // the threshold is taken in mid-frame, as the pipeline holds it
        if (position == 128) begin
          frames[frame_count].thr = frame_thr;
        end
        if (position % 2 == 0) begin
          automatic int n = 11 + int'(bitrev8(8'(position)));
          bin_rd_en <= 1'b1;
          bin_rd_addr <= frames[frame_count].base + 9'(n);
          reads.push_back('{due: cycle + 3, frame: frame_count, bin: n});
        end
        position++;
      end

      // window records at their fixed times
      if (records.size() != 0 && records[0].due == cycle) begin
        win_valid <= 1'b1;
        win_ctx <= records[0].ctx;
        win_index <= records[0].index;
        win_offset <= records[0].offset;
        win_power <= records[0].power;
        win_re <= records[0].re;
        win_im <= records[0].im;
        win_detect <= records[0].detect;
        void'(records.pop_front());
      end
    end
  end

endmodule
