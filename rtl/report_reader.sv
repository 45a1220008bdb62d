module report_reader #(
  parameter int PIPES = 2
) (
  input  logic        clk_quarter,
  input  logic        rst_quarter_n,
  input  logic        scan_en,

  input  logic [1:0]  fill_toggle,
  input  logic [5:0]  half_tag0,
  input  logic [5:0]  half_tag1,
  output logic [1:0]  read_toggle,

  output logic        peak_read_enable,
  output logic [7:0]  peak_read_address,
  input  logic [31:0] peak_read_data,

  output logic [45:0] rpt_data,
  output logic        rpt_valid,
  input  logic        rpt_ready
);

  // with one pipeline only roots 0 to 3 of each antenna hold records
  localparam int ROOT_BITS = PIPES == 2 ? 3 : 2;
  localparam int COUNT_BITS = ROOT_BITS + 4;
  localparam int DEPTH = 4;

  // reads in flight
  logic       issued_valid;
  logic       issued_last;
  logic       performed_valid;
  logic       performed_last;
  logic [7:0] performed_address;
  logic       data_valid;
  logic       data_last;
  logic [7:0] data_address;

  // detected records waiting for the report register
  logic [43:0] queue [DEPTH];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic        push;
  logic        pop;

  // issue
  logic                  reading;
  logic                  issue_half;
  logic [COUNT_BITS-1:0] issue_count;
  logic [6:0]            issue_index;
  logic                  issue_last;
  logic                  issue;
  logic [2:0]            occupancy;

  if (PIPES == 2) begin : g_all_roots
    assign issue_index = issue_count;
  end else begin : g_four_roots
    assign issue_index = {issue_count[COUNT_BITS-1], 1'b0, issue_count[COUNT_BITS-2:0]};
  end

  // every read in flight may still need a queue entry
  assign occupancy = queue_count + {2'd0, issued_valid} + {2'd0, performed_valid} + {2'd0, data_valid};
  assign issue_last = issue_count == {COUNT_BITS{1'b1}};
  assign issue = occupancy < 3'(DEPTH) && (reading || fill_toggle[issue_half] != read_toggle[issue_half]);

  always_ff @(posedge clk_quarter or negedge rst_quarter_n) begin
    if (!rst_quarter_n) begin
      reading <= 1'b0;
      issue_half <= 1'b0;
      issue_count <= '0;
      issued_valid <= 1'b0;
      issued_last <= 1'b0;
      performed_valid <= 1'b0;
      performed_last <= 1'b0;
      data_valid <= 1'b0;
      data_last <= 1'b0;
      read_toggle <= 2'd0;
    end else begin
      issued_valid <= issue;
      issued_last <= issue && issue_last;
      performed_valid <= issued_valid;
      performed_last <= issued_last;
      data_valid <= performed_valid;
      data_last <= performed_last;
      if (issue) begin
        if (issue_last) begin
          reading <= 1'b0;
          issue_half <= !issue_half;
          issue_count <= '0;
        end else begin
          reading <= 1'b1;
          issue_count <= issue_count + 1'b1;
        end
      end

      // the half is free once its last record has been read
      if (data_valid && data_last) begin
        read_toggle[data_address[7]] <= !read_toggle[data_address[7]];
      end
    end
  end

  assign peak_read_enable = issued_valid;

  always_ff @(posedge clk_quarter) begin
    if (issue) begin
      peak_read_address <= {issue_half, issue_index};
    end
    performed_address <= peak_read_address;
    data_address <= performed_address;
  end

  // queue
  logic [5:0]  data_tag;
  logic [43:0] queue_out;

  assign data_tag = data_address[7] ? half_tag1 : half_tag0;
  assign push = data_valid && peak_read_data[31];
  assign pop = queue_count != 3'd0 && (!rpt_valid || rpt_ready);
  assign queue_out = queue[queue_head];

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    ulc_clock_gate u_gate (
      .clk         (clk_quarter),
      .enable      (push && queue_tail == 2'(e)),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    logic [43:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= {data_tag, data_address[6:0], peak_read_data[30:0]};
    end

    assign queue[e] = entry;
  end

  always_ff @(posedge clk_quarter or negedge rst_quarter_n) begin
    if (!rst_quarter_n) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + {2'd0, push} - {2'd0, pop};
    end
  end

  // report register
  logic report_clk;

  ulc_clock_gate u_report_gate (
    .clk         (clk_quarter),
    .enable      (pop),
    .test_enable (scan_en),
    .gclk        (report_clk)
  );

  always_ff @(posedge clk_quarter or negedge rst_quarter_n) begin
    if (!rst_quarter_n) begin
      rpt_valid <= 1'b0;
    end else if (pop) begin
      rpt_valid <= 1'b1;
    end else if (rpt_ready) begin
      rpt_valid <= 1'b0;
    end
  end

  always_ff @(posedge report_clk or negedge rst_quarter_n) begin
    if (!rst_quarter_n) begin
      rpt_data <= 46'd0;
    end else begin
      rpt_data <= {queue_out, 2'b00};
    end
  end

endmodule
