`timescale 1ns/1ps

module config_tb;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] ROOTS_LO = 12'h010;
  localparam logic [11:0] ROOTS_HI = 12'h014;
  localparam logic [11:0] WINDOW = 12'h018;
  localparam logic [11:0] THRESHOLD = 12'h01C;
  localparam logic [11:0] SRS_LENGTH = 12'h020;
  localparam logic [11:0] SRS_KEEP = 12'h024;
  localparam logic [11:0] COMMIT = 12'h028;
  localparam logic [11:0] DROP_BLOCKS0 = 12'h040;
  localparam logic [11:0] DROP_REPORTS0 = 12'h050;
  localparam logic [11:0] LATE_BLOCKS = 12'h060;
  localparam logic [11:0] DROP_OCCASIONS = 12'h064;
  localparam int EITHER = 2;

  typedef struct packed {
    logic [63:0] roots;
    logic [4:0]  window;
    logic [15:0] threshold;
    logic [7:0]  srs_length;
    logic [15:0] srs_keep;
    logic [4:0]  first_tag;
  } config_t;

  localparam config_t DEFAULTS = '{64'h0807060504030201, 5'h1F, 16'h1000, 8'hAA, 16'h0100, 5'd0};

  logic        clk_core = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        div_sync = 1'b0;
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [3:0]  pstrb = '0;
  logic [3:0]  blk_drop = '0;
  logic [3:0]  rpt_drop = '0;
  logic [2:0]  late_blocks = '0;
  logic        dropped_occasion = 1'b0;

  wire         clk_half;
  wire         clk_quarter;
  wire         rst_core_n;
  wire         rst_half_n;
  wire         rst_quarter_n;
  wire         rst_pclk_n;
  wire         datapath_ready_pclk;
  wire         half_phase;
  wire         quarter_phase;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
  wire  [63:0] roots;
  wire  [4:0]  window;
  wire  [15:0] threshold;
  wire  [7:0]  srs_length;
  wire  [15:0] srs_keep;
  wire         commit_start;
  wire  [4:0]  commit_first_tag;
  wire         commit_busy;
  wire         config_loaded;
  wire         count_request;
  wire  [3:0]  count_select;
  wire         count_ack;
  wire  [15:0] count_value;
  wire         cfg_valid;
  wire         cfg_seq;
  wire  [4:0]  cfg_first_tag;
  wire  [63:0] cfg_roots;
  wire  [4:0]  cfg_win_len;
  wire  [15:0] cfg_thr_scale;
  wire  [7:0]  cfg_srs_len;
  wire  [15:0] cfg_srs_keep;

  int          errors = 0;
  int          checks = 0;
  int          longest_count_read = 0;

  crg u_crg (
    .clk_core            (clk_core),
    .pclk                (pclk),
    .rst_n               (rst_n),
    .presetn             (presetn),
    .div_sync            (div_sync),
    .test_mode           (1'b0),
    .clk_half            (clk_half),
    .clk_quarter         (clk_quarter),
    .rst_core_n          (rst_core_n),
    .rst_half_n          (rst_half_n),
    .rst_quarter_n       (rst_quarter_n),
    .rst_pclk_n          (rst_pclk_n),
    .datapath_ready_pclk (datapath_ready_pclk),
    .half_phase          (half_phase),
    .quarter_phase       (quarter_phase)
  );

  apb_regs u_apb_regs (
    .pclk             (pclk),
    .rst_pclk_n       (rst_pclk_n),
    .datapath_ready   (datapath_ready_pclk),
    .apb_paddr        (paddr),
    .apb_psel         (psel),
    .apb_penable      (penable),
    .apb_pwrite       (pwrite),
    .apb_pwdata       (pwdata),
    .apb_pstrb        (pstrb),
    .apb_prdata       (prdata),
    .apb_pready       (pready),
    .apb_pslverr      (pslverr),
    .roots            (roots),
    .window           (window),
    .threshold        (threshold),
    .srs_length       (srs_length),
    .srs_keep         (srs_keep),
    .commit_start     (commit_start),
    .commit_first_tag (commit_first_tag),
    .commit_busy      (commit_busy),
    .config_loaded    (config_loaded),
    .count_request    (count_request),
    .count_select     (count_select),
    .count_ack        (count_ack),
    .count_value      (count_value)
  );

  cfg_cdc u_cfg_cdc (
    .scan_en             (1'b0),
    .pclk                (pclk),
    .rst_pclk_n          (rst_pclk_n),
    .datapath_ready_pclk (datapath_ready_pclk),
    .commit_start        (commit_start),
    .commit_first_tag    (commit_first_tag),
    .roots               (roots),
    .window              (window),
    .threshold           (threshold),
    .srs_length          (srs_length),
    .srs_keep            (srs_keep),
    .commit_busy         (commit_busy),
    .config_loaded       (config_loaded),
    .clk_core            (clk_core),
    .rst_core_n          (rst_core_n),
    .cfg_valid           (cfg_valid),
    .cfg_seq             (cfg_seq),
    .cfg_first_tag       (cfg_first_tag),
    .cfg_roots           (cfg_roots),
    .cfg_win_len         (cfg_win_len),
    .cfg_thr_scale       (cfg_thr_scale),
    .cfg_srs_len         (cfg_srs_len),
    .cfg_srs_keep        (cfg_srs_keep),
    .load_room           (1'b1)
  );

  counter_bank u_counter_bank (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .half_phase       (half_phase),
    .quarter_phase    (quarter_phase),
    .blk_drop         (blk_drop),
    .rpt_drop         (rpt_drop),
    .late_blocks      (late_blocks),
    .dropped_occasion (dropped_occasion),
    .count_request    (count_request),
    .count_select     (count_select),
    .count_ack        (count_ack),
    .count_value      (count_value)
  );

  always #3.846 clk_core = !clk_core;
  always #10 pclk = !pclk;

  function automatic void fail(string text);
    errors++;
    $display("ERROR: %0t: %s", $time, text);
  endfunction

  function automatic config_t core_copy();
    return '{cfg_roots, cfg_win_len, cfg_thr_scale, cfg_srs_len, cfg_srs_keep, cfg_first_tag};
  endfunction

  // APB effects
  // A register write, a commit or a counter request may only follow a pclk
  // edge that ends an access phase, and a write or commit only one that also
  // completes it. Values before the edge are read ahead of the DUT's updates.
  logic [108:0] registers_before;
  logic         access_before;
  logic         complete_before;
  logic         request_before;
  int           register_changes = 0;

  always @(posedge pclk) begin
    registers_before = {roots, window, threshold, srs_length, srs_keep};
    access_before = psel && penable;
    complete_before = psel && penable && pready;
    request_before = count_request;
    if (commit_start === 1'b1 && !complete_before) fail("commit taken outside the completion of an access");
    #0.5;
    if (rst_pclk_n === 1'b1 && {roots, window, threshold, srs_length, srs_keep} !== registers_before) begin
      register_changes++;
      if (!complete_before) fail("registers changed on an edge that completes no access");
    end
    if (rst_pclk_n === 1'b1 && count_request === 1'b1 && request_before === 1'b0 && !access_before) begin
      fail("counter request raised outside an access phase");
    end
  end

  // one APB4 transfer; the wait count is the number of access cycles with
  // pready low
  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                     output logic [31:0] read_data, output logic error, output int waits);
    @(posedge pclk);
    #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    pstrb = write ? strobe : 4'd0;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    waits = 0;
    forever begin
      @(negedge pclk);
      if (pready === 1'b1) break;
      waits++;
      if (waits > 1000) begin
        fail($sformatf("access to 0x%03h never completes", address));
        break;
      end
    end
    read_data = prdata;
    error = pslverr;
    @(posedge pclk);
    #1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic write_check(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input logic expect_error);
    logic [31:0] read_data;
    logic        error;
    int          waits;
    apb(1'b1, address, data, strobe, read_data, error, waits);
    checks++;
    if (error !== expect_error) fail($sformatf("write 0x%08h to 0x%03h strobe %b: pslverr %b", data, address, strobe, error));
    if (waits != 0 && address != COMMIT) fail($sformatf("write to 0x%03h took %0d wait states", address, waits));
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] expect_data, input int expect_error);
    logic [31:0] read_data;
    logic        error;
    int          waits;
    apb(1'b0, address, 32'd0, 4'd0, read_data, error, waits);
    checks++;
    if (expect_error != EITHER && error != expect_error) fail($sformatf("read of 0x%03h: pslverr %b, %0d waits, datapath ready %b", address, error, waits, datapath_ready_pclk));
    if (!error && read_data !== expect_data) fail($sformatf("read of 0x%03h: 0x%08h, expected 0x%08h", address, read_data, expect_data));
    if (address < 12'h040 && waits != 0) fail($sformatf("read of 0x%03h took %0d wait states", address, waits));
    if (address >= 12'h040 && !error && waits > longest_count_read) longest_count_read = waits;
    if (address >= 12'h040 && waits > 12) fail($sformatf("counter read of 0x%03h took %0d wait states", address, waits));
  endtask

  task automatic stage(config_t value);
    write_check(ROOTS_LO, value.roots[31:0], 4'hF, 1'b0);
    write_check(ROOTS_HI, value.roots[63:32], 4'hF, 1'b0);
    write_check(WINDOW, {27'd0, value.window}, 4'hF, 1'b0);
    write_check(THRESHOLD, {16'd0, value.threshold}, 4'hF, 1'b0);
    write_check(SRS_LENGTH, {24'd0, value.srs_length}, 4'hF, 1'b0);
    write_check(SRS_KEEP, {16'd0, value.srs_keep}, 4'hF, 1'b0);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  function automatic config_t random_config(int seed);
    config_t value;
    for (int lane = 0; lane < 8; lane++) begin
      value.roots[8*lane +: 8] = 8'(1 + (seed * 37 + lane * 11) % 138);
    end
    value.window = 5'(seed * 7 + 3);
    value.threshold = 16'(seed * 4099 + 17);
    value.srs_length = 8'(1 + (seed * 53) % 170);
    value.srs_keep = 16'(seed * 977 + 5);
    value.first_tag = 5'(seed * 3 + 1);
    return value;
  endfunction

  task automatic commit(config_t value);
    write_check(COMMIT, {27'd0, value.first_tag}, 4'hF, 1'b0);
  endtask

  // counter stimulus, one pulse in its own clock
  task automatic pulse_half(int remote);
    @(posedge clk_half);
    #1;
    blk_drop[remote] = 1'b1;
    @(posedge clk_half);
    #1;
    blk_drop[remote] = 1'b0;
  endtask

  task automatic pulse_quarter(int remote);
    @(posedge clk_quarter);
    #1;
    rpt_drop[remote] = 1'b1;
    @(posedge clk_quarter);
    #1;
    rpt_drop[remote] = 1'b0;
  endtask

  initial begin
    config_t     config_one;
    config_t     config_two;
    config_t     old_copy;
    config_t     new_copy;
    logic [31:0] read_data;
    logic        error;
    int          waits;
    bit          seq_before;
    int          loaded_count;
    int          lost_count;

    // power-up, sync, release
    #50;
    rst_n = 1'b1;
    presetn = 1'b1;
    #40;
    @(negedge clk_core);
    div_sync = 1'b1;
    @(negedge clk_core);
    div_sync = 1'b0;
    #400;
    if (cfg_valid !== 1'b1) fail("no configuration loaded after the first release");
    if (core_copy() !== DEFAULTS) fail("defaults not loaded after the first release");

    // reset values and identification
    read_check(ID, 32'h554C4301, 1'b0);
    read_check(STATUS, 32'h4, 1'b0);
    read_check(ROOTS_LO, 32'h04030201, 1'b0);
    read_check(ROOTS_HI, 32'h08070605, 1'b0);
    read_check(WINDOW, 32'h1F, 1'b0);
    read_check(THRESHOLD, 32'h1000, 1'b0);
    read_check(SRS_LENGTH, 32'hAA, 1'b0);
    read_check(SRS_KEEP, 32'h100, 1'b0);
    read_check(COMMIT, 32'h0, 1'b0);

    // byte lanes
    write_check(ROOTS_LO, 32'h0A0B0C0D, 4'b0101, 1'b0);
    read_check(ROOTS_LO, 32'h040B020D, 1'b0);
    write_check(ROOTS_HI, 32'h20212223, 4'b1000, 1'b0);
    read_check(ROOTS_HI, 32'h20070605, 1'b0);
    write_check(THRESHOLD, 32'hFFFF1234, 4'b0010, 1'b0);
    read_check(THRESHOLD, 32'h1200, 1'b0);
    write_check(SRS_KEEP, 32'h00005678, 4'b0001, 1'b0);
    read_check(SRS_KEEP, 32'h178, 1'b0);
    write_check(WINDOW, 32'hFFFFFFE5, 4'b1110, 1'b0);
    read_check(WINDOW, 32'h1F, 1'b0);
    write_check(WINDOW, 32'hFFFFFFE5, 4'b0001, 1'b0);
    read_check(WINDOW, 32'h05, 1'b0);

    // refused values change no byte
    write_check(ROOTS_LO, 32'h0100008A, 4'b1111, 1'b1);
    read_check(ROOTS_LO, 32'h040B020D, 1'b0);
    write_check(ROOTS_LO, 32'h8B8A0101, 4'b1111, 1'b1);
    read_check(ROOTS_LO, 32'h040B020D, 1'b0);
    write_check(ROOTS_LO, 32'h8B8A0101, 4'b0111, 1'b0);
    read_check(ROOTS_LO, 32'h048A0101, 1'b0);
    write_check(ROOTS_HI, 32'h00FFFFFF, 4'b1000, 1'b1);
    read_check(ROOTS_HI, 32'h20070605, 1'b0);
    write_check(SRS_LENGTH, 32'h00000000, 4'b0001, 1'b1);
    write_check(SRS_LENGTH, 32'h000000AB, 4'b0001, 1'b1);
    read_check(SRS_LENGTH, 32'hAA, 1'b0);
    write_check(SRS_LENGTH, 32'h00000001, 4'b0001, 1'b0);
    read_check(SRS_LENGTH, 32'h01, 1'b0);
    write_check(SRS_LENGTH, 32'h00000000, 4'b0010, 1'b0);
    read_check(SRS_LENGTH, 32'h01, 1'b0);
    write_check(SRS_LENGTH, 32'h000000AA, 4'b0001, 1'b0);

    // read-only, write-only and unlisted addresses
    write_check(ID, 32'h0, 4'hF, 1'b1);
    write_check(STATUS, 32'hFFFFFFFF, 4'hF, 1'b1);
    write_check(DROP_BLOCKS0, 32'h0, 4'hF, 1'b1);
    write_check(LATE_BLOCKS, 32'h0, 4'hF, 1'b1);
    read_check(ID, 32'h554C4301, 1'b0);
    read_check(12'h008, 32'h0, 1'b1);
    write_check(12'h008, 32'h0, 4'hF, 1'b1);
    read_check(12'h011, 32'h0, 1'b1);
    write_check(12'h012, 32'h0, 4'hF, 1'b1);
    read_check(12'h068, 32'h0, 1'b1);
    read_check(12'hFFC, 32'h0, 1'b1);

    // a commit loads all six registers and the first occasion
    config_one = random_config(1);
    stage(config_one);
    seq_before = cfg_seq;
    commit(config_one);
    read_data = 0;
    apb(1'b0, STATUS, 32'd0, 4'd0, read_data, error, waits);
    if (read_data[0] !== 1'b1) fail("STATUS does not show the pending commit");
    #600;
    if (core_copy() !== config_one) fail("commit not loaded");
    if (cfg_seq === seq_before) fail("cfg_seq did not toggle");
    read_check(STATUS, 32'h4, 1'b0);

    // a second commit while one is pending is held until that one loads,
    // and a register write during the pending commit is not in it
    config_two = random_config(2);
    stage(config_two);
    seq_before = cfg_seq;
    commit(config_two);
    write_check(THRESHOLD, 32'h0000BEEF, 4'hF, 1'b0);
    apb(1'b1, COMMIT, 32'd9, 4'hF, read_data, error, waits);
    if (error) fail("held commit completed with pslverr");
    if (waits == 0) fail("commit during a pending commit was not held");
    #600;
    new_copy = config_two;
    new_copy.threshold = 16'hBEEF;
    new_copy.first_tag = 5'd9;
    if (core_copy() !== new_copy) fail("second pending commit not loaded with its own values");
    if (cfg_seq !== seq_before) fail("two commits did not toggle cfg_seq twice");

    // counters: pulses of each clock, late blocks by several at once
    for (int remote = 0; remote < 4; remote++) begin
      repeat (remote + 1) pulse_half(remote);
      repeat (remote + 2) pulse_quarter(remote);
    end
    @(negedge clk_core);
    late_blocks = 3'd3;
    @(negedge clk_core);
    late_blocks = 3'd1;
    @(negedge clk_core);
    late_blocks = 3'd0;
    dropped_occasion = 1'b1;
    @(negedge clk_core);
    dropped_occasion = 1'b0;
    for (int remote = 0; remote < 4; remote++) begin
      read_check(DROP_BLOCKS0 + 12'(4 * remote), remote + 1, 1'b0);
      read_check(DROP_REPORTS0 + 12'(4 * remote), remote + 2, 1'b0);
    end
    read_check(LATE_BLOCKS, 4, 1'b0);
    read_check(DROP_OCCASIONS, 1, 1'b0);

    // saturation
    @(negedge clk_core);
    late_blocks = 3'd4;
    repeat (16400) @(negedge clk_core);
    late_blocks = 3'd0;
    read_check(LATE_BLOCKS, 32'hFFFF, 1'b0);

    // rst_n alone: commits and counter reads refused, registers kept,
    // counters cleared, the held commit loaded again
    old_copy = core_copy();
    @(negedge clk_core);
    rst_n = 1'b0;
    #1;
    if (cfg_valid !== 1'b0) fail("cfg_valid not cleared by rst_n");
    if (core_copy() !== DEFAULTS) fail("core copy not at its defaults in reset");
    #100;
    read_check(STATUS, 32'h2, 1'b0);
    read_check(LATE_BLOCKS, 32'h0, 1'b1);
    write_check(COMMIT, 32'd4, 4'hF, 1'b1);
    read_check(THRESHOLD, 32'hBEEF, 1'b0);
    rst_n = 1'b1;
    read_check(DROP_OCCASIONS, 32'h0, EITHER);
    #600;
    if (cfg_valid !== 1'b1) fail("no configuration after the release of rst_n");
    if (core_copy() !== old_copy) fail("held commit not loaded again after rst_n");
    read_check(LATE_BLOCKS, 32'h0, 1'b0);
    read_check(DROP_OCCASIONS, 32'h0, 1'b0);
    read_check(STATUS, 32'h4, 1'b0);

    // a counter read cut by rst_n completes with pslverr or normally
    fork
      begin
        apb(1'b0, LATE_BLOCKS, 32'd0, 4'd0, read_data, error, waits);
        if (!error && read_data !== 0) fail("counter read cut by rst_n returned a wrong value");
      end
      begin
        #45;
        rst_n = 1'b0;
        #60;
        rst_n = 1'b1;
      end
    join
    #600;

    // presetn alone: registers to defaults, datapath keeps its copy, an
    // access during the reset is held and then completed
    old_copy = core_copy();
    seq_before = cfg_seq;
    @(negedge pclk);
    presetn = 1'b0;
    fork
      begin
        apb(1'b0, ROOTS_LO, 32'd0, 4'd0, read_data, error, waits);
        if (waits < 3) fail("access during presetn not held");
        if (error || read_data !== 32'h04030201) fail("access after presetn did not complete normally");
      end
      begin
        #75;
        presetn = 1'b1;
      end
    join
    read_check(THRESHOLD, 32'h1000, 1'b0);
    #600;
    if (core_copy() !== old_copy || cfg_seq !== seq_before) fail("presetn changed the core copy");

    // rst_n after presetn with no commit since: defaults
    rst_n = 1'b0;
    #100;
    rst_n = 1'b1;
    #600;
    if (core_copy() !== DEFAULTS) fail("defaults not loaded after rst_n with no commit since presetn");

    // a commit cut by presetn at each step after its access is loaded whole
    // or lost
    loaded_count = 0;
    lost_count = 0;
    for (int offset = 0; offset < 120; offset++) begin
      config_t target;
      target = random_config(10 + offset);
      stage(target);
      #600;
      old_copy = core_copy();
      seq_before = cfg_seq;
      commit(target);
      #(2.9 * offset);
      presetn = 1'b0;
      #30;
      presetn = 1'b1;
      #700;
      new_copy = core_copy();
      if (new_copy === target && cfg_seq !== seq_before) begin
        loaded_count++;
      end else if (new_copy === old_copy && cfg_seq === seq_before) begin
        lost_count++;
      end else begin
        fail($sformatf("presetn at %0.1f ns into a commit left a mixed copy", 2.9 * offset));
      end
      if (cfg_valid !== 1'b1) fail("cfg_valid fell after presetn");
      checks++;
    end
    if (loaded_count == 0 || lost_count == 0) fail($sformatf("cut commits: %0d loaded, %0d lost, both outcomes expected", loaded_count, lost_count));

    // the first access after each reset
    @(negedge pclk);
    presetn = 1'b0;
    #40;
    presetn = 1'b1;
    @(posedge rst_pclk_n);
    read_check(ID, 32'h554C4301, 1'b0);
    @(negedge clk_core);
    rst_n = 1'b0;
    #40;
    rst_n = 1'b1;
    @(posedge datapath_ready_pclk);
    read_check(LATE_BLOCKS, 32'h0, 1'b0);
    config_one = random_config(77);
    stage(config_one);
    rst_n = 1'b0;
    #40;
    rst_n = 1'b1;
    @(posedge datapath_ready_pclk);
    commit(config_one);
    #600;
    if (core_copy() !== config_one) fail("commit in the first cycle after rst_n not loaded");

    $display("%0d accesses checked, %0d cut commits loaded and %0d lost", checks, loaded_count, lost_count);
    $display("longest counter read: %0d wait states", longest_count_read);
    $display("%0d register changes checked against the access phase", register_changes);
    if (register_changes == 0) fail("no register change was seen by the access phase check");
    if (errors == 0) begin
      $display("PASS config_tb");
      $finish;
    end else begin
      $fatal(1, "FAIL config_tb: %0d errors", errors);
    end
  end

endmodule
