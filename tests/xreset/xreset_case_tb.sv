`timescale 1ns/1ps

module xreset_case_tb;

  typedef string word_list[$];

  localparam real CORE_NS = 7.692;
  localparam real PCLK_NS = 20.0;
  localparam int  SHOWN = 10;

  logic        clk_core = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        div_sync = 1'b0;
  logic [23:0] west_bin0 [4];
  logic [23:0] west_bin1 [4];
  logic        west_valid [4];
  logic [5:0]  west_tag [4];
  logic        rpt_ready = 1'b1;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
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
    .apb_pprot   (3'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (18'd0),
    .scan_out    (scan_out)
  );

  string case_path;
  int    failures = 0;
  int    cycle = -1;
  bit    started = 1'b0;
  int    end_cycle = -1;

  // stimulus lines of the case file
  int         reset_start [$];
  int         reset_release [$];
  int         apb_reset_cycle [$];
  int         apb_reset_length [$];
  int         sync_cycle [$];
  int         ready_cycle [$];
  bit         ready_value [$];
  int         idle_cycle [$];
  bit [31:0]  idle_seed [$];
  int         west_cycle [$];
  int         west_port [$];
  bit [5:0]   west_line_tag [$];
  bit [23:0]  west_line_bin0 [$];
  bit [23:0]  west_line_bin1 [$];
  int         apb_cycle [$];
  bit         apb_write [$];
  bit [11:0]  apb_address [$];
  bit [31:0]  apb_data [$];
  bit [3:0]   apb_strobe [$];
  int         apb_line [$];
  int         east_lines = 0;
  int         report_lines = 0;
  bit         half_edge [];

  function automatic void fail(string text);
    failures++;
    if (failures <= SHOWN) $display("check %s", text);
  endfunction

  // case file
  function automatic word_list split(string text);
    word_list words;
    int start = -1;
    for (int i = 0; i <= text.len(); i++) begin
      byte ch = (i < text.len()) ? text.getc(i) : 8'd32;
      if (ch == "#") begin
        if (start >= 0) words.push_back(text.substr(start, i - 1));
        break;
      end
      if (ch == " " || ch == "\t" || ch == "\n" || ch == "\r") begin
        if (start >= 0) words.push_back(text.substr(start, i - 1));
        start = -1;
      end else if (start < 0) begin
        start = i;
      end
    end
    return words;
  endfunction

  function automatic bit decimal(string text, output int value);
    longint total = 0;
    value = 0;
    if (text.len() == 0 || text.len() > 10) return 1'b0;
    for (int i = 0; i < text.len(); i++) begin
      if (text.getc(i) < "0" || text.getc(i) > "9") return 1'b0;
      total = total * 10 + longint'(text.getc(i) - "0");
    end
    value = int'(total);
    return total < 64'd2147483648;
  endfunction

  function automatic bit hex(string text, int width, output bit [31:0] value);
    value = 0;
    if (text.len() == 0 || text.len() > 8) return 1'b0;
    for (int i = 0; i < text.len(); i++) begin
      byte ch = text.getc(i);
      int digit;
      if (ch >= "0" && ch <= "9") digit = ch - "0";
      else if (ch >= "a" && ch <= "f") digit = ch - "a" + 10;
      else if (ch >= "A" && ch <= "F") digit = ch - "A" + 10;
      else return 1'b0;
      value = (value << 4) | 32'(digit);
    end
    return width >= 32 || (value >> width) == 0;
  endfunction

  function automatic void load_case();
    int handle = $fopen(case_path, "r");
    int line = 0;
    int bins_left = 0;
    string text;
    if (handle == 0) begin
      fail($sformatf("cannot open %s", case_path));
      return;
    end
    while ($fgets(text, handle) != 0) begin
      word_list words = split(text);
      int edge_cycle;
      int port;
      int value;
      bit [31:0] field [3];
      bit ok;
      line++;
      if (words.size() == 0) continue;

      // expectations are not needed here, only skipped
      if (bins_left > 0) begin
        bins_left--;
        continue;
      end
      if (words[0] == "E") begin
        if (words.size() < 4 || !decimal(words[3], bins_left)) fail($sformatf("%s line %0d: bad E line", case_path, line));
        east_lines++;
        continue;
      end
      if (words[0] == "R") begin
        report_lines++;
        continue;
      end

      if (words.size() < 2 || !decimal(words[0], edge_cycle)) begin
        fail($sformatf("%s line %0d: cannot read the line", case_path, line));
        continue;
      end
      case (words[1])
        "RST": begin
          ok = words.size() == 3 && decimal(words[2], value);
          reset_start.push_back(edge_cycle);
          reset_release.push_back(edge_cycle + value);
        end
        "PRST": begin
          ok = words.size() == 3 && decimal(words[2], value);
          apb_reset_cycle.push_back(edge_cycle);
          apb_reset_length.push_back(value);
        end
        "SYNC": begin
          ok = words.size() == 2;
          sync_cycle.push_back(edge_cycle);
        end
        "READY": begin
          ok = words.size() == 3 && decimal(words[2], value) && value <= 1;
          ready_cycle.push_back(edge_cycle);
          ready_value.push_back(value[0]);
        end
        "IDLE": begin
          ok = words.size() == 3 && decimal(words[2], value);
          idle_cycle.push_back(edge_cycle);
          idle_seed.push_back(32'(value));
        end
        "W": begin
          ok = words.size() == 6 && decimal(words[2], port) && port <= 3 && decimal(words[3], value) && value <= 63
               && hex(words[4], 24, field[0]) && hex(words[5], 24, field[1]);
          west_cycle.push_back(edge_cycle);
          west_port.push_back(port & 3);
          west_line_tag.push_back(value[5:0]);
          west_line_bin0.push_back(field[0][23:0]);
          west_line_bin1.push_back(field[1][23:0]);
        end
        "AW", "AR": begin
          ok = (words.size() == 5 || words.size() == 6) && hex(words[2], 12, field[0]) && hex(words[3], 32, field[1])
               && hex(words[4], (words[1] == "AW") ? 4 : 32, field[2]);
          apb_cycle.push_back(edge_cycle);
          apb_write.push_back(words[1] == "AW");
          apb_address.push_back(field[0][11:0]);
          apb_data.push_back(field[1]);
          apb_strobe.push_back((words[1] == "AW") ? field[2][3:0] : 4'h0);
          apb_line.push_back(line);
        end
        "END": begin
          ok = words.size() == 2 && end_cycle < 0;
          end_cycle = edge_cycle;
        end
        default: ok = 1'b0;
      endcase
      if (!ok) fail($sformatf("%s line %0d: cannot read '%s'", case_path, line, words[1]));
    end
    $fclose(handle);
    if (bins_left > 0) fail($sformatf("%s ends inside the bins of an E line", case_path));
    if (end_cycle < 0) fail($sformatf("%s has no END line", case_path));
    if (sync_cycle.size() == 0 || reset_start.size() == 0 || reset_start[0] != 0)
      fail($sformatf("%s does not start with a reset and a SYNC", case_path));
    reset_release.sort();
  endfunction

  // clk_half edges from the SYNC lines, as the case files define them
  function automatic void build_phase();
    int last = -1;
    half_edge = new[end_cycle + 16];
    foreach (half_edge[c]) begin
      int offset;
      while (last + 1 < sync_cycle.size() && sync_cycle[last + 1] < c) last++;
      if (last < 0) continue;
      offset = c - sync_cycle[last];
      if (offset >= 4 || (last > 0 && (sync_cycle[last] - sync_cycle[last - 1]) % 4 == 0))
        half_edge[c] = offset % 2 == 0;
    end
    foreach (west_cycle[i])
      if (west_cycle[i] >= half_edge.size() || !half_edge[west_cycle[i]])
        fail($sformatf("W line at edge %0d is not on a clk_half edge", west_cycle[i]));
  endfunction

  // The dividers and their restart counter have no reset, so a run from X
  // needs one div_sync that restarts them while rst_n is still low. It is in
  // phase with the first SYNC line and ends before the reset does, so it
  // changes neither the divided clocks' phase nor the release.
  int reset_sync = -1;

  function automatic void place_reset_sync();
    reset_sync = 4 + sync_cycle[0] % 4;
    if (reset_sync + 4 >= reset_release[0] || reset_sync + 4 > sync_cycle[0])
      fail($sformatf("the first reset (to edge %0d) is too short for a divider restart inside it", reset_release[0]));
  endfunction

  // stimulus at 1 ns after a clk_core edge
  int        release_next = 0;
  int        start_next = 0;
  int        ready_next = 0;
  int        idle_next = 0;
  int        west_next = 0;
  bit [31:0] idle_state = '0;

  function automatic bit [31:0] xorshift(bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic void drive(int edge_cycle);
    int next_half = edge_cycle + 2;

    while (release_next < reset_release.size() && reset_release[release_next] == edge_cycle) begin
      rst_n = 1'b1;
      release_next++;
    end
    while (start_next < reset_start.size() && reset_start[start_next] == edge_cycle) begin
      rst_n = 1'b0;
      start_next++;
    end

    div_sync = edge_cycle + 1 == reset_sync;
    foreach (sync_cycle[i])
      if (sync_cycle[i] == edge_cycle + 1) div_sync = 1'b1;

    while (ready_next < ready_cycle.size() && ready_cycle[ready_next] == edge_cycle) begin
      rpt_ready = ready_value[ready_next];
      ready_next++;
    end

    while (idle_next < idle_cycle.size() && idle_cycle[idle_next] <= next_half) begin
      idle_state = idle_seed[idle_next];
      idle_next++;
    end

    if (next_half < half_edge.size() && half_edge[next_half]) begin
      for (int port = 0; port < 4; port++) begin
        west_valid[port] = 1'b0;
        west_tag[port] = '0;
        west_bin0[port] = '0;
        west_bin1[port] = '0;
        if (idle_state != 0) begin
          idle_state = xorshift(idle_state);
          west_tag[port] = idle_state[29:24];
          west_bin0[port] = idle_state[23:0];
          idle_state = xorshift(idle_state);
          west_bin1[port] = idle_state[23:0];
        end
      end
      while (west_next < west_cycle.size() && west_cycle[west_next] == next_half) begin
        int port = west_port[west_next];
        west_valid[port] = 1'b1;
        west_tag[port] = west_line_tag[west_next];
        west_bin0[port] = west_line_bin0[west_next];
        west_bin1[port] = west_line_bin1[west_next];
        west_next++;
      end
    end
  endfunction

  // The checks run from the first release of both resets to the END edge,
  // in spans that each start where a reset is asserted.
  bit         checking = 1'b0;
  string      span_name [$];
  int         span_samples [$];
  int         span_unknown [$];
  int         east_high = 0;
  int         east_unknown = 0;
  int         report_high = 0;
  int         report_unknown = 0;
  int         reads_checked = 0;
  int         reads_unknown = 0;
  int         apb_done = 0;

  function automatic void open_span(string name);
    span_name.push_back(name);
    span_samples.push_back(0);
    span_unknown.push_back(0);
  endfunction

  always @(negedge rst_n) if (checking) open_span($sformatf("rst_n at edge %0d", cycle));
  always @(negedge presetn) if (checking) open_span($sformatf("presetn at edge %0d", cycle));

  always @(posedge rst_n or posedge presetn) begin
    if (!checking && rst_n === 1'b1 && presetn === 1'b1) begin
      open_span("the first resets");
      checking = 1'b1;
    end
  end

  // control outputs, between the edges of their clock
  always @(negedge clk_core) begin
    if (checking) begin
      span_samples[$]++;
      if ($isunknown({east_valid, rpt_valid})) begin
        span_unknown[$]++;
        if (span_unknown[$] <= SHOWN)
          $display("unknown at edge %0d: east_valid %b rpt_valid %b", cycle, east_valid, rpt_valid);
      end
      if (east_valid === 1'b1) begin
        east_high++;
        if ($isunknown({east_tag, east_bin0, east_bin1})) begin
          east_unknown++;
          if (east_unknown <= SHOWN)
            $display("unknown at edge %0d: east_tag %h east_bin0 %h east_bin1 %h with east_valid high",
                     cycle, east_tag, east_bin0, east_bin1);
        end
      end
      if (rpt_valid === 1'b1) begin
        report_high++;
        if ($isunknown(rpt_data)) begin
          report_unknown++;
          if (report_unknown <= SHOWN) $display("unknown at edge %0d: rpt_data %h with rpt_valid high", cycle, rpt_data);
        end
      end
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      span_samples[$]++;
      if ($isunknown({apb_pready, apb_pslverr})) begin
        span_unknown[$]++;
        if (span_unknown[$] <= SHOWN)
          $display("unknown at edge %0d: apb_pready %b apb_pslverr %b", cycle, apb_pready, apb_pslverr);
      end
    end
  end

  // presetn pulses
  initial begin
    wait (started);
    foreach (apb_reset_cycle[i]) begin
      wait (cycle >= apb_reset_cycle[i]);
      #1.0;
      presetn = 1'b0;
      #(PCLK_NS * apb_reset_length[i]);
      presetn = 1'b1;
    end
  end

  // APB transfers in file order, inputs 1 ns after a pclk edge and outputs
  // sampled 1 ns before one
  initial begin
    wait (started);
    foreach (apb_cycle[i]) begin
      wait (cycle >= apb_cycle[i]);
      @(posedge pclk);
      #1.0;
      apb_psel = 1'b1;
      apb_pwrite = apb_write[i];
      apb_paddr = apb_address[i];
      apb_pwdata = apb_write[i] ? apb_data[i] : 32'd0;
      apb_pstrb = apb_strobe[i];
      #(PCLK_NS);
      apb_penable = 1'b1;
      #(PCLK_NS - 2.0);
      while (apb_pready !== 1'b1) #(PCLK_NS);
      if (!apb_write[i] && apb_pslverr === 1'b0) begin
        reads_checked++;
        if ($isunknown(apb_prdata)) begin
          reads_unknown++;
          $display("unknown at edge %0d: apb_prdata %h from the read of line %0d", cycle, apb_prdata, apb_line[i]);
        end
      end
      #2.0;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_pstrb = 4'h0;
      apb_pwdata = 32'd0;
      apb_done++;
    end
  end

  initial begin
    for (int port = 0; port < 4; port++) begin
      west_valid[port] = 1'b0;
      west_tag[port] = '0;
      west_bin0[port] = '0;
      west_bin1[port] = '0;
    end
    if (!$value$plusargs("case=%s", case_path)) fail("no +case=FILE");
    else load_case();
    if (failures == 0) begin
      build_phase();
      place_reset_sync();
    end
    if (failures != 0) begin
      $error("the case cannot be run");
      $display("XRESET FAIL");
      $finish;
    end

    $display("check %s from X: %0d edges, divider restart at edge %0d inside the first reset", case_path,
             end_cycle + 1, reset_sync);
    started = 1'b1;
    fork
      forever #(CORE_NS / 2.0) clk_core = ~clk_core;
      forever #(PCLK_NS / 2.0) pclk = ~pclk;
    join_none
    #1.0;
    drive(-1);
    while (cycle < end_cycle) begin
      @(posedge clk_core);
      cycle++;
      #1.0;
      drive(cycle);
    end

    // summary
    if (!checking) fail("the resets were never both released");
    foreach (span_name[i]) begin
      $display("check after %s: %0d samples of the control outputs, %0d unknown", span_name[i], span_samples[i],
               span_unknown[i]);
      if (span_unknown[i] > 0 || span_samples[i] == 0) failures++;
    end
    $display("check east port: %0d samples with east_valid high, %0d of them with unknown bins or tag", east_high,
             east_unknown);
    $display("check report port: %0d samples with rpt_valid high, %0d of them with unknown data", report_high,
             report_unknown);
    $display("check APB: %0d of %0d transfers completed, %0d reads with unknown data of %0d", apb_done,
             apb_cycle.size(), reads_unknown, reads_checked);
    if (east_unknown > 0 || report_unknown > 0 || reads_unknown > 0) failures++;
    if (east_lines > 0 && east_high == 0) fail("the case expects east occasions, but east_valid was never high");
    if (report_lines > 0 && report_high == 0) fail("the case expects reports, but rpt_valid was never high");
    if (apb_done != apb_cycle.size()) fail("APB transfers were left at the END edge");

    if (failures > 0) begin
      $error("%0d checks failed", failures);
      $display("XRESET FAIL");
    end else begin
      $display("XRESET PASS");
    end
    $finish;
  end

endmodule
