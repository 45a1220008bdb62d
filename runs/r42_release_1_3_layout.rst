R42: release 1.3 on the new outline, trials before the clean build
==================================================================

Release 1.3 takes the function of release 1.2.2 and lays out both levels
again from synthesis on a new outline with a wider column and spare cells.
This record covers the commits from 9925044 to b3017f9: the merge of both
patches into the sources, the outline and pin files, the spare cells, the
combiner block and the fixes that the trial layouts and sign-off runs called
for. The first clean build is R43, and the clean build of record is R45.

Sources
-------

Both patches of ``eco/`` were applied to the sources in commit 9925044. The
patched copy that ``make eco2-source`` writes at tag ``v1.2.2`` was compared
with the sources of the main line::

   $ diff -r <v1.2.2 checkout>/build/eco2/src/rtl rtl; echo "exit $?"
   exit 0
   $ diff -r <v1.2.2 checkout>/build/eco2/src/model model; echo "exit $?"
   exit 0
   $ diff -r <v1.2.2 checkout>/build/eco2/src/designs designs; echo "exit $?"
   exit 0
   $ diff <v1.2.2 checkout>/build/eco2/src/design.json design.json; echo "exit $?"
   exit 0

``tests/cases`` differs only in its ``README.rst``, whose text now gives the
rule of release 1.3 as the design's rule (commit 5071c95). The partition's
synthesis of the merged RTL is byte for byte the netlist that release
1.2.2's ECO synthesized.

``make eco2-case-check`` at ``v1.2.2`` passed all 17 case files on release
1.2.2 (``threshold_zero`` and ``tb_zero`` failing on 1.2.1, as there). ``make
bench`` on the merged RTL passed the same 17, and each log equals the log of
the same case on 1.2.2 line for line, apart from the case file's path. The
generator writes all 14 generated case files again unchanged. The unit
benches of ``corr_pipe``, ``peak_search``, ``corr_pipe_compare`` and
``block`` compared with references that still used the compare of release
1.2, and follow the merged rule since commit 6fefe7e.

The function runs of sign-off (``--only lock,design,bench,mutants,coverage``)
gave the verdicts of release 1.2.2: partition 28 of 30 and 16 of 20 mutants
(survivors 18 and 23, control 94, 97, 102 and 108), 633 of 636 lines and 285
of 286 branches; top 26 of 30 and 19 of 20 (survivors 0, 1, 14 and 27,
control 104), 1,398 of 1,414 lines and 577 of 588 branches. No new survivor
appeared. ``signoff lock`` gave LOCK PASS.

Outline and pins
----------------

``make outline`` on the merged netlist::

   standard cells          542,028 um2
   spare cells             7,316 um2 (32 clusters)
   partition die           2489.76 x 873.18 um (2,174,009 um2)
   top die                 3026.88 x 3632.16 um (10,994,112 um2)
   top column              466.88 um

With ``PARTITION_ROWS=230`` it stopped as it must::

   partition die           2479.20 x 876.96 um (2,174,159 um2)
   top die                 3039.84 x 3647.70 um (11,088,424 um2)
   outline: the top's die of 11,088,424 um2 is over 11,000,000 um2

``flow/scripts/pin_outline.py``, given the outlines of release 1.2.2, wrote
both pin files of release 1.2.2 again unchanged, and then moved them onto
the new outlines: 372 east pins of the partition onto x = 2,489.76 um, the
top's north pins 75.36 um east, its east pins 45.36 um north, and its west
pins onto partitions at y = 2,721.60, 1,825.74, 929.88 and 34.02 um. Both
floorplans placed every pin from the new files, and the floorplan checks
passed.

Spare cells
-----------

