R43: first clean sign-off build of release 1.3, commit ca91ed7
==============================================================

This build passed sign-off at both levels, but the partition started
detailed routing with one congested gcell, which the flow check of CI
(R44) found, and is not the build of record. Run record R45 gives the build
that followed.

``make signoff SIGNOFF_JOBS=12 SIGNOFF_OPTIONS=--record NUM_CORES=8`` from a
fresh clone of commit ca91ed7 beside the lock and an empty build folder, in
one piece, in 49 minutes. It synthesized and laid out both levels to GDS,
wrote the hand-off views, signed off the partition and then the top, and
ran the project's own scripts::

   SIGNOFF PASS ulc_remote: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS huambo_ulc: 30 passed; not applicable: frozen, rebuilt, faults, record

Both runs compared the lock. Every own script passed: the clock report and
the check of the timing views, the spare lists, the scan shift through every
chain of both levels, the four-state reset simulation, the floorplan checks
with the pin files, flat timing under both sets of parasitics and the phase
bench. ``runs/excerpts/r43_signoff.txt`` holds the top's check lines, the
figures of both levels and the own checks' lines. The partition's check lines
of R43 were overwritten by a release run on the same build, which was
stopped when CI found the fault below; the excerpt gives its verdict and
figures. The figures that R43 recorded in ``runs/signoff.csv`` were
replaced by those of R45.

A first clean build of commit b3017f9 stopped at the clock report, which
counted the 152 spare flip-flops, whose clocks are tied, as register clock
pins without a clock. The report now counts them apart (commit ca91ed7),
and the build was started again from a fresh clone.

After the build, on the same layout:

* ``make column-margin`` gives +0.08 (first congested at +0.10, three
  gcells, at the combiner block's south edge, inside it and in the lane at
  its north-west corner), against the +0.10 aimed at. It is listed in
  ``signoff/pending`` (run record R42 gives the attempts).
* ``make column-bands``: the widest band is y = 1,241 to 1,271 um with 1,302
  nets, at the block's south edge.
* ``make ir`` and ``make ir-top`` ran in the project's checkout on a build of
  the same commit, whose stage keys and finished DEF files are byte for byte
  those of R43: 0.038% VDD and 0.048% VSS in the partition, 0.232% VDD and
  0.317% VSS in the top.

Figures
-------

================================================= ============ =============
Figure                                            Partition    Top
================================================= ============ =============
Setup, slow corner (sign-off)                     +0.156 ns    +0.478 ns
Hold, fast corner (sign-off)                      +0.050 ns    +0.075 ns
Slow view's minimum period of clk_core            7.638 ns     7.617 ns
Cells synthesized / placed / spare                35,829 /     26,219 /
                                                  43,914 / 672 34,093 / 504
Power, workload, typical (sign-off)               58.5 mW      244.5 mW
IR drop (sign-off)                                0.041%       0.243%
Wire length (sign-off)                            1.955 m      2.769 m
Congested gcells before detailed routing          0            0
Router violations, DRC, LVS                       0, clean,    0, clean,
                                                  clean        clean
================================================= ============ =============

Flat timing through both levels:

================================ ============== =============
Parasitics of both levels        Setup, slow    Hold, fast
================================ ============== =============
sign-off's own                   +0.118         +0.030
hand-off's                       +0.054         +0.052
================================ ============== =============

The worst flat hold path is the write data of the peak memory of
``u_remote2`` (``u_peak_store.peak_write_data[20]`` into
``u_peaks.u_macro``, clk_core), whose library hold of 0.37 ns the
partition's hold repair left with +0.050 ns on its own timing. It is above
release 1.2.2's +0.027 ns and short of the +0.05 ns aimed at. The clock
report gives 3.434 ns for the latest sink, 0.572 ns of skew within clk_core
with its memory clock pins, and at most 0.172 ns on ratio paths.

CI of commit 46d9ba8 (R44)
--------------------------

``.ci/run`` on a fresh clone of 46d9ba8, beside the release run of this
build, failed its flow-check step::

   FAIL  ulc_remote:constrained:clock/func  check_setup -no_clock -multiple_clock: Warning: There are 32 unclocked register/latch pins.; spare_00_sdfrbpq_1_15/CLK; ...
   FAIL  ulc_remote:routing:overflow  1 congested gcells in the global route that detailed routing starts from
   FAIL  huambo_ulc:constrained:clock/func  check_setup -no_clock -multiple_clock: Warning: There are 24 unclocked register/latch pins.; spare_00_sdfrbpq_1_15/CLK; ...

The function, model, units and flow steps had passed. The release run of
this build was stopped when the fault was found, after the partition's run
had passed (``SIGNOFF PASS ulc_remote: 30 passed``).

The first fault is the project's own flow check, which counted the spare
flip-flops as unclocked registers; it now counts them apart, as the clock
report does. The second is real: the partition's route reported
``1 congested gcells after the first global route, 1 before detailed
routing`` at (2,470, 353 um), in the 40 um channel east of the peaks memory,
where the clock roots run down from the clock ports on Metal4 (usage 17 of
16). With Metal4 at 0 the first global route was clean and the second kept
one gcell at (2,448, 360 um). With Metal2 at 0.25 as well, or with Metal2 at
0.25 alone, both routes were clean and detailed routing left no marker.
The partition takes 0.25 on Metal2 and 0 on Metal4 (commit 515c4ea): the
cells have no pins above Metal1, so Metal4 needs no room for pin access.
``make signoff`` does not run the flow check, so R43 did not see the
congested gcell.
