// generated from rtl/peak_store.sv of commit a94c277 by tests/unit/block/make_earlier.sh, do not edit
module peak_store_a94c277 #(
  parameter int PIPES = 2
) (
  input  logic                clk_core,
  input  logic                rst_core_n,
  input  logic                clk_quarter,
  input  logic                rst_quarter_n,

  input  logic                alloc_request,
  input  logic [5:0]          alloc_tag,
  output logic                alloc_half,
  output logic                alloc_free,

  input  logic [5:0]          occasion_tag0,
  input  logic [5:0]          occasion_tag1,
  input  logic [1:0]          occasion_slot0,
  input  logic [1:0]          occasion_slot1,

  input  logic [PIPES-1:0]    win_valid,
  input  logic [PIPES*8-1:0]  win_ctx,
  input  logic [PIPES*3-1:0]  win_index,
  input  logic [PIPES*5-1:0]  win_offset,
  input  logic [PIPES*31-1:0] win_power,
  input  logic [PIPES*16-1:0] win_re,
  input  logic [PIPES*16-1:0] win_im,
  input  logic [PIPES-1:0]    win_detect,
  output logic [PIPES-1:0]    pipe_final,

  output logic                peak_write_enable,
  output logic [7:0]          peak_write_address,
  output logic [31:0]         peak_write_data,

  output logic [1:0]          fill_toggle,
  input  logic [1:0]          read_toggle,
  output logic [5:0]          half_tag0,
  output logic [5:0]          half_tag1,

  output logic                summary_toggle,
  output logic [5:0]          summary_tag,
  output logic [1:0]          summary_slot,
  output logic [1:0]          summary_detect,
  output logic [31:0]         summary_chan0,
  output logic [31:0]         summary_chan1,

  output logic                sts_rpt_drop
);

  // record fields per pipeline
  logic [PIPES-1:0] record_write;
  logic [PIPES-1:0] record_last;
  logic [7:0]       record_address [PIPES];
  logic [31:0]      record_word [PIPES];

  for (genvar p = 0; p < PIPES; p++) begin : g_record
    logic [7:0] ctx;

    assign ctx = win_ctx[8*p +: 8];
    assign record_write[p] = win_valid[p] && ctx[6];
    assign record_last[p] = ctx[4] && ctx[3] && win_index[3*p +: 3] == 3'd7;
    assign record_address[p] = {ctx[5], ctx[4], ctx[2:0], win_index[3*p +: 3]};
    assign record_word[p] = {win_detect[p], win_offset[5*p +: 5], win_power[31*p+5 +: 26]};
    assign pipe_final[p] = win_valid[p] && ctx[3] && win_index[3*p +: 3] == 3'd7;
  end

  // every signal that clk_quarter reads here changes on an odd core edge counted from T, where the
  // divided clocks never rise. A zero-delay simulation would otherwise show the quarter side the new
  // value on a common edge, where silicon sees the old one. Allocations (T + 8) and the last record
  // of an occasion fall on even edges, so their results are passed on one edge later.

  // halves are taken in turn and the report reader frees them in the same order
  logic       alloc_pointer;
  logic [1:0] alloc_toggle;
  logic       alloc_taken;
  logic       alloc_missed;
  logic       drop_toggle;

  assign alloc_half = alloc_pointer;
  assign alloc_free = alloc_toggle[alloc_pointer] == read_toggle[alloc_pointer];

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      alloc_pointer <= 1'b0;
      alloc_toggle <= 2'd0;
      alloc_taken <= 1'b0;
      alloc_missed <= 1'b0;
      drop_toggle <= 1'b0;
    end else begin
      alloc_taken <= alloc_request && alloc_free;
      alloc_missed <= alloc_request && !alloc_free;
      if (alloc_request && alloc_free) begin
        alloc_pointer <= !alloc_pointer;
        alloc_toggle[alloc_pointer] <= !alloc_toggle[alloc_pointer];
      end
      if (alloc_missed) begin
        drop_toggle <= !drop_toggle;
      end
    end
  end

  // the half taken at the last edge is the one behind the pointer
  always_ff @(posedge clk_core) begin
    if (alloc_taken) begin
      if (alloc_pointer) begin
        half_tag0 <= alloc_tag;
      end else begin
        half_tag1 <= alloc_tag;
      end
    end
  end

  // peak memory writes
  // pipeline 1's record comes with pipeline 0's and waits one cycle
  logic        write_next;
  logic [7:0]  address_next;
  logic [31:0] word_next;
  logic        last_next;
  logic        write_last;

  if (PIPES == 2) begin : g_delay
    logic        delayed_write;
    logic        delayed_last;
    logic [7:0]  delayed_address;
    logic [31:0] delayed_word;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        delayed_write <= 1'b0;
      end else begin
        delayed_write <= record_write[1];
      end
    end

    always_ff @(posedge clk_core) begin
      delayed_last <= record_last[1];
      delayed_address <= record_address[1];
      delayed_word <= record_word[1];
    end

    // windows are reported 32 cycles apart, so pipeline 0 is idle in the following cycle
    a_write_free: assert property (@(posedge clk_core) disable iff (!rst_core_n)
      !(delayed_write && record_write[0]));

    assign write_next = record_write[0] || delayed_write;
    assign address_next = record_write[0] ? record_address[0] : delayed_address;
    assign word_next = record_write[0] ? record_word[0] : delayed_word;
    assign last_next = record_write[0] ? record_last[0] : delayed_last;
  end else begin : g_direct
    assign write_next = record_write[0];
    assign address_next = record_address[0];
    assign word_next = record_word[0];
    assign last_next = record_last[0];
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      peak_write_enable <= 1'b0;
      write_last <= 1'b0;
    end else begin
      peak_write_enable <= write_next;
      write_last <= write_next && last_next;
    end
  end

  always_ff @(posedge clk_core) begin
    peak_write_address <= address_next;
    peak_write_data <= word_next;
  end

  // a half is read only after its last record is written, and written again only after it has been
  // read, so the two ports never meet on one word
  logic fill_event;
  logic fill_half;

  // with two pipelines the last record has already waited one edge
  if (PIPES == 2) begin : g_fill_now
    assign fill_event = write_last;
    assign fill_half = peak_write_address[7];
  end else begin : g_fill_late
    logic fill_late;
    logic fill_half_late;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        fill_late <= 1'b0;
      end else begin
        fill_late <= write_last;
      end
    end

    always_ff @(posedge clk_core) begin
      fill_half_late <= peak_write_address[7];
    end

    assign fill_event = fill_late;
    assign fill_half = fill_half_late;
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fill_toggle <= 2'd0;
    end else if (fill_event) begin
      fill_toggle[fill_half] <= !fill_toggle[fill_half];
    end
  end

  // strongest peak and detection per antenna, first on ties
  logic [63:0] best_chan;
  logic [1:0]  detect_any;

  for (genvar a = 0; a < 2; a++) begin : g_track
    localparam int SOURCE = PIPES == 2 ? a : 0;

    logic [7:0]  ctx;
    logic [30:0] power;
    logic        hit;
    logic        first;
    logic [30:0] peak_power;
    logic [31:0] peak_value;
    logic        detected;

    assign ctx = win_ctx[8*SOURCE +: 8];
    assign power = win_power[31*SOURCE +: 31];
    assign hit = win_valid[SOURCE] && ctx[4] == 1'(a);
    assign first = ctx[2:0] == 3'd0 && win_index[3*SOURCE +: 3] == 3'd0;

    always_ff @(posedge clk_core) begin
      if (hit && (first || power > peak_power)) begin
        peak_power <= power;
        peak_value <= {win_re[16*SOURCE +: 16], win_im[16*SOURCE +: 16]};
      end
    end

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        detected <= 1'b0;
      end else if (hit) begin
        detected <= win_detect[SOURCE] || (detected && !first);
      end
    end

    assign best_chan[32*a +: 32] = peak_value;
    assign detect_any[a] = detected;
  end

  // the last record is antenna 1's, last root, window 7
  localparam int LAST_SOURCE = PIPES - 1;

  logic occasion_end;
  logic end_select;
  logic summary_load;

  assign occasion_end = win_ctx[8*LAST_SOURCE + 4] && pipe_final[LAST_SOURCE];

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      end_select <= 1'b0;
      summary_load <= 1'b0;
      summary_toggle <= 1'b0;
    end else begin
      end_select <= occasion_end;
      summary_load <= end_select;
      if (summary_load) begin
        summary_toggle <= !summary_toggle;
      end
    end
  end

  // snapshot on the odd edge after the last record, before the next occasion can touch the trackers
  logic summary_index;

  always_ff @(posedge clk_core) begin
    if (occasion_end) begin
      summary_index <= win_ctx[8*LAST_SOURCE + 7];
    end
    if (summary_load) begin
      summary_detect <= detect_any;
      summary_tag <= summary_index ? occasion_tag1 : occasion_tag0;
      summary_slot <= summary_index ? occasion_slot1 : occasion_slot0;
      summary_chan0 <= best_chan[31:0];
      summary_chan1 <= best_chan[63:32];
    end
  end

  // report drop pulse
  logic drop_seen;

  always_ff @(posedge clk_quarter or negedge rst_quarter_n) begin
    if (!rst_quarter_n) begin
      drop_seen <= 1'b0;
      sts_rpt_drop <= 1'b0;
    end else begin
      drop_seen <= drop_toggle;
      sts_rpt_drop <= drop_toggle ^ drop_seen;
    end
  end

endmodule
