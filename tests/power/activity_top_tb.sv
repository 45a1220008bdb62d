`timescale 1ns/1ps

module activity_top_tb;
  huambo_ulc_tb bench ();

  initial begin
    string file;
    if (!$value$plusargs("activity=%s", file)) begin
      file = "activity.saif";
    end
    $dumpfile(file);
    $dumpvars(0, bench.dut);
  end
endmodule
