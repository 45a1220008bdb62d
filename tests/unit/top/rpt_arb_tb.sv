`timescale 1ns/1ps

module rpt_arb_tb;

  logic             clk_quarter = 1'b0;
  logic             rst_quarter_n = 1'b1;
  logic [3:0][45:0] remote_data = '0;
  logic [3:0]       remote_valid = '0;
  wire  [3:0]       remote_ready;
  wire  [47:0]      rpt_data;
  wire              rpt_valid;
  logic             rpt_ready = 1'b0;

  int          errors = 0;
  logic [45:0] pending [4][$];
  logic [45:0] sent [4][$];
  int          received = 0;
  int          total = 0;
  int          priority_remote = 0;
  logic [47:0] held_data;
  logic        held = 1'b0;

  rpt_arb dut (
    .scan_en       (1'b0),
    .clk_quarter   (clk_quarter),
    .rst_quarter_n (rst_quarter_n),
    .remote_data   (remote_data),
    .remote_valid  (remote_valid),
    .remote_ready  (remote_ready),
    .rpt_data      (rpt_data),
    .rpt_valid     (rpt_valid),
    .rpt_ready     (rpt_ready)
  );

  always #15.384 clk_quarter = !clk_quarter;

  function automatic void fail(string text);
    errors++;
    if (errors < 30) $display("ERROR: %0t: %s", $time, text);
  endfunction

  // checks at each edge, on the values that it samples
  always @(posedge clk_quarter) begin
    int grants;
    int expect_grant;
    int remote_field;
    if (rst_quarter_n) begin
      grants = 0;
      expect_grant = -1;
      for (int offset = 3; offset >= 0; offset--) begin
        if (remote_valid[(priority_remote + offset) % 4]) expect_grant = (priority_remote + offset) % 4;
      end
      for (int remote = 0; remote < 4; remote++) begin
        if (remote_ready[remote] && !remote_valid[remote]) fail("ready to a remote without a report");
        if (remote_ready[remote] && remote_valid[remote]) begin
          grants++;
          if (remote != expect_grant) fail($sformatf("remote %0d served, round robin gives %0d", remote, expect_grant));
          priority_remote = (remote + 1) % 4;
          sent[remote].push_back(remote_data[remote]);
          void'(pending[remote].pop_front());
        end
      end
      if (grants > 1) fail("two remotes served at once");
      if (held && (!rpt_valid || rpt_data !== held_data)) fail("report changed while stalled");
      if (rpt_valid && rpt_ready) begin
        remote_field = rpt_data[47:46];
        received++;
        if (sent[remote_field].size() == 0) begin
          fail("report from a remote that sent none");
        end else if (sent[remote_field].pop_front() !== rpt_data[45:0]) begin
          fail($sformatf("report of remote %0d out of order or changed", remote_field));
        end
      end
      held = rpt_valid && !rpt_ready;
      held_data = rpt_data;
    end else if (rpt_valid) begin
      fail("rpt_valid in reset");
    end
  end

  // the remotes present their next report, and the sink is ready at random
  always @(posedge clk_quarter) begin
    #1;
    for (int remote = 0; remote < 4; remote++) begin
      remote_valid[remote] = pending[remote].size() > 0;
      remote_data[remote] = pending[remote].size() > 0 ? pending[remote][0] : 46'($urandom());
    end
    rpt_ready = ($urandom() % 4) != 0;
  end

  initial begin
    #1;
    rst_quarter_n = 1'b0;
    #100;
    rst_quarter_n = 1'b1;
    for (int burst = 0; burst < 200; burst++) begin
      for (int remote = 0; remote < 4; remote++) begin
        int count;
        count = $urandom() % 4;
        if (burst % 13 == 0) count = 20;
        for (int index = 0; index < count; index++) begin
          pending[remote].push_back({6'(burst), 1'(remote), 3'(index), 36'($urandom())});
          total++;
        end
      end
      repeat ($urandom() % 12) @(posedge clk_quarter);
    end
    repeat (10000) @(posedge clk_quarter);
    if (received != total) fail($sformatf("%0d reports received, %0d sent", received, total));
    $display("%0d reports merged", received);
    if (errors == 0) begin
      $display("PASS rpt_arb_tb");
      $finish;
    end else begin
      $fatal(1, "FAIL rpt_arb_tb: %0d errors", errors);
    end
  end

endmodule
