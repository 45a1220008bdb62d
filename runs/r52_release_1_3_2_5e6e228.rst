R52: clean sign-off build of release 1.3.2, commit 5e6e228
==========================================================

Cause and fix
-------------

Release 1.3.1 counted occasion numbers in each partition forward, modulo
32, from the number of the port's own previous block, or from 16 before
the named number while the port had had no block since it opened. A remote
that sends nothing keeps that base while the others move on. After 31 or
more occasions, or once its first block lies 16 or more past the named
occasion, the count wraps, the named occasion seems to lie ahead, and the
waiting commit is adopted only when its number comes round again. The top
was not affected, since it counts from the occasions that it opens, which
move while any remote sends.

The mend gives every partition the top's count. ``combine_seq`` sends the
number of the occasion that it opened last and a flag that it has opened
one since ``rst_n`` (``cmb_opened``, ``cmb_open_tag``, registers in the
top). ``bin_writer`` copies them on clk_core beside the commit, moves its
count base on to the top's number when that lies 1 to 15 ahead (any number
while it knows none), and marks a waiting commit, the newest or the held
earliest one, due when such a move reaches its occasion. A due commit is
adopted at the port's next block, whatever that block's number, and a due
held commit stays held when a newer commit arrives (commit c5c1971). The
partition's six new pins went into the free stretch of its east edge at
y 179.34 to 183.54 um, between ``cfg_roots[8]`` and ``cfg_roots[21]``,
by ``make pin-insert`` (commit c53e5ee), and the partition's constraints
and sign-off budgets give them the 3.0 ns top share of the other clk_core
inputs.

Tests on release 1.3.1
----------------------

The reference model was mended to the same rule, with ports and top run
again until the openings settle. Regenerated, every existing case file is
byte for byte unchanged, ``commits`` among them. Two generated runs were
added from the two inputs of the fault. Run on the RTL of ``v1.3.1``
(rtl/ checked out from the tag in a scratch clone, the testbench and cases
of main), both fail::

   commit_silent: ERROR: edge 82710: APB line 6301: read of 04c gave 00000003, expected 00000000 under mask 0000ffff
   commit_silent: ERROR: edge 82795: APB line 6306: read of 060 gave 00000003, expected 00000000 under mask 0000ffff
   commit_silent: ERROR: east occasion 33 (tag 34, first bin at edge 77700, 60 bins), bin 0 is 2bc000 21a000, line 8216 expects 349000 25d000
   commit_first: ERROR: edge 51766: APB line 4217: read of 04c gave 00000003, expected 00000000 under mask 0000ffff
   commit_first: ERROR: east occasion 20 (tag 53, first bin at edge 47060, 60 bins), bin 0 is 33d000 27c000, line 5426 expects 413000 2f2000

that is, ``DROP_BLOCKS3`` (0x04C) and ``LATE_BLOCKS`` (0x060) read 3 and
remote 3 is missing from the east bins. On the mended RTL both pass, and so
do the other nineteen case files. The bin writer's unit bench gained five
directed checks of the new count, each seen to fail on faulted copies of
the new logic (inputs tied off, which is the 1.3.1 rule, numbers behind the
count accepted, a commit due one number early, a kept held commit dropped),
and the partition, top, ``combine_seq`` and scan benches connect the new
ports. ``make units`` passed in a clone of commit c5c1971 with those
benches.

The partition's sign-off mutant ``number_known`` never set survives, as in
R49. Run by hand on a scratch copy with that line inverted,
``commit_skipped`` fails, while ``commit_silent``, ``commit_first`` and
``commits`` pass.

The build
---------

``make signoff SIGNOFF_JOBS=12 SIGNOFF_OPTIONS=--record NUM_CORES=8`` from a
fresh clone of commit 5e6e228 beside the lock and an empty build folder, in
one piece, in 97 minutes, with unit bench, case and function trial runs
beside it. It synthesized and laid out both levels from the mended RTL on
the outlines and grid of release 1.3, wrote the hand-off views, signed off
the partition and then the top, and ran the project's own scripts::

   SIGNOFF PASS ulc_remote: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS huambo_ulc: 30 passed; not applicable: frozen, rebuilt, faults, record

Both runs compared the lock. Every own script passed: the clock report and
the check of the timing views, the spare lists, the scan shift through
every chain of both levels, the four-state reset simulation, the floorplan
checks with the pin files, flat timing under both sets of parasitics, the
reset view and the phase bench. Both levels started detailed routing with
no congested gcell, and the router left no marker.
``runs/excerpts/r52_signoff.txt`` holds the check lines and figures of both
levels, the stage summaries and the own checks' lines, and
``runs/signoff.csv`` the figures that R52 recorded.

