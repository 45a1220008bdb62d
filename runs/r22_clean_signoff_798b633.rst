R22: clean sign-off build of commit 798b633
===========================================

``make signoff SIGNOFF_JOBS=6 SIGNOFF_OPTIONS=--record`` from a fresh clone of
commit 798b633 and an empty build folder, in one piece, as in R18. This
build has the top's channels without rows, the two-cut rail via stacks and
the lower Metal4 adjustment of R21, and the route stage's corrected count.
It took 53 minutes. Both levels were signed off and every own script
passed::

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

Both levels started detailed routing with no congested gcell::

   route: 0 congested gcells after the first global route, 0 before detailed routing

``runs/signoff.csv`` holds the figures that the run recorded. The
partition's figures are those of R18, since its layout did not change. The
hand-off views were built in the same run, and the layout pictures in
``doc/images`` and the integration notes are of this build. ``runs/excerpts``
holds the check lines of both sign-off runs (``r22_signoff.txt``), the clock
report (``r22_clock_report.txt``) and the check of the timing views
(``r22_liberty_check.txt``).

=================================== ================== ==================
Figure                              ``ulc_remote``     ``huambo_ulc``
=================================== ================== ==================
Setup slack, slow (sign-off)        +0.246 ns          +0.562 ns
Hold slack, fast (sign-off)         +0.077 ns          +0.101 ns
Synthesized cells                   45,249             34,438
Placed cells                        53,133             40,609
Die area (goal)                     2,299,747 um²      10,994,112 um²
                                    (≤ 2,300,000)      (≤ 11,000,000)
Power, workload, typical            67.3 mW            284.6 mW
IR drop, VDD / VSS                  0.031% / 0.060%    0.141% / 0.156%
Mutants caught, all / control       27 of 30, 15 of 20 26 of 30, 17 of 20
Line / branch coverage              100% / 100%        99.15% / 98.49%
Congested gcells, first / last      0 / 0              0 / 0
global route
Router violations, antenna nets     0, 0               0, 0
=================================== ================== ==================

Against R18 the top's setup slack moved from +0.558 to +0.562 ns, its hold
slack from +0.106 to +0.101 ns, and its placed cells from 40,702 to 40,609.
Its drop rose from 0.135% to 0.141% on VDD and from 0.130% to 0.156% on
VSS, with the narrower stacks. The mutant figures include the two cases of
commit caacf74 (R20), and the survivors are those that R20 explains.

Clock report, flat through both levels (slow / fast corner): latest sink
3.363 / 1.434 ns from the clk_core pin against 5.1 ns, skew within a domain
at most 0.554 / 0.239 ns, and on the ratio paths at most 0.246 / 0.126 ns,
against 0.7 ns. Flat slack is +0.108 ns of setup at the slow corner and
+0.063 ns of hold at the fast one. The phase bench saw clk_half and
clk_quarter rise on clk_core edge 14 in all four partitions after
``div_sync`` at edge 10, and 9 clk_core cycles from each bin memory's read
to the east register (at most 11).

``make signoff`` does not run the flow check. It passed at both levels,
with the new overflow item, on the trial build of R21, whose stage figures
equal these, and CI runs it on every landing. No row stands in
``signoff/pending``. The release runs on this build are R23.
