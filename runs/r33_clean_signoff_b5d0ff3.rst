R33: clean sign-off build of release 1.2, commit b5d0ff3
========================================================

``make signoff SIGNOFF_JOBS=6 SIGNOFF_OPTIONS=--record`` from a fresh clone
of commit b5d0ff3 beside the lock and an empty build folder, in one piece,
in 44 minutes (2,615 s). Both levels are signed off, with the lock compared
inside each run, and every own script passed::

   clock report slow: pass
   clock report fast: pass
   liberty check: pass
   SIGNOFF PASS ulc_remote: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS huambo_ulc: 30 passed; not applicable: frozen, rebuilt, faults, record
   scan shift of ulc_remote: pass
   scan shift of huambo_ulc: pass
   four-state reset: pass
   flat timing signoff slow: pass
   flat timing signoff fast: pass
   flat timing handoff slow: pass
   flat timing handoff fast: pass
   PHASE PASS

The floorplan check passed at both levels, with 427 and 456 pins equal to
their pin files. ``runs/signoff.csv`` holds the recorded figures and
``runs/excerpts`` the check lines (``r33_signoff.txt``), the clock report,
the check of the timing views and the flat timing. The pictures in
``doc/images`` are of this build. The RTL is that of the freeze (533f7bf).

Release runs (R34)
------------------

``make release SIGNOFF_JOBS=6`` on this build, after its normal runs were
copied aside, in 22 minutes (1,295 s)::

   SIGNOFF PASS ulc_remote: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS huambo_ulc: 31 passed; not applicable: frozen, rebuilt, faults

The top's mutants pass at the release (26 of 30, 19 of 20), since the run
``summary_order`` is now one of the twelve runs of the bench in place of
``presetn_commit``. Trial runs of bench, coverage and mutants with either
``commits`` or ``presetn_commit`` replaced gave the same mutant verdicts as
R29 at both levels; without ``commits`` the top lost 6 covered lines, without
``presetn_commit`` nothing, so that run left the sign-off and stays in
``make bench`` and CI. The record check passed (figures within 2% of R33).

Timing views and the binding path
---------------------------------

Each level now writes its slow, typical and fast SPEF once after the finish
stage (the typical extraction scaled by the kit's maximum and minimum rule
sets against its nominal set), and each timing view is written from its own
corner's file in a session of its own. The hand-off copies the same files.
On R29's layout the partition met setup by 0.139 ns on the typical
extraction and missed by 0.036 ns on the maximum set. The path ran from the
stage 8 result register of the FFT at x = 1,068 um into the power squaring
of the peak search at x = 1,958 to 2,136 um. A single-strength buffer
(``sg13g2_buf_1``) drove 890 um of wire (129 fF, 0.815 ns slew), the next
buffer took 0.403 ns from that edge, and 31 small gates of the squaring's
adder tree followed. Both finish stages now repair setup on the corner
parasitics and move and route only changed cells. In the partition this
upsized that buffer and one inverter, and the ratio-path hold cells are
judged on the minimum set (35 cells). The top's repair changed 15 nets.

============================================ ================ ================
Worst slack (ns), slow setup / fast hold     R29              R33
============================================ ================ ================
Partition alone, sign-off's extraction       +0.160 / +0.095  +0.160 / +0.095
Partition alone, hand-off set                -0.036 / +0.085  +0.135 / +0.085
Top alone, sign-off's extraction             +0.352 / +0.107  +0.428 / +0.108
Top alone, hand-off set                      +0.039 / +0.100  +0.078 / +0.061
Flat, sign-off's extraction                  +0.089 / +0.059  +0.125 / +0.027
Flat, hand-off set                           -0.036 / +0.060  +0.078 / +0.061
Partition slow view, clk_core minimum period 7.565            7.557
Top slow hand-off view, minimum period       7.728            7.614
============================================ ================ ================

The R29 rows under the hand-off set were timed afterwards on R29's build,
as each level's abstract stage now times it. The slow hold and fast setup
have margins of more than 0.2 and 2.7 ns in every row. ``make flat-timing``
failed, as it must, on R29's build (hand-off set, slow, four endpoints). The
flat hold under sign-off's extraction fell to +0.027 ns, on the clk_half to
clk_core path from ``u_bin_writer.done_head`` into
``u_corr_sched.head_select`` of ``u_remote1``, which the partition alone
times above the 0.15 ns target of its delay cells. That margin is small.

Pins
----

The pin files hold the positions of R29's floorplans, and both floorplans
place every pin from them. Both levels rebuilt through routing from the
files gave R29's netlists, views and route figures. A partition synthesized
again with other constraints moved no pin of either level, where the old
script moved 369 of 427. The floorplan check failed on a copy with one pin
moved by two tracks (``make -f Makefile -f tests/flow_checks/cases.mk
flow-check-case-pin``).

