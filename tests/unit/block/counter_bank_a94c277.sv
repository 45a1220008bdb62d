// generated from rtl/counter_bank.sv of commit a94c277 by tests/unit/block/make_earlier.sh, do not edit
module counter_bank_a94c277 (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        half_phase,
  input  logic        quarter_phase,
  input  logic [3:0]  blk_drop,
  input  logic [3:0]  rpt_drop,
  input  logic [2:0]  late_blocks,
  input  logic        dropped_occasion,
  input  logic        count_request,
  input  logic [3:0]  count_select,
  output logic        count_ack,
  output logic [15:0] count_value
);

  localparam int COUNTERS = 10;

  logic [2:0]  step [COUNTERS];
  logic [16:0] sum [COUNTERS];
  logic [15:0] count [COUNTERS];
  logic        request_core;
  logic [15:0] selected;

  // Pulses from the divided domains last two or four core cycles and are
  // taken once, in the first core cycle of their own clock's cycle.
  always_comb begin
    for (int remote = 0; remote < 4; remote++) begin
      step[remote] = {2'b00, blk_drop[remote] & half_phase};
      step[remote + 4] = {2'b00, rpt_drop[remote] & quarter_phase};
    end
    step[8] = late_blocks;
    step[9] = {2'b00, dropped_occasion};
  end

  // saturating counters
  always_comb begin
    for (int index = 0; index < COUNTERS; index++) begin
      sum[index] = {1'b0, count[index]} + {14'd0, step[index]};
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int index = 0; index < COUNTERS; index++) begin
        count[index] <= 16'd0;
      end
    end else begin
      for (int index = 0; index < COUNTERS; index++) begin
        count[index] <= sum[index][16] ? 16'hFFFF : sum[index][15:0];
      end
    end
  end

  // read handshake
  ulc_sync_a94c277 u_request_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (count_request),
    .q     (request_core)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      count_ack <= 1'b0;
    end else begin
      count_ack <= request_core;
    end
  end

  // held while count_ack is high, so pclk reads it as stable data
  always_comb begin
    selected = 16'd0;
    for (int index = 0; index < COUNTERS; index++) begin
      if (count_select == 4'(index)) begin
        selected = count[index];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (request_core && !count_ack) begin
      count_value <= selected;
    end
  end

endmodule
