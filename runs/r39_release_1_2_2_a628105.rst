R39: clean sign-off build of release 1.2.2, commit a628105
==========================================================

``make signoff SIGNOFF_JOBS=6 SIGNOFF_OPTIONS=--record`` from a fresh clone
of commit a628105 and an empty build folder, in one piece, in 116 minutes
(6,971 s). It built release 1.2 to GDS, applied the ECO of release 1.2.1 and
then that of release 1.2.2 to that build, and signed off all six
configurations, a partition beside a top::

   SIGNOFF PASS ulc_remote: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS huambo_ulc: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   SIGNOFF PASS ulc_remote_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS huambo_ulc_eco: 30 passed; not applicable: lock, rebuilt, faults, record
   SIGNOFF PASS ulc_remote_eco2: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS huambo_ulc_eco2: 30 passed; not applicable: lock, rebuilt, faults, record

The clone stood in a cache folder away from the lock, so the runs did not
compare it; ``signoff lock`` in the project's checkout gave LOCK PASS, and
the release runs (R40) compared it inside each run. Every own script passed
on all three builds: scan shift through every chain, four-state reset,
floorplan check with the pin files, clock report and check of the timing
views, flat timing under both sets of parasitics, and the phase bench. On
the ECO builds the patched models' tests and case checks, the case checks of
both releases, the netlist differences, ``eco-lef``, ``eco-top-layout`` and
the hand-off comparisons passed too. ``runs/excerpts/r39_signoff.txt`` holds
the check lines of the new configurations and the own checks, and
``r39_eco_report.txt`` the ECO's report and the flat timing of release
1.2.2. The recorded figures of release 1.2 and 1.2.1 came out equal to those
on record, so ``runs/signoff.csv`` gained only the rows of the two new
configurations.

The top of release 1.2.1
------------------------

In R36 ``huambo_ulc_eco`` stayed open on its frozen check, whose table
started from the routed top's own DEF: the top of an ECO that changes only
the partition is that DEF, so the command was asked to compare the final
layout with itself and refused. Both ECO tops now start from release 1.2's
routed top written as a netlist with every cell (``flow/eco/start_netlist.tcl``,
93,548 cells, fill and decap cells included as the DEF holds them), and keep
ports, netlist, logic and clock tree. The command passed all four with no
change in either top. A trial with the flow's own ``finish.v``, which leaves
the fill and decap cells out, passed as well, so the command ignores such
cells in these kinds. ``make eco-top-layout`` and ``make eco2-top-layout``
still compare each top's DEF and netlist with release 1.2's, since
placement, pins, outline and wiring are not in a netlist. The ``tool:`` row
left ``signoff/pending``, which is empty.

The second ECO
--------------

Release 1.2.2's cone of the nine ``detect`` registers has 184 cells after its
own synthesis and reuses 30 nets of release 1.2. The edit swept release
1.2.1's whole cone (162 cells) and eight of its nine fanout buffers, which
fed only the old inputs, and buffered nine nets again. The router rerouted
343 nets with no violation and no antenna repair, and the paths through the
new cells keep 2.666 ns of setup at the slow corner and 0.345 ns of hold at
the fast corner. The edit stage first stopped on a net that it had removed
and then met again in its queue (``dbNet_getBTerms: the object was
destroyed``), since release 1.2.1's cone has gates that share inputs; the
queue now holds names.

A trial sign-off run of ``ulc_remote_eco2`` on the development build failed
one goal, ``nets_rerouted`` 564 against 500, and passed every other check.
The bound had left out the 170 nets of the removed cells, which the command
counts as rerouted (R36 shows the same: 439 = 377 + 62). It was derived again
with them, at 620, before this run. A trial run of ``huambo_ulc_eco2`` beside
it passed every check but ``levels``, which read that failed partition run.

Mutants and coverage of the new configurations kept the verdicts of release
1.2.1: partition 28 of 30 and 16 of 20, with the same survivors as
``ulc_remote_eco`` (18 and 23, control 94, 97, 102 and 108), 633 of 636 lines
and 285 of 286 branches; top 26 of 30 and 19 of 20, with the survivors of
``huambo_ulc`` (0, 1, 14 and 27, control 104), 1,398 of 1,414 lines and 577
of 588 branches.

Release runs (R40)
------------------

``make release SIGNOFF_JOBS=6`` on this build, from a clone of 480f8ee
beside the lock that read the same build folder (the normal runs were copied
aside first), in 48 minutes (2,892 s)::

   SIGNOFF PASS ulc_remote: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS huambo_ulc: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS ulc_remote_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS huambo_ulc_eco: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS ulc_remote_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS huambo_ulc_eco2: 32 passed; not applicable: rebuilt, faults

Each run compared the lock and checked its figures against the rows that
R39 recorded (``runs/excerpts/r40_release.txt``). The commit 480f8ee differs
from a628105 only in the common bench recipe, the tools' README and the
recorded figures.

CI (R41)
--------

``.ci/run`` with an empty HOME on a fresh clone of 480f8ee, which has the
build files of a628105, passed 9 of 9 steps in 13.5 minutes (812 s), while
the release runs R40 ran on the same machine (``runs/excerpts/r41_ci.txt``).
Its two lanes run side by side: the function lane (sign-off's bench,
mutants and coverage, the model and release 1.2.2's case check) took 652 s,
and the layout lane (unit benches, both levels to detailed routing, both
partition ECOs, the netlist difference of 1.2.2 with its cases, flow check,
early sign-off, floorplan check and equivalence) 808 s. R38 ran the same
kind of steps one after another in 1,672 s.

Before and after
----------------

================================================ ================== ==================
Figure                                           R36 (1.2.1)        R39 (1.2.2)
================================================ ================== ==================
Cells added / removed / resized / moved (ECO)    171 / 62 / 0 / 0   193 / 170 / 0 / 0
Fill cells added / removed (ECO)                 237 / 208          296 / 203
Nets rerouted (sign-off)                         439                564
Setup / hold, partition (sign-off)               +0.160 / +0.094    +0.160 / +0.095
Setup / hold, top (sign-off)                     +0.428 / +0.108    +0.428 / +0.108
Flat, sign-off set, setup / hold                 +0.125 / +0.027    +0.125 / +0.027
Flat, hand-off set, setup / hold                 +0.078 / +0.061    +0.078 / +0.061
Slow views' minimum period, partition / top      7.557 / 7.614 ns   7.557 / 7.614 ns
Workload power, partition / top                  58.6 / 244.7 mW    58.6 / 244.7 mW
IR drop, sign-off, partition / top               0.045% / 0.127%    0.045% / 0.127%
DRC, LVS (sign-off)                              clean              clean
Cell area, partition                             692,290 um²        692,495 um²
Wire length, partition                           1,969,947 um       1,970,539 um
================================================ ================== ==================

The R39 column is that of the configurations of release 1.2.2, and the R36
column that of release 1.2.1, which R39 gave again. The slow views' minimum
periods are the period less the setup slack of the partition's slow view
(0.135 ns) and of the flat hand-off set (0.078 ns). Flat hold under
sign-off's parasitics stays +0.027 ns on the same path (``clk_half`` to
``clk_core`` in ``u_remote1``), which the ECO does not touch.

Not run on this build: the flow-check cases, ``make ir`` and ``make ir-top``
(their figures are of R33's build, whose top is this one), and the column
measures.
