R01: first synthesis of the partition
=====================================

The partition was synthesized at full size from the first complete RTL, at
the slow corner with the 7.692 ns clock, once with two correlator pipelines
and once with one, to set ``CORR_PIPES``.

============== ======== ====== ======================
CORR_PIPES     Cells    Flops  Worst slack (no repair)
============== ======== ====== ======================
2              79,080   9,530  −2.05 ns
1              44,425   4,971  −1.50 ns
============== ======== ====== ======================

One pipeline alone is about 31,800 cells (3,283 flops), most of it the
twiddle multipliers of IFFT stages 4 to 8 (about 16,900 cells), the window
search (3,900) and the root multiplier (2,400). The rest of the partition is
about 13,000 cells, of which the head-bin double buffer is the largest part.

Two pipelines exceed the limit of 58,000 cells, and one is nearest to the
estimate of 29,000, so ``CORR_PIPES`` is 1. A partition then searches four
roots per antenna in each occasion instead of eight, which the requirements
accept.

The worst path before repair was the threshold multiply in the bin writer
(31 by 16 bits on clk_half), which static timing without a wire load model
gave 4.2 ns of slack. Placed timing is in the later runs.
