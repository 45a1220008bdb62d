R14: static IR drop by the flow and by sign-off
================================================

The layout flow's own analysis reported about 1% of static drop at each level
(R06: 1.08% on VDD of the partition, 1.24% on VSS of the top), while sign-off
read 0.05% (R08) and 0.16% (R11). This run takes the partition of R08 (the
routed database of commit 88aed35) through the flow's analysis at the slow
and the typical corner, and compares it with the inputs of sign-off's own
analysis as its run folder records them (the command file of its ``ir``
check). Nothing in the layout changed.

The two methods differ in three ways.

Activity and corner
   The flow's finish stage times the layout at the slow corner (1.08 V,
   125 C) with the timer's default switching activity and no simulation, and
   finds 276 mW in the partition. Sign-off takes the activity of the
   ``workload`` run of the testbench and the typical corner (1.2 V, 25 C), and
   finds 66.1 mW. At the typical corner the flow's default activity gives
   355 mW, so activity alone accounts for a factor of 5.4.

Where the supply enters
   The flow places its sources on the level's top straps at the analysis
   tool's own spacing (``-source_type STRAPS``). Sign-off feeds every top
   strap along its whole length, the TopMetal1 straps in the partition and
   the TopMetal2 straps in the top. At equal corner, the flow's drop per
   milliwatt is 5.9 times sign-off's (11.9 mV at 355 mW against 0.38 mV at
   66.1 mW on VDD), and this factor is the feed model.

What the top draws
   The partition's timing views carry no power, so the flow's analysis of
   the top counts only the top's own cells (26.1 mW on the build of commit
   56dea89 with the flow of 9f4d159, where it read 0.34% on VDD and 0.89% on
   VSS), and its 1% is the drop of those cells alone. Sign-off gives each partition instance the power of
   its own run (66.1 mW) and feeds it through the partition's TopMetal1 pins
   from the TopMetal2 straps that cross it, so 264.5 mW of the top's
   279.7 mW pass through the partitions' pins.

========================================= =============== =============== ===============
Figure (partition of R08, top of R11)      Flow, slow      Flow, typical   Sign-off
========================================= =============== =============== ===============
Partition power                            276 mW          355 mW          66.1 mW
Partition drop, VDD / VSS                  0.80% / 0.71%   1.00% / 0.85%   0.031% / 0.051%
Top power counted                          26.1 mW (*)     not run         279.7 mW
Top drop, worst rail                       1.24% (R06)     not run         0.16% (VSS)
Both levels added, worst rails             2.04%           not run         0.21%
========================================= =============== =============== ===============

(*) build of commit 56dea89 with the flow of 9f4d159; the other flow
figures of the top are of R06, sign-off's of R11.

By either method the two levels together stay within the specification's
3%, and each level within its 1.5% share. The flow's sum is the pessimistic
one, with default activity and point feeds, but it leaves out the
partitions' current in the top's grid, so it is no bound either. Sign-off's
figure rests on the workload's activity and on a supply that reaches every
TopMetal2 strap of the top; the chip's own grid and bumps must hold that.
The drop in the chip's grid above the block is the chip's share.

Not run: the flow's analysis with the workload's activity, the top at the
typical corner, and a sign-off analysis with point sources. The flow's
figures of the final build are in its finish reports; sign-off's are in the
clean run's record.
