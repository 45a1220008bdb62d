R29: clean sign-off build of release 1.1, commit 76597ce
========================================================

``make signoff SIGNOFF_JOBS=6 SIGNOFF_OPTIONS=--record`` from a fresh clone
of commit 76597ce and an empty build folder, in one piece, in 44 minutes.
Both levels are signed off, and every own script passed, flat timing through
both levels among them::

   clock report slow: pass
   clock report fast: pass
   liberty check: pass
   SIGNOFF PASS ulc_remote: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS huambo_ulc: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   scan shift of ulc_remote: pass
   scan shift of huambo_ulc: pass
   four-state reset: pass
   pass  die 2550.72 x 850.50 um (frozen 2550.72 x 850.50 um)
   pass  starting utilization 61.76% (target 62% within a point)
   pass  die 2951.52 x 3541.44 um (frozen 2951.52 x 3541.44 um)
   flat timing slow: pass
   flat timing fast: pass
   PHASE PASS

The lock is compared in the project's own checkout (``signoff lock``: LOCK
PASS), since a clone elsewhere has no lock beside it. Three commits follow
R26's c405f97 in what was built: the flat timing check, the partition's
delay cells on ratio paths, and the test case ``summary_order``. The RTL is
that of the freeze (533f7bf). ``runs/signoff.csv`` holds the figures that
the run recorded, and ``runs/excerpts`` the check lines of both runs
(``r29_signoff.txt``), the clock report, the check of the timing views and
the flat timing. The layout pictures in ``doc/images`` are of this build.

Flat timing
-----------

