`timescale 1ns/1ps

module top_tb;

  localparam int LATENCY = 4096;
  localparam logic [15:0] KEEP = 16'd40;

  typedef struct {
    int          remote;
    int          start;
    logic [5:0]  tag;
    int          length;
    int          reference;
    logic [23:0] bin [170][2];
  } block_t;

  logic        clk_core = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic        div_sync = 1'b0;
  logic [23:0] west_bin0 [4];
  logic [23:0] west_bin1 [4];
  logic        west_valid [4];
  logic [5:0]  west_tag [4];
  wire  [23:0] east_bin0;
  wire  [23:0] east_bin1;
  wire         east_valid;
  wire  [5:0]  east_tag;
  wire  [47:0] rpt_data;
  wire         rpt_valid;
  logic        rpt_ready = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  logic [17:0] scan_in = '0;
  wire  [17:0] scan_out;

  int          errors = 0;
  int          core_edge = 0;
  int          half_cycle = 0;
  bit          running = 1'b0;
  block_t      blocks [$];
  int          east_edge [$];
  logic [47:0] east_data [$];
  logic [5:0]  east_tags [$];
  int          reports [4];

  huambo_ulc dut (
    .clk_core    (clk_core),
    .pclk        (pclk),
    .rst_n       (rst_n),
    .presetn     (presetn),
    .div_sync    (div_sync),
    .west0_bin0  (west_bin0[0]),
    .west0_bin1  (west_bin1[0]),
    .west0_valid (west_valid[0]),
    .west0_tag   (west_tag[0]),
    .west1_bin0  (west_bin0[1]),
    .west1_bin1  (west_bin1[1]),
    .west1_valid (west_valid[1]),
    .west1_tag   (west_tag[1]),
    .west2_bin0  (west_bin0[2]),
    .west2_bin1  (west_bin1[2]),
    .west2_valid (west_valid[2]),
    .west2_tag   (west_tag[2]),
    .west3_bin0  (west_bin0[3]),
    .west3_bin1  (west_bin1[3]),
    .west3_valid (west_valid[3]),
    .west3_tag   (west_tag[3]),
    .east_bin0   (east_bin0),
    .east_bin1   (east_bin1),
    .east_valid  (east_valid),
    .east_tag    (east_tag),
    .rpt_data    (rpt_data),
    .rpt_valid   (rpt_valid),
    .rpt_ready   (rpt_ready),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (3'b000),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #3.846 clk_core = !clk_core;
  always #10 pclk = !pclk;

  function automatic void fail(string text);
    errors++;
    if (errors < 30) $display("ERROR: core edge %0d: %s", core_edge, text);
  endfunction

  always @(posedge clk_core) begin
    core_edge++;
  end

  // control outputs are never unknown once out of reset and in phase
  always @(posedge clk_core) begin
    #1;
    if (running && $isunknown({east_valid, rpt_valid, apb_pready, apb_pslverr, scan_out})) begin
      fail("unknown control output");
    end
  end

  // east port and reports, seen after each divided clock edge
  always @(posedge dut.clk_half) begin
    #2;
    half_cycle++;
    if (running && east_valid) begin
      east_edge.push_back(core_edge);
      east_data.push_back({east_bin0, east_bin1});
      east_tags.push_back(east_tag);
    end
    if (running && !east_valid && (east_bin0 !== 24'd0 || east_bin1 !== 24'd0 || east_tag !== 6'd0)) begin
      fail("east port not zero while east_valid is low");
    end
  end

  always @(posedge dut.clk_quarter) begin
    if (running && rpt_valid && rpt_ready) begin
      reports[rpt_data[47:46]]++;
      if (rpt_data[45:40] < 6'd1 || rpt_data[45:40] > 6'd4) fail("report with a wrong tag");
    end
    #1;
    rpt_ready = $urandom() % 3 != 0;
  end

  // west ports: bins are driven after a clk_half edge and sampled on the
  // next, so T is two core edges after the drive of the last bin
  task automatic send_block(int index);
    int remote = blocks[index].remote;
    while (half_cycle < blocks[index].start) @(posedge dut.clk_half);
    for (int bin = 0; bin < blocks[index].length; bin++) begin
      #1;
      west_valid[remote] = 1'b1;
      west_tag[remote] = blocks[index].tag;
      west_bin0[remote] = blocks[index].bin[bin][0];
      west_bin1[remote] = blocks[index].bin[bin][1];
      if (bin == blocks[index].length - 1) blocks[index].reference = core_edge + 2;
      @(posedge dut.clk_half);
    end
    #1;
    west_valid[remote] = 1'b0;
  endtask

  task automatic add(int remote, int start, logic [5:0] tag, int length, int kind);
    block_t block;
    block.remote = remote;
    block.start = start;
    block.tag = tag;
    block.length = length;
    block.reference = -1;
    for (int bin = 0; bin < 170; bin++) begin
      for (int antenna = 0; antenna < 2; antenna++) begin
        block.bin[bin][antenna] = 24'($urandom());
        if (kind == 1) block.bin[bin][antenna] = {12'($signed(12'($urandom())) >>> 7), 12'($signed(12'($urandom())) >>> 7)};
      end
    end
    // bin 1 of antenna 0 decides the model's PRACH detection
    if (!tag[5]) block.bin[1][0][23] = kind == 2;
    blocks.push_back(block);
  endtask

  // one APB4 transfer
  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output logic error);
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = write ? 4'hF : 4'h0;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    @(negedge pclk);
    while (apb_pready !== 1'b1) @(negedge pclk);
    read_data = apb_prdata;
    error = apb_pslverr;
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] value);
    logic [31:0] read_data;
    logic        error;
    apb(1'b0, address, 32'd0, read_data, error);
    if (error || read_data !== value) fail($sformatf("read of 0x%03h: 0x%08h, expected 0x%08h", address, read_data, value));
  endtask

  function automatic logic [11:0] round_saturate(longint value);
    longint shifted;
    shifted = (value + 16384) >>> 15;
    if (shifted > 2047) return 12'd2047;
    if (shifted < -2048) return 12'h800;
    return 12'(shifted);
  endfunction

  // weights and combined bins of an occasion, from the formulas
  task automatic check_occasion(int first_block, int count, int occasion_start);
    longint weight_real [4][2];
    longint weight_imag [4][2];
    longint largest;
    longint root;
    longint scale;
    int     reference;
    int     length;
    bit     kept [4];
    int     member [4];
    for (int remote = 0; remote < 4; remote++) begin
      member[remote] = -1;
      kept[remote] = 1'b0;
    end
    reference = -1;
    for (int index = first_block; index < first_block + count; index++) begin
      block_t block = blocks[index];
      if (block.reference - blocks[first_block].reference <= 128) begin
        member[block.remote] = index;
        if (block.reference > reference) reference = block.reference;
      end
    end
    length = blocks[first_block].length;
    largest = 0;
    for (int remote = 0; remote < 4; remote++) begin
      if (member[remote] >= 0) begin
        block_t block = blocks[member[remote]];
        if (block.tag[5]) begin
          for (int antenna = 0; antenna < 2; antenna++) begin
            longint energy = 0;
            for (int bin = 0; bin < block.length; bin++) begin
              energy += $signed(block.bin[bin][antenna][23:12]) * $signed(block.bin[bin][antenna][23:12])
                + $signed(block.bin[bin][antenna][11:0]) * $signed(block.bin[bin][antenna][11:0]);
            end
            if ((energy >> 15 > 65535 ? 65535 : energy >> 15) >= KEEP) kept[remote] = 1'b1;
          end
        end else begin
          kept[remote] = !block.bin[1][0][23];
        end
        for (int antenna = 0; antenna < 2; antenna++) begin
          longint real_part = $signed(block.bin[0][antenna][23:12]);
          longint imag_part = $signed(block.bin[0][antenna][11:0]);
          if (kept[remote] && real_part * real_part + imag_part * imag_part > largest) largest = real_part * real_part + imag_part * imag_part;
        end
      end
    end
    root = 0;
    for (longint step = 1 << 20; step != 0; step >>= 1) begin
      if ((root + step) * (root + step) <= largest) root += step;
    end
    scale = root == 0 ? 0 : 2147418112 / root;
    for (int remote = 0; remote < 4; remote++) begin
      for (int antenna = 0; antenna < 2; antenna++) begin
        weight_real[remote][antenna] = 0;
        weight_imag[remote][antenna] = 0;
        if (kept[remote]) begin
          longint real_part = $signed(blocks[member[remote]].bin[0][antenna][23:12]);
          longint imag_part = $signed(blocks[member[remote]].bin[0][antenna][11:0]);
          weight_real[remote][antenna] = (real_part * scale) >>> 16;
          weight_imag[remote][antenna] = (-imag_part * scale) >>> 16;
        end
      end
    end
    $display("occasion of tag %0d: T at core edge %0d, kept %b%b%b%b, m %0d", blocks[first_block].tag, reference,
      kept[3], kept[2], kept[1], kept[0], root);

    for (int bin = 0; bin < length; bin++) begin
      logic [47:0] expected;
      int          position = occasion_start + bin;
      for (int antenna = 0; antenna < 2; antenna++) begin
        longint sum_real = 0;
        longint sum_imag = 0;
        for (int remote = 0; remote < 4; remote++) begin
          if (kept[remote]) begin
            longint bin_real = $signed(blocks[member[remote]].bin[bin][antenna][23:12]);
            longint bin_imag = $signed(blocks[member[remote]].bin[bin][antenna][11:0]);
            sum_real += bin_real * weight_real[remote][antenna] - bin_imag * weight_imag[remote][antenna];
            sum_imag += bin_real * weight_imag[remote][antenna] + bin_imag * weight_real[remote][antenna];
          end
        end
        expected[24 * (1 - antenna) +: 24] = {round_saturate(sum_real), round_saturate(sum_imag)};
      end
      if (position >= east_edge.size()) begin
        fail($sformatf("tag %0d: bin %0d never left the east port", blocks[first_block].tag, bin));
        break;
      end
      if (east_edge[position] != reference + LATENCY + 2 * bin) begin
        fail($sformatf("tag %0d bin %0d left at core edge %0d, %0d after T", blocks[first_block].tag, bin,
          east_edge[position], east_edge[position] - reference));
      end
      if (east_data[position] !== expected) fail($sformatf("tag %0d bin %0d: %h, expected %h", blocks[first_block].tag, bin, east_data[position], expected));
      if (east_tags[position] !== blocks[first_block].tag) fail("east_tag");
    end
  endtask

  // the number of the occasion that the top opened last, the same at every partition
  task automatic expect_opened(bit known, logic [4:0] number);
    logic       opened [4];
    logic [4:0] tag [4];
    opened = '{dut.u_remote0.cmb_opened, dut.u_remote1.cmb_opened, dut.u_remote2.cmb_opened, dut.u_remote3.cmb_opened};
    tag = '{dut.u_remote0.cmb_open_tag, dut.u_remote1.cmb_open_tag, dut.u_remote2.cmb_open_tag, dut.u_remote3.cmb_open_tag};
    for (int remote = 0; remote < 4; remote++) begin
      if (opened[remote] !== known) fail($sformatf("cmb_opened %b at remote %0d, expected %b", opened[remote], remote, known));
      if (known && tag[remote] !== number) fail($sformatf("cmb_open_tag %0d at remote %0d, expected %0d", tag[remote], remote, number));
    end
  endtask

  initial begin
    logic [31:0] read_data;
    logic        error;
    int          start;

    for (int remote = 0; remote < 4; remote++) begin
      west_valid[remote] = 1'b0;
      west_tag[remote] = '0;
      west_bin0[remote] = '0;
      west_bin1[remote] = '0;
    end

    // reset, sync, configuration
    // Registers start from random values, so the RTL's assertions are checked from the first
    // release of the divided domains on.
    $assertoff;
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    #60;
    rst_n = 1'b1;
    presetn = 1'b1;
    #30;
    @(negedge clk_core);
    div_sync = 1'b1;
    @(negedge clk_core);
    div_sync = 1'b0;
    @(posedge dut.rst_half_n);
    $asserton;
    running = 1'b1;
    apb(1'b1, 12'h020, 32'd100, read_data, error);
    apb(1'b1, 12'h024, {16'd0, KEEP}, read_data, error);
    apb(1'b1, 12'h028, 32'd1, read_data, error);
    #500;
    expect_opened(1'b0, 5'd0);

    // scan chains through the four partitions in order
    scan_in = 18'h2A5C3;
    #1;
    if (scan_out !== {2'b00, scan_in[11:0], scan_in[15:12]}) fail($sformatf("scan_out %h for scan_in %h", scan_out, scan_in));

    // occasions: PRACH over 60 clk_half cycles with remote 2 not detecting,
    // SRS with remote 3 too weak to keep, PRACH with remote 3 late
    start = half_cycle + 10;
    add(0, start, 6'd1, 139, 0);
    add(1, start + 10, 6'd1, 139, 0);
    add(2, start + 30, 6'd1, 139, 2);
    add(3, start + 60, 6'd1, 139, 0);
    add(0, start + 1200, 6'd33, 100, 0);
    add(1, start + 1202, 6'd33, 100, 0);
    add(2, start + 1204, 6'd33, 100, 0);
    add(3, start + 1206, 6'd33, 100, 1);
    add(1, start + 1700, 6'd63, 100, 0);
    add(0, start + 2400, 6'd2, 139, 0);
    add(1, start + 2400, 6'd2, 139, 0);
    add(2, start + 2400, 6'd2, 139, 0);
    add(3, start + 2470, 6'd2, 139, 0);
    for (int remote = 0; remote < 4; remote++) begin
      fork
        automatic int port = remote;
        for (int index = 0; index < blocks.size(); index++) begin
          if (blocks[index].remote == port) send_block(index);
        end
      join_none
    end
    wait fork;
    wait (core_edge > blocks[$].reference + 5000);

    // the block of tag 63 is dropped in its partition and opens nothing
    expect_opened(1'b1, 5'd2);
    check_occasion(0, 4, 0);
    check_occasion(4, 4, 139);
    check_occasion(9, 4, 239);
    if (east_edge.size() != 139 + 100 + 139) fail($sformatf("%0d bins left the east port", east_edge.size()));
    for (int remote = 0; remote < 4; remote++) begin
      if (reports[remote] != 10) fail($sformatf("%0d reports of remote %0d", reports[remote], remote));
    end

    // counters
    expect_read(12'h044, 32'd1);
    for (int remote = 0; remote < 4; remote++) expect_read(12'h050 + 12'(4 * remote), 32'd1);
    expect_read(12'h060, 32'd1);
    expect_read(12'h064, 32'd0);

    // rst_n in the middle of a readout: the east port and the reports
    // stop at once, the occasion is lost, and after a new div_sync the
    // next occasion is combined on time
    start = half_cycle + 10;
    add(0, start, 6'd3, 139, 0);
    add(1, start, 6'd3, 139, 0);
    add(2, start, 6'd3, 139, 0);
    add(3, start, 6'd3, 139, 0);
    for (int index = blocks.size() - 4; index < blocks.size(); index++) begin
      automatic int block = index;
      fork
        send_block(block);
      join_none
    end
    wait fork;
    wait (east_valid === 1'b1);
    expect_opened(1'b1, 5'd3);
    repeat (20) @(posedge clk_core);
    #1;
    rst_n = 1'b0;
    #1;
    if (east_valid !== 1'b0 || rpt_valid !== 1'b0) fail("east_valid or rpt_valid not low at once in rst_n");
    #100;
    expect_read(12'h004, 32'h2);
    rst_n = 1'b1;
    #300;
    if (dut.rst_half_n !== 1'b0) fail("divided domains left reset without a new div_sync");
    expect_read(12'h060, 32'd0);
    running = 1'b0;
    @(negedge clk_core);
    div_sync = 1'b1;
    @(negedge clk_core);
    div_sync = 1'b0;
    @(posedge dut.rst_half_n);
    $asserton;
    running = 1'b1;
    expect_opened(1'b0, 5'd0);
    start = east_edge.size();
    add(0, half_cycle + 10, 6'd4, 139, 0);
    add(1, half_cycle + 12, 6'd4, 139, 2);
    add(2, half_cycle + 14, 6'd4, 139, 0);
    add(3, half_cycle + 16, 6'd4, 139, 0);
    for (int index = blocks.size() - 4; index < blocks.size(); index++) begin
      automatic int block = index;
      fork
        send_block(block);
      join_none
    end
    wait fork;
    wait (core_edge > blocks[$].reference + 4500);
    expect_opened(1'b1, 5'd4);
    check_occasion(blocks.size() - 4, 4, start);
    if (east_edge.size() != start + 139) fail($sformatf("%0d bins after the reset, expected 139", east_edge.size() - start));

    if (errors == 0) begin
      $display("PASS top_tb");
      $finish;
    end else begin
      $fatal(1, "FAIL top_tb: %0d errors", errors);
    end
  end

endmodule
