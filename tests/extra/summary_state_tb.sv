`timescale 1ns/1ps

module summary_state_tb;
  huambo_ulc_tb bench ();

  // the run summary_order is written for 8 such reads in three formations
  localparam int EXPECTED_READS = 8;

  int formations;
  int older_reads;
  int matched;

  // formations that read a remote's older summary
  always @(posedge bench.dut.u_occ_tracker.clk_quarter) begin
    if (bench.dut.u_occ_tracker.rst_quarter_n && bench.dut.u_occ_tracker.phase == 3'd0
        && bench.dut.u_occ_tracker.found) begin
      formations++;
      for (int remote = 0; remote < 4; remote++) begin
        if (bench.dut.u_occ_tracker.found_mask[remote]) begin
          case (bench.dut.u_occ_tracker.found_hit[remote])
            2'b01: matched = 0;
            2'b10: matched = 1;
            default: matched = -1;
          endcase
          if (matched >= 0 && bench.dut.u_occ_tracker.summary_newer[remote] != matched[0]) begin
            older_reads++;
          end
        end
      end
    end
  end

  final begin
    if (older_reads >= EXPECTED_READS) begin
      $display("SUMMARY STATE PASS: %0d reads of an older summary in %0d formations", older_reads, formations);
    end else begin
      $display("SUMMARY STATE FAIL: %0d reads of an older summary in %0d formations, %0d expected", older_reads,
               formations, EXPECTED_READS);
    end
  end
endmodule
