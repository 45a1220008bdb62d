Huambo-ULC design review
========================

The plan was reviewed before design work by readers who had only the
requirements and the plan, and who worked concrete cases through it. A second
reading of the plan gave cases 10 to 15. Each fault below held for the plan.
The fix is in the specification, and the last column names the testbench run
(``+test=NAME``) or the check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 30 19

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A 32-entry prefetch FIFO sized from the average read deficit stalls each
       frame by about 40 cycles when a readout covers it, so at the minimum
       spacing occasions drift and after about 26 of them the weights arrive
       after the first combine read.
     - serious
     - No FIFO. Bit-reversed IFFT input, bin n at input (n − 11) mod 256, the
       read port shared by clk_core parity, bins 0 to 10 from a double buffer.
     - ``workload`` (exact 4,096 latency and ``occasion_cycles`` of 2,048); the
       read-port assertion in ``bin_reader``
   * - 2
     - A new occasion's first frame waits for an earlier occasion's readout and
       loses about 130 cycles at any FIFO depth.
     - moderate
     - Removed by the parity sharing of case 1; head bins are kept as they
       arrive.
     - ``workload``
   * - 3
     - A block left out of the combine (late, or not kept) never frees its
       slot, and after three such blocks the remote accepts nothing until
       ``rst_n``.
     - serious
     - A slot is freed 2,304 clk_half cycles after its own block's last bin,
       read or not.
     - ``late_remote``
   * - 4
     - A long block that ends 1,024 cycles after the previous one starts while
       all slots are held and overwrites a slot before its readout.
     - moderate
     - Blocks span at most 768 cycles; a block whose first bin finds no free
       slot is dropped and counted.
     - ``slots``
   * - 5
     - A commit during traffic changes an occasion in flight (an SRS length
       change reads 70 stale bins; a threshold applies to some roots only).
     - moderate
     - Each block takes its settings at its first bin and keeps them to the end
       of its readout; the length travels with the completion.
     - ``commits``
   * - 6
     - Gating the bin writer's clock without valid bins makes its spacing
       counter count only valid cycles, so legal blocks are dropped.
     - moderate
     - Only write data and energy registers are gated; framing, counters and
       flags run on the free clock.
     - ``workload`` (no block dropped at exactly the minimum spacing)
   * - 7
     - ``presetn`` shortly after a commit request lets the core load a mix of
       committed values and defaults.
     - moderate
     - The held commit is never reset; the core loads only on the rising
       synchronized request, so the commit is loaded whole or lost.
     - ``presetn_commit``
   * - 8
     - The partition outline did not follow from 62% utilization (2.4 mm²
       against 2.29 mm²).
     - moderate
     - Outline derived from the measured area at 62%; utilization defined as
       cells and memories over the core.
     - floorplan check in CI
   * - 9
     - The memory clock pins were counted as 28 per domain, which would leave
       16 clk_core pins, the early bin read clocks among them, out of the clock
       report.
     - moderate
     - All 56 functional memory clock pins are listed by domain; skew counts
       them.
     - clock report at each level and flat
   * - 10
     - Two remotes with equal peaks and channel phases of 0 and 180 degrees get
       equal real weights, and their bins cancel in the sum.
     - serious
     - The summary carries a complex channel estimate (the IFFT value at the
       strongest peak, or bin 0 of an SRS block), and the weights are its
       scaled conjugate.
     - ``weights``
   * - 11
     - Remotes that end 60 cycles apart move T so that a third occasion's SRS
       weights overwrite a set whose readout is still running.
     - moderate
     - Three weight sets, used in turn.
     - ``weights``
   * - 12
     - Different tags ending 100 cycles apart on different ports open two
       occasions whose east streams overlap.
     - moderate
     - An occasion whose T is less than 960 clk_half cycles after the previous
       accepted one is dropped and counted before it gets a readout.
     - ``spacing``
   * - 13
     - After ``rst_n`` a block that starts right after the release is framed
       with reset-value settings before the configuration is reloaded.
     - moderate
     - West ports stay closed until the reloaded configuration is valid and
       open only at a block boundary.
     - ``reset_open``
   * - 14
     - If ``rst_n`` restarted the dividers, the divided clocks could come back
       one clk_core cycle away from the neighbors' and sample west data at the
       wrong edge.
     - moderate
     - The dividers are never reset by ``rst_n``; the divided domains stay in
       reset until a ``div_sync``, which finds them in phase and changes
       nothing.
     - ``rst_n_mid``, ``reset_open``, the phase bench
   * - 15
     - A commit that lands between the first bins of two remotes of one
       occasion gives them different roots or lengths.
     - moderate
     - Each commit names the first occasion number that uses it, and every
       partition adopts it at its first block at or past that number, counted
       from its previous block or from the occasion that the top opened last,
       whichever came later, as the top counts. A due commit drops any earlier
       one that waits, so a remote without a block in that occasion changes at
       its next one to the commit that the others use, however long it has
       sent nothing and whatever occasions no remote sent. The top and every
       partition take each load and each number of the top on the same
       clk_half edge, so all hold the same waiting commits whenever a commit
       loads.
     - ``commits``, ``commit_skipped``, ``commit_silent``, ``commit_first``,
       ``commit_three``, ``commit_pause``, ``commit_between``,
       ``commit_stopped``, ``commit_jump``, ``commit_inflight``,
       ``commit_inflight_length``

