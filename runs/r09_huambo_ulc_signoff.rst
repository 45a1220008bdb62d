R09: first whole sign-off of the top
====================================

``signoff run signoff/huambo_ulc.toml --record`` on the top of R07 (RTL of
commit 88aed35, the partition of R08) took 21 minutes, 19 of them DRC. 29
checks passed, among them slack in both modes at all corners, clocks,
crossings, equivalence, gate-level simulation, mutants (26 of 30, 16 of 20),
coverage (99.2% of lines, 98.5% of branches), IR drop, DRC, LVS, levels (the
partition's passing run) and the three goals. Two failed:

* ``antenna``: 8 nets break the cumulative antenna ratio on Metal4, all of
  them top nets into partition input pins, for example ``_00512_`` at
  ``u_remote2/scan_in[4]`` (443.86 against 200) and ``net5884`` at
  ``u_remote1/cfg_roots[5]`` (699.12). The flow's own antenna check had
  passed. The cause and the fix are in the next run's record.
* ``record``: a pending row for the recorded figures stood after this run
  wrote them. The row goes.

The lines of the report are in ``excerpts/r09_huambo_ulc_signoff.txt``.

================================ ====================
Figure                           Value
================================ ====================
Setup slack, slow corner         +0.847 ns
Hold slack, fast corner          +0.093 ns
Clock latency (top registers)    2.96 ns
Port skew                        0.214 ns
IR drop                          0.16%
Power, workload                  279.7 mW
Die                              3026.9 x 3632.2 um
Cells, all levels                208,575
================================ ====================

The sign-off's ``clock_skew_ns`` of 2.94 ns counts the two divider
flip-flops, which are clocked at the clk_core root on purpose and launch only
the divided clocks. The project's flat clock report gives the spread over the
data registers and memory clock pins of each domain: 0.462 ns for clk_core
with its 44 memory pins, 0.269 ns for clk_half, and 0.517 ns over all three
datapath clocks together.
