R06: clock trees and timing closed at both levels
=================================================

Both levels were rebuilt from the RTL of commit 88aed35 with the flow of
commit 99073a0, and routed with no router markers. The top's clock insertion
had been 6.1 to 7.6 ns against the limit of 5.1 ns (R02).

Causes found and fixes, in the order the runs showed them:

* The partition's clock root buffer sat 900 um from its pin, and a pipeline's
  clock gate set the latency. Routing the clock trees on Metal4 and Metal5
  with a strong buffer at each port took the mean arrival from 1.76 to
  1.49 ns.
* A top tree built only on named clock nets left the gated subtrees unbuilt
  (latency 10 to 23 ns). The tree is now built from the clock sources and the
  root buffers are added afterwards.
* The divider output had a 1.58 ns edge, because it also fed the divider
  logic 1.3 mm away. A buffer beside the flip-flop now takes those loads.
* The register list of clk_core held the divided clocks' registers too; it now
  keeps only the pins that clk_core itself reaches.
* Padding at the trunk ends drove the partition pins with 0.37 to 0.58 ns
  edges. The padding now stands at the trunk head, and the trunk heads at the
  root, which cut the flat spread from 0.704 to 0.644 ns.
* Hold buffers on the west-port nets were placed 2.6 mm away in the column,
  and global routing failed. The west pins now line up with the partition
  pins, beside a 10 um strip of rows for their buffers.
* The memory clock pins, padded on the tree's first branches, drifted after
  routing (latest pin 1.949 ns). They now hang on short branches at matching
  depth, and the partition's clk_core spread went from 0.652 to 0.333 ns.
* Flat hold at the fast corner on the east outputs was −0.044 ns. A 0.25 ns
  hold margin for the whole top cost 4,600 buffers, so instead each output on
  a divided clock gets one delay cell after hold repair (104 cells), and the
  west inputs of a partition the same.
* The partition's drop was 1.71% and 1.94% against its 1.5% share; the strap
  pitch went from 37.8 to 25.2 um, giving about 1.0%.
* The sign-off's electrical check found ports without buffers and, after the
  last RTL change, eight reset pins with 2.60 ns edges against a 2.507 ns
  limit; every port is buffered and a repair pass follows global routing.

========================================= ============== ==============
Figure                                    Before (R02)   R06
========================================= ============== ==============
Latest clock sink, flat, slow corner      6.1 to 7.6 ns  3.178 ns
Partition tree mean (core, half, quarter) 1.71, 1.75,    1.53, 1.49,
                                          1.90 ns        1.53 ns
Top pin to partition clock pin            about 4.2 ns   1.39 to 1.63 ns
Spread of all three datapath clocks,      not measured   0.517 ns
flat, 56 memory pins included (slow)
Same, fast corner                         not measured   0.244 ns
Partition routed WNS / hold               +0.286/+0.051  +0.197/+0.070
Top routed WNS / hold                     −1.021/−0.091  +0.742/+0.088
Flat setup, slow / hold, fast             not run        +0.197/+0.043
Partition drop VDD / VSS                  1.63% / 1.31%  1.08% / 0.94%
Top drop VDD / VSS                        0.30% / 0.83%  0.32% / 1.24%
========================================= ============== ==============

The figures come from the flow's own timing with extracted parasitics and
from its flat timing script; the drops from the flow's own analysis at the
tool's default activity. The bin read clocks lead the registers by 0.27 to
0.30 ns. Shift-mode timing is left to the sign-off.
