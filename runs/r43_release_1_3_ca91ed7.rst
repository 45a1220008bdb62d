R43: clean sign-off build of release 1.3, commit ca91ed7
========================================================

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
of R43 were overwritten by its release run on the same build (R44), whose
lines the excerpt of R44 gives. ``runs/signoff.csv`` holds the figures that
R43 recorded for both levels.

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

Before and after
----------------

The README's table compares R43 with R39, the build of release 1.2.2.

Not run
-------

``make ratio-hold`` was not run on release 1.3. The trials of run record
R42 were not signed off whole after their last changes, only R43 was.
