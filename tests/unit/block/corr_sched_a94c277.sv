// generated from rtl/corr_sched.sv of commit a94c277 by tests/unit/block/make_earlier.sh, do not edit
module corr_sched_a94c277 #(
  parameter int PIPES = 2
) (
  input  logic                 clk_core,
  input  logic                 rst_core_n,

  input  logic                 done_toggle,
  input  logic [5:0]           done_tag,
  input  logic [1:0]           done_slot,
  input  logic [7:0]           done_len,
  input  logic                 done_head,
  input  logic [63:0]          done_roots,
  input  logic [4:0]           done_win_len,
  input  logic [30:0]          done_thr0,
  input  logic [30:0]          done_thr1,

  output logic                 head_select,
  input  logic [263:0]         head_bins0,
  input  logic [263:0]         head_bins1,

  output logic                 blk_done,
  output logic [1:0]           blk_slot,
  output logic [5:0]           blk_tag,
  output logic [7:0]           blk_len,

  output logic                 alloc_request,
  output logic [5:0]           alloc_tag,
  input  logic                 alloc_half,
  input  logic                 alloc_free,

  output logic [5:0]           occasion_tag0,
  output logic [5:0]           occasion_tag1,
  output logic [1:0]           occasion_slot0,
  output logic [1:0]           occasion_slot1,

  output logic [PIPES-1:0]     pipe_clock_enable,
  input  logic [PIPES-1:0]     pipe_final,
  output logic [PIPES-1:0]     frame_start,
  output logic [PIPES*8-1:0]   frame_root,
  output logic [PIPES*5-1:0]   frame_win_len,
  output logic [PIPES*31-1:0]  frame_thr,
  output logic [PIPES*8-1:0]   frame_ctx,
  output logic [PIPES*9-1:0]   frame_base,
  output logic [PIPES*264-1:0] frame_head_bins,
  output logic [PIPES-1:0]     frame_antenna
);

  localparam logic [2:0] LAST_FRAME = 3'd7;

  // completion, blk_done at T + 6
  logic done_seen1;
  logic done_seen2;
  logic done_event;
  logic done_stage4;
  logic done_stage5;
  logic sequence_start;

  assign done_event = done_seen1 ^ done_seen2;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      done_seen1 <= 1'b0;
      done_seen2 <= 1'b0;
      done_stage4 <= 1'b0;
      done_stage5 <= 1'b0;
      blk_done <= 1'b0;
      blk_slot <= 2'd0;
      blk_tag <= 6'd0;
      blk_len <= 8'd0;
      sequence_start <= 1'b0;
    end else begin
      done_seen1 <= done_toggle;
      done_seen2 <= done_seen1;
      done_stage4 <= done_event;
      done_stage5 <= done_stage4;
      blk_done <= done_stage5;
      if (done_stage5) begin
        blk_slot <= done_slot;
        blk_tag <= done_tag;
        blk_len <= done_len;
      end
      sequence_start <= blk_done && !blk_tag[5];
    end
  end

  // eight frames of 256 cycles from T + 8
  logic       running;
  logic [2:0] frame_index;
  logic [7:0] frame_position;
  logic       frame_load;
  logic [2:0] load_index;

  assign frame_load = sequence_start || (running && frame_position == 8'd255 && frame_index != LAST_FRAME);
  assign load_index = sequence_start ? 3'd0 : frame_index + 3'd1;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      running <= 1'b0;
      frame_index <= 3'd0;
      frame_position <= 8'd0;
    end else if (sequence_start) begin
      running <= 1'b1;
      frame_index <= 3'd0;
      frame_position <= 8'd0;
    end else if (running) begin
      frame_position <= frame_position + 8'd1;
      if (frame_position == 8'd255) begin
        if (frame_index == LAST_FRAME) begin
          running <= 1'b0;
        end else begin
          frame_index <= frame_index + 3'd1;
        end
      end
    end
  end

  // the spacing rule keeps completions 2,048 cycles apart, so a sequence is never still running here
  a_pipe_free: assert property (@(posedge clk_core) disable iff (!rst_core_n)
    sequence_start |-> !running || (frame_position == 8'd255 && frame_index == LAST_FRAME));

  // occasion state at the first frame
  logic occasion_index;
  logic occasion_write;
  logic occasion_half;
  logic load_select;
  logic load_write;
  logic load_half;

  assign alloc_request = sequence_start;
  assign alloc_tag = done_tag;
  assign load_select = sequence_start ? !occasion_index : occasion_index;
  assign load_write = sequence_start ? alloc_free : occasion_write;
  assign load_half = sequence_start ? alloc_half : occasion_half;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      occasion_index <= 1'b0;
    end else if (sequence_start) begin
      occasion_index <= !occasion_index;
    end
  end

  always_ff @(posedge clk_core) begin
    if (sequence_start) begin
      occasion_write <= alloc_free;
      occasion_half <= alloc_half;
      head_select <= done_head;
      if (occasion_index) begin
        occasion_tag0 <= done_tag;
        occasion_slot0 <= done_slot;
      end else begin
        occasion_tag1 <= done_tag;
        occasion_slot1 <= done_slot;
      end
    end
  end

  logic [8:0] slot_base;

  always_comb begin
    case (done_slot)
      2'd1:    slot_base = 9'd170;
      2'd2:    slot_base = 9'd340;
      default: slot_base = 9'd0;
    endcase
  end

  // frame settings
  // with two pipelines pipeline a serves antenna a, and with one it serves antenna 0 and then antenna 1
  logic       load_antenna;
  logic [2:0] root_index;
  logic       frame_starting;
  logic [2:0] frame_occasion;
  logic       frame_last;
  logic [2:0] frame_root_index;
  logic [7:0] root_byte;
  logic [4:0] win_len_q;
  logic [8:0] base_q;

  if (PIPES == 2) begin : g_root_per_frame
    assign load_antenna = 1'b0;
    assign root_index = load_index;
  end else begin : g_four_roots
    assign load_antenna = load_index[2];
    assign root_index = {1'b0, load_index[1:0]};
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      frame_starting <= 1'b0;
    end else begin
      frame_starting <= frame_load;
    end
  end

  always_ff @(posedge clk_core) begin
    if (frame_load) begin
      frame_occasion <= {load_select, load_write, load_half};
      frame_last <= load_index == LAST_FRAME;
      frame_root_index <= root_index;
      root_byte <= done_roots[8*root_index +: 8];
      win_len_q <= done_win_len;
      base_q <= slot_base;
    end
  end

  // the clock runs from completion until the last window record has left the pipeline, and during
  // reset, because a simulation that starts with the reset already low sees no reset edge and the
  // pipeline then takes its reset from clock edges alone
  logic starting;

  assign starting = (done_stage4 || done_stage5 || blk_done || sequence_start) && !done_tag[5];

  for (genvar p = 0; p < PIPES; p++) begin : g_pipe
    logic draining;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        draining <= 1'b0;
        pipe_clock_enable[p] <= 1'b1;
      end else begin
        if (frame_load && load_index == LAST_FRAME) begin
          draining <= 1'b1;
        end else if (pipe_final[p]) begin
          draining <= 1'b0;
        end
        pipe_clock_enable[p] <= starting || running || draining;
      end
    end

    assign frame_start[p] = frame_starting;
    assign frame_root[8*p +: 8] = root_byte;
    assign frame_win_len[5*p +: 5] = win_len_q;
    assign frame_base[9*p +: 9] = base_q;
    assign frame_ctx[8*p +: 8] = {frame_occasion, frame_antenna[p], frame_last, frame_root_index};
  end

  if (PIPES == 2) begin : g_two_pipes
    logic [30:0] thr0_q;
    logic [30:0] thr1_q;

    always_ff @(posedge clk_core) begin
      if (frame_load) begin
        thr0_q <= done_thr0;
        thr1_q <= done_thr1;
      end
    end

    assign frame_antenna = 2'b10;
    assign frame_thr = {thr1_q, thr0_q};
    assign frame_head_bins = {head_bins1, head_bins0};
  end else begin : g_one_pipe
    logic [30:0] thr_q;
    logic        antenna_q;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        antenna_q <= 1'b0;
      end else if (frame_load) begin
        antenna_q <= load_antenna;
      end
    end

    always_ff @(posedge clk_core) begin
      if (frame_load) begin
        thr_q <= load_antenna ? done_thr1 : done_thr0;
      end
    end

    assign frame_antenna = antenna_q;
    assign frame_thr = thr_q;
    assign frame_head_bins = antenna_q ? head_bins1 : head_bins0;
  end

endmodule
