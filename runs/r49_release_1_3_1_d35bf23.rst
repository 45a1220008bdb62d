R49: clean sign-off build of release 1.3.1, commit d35bf23
==========================================================

``make signoff SIGNOFF_JOBS=12 SIGNOFF_OPTIONS=--record NUM_CORES=8`` from a
fresh clone of commit d35bf23 beside the lock and an empty build folder, in
one piece, in 96 minutes, with the top's drop analysis, the column margin
and unit bench and case runs beside it. It synthesized and laid out both
levels to GDS, wrote the hand-off views, signed off the partition and then
the top, and ran the project's own scripts::

   SIGNOFF PASS ulc_remote: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS huambo_ulc: 30 passed; not applicable: frozen, rebuilt, faults, record

This is the build of record of release 1.3.1, whose RTL mends the three
faults of release 1.3 (run record R48). Both runs compared the lock. Every
own script passed: the clock report and the check of the timing views, the
spare lists, the scan shift through every chain of both levels, the
four-state reset simulation, the floorplan checks with the pin files, flat
timing under both sets of parasitics, the reset view and the phase bench.
Both levels started detailed routing with no congested gcell, and the
router left no marker. ``runs/excerpts/r49_signoff.txt`` holds the check
lines and figures of both levels and the own checks' lines, and
``runs/signoff.csv`` the figures that R49 recorded.

The stage summaries of the clean build equal those of the build in the
project's checkout of the same commit, and so do its finished DEF files,
byte for byte. ``make column-margin``, ``make column-bands``, ``make ir`` and
``make ir-top`` ran on that checkout's build. The LEF files of both levels
differ from those of a build of ``v1.3`` only in the pins' antenna areas.

``make release SIGNOFF_JOBS=12`` on this build, from the clone updated to
commit 79cc752 with the recorded figures, in 36 minutes (R50,
``runs/excerpts/r50_release.txt``)::

   SIGNOFF PASS ulc_remote: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS huambo_ulc: 31 passed; not applicable: frozen, rebuilt, faults

with the lock compared and the record checked in each run. The commits
between d35bf23 and 79cc752 change unit benches, the case file
``commit_skipped`` (not a sign-off run) with its generator and model tests,
and the recorded figures.

CI passed on commit 2c6f2f1 with an empty home folder, beside the release
runs (R51, ``runs/excerpts/r51_ci.txt``): 8 of 8 steps in 1,396 s, of which
the unit benches took 933 s, the flow of both levels 225 s and the
function lane 737 s.

Figures
-------

================================================= ============ =============
Figure                                            Partition    Top
================================================= ============ =============
Setup, slow corner (sign-off)                     +0.264 ns    +0.378 ns
Hold, fast corner (sign-off)                      +0.091 ns    +0.103 ns
Slow view's minimum period of clk_core            7.548 ns     7.641 ns
Cells synthesized / placed / spare                36,206 /     25,936 /
                                                  44,607 / 672 34,314 / 504
Power, workload, typical (sign-off)               58.6 mW      245.2 mW
IR drop (sign-off)                                0.029%       0.241%
IR drop (make ir, make ir-top)                    0.068%       0.369%
Wire length (sign-off)                            1.997 m      2.716 m
Congested gcells before detailed routing          0            0
Router violations, DRC, LVS                       0, clean,    0, clean,
                                                  clean        clean
Mutants, all / control                            27 of 30,    26 of 30,
                                                  18 of 20     19 of 20
Coverage, lines / branches                        660 of 663,  1,448 of
                                                  287 of 288   1,464, 590
                                                               of 601
================================================= ============ =============

Flat timing through both levels:

================================ ============== =============
Parasitics of both levels        Setup, slow    Hold, fast
================================ ============== =============
sign-off's own                   +0.146         +0.032
hand-off's                       +0.051         +0.083
================================ ============== =============

The worst flat hold path under sign-off's parasitics is a clk_half to
clk_core path of ``u_remote2`` (``u_bin_writer.done_win_len[3]`` into
``u_corr_sched.win_len_q[3]``, two gates), whose capture clock arrives
0.250 ns after its launch clock when both levels are timed together. It
meets release 1.2.2's +0.027 ns and misses the +0.05 ns aimed at, as
release 1.3's +0.045 ns did. The clock report gives 3.347 ns for the latest
sink, 0.554 ns of skew within clk_core with its memory clock pins, and at
most 0.228 ns on ratio paths.

The partition's mutation run keeps three survivors in all and two in the
control set. Two in all (a position compare of an FFT stage and a constant
of the correlation scheduler) and both in the control set (the report
reader's valid never reset, a condition of the scheduler stuck at 1) lie in
units that release 1.3.1 does not change. The third, ``number_known`` held
at 0 in the bin writer, is new. The top's four survivors in all and one in
the control set also lie in unchanged units (a correlator pipe, the
scheduler, the core reset synchronizer's bypass, a clock mux, an FFT
stage's write enable). It counts every commit from 16 before its named number, which
no sign-off run tells apart, and the run ``commit_skipped`` was extended
with a commit for an occasion 20 ahead so that it fails with that mutant
and with the top's counterpart (commit a9ab3fb). ``commit_skipped`` is not
a sign-off run, so the survivor stays in sign-off's count.

The column margin is +0.00: one gcell inside the combiner block, at
x 2,707 um and y 1,829 um, congests at +0.02, +0.04 and +0.06, where release
1.3 gave +0.08. It lies in the column's widest band (1,016 nets, 1,006 in
R45). The row in ``signoff/pending`` gives the figure and the attempts of
R42.

The top's drop rose to 0.241% in sign-off (0.177% in R45), at the
``clk_core`` trunk buffers by the east edge of the column, where the flow's
analysis also puts its worst point (0.369%). The grid and the sources are
those of release 1.3.

The outlines are those of release 1.3. ``make outline`` on the synthesized
partition of d35bf23 asks for a partition die of 2,504.16 um at 62% with the
spare cells, where the frozen outline of 2,489.76 um holds them at 62.36%
(62.02% without them, within the floorplan check's point of the target).

Not run on this build: ``make ratio-hold``.