The first whole sign-off run of the partition with spare cells stopped on
the netlist that sign-off exports::

   ERROR power   ... ERROR: Cannot add cell `\spare_00_tie_0' because a signal
                 with the same name was already created

Each tie net was named like its tie cell. The nets are now
``spare_NN_low_K`` (commit cbd165c), and the run after it, on that commit
with both patches applied to the working copy (whose partition netlist is
byte for byte the merged one), gave::

   SIGNOFF PASS ulc_remote: 30 passed; not applicable: frozen, rebuilt, levels, faults

with ``structure``, ``electrical``, ``equiv``, ``rtl``, ``gatesim`` and
``lvs`` passing on the open outputs, the tie cells of eight loads and the
scan flip-flops that stand on no chain. The top's run on the same layout
passed 30 checks and failed only ``record``, on the new die and core area
and the wire length, which the recorded figures of release 1.2 do not hold
(R45 records them). That run's DRC overlapped a later layout of the top and
is not counted.

The flow-check cases of the metal-only ECO round passed: ``spare`` put the
data input of ``u_pipe0.u_peak_search.g_window[4].window_power[8]`` behind
``spare_00_buf_2_10`` (6.7 um away) and routed it with no router violation
and no cell changed, and ``spare_cell``, the same fix with one new cell,
stopped the round with "a metal-only change added, moved, resized or
removed 1 cells".

Clock of the south bin memory
-----------------------------

The first partition on the new outline missed setup at the slow corner::

   u_bins1.u_macro (B_CLK) to u_bins1.read_data_q[0]   slack -0.052 ns
   clock: no tree net brings u_bins1.u_macro/B_CLK to 1.349, the earliest gives 1.513

The read clock must lead the registers by 0.3 ns. Its branch was tried only
on the 16 tree nets whose estimated arrival was nearest the target, and all
of them lay behind the north bin memory's padded branch, 0.16 ns late. The
four nets that the estimate takes for the earliest are now tried as well
(commit f906f92). The branch then joined ``clknet_0_clk_core`` at 1.352 ns
for 1.349 ns, and the partition finished at +0.097 ns.

Column margin
-------------

Each trial below was laid out through detailed routing and judged by ``make
column-margin`` on its global route.

============================================ ======== =====================================
Trial                                        Margin   First congested gcells
============================================ ======== =====================================
Block against the channel, 60% (407 x 744)   under 0  2 in the channel before detailed
                                                      routing, x = 2,513 and 2,542 um
40 um lane, 60% (367 x 825)                  +0.00    channel and lane at y = 1,872 to
                                                      1,886 um, at +0.02
Lane kept free while placing, 60%            +0.00    block's south-west corner, at +0.02
The same at 50% (367 x 990)                  +0.08    inside the block under a TopMetal1
                                                      strap, at +0.10
No lane, 50% (407 x 893)                     +0.00    channel, at +0.02
Lane kept free, 45% (367 x 1,100)            +0.10    inside the block, at +0.12
Lane kept free, 45%, on the partition of     +0.08    block's south edge and the lane at
section Flat hold and the top synthesized             its north-west corner, at +0.10
against it
Lane kept free, 40% (367 x 1,255)            +0.08    block's south edge, at +0.10
============================================ ======== =====================================

The nets in the first congested gcells against the channel were the
partitions' configuration roots, scan links and test controls, and the
combiner's bin inputs of ``u_remote2``, with their repair buffers in the
column's first 15 um. The lane gives them upright tracks beside the
channel, and a lower density keeps the block's own upright wires inside it.
Below 45% the block's south edge, where the bins of ``u_remote2`` and
``u_remote3`` enter it, congests first, so 45% stays. The figure moves by
one step of 0.02 between two syntheses of the top, and R45 gives that of
record.

Flat hold
---------

Flat timing of the trial build under sign-off's parasitics gave +0.023 ns
of hold at the fast corner, below release 1.2.2's +0.027 ns, on a clk_core
to clk_half path of ``u_remote3`` (``u_bin_writer.cfg_seq_q`` into
``u_bin_writer.seq_seen``) with no delay cell: the capture clock arrived
0.195 ns after the launch clock, and the partition's own timing had put the
path above the 0.15 ns at which its finish stage adds a delay cell. The
threshold is now 0.20 ns (commit b3017f9), which gave 164 delay cells
against 29, and flat hold on the flow's parasitics rose from +0.025 to
+0.052 ns. R45 gives the figures under sign-off's parasitics.

Not run here
------------

The trials were not signed off whole after the last two changes, the
hand-off views were not written and ``make ir`` and ``make ir-top`` did not
run. R45 runs them on the clean build of record.
