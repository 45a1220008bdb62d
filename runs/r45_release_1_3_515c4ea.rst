R45: clean sign-off build of release 1.3, commit 515c4ea
========================================================

``make signoff SIGNOFF_JOBS=12 SIGNOFF_OPTIONS=--record NUM_CORES=8`` from a
fresh clone of commit 515c4ea beside the lock and an empty build folder, in
one piece, in 52 minutes. It synthesized and laid out both levels to GDS,
wrote the hand-off views, signed off the partition and then the top, and
ran the project's own scripts::

   SIGNOFF PASS ulc_remote: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS huambo_ulc: 30 passed; not applicable: frozen, rebuilt, faults, record

This is the build of record of release 1.3. It follows the first clean build
R43, which passed sign-off too but started the partition's detailed routing
with one congested gcell (run record R43). Both runs compared the lock.
Every own script passed: the clock report and the check of the timing
views, the spare lists, the scan shift through every chain of both levels,
the four-state reset simulation, the floorplan checks with the pin files,
flat timing under both sets of parasitics and the phase bench. Both levels
started detailed routing with no congested gcell, and the router left no
marker. ``runs/excerpts/r45_signoff.txt`` holds the check lines and figures
of both levels and the own checks' lines, and ``runs/signoff.csv`` the
figures that R45 recorded.

``make column-margin``, ``make column-bands``, ``make ir`` and ``make
ir-top`` ran in the project's checkout on a build of the same commit whose
stage keys and finished DEF files are byte for byte those of R45. The column
margin is +0.08: one gcell inside the combiner block congests at +0.10, none
at +0.12 and +0.16, two at +0.18 and +0.20 and 179 at +0.22. It stays in
``signoff/pending`` with the attempts of run record R42.

``make release SIGNOFF_JOBS=12`` on this build, from the clone updated to
commit 6796d8c with the recorded figures (R46, ``runs/excerpts/r46_release.txt``)::

   SIGNOFF PASS ulc_remote: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS huambo_ulc: 31 passed; not applicable: frozen, rebuilt, faults

with the lock compared and the record checked in each run. CI passed on
commit 7974241 in 14.7 minutes beside the sign-off runs (R47,
``runs/excerpts/r47_ci.txt``).

Figures
-------

================================================= ============ =============
Figure                                            Partition    Top
================================================= ============ =============
Setup, slow corner (sign-off)                     +0.161 ns    +0.358 ns
Hold, fast corner (sign-off)                      +0.078 ns    +0.086 ns
Slow view's minimum period of clk_core            7.593 ns     7.634 ns
Cells synthesized / placed / spare                35,829 /     26,179 /
                                                  43,898 / 672 33,568 / 504
Power, workload, typical (sign-off)               58.5 mW      244.7 mW
IR drop (sign-off)                                0.040%       0.177%
IR drop (make ir, make ir-top)                    0.048%       0.227%
Wire length (sign-off)                            1.956 m      2.653 m
Congested gcells before detailed routing          0            0
Router violations, DRC, LVS                       0, clean,    0, clean,
                                                  clean        clean
Mutants, all / control                            28 of 30,    26 of 30,
                                                  16 of 20     19 of 20
================================================= ============ =============

Flat timing through both levels:

================================ ============== =============
Parasitics of both levels        Setup, slow    Hold, fast
================================ ============== =============
sign-off's own                   +0.085         +0.045
hand-off's                       +0.058         +0.060
================================ ============== =============

The worst flat hold path under sign-off's parasitics is a clk_core to
clk_half path of ``u_remote3`` (``u_bin_writer.cfg_roots_q[4]`` into
``u_bin_writer.done_roots[4]``, two gates), whose capture clock arrives
0.257 ns after its launch clock when both levels are timed together. The
partition's own timing put it above the 0.20 ns at which the finish stage
adds a delay cell. It is above release 1.2.2's +0.027 ns and short of the
+0.05 ns aimed at. The clock report gives 3.477 ns for the latest sink,
0.592 ns of skew within clk_core with its memory clock pins, and at most
0.209 ns on ratio paths.

Not run
-------

``make ratio-hold`` was not run on release 1.3.
