module commit_queue #(
  parameter int WIDTH = 16
) (
  input  logic                  clk_core,
  input  logic                  rst_core_n,
  input  logic                  clk_half,
  input  logic                  rst_half_n,
  input  logic                  scan_en,

  input  logic                  cfg_valid,
  input  logic                  cfg_seq,
  input  logic [4:0]            cfg_first_tag,
  input  logic [WIDTH-1:0]      cfg_payload,
  input  logic                  cmb_opened,
  input  logic [4:0]            cmb_open_tag,

  output logic                  half_edge,
  output logic                  cfg_valid_q,
  output logic                  cfg_seq_q,
  output logic [4:0]            first_tag_q,
  output logic [WIDTH-1:0]      payload_q,
  output logic                  opened_q,
  output logic [4:0]            open_tag_q,

  output logic                  opening,
  output logic                  top_event,
  output logic [1:0]            next_count,
  output logic [2:0][4:0]       next_tag,
  output logic [2:0][WIDTH-1:0] next_payload,
  output logic [1:0]            kept,
  output logic [1:0]            due_count,
  output logic                  room
);

  // configuration copy
  // The core loads a commit and the top moves its number on any clk_core edge, so both are copied on
  // the edges where clk_half does not rise. A zero-delay simulation would otherwise show a clk_half
  // flip-flop the new value on a common edge, where silicon sees the old one.
  logic half_toggle;
  logic half_seen;
  logic half_seen_last;
  logic copy_enable;
  logic copy_clk;

  // reset with the core, which leaves reset first, so that the phase is known when clk_half starts
  always_ff @(posedge clk_half or negedge rst_core_n) begin
    if (!rst_core_n) begin
      half_toggle <= 1'b0;
    end else begin
      half_toggle <= !half_toggle;
    end
  end

  // a change seen at this edge means that clk_half rises at the next one
  assign copy_enable = half_seen == half_seen_last;
  assign half_edge = !copy_enable;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      half_seen <= 1'b0;
      half_seen_last <= 1'b0;
    end else begin
      half_seen <= half_toggle;
      half_seen_last <= half_seen;
    end
  end

  ulc_clock_gate u_copy_gate (
    .clk         (clk_core),
    .enable      (copy_enable),
    .test_enable (scan_en),
    .gclk        (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_valid_q <= 1'b0;
      opened_q <= 1'b0;
    end else begin
      cfg_valid_q <= cfg_valid;
      opened_q <= cmb_opened;
    end
  end

  always_ff @(posedge copy_clk) begin
    cfg_seq_q <= cfg_seq;
    first_tag_q <= cfg_first_tag;
    payload_q <= cfg_payload;
    open_tag_q <= cmb_open_tag;
  end

  // waiting commits
  // Every level runs this same queue on the same copies and edges, so the top and the partitions
  // always hold the same waiting commits. The two earliest stand in the slots. A third, always the
  // newest, is read from the copy of the core's configuration, which the core does not change while
  // three wait.
  logic                  started;
  logic                  seq_seen;
  logic                  opened_seen;
  logic [4:0]            open_seen_tag;
  logic [1:0]            count;
  logic [1:0][4:0]       slot_tag;
  logic [1:0][WIDTH-1:0] slot_payload;

  logic                  arrival;
  logic [4:0]            load_base;
  logic [4:0]            load_distance;
  logic [1:0]            earlier;
  logic [1:0]            survivors;
  logic [2:0][4:0]       due_base;
  logic [2:0]            due;
  logic [1:0]            first_left;
  logic [1:0]            second_left;
  logic [1:0]            due_run;
  logic                  change;
  logic                  slot_clk;

  assign opening = !started && cfg_valid_q;
  assign arrival = started && cfg_seq_q != seq_seen;
  assign top_event = opened_q && (!opened_seen || open_tag_q != open_seen_tag);

  // A load replaces every waiting commit from the first that does not name an earlier occasion on.
  // Occasions are counted from the top's number, or from 16 before the new one while the top has
  // sent none.
  assign load_base = opened_seen ? open_seen_tag : first_tag_q ^ 5'h10;
  assign load_distance = first_tag_q - load_base;

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      earlier[index] = 5'(slot_tag[index] - load_base) < load_distance;
    end
    if (count != 2'd0 && earlier[0]) begin
      survivors = (count != 2'd1 && earlier[1]) ? 2'd2 : 2'd1;
    end else begin
      survivors = 2'd0;
    end
  end

  always_comb begin
    if (opening) begin
      next_count = 2'd0;
      kept = 2'd0;
    end else if (arrival) begin
      next_count = survivors + 2'd1;
      kept = survivors;
    end else begin
      next_count = count;
      kept = 2'd3;
    end
    next_tag[0] = (arrival && survivors == 2'd0) ? first_tag_q : slot_tag[0];
    next_payload[0] = (arrival && survivors == 2'd0) ? payload_q : slot_payload[0];
    next_tag[1] = (arrival && survivors != 2'd2) ? first_tag_q : slot_tag[1];
    next_payload[1] = (arrival && survivors != 2'd2) ? payload_q : slot_payload[1];
    next_tag[2] = first_tag_q;
    next_payload[2] = payload_q;
  end

  // A new number of the top makes every waiting commit due whose occasion it reaches, counted forward
  // from its previous number, and the latest due one drops those loaded before it. Before the first
  // number each commit counts from 16 before its own, so a later one can be due alone.
  always_comb begin
    for (int index = 0; index < 3; index++) begin
      due_base[index] = opened_seen ? open_seen_tag : next_tag[index] ^ 5'h10;
      due[index] = 2'(index) < next_count && 5'(next_tag[index] - due_base[index]) <= 5'(open_tag_q - due_base[index]);
    end
    if (due[2]) begin
      due_run = 2'd3;
    end else if (due[1]) begin
      due_run = 2'd2;
    end else begin
      due_run = due[0] ? 2'd1 : 2'd0;
    end
  end

  assign due_count = (top_event && !opening) ? due_run : 2'd0;

  // the core discards a commit written while three wait
  assign room = count != 2'd3;

  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      started <= 1'b0;
      seq_seen <= 1'b0;
      opened_seen <= 1'b0;
      count <= 2'd0;
    end else begin
      started <= started || cfg_valid_q;
      seq_seen <= cfg_seq_q;
      opened_seen <= opened_q;
      count <= next_count - due_count;
    end
  end

  always_ff @(posedge clk_half) begin
    open_seen_tag <= open_tag_q;
  end

  assign change = arrival || due_count != 2'd0;

  ulc_clock_gate u_slot_gate (
    .clk         (clk_half),
    .enable      (change),
    .test_enable (scan_en),
    .gclk        (slot_clk)
  );

  // the commits left after the due ones move to the front
  assign first_left = due_count == 2'd3 ? 2'd2 : due_count;
  assign second_left = due_count == 2'd0 ? 2'd1 : 2'd2;

  always_ff @(posedge slot_clk) begin
    slot_tag[0] <= next_tag[first_left];
    slot_payload[0] <= next_payload[first_left];
    slot_tag[1] <= next_tag[second_left];
    slot_payload[1] <= next_payload[second_left];
  end

  a_room: assert property (@(posedge clk_half) disable iff (!rst_half_n) arrival |-> count != 2'd3);

endmodule
