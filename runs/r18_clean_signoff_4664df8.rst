R18: clean sign-off build of commit 4664df8
===========================================

``make signoff SIGNOFF_JOBS=6 SIGNOFF_OPTIONS=--record`` from a fresh clone of
commit 4664df8 and an empty build folder, in one piece, as in R17. This build
adds the partition's input cells beside their pins (commit 133836f) and the
manifest's estimate marks. It took 54 minutes. Both levels were signed off,
every own script passed, and ``runs/signoff.csv`` holds the figures that it
recorded::

   clock report slow: pass
   clock report fast: pass
   liberty check: pass
   SIGNOFF PASS ulc_remote: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS huambo_ulc: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   scan shift of ulc_remote: pass
   scan shift of huambo_ulc: pass
   four-state reset: pass
   pass  die 2633.76 x 873.18 um (frozen 2633.76 x 873.18 um)
   pass  starting utilization 61.70% (target 62% within a point)
   pass  die 3026.88 x 3632.16 um (frozen 3026.88 x 3632.16 um)
   PHASE PASS

The hand-off views were built in the same run (``make handoff``), and the
layout pictures in ``doc/images`` are of this build. ``runs/excerpts`` holds
the check lines of both sign-off runs (``r18_signoff.txt``), the clock report
(``r18_clock_report.txt``) and the check of the timing views against flat
timing (``r18_liberty_check.txt``).

=================================== ================== ==================
Figure                              ``ulc_remote``     ``huambo_ulc``
=================================== ================== ==================
Setup slack, slow (sign-off)        +0.246 ns          +0.558 ns
Hold slack, fast (sign-off)         +0.077 ns          +0.106 ns
Synthesized cells                   45,249             34,438
Placed cells                        53,133             40,702
Die area (goal)                     2,299,747 um²      10,994,112 um²
                                    (≤ 2,300,000)      (≤ 11,000,000)
Power, workload, typical            67.3 mW            284.2 mW
IR drop, VDD / VSS                  0.031% / 0.060%    0.135% / 0.130%
Mutants caught, all / control       27 of 30, 14 of 20 26 of 30, 16 of 20
Line / branch coverage              100% / 100%        99.15% / 98.49%
Congested gcells, first / last      0 / 0              2 / 2
global route
Router violations, antenna nets     0, 0               0, 0
=================================== ================== ==================

Clock report, flat through both levels (slow / fast corner): latest sink
3.364 / 1.435 ns from the clk_core pin against 5.1 ns, skew within a domain
at most 0.516 / 0.224 ns, and on the ratio paths at most 0.237 / 0.125 ns,
against 0.7 ns. The phase bench saw clk_half and clk_quarter rise on clk_core
edge 14 in all four partitions after ``div_sync`` at edge 10, and 9 clk_core
cycles from each bin memory's read to the east register (at most 11).

Against R17, the input cells beside their pins took the top's congested
gcells before detailed routing from 35 to 2, and the top's setup slack from
+0.825 to +0.558 ns. The flow check, run by CI on the same flow, passed at
both levels with no pending row (CI of commit 78912d3).

Open: the top still starts detailed routing with 2 congested gcells (R12).
The surviving mutants are listed in the README.