The top's column
----------------

``make column-bands`` counts the nets whose pins lie on both sides of the
middle of each 30 um band of the column. On R29 the combiner (195,000 um²,
a third of the top's cells) stood over 1,150 um of the 330 um column, and
450 to 560 of its own nets crossed each band of its lower half. Its weights
came from the tracker's weight sets in the south and its bins from the
north, and 150 to 180 nets of the partitions' pins (the configuration
roots, the reports of ``u_remote3`` and ``u_remote2``, scan) ran along the
partitions' east edges in the 40 um channel, which holds about 125 upright
tracks, and spilled into the column. On R33 the widest band is 1,061 to
1,091 um with 925 nets, and 942 on the ratio-hold variant.

``make ratio-hold`` lays out the partition with 0.15 ns of hold uncertainty
between its clocks, synthesizes the top against its views and lays it out.
On R33 both the partition of record and that variant start the top's
detailed routing with no congested gcell (route stage setup +0.184 and
+0.253 ns). ``make column-margin`` raises the reserve of the upright layers
in steps of 0.02 and repeats the global route: the margin is +0.00 on both,
with one congested gcell at +0.02, in the channel in the combiner's height.

Six placement changes were judged at global route, and none was taken:

================================================== ===================================
Change (reason)                                    Result
================================================== ===================================
Weight-set registers held north of the combiner    965 congested gcells: the 768-bit
(weights to enter from the bins' end)              bus ran south to the read mux
No cells in 14.4 um of column beside the two       0 and 0 before detailed routing,
south partitions (room for the channel's nets)     setup -0.08 ns, demand unchanged
The same beside all four partitions                1 congested on the variant,
                                                   setup +0.024 ns
Fence of weight sets and factor registers          799 congested
The same with the set multiplexer                  0 and 3, margin not improved
The same with its select registers                 10 and 0, margin not improved
================================================== ===================================

The first three ran on R29's netlists at 4 threads, the fences on R33's
layouts at 8. Each fence relieved the band at 1,061 um and made a wider one
at its north edge. The outline cannot grow, since the die is as tall as
channels of 40 um allow and its width follows from the 1.2 ratio. The
margin stays open.

IR drop
-------

``make ir`` on this build: 0.76 mV (0.070%) on VDD and 0.49 mV (0.045%) on
VSS at the slow corner, with the workload's activity simulated on the
routed partition (152,404 of 152,404 pins annotated, 44.1 mW) and the kit's
layer resistances. The finish stage's 2.82% and 3.03% rest on the default
activity (398 mW) and on the estimates' layer resistances (Metal1 at 1.37
ohm a square against 0.135, vias at 2 ohm a cut against 20), as changing one
input at a time on R29's partition showed; the feed model changes nothing.
The floorplan manual gives the table. The grid is unchanged. Sign-off gives
0.044% for the partition and 0.127% for the top.

CI (R35)
--------

``.ci/run`` with an empty home folder on a fresh clone of commit 2924133
passed 8 of 8 steps in 18.8 minutes (1,127 s in ``make ci``). The commits
after it change only documents, pictures and run records.

Before and after
----------------

============================================ ================== ==================
Figure                                       R29                R33
============================================ ================== ==================
Setup / hold, partition (sign-off)           +0.160 / +0.095    +0.160 / +0.095
Setup / hold, top (sign-off)                 +0.352 / +0.107    +0.428 / +0.108
Flat, sign-off set                           +0.089 / +0.059    +0.125 / +0.027
Flat, hand-off set                           -0.036 / +0.060    +0.078 / +0.061
Slow views' minimum period, partition / top  7.565 / 7.728 ns   7.557 / 7.614 ns
Column's worst band, nets                    930 (881-911 um)   925 (1,061 um)
Congested gcells, record / variant           0 / 4              0 / 0
Column margin                                not measured       +0.00 / +0.00
IR drop, flow (partition)                    3.03% (default)    0.070% (workload)
IR drop, sign-off, partition / top           0.044% / 0.267%    0.044% / 0.127%
Die area, partition / top (um²)              2,169,387 /        2,169,387 /
                                             10,452,631         10,452,631
Synthesized cells, partition / top           35,702 / 26,145    35,702 / 26,279
Placed cells, partition / top                43,272 / 34,057    43,301 / 34,242
Workload power, partition / top              58.5 / 244.4 mW    58.5 / 244.6 mW
Release runs                                 top FAIL (mutants) PASS at both
============================================ ================== ==================

The variant's 4 gcells in R29 were on a build whose top netlist was not
kept. Not run on this build: the flow-check cases other than the pin case
(run on R29's layouts), and the margin measure on R29.
