`timescale 1ns/1ps

module combine_seq_tb;

  localparam int LATENCY_READ = 4086;

  typedef struct {
    int         remote;
    int         reference;
    logic [5:0] tag;
    logic [1:0] slot;
    logic [7:0] length;
  } block_t;

  typedef struct {
    int         edge_number;
    int         remote;
    logic [8:0] address;
  } read_t;

  typedef struct {
    int         edge_number;
    logic [4:0] number;
  } opening_t;

  typedef struct {
    int          edge_number;
    logic [4:0]  number;
    logic [15:0] keep;
  } commit_t;

  logic             clk_core = 1'b0;
  logic             rst_core_n = 1'b0;
  logic             clk_half = 1'b0;
  logic             rst_half_n = 1'b0;
  logic [3:0]       blk_done = '0;
  logic [3:0][1:0]  blk_slot = '0;
  logic [3:0][5:0]  blk_tag = '0;
  logic [3:0][7:0]  blk_len = '0;
  logic             cfg_valid = 1'b0;
  logic             cfg_seq = 1'b0;
  logic [4:0]       cfg_first_tag = '0;
  logic [15:0]      cfg_srs_keep = 16'h0100;
  logic [2:0]       set_ready = 3'b000;
  wire  [3:0]       cmb_rd_valid;
  wire  [3:0][8:0]  cmb_rd_addr;
  wire              cmb_opened;
  wire  [4:0]       cmb_open_tag;
  wire              read_strobe;
  wire  [3:0]       read_use;
  wire  [1:0]       read_set;
  wire  [5:0]       read_tag;
  wire              read_ready;
  wire              handover_flag;
  wire  [1:0]       handover_set;
  wire  [5:0]       handover_tag;
  wire  [3:0]       handover_mask;
  wire  [3:0][1:0]  handover_slot;
  wire  [15:0]      handover_keep;
  wire  [2:0]       late_blocks;
  wire              dropped_occasion;
  wire              commit_room;

  int      errors = 0;
  int      edge_number = 0;
  block_t  blocks [$];
  read_t   expected [$];
  read_t   observed [$];
  int      expected_late = 0;
  int      expected_dropped = 0;
  int      expected_occasions = 0;
  int      counted_late = 0;
  int      counted_dropped = 0;
  int      handovers = 0;
  logic    last_flag = 1'b0;
  int      readouts = 0;
  int      last_strobe = -10;
  logic [5:0] expected_handover_tag [$];
  logic [3:0] expected_handover_mask [$];
  logic [15:0] expected_handover_keep [$];
  commit_t commits [$];
  opening_t openings_expected [$];
  opening_t openings_observed [$];
  logic    opened_before = 1'b0;
  logic [4:0] open_tag_before = '0;

  combine_seq dut (
    .scan_en          (1'b0),
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .clk_half         (clk_half),
    .rst_half_n       (rst_half_n),
    .blk_done         (blk_done),
    .blk_slot         (blk_slot),
    .blk_tag          (blk_tag),
    .blk_len          (blk_len),
    .cfg_valid        (cfg_valid),
    .cfg_seq          (cfg_seq),
    .cfg_first_tag    (cfg_first_tag),
    .cfg_srs_keep     (cfg_srs_keep),
    .commit_room      (commit_room),
    .set_ready        (set_ready),
    .cmb_rd_valid     (cmb_rd_valid),
    .cmb_rd_addr      (cmb_rd_addr),
    .cmb_opened       (cmb_opened),
    .cmb_open_tag     (cmb_open_tag),
    .read_strobe      (read_strobe),
    .read_use         (read_use),
    .read_set         (read_set),
    .read_tag         (read_tag),
    .read_ready       (read_ready),
    .handover_flag    (handover_flag),
    .handover_set     (handover_set),
    .handover_tag     (handover_tag),
    .handover_mask    (handover_mask),
    .handover_slot    (handover_slot),
    .handover_keep    (handover_keep),
    .late_blocks      (late_blocks),
    .dropped_occasion (dropped_occasion)
  );

  always #5 clk_core = !clk_core;

  always @(posedge clk_core) begin
    clk_half <= !clk_half;
  end

  function automatic void fail(string text);
    errors++;
    if (errors < 30) $display("ERROR: %s", text);
  endfunction

  // stimulus: blk_done is registered at edge T + 6
  always @(posedge clk_core) begin
    edge_number++;
    #1;
    blk_done = '0;
    foreach (blocks[index]) begin
      if (blocks[index].reference + 6 == edge_number) begin
        blk_done[blocks[index].remote] = 1'b1;
        blk_slot[blocks[index].remote] = blocks[index].slot;
        blk_tag[blocks[index].remote] = blocks[index].tag;
        blk_len[blocks[index].remote] = blocks[index].length;
      end
    end
  end

  // what each edge registered, seen just after it
  always @(posedge clk_core) begin
    #2;
    for (int remote = 0; remote < 4; remote++) begin
      if (cmb_rd_valid[remote]) begin
        observed.push_back('{edge_number, remote, cmb_rd_addr[remote]});
      end
    end
    if (read_strobe) begin
      if (edge_number - last_strobe > 2) begin
        if (readouts < expected_handover_tag.size()) begin
          if (read_tag !== expected_handover_tag[readouts]) fail($sformatf("readout %0d: tag %0d", readouts, read_tag));
          if (read_use !== expected_handover_mask[readouts]) fail($sformatf("readout %0d: remotes %b", readouts, read_use));
          if (read_set !== 2'(readouts % 3)) fail($sformatf("readout %0d: weight set %0d", readouts, read_set));
          if (read_ready !== set_ready[readouts % 3]) fail($sformatf("readout %0d: ready %b", readouts, read_ready));
        end
        readouts++;
      end
      last_strobe = edge_number;
    end
    if (cmb_opened !== opened_before || (cmb_opened && cmb_open_tag !== open_tag_before)) begin
      if (cmb_opened !== 1'b1) fail($sformatf("cmb_opened %b after an occasion opened", cmb_opened));
      openings_observed.push_back('{edge_number, cmb_open_tag});
      opened_before = cmb_opened;
      open_tag_before = cmb_open_tag;
    end
    counted_late += late_blocks;
    counted_dropped += dropped_occasion;
    if (handover_flag !== last_flag) begin
      last_flag = handover_flag;
      if (handovers < expected_handover_tag.size()) begin
        if (handover_tag !== expected_handover_tag[handovers]) fail($sformatf("hand-over %0d: tag %0d, expected %0d", handovers, handover_tag, expected_handover_tag[handovers]));
        if (handover_mask !== expected_handover_mask[handovers]) fail($sformatf("hand-over %0d: mask %b, expected %b", handovers, handover_mask, expected_handover_mask[handovers]));
        if (handover_keep !== expected_handover_keep[handovers]) fail($sformatf("hand-over %0d: keep %0d, expected %0d", handovers, handover_keep, expected_handover_keep[handovers]));
        if (handover_set !== 2'(handovers % 3)) fail($sformatf("hand-over %0d: weight set %0d", handovers, handover_set));
      end
      handovers++;
    end
  end

  // matching rules, block by block in the order of T
  task automatic model();
    block_t sorted [$];
    int     open_first [logic [5:0]];
    int     open_members [logic [5:0]][$];
    int     accepted_end [logic [5:0]];
    logic [15:0] open_keep [logic [5:0]];
    int     previous = -100000;
    bit     have_previous = 1'b0;
    int     adopted = 0;
    logic [15:0] keep = 16'h0100;
    int     index;
    logic [5:0] closing [$];

    sorted = blocks;
    sorted.sort() with (item.reference * 4 + item.remote);
    index = 0;
    for (int now = 0; now < 200000; now++) begin
      // windows that close now
      closing = '{};
      foreach (open_first[tag]) begin
        if (now == open_first[tag] + 129) closing.push_back(tag);
      end
      foreach (closing[position]) begin
        logic [5:0] tag = closing[position];
        begin
          int reference = -1;
          int setter = -1;
          logic [3:0] mask = '0;
          foreach (open_members[tag][member]) begin
            block_t block = sorted[open_members[tag][member]];
            if (block.reference > reference || (block.reference == reference && block.remote < sorted[setter].remote)) begin
              reference = block.reference;
              setter = open_members[tag][member];
            end
          end
          foreach (open_members[tag][member]) begin
            block_t block = sorted[open_members[tag][member]];
            if (block.length != sorted[setter].length) begin
              expected_late++;
            end else begin
              mask[block.remote] = 1'b1;
            end
          end
          if (have_previous && reference - previous < 1920 && previous - reference < 1920) begin
            expected_dropped++;
          end else begin
            previous = reference;
            have_previous = 1'b1;
            accepted_end[tag] = reference + LATENCY_READ + 2 * (sorted[setter].length - 1);
            expected_occasions++;
            expected_handover_tag.push_back(tag);
            expected_handover_mask.push_back(mask);
            expected_handover_keep.push_back(open_keep[tag]);
            for (int bin = 0; bin < sorted[setter].length; bin++) begin
              for (int remote = 0; remote < 4; remote++) begin
                if (mask[remote]) begin
                  foreach (open_members[tag][member]) begin
                    if (sorted[open_members[tag][member]].remote == remote) begin
                      expected.push_back('{reference + LATENCY_READ + 2 * bin, remote, 9'(170 * sorted[open_members[tag][member]].slot + bin)});
                    end
                  end
                end
              end
            end
          end
          open_first.delete(tag);
          open_members.delete(tag);
          open_keep.delete(tag);
        end
      end
      foreach (accepted_end[tag]) begin
        if (now > accepted_end[tag]) accepted_end.delete(tag);
      end
      // blocks whose T is now
      while (index < sorted.size() && sorted[index].reference == now) begin
        logic [5:0] tag = sorted[index].tag;
        if (open_first.exists(tag)) begin
          if (now - open_first[tag] <= 128) open_members[tag].push_back(index);
          else expected_late++;
        end else if (accepted_end.exists(tag)) begin
          expected_late++;
        end else begin
          open_first[tag] = now;
          open_members[tag] = '{index};
          // The number seen by the partitions changes only with a new tag[4:0]. A commit falls due
          // once a new number reaches its occasion, counted from the previous number.
          if (openings_expected.size() == 0 || openings_expected[$].number != tag[4:0]) begin
            if (adopted < commits.size() && now > commits[adopted].edge_number) begin
              logic [4:0] base;
              logic [4:0] named;
              named = commits[adopted].number;
              base = openings_expected.size() == 0 ? named ^ 5'h10 : openings_expected[$].number;
              if (5'(named - base) <= 5'(tag[4:0] - base)) begin
                keep = commits[adopted].keep;
                adopted++;
              end
            end
            openings_expected.push_back('{now, tag[4:0]});
          end
          open_keep[tag] = keep;
        end
        index++;
      end
    end
  endtask

  function automatic int third(int one, int two);
    for (int remote = 0; remote < 4; remote++) begin
      if (remote != one && remote != two) return remote;
    end
    return 0;
  endfunction

  task automatic add(int remote, int reference, logic [5:0] tag, int slot, int length);
    blocks.push_back('{remote, reference, tag, 2'(slot), 8'(length)});
  endtask

  initial begin
    int base;

    // occasions from T = 1000 on, every one a case of the rules
    base = 1000;
    // all four together
    for (int remote = 0; remote < 4; remote++) add(remote, base, 6'd1, remote % 3, 139);
    // spread over the window, the latest at exactly 128, and one late block
    base += 2048;
    add(0, base, 6'd2, 1, 139);
    add(1, base + 40, 6'd2, 2, 139);
    add(2, base + 128, 6'd2, 0, 139);
    add(3, base + 130, 6'd2, 1, 139);
    // SRS of 170, one remote with another length, a tie at the latest T
    base += 2048;
    add(3, base, 6'd35, 2, 170);
    add(0, base + 10, 6'd35, 0, 170);
    add(1, base + 10, 6'd35, 1, 100);
    add(2, base + 4, 6'd35, 2, 170);
    // 959 clk_half cycles after it is dropped, 960 is accepted
    add(0, base + 10 + 1918, 6'd36, 1, 20);
    add(1, base + 10 + 1918, 6'd36, 2, 20);
    add(2, base + 10 + 1920, 6'd37, 0, 5);
    base += 1930;
    // two tags open at once, and blocks of one remote far apart
    base += 2048;
    add(0, base, 6'd3, 2, 139);
    add(1, base + 2, 6'd4, 0, 139);
    add(2, base + 6, 6'd3, 1, 139);
    add(3, base + 3000, 6'd3, 0, 139);
    // during that occasion's readout its tag is still open, after it not
    add(2, base + 4100, 6'd3, 2, 139);
    add(1, base + 4600, 6'd3, 1, 139);
    // blocks finishing in the order 3, 2, 1, 0 within four cycles
    base += 8192;
    add(3, base, 6'd5, 0, 1);
    add(2, base + 2, 6'd5, 0, 1);
    add(1, base + 4, 6'd5, 0, 1);
    add(0, base + 6, 6'd5, 0, 1);
    // a new commit's SRS_KEEP, taken when the top's number reaches the occasion that it names
    base += 4096;
    add(0, base, 6'd38, 1, 7);
    add(1, base + 2048, 6'd39, 1, 7);
    add(2, base + 4096, 6'd40, 1, 7);
    commits.push_back('{base + 3000, 5'd8, 16'h0777});
    base += 8192;
    // the same with the named occasion opened by remote 3, and then by remote 1, so that the top
    // takes it in either phase of clk_half
    add(1, base, 6'd25, 1, 7);
    add(3, base + 2048, 6'd26, 1, 7);
    commits.push_back('{base + 1000, 5'd26, 16'h0999});
    base += 8192;
    add(0, base, 6'd27, 1, 7);
    add(1, base + 2048, 6'd28, 1, 7);
    commits.push_back('{base + 1000, 5'd28, 16'h0AAA});
    base += 8192;

    // for both phases of the one-remote-a-cycle turn: every pair of remotes
    // finishing two cycles apart, with a third 130 cycles after the first,
    // and every pair tied on T with different lengths
    for (int phase = 0; phase < 2; phase++) begin
      for (int early = 0; early < 4; early++) begin
        for (int late = 0; late < 4; late++) begin
          if (late != early) begin
            add(early, base + 2 * phase, 6'(9 + 4 * early + late), 0, 139);
            add(late, base + 2 * phase + 2, 6'(9 + 4 * early + late), 1, 139);
            add(third(early, late), base + 2 * phase + 130, 6'(9 + 4 * early + late), 2, 139);
            base += 2048;
          end
          if (late > early) begin
            add(early, base + 2 * phase, 6'(40 + 4 * early + late), 0, 50);
            add(late, base + 2 * phase, 6'(40 + 4 * early + late), 1, 60);
            base += 2048;
          end
        end
      end
    end
    // random traffic at the minimum spacing, with jitter inside and around
    // the window
    for (int occasion = 0; occasion < 40; occasion++) begin
      logic [5:0] tag;
      tag = 6'($urandom() % 64);
      for (int remote = 0; remote < 4; remote++) begin
        int jitter;
        jitter = 2 * ($urandom() % 72);
        if (occasion % 5 != remote) begin
          add(remote, base + jitter, tag, $urandom() % 3, (tag[5] ? 1 + ($urandom() % 2) * 169 : 139));
        end
      end
      base += 2048 + 2 * ($urandom() % 4);
    end
    model();

    // run
    #20;
    rst_core_n = 1'b1;
    #30;
    rst_half_n = 1'b1;
    cfg_valid = 1'b1;
    set_ready = 3'b101;
    // each commit loads before the blocks of the occasion that it names
    foreach (commits[index]) begin
      wait (edge_number == commits[index].edge_number);
      cfg_seq = !cfg_seq;
      cfg_first_tag = commits[index].number;
      cfg_srs_keep = commits[index].keep;
    end
    wait (edge_number == base + 6000);

    // compare
    if (observed.size() != expected.size()) fail($sformatf("%0d reads, expected %0d", observed.size(), expected.size()));
    for (int index = 0; index < observed.size() && index < expected.size(); index++) begin
      if (observed[index] != expected[index]) begin
        fail($sformatf("read %0d: edge %0d remote %0d address %0d, expected edge %0d remote %0d address %0d", index,
          observed[index].edge_number, observed[index].remote, observed[index].address,
          expected[index].edge_number, expected[index].remote, expected[index].address));
      end
    end
    if (openings_observed.size() != openings_expected.size()) begin
      fail($sformatf("%0d changes of the opened number, expected %0d", openings_observed.size(), openings_expected.size()));
    end
    for (int index = 0; index < openings_observed.size() && index < openings_expected.size(); index++) begin
      int delay;
      delay = openings_observed[index].edge_number - openings_expected[index].edge_number;
      if (openings_observed[index].number !== openings_expected[index].number) begin
        fail($sformatf("opening %0d: number %0d, expected %0d", index, openings_observed[index].number, openings_expected[index].number));
      end
      // blk_done at T + 6, a hop, up to three cycles for the remote's turn, and the register
      if (delay < 9 || delay > 12) fail($sformatf("opening %0d: number seen at T + %0d", index, delay));
    end
    if (counted_late != expected_late) fail($sformatf("LATE_BLOCKS counted %0d, expected %0d", counted_late, expected_late));
    if (counted_dropped != expected_dropped) fail($sformatf("DROP_OCCASIONS counted %0d, expected %0d", counted_dropped, expected_dropped));
    if (handovers != expected_occasions) fail($sformatf("%0d hand-overs, expected %0d", handovers, expected_occasions));
    if (readouts != expected_occasions) fail($sformatf("%0d readouts, expected %0d", readouts, expected_occasions));

    $display("%0d blocks, %0d occasions read, %0d reads, %0d late, %0d dropped, %0d opened numbers, %0d commits", blocks.size(), expected_occasions, expected.size(), expected_late, expected_dropped, openings_expected.size(), commits.size());
    if (errors == 0) begin
      $display("PASS combine_seq_tb");
      $finish;
    end else begin
      $fatal(1, "FAIL combine_seq_tb: %0d errors", errors);
    end
  end

endmodule
