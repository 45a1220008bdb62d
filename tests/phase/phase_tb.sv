`timescale 1ns/1ps

module phase_tb;

  localparam real PERIOD_NS = 7.692;
  localparam int  FIRST_SYNC = 10;
  localparam int  SECOND_SYNC = 302;
  localparam int  SHIFT_SYNC = 5101;
  localparam int  RESET_RELEASE = 40;
  localparam int  FIRST_BIN = 400;
  localparam int  BINS = 139;
  localparam int  LAST_EDGE = 5200;
  localparam int  PATH_LIMIT = 11;
  localparam int  PATH_TABLE = 9;

  logic        clk_core = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        div_sync = 1'b0;
  logic [23:0] west_bin0 = '0;
  logic [23:0] west_bin1 = '0;
  logic        west_valid = 1'b0;
  logic [5:0]  west_tag = '0;
  wire  [23:0] east_bin0;
  wire  [23:0] east_bin1;
  wire         east_valid;
  wire  [5:0]  east_tag;
  wire  [47:0] rpt_data;
  wire         rpt_valid;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire  [17:0] scan_out;

  // the same block on every west port
  huambo_ulc dut (
    .clk_core    (clk_core),
    .pclk        (pclk),
    .rst_n       (rst_n),
    .presetn     (presetn),
    .div_sync    (div_sync),
    .west0_bin0  (west_bin0),
    .west0_bin1  (west_bin1),
    .west0_valid (west_valid),
    .west0_tag   (west_tag),
    .west1_bin0  (west_bin0),
    .west1_bin1  (west_bin1),
    .west1_valid (west_valid),
    .west1_tag   (west_tag),
    .west2_bin0  (west_bin0),
    .west2_bin1  (west_bin1),
    .west2_valid (west_valid),
    .west2_tag   (west_tag),
    .west3_bin0  (west_bin0),
    .west3_bin1  (west_bin1),
    .west3_valid (west_valid),
    .west3_tag   (west_tag),
    .east_bin0   (east_bin0),
    .east_bin1   (east_bin1),
    .east_valid  (east_valid),
    .east_tag    (east_tag),
    .rpt_data    (rpt_data),
    .rpt_valid   (rpt_valid),
    .rpt_ready   (1'b1),
    .apb_paddr   (12'h000),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_pwdata  (32'h0),
    .apb_pstrb   (4'h0),
    .apb_pprot   (3'b000),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (18'd0),
    .scan_out    (scan_out)
  );

  int  edge_count = -1;
  int  sync_edges [3] = '{FIRST_SYNC, SECOND_SYNC, SHIFT_SYNC};

  int  clock_faults [3] = '{0, 0, 0};
  int  shown = 0;
  int  off_edge = 0;

  logic half_level [4];
  logic quarter_level [4];

  int  read_first [4][2];
  int  read_count [4][2];
  int  read_gaps [4][2];
  int  read_last [4][2];
  int  read_port_rise [4][2][2];
  bit  read_port_pending [4][2][2];
  logic [8:0] read_address [4][2][2];
  bit  combine_valid [4];
  logic [8:0] combine_address [4];

  int  east_first = -1;
  int  east_count = 0;
  int  east_breaks = 0;
  bit  east_was_valid = 1'b0;

  initial
    for (int r = 0; r < 4; r++) begin
      half_level[r] = 1'b0;
      quarter_level[r] = 1'b0;
      combine_valid[r] = 1'b0;
      combine_address[r] = '0;
      for (int a = 0; a < 2; a++) begin
        read_first[r][a] = -1;
        read_count[r][a] = 0;
        read_gaps[r][a] = 0;
        read_last[r][a] = -1;
        for (int p = 0; p < 2; p++) begin
          read_port_rise[r][a][p] = -1;
          read_port_pending[r][a][p] = 1'b0;
          read_address[r][a][p] = '0;
        end
      end
    end

  always @(posedge clk_core) edge_count++;

  // clk_core edge index of a time, or -1 off the edges
  function automatic int edge_of(realtime moment);
    int  index = int'($floor(moment / PERIOD_NS));
    real error = moment - (real'(index) + 0.5) * PERIOD_NS;
    return (error < 0.001 && error > -0.001) ? index : -1;
  endfunction

  // divided clocks at every partition's ports
  function automatic void clock_moved(int remote, string name);
    if (edge_of($realtime) < 0 && $realtime > (FIRST_SYNC + 4) * PERIOD_NS) begin
      off_edge++;
      if (off_edge <= 5) $display("FAIL %s of u_remote%0d moved at %0.3f ns, off the clk_core edges", name, remote, $realtime);
    end
  endfunction

  `define WATCH_CLOCKS(r) \
    always @(dut.u_remote``r``.clk_half) clock_moved(r, "clk_half"); \
    always @(dut.u_remote``r``.clk_quarter) clock_moved(r, "clk_quarter");

  `WATCH_CLOCKS(0)
  `WATCH_CLOCKS(1)
  `WATCH_CLOCKS(2)
  `WATCH_CLOCKS(3)

  function automatic void sample_clocks();
    half_level[0] = dut.u_remote0.clk_half;
    half_level[1] = dut.u_remote1.clk_half;
    half_level[2] = dut.u_remote2.clk_half;
    half_level[3] = dut.u_remote3.clk_half;
    quarter_level[0] = dut.u_remote0.clk_quarter;
    quarter_level[1] = dut.u_remote1.clk_quarter;
    quarter_level[2] = dut.u_remote2.clk_quarter;
    quarter_level[3] = dut.u_remote3.clk_quarter;
  endfunction

  // rise of each divided clock from the SYNC edges alone
  function automatic bit rises(int edge_index, int ratio);
    int last = -1;
    int offset;
    bit in_phase;
    for (int i = 0; i < 3; i++)
      if (sync_edges[i] < edge_index) last = i;
    if (last < 0) return 1'b0;
    offset = edge_index - sync_edges[last];
    in_phase = last > 0 && (sync_edges[last] - sync_edges[last - 1]) % 4 == 0;
    if (offset < 4 && !in_phase) return 1'b0;
    return offset % ratio == 0;
  endfunction

  function automatic int stage(int edge_index);
    if (edge_index < SECOND_SYNC) return 0;
    if (edge_index < SHIFT_SYNC) return 1;
    return 2;
  endfunction

  function automatic void check_clocks(int edge_index);
    logic half_expected = rises(edge_index, 2);
    logic quarter_expected = rises(edge_index, 4) || rises(edge_index - 1, 4);
    for (int r = 0; r < 4; r++)
      if (half_level[r] !== half_expected || quarter_level[r] !== quarter_expected) begin
        clock_faults[stage(edge_index)]++;
        shown++;
        if (shown <= 8)
          $display("FAIL after clk_core edge %0d: u_remote%0d has clk_half %b and clk_quarter %b, expected %b and %b",
                   edge_index, r, half_level[r], quarter_level[r], half_expected, quarter_expected);
      end
  endfunction

  // a combine read is a read enable on the memory's clk_core port, at the address that the partition's
  // cmb_rd_addr holds in the same cycle
  function automatic void note_read(int remote, int antenna, int edge_index);
    bit seen = 1'b0;
    for (int port = 0; port < 2; port++)
      if (read_port_pending[remote][antenna][port] && read_port_rise[remote][antenna][port] == edge_index
          && combine_valid[remote] && read_address[remote][antenna][port] === combine_address[remote])
        seen = 1'b1;
    if (!seen) return;
    if (read_count[remote][antenna] == 0) read_first[remote][antenna] = edge_index;
    else if (edge_index != read_last[remote][antenna] + 2) read_gaps[remote][antenna]++;
    read_last[remote][antenna] = edge_index;
    read_count[remote][antenna]++;
  endfunction

  `define WATCH_PORT(r, a, p, P) \
    always @(posedge dut.u_remote``r``.u_bins``a``.u_macro.P``_CLK) \
      read_port_rise[r][a][p] = edge_of($realtime); \
    always @(negedge clk_core) begin \
      read_port_pending[r][a][p] = dut.u_remote``r``.u_bins``a``.u_macro.P``_MEN === 1'b1 \
        && dut.u_remote``r``.u_bins``a``.u_macro.P``_REN === 1'b1 && dut.u_remote``r``.u_bins``a``.u_macro.P``_WEN === 1'b0; \
      read_address[r][a][p] = dut.u_remote``r``.u_bins``a``.u_macro.P``_ADDR; \
    end

  `define WATCH_MEMORIES(r) \
    `WATCH_PORT(r, 0, 0, A) \
    `WATCH_PORT(r, 0, 1, B) \
    `WATCH_PORT(r, 1, 0, A) \
    `WATCH_PORT(r, 1, 1, B) \
    always @(negedge clk_core) begin \
      combine_valid[r] = dut.u_remote``r``.cmb_rd_valid === 1'b1; \
      combine_address[r] = dut.u_remote``r``.cmb_rd_addr; \
    end \
    always @(posedge clk_core) begin \
      #1.0; \
      note_read(r, 0, edge_count); \
      note_read(r, 1, edge_count); \
    end

  `WATCH_MEMORIES(0)
  `WATCH_MEMORIES(1)
  `WATCH_MEMORIES(2)
  `WATCH_MEMORIES(3)

  // east register
  always @(posedge clk_core) begin
    #1.0;
    if (east_valid === 1'b1) begin
      if (east_first < 0) east_first = edge_count;
      else if (!east_was_valid) east_breaks++;
      east_count++;
    end
    east_was_valid = east_valid === 1'b1;
  end

  // a strong preamble of root 1, so that every remote is kept
  function automatic logic [23:0] preamble(int n);
    real angle = 2.0 * 3.14159265358979 * real'((n * (n + 1) / 2) % 139) / 139.0;
    int  in_phase = int'($floor(1000.0 * $cos(angle) + 0.5));
    int  quadrature = int'($floor(-1000.0 * $sin(angle) + 0.5));
    return {in_phase[11:0], quadrature[11:0]};
  endfunction

  // stimulus, 1 ns after clk_core edges
  initial begin
    fork
      forever #(PERIOD_NS / 2.0) clk_core = ~clk_core;
      forever #10.0 pclk = ~pclk;
    join_none
    #50.0;
    presetn = 1'b1;

    while (edge_count < LAST_EDGE) begin
      int next_bin;
      @(posedge clk_core);
      #1.0;
      div_sync = edge_count + 1 == FIRST_SYNC || edge_count + 1 == SECOND_SYNC || edge_count + 1 == SHIFT_SYNC;
      if (edge_count == RESET_RELEASE) rst_n = 1'b1;

      next_bin = (edge_count + 2 - FIRST_BIN) / 2;
      if (edge_count + 2 >= FIRST_BIN && (edge_count + 2 - FIRST_BIN) % 2 == 0) begin
        west_valid = next_bin < BINS;
        west_bin0 = (next_bin < BINS) ? preamble(next_bin) : 24'd0;
        west_bin1 = (next_bin < BINS) ? preamble(next_bin) : 24'd0;
        west_tag = 6'd0;
      end

      if (edge_count >= FIRST_SYNC + 4) begin
        sample_clocks();
        check_clocks(edge_count);
      end
    end
    report();
  end

  function automatic void report();
    int failures = off_edge + clock_faults[0] + clock_faults[1] + clock_faults[2];

    if (off_edge == 0 && clock_faults[0] == 0)
      $display("PASS clk_half and clk_quarter of u_remote0 to u_remote3 rise together on clk_core edge %0d and every fourth edge after div_sync at edge %0d",
               FIRST_SYNC + 4, FIRST_SYNC);
    else
      $display("FAIL divided clocks after the first div_sync: %0d mismatches, %0d transitions off a clk_core edge",
               clock_faults[0], off_edge);
    if (clock_faults[1] == 0)
      $display("PASS a second div_sync in phase at edge %0d changes no divided clock edge up to edge %0d", SECOND_SYNC, SHIFT_SYNC);
    else
      $display("FAIL the second div_sync in phase at edge %0d: %0d mismatches", SECOND_SYNC, clock_faults[1]);
    if (clock_faults[2] == 0)
      $display("PASS a div_sync out of phase at edge %0d stretches the low phase, and both clocks rise again at edge %0d",
               SHIFT_SYNC, SHIFT_SYNC + 4);
    else
      $display("FAIL the div_sync out of phase at edge %0d: %0d mismatches", SHIFT_SYNC, clock_faults[2]);

    if (east_first < 0 || east_count != 2 * BINS || east_breaks != 0) begin
      failures++;
      $display("FAIL east_valid was high for %0d clk_core cycles in %0d runs, expected one occasion of %0d bins",
               east_count, east_breaks + (east_first >= 0 ? 1 : 0), BINS);
    end
    for (int r = 0; r < 4; r++)
      for (int a = 0; a < 2; a++) begin
        int path = east_first - read_first[r][a];
        if (read_count[r][a] != BINS || read_gaps[r][a] != 0 || east_first < 0) begin
          failures++;
          $display("FAIL u_remote%0d.u_bins%0d: %0d combine reads, %0d out of step, expected %0d every second edge",
                   r, a, read_count[r][a], read_gaps[r][a], BINS);
        end else if (path > PATH_LIMIT) begin
          failures++;
          $display("FAIL bin path of u_remote%0d.u_bins%0d: read at edge %0d, east register at edge %0d, %0d clk_core cycles (at most %0d)",
                   r, a, read_first[r][a], east_first, path, PATH_LIMIT);
        end else begin
          $display("PASS bin path of u_remote%0d.u_bins%0d: read at edge %0d, east register at edge %0d, %0d clk_core cycles (at most %0d, table %0d)",
                   r, a, read_first[r][a], east_first, path, PATH_LIMIT, PATH_TABLE);
        end
      end

    if (failures == 0) $display("PHASE PASS");
    else $display("PHASE FAIL");
    $finish;
  endfunction

endmodule