Not checked by the review: fast-corner hold and OCV on the ratio paths, clock
insertion beyond estimates, reset recovery and removal, routing demand in the
top's column, IR drop figures and grid pitches, and the scan plan. These are
left to the layout runs and the sign-off.

Release 1.3
-----------

The plan of the derivative with a wider column and spare cells was read the
same way, against the requirements, the floorplan manual, the outline script,
the flow settings and the specification's limits. Its five faults were fixed
before the layout work began.

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 30 19

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 16
     - A column of 470 um fed to the outline script gives 229.29 core rows,
       rounded up to 230, and a die of 3,039.36 x 3,647.28 um
       (11,085,397 um²), over the 11.0 mm² goal. Any column above about
       463 um gives 230 rows.
     - serious
     - The partition is fixed at 229 rows, its width follows from its area at
       62%, and the column takes the rest. The outline script fails when
       either die exceeds its goal.
     - ``make outline`` (seen to fail on 230 rows), sign-off's die area goals
   * - 17
     - The floorplans place every pin from the pin files, which only a
       floorplan can write. On the new outline the partition's east pins
       would stand 76 um outside its die, and the top's west pins off their
       partition pins' lines, so neither floorplan would start.
     - moderate
     - A script moves the present pins onto the new outlines, keeping layer,
       edge and order.
     - ``make pin-outline``, both floorplans, the floorplan check
   * - 18
     - A spare flip-flop present at placement is swapped to a scan flop, and
       the chain stitcher stops on its tied clock. Inserted later as a plain
       flop, it gives a late fix a register that no chain reaches. Set
       dont_touch, it stops the clock tree builder.
     - moderate
     - Spare flip-flops are scan flops, inserted after stitching with every
       input tied, left off the chains and free.
     - the place and clock stages, ``make scan-shift``, sign-off
   * - 19
     - The spare count rested on about 22 gates for the zero test, the size
       difference of two separately synthesized cones. Reducing a 28-bit
       power to one signal takes 27 two-input gates, one more joins the
       compare, and nine loads need a buffer.
     - moderate
     - The count is derived from those 29 cells plus a margin, and a fix of
       release 1.2.1's size is stated to need a placement ECO.
     - ``make spare-list`` (gates near the peak search)
   * - 20
     - A cluster of NAND, NOR, inverter, buffer, XOR, multiplexer,
       AND-OR-invert and a flip-flop has 17 inputs or more, and one low tie
       cell for all of them breaks the fanout limit of 8.
     - moderate
     - Each tie cell drives at most eight spare inputs.
     - ``make spare-list``, sign-off's electrical check

Not checked by this review: whether the column's routing margin of +0.10 can
be reached, since the gcells that congested in the 40 um channel stay at its
limit and only a global route can judge it.
