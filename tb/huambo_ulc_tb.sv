`timescale 1ns/1ps

module huambo_ulc_tb;

  typedef string word_list[$];

  localparam int LATENCY = 4096;
  localparam int SHOWN_ERRORS = 20;
  localparam int STREAMS = 5;
  localparam int EXPECT_EAST = 0;
  localparam int EXPECT_REPORT = 1;
  localparam int SLVERR_LOW = 0;
  localparam int SLVERR_HIGH = 1;
  localparam int SLVERR_EITHER = 2;

  // ports
  logic        clk_core = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n;
  logic        presetn;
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
  logic        rpt_ready = 1'b1;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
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
    .apb_pprot   (3'b000),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (18'd0),
    .scan_out    (scan_out)
  );

  // run state
  real   period_ns = 7.692;
  string test_name = "";
  int    cycle = -1;
  bit    loaded = 1'b0;
  bit    finished = 1'b0;
  int    error_count = 0;
  int    end_cycle = -1;
  int    first_sync = -1;

  // stimulus from the case file
  int          reset_start [$];
  int          reset_release [$];
  int          reset_start_next = 0;
  int          reset_release_next = 0;
  int          apb_reset_cycle [$];
  int          apb_reset_length [$];
  int          sync_cycle [$];
  int          sync_next = 0;
  int          ready_cycle [$];
  bit          ready_value [$];
  int          ready_next = 0;
  int          west_cycle [$];
  int          west_port [$];
  bit [5:0]    west_line_tag [$];
  bit [23:0]   west_line_bin0 [$];
  bit [23:0]   west_line_bin1 [$];
  int          west_next = 0;
  int          idle_cycle [$];
  bit [31:0]   idle_seed [$];
  int          idle_next = 0;
  bit [31:0]   idle_state = '0;
  int          apb_cycle [$];
  bit          apb_write [$];
  bit [11:0]   apb_address [$];
  bit [31:0]   apb_data [$];
  bit [31:0]   apb_mask [$];
  bit [3:0]    apb_strobe [$];
  int          apb_slverr [$];
  int          apb_line [$];

  // expected E and R lines in file order
  int          expect_kind [$];
  int          expect_line [$];
  int          expect_group [$];
  int          expect_alternative [$];
  int          expect_tag [$];
  int          expect_time [$];
  int          expect_length [$];
  int          expect_offset [$];
  int          expect_remote [$];
  bit [47:0]   expect_data [$];
  bit [23:0]   expect_bin0 [$];
  bit [23:0]   expect_bin1 [$];

  // alternative groups, ranked by their first line
  int          group_rank [int];
  int          group_id [$];
  int          group_first [$];
  int          group_streams [$];
  int          group_alternative_first [$];
  int          group_alternative_count [$];
  int          alternative_value [$];
  int          group_line_first [$];
  int          group_line_count [$];
  int          group_line [$];
  int          unit_stream [$];
  int          unit_item [$];
  int          choice [$];
  int          diagnosis_index [STREAMS];
  string       diagnosis_text [STREAMS];
  int          matched_east [$];

  // bench clock phases
  bit          half_edge [];
  bit          quarter_edge [];
  bit          unsettled [];

  // observed east occasions and reports
  int          seen_tag [$];
  int          seen_start [$];
  int          seen_length [$];
  int          seen_offset [$];
  logic [23:0] seen_bin0 [$];
  logic [23:0] seen_bin1 [$];
  bit          in_occasion = 1'b0;
  logic [5:0]  occasion_tag = '0;
  bit [47:0]   report_data [STREAMS-1][$];
  int          report_time [STREAMS-1][$];
  int          report_count = 0;
  bit          hold_pending = 1'b0;
  logic [47:0] held_data = '0;
  logic [54:0] east_last = '0;
  logic [48:0] report_last = '0;
  bit          reset_was_low = 1'b1;
  int          apb_done = 0;

  function automatic void note_error(string text);
    error_count++;
    if (error_count <= SHOWN_ERRORS)
      $display("ERROR: edge %0d: %s", cycle, text);
    else if (error_count == SHOWN_ERRORS + 1)
      $display("ERROR: further errors are counted but not shown");
  endfunction

  function automatic void case_error(int line, string text);
    error_count++;
    if (error_count <= SHOWN_ERRORS)
      $display("ERROR: tests/cases/%s.txt line %0d: %s", test_name, line, text);
    else if (error_count == SHOWN_ERRORS + 1)
      $display("ERROR: further errors are counted but not shown");
  endfunction

  // case file parsing
  function automatic word_list split(string text);
    word_list words;
    int start = -1;
    for (int i = 0; i <= text.len(); i++) begin
      byte ch = (i < text.len()) ? text.getc(i) : 8'd32;
      if (ch == "#") begin
        if (start >= 0) words.push_back(text.substr(start, i - 1));
        return words;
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

  function automatic bit decimal(string text, output longint value);
    value = 0;
    if (text.len() == 0 || text.len() > 12) return 1'b0;
    for (int i = 0; i < text.len(); i++) begin
      byte ch = text.getc(i);
      if (ch < "0" || ch > "9") return 1'b0;
      value = value * 10 + longint'(ch) - 48;
    end
    return 1'b1;
  endfunction

  function automatic bit hex(string text, int width, output bit [63:0] value);
    value = 0;
    if (text.len() == 0 || text.len() > 16) return 1'b0;
    for (int i = 0; i < text.len(); i++) begin
      byte ch = text.getc(i);
      int digit;
      if (ch >= "0" && ch <= "9") digit = int'(ch) - 48;
      else if (ch >= "a" && ch <= "f") digit = int'(ch) - 87;
      else if (ch >= "A" && ch <= "F") digit = int'(ch) - 55;
      else return 1'b0;
      value = (value << 4) | 64'(digit);
    end
    return width >= 64 || (value >> width) == 0;
  endfunction

  function automatic bit number_in(string text, longint low, longint high, output int value);
    longint parsed;
    value = 0;
    if (!decimal(text, parsed) || parsed < low || parsed > high) return 1'b0;
    value = int'(parsed);
    return 1'b1;
  endfunction

  function automatic bit slverr_field(string text, output int value);
    value = SLVERR_LOW;
    if (text == "E0") return 1'b1;
    value = SLVERR_HIGH;
    if (text == "E1") return 1'b1;
    value = SLVERR_EITHER;
    return text == "EX";
  endfunction

  function automatic bit alternative_fields(word_list words, int first, output int group, output int alternative);
    group = -1;
    alternative = -1;
    if (words.size() == first) return 1'b1;
    return words.size() == first + 3 && words[first] == "ALT"
      && number_in(words[first + 1], 0, 1000000, group) && number_in(words[first + 2], 0, 1000000, alternative);
  endfunction

  function automatic void add_expectation(int kind, int line, int group, int alternative);
    int rank = -1;
    int stream = (kind == EXPECT_EAST) ? 0 : 1 + expect_remote[$];
    if (group >= 0) begin
      if (!group_rank.exists(group)) begin
        group_rank[group] = group_first.size();
        group_id.push_back(group);
        group_first.push_back(expect_kind.size());
        group_streams.push_back(0);
      end
      rank = group_rank[group];
      group_streams[rank] = group_streams[rank] | (1 << stream);
    end
    expect_kind.push_back(kind);
    expect_line.push_back(line);
    expect_group.push_back(rank);
    expect_alternative.push_back(alternative);
  endfunction

  function automatic int stream_of(int index);
    return (expect_kind[index] == EXPECT_EAST) ? 0 : 1 + expect_remote[index];
  endfunction

  function automatic void load_case();
    string path = {"tests/cases/", test_name, ".txt"};
    string text;
    word_list words;
    int handle;
    int line = 0;
    int bins_left = 0;
    int last_stimulus = -1;
    int last_west [4] = '{-1, -1, -1, -1};

    handle = $fopen(path, "r");
    if (handle == 0) begin
      error_count++;
      $display("ERROR: cannot open %s", path);
      return;
    end

    while (!$feof(handle)) begin
      int count;
      int edge_cycle;
      int value;
      int group;
      int alternative;
      bit [63:0] field0;
      bit [63:0] field1;
      bit [63:0] field2;

      if ($fgets(text, handle) == 0) break;
      line++;
      words = split(text);
      if (words.size() == 0) continue;

      // bins of an E line
      if (bins_left > 0) begin
        if (words.size() != 2 || !hex(words[0], 24, field0) || !hex(words[1], 24, field1)) begin
          case_error(line, "expected a bin pair of two 24-bit hex numbers");
          bins_left = 0;
          continue;
        end
        expect_bin0.push_back(field0[23:0]);
        expect_bin1.push_back(field1[23:0]);
        bins_left--;
        continue;
      end

      if (words[0] == "E") begin
        if (words.size() < 4 || !number_in(words[1], 0, 63, value) || !alternative_fields(words, 4, group, alternative)) begin
          case_error(line, "expected 'E tag T len [ALT g a]'");
          continue;
        end
        expect_tag.push_back(value);
        if (!number_in(words[2], 0, 1 << 30, value)) case_error(line, "bad reference edge T");
        expect_time.push_back(value);
        if (!number_in(words[3], 1, 170, value)) case_error(line, "bad occasion length");
        expect_length.push_back(value);
        expect_offset.push_back(expect_bin0.size());
        expect_remote.push_back(-1);
        expect_data.push_back('0);
        add_expectation(EXPECT_EAST, line, group, alternative);
        bins_left = value;
        continue;
      end

      if (words[0] == "R") begin
        if (words.size() < 3 || !number_in(words[1], 0, 3, value) || !hex(words[2], 48, field0)
            || !alternative_fields(words, 3, group, alternative)) begin
          case_error(line, "expected 'R remote data [ALT g a]'");
          continue;
        end
        if (field0[47:46] != value[1:0]) case_error(line, "the remote field of the data differs from the remote");
        expect_tag.push_back(int'(field0[45:40]));
        expect_time.push_back(-1);
        expect_length.push_back(0);
        expect_offset.push_back(-1);
        expect_remote.push_back(value);
        expect_data.push_back(field0[47:0]);
        add_expectation(EXPECT_REPORT, line, group, alternative);
        continue;
      end

      // stimulus
      if (words.size() < 2 || !number_in(words[0], 0, 1 << 30, edge_cycle)) begin
        case_error(line, "cannot read the line");
        continue;
      end
      if (edge_cycle < last_stimulus) case_error(line, "stimulus out of time order");
      last_stimulus = edge_cycle;
      count = words.size();

      case (words[1])
        "RST": begin
          if (count != 3 || !number_in(words[2], 1, 1 << 30, value)) case_error(line, "expected 'c RST n'");
          reset_start.push_back(edge_cycle);
          reset_release.push_back(edge_cycle + value);
        end
        "PRST": begin
          if (count != 3 || !number_in(words[2], 1, 1 << 30, value)) case_error(line, "expected 'c PRST n'");
          apb_reset_cycle.push_back(edge_cycle);
          apb_reset_length.push_back(value);
        end
        "SYNC": begin
          if (count != 2) case_error(line, "expected 'c SYNC'");
          sync_cycle.push_back(edge_cycle);
          if (first_sync < 0) first_sync = edge_cycle;
        end
        "READY": begin
          if (count != 3 || !number_in(words[2], 0, 1, value)) case_error(line, "expected 'c READY v'");
          ready_cycle.push_back(edge_cycle);
          ready_value.push_back(value[0]);
        end
        "IDLE": begin
          if (count != 3 || !number_in(words[2], 0, 1 << 30, value)) case_error(line, "expected 'c IDLE seed'");
          idle_cycle.push_back(edge_cycle);
          idle_seed.push_back(32'(value));
        end
        "W": begin
          if (count != 6 || !number_in(words[2], 0, 3, value) || !number_in(words[3], 0, 63, group)
              || !hex(words[4], 24, field0) || !hex(words[5], 24, field1)) begin
            case_error(line, "expected 'c W p tag bin0 bin1'");
            continue;
          end
          if (last_west[value] == edge_cycle) case_error(line, "two bin pairs for one port and edge");
          last_west[value] = edge_cycle;
          west_cycle.push_back(edge_cycle);
          west_port.push_back(value);
          west_line_tag.push_back(group[5:0]);
          west_line_bin0.push_back(field0[23:0]);
          west_line_bin1.push_back(field1[23:0]);
        end
        "AW", "AR": begin
          if ((count != 5 && count != 6) || !hex(words[2], 12, field0) || !hex(words[3], 32, field1)
              || !hex(words[4], (words[1] == "AW") ? 4 : 32, field2)) begin
            case_error(line, {"expected 'c ", words[1], " addr data ", (words[1] == "AW") ? "strb" : "mask", " [E0|E1|EX]'"});
            continue;
          end
          value = SLVERR_LOW;
          if (count == 6 && !slverr_field(words[5], value)) case_error(line, "expected E0, E1 or EX");
          apb_cycle.push_back(edge_cycle);
          apb_write.push_back(words[1] == "AW");
          apb_address.push_back(field0[11:0]);
          apb_data.push_back(field1[31:0]);
          apb_strobe.push_back((words[1] == "AW") ? field2[3:0] : 4'h0);
          apb_mask.push_back((words[1] == "AW") ? 32'h0 : field2[31:0]);
          apb_slverr.push_back(value);
          apb_line.push_back(line);
        end
        "END": begin
          if (count != 2) case_error(line, "expected 'c END'");
          if (end_cycle >= 0) case_error(line, "a second END line");
          end_cycle = edge_cycle;
        end
        default: case_error(line, {"unknown line kind '", words[1], "'"});
      endcase
    end
    $fclose(handle);

    if (bins_left > 0) case_error(line, "the file ends inside the bins of an E line");
    if (end_cycle < 0) case_error(line, "no END line");
    if (first_sync < 0) case_error(line, "no SYNC line, so the bench has no clk_half phase");
    if (end_cycle >= 0 && first_sync >= 0 && end_cycle < first_sync + 8) case_error(line, "END comes before the first SYNC has acted");

    // releases in time order
    for (int i = 1; i < reset_release.size(); i++)
      for (int j = i; j > 0 && reset_release[j] < reset_release[j - 1]; j--) begin
        int swap = reset_release[j];
        reset_release[j] = reset_release[j - 1];
        reset_release[j - 1] = swap;
      end
  endfunction

  // clk_half and clk_quarter edges from the SYNC lines alone
  function automatic void build_phase();
    int size = end_cycle + 16;
    int last = -1;
    half_edge = new[size];
    quarter_edge = new[size];
    unsettled = new[size];
    for (int c = 0; c < size; c++) begin
      int offset;
      bit in_phase;
      while (last + 1 < sync_cycle.size() && sync_cycle[last + 1] < c) last++;
      if (last < 0) continue;
      offset = c - sync_cycle[last];
      in_phase = last > 0 && (sync_cycle[last] - sync_cycle[last - 1]) % 4 == 0;
      if (offset >= 4 || in_phase) begin
        half_edge[c] = offset % 2 == 0;
        quarter_edge[c] = offset % 4 == 0;
      end else begin
        unsettled[c] = 1'b1;
      end
    end
  endfunction

  function automatic void check_case();
    for (int i = 0; i < west_cycle.size(); i++)
      if (west_cycle[i] >= half_edge.size() || !half_edge[west_cycle[i]]) begin
        error_count++;
        $display("ERROR: W line at edge %0d, port %0d: not a clk_half edge of the bench's phase", west_cycle[i], west_port[i]);
      end
    for (int i = 0; i < expect_kind.size(); i++)
      if (expect_kind[i] == EXPECT_EAST && expect_time[i] < half_edge.size() && !half_edge[expect_time[i]])
        case_error(expect_line[i], "T is not a clk_half edge of the bench's phase");
  endfunction

  // alternatives, line lists and stream order of every group
  function automatic void build_groups();
    for (int rank = 0; rank < group_first.size(); rank++) begin
      int alternatives_seen [int];
      alternatives_seen.delete();
      group_alternative_first.push_back(alternative_value.size());
      group_line_first.push_back(group_line.size());
      for (int i = 0; i < expect_kind.size(); i++) begin
        if (expect_group[i] != rank) continue;
        group_line.push_back(i);
        if (!alternatives_seen.exists(expect_alternative[i])) begin
          alternatives_seen[expect_alternative[i]] = 1;
          alternative_value.push_back(expect_alternative[i]);
        end
      end
      group_alternative_count.push_back(alternative_value.size() - group_alternative_first[rank]);
      group_line_count.push_back(group_line.size() - group_line_first[rank]);
      choice.push_back(0);
    end
    for (int i = 0; i < expect_kind.size(); i++) begin
      int rank = expect_group[i];
      if (rank < 0) begin
        unit_stream.push_back(stream_of(i));
        unit_item.push_back(i);
      end else if (group_first[rank] == i) begin
        for (int stream = 0; stream < STREAMS; stream++)
          if ((group_streams[rank] & (1 << stream)) != 0) begin
            unit_stream.push_back(stream);
            unit_item.push_back(-1 - rank);
          end
      end
    end
  endfunction

  // east and report monitors
  function automatic void close_occasion();
    seen_length.push_back(seen_bin0.size() - seen_offset[$]);
    in_occasion = 1'b0;
  endfunction

  function automatic void east_edge(int edge_cycle, logic valid, logic [5:0] tag, logic [23:0] bin0, logic [23:0] bin1);
    if (valid === 1'b1) begin
      if (!in_occasion || tag !== occasion_tag) begin
        if (in_occasion) close_occasion();
        seen_tag.push_back(int'(tag));
        seen_start.push_back(edge_cycle);
        seen_offset.push_back(seen_bin0.size());
        occasion_tag = tag;
        in_occasion = 1'b1;
        if ($isunknown(tag)) note_error("east_tag is unknown while east_valid is high");
      end
      seen_bin0.push_back(bin0);
      seen_bin1.push_back(bin1);
    end else begin
      if (in_occasion) close_occasion();
      if (tag !== 6'd0 || bin0 !== 24'd0 || bin1 !== 24'd0)
        note_error($sformatf("east_tag %0h, east_bin0 %0h, east_bin1 %0h while east_valid is low", tag, bin0, bin1));
    end
  endfunction

  function automatic void report_edge(int edge_cycle, logic valid, logic [47:0] data, bit in_reset);
    if (hold_pending && !in_reset && (valid !== 1'b1 || data !== held_data))
      note_error($sformatf("report %012h was not held while rpt_ready was low (now valid %b, data %012h)", held_data, valid, data));
    hold_pending = 1'b0;
    if (valid !== 1'b1 || in_reset) return;
    if (!rpt_ready) begin
      hold_pending = 1'b1;
      held_data = data;
      return;
    end
    if ($isunknown(data)) begin
      note_error($sformatf("rpt_data %012h has unknown bits", data));
      return;
    end
    report_data[data[47:46]].push_back(data);
    report_time[data[47:46]].push_back(edge_cycle);
    report_count++;
  endfunction

  function automatic void sample(int edge_cycle);
    logic [54:0] east_now = {east_valid, east_tag, east_bin0, east_bin1};
    logic [48:0] report_now = {rpt_valid, rpt_data};
    bit in_reset = reset_was_low && rst_n === 1'b0;
    bit quiet = reset_was_low || unsettled[edge_cycle];

    // judge nothing before the first SYNC has acted, since gate-level runs start from random registers
    // a report is taken at the next clk_quarter edge, on the values that stand before it
    if (first_sync >= 0 && edge_cycle >= first_sync + 8) begin
      if ($isunknown(east_now[54]) || $isunknown(report_now[48]))
        note_error($sformatf("east_valid %b, rpt_valid %b", east_now[54], report_now[48]));
      if (in_reset && (east_now[54] !== 1'b0 || report_now[48] !== 1'b0))
        note_error("east_valid or rpt_valid is high while rst_n is low");
      if (half_edge[edge_cycle])
        east_edge(edge_cycle, east_now[54], east_now[53:48], east_now[47:24], east_now[23:0]);
      else if (!quiet && east_now !== east_last)
        note_error("the east port changed off the bench's clk_half edges");
      if (!quarter_edge[edge_cycle] && !quiet && report_now !== report_last)
        note_error("the report port changed off the bench's clk_quarter edges");
      if (quarter_edge[edge_cycle + 1])
        report_edge(edge_cycle + 1, report_now[48], report_now[47:0], in_reset || rst_n !== 1'b1);
    end
    east_last = east_now;
    report_last = report_now;
    reset_was_low = rst_n !== 1'b1;
  endfunction

  // idle west data
  function automatic bit [31:0] xorshift(bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // stimulus at 1 ns after a clk_core edge
  function automatic void drive(int edge_cycle);
    int next_half = edge_cycle + 2;

    while (reset_release_next < reset_release.size() && reset_release[reset_release_next] == edge_cycle) begin
      rst_n = 1'b1;
      reset_release_next++;
    end
    while (reset_start_next < reset_start.size() && reset_start[reset_start_next] == edge_cycle) begin
      rst_n = 1'b0;
      reset_start_next++;
    end

    while (sync_next < sync_cycle.size() && sync_cycle[sync_next] <= edge_cycle) sync_next++;
    div_sync = sync_next < sync_cycle.size() && sync_cycle[sync_next] == edge_cycle + 1;

    while (ready_next < ready_cycle.size() && ready_cycle[ready_next] == edge_cycle) begin
      rpt_ready = ready_value[ready_next];
      ready_next++;
    end

    while (idle_next < idle_cycle.size() && idle_cycle[idle_next] <= next_half) begin
      idle_state = idle_seed[idle_next];
      idle_next++;
    end

    if (next_half >= 0 && next_half < half_edge.size() && half_edge[next_half]) begin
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

  // matching against the expected lines
  function automatic void diagnose(int stream, int index, string text);
    if (index >= diagnosis_index[stream]) begin
      diagnosis_index[stream] = index;
      diagnosis_text[stream] = text;
    end
  endfunction

  function automatic int seen_count(int stream);
    return (stream == 0) ? seen_tag.size() : report_data[stream - 1].size();
  endfunction

  function automatic string describe_east(int index);
    return $sformatf("tag %0d, first bin at edge %0d, %0d bins", seen_tag[index], seen_start[index], seen_length[index]);
  endfunction

  function automatic bit line_matches(int stream, int line, int index, bit strict);
    int remote = stream - 1;
    if (index >= seen_count(stream)) begin
      diagnose(stream, index, $sformatf("line %0d expected, but nothing more was seen", expect_line[line]));
      return 1'b0;
    end
    if (stream != 0) begin
      if (report_data[remote][index] != expect_data[line]) begin
        diagnose(stream, index, $sformatf("report %0d of remote %0d is %012h at edge %0d, line %0d expects %012h",
          index, remote, report_data[remote][index], report_time[remote][index], expect_line[line], expect_data[line]));
        return 1'b0;
      end
      return 1'b1;
    end
    if (seen_tag[index] != expect_tag[line] || seen_length[index] != expect_length[line]) begin
      diagnose(stream, index, $sformatf("east occasion %0d has %s, line %0d expects tag %0d with %0d bins",
        index, describe_east(index), expect_line[line], expect_tag[line], expect_length[line]));
      return 1'b0;
    end
    if (strict && seen_start[index] != expect_time[line] + LATENCY) begin
      diagnose(stream, index, $sformatf("east occasion %0d has %s, line %0d expects its first bin at edge %0d",
        index, describe_east(index), expect_line[line], expect_time[line] + LATENCY));
      return 1'b0;
    end
    for (int n = 0; n < expect_length[line]; n++) begin
      logic [23:0] bin0 = seen_bin0[seen_offset[index] + n];
      logic [23:0] bin1 = seen_bin1[seen_offset[index] + n];
      if (bin0 !== expect_bin0[expect_offset[line] + n] || bin1 !== expect_bin1[expect_offset[line] + n]) begin
        diagnose(stream, index, $sformatf("east occasion %0d (%s), bin %0d is %06h %06h, line %0d expects %06h %06h",
          index, describe_east(index), n, bin0, bin1, expect_line[line],
          expect_bin0[expect_offset[line] + n], expect_bin1[expect_offset[line] + n]));
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // lines behind a group that is not chosen yet are left unchecked, so that the search prunes on prefixes
  function automatic bit walk(int stream, int decided, bit strict, bit record);
    int index = 0;
    if (record) matched_east.delete();
    for (int unit = 0; unit < unit_stream.size(); unit++) begin
      if (unit_stream[unit] != stream) continue;
      if (unit_item[unit] >= 0) begin
        if (!line_matches(stream, unit_item[unit], index, strict)) return 1'b0;
        if (record) matched_east.push_back(unit_item[unit]);
        index++;
      end else begin
        int rank = -1 - unit_item[unit];
        int alternative;
        if (rank >= decided) return 1'b1;
        alternative = alternative_value[group_alternative_first[rank] + choice[rank]];
        for (int j = 0; j < group_line_count[rank]; j++) begin
          int line = group_line[group_line_first[rank] + j];
          if (expect_alternative[line] != alternative || stream_of(line) != stream) continue;
          if (!line_matches(stream, line, index, strict)) return 1'b0;
          if (record) matched_east.push_back(line);
          index++;
        end
      end
    end
    if (index < seen_count(stream)) begin
      diagnose(stream, index, (stream == 0)
        ? $sformatf("unexpected east occasion %0d, %s", index, describe_east(index))
        : $sformatf("unexpected report %012h of remote %0d at edge %0d", report_data[stream - 1][index], stream - 1,
                    report_time[stream - 1][index]));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit streams_match(int decided, bit strict);
    for (int stream = 0; stream < STREAMS; stream++)
      if (!walk(stream, decided, strict, 1'b0)) return 1'b0;
    return 1'b1;
  endfunction

  // depth-first search over the alternatives of the groups, in file order
  function automatic bit search(bit strict);
    int groups = group_first.size();
    int rank = 0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      diagnosis_index[stream] = -1;
      diagnosis_text[stream] = "";
    end
    if (groups == 0) return streams_match(0, strict);
    foreach (choice[k]) choice[k] = 0;
    forever begin
      if (streams_match(rank + 1, strict)) begin
        if (rank == groups - 1) return 1'b1;
        rank++;
        choice[rank] = 0;
        continue;
      end
      while (rank >= 0 && choice[rank] == group_alternative_count[rank] - 1) rank--;
      if (rank < 0) return 1'b0;
      choice[rank]++;
    end
  endfunction

  function automatic void show_diagnosis();
    for (int stream = 0; stream < STREAMS; stream++)
      if (diagnosis_index[stream] >= 0) begin
        error_count++;
        $display("ERROR: %s", diagnosis_text[stream]);
      end
  endfunction

  // first reports of each remote's first and last PRACH occasion against their reference edges
  function automatic int occasion_cycles();
    int worst = -1;
    for (int remote = 0; remote < 4; remote++) begin
      int first_line = -1;
      int last_line = -1;
      int first_time = 0;
      int last_time = 0;
      for (int i = 0; i < report_data[remote].size(); i++) begin
        int tag = int'(report_data[remote][i][45:40]);
        int time_seen = report_time[remote][i];
        int owner = -1;
        if (tag >= 32) continue;
        foreach (matched_east[k]) begin
          int line = matched_east[k];
          if (expect_tag[line] == tag && expect_time[line] < time_seen
              && (owner < 0 || expect_time[line] > expect_time[owner])) owner = line;
        end
        if (owner < 0) continue;
        if (first_line < 0 || expect_time[owner] < expect_time[first_line]) begin
          first_line = owner;
          first_time = time_seen;
        end
        if (last_line < 0 || expect_time[owner] > expect_time[last_line]) begin
          last_line = owner;
          last_time = time_seen;
        end
      end
      if (first_line >= 0 && expect_time[last_line] > expect_time[first_line]) begin
        real ratio = 2048.0 * real'(last_time - first_time) / real'(expect_time[last_line] - expect_time[first_line]);
        int rounded = int'($floor(ratio + 0.5));
        if (rounded > worst) worst = rounded;
      end
    end
    return worst;
  endfunction

  function automatic bit is_workload();
    for (int i = 0; i + 8 <= test_name.len(); i++)
      if (test_name.substr(i, i + 7) == "workload") return 1'b1;
    return 1'b0;
  endfunction

  function automatic void finish_run();
    bit matched;
    int latency = -1;
    if (finished) return;
    finished = 1'b1;

    if (in_occasion) close_occasion();
    if (hold_pending) note_error($sformatf("report %012h still waits for rpt_ready at END", held_data));
    for (int i = apb_done; i < apb_cycle.size(); i++)
      note_error($sformatf("APB transfer of line %0d did not complete by END", apb_line[i]));

    if (loaded) begin
      matched = search(1'b1);
      if (!matched) begin
        if (search(1'b0)) begin
          void'(walk(0, group_first.size(), 1'b0, 1'b1));
          foreach (matched_east[i])
            if (seen_start[i] - expect_time[matched_east[i]] != LATENCY)
              note_error($sformatf("east occasion %0d (tag %0d, T %0d): first bin registered %0d edges after T",
                i, seen_tag[i], expect_time[matched_east[i]], seen_start[i] - expect_time[matched_east[i]]));
          matched = 1'b1;
        end else begin
          show_diagnosis();
        end
      end else begin
        void'(walk(0, group_first.size(), 1'b1, 1'b1));
      end
      if (matched) begin
        foreach (matched_east[i])
          if (seen_start[i] - expect_time[matched_east[i]] > latency)
            latency = seen_start[i] - expect_time[matched_east[i]];
        if (latency >= 0) $display("FIGURE egress_latency_cycles %0d", latency);
        if (is_workload()) begin
          int figure = occasion_cycles();
          if (figure >= 0) $display("FIGURE occasion_cycles %0d", figure);
          else note_error("the workload has no remote with reports of two PRACH occasions");
        end
        foreach (choice[k])
          if (group_alternative_count[k] > 1)
            $display("alternative %0d of group %0d was seen", alternative_value[group_alternative_first[k] + choice[k]], group_id[k]);
      end
    end

    $display("checked %0d east occasions, %0d reports and %0d APB transfers in %0d edges",
             seen_tag.size(), report_count, apb_done, cycle + 1);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  // clocks, case file and the per-edge loop
  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    for (int port = 0; port < 4; port++) begin
      west_valid[port] = 1'b0;
      west_tag[port] = '0;
      west_bin0[port] = '0;
      west_bin1[port] = '0;
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("test=%s", test_name)) begin
      error_count++;
      $display("ERROR: no +test=NAME plusarg");
    end else begin
      load_case();
    end
    if (error_count == 0) begin
      build_phase();
      check_case();
      build_groups();
    end

    if (error_count != 0) begin
      $display("BENCH FAIL");
      $finish;
    end else begin
      $display("case %s: %0d edges of %0.3f ns, %0d east and report lines, %0d alternative groups",
               test_name, end_cycle + 1, period_ns, expect_kind.size(), group_first.size());
      loaded = 1'b1;

      fork
        forever #(period_ns / 2.0) clk_core = ~clk_core;
        forever #10.0 pclk = ~pclk;
      join_none

      #1.0;
      drive(-1);
      while (cycle < end_cycle) begin
        @(posedge clk_core);
        cycle++;
        #1.0;
        drive(cycle);
        sample(cycle);
      end
      finish_run();
    end
  end

  // presetn pulses
  initial begin
    wait (loaded);
    for (int i = 0; i < apb_reset_cycle.size(); i++) begin
      wait (cycle >= apb_reset_cycle[i]);
      #1.0;
      presetn = 1'b0;
      #(20.0 * apb_reset_length[i]);
      presetn = 1'b1;
    end
  end

  // APB master, one transfer at a time
  // inputs change 1 ns after a pclk edge and outputs are sampled 1 ns before one, to stay clear of races at the edge
  initial begin
    static bit at_edge = 1'b0;
    wait (loaded);
    for (int i = 0; i < apb_cycle.size(); i++) begin
      logic [31:0] read_data;
      logic        slverr;

      if (cycle < apb_cycle[i]) begin
        wait (cycle >= apb_cycle[i]);
        at_edge = 1'b0;
      end
      if (!at_edge) @(posedge pclk);
      #1.0;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = apb_write[i];
      apb_paddr = apb_address[i];
      apb_pwdata = apb_write[i] ? apb_data[i] : 32'h0;
      apb_pstrb = apb_write[i] ? apb_strobe[i] : 4'h0;
      #20.0;
      apb_penable = 1'b1;
      #18.0;
      while (apb_pready !== 1'b1) #20.0;
      read_data = apb_prdata;
      slverr = apb_pslverr;
      #1.0;
      apb_done++;

      if ($isunknown(slverr)) begin
        note_error($sformatf("APB line %0d: apb_pslverr is unknown", apb_line[i]));
      end else if (apb_slverr[i] != SLVERR_EITHER && slverr != apb_slverr[i][0]) begin
        note_error($sformatf("APB line %0d: access to %03h gave pslverr %b, expected %0d",
                             apb_line[i], apb_address[i], slverr, apb_slverr[i]));
      end else if (!apb_write[i] && slverr === 1'b0 && (read_data & apb_mask[i]) !== (apb_data[i] & apb_mask[i])) begin
        note_error($sformatf("APB line %0d: read of %03h gave %08h, expected %08h under mask %08h",
                             apb_line[i], apb_address[i], read_data, apb_data[i], apb_mask[i]));
      end

      at_edge = i + 1 < apb_cycle.size() && cycle >= apb_cycle[i + 1];
      if (!at_edge) begin
        #1.0;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_pstrb = 4'h0;
        apb_pwdata = 32'h0;
      end
    end
  end

  // watchdog
  initial begin
    wait (loaded);
    #((end_cycle + 2000) * period_ns + 100000.0);
    note_error("watchdog: the run did not reach its END edge");
    finish_run();
  end

endmodule