The stage summaries of the clean build equal those of the build of commit
c53e5ee in the project's checkout, and so do its finished DEF files, byte
for byte (only ``signoff/pending`` differs between the two commits).
``make column-margin``, ``make column-bands``, ``make ir`` and ``make
ir-top`` ran on that checkout's build, as did a function-only sign-off
trial (coverage and mutants) of both levels before the clean build, which
passed with the survivors of the build. The top's LEF file differs from that of
R49 only in the pins' antenna areas, and the partition's in those and its
six new pins.

``make release SIGNOFF_JOBS=12`` on this build, from the clone updated to
commit 23e90f0 with the recorded figures, in 33 minutes (R53,
``runs/excerpts/r53_release.txt``)::

   SIGNOFF PASS ulc_remote: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS huambo_ulc: 31 passed; not applicable: frozen, rebuilt, faults

with the lock compared and the record checked in each run. The commits
between 5e6e228 and 23e90f0 change the reference model, two case files
that are not sign-off runs, unit benches, documents and the recorded
figures.

CI passed on commit b403672 with an empty home folder, after the release
runs (R54, ``runs/excerpts/r54_ci.txt``): 8 of 8 steps in 1,238 s, of which
the unit benches took 747 s, the flow of both levels 231 s and the function
lane 512 s. The model step ran ``commit_silent`` and ``commit_first`` with the
other case files outside the sign-off runs, and both passed.

Figures
-------

================================================= ============ =============
Figure                                            Partition    Top
================================================= ============ =============
Setup, slow corner (sign-off)                     +0.153 ns    +0.427 ns
Hold, fast corner (sign-off)                      +0.082 ns    +0.094 ns
Slow view's minimum period of clk_core            7.542 ns     7.644 ns
Cells synthesized / placed / spare                36,447 /     26,326 /
                                                  44,798 / 672 34,057 / 504
Power, workload, typical (sign-off)               58.5 mW      244.7 mW
IR drop (sign-off)                                0.064%       0.214%
IR drop (make ir, make ir-top)                    0.066%       0.300%
Wire length (sign-off)                            1.997 m      2.723 m
Congested gcells before detailed routing          0            0
Router violations, DRC, LVS                       0, clean,    0, clean,
                                                  clean        clean
Mutants, all / control                            27 of 30,    26 of 30,
                                                  19 of 20     19 of 20
Coverage, lines / branches                        678 of 681,  1,466 of
                                                  290 of 291   1,482, 593
                                                               of 604
================================================= ============ =============

Flat timing through both levels:

================================ ============== =============
Parasitics of both levels        Setup, slow    Hold, fast
================================ ============== =============
sign-off's own                   +0.127         +0.028
hand-off's                       +0.048         +0.070
================================ ============== =============

The worst flat hold path under sign-off's parasitics is a clk_half to
clk_core path of ``u_remote1`` (``u_bin_writer.done_thr1[19]`` into
``u_corr_sched.thr_q[19]``, two gates), whose capture clock arrives 0.254
ns after its launch clock when both levels are timed together. It meets
release 1.2.2's +0.027 ns and misses the +0.05 ns aimed at, as R49's
+0.032 ns did. The clock report gives 3.643 ns for the latest sink (3.347 ns
in R49), 0.561 ns of skew within clk_core with its memory clock pins, and
at most 0.196 ns on ratio paths. The partition's setup slack fell from
+0.264 to +0.153 ns with the new synthesis and placement.

The column margin is +0.10, the target, first congested at +0.12, and the
widest band carries 1,028 nets (1,016 in R49). The row that R49 kept in
``signoff/pending`` for +0.00 was removed before the clean build.

The survivors among all mutants are those of R49 at both levels, and the
only lines that no sign-off run reaches are R49's, so every new line of
the bin writer is covered. The partition's control set caught 19 of 20 (18
in R49).

Before and after
----------------

===================================== ================== ==================
Figure                                R49 (1.3.1)        R52 (1.3.2)
===================================== ================== ==================
Partition setup / hold (sign-off)     +0.264 / +0.091 ns +0.153 / +0.082 ns
Top setup / hold (sign-off)           +0.378 / +0.103 ns +0.427 / +0.094 ns
Flat, sign-off's parasitics           +0.146 / +0.032 ns +0.127 / +0.028 ns
Flat, hand-off's parasitics           +0.051 / +0.083 ns +0.048 / +0.070 ns
Column margin / widest band           +0.00 / 1,016      +0.10 / 1,028
IR drop in sign-off, partition / top  0.029% / 0.241%    0.064% / 0.214%
Cells synthesized, partition / top    36,206 / 25,936    36,447 / 26,326
===================================== ================== ==================

Not checked
-----------

Not run on this build: ``make ratio-hold``. A port whose blocks come a
whole occasion or more after the other remotes' can adopt a commit one
occasion early under the new count, which a probe bench showed and no case
covers. The arrival of the top's number at a partition, 3 to 7 clk_core
cycles in the reference model, is read from the RTL and not measured.