R26 left one figure unjudged: flat timing through both levels from the
hand-off's parasitics, which scale the typical extraction to each corner,
found -0.036 ns of setup. No own script judged it. The new check
(``make flat-timing``, part of ``make signoff``) links both levels' netlists
as sign-off exported them, reads sign-off's own extraction of each level at
the slow and fast corners (the partition's for each of its four copies),
applies the top's functional constraints and fails on any negative setup or
hold slack, on a driver with loads that has no parasitics, or on a missing
file. Drivers with no load (unread memory outputs, the ignored
``apb_pprot`` and one spare tie) carry no parasitics and are counted apart.

On the build of R26 the check failed, where the earlier estimate had not::

   check    worst (ns)  endpoints  failing
   setup         0.075      52995        0     (slow corner)
   hold         -0.004      52835        1     (fast corner)
   FAIL hold: worst slack -0.004 ns, 1 endpoints failing

The setup figure differs from the estimate's -0.036 ns because sign-off
scales only the capacitance (0.88 and 1.12), where the hand-off scales the
resistance too. The hold miss is on the clk_half to clk_core path from
``u_bin_writer.half_toggle`` to ``u_bin_writer.half_seen`` in ``u_remote1``.
Timed alone, with the same parasitics, the partition gives that path
+0.078 ns. In the flat timing the top's separate branches to the
partition's ``clk_half`` and ``clk_core`` pins, about 0.6 ns long at the
fast corner, add their own on-chip variation and the spread of the pins'
arrivals, and take 0.082 ns more. The check also failed on two bad inputs
made for it: a partition SPEF cut to its first 2,000 nets (166,448 drivers
with loads and no parasitics) and a missing sign-off folder.

Fix. The partition's finish stage now times the routed design with its own
extraction and puts a delay cell (``sg13g2_dlygate4sd1_1``) at the input of
each register that captures from another of its three clocks with under
0.15 ns of hold slack, then routes the new nets alone (commit 3cdb036). In
this build that was six registers. The flat hold slack went to +0.059 ns.

Before that, the same margin was tried as a hold uncertainty of 0.15 ns
between the partition's clocks in its constraints, which rebuilds the
partition from its floorplan. The partition met it (route stage +0.144 ns,
hold +0.084 ns), but the top built on its new timing views placed
differently and left 4 congested gcells before detailed routing. All of
them lay in a band at y = 1,200 to 1,230 um in the column, under or beside
the TopMetal1 straps, where about 1,000 nets cross, the most of any height
in the column (600 to 900 elsewhere). Three changes of the top were then
judged on that partition, each with its reason, and none left the top
clean:

================================================ ============== ============
Top, on the rebuilt partition                    Congested      Route stage
                                                 gcells         setup
================================================ ============== ============
As the flow stands                               4              +0.088 ns
Metal2 reserve only over the rows, none in the   1              +0.005 ns
halo beside the partitions, where no cell stands
The same and Metal4 at 0.0                       2              -0.010 ns
Via stacks from TopMetal1 to the rails one cut   7              +0.169 ns
wide instead of two
================================================ ============== ============

None is taken. The delay cells of the finish stage change the partition's
timing views by at most 0.0003 in any table value of the fast and typical
views. The top
still placed differently from R26 (placement setup +0.233 against
+0.291 ns) and started detailed routing with no congested gcell. The top's
column therefore has little routing margin left in that band, and a
change of the partition's views moves its placement. That stays listed.

Mutants
-------

The new case ``summary_order`` of the testbench, written from the reference
model by its own generator (``tests/extra/summary_order.py``), runs as an
extra bench in the top's sign-off. Its PRACH and SRS occasions, all legal,
make a remote hold two summaries while a formation reads the older one,
which the twelve runs never do. It catches survivor 7 of R24, the pick of
the newer summary inverted in ``occ_tracker``. With the mutant applied in a
scratch copy of the RTL the run fails (occasion 0's east bins are zero), and
it passes on the RTL. The top's mutants went from 25 to 26 of 30, so the
pending row is gone and ``signoff/pending`` is empty::

   all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)
   note: all: 83.3% by the design's own bench alone, which is what binds at a release

An extra bench does not count at a release, so the release run of the top
still fails on its mutants (R30). The survivors are 0, 1, 14 and 27 of the
kinds that R20 explains, and control mutant 104 (``mem_wr_en`` of FFT stage
6 never reset). In the partition, 28 of 30 and 16 of 20 were caught, as in
R26. Whether the case still makes the state is seen only in the RTL's
timing (a PRACH summary 2,340 clk_core cycles after its block's T, an SRS
summary 8 after it), which the model does not track, so a later change of
those latencies could lose it without a failing check.

Before and after
----------------

=================================== ============ ============ ============ ============
Figure                              Partition    Partition    Top          Top
                                    R26          R29          R26          R29
=================================== ============ ============ ============ ============
Synthesized cells (sign-off)        35,702       35,702       26,145       26,145
Placed cells                        43,266       43,272       34,563       34,057
Placed cell area (um²)              690,827      690,914      553,143      543,787
Setup slack, slow (sign-off)        +0.160 ns    +0.160 ns    +0.371 ns    +0.352 ns
Hold slack, fast (sign-off)         +0.095 ns    +0.095 ns    +0.102 ns    +0.107 ns
Flat setup, slow, both levels       n/a          n/a          +0.075 ns    +0.089 ns
Flat hold, fast, both levels        n/a          n/a          -0.004 ns    +0.059 ns
Power, workload, typical            58.5 mW      58.5 mW      244.5 mW     244.4 mW
IR drop, VDD / VSS                  0.044% /     0.044% /     0.248% /     0.236% /
                                    0.043%       0.043%       0.283%       0.267%
Mutants, all / control              28 / 16      28 / 16      25 / 19      26 / 19
                                    of 30 / 20   of 30 / 20   of 30 / 20   of 30 / 20
Wire length (m)                     1.96         1.96         2.71         2.66
=================================== ============ ============ ============ ============

The top's power counts its four partitions. The flat figures, from
sign-off's parasitics of both levels, stand in the top's columns; those of
R26 come from running the new check on that build.

Clock report
------------

Flat through both levels (slow / fast corner): latest sink 3.272 / 1.379 ns
against 5.1 ns, skew within clk_core with its memory clock pins
0.487 / 0.210 ns and on ratio paths at most 0.165 / 0.062 ns, against
0.7 ns. The clock-gate enable pairs on ratio paths, listed apart, run up to
0.995 ns early at the slow corner (the bin writer's data gate). The check of
the timing views passed: the views are at most 0.001 ns optimistic against
the flat timing of the hand-off's parasitics.

The flow's own drop analysis of the partition, with default activity at the
slow corner, still reads 2.82% on VDD and 3.03% on VSS. Its worst points lie
in patches of some 50 um in the logic between the memory rows, the worst at
the twiddle registers of FFT stages 5 and 6, where the straps and via stacks
are the same as elsewhere (floorplan manual, section Power grid). Sign-off
gives 0.044%.

Not run here
------------

The release runs are R30, and CI on the final commit R31. The lock was
compared in the project's checkout only. ``make units`` and the equivalence
proof of the final netlist ran only as part of CI (R31).
